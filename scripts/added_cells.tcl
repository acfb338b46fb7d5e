# ======================================================================
# added_cells.tcl    cells that layout adds beyond synthesis, by cause
# ======================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ----------------------------------------------------------------------
# Instance list of an earlier stage
# ----------------------------------------------------------------------

# With LIST set, the run writes the stage's instances and stops there
if {[info exists ::env(LIST)]} {
    set channel [open $::env(LIST) w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
    }
    close $channel
    exit 0
}

# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------

# Escaped Verilog names become database names with their brackets escaped
set synth {}
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {\($} $line] || [regexp {^module } $line]} continue
    if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} {
        error "added_cells: unparsed line in $::env(NETLIST): $line"
    }
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    dict set synth [string map {[ \\[ ] \\]} $name] $master
}
close $channel
if {![dict size $synth]} { error "added_cells: no instances in $::env(NETLIST)" }

set synth_cells 0
set synth_area 0.0
dict for {name master_name} $synth {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "added_cells: no cell $master_name in the database" }
    if {[$master isBlock]} continue
    incr synth_cells
    set synth_area [expr {$synth_area + [area $master]}]
}

# ----------------------------------------------------------------------
# Stage of first appearance
# ----------------------------------------------------------------------

# A synthesized name is counted in each list that holds it, so the first
# stage without it is the stage that removed it
set stages {floorplan place cts route final}
set first_stage {}
set seen {}
foreach stage [lrange $stages 0 end-1] {
    set path $::env(LISTS)/$stage.tsv
    if {![file exists $path]} { error "added_cells: no instance list $path" }
    set channel [open $path]
    set count 0
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line \t] 0]
        incr count
        if {[dict exists $synth $name]} {
            dict incr seen $name
            continue
        }
        if {[dict exists $first_stage $name]} continue
        dict set first_stage $name $stage
    }
    close $channel
    if {!$count} { error "added_cells: empty instance list $path" }
}

# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

proc base_cell {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}

proc threshold {master_name} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
    return $vt
}

# Cells that layout added with one input, which a walk along a net passes
proc is_repeater {inst} {
    global synth
    if {[dict exists $synth [$inst getName]]} { return 0 }
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# What drives a cell's input once the added repeaters are passed: a port,
# a macro or a synthesized cell, as {kind name master}
proc root_driver {inst} {
    while 1 {
        set net [input_net $inst]
        if {$net eq "NULL"} { return [list open "" ""] }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list port [[lindex $ports 0] getName] ""] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list open "" ""] }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { break }
    }
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list macro [$inst getName] [$master getName]] }
    return [list cell [$inst getName] [$master getName]]
}

# Pins that a cell's output reaches once the added repeaters are passed
proc sink_pins {inst} {
    set pins {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] { lappend pins [list port [$port getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend pins [list pin [$sink getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# A bus or module name from a driver: indices and flop suffixes go, and
# unnamed gates of synthesis are grouped by cell
proc net_group {root} {
    lassign $root kind name master
    switch $kind {
        port  { regsub {\[[0-9]+\]$} $name {[*]} name; return "port $name" }
        macro { return "SRAM read data" }
        open  { return "no driver" }
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        regsub {x[0-9p]+f?$} [base_cell $master] {} cell
        return "unnamed $cell gates"
    }
    regsub {\$.*$} $name {} name
    regsub -all {\\\[[0-9]+\\\]} $name {[]} name
    return $name
}

# Kinds of net that the repair buffers serve, by the bus stem of the driver
set net_kinds {
    {activation broadcast}         {^u_act_buffer\.act_data$}
    {table reload buses}           {^u_table_store\.reload_(data|en)$}
    {index write bus}              {^u_idx_unpacker\.wr_|\.ram_(wdata|addr)$}
    {level select in the lanes}    {\.(active_levels|shadow_levels|level_operand|word)$}
    {SRAM writes of the buffers}   {^u_(act_buffer|table_store)\.sram_}
    {lane arithmetic}              {^g_lane}
    {scan enable}                  {^port scan_en$}
    {full-adder outputs}           {^unnamed FA gates$}
    {other unnamed gates}          {^unnamed }
    {other ports}                  {^port }
    {other registers}              {.}
}
proc net_kind {group} {
    regsub {(\[\])+$} $group {} stem
    foreach {kind pattern} $::net_kinds {
        if {[regexp $pattern $stem]} { return $kind }
    }
}

# Start points behind a cell, through at most three levels of logic and
# any added repeaters: macro, port or register. The walk is cut short
# because the early path that hold repair pads is a short one.
proc start_kinds {inst {depth 3}} {
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while 1 {
            if {[llength [$net getBTerms]]} { dict set kinds port 1; break }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![is_repeater $cell]} break
            set net [input_net $cell]
            if {$net eq "NULL"} break
        }
        if {[llength [$net getBTerms]] || $driver eq "NULL"} continue
        set master [$cell getMaster]
        if {[$master isBlock]} {
            dict set kinds macro 1
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            dict set kinds register 1
        } elseif {$depth > 1} {
            set kinds [dict merge $kinds [start_kinds $cell [expr {$depth - 1}]]]
        }
    }
    return $kinds
}

# Hold buffers by the path that they pad: by the scan input that ends it,
# else by an SRAM or a port that starts it
proc hold_path {inst} {
    foreach pin [sink_pins $inst] {
        if {[lindex $pin 0] eq "pin" && [lindex $pin 2] eq "SI"} { return "scan paths" }
    }
    set kinds [start_kinds $inst]
    if {[dict exists $kinds macro]} { return "SRAM read data" }
    if {[dict exists $kinds port]} { return "port inputs" }
    return "others"
}

# Bus of the first register that a hold buffer pads
proc hold_endpoint {inst} {
    foreach pin [sink_pins $inst] {
        lassign $pin kind name mterm
        if {$kind ne "pin"} continue
        set master [[[ord::get_db_block] findInst $name] getMaster]
        if {[$master findMTerm CLK] eq "NULL" && ![$master isBlock]} continue
        regsub {\$.*$} $name {} name
        regsub -all {\\\[[0-9]+\\\]} $name {[]} name
        return "$name/$mterm"
    }
    return "(through logic)"
}

# SRAM gates and the branch root, at which the SRAM clock tree starts
proc is_sram_clock_source {name} {
    expr {$name eq "sram_clock_root" || [string match *bank_gate.u_icg $name] ||
          [string match *u_clock_gate.u_icg $name]}
}

proc clock_branch {inst} {
    while {[string match clkbuf* [$inst getName]]} {
        set net [input_net $inst]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "register tree buffers" }
        set inst [[$net getFirstOutput] getInst]
    }
    if {[is_sram_clock_source [$inst getName]]} { return "SRAM branch buffers" }
    return "register tree buffers"
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

proc add {table key inst_area} {
    upvar $table counts
    if {![dict exists $counts $key]} { dict set counts $key {0 0.0} }
    lassign [dict get $counts $key] count sum
    dict set counts $key [list [incr count] [expr {$sum + $inst_area}]]
}

foreach table {classes by_stage repair_groups repair_kinds hold_paths resizes fill_table removed hold_others} {
    set $table {}
}
set unclassified {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set inst_area [area $master]
    if {[$master isFiller]} {
        add fill_table fill $inst_area
        continue
    }
    if {[$master isBlock]} continue

    # Synthesized cells, kept or changed
    if {[dict exists $synth $name]} {
        set was [dict get $synth $name]
        dict unset synth $name
        if {$was eq $master_name} continue
        set delta [expr {$inst_area - [area [[ord::get_db] findMaster $was]]}]
        if {[string match DFF* $was] && [string match SDF* $master_name]} {
            set change "scan flop swap"
        } elseif {[string match ICG* $was]} {
            set change "SRAM clock gate size"
        } elseif {[base_cell $was] eq [base_cell $master_name]} {
            set change "Vt swap [threshold $was] to [threshold $master_name]"
        } else {
            set change "size change"
        }
        add resizes $change $delta
        continue
    }

    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "final"}]
    set type [$master getType]
    set class ""
    if {$type eq "CORE_WELLTAP"} {
        set class "taps and end caps"
    } elseif {[string match CORE_TIE* $type]} {
        set class "tie cells"
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class "port buffers"
    } elseif {[string match clkbuf* $name]} {
        set class "clock tree: [clock_branch $inst]"
    } elseif {[string match *.clock_buffer $name] || $name eq "sram_clock_root"} {
        set class "clock tree: SRAM clock buffers"
    } elseif {[regexp {^(core_clk|sram_clock)_delay[0-9]+$} $name -> chain]} {
        set class "clock tree: $chain delay chain"
    } elseif {[regexp {^ctl_clk_(delay_?[0-9]+|delay_extra[0-9]*|loop_[0-9]+)$} $name]} {
        set class "clock tree: ctl_clk delay chain"
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set path [hold_path $inst]
        add hold_paths "$path, $stage" $inst_area
        if {$path eq "others"} { add hold_others [hold_endpoint $inst] $inst_area }
        set class "hold buffers: $path"
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        set class "setup repair: rebuilt logic"
    } elseif {[regexp {^rebuffer[0-9]+$} $name] && $stage in {cts route final}} {
        set class "setup repair: buffers"
    } elseif {[regexp {^(rebuffer|load_slew)[0-9]+$} $name -> step]} {
        set class [expr {$step eq "rebuffer" ? "slew and load repair: placer" : "slew and load repair: repair_design"}]
        set group [net_group [root_driver $inst]]
        add repair_groups $group $inst_area
        add repair_kinds "[net_kind $group]\t$class" $inst_area
    }
    if {$class eq ""} {
        lappend unclassified "$name $master_name $stage"
        continue
    }
    add classes $class $inst_area
    add by_stage "$stage\t$class" $inst_area
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Rows by count, largest first, with the tail beyond a limit in one row
proc table {channel title counts {limit 0}} {
    puts $channel "\n$title"
    puts $channel [format "%-56s %8s %11s" "" cells "area (um2)"]
    set rows {}
    dict for {key value} $counts { lappend rows [list $key {*}$value] }
    set rows [lsort -integer -decreasing -index 1 $rows]
    set rest {0 0.0}
    set shown 0
    foreach row $rows {
        lassign $row key count sum
        if {$limit && $shown >= $limit} {
            set rest [list [expr {[lindex $rest 0] + $count}] [expr {[lindex $rest 1] + $sum}]]
            continue
        }
        puts $channel [format "%-56s %8d %11.1f" [string map {\t ", "} $key] $count $sum]
        incr shown
    }
    if {[lindex $rest 0]} {
        puts $channel [format "%-56s %8d %11.1f" "([expr {[llength $rows] - $shown}] others)" {*}$rest]
    }
}

proc total {counts {skip {}}} {
    set count 0
    set sum 0.0
    dict for {key value} $counts {
        if {$key in $skip} continue
        incr count [lindex $value 0]
        set sum [expr {$sum + [lindex $value 1]}]
    }
    list $count $sum
}

# Synthesized cells that are gone, by the stage whose database lacks them
set removed {}
dict for {name master} $synth {
    if {[string match fakeram* $master]} continue
    set stage [lindex $stages [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]]
    add removed "$stage\t[base_cell $master]" [area [[ord::get_db] findMaster $master]]
}

# Standard cells of the final layout, taps and fill aside
set final_cells 0
set final_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr final_cells
    set final_area [expr {$final_area + [area $master]}]
}

lassign [total $classes {{taps and end caps}}] added_count added_area
lassign [total $removed] removed_count removed_area
lassign [total $resizes] -> resize_area

set channel [open $::env(REPORT) w]
puts $channel [format "%-56s %8s %11s" "" cells "area (um2)"]
puts $channel [format "%-56s %8d %11.1f" "synthesized standard cells" $synth_cells $synth_area]
puts $channel [format "%-56s %8d %11.1f" "added by layout, taps aside" $added_count $added_area]
puts $channel [format "%-56s %8d %11.1f" "removed by layout" $removed_count $removed_area]
puts $channel [format "%-56s %8s %11.1f" "changed masters of kept cells" "" $resize_area]
puts $channel [format "%-56s %8d %11.1f" "final standard cells, taps and fill aside" $final_cells $final_area]
puts $channel [format "%-56s %8d %11.1f" "fill (left out of every count)" {*}[total $fill_table]]

table $channel "Added cells by class" $classes
table $channel "Added cells by stage of first appearance" $by_stage
table $channel "Repair buffers by kind of net" $repair_kinds
table $channel "Repair buffers by driving bus or module" $repair_groups 30
table $channel "Hold buffers by path and stage" $hold_paths
table $channel "Hold buffers on other paths by the register that ends them" $hold_others 12
table $channel "Removed synthesized cells by stage" $removed 12
table $channel "Changed masters of synthesized cells (area is the change)" $resizes

set balance [expr {$synth_cells - $removed_count + $added_count}]
if {[llength $unclassified]} {
    puts $channel "\nUnclassified cells"
    foreach entry [lrange $unclassified 0 49] { puts $channel "  $entry" }
}
close $channel

if {[llength $unclassified]} {
    error "added_cells: [llength $unclassified] cells fall in no class, see $::env(REPORT)"
}
if {$balance != $final_cells} {
    error "added_cells: $synth_cells synthesized - $removed_count removed + $added_count added is $balance, not the $final_cells final cells"
}
puts "added_cells: $added_count added, $removed_count removed, $final_cells final cells, see $::env(REPORT)"

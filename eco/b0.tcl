# ======================================================================
# b0.tcl    revision B0 by an ECO on A0's routed database
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

set corners {slow typical fast}
source $flow/load.tcl
source $flow/clocks.tcl

read_db $::env(DATABASE)

# A0's extraction serves each corner, since the platform has one set of
# rules. It is read ahead of the constraints, whose port budgets count from
# the clock arrivals on these wires.
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC_B0_FUNC)

# Shift paths are timed in the same session, as in the flow
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

set block [ord::get_db_block]
set log [open $out_dir/eco.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts $text
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Pins over a transition limit, B0's by default, as {net {pin slew ...}}
set slew_limit 90
proc slew_misses {{limit ""}} {
    if {$limit ne ""} { set_max_transition $limit [current_design] }
    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set_max_transition $::slew_limit [current_design]
    set misses {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
            error "b0: unread line of the slew report: $line"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports $name] }
        dict lappend misses [get_full_name [get_nets -of_objects $pin]] $name $slew
    }
    return $misses
}

proc figures {label} {
    foreach corner $::corners {
        note [format "%-24s %-8s setup WNS %7.1f ps, hold WNS %6.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    note [format "%-24s %d nets over the transition limit" $label [dict size [slew_misses]]]
}

# Name and master of every instance but fill
proc masters {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

figures "A0 on B0's constraints"

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# Fill is taken out so that new and larger cells find room, and put back
# where they do not stand, under its old names
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_fill {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
set start_masters [masters]

# ----------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------

# Sign-off extracts afresh and read two nets 0.6 ps over the limit that
# this extraction put at 89 ps, so every net over the target is fixed
set slew_target [expr {$slew_limit * (1 - $::env(B0_SLEW_MARGIN) / 100.0)}]

# Larger cells of the same function and threshold, smallest first
proc larger_cells {lib_cell} {
    set name [get_name $lib_cell]
    regexp {_ASAP7_75t_[A-Z]+$} $name flavour
    set area [get_property $lib_cell area]
    set found {}
    foreach cell [sta::find_equiv_cells $lib_cell] {
        set other [get_name $cell]
        if {![string match *$flavour $other] || [string match CK* $other]} continue
        set barred 0
        foreach pattern $::base_dont_use { if {[string match $pattern $other]} { set barred 1 } }
        if {$barred} continue
        if {[get_property $cell area] > $area} { lappend found [list [get_property $cell area] $other] }
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

proc worst_pin_slew {pin} {
    tcl::mathfunc::max {*}[lmap corner $::corners { get_property [get_pins $pin] slew_max }]
}

# A net whose driver is slow is fixed by a larger driver. One whose wire
# adds more slew than its driver gives gets a buffer halfway to its far
# loads, since a larger driver barely changes the wire's own slope.
proc fix_slew {net pins} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq "" || [get_property [$driver instance] is_macro]} {
        note "transition: $net has no cell driver to fix"
        return
    }
    set inst [get_full_name [$driver instance]]
    set driver_slew [worst_pin_slew [get_full_name $driver]]
    set worst [tcl::mathfunc::max {*}[dict values $pins]]
    if {$worst - $driver_slew <= $driver_slew} {
        set from [get_property [get_cells $inst] ref_name]
        if {![llength [larger_cells [lindex [get_lib_cells $from] 0]]]} {
            note [format "transition: %-40s driver %s %s has no larger size, %.1f ps" $net $inst $from $worst]
            return
        }
        foreach size [larger_cells [lindex [get_lib_cells $from] 0]] {
            replace_cell $inst $size
            if {[worst_pin_slew [get_full_name $driver]] <= $::slew_target} break
        }
        note [format "transition: %-40s driver %s %s to %s, %.1f to %.1f ps" $net $inst $from \
            [get_property [get_cells $inst] ref_name] $worst [worst_pin_slew [get_full_name $driver]]]
    } else {
        set loads [lmap {pin slew} $pins { if {$pin eq [get_full_name $driver]} continue; get_pins $pin }]
        lassign [[$::block findInst $inst] getLocation] x0 y0
        set x 0
        set y 0
        foreach load $loads {
            lassign [[$::block findInst [get_full_name [$load instance]]] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {($x / [llength $loads] + $x0) / 2}]
        set y [expr {($y / [llength $loads] + $y0) / 2}]
        set buffer [insert_buffer -buffer_cell $::env(B0_REPEATER) -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name b0_repeater -net_name b0_repeater]
        note [format "transition: %-40s wire from %s, %.1f ps, repeater %s" $net $inst $worst [get_full_name $buffer]]
    }
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Ends that miss the margin, each with its path kind
proc hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_property $path endpoint]
        set kind others
        if {[string first / [get_full_name $end]] < 0 || [string first / $start] < 0} {
            set kind "port registers"
        } elseif {[get_property $end lib_pin_name] eq "SI"} {
            set kind scan
        } elseif {[get_property [[get_property $path startpoint] instance] is_macro]} {
            set kind "SRAM read data"
        } elseif {[string match u_idx_unpacker* [get_full_name [$end instance]]]} {
            set kind "index unpacker"
        }
        lappend ends [list [get_full_name $end] $kind [get_property $path slack]]
    }
    return $ends
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

# Each round fixes what the timing at hand shows, legalizes the changed
# cells around the locked start cells, and routes the changed nets again.
# The first round times A0's extraction, later ones their own.
proc changed_cells {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}

set round 0
while {$round < $::env(B0_ROUNDS)} {
    incr round
    set misses [slew_misses $slew_target]
    set ends [hold_ends $::env(B0_HOLD_MARGIN)]
    if {![dict size $misses] && ![llength $ends]} break
    note "round $round: [dict size $misses] nets over $slew_target ps, [llength $ends] hold ends under $::env(B0_HOLD_MARGIN) ps"
    foreach end $ends { note [format "hold: %-70s %-16s %6.2f ps" {*}$end] }

    set before [masters]
    global_route -start_incremental

    # The start cells are locked before the edits too, since a resized cell
    # would otherwise push its neighbour aside
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }

    # Transition first, since larger drivers change the hold ends too
    dict for {net pins} $misses { fix_slew $net $pins }

    # Hold buffers go only to ends that miss the margin. The repair keeps
    # the setup slack of each path, so on scan links the delay lands
    # before the SI pin, where functional paths do not pass.
    if {[llength [hold_ends $::env(B0_HOLD_MARGIN)]]} {
        repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -hold_missed_only \
            -max_buffer_percent $::env(B0_MAX_BUFFER_PERCENT)
    }

    # Only the changed cells move
    set changed [changed_cells $before]
    foreach name $changed { [$block findInst $name] setPlacementStatus PLACED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    global_route -end_incremental

    # Wires of nets whose pins changed or moved are routed anew
    set nets {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    note "round $round: [llength $changed] cells changed, [dict size $nets] nets routed again"

    detailed_route -output_drc $out_dir/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -for_timing -ext_model_file $rules
    figures "after round $round"
}

# ----------------------------------------------------------------------
# Legalization moves
# ----------------------------------------------------------------------

set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        note "removed: $name"
        continue
    }
    if {[$inst getLocation] ne $place} {
        lappend moved $name
        note "moved: $name from $place to [$inst getLocation]"
    }
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Old fillers return where no changed cell stands, then the gaps are filled
set changed [changed_cells $start_masters]
set taken {}
foreach name [concat $changed $moved] {
    set box [[$block findInst $name] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set db [ord::get_db]
set restored 0
foreach entry $start_fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
note "fill: $restored of [llength $start_fill] fillers back in place"
filler_placement -prefix B0_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set violations [detailed_route_num_drvs]
note "router violations after fill: $violations"
check_wiring
note "antenna violations: [check_antennas -report_file $out_dir/antenna.rpt]"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/$design.v

extract_parasitics -ext_model_file $rules
write_spef $out_dir/$design.spef
foreach corner $corners { read_spef -corner $corner $out_dir/$design.spef }
figures "B0"
foreach end [hold_ends 0] { note [format "hold miss: %-70s %-16s %6.2f ps" {*}$end] }

# Flow figures, read like A0's, then the ECO's own. The summary labels its
# lines by A0's limits and reads B0's by setting them itself, so A0's
# values stand when it starts.
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 120 [current_design]
source $flow/report.tcl
set channel [open $out_dir/summary.rpt a]
puts $channel [format "%-40s %10s %s" "router violations after fill" $violations ""]
puts $channel [format "%-40s %10s %s" "start cells moved" [llength $moved] ""]
close $channel
close $log
if {$violations > 0} { error "b0: $violations router violations after fill" }

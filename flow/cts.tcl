# ======================================================================
# cts.tcl    clock trees, SRAM clock branches and repair
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

set corners {slow fast}
source $flow/load.tcl
source $flow/clocks.tcl

read_db $::env(DATABASE)
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

# The trees are routed on M5, which has under half the resistance that the
# platform gives clock wires
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# The tree builder aims at its slew on register pins alone unless the
# clock paths get a limit of their own, which keeps the trunks sharp too
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would balance the SRAMs against the registers, so their
# clock pins leave their gates here and return through buffers of their
# own, and their gates later move to a branch of their own
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict lappend sram_pins [[[[$pin getNet] getFirstOutput] getInst] getName] $pin
    $pin disconnect
}

# ----------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------

# A new buffer at the middle of some pins, fed from a net, and its name
proc add_buffer {master name input pins} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name.out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $pins {
        $pin connect $net
        lassign [$pin getAvgXY] -> pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each SRAM clock pin gets a buffer of its own at the pin, since a clock
# wire between two stacked SRAMs alone gives over 60 ps of slew. Each gate
# moves to the middle of its SRAMs and takes a size that drives their
# buffers within that slew. The gates of four and eight SRAMs reach the
# buffers through a tree that is built with the SRAM branch.
set pin_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_gate  [$db findMaster $::env(SRAM_GATE_CELL)]
set wide_gates {}
dict for {gate_name pins} $sram_pins {
    set gate [$block findInst $gate_name]
    set gated [[$gate findITerm GCLK] getNet]
    set x 0
    set y 0
    foreach pin $pins {
        add_buffer $pin_buffer [[$pin getInst] getName].clock_buffer $gated [list $pin]
        lassign [$pin getAvgXY] -> pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $gate setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $gate swapMaster $sram_gate
    if {[llength $pins] > 2} { lappend wide_gates [$gated getName] }
}

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The SRAM gates stay off the register tree, which is built first
set gate_pins [lmap gate_name [dict keys $sram_pins] { [$block findInst $gate_name] findITerm CLK }]
foreach pin $gate_pins { $pin disconnect }
global_connect
detailed_placement

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)

# ----------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------

# The SRAM gates get a branch of their own from the clock port
set port_net [[$block findBTerm core_clk] getNet]
set branch_root [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_root]
set branch_net [odb::dbNet_create $block sram_clock_root.out]
[$branch_root findITerm A] connect $port_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation [[[$block findBTerm core_clk] getBBox] xMin] [[$block getCoreArea] yMin]
$branch_root setPlacementStatus PLACED
foreach pin $gate_pins { $pin connect $branch_net }
detailed_placement
clock_tree_synthesis -clk_nets [concat sram_clock_root.out $wide_gates] \
    -buf_list $::env(CTS_BUFFERS) -max_slew $::env(CTS_MAX_SLEW)
detailed_placement

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the constraints
# are read again now that the tree gives one. The clock paths take the data
# limit again, so that slew reports show data nets alone.
set_max_transition -clock_path 120 [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------

# Both branches are limited by their wires, so the SRAMs come after their
# input registers by the delay of their gate and buffer. Buffers at the
# root of the register tree alone delay every register until the SRAMs
# lead those that drive their inputs by SRAM_CLOCK_LEAD at the fast
# corner, and the SRAMs' hold of 50 ps is met by skew.
set gate_macros [dict map {gate_name pins} $sram_pins { lmap pin $pins { [$pin getInst] getName } }]
set gate_leads [dict map {gate_name macros} $gate_macros { sram_lead $macros fast }]
set shift [expr {$::env(SRAM_CLOCK_LEAD) - [tcl::mathfunc::min {*}[dict values $gate_leads]]}]

# The pin on the port's net that leads to the register tree
proc register_root {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ne "sram_clock_root"} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set root_name [get_full_name [register_root $port_net]]
set start [clock_arrival [get_pins $root_name] fast early]
set count 0
while {[clock_arrival [get_pins $root_name] fast early] - $start < $shift} {
    insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins [list [register_root $port_net]] \
        -buffer_name core_clk_delay -net_name core_clk_delay
    estimate_parasitics -placement
    incr count
}
puts [format "register tree delay: %d buffers, %.1f ps at the fast corner" $count \
    [expr {[clock_arrival [get_pins $root_name] fast early] - $start}]]

# A lead much beyond that costs setup on the SRAM inputs and, at the slow
# corner, hold on their read data, whose delay the typical view keeps at
# every corner. Gates that lead by more than SRAM_CLOCK_SPREAD beyond it get
# delay buffers in front of their clock pin.
dict for {gate_name macros} $gate_macros {
    set count 0
    while {[set lead [sram_lead $macros fast]] > $::env(SRAM_CLOCK_LEAD) + $::env(SRAM_CLOCK_SPREAD)} {
        insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins [list [get_pins $gate_name/CLK]] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        estimate_parasitics -placement
        incr count
    }
    puts [format "sram clock: %-50s %2d delay buffers, lead %.1f ps at the fast corner" $gate_name $count $lead]
}
foreach corner $corners {
    set leads [dict values [sram_clock_leads $corner]]
    puts [format "sram clock lead at the %s corner: %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# ----------------------------------------------------------------------
# ctl_clk balance
# ----------------------------------------------------------------------

# ctl_clk's tree is two levels deep, and a delay chain after its port brings
# its mean arrival to core_clk's. core_clk's delay is partly wire, in the
# long trunks of its tree, and a chain of cells alone scales apart from it
# between the corners. The chain is therefore a loop of wire along the
# south edge, in CTL_LOOP_SEGMENTS spans driven by trunk buffers, followed
# by BUFx4 stages at the port.
set dbu [$block getDbUnitsPerMicron]
set ctl_port_net [[$block findBTerm ctl_clk] getNet]
set ctl_loads [$ctl_port_net getITerms]
set ctl_master  [$db findMaster $::env(CTL_DELAY_BUFFER)]
set loop_master [$db findMaster $::env(CTL_LOOP_BUFFER)]
set core_area [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ctl_x [[[$block findBTerm ctl_clk] getBBox] xMin]
set ctl_y [expr {[$core_area yMin] + 4 * $row_height}]
set ctl_low  [expr {[$core_area xMin] + 5 * $dbu}]
set ctl_high [expr {[$core_area xMax] - 5 * $dbu}]
set core_mean [dict create {*}[concat {*}[lmap corner $corners { list $corner [mean_clock_arrival core_clk $corner] }]]]

# A place on the loop, which goes out from the port toward the farther core
# edge, folds back at the edges, and returns to the port
proc loop_x {distance} {
    global ctl_x ctl_low ctl_high
    set span [expr {$ctl_high - $ctl_low}]
    if {$ctl_high - $ctl_x > $ctl_x - $ctl_low} {
        set t [expr {($ctl_x - $ctl_low + $distance) % (2 * $span)}]
    } else {
        set t [expr {(2 * $span - ($ctl_x - $ctl_low) + $distance) % (2 * $span)}]
    }
    expr {$t <= $span ? $ctl_low + $t : $ctl_low + 2 * $span - $t}
}

proc add_chain_buffer {master name input x y} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name.out]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc build_chain {count span} {
    global ctl_port_net ctl_loads ctl_master loop_master ctl_x ctl_y row_height dbu
    set input $ctl_port_net
    set segments $::env(CTL_LOOP_SEGMENTS)
    set loop [expr {$segments * $span}]
    for {set index 0} {$index < $segments} {incr index} {
        set distance [expr {$span * $index}]
        set distance [expr {$distance <= $loop / 2.0 ? $distance : $loop - $distance}]
        set input [add_chain_buffer $loop_master ctl_clk_loop_$index $input \
            [loop_x [expr {round($distance * $dbu)}]] [expr {$ctl_y + $row_height}]]
    }
    for {set index 0} {$index < $count} {incr index} {
        set input [add_chain_buffer $ctl_master ctl_clk_delay_$index $input $ctl_x $ctl_y]
    }
    foreach iterm $ctl_loads {
        $iterm disconnect
        $iterm connect $input
    }
    estimate_parasitics -placement
}

proc remove_chain {count} {
    global block ctl_port_net ctl_loads
    foreach iterm $ctl_loads {
        $iterm disconnect
        $iterm connect $ctl_port_net
    }
    set names {}
    for {set index 0} {$index < $::env(CTL_LOOP_SEGMENTS)} {incr index} { lappend names ctl_clk_loop_$index }
    for {set index 0} {$index < $count} {incr index} { lappend names ctl_clk_delay_$index }
    foreach name $names {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy [$block findNet $name.out]
    }
}

proc balance_gaps {} {
    global corners core_mean
    lmap corner $corners { expr {[dict get $core_mean $corner] - [mean_clock_arrival ctl_clk $corner]} }
}
proc largest {values} { tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }] }

proc chain_gaps {count span} {
    build_chain $count $span
    set gaps [balance_gaps]
    remove_chain $count
    return $gaps
}

# Stages weigh more at the slow corner and wire more at the fast one. For
# each count of stages, the span that balances the slow corner is found by
# bisection, and the count that then leaves the fast corner closest is
# built.
set best {}
for {set count $::env(CTL_DELAY_FEWEST)} {$count <= $::env(CTL_DELAY_MOST)} {incr count} {
    set low  1.0
    set high $::env(CTL_LOOP_SPAN)
    if {[lindex [chain_gaps $count $low] 0] < 0 || [lindex [chain_gaps $count $high] 0] > 0} continue
    while {$high - $low > 0.5} {
        set middle [expr {($low + $high) / 2.0}]
        if {[lindex [chain_gaps $count $middle] 0] > 0} { set low $middle } else { set high $middle }
    }
    set span [expr {round($low * 2) / 2.0}]
    set gaps [chain_gaps $count $span]
    puts [format "ctl_clk chain of %d stages, loop spans of %.1f um: gaps %.1f and %.1f ps" $count $span {*}$gaps]
    if {![llength $best] || [largest $gaps] < [lindex $best 2]} { set best [list $count $span [largest $gaps]] }
}
if {![llength $best]} { error "ctl_clk: no chain balances the slow corner" }

lassign $best count span
build_chain $count $span
detailed_placement
estimate_parasitics -placement
foreach corner $corners gap [balance_gaps] {
    puts [format "ctl_clk balance: %d stages, loop spans of %.1f um, mean %.1f ps against %.1f ps of core_clk at the %s corner, legalized" \
        $count $span [mean_clock_arrival ctl_clk $corner] [dict get $core_mean $corner] $corner]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN)

puts [format "before setup repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_before_repair.rpt

# Setup repair may take SLVT cells on the critical paths alone
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use *_ASAP7_75t_SL

puts [format "before hold repair: hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_before_repair.rpt

# Hold is repaired with 10 ps of uncertainty in all, 5 ps in the
# constraints and 5 ps of margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

source $flow/report.tcl

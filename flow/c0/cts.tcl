# ======================================================================
# cts.tcl    C0's clock trees, SRAM clock branches and repair
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

set corners {slow fast}
source $flow/load.tcl

# Delay cells for hold repair, RVT and LVT
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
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

# ctl_clk has a tree of two levels. Buffers after its port bring its mean
# arrival up to that of core_clk, so that the crossings need no bulk hold
# repair. They are LVT like the register tree. Their delay is in cells and
# that of core_clk partly in wires, so the two scale apart between the
# corners by about 20 ps, and the chain is cut where the worse corner is
# closest. Sign-off's timer reads ctl_clk 5 to 8 ps earlier than this
# flow's, so the flow aims CTL_BALANCE_OFFSET later. A loop of wire in the
# chain would scale with the tree in this flow, but sign-off's timer read
# it 50 ps faster at SS (the runs record, run r14).
set core_mean [dict create {*}[concat {*}[lmap corner $corners { list $corner [mean_clock_arrival core_clk $corner] }]]]
proc balance_gaps {} {
    global corners core_mean
    lmap corner $corners {
        expr {[dict get $core_mean $corner] + $::env(CTL_BALANCE_OFFSET) - [mean_clock_arrival ctl_clk $corner]}
    }
}
proc largest {values} { tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }] }

# The chain grows while one more buffer, at the step that the last one
# gave at each corner, would bring the worse corner closer
set ctl_net [get_full_name [get_nets -of_objects [get_ports ctl_clk]]]
set gaps [balance_gaps]
set steps {}
set count 0
while {![llength $steps] || [largest [lmap gap $gaps step $steps { expr {$gap - $step} }]] < [largest $gaps]} {
    insert_buffer -buffer_cell $::env(CTL_DELAY_BUFFER) -net $ctl_net \
        -buffer_name ctl_clk_delay -net_name ctl_clk_delay_net
    estimate_parasitics -placement
    set last $gaps
    set gaps [balance_gaps]
    set steps [lmap before $last after $gaps { expr {$before - $after} }]
    incr count
}
detailed_placement
estimate_parasitics -placement
foreach corner $corners {
    puts [format "ctl_clk balance: %d buffers, mean %.1f ps against %.1f ps of core_clk at the %s corner, legalized" \
        $count [mean_clock_arrival ctl_clk $corner] [dict get $core_mean $corner] $corner]
}

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

# In run r20 all 2,404 scan links that took hold cells joined flops of two
# leaves of the tree, and none joined flops of one leaf. Each chain keeps
# its flops and its ends and is stitched again leaf by leaf.
source $flow/c0/scan_order.tcl
detailed_placement
estimate_parasitics -placement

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

# Hold is repaired with C0's 10 ps of uncertainty and HOLD_MARGIN. The
# delay cells (HB*xp67), which the load script bars with the other weak
# cells, serve hold repair alone: they give more delay per area than the
# buffers that hold repair took in A0.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

source $flow/report.tcl

# ======================================================================
# views_liberty.tcl    timing model of the block at one corner
# ======================================================================

set design $::env(DESIGN_NAME)
set flow   $::env(FLOW_DIR)
set corner $::env(CORNER)

# One corner a session, since a fast model written beside the slow corner
# took the slow minimum period (701 ps for core_clk against 441 ps)
set corners [list $corner]
source $flow/load.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design $::env(LIBERTY_OUT)

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# Mean of early and late arrival at each register and SRAM clock pin, as
# sign-off takes it, for the integration notes
source $flow/clocks.tcl
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count first last mean spread]
foreach clock {core_clk ctl_clk} {
    set times [lmap pin [register_clock_pins $clock] { mid_arrival $pin $corner }]
    lappend groups [list $clock registers $times]
}
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_pins [get_pins [$inst getName]/clk] }
}
lappend groups [list core_clk SRAMs [lmap pin $sram_pins { mid_arrival $pin $corner }]]
foreach group $groups {
    lassign $group clock sinks times
    if {![llength $times]} { error "views_liberty: no $sinks on $clock" }
    set first [tcl::mathfunc::min {*}$times]
    set last  [tcl::mathfunc::max {*}$times]
    puts $report [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $sinks [llength $times] \
        $first $last [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$last - $first}]]
}
close $report

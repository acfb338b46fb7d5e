# ======================================================================
# report.tcl    timing, transition, threshold and area figures
# ======================================================================

set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold_ends.rpt

# Hold is read at B0's uncertainty of 10 ps too, then at the SDC's again
set hold_a0 [worst_slack -min]
set_clock_uncertainty -hold 10 [all_clocks]
set hold_b0 [worst_slack -min]
set_clock_uncertainty -hold 5 [all_clocks]

# ----------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------

# B0's limit of 90 ps is set for the count alone, then the SDC's again
report_check_types -max_slew -violators > $report_dir/slew_120.rpt
set_max_transition 90 [current_design]
report_check_types -max_slew -violators > $report_dir/slew_90.rpt
set_max_transition 120 [current_design]

# Nets of the pins that a slew report lists
proc count_slew_nets {file} {
    set channel [open $file]
    set nets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            set found [get_pins -quiet $pin]
            if {[llength $found]} {
                dict set nets [get_full_name [get_nets -of_objects $found]] 1
            } else {
                dict set nets $pin 1
            }
        }
    }
    close $channel
    return [dict size $nets]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# ----------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------

# Overflow is the last figure of the congestion table's total line
with_output_to_variable routes {
    global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
}
puts $routes
set overflow "?"
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routes -> overflow

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary [open $report_dir/summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS" [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS" $hold_a0]
puts $summary [format "%-28s %10.1f ps" "hold WNS at 10 ps" $hold_b0]
puts $summary [format "%-28s %10d" "nets over 120 ps" [count_slew_nets $report_dir/slew_120.rpt]]
puts $summary [format "%-28s %10d" "nets over 90 ps" [count_slew_nets $report_dir/slew_90.rpt]]
puts $summary [format "%-28s %10s" "global route overflow" $overflow]
puts $summary [format "%-28s %10d" "standard cells" $cells]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-28s %10.1f %%" "utilization with taps" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

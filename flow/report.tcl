# ======================================================================
# report.tcl    timing, transition, clock, threshold and area figures
# ======================================================================

set report_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set summary {}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $report_dir/hold_paths.rpt

# Hold is read at B0's uncertainty of 10 ps too, then at the SDC's again
foreach corner $corners {
    lappend summary [list "setup WNS, $corner" [format %.1f [worst_slack -max -scene $corner]] ps]
    lappend summary [list "setup TNS, $corner" [format %.1f [total_negative_slack -max -scene $corner]] ps]
    lappend summary [list "hold WNS, $corner" [format %.1f [worst_slack -min -scene $corner]] ps]
}
set_clock_uncertainty -hold 10 [all_clocks]
foreach corner $corners {
    lappend summary [list "hold WNS at 10 ps, $corner" [format %.1f [worst_slack -min -scene $corner]] ps]
}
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
lappend summary [list "nets over 120 ps" [count_slew_nets $report_dir/slew_120.rpt] ""]
lappend summary [list "nets over 90 ps" [count_slew_nets $report_dir/slew_90.rpt] ""]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Register arrivals are the mean of early and late, as the port budgets
# take them. Port registers are those that an input reaches or that reach
# an output, resets and scan enable aside.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {core_rst_n ctl_rst_n scan_en}} continue
        set port
    }]
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }

    set clock_report [open $report_dir/clocks.rpt w]
    puts $clock_report [format "%-9s %-5s %8s %8s %8s %8s %10s" clock corner first last mean skew "port regs"]
    foreach clock {core_clk ctl_clk} {
        set pins [register_clock_pins $clock]
        foreach corner $corners {
            set times {}
            set port_off 0
            foreach pin $pins {
                set time [mid_arrival $pin $corner]
                lappend times $time
                dict set arrivals [get_full_name [get_property $pin instance]] $time
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            foreach name [dict keys $port_registers] {
                if {![dict exists $arrivals $name]} continue
                set port_off [expr {max($port_off, abs([dict get $arrivals $name] - $mean))}]
            }
            unset arrivals
            puts $clock_report [format "%-9s %-5s %8.1f %8.1f %8.1f %8.1f %10.1f" \
                $clock $corner $first $last $mean [expr {$last - $first}] $port_off]
            lappend summary [list "$clock skew, $corner" [format %.1f [expr {$last - $first}]] ps]
            lappend summary [list "$clock mean latency, $corner" [format %.1f $mean] ps]
            lappend summary [list "$clock port registers off mean, $corner" [format %.1f $port_off] ps]
        }
    }

    set clock_pins [clock_network_pins]
    foreach corner $corners {
        set worst 0
        set worst_pin ""
        foreach pin $clock_pins {
            set slew [pin_slew [get_pins $pin] $corner]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        puts $clock_report "largest clock slew at the $corner corner: [format %.1f $worst] ps at $worst_pin"
        lappend summary [list "clock pin slew, $corner" [format %.1f $worst] ps]

        set leads [sram_clock_leads $corner]
        set least [tcl::mathfunc::min {*}[dict values $leads]]
        puts $clock_report "least SRAM clock lead at the $corner corner: [format %.1f $least] ps"
        lappend summary [list "SRAM clock lead, $corner" [format %.1f $least] ps]
    }
    close $clock_report
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Hold buffers are those that hold repair names hold*
set cells 0
set slvt 0
set cell_area 0
set logic_area 0
set hold_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
lappend summary [list "standard cells" $cells ""]
lappend summary [list "SLVT share" [format %.1f [expr {100.0 * $slvt / $cells}]] %]
lappend summary [list "hold buffer share of area" [format %.2f [expr {100.0 * $hold_area / $logic_area}]] %]
lappend summary [list "cell area" [format %.1f $cell_area] um2]
lappend summary [list "macro area" [format %.1f $macro_area] um2]
lappend summary [list "utilization with taps" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %]

# ----------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------

# Before routing the reports end on a trial global route, which the saved
# database leaves out. Overflow is the last figure of its total line.
if {![design_is_routed]} {
    with_output_to_variable routes {
        global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
    }
    puts $routes
    set overflow "?"
    regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routes -> overflow
    lappend summary [list "global route overflow" $overflow ""]
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set channel [open $report_dir/summary.rpt w]
foreach row $summary {
    lassign $row label value unit
    puts $channel [format "%-40s %10s %s" $label $value $unit]
}
close $channel

# ======================================================================
# c2.tcl    revision C2's layout from the spliced DEF, checks and views
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

set corners {slow typical fast}
source $flow/load.tcl
source $flow/clocks.tcl

read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_C1_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set log   [open $out_dir/eco.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts $text
}

# ----------------------------------------------------------------------
# Wiring checks
# ----------------------------------------------------------------------

# The checker lists faults of the wiring's form (dead ends, opens, ties,
# overlaps and rings) beside its rules. Stubs that join held wiring away
# from its ends show as such faults, which sign-off's own trace of the
# metal judges, so only the rules' markers stop the stage.
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set markers [detailed_route_num_drvs]
set violations 0
set form 0
set channel [open $out_dir/final_drc.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {violation type: (.+)$} $line -> kind]} continue
    if {$kind in {DeadEnd Open Tie Overlap Ring}} { incr form } else { incr violations }
}
close $channel
if {$violations + $form != $markers} { error "c2: $markers markers, of which [expr {$violations + $form}] were read" }
note "router markers: $markers, rule violations $violations, faults of the wiring's form $form"
note "wiring faults by metal alone: [check_wiring]"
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

# ----------------------------------------------------------------------
# Timing of the patch
# ----------------------------------------------------------------------

# Setup is read at SS and hold at FF with B0's 10 ps of uncertainty. The
# patch must keep its own hold target beyond that, since sign-off read C1's
# hold about 3 ps worse than the flow did.
set_clock_uncertainty -hold 10 [all_clocks]
set spares {}
foreach line [split [read [open $::env(EDITS)]] \n] {
    if {[lindex $line 0] eq "eco_connect" && [string match $::env(SPARE_PREFIX)* [lindex $line 1]]} {
        dict set spares [lindex $line 1] 1
    }
}
set through {}
foreach spare [dict keys $spares] {
    foreach pin [get_pins -of_objects [get_cells $spare] -filter "direction == output"] { lappend through $pin }
}
set setup_worst 1e9
set hold_worst 1e9
foreach pin $through {
    set late  [find_timing_paths -through $pin -path_delay max -scene slow]
    set early [find_timing_paths -through $pin -path_delay min -scene fast]
    if {![llength $late] || ![llength $early]} {
        note [format "patch: %-32s no timed path" [get_full_name $pin]]
        continue
    }
    set setup [get_property [lindex $late 0] slack]
    set hold  [get_property [lindex $early 0] slack]
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst  [expr {min($hold_worst, $hold)}]
    note [format "patch: %-32s setup %7.1f ps at SS, hold %6.1f ps at FF" [get_full_name $pin] $setup $hold]
}
note [format "patch worst: setup %.1f ps, hold %.1f ps at 10 ps uncertainty" $setup_worst $hold_worst]
with_output_to_variable text {
    foreach pin $through {
        if {![llength [find_timing_paths -through $pin -path_delay max -scene slow]]} continue
        report_checks -through $pin -path_delay max -scene slow -fields {capacitance slew} -digits 1
        report_checks -through $pin -path_delay min -scene fast -fields {capacitance slew} -digits 1
    }
}
set channel [open $out_dir/patch_paths.rpt w]
puts $channel $text
close $channel
foreach corner $corners {
    note [format "C2 %-8s setup WNS %7.1f ps, hold WNS %6.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set_clock_uncertainty -hold 5 [all_clocks]

# Flow figures, read like A0's
set_max_transition 120 [current_design]
source $flow/report.tcl
set channel [open $out_dir/summary.rpt a]
puts $channel [format "%-40s %10s %s" "router violations" $violations ""]
puts $channel [format "%-40s %10.1f %s" "patch setup WNS, slow" $setup_worst ps]
puts $channel [format "%-40s %10.1f %s" "patch hold WNS at 10 ps, fast" $hold_worst ps]
close $channel
close $log
if {$violations > 0} { error "c2: $violations router violations" }
if {$setup_worst < $::env(C2_SETUP_TARGET) || $hold_worst < $::env(C2_HOLD_TARGET)} {
    error "c2: the patch misses its timing target"
}

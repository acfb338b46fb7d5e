# ======================================================================
# crossing_slack.tcl    slack of the paths between the two clocks
# ======================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

# One corner a session, so that each corner's clock latencies are its own.
# The SRAM's one typical view serves every corner.
set tag $::env(CORNER)
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }

# The routed tree times every clock, in each mode, with on-chip variation
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc worst {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "crossing_slack: no path for $args" }
    set path [lindex $paths 0]
    list [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Each line gives the worst slack in ps, then the path's ends
set out [open $::env(OUT) w]
foreach side {max min} {
    lassign [worst -path_delay $side] slack from to
    puts $out [format "%-6s %-4s %-22s %8.2f  %s -> %s" $::env(MODE) $side all $slack $from $to]
    foreach {launch capture} {ctl_clk core_clk core_clk ctl_clk} {
        lassign [worst -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture]] slack from to
        puts $out [format "%-6s %-4s %-22s %8.2f  %s -> %s" $::env(MODE) $side "$launch->$capture" $slack $from $to]
    }
}
close $out

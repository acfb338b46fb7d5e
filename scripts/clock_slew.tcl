# ======================================================================
# clock_slew.tcl    slew at every clock-tree pin, one mode and corner
# ======================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set mode     $::env(MODE)
set corner   $::env(CORNER)
set limit    $::env(LIMIT_PS)

foreach name {DEF SDC} {
    if {![file exists $::env($name)]} {
        puts "clock_slew: $mode $corner: no file $::env($name)"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The SRAM has a typical view alone, which serves every corner
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)

# Slews do not depend on the port budgets, so these count from the clock
# edge and the slow search for the tree's mean arrival is left out
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Without a SPEF from the flow the wires are estimated from placement, the
# clock wires on the layer that the flow routes them on, and the figures
# are marked as such
if {$::env(SPEF) ne "" && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set wires "extracted"
} else {
    set unannotated ""
    source $platform/setRC.tcl
    set wires "estimated from placement"
    if {[info exists ::env(CLOCK_LAYER)]} {
        set_wire_rc -clock -layer $::env(CLOCK_LAYER)
        append wires ", clock wires on $::env(CLOCK_LAYER)"
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Every pin that carries a clock: tree buffers and inverters, clock gates,
# muxes, and the clock pins of flops and macros
set slews {}
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_pins [get_full_name $source] 1 }
}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    dict set clock_pins [get_full_name $pin] 1
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "clock_slew: $mode $corner: no slew at [get_full_name $pin]"
        exit 1
    }
    lappend slews [list $slew [get_full_name $pin] [get_property [$pin instance] ref_name]]
}
if {![llength $slews]} {
    puts "clock_slew: $mode $corner: no clock pins found"
    exit 1
}
set slews [lsort -real -decreasing -index 0 $slews]

# A clock net that the SPEF misses would be timed with no wire at all. The
# report escapes the brackets in names.
foreach line [split $unannotated \n] {
    set name [string map {\\ ""} [string trim $line]]
    if {[dict exists $clock_pins $name]} {
        puts "clock_slew: $mode $corner: the SPEF has no parasitics for the net of $name"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set over 0
foreach entry $slews {
    if {[lindex $entry 0] <= $limit} break
    incr over
}

set report [open $::env(REPORT) w]
puts $report "# $mode, $corner, wires $wires, limit $limit ps"
puts $report [format "%-10s %-24s %s" "slew (ps)" "cell" "pin"]
foreach entry [lrange $slews 0 [expr {max($over, 20) - 1}]] {
    lassign $entry slew name cell
    puts $report [format "%-10.1f %-24s %s" $slew $cell $name]
}
close $report

lassign [lindex $slews 0] worst name cell
puts [format "clock_slew: %-5s %s  worst %6.1f ps at %s (%s), %d pins, %d over %s ps, wires %s" \
    $mode $corner $worst $name $cell [llength $slews] $over $limit $wires]
if {$over > 0} { puts "clock_slew: $mode $corner FAIL" }
exit [expr {$over > 0}]

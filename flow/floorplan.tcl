# ======================================================================
# floorplan.tcl    outline, macros, pins, taps, grid and scan flops
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

source $flow/load.tcl

read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The outline, macro columns and pin order are worked out from the
# netlist's own instances and ports
set block [ord::get_db_block]
set table [open $out_dir/instances.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $table [join [list [$inst getName] [$master getName] \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [$master isBlock]] \t]
}
close $table

# Nets of up to 64 pins tie unnamed gates to the registers that they feed
set table [open $out_dir/nets.tsv w]
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net isSpecial] || [llength $iterms] < 2 || [llength $iterms] > 64} continue
    puts $table [join [lmap iterm $iterms { [$iterm getInst] getName }] \t]
}
close $table

set table [open $out_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
    puts $table [join [list [$bterm getName] [$bterm getIoType]] \t]
}
close $table

puts [exec python3 $flow/floorplan.py $out_dir]

source $out_dir/plan_outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

source $out_dir/plan_macros.tcl

set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $out_dir/plan_pins.tcl

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $flow/pdn.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source $flow/scan_swap.tcl

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_design_area
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

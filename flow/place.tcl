# ======================================================================
# place.tcl    global placement, scan chains, repair and legalization
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

source $flow/load.tcl

read_db $::env(DATABASE)
read_sdc $::env(SDC_FUNC)

# scan_en is left free in layout, so that its net gets a buffer tree and the
# shift paths their hold repair. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SLVT is kept for setup repair on critical paths
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A first placement gives the flops the places by which the chains are ordered
global_placement -density $::env(PLACE_DENSITY)
source $flow/scan_stitch.tcl

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

repair_design -slew_margin $::env(SLEW_MARGIN)

puts [format "before setup repair: WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# Setup repair may take SLVT cells on the critical paths alone
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

detailed_placement

# Legalization lengthens some wires, above all the scan links
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

# The reports end on a trial global route, which the saved database leaves out
source $flow/report.tcl

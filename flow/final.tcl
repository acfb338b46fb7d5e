# ======================================================================
# final.tcl    fill, final checks, extraction and sign-off reports
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

set corners {slow fast}
source $flow/load.tcl
source $flow/clocks.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Plain fillers close every row, taps stay. Decap cells are left out, since
# added after routing they can break the spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set violations [detailed_route_num_drvs]
puts "router violations after fill: $violations"
check_wiring
puts "antenna violations: [check_antennas -report_file $out_dir/antenna.rpt]"

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The platform has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

source $flow/report.tcl

set channel [open $out_dir/summary.rpt a]
puts $channel [format "%-40s %10s %s" "router violations after fill" $violations ""]
close $channel
if {$violations > 0} { error "final: $violations router violations after fill" }

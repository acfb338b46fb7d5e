# ======================================================================
# c2_check.tcl    router markers of the spliced layout
# ======================================================================

source $::env(FLOW_DIR)/load.tcl
read_def $::env(SPLICED_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -check_only -output_drc $::env(CHECK_DRC)
puts "router markers: [detailed_route_num_drvs]"

# ======================================================================
# route.tcl    global route, repair, detailed route and antennas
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
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Overflow is the last figure of the congestion table's total line
with_output_to_variable routes {
    global_route -verbose -congestion_report_file $out_dir/congestion.rpt
}
puts $routes
set overflow "?"
regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routes -> overflow
estimate_parasitics -global_routing

puts [format "after global route: WNS %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)

# SLVT stays barred here. With it, the sizing of all cells before detailed
# routing took the SLVT share from 8% to 17% for 6 ps.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

puts [format "after repair: WNS %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The ASAP7 technology has no antenna rules, so this check finds nothing
# and is kept for the record
puts "antenna violations on global routes: [check_antennas]"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "router violations: [detailed_route_num_drvs]"

# ----------------------------------------------------------------------
# ctl_clk balance on extracted wires
# ----------------------------------------------------------------------

# The clock stage balances ctl_clk on estimated wires, which put core_clk
# about 13 ps later than the routed tree. The delay chain after the ctl_clk
# port loses or gains a buffer while one step brings the worse corner
# closer to core_clk's mean, and the changed nets are routed again.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

proc ctl_gaps {} {
    lmap corner $::corners { expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival ctl_clk $corner]} }
}
proc largest {values} { tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }] }

extract_parasitics -for_timing -ext_model_file $rules
set gaps [ctl_gaps]
puts "ctl_clk gaps before: $gaps"
set moves 0
while {$moves < 4} {
    set port_net [[$block findBTerm ctl_clk] getNet]
    set head [[[lindex [$port_net getITerms] 0] getInst] getName]
    set steps [lmap corner $corners {
        expr {[clock_arrival [get_pins $head/Y] $corner late] - [clock_arrival [get_pins $head/A] $corner late]}
    }]
    set fewer [lmap gap $gaps step $steps { expr {$gap + $step} }]
    set more  [lmap gap $gaps step $steps { expr {$gap - $step} }]
    if {[string match ctl_clk_delay* $head] && [largest $fewer] < [largest $gaps]} {
        global_route -start_incremental
        remove_buffers [get_cells $head]
        global_route -end_incremental
    } elseif {[largest $more] < [largest $gaps]} {
        global_route -start_incremental
        insert_buffer -buffer_cell $::env(CTL_DELAY_BUFFER) -net [$port_net getName] \
            -buffer_name ctl_clk_delay -net_name ctl_clk_delay
        detailed_placement
        global_route -end_incremental
    } else {
        break
    }
    set port_net [[$block findBTerm ctl_clk] getNet]
    if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -for_timing -ext_model_file $rules
    set gaps [ctl_gaps]
    puts "ctl_clk gaps after move [incr moves]: $gaps"
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(SLEW_MARGIN)] \
    -extract_args [list -ext_model_file $rules]
set violations [detailed_route_num_drvs]
puts [format "after routed repair: WNS %.1f ps, hold %.1f ps, %d router violations" \
    [worst_slack -max] [worst_slack -min] $violations]
puts "antenna violations: [check_antennas -report_file $out_dir/antenna.rpt]"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

set channel [open $out_dir/route.rpt w]
puts $channel [format "%-40s %10s" "global route overflow" $overflow]
puts $channel [format "%-40s %10s" "router violations" $violations]
close $channel
if {$violations > 0} { error "route: $violations violations left by the router" }

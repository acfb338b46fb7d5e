# ======================================================================
# route.tcl    C0's global route, repair, detailed route and antennas
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)

set corners {slow fast}
source $flow/load.tcl
source $flow/clocks.tcl

# Delay cells for hold repair, RVT and LVT, which serve it alone
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

# Sign-off read ctl_clk 5 to 8 ps earlier than this stage's extraction, so
# hold repair on the crossings between the two clocks takes that much more
# margin here, beyond C0's 10 ps of uncertainty. The final stage reads the
# constraints afresh.
foreach {from to} {ctl_clk core_clk core_clk ctl_clk} {
    set_clock_uncertainty -hold [expr {10 + $::env(CROSSING_HOLD_MARGIN)}] \
        -from [get_clocks $from] -to [get_clocks $to]
}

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

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $hold_cells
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

# The clock stage balances ctl_clk on estimated wires. Here the chain
# loses or gains a buffer at the port while one step brings the worse
# corner closer, and the changed nets are routed again. A gap over
# CTL_BALANCE_LIMIT at either corner, as sign-off would read it, stops the
# flow.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Sign-off read ctl_clk earlier than this stage by 6.7 ps at SS and 4.3 ps
# at FF in run r16, so each corner takes its own offset
proc ctl_gaps {} {
    set offsets [dict create slow $::env(CTL_OFFSET_SLOW) fast $::env(CTL_OFFSET_FAST)]
    lmap corner $::corners {
        expr {[mean_clock_arrival core_clk $corner] + [dict get $offsets $corner] - [mean_clock_arrival ctl_clk $corner]}
    }
}
proc largest {values} { tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }] }

# The first delay buffer after the port
proc head_stage {} {
    set port_net [[ord::get_db_block] findBTerm ctl_clk]
    set iterm [lindex [[$port_net getNet] getITerms] 0]
    return [[$iterm getInst] getName]
}

# Every net of the chain is routed again after an edit
proc reroute {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm ctl_clk] getNet]]
    foreach inst [$block getInsts] {
        if {![string match ctl_clk_* [$inst getName]]} continue
        lappend nets [[$inst findITerm Y] getNet]
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -for_timing -ext_model_file $::rules
}

extract_parasitics -for_timing -ext_model_file $rules
set gaps [ctl_gaps]
puts "ctl_clk gaps before: $gaps"
set moves 0
while {$moves < 4} {
    set stage [head_stage]
    if {![string match ctl_clk_delay* $stage]} { error "route: $stage follows the ctl_clk port, not the delay chain" }
    set steps [lmap corner $corners {
        expr {[clock_arrival [get_pins $stage/Y] $corner late] - [clock_arrival [get_pins $stage/A] $corner late]}
    }]
    set fewer [lmap gap $gaps step $steps { expr {$gap + $step} }]
    set more  [lmap gap $gaps step $steps { expr {$gap - $step} }]
    if {[largest $fewer] < [largest $gaps]} {
        global_route -start_incremental
        remove_buffers [get_cells $stage]
        global_route -end_incremental
        reroute
    } elseif {[largest $more] < [largest $gaps]} {
        global_route -start_incremental
        insert_buffer -buffer_cell $::env(CTL_DELAY_BUFFER) -net [[[$block findBTerm ctl_clk] getNet] getName] \
            -buffer_name ctl_clk_delay -net_name ctl_clk_delay_net
        detailed_placement
        global_route -end_incremental
        reroute
    } else {
        break
    }
    set gaps [ctl_gaps]
    puts "ctl_clk gaps after move [incr moves]: $gaps"
}
if {[largest $gaps] > $::env(CTL_BALANCE_LIMIT)} {
    error "route: ctl_clk is [largest $gaps] ps from core_clk's mean, over $::env(CTL_BALANCE_LIMIT) ps"
}

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

unset_dont_use $hold_cells
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -design_args [list -slew_margin $::env(SLEW_MARGIN)] \
    -extract_args [list -ext_model_file $rules]
set_dont_use $hold_cells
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

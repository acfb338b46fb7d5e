# ======================================================================
# c3.tcl    revision C3 by a functional ECO on C1's routed database
# ======================================================================

set design  $::env(DESIGN_NAME)
set out_dir $::env(STAGE_DIR)
set flow    $::env(FLOW_DIR)
set rules   $::env(PLATFORM_DIR)/rcx_patterns.rules

set corners {slow typical fast}
source $flow/load.tcl
source $flow/clocks.tcl

read_db $::env(DATABASE)

# C1's extraction serves each corner until the ECO extracts its own
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC_C3_FUNC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use *_ASAP7_75t_SL

set db    [ord::get_db]
set block [ord::get_db_block]
set log   [open $out_dir/eco.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts $text
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set slew_limit 90
proc slew_misses {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
    set_max_transition $::slew_limit [current_design]
    set misses {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
            error "c3: unread line of the slew report: $line"
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports $name] }
        dict lappend misses [get_full_name [get_nets -of_objects $pin]] $name $slew
    }
    return $misses
}

proc figures {label} {
    foreach corner $::corners {
        note [format "%-24s %-8s setup WNS %7.1f ps, hold WNS %6.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    note [format "%-24s %d nets over the transition limit" $label [dict size [slew_misses $::slew_limit]]]
    foreach path [lrange [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1] 0 4] {
        note [format "%-24s worst: %7.1f ps from %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

proc masters {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

proc changed_cells {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    return $changed
}

# Ends that miss the hold margin
proc hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $ends
}

figures "C1 as it stands"

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# Fill is taken out so that new cells find room, and put back where they
# do not stand, under its old names
set start_places {}
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start_places [$inst getName] [$inst getLocation]
    }
}
remove_fillers
set start_masters [masters]

global_route -start_incremental

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# ----------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------

# The new gates and flops, their nets, and the changed registers' new D
# inputs, as found by comparing the new synthesis with C1's netlist
source $::env(PATCH_TCL)
global_connect
note "patch: [llength $::eco_cells] cells, [llength $::eco_registers] of them flops, [llength $::eco_changed] registers changed"

# Old D cones that nothing reads any more
proc sweep {net} {
    set removed {}
    set nets [list [$net getName]]
    while {[llength $nets]} {
        set nets [lassign $nets name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
        if {$loads} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [string match *DFF* [$master getName]]
            || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $removed
}
set swept {}
foreach net $::eco_old_nets { lappend swept {*}[sweep $net] }
note "patch: [llength $swept] gates of the old D cones swept"
foreach name $swept { note "swept: $name" }

# ----------------------------------------------------------------------
# Placement of the patch
# ----------------------------------------------------------------------

# Each new gate starts at the mean of the placed pins that it connects to,
# in passes, since a gate between two new cells has none at first. A new
# flop starts at its D input's driver, since its output has a whole cycle
# to reach its loads, and the reset nets' far pins would pull it away.
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop that C3_FLOP_ANCHORS pairs with an existing register starts
# beside it instead, where the flop feeds logic in front of a port register
# whose D driver is far away
set anchors {}
if {[info exists ::env(C3_FLOP_ANCHORS)]} { set anchors $::env(C3_FLOP_ANCHORS) }

# A new gate whose every load is a register that C3_CONE_ANCHORS names, a
# flop anchored above or another such gate starts beside that anchor too,
# so that the logic in front of a port register stays at the port
set cone_anchor [dict create]
if {[info exists ::env(C3_CONE_ANCHORS)]} {
    foreach {pattern other} $::env(C3_CONE_ANCHORS) {
        foreach name $::eco_cells { if {[string match $pattern $name]} { dict set cone_anchor $name $other } }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match $pattern $name] && [$inst getPlacementStatus] ne "NONE"} { dict set cone_anchor $name $other }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach name $::eco_cells {
            if {[dict exists $cone_anchor $name] || $name in $::eco_registers} continue
            set target ""
            set loads 0
            foreach iterm [[$block findInst $name] getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    set peer [[$load getInst] getName]
                    if {![dict exists $cone_anchor $peer]} {
                        set target ""
                        break
                    }
                    set target [dict get $cone_anchor $peer]
                }
                if {$target eq ""} break
            }
            if {$loads && $target ne ""} {
                dict set cone_anchor $name $target
                set grown 1
            }
        }
    }
    foreach name $::eco_cells {
        if {![dict exists $cone_anchor $name] || $name in $::eco_registers} continue
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "NONE"} continue
        $inst setLocation {*}[[$block findInst [dict get $cone_anchor $name]] getLocation]
        $inst setPlacementStatus PLACED
        note "cone: $name beside [dict get $cone_anchor $name]"
    }
}

set pending {}
foreach name $::eco_cells {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} { lappend pending $name }
}
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set left {}
    foreach name $pending {
        set inst [$block findInst $name]
        set x 0
        set y 0
        set count 0
        set anchor ""
        foreach {pattern other} $anchors {
            if {[string match $pattern $name]} { set anchor $other }
        }
        if {$anchor ne ""} {
            set peer [$block findInst $anchor]
            if {$peer eq "NULL"} { error "c3: no anchor $anchor for $name" }
            $inst setLocation {*}[$peer getLocation]
            $inst setPlacementStatus PLACED
            note "anchor: $name beside $anchor"
            continue
        }
        if {$name in $::eco_registers} {
            set driver [[[$inst findITerm D] getNet] getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "NONE"} {
                lappend left $name
                continue
            }
            $inst setLocation {*}[pin_location $driver]
            $inst setPlacementStatus PLACED
            continue
        }
        # Wide nets count only where a gate has no other placed neighbour
        set wide [expr {$pass >= 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {[llength [$net getITerms]] > 40 && !$wide} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                lassign [pin_location $other] px py
                incr x $px
                incr y $py
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {!$count} {
            lappend left $name
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} { error "c3: no placed neighbour for [join $pending]" }

# A new flop hangs on the nearest leaf of the tree that clocks the
# registers that share its clock in the new netlist. The tree's leaves are
# the nets that the tree builder named after that clock.
set leaves_of [dict create]
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock]} { dict lappend leaves_of $clock $net }
}
foreach name $::eco_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set leaves {}
    foreach sibling [dict get $::eco_clock_siblings $name] {
        set net [[[$block findInst $sibling] findITerm CLK] getNet]
        if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock]} {
            lappend leaves {*}[dict get $leaves_of $clock]
        } else {
            lappend leaves $net
        }
    }
    set best ""
    foreach net [lsort -unique $leaves] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "c3: no clock leaf for $name" }
    [$inst findITerm CLK] connect [lindex $best 1]
    note [format "clock: %-60s on %s, driver %.1f um away" $name [[lindex $best 1] getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
}

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

proc repeater {master} {
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
          || [string match CKINV* $master]}
}

# The SI pin that a net reaches, through repair buffers and inverters
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                set inst [$iterm getInst]
                if {[repeater [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return ""
}

proc remove_unloaded {net} {
    set removed {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
        if {$loads} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![repeater [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
    return $removed
}

# Each new flop goes into a chain after the nearest flop on its own leaf,
# so the chain's ends stay as they are
set new_flops [lmap name $::eco_registers { $block findInst $name }]
foreach inst $new_flops {
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$leaf getITerms] {
        set peer [$iterm getInst]
        if {$peer in $new_flops || [$peer findITerm SI] eq "NULL"} continue
        if {[[$peer findITerm SI] getNet] eq "NULL"} continue
        set successor [scan_successor [[$peer findITerm QN] getNet]]
        if {$successor eq ""} continue
        lassign [$peer getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $peer $successor] }
    }
    if {$best eq ""} { error "c3: no chain flop on the leaf of [$inst getName]" }
    lassign $best distance peer successor
    [$inst findITerm SI] connect [[$peer findITerm QN] getNet]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    set old [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    set removed [remove_unloaded $old]
    lappend swept {*}$removed
    note [format "scan: %-60s after %s, before %s, %d buffers removed" [$inst getName] [$peer getName] \
        [[$successor getInst] getName] [llength $removed]]
}

# ----------------------------------------------------------------------
# Stop before routing
# ----------------------------------------------------------------------

if {[info exists ::env(C3_STOP)]} {
    write_db $out_dir/before_route.odb
    exit
}

# ----------------------------------------------------------------------
# First route of the patch
# ----------------------------------------------------------------------

proc route_changed {cells label} {
    foreach inst [$::block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
    global_route -end_incremental
    set nets {}
    foreach name $cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    note "$label: [llength $cells] cells changed, [dict size $nets] nets routed again"
    detailed_route -output_drc $::out_dir/route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -for_timing -ext_model_file $::rules
    figures "after $label"
}

# Nets of the swept and removed cells are gone already; those of the
# changed registers and the chain neighbours are routed anew
set touched [concat [changed_cells $start_masters] $::eco_changed]
route_changed $touched "patch"

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Transition, hold and setup on what the patch changed. Each round legalizes
# the changed cells around the locked start cells and routes their nets.
set slew_target [expr {$slew_limit * (1 - $::env(C3_SLEW_MARGIN) / 100.0)}]
for {set round 1} {$round <= $::env(C3_ROUNDS)} {incr round} {
    set misses [slew_misses $slew_target]
    set ends [hold_ends $::env(C3_HOLD_MARGIN)]
    set setup [worst_slack -max -scene slow]
    if {![dict size $misses] && ![llength $ends] && $setup >= $::env(C3_SETUP_MARGIN)} break
    note [format "round %d: %d nets over %.1f ps, %d hold ends under %s ps, setup WNS %.1f ps" $round \
        [dict size $misses] $slew_target [llength $ends] $::env(C3_HOLD_MARGIN) $setup]
    foreach end $ends { note [format "hold: %-70s %6.2f ps" {*}$end] }

    set before [masters]
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    if {[dict size $misses]} {
        repair_design -slew_margin $::env(C3_SLEW_MARGIN) -cap_margin 0
    }
    # A path from a port that C3_UNBUFFER_PORTS names, short of the setup
    # margin, loses the last hold buffer on it (an HB cell, or a buffer
    # that hold repair named) where the endpoint keeps
    # C3_UNBUFFER_HOLD_PS of hold slack at every corner. Hold repair below
    # restores any that the removal leaves short.
    set unbuffered_next {}
    if {[info exists ::env(C3_UNBUFFER_PORTS)]} {
        foreach path [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::env(C3_SETUP_MARGIN)] {
            set start [get_property $path startpoint]
            if {![get_property $start is_port] || ![string match $::env(C3_UNBUFFER_PORTS) [get_full_name $start]]} continue
            set end [get_property $path endpoint]
            set hold 1e9
            foreach corner $::corners {
                foreach min_path [find_timing_paths -path_delay min -scene $corner -to $end] {
                    set hold [expr {min($hold, [get_property $min_path slack])}]
                }
            }
            if {$hold < $::env(C3_UNBUFFER_HOLD_PS)} continue
            set last ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [$pin instance]
                if {[string match HB* [get_property $cell ref_name]] || [string match hold* [get_full_name $cell]]} {
                    set last [get_full_name $cell]
                }
            }
            set buffer [$block findInst $last]
            if {$last eq "" || $buffer eq "NULL"} continue
            foreach iterm [$buffer getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $buffer} { lappend unbuffered_next [[$other getInst] getName] }
                }
            }
            remove_buffers $last
            note [format "unbuffer: %s on the path to %s, setup %.1f ps, hold %.1f ps" $last [get_full_name $end] \
                [get_property $path slack] $hold]
        }
    }
    if {[worst_slack -max -scene slow] < $::env(C3_SETUP_MARGIN)} {
        unset_dont_use *_ASAP7_75t_SL
        set_opt_config -area_per_period $::env(C3_AREA_PER_PERIOD)
        repair_timing -setup -setup_margin $::env(C3_SETUP_MARGIN) -skip_gate_cloning -skip_last_gasp
        set_dont_use *_ASAP7_75t_SL
    }
    if {[llength [hold_ends $::env(C3_HOLD_MARGIN)]]} {
        repair_timing -hold -hold_margin $::env(C3_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 0.2
    }
    set changed [changed_cells $before]
    foreach name $changed { [$block findInst $name] setPlacementStatus PLACED }
    foreach name [lsort -unique $unbuffered_next] { if {[$block findInst $name] ne "NULL"} { lappend changed $name } }
    detailed_placement
    check_placement
    route_changed $changed "round $round"
}

# ----------------------------------------------------------------------
# Legalization moves
# ----------------------------------------------------------------------

set moved {}
set removed {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        note "removed: $name"
        continue
    }
    if {[$inst getLocation] ne $place} {
        lappend moved $name
        note "moved: $name from $place to [$inst getLocation]"
    }
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

set changed [changed_cells $start_masters]
set taken {}
foreach name [concat $changed $moved] {
    set box [[$block findInst $name] getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach entry $start_fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set free 0
            break
        }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
note "fill: $restored of [llength $start_fill] fillers back in place"
filler_placement -prefix C3_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set violations [detailed_route_num_drvs]
note "router violations after fill: $violations"
check_wiring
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
figures "C3"
foreach end [hold_ends 0] { note [format "hold miss: %-70s %6.2f ps" {*}$end] }

# Flow figures, read like A0's, then the ECO's own
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 120 [current_design]
source $flow/report.tcl
set channel [open $out_dir/summary.rpt a]
puts $channel [format "%-40s %10s %s" "router violations after fill" $violations ""]
puts $channel [format "%-40s %10s %s" "start cells moved" [llength $moved] ""]
puts $channel [format "%-40s %10s %s" "start cells removed" [llength $removed] ""]
close $channel
close $log
if {$violations > 0} { error "c3: $violations router violations after fill" }

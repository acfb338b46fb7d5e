# ======================================================================
# floorplan.tcl    C0's outline, macros, pins, taps, grid and scan flops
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

puts [exec python3 $::env(FLOORPLAN_PY) $out_dir]

source $out_dir/plan_outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

source $out_dir/plan_macros.tcl

# A macro's pins lie on one edge, west for R0 and east for MY, and only
# that edge keeps a halo of MACRO_HALO for pin access. The other edges
# keep MACRO_BACK_HALO. The gap
# between macros that stand back to back, and that between stacked ones,
# stay clear whole, since no cell there could reach the logic.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set back [ord::microns_to_dbu $::env(MACRO_BACK_HALO)]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set west $halo
        set east $back
    } else {
        set west $back
        set east $halo
    }
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $back}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $back}]]
}
set back_gap  [ord::microns_to_dbu $::env(MACRO_BACK_GAP)]
set stack_gap [ord::microns_to_dbu $::env(MACRO_STACK_GAP)]
# a column may stand up to one step of the column grid east of its place
set column_grid [ord::microns_to_dbu 0.432]
set gaps 0
foreach one $macros {
    set a [$one getBBox]
    foreach other $macros {
        set b [$other getBBox]
        if {$one eq $other} continue
        # back to back: b stands east of a, overlapping in y
        if {[$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] <= $back_gap + $column_grid
            && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
            lappend keepouts [list [$a xMax] [tcl::mathfunc::max [$a yMin] [$b yMin]] \
                [$b xMin] [tcl::mathfunc::min [$a yMax] [$b yMax]]]
            incr gaps
        }
        # stacked: b stands above a in the same column
        if {[$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] <= $stack_gap
            && [$b xMin] == [$a xMin]} {
            lappend keepouts [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
            incr gaps
        }
    }
}

# Each keep-out is a placement blockage, and the rows are cut around it,
# so that the taps and end caps stand outside
foreach box $keepouts {
    odb::dbBlockage_create $block {*}$box
}
proc cut_rows_around {block keepouts} {
    set cut 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set site [$row getSite]
        set step [$row getSpacing]
        set spans [list [list [$rbox xMin] [$rbox xMax]]]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$y1 <= [$rbox yMin] || $y0 >= [$rbox yMax]} continue
            set kept {}
            foreach span $spans {
                lassign $span s0 s1
                if {$x1 <= $s0 || $x0 >= $s1} { lappend kept $span; continue }
                if {$x0 > $s0} { lappend kept [list $s0 $x0] }
                if {$x1 < $s1} { lappend kept [list $x1 $s1] }
            }
            set spans $kept
        }
        if {[llength $spans] == 1 && $spans eq [list [list [$rbox xMin] [$rbox xMax]]]} continue
        set name [$row getName]
        set orient [$row getOrient]
        set origin [$rbox xMin]
        set y [$rbox yMin]
        odb::dbRow_destroy $row
        incr cut
        set part 0
        foreach span $spans {
            lassign $span s0 s1
            # whole sites from the row's own origin
            set first [expr {$origin + int(ceil(double($s0 - $origin) / $step)) * $step}]
            set count [expr {int(floor(double($s1 - $first) / $step))}]
            if {$count < 1} continue
            odb::dbRow_create $block ${name}_[incr part] $site $first $y $orient HORIZONTAL $count $step
        }
    }
    return $cut
}
puts "floorplan: [cut_rows_around $block $keepouts] rows cut around [llength $keepouts] keep-outs"
puts "floorplan: [llength $macros] macros, $gaps gaps between macros kept clear"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source $out_dir/plan_pins.tcl

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

# The rows already end at the keep-outs
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_BACK_HALO) -halo_width_y $::env(MACRO_BACK_HALO)

source $::env(PDN_TCL)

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

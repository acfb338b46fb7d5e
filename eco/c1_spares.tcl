# ======================================================================
# c1_spares.tcl    spare cell groups in the gaps of the rows
# ======================================================================

set spare_pitch  [ord::microns_to_dbu $::env(C1_SPARE_PITCH)]
set spare_reach  [ord::microns_to_dbu $::env(C1_SPARE_REACH)]
set spare_inputs $::env(C1_SPARE_TIE_INPUTS)

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Each row's free intervals, from every placed instance and hard blockage
# over it. Rows are cut around the macros, so a level holds segments.
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax]]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $levels]]
set first [lindex [dict get $levels $row_bottom] 0]
set row_height [expr {[lindex $first 4] - $row_bottom}]
set rows {}
dict for {y segments} [lsort -stride 2 -integer -index 0 $levels] {
    if {($y - $row_bottom) % $row_height} { error "c1: row at $y is off the row pitch" }
    set index [expr {($y - $row_bottom) / $row_height}]
    while {[llength $rows] < $index} { lappend rows {} }
    lappend rows [list $y [expr {$y + $row_height}] [lsort -integer -index 1 $segments]]
}

proc row_index {y} {
    expr {($y - $::row_bottom) / $::row_height}
}

set taken [dict create]
proc take {index x0 x1} {
    dict lappend ::taken $index [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set y1 [expr {$y1 + [$halo yMax]}]
    }
    for {set index [row_index $y0]} {$index * $row_height + $row_bottom < $y1} {incr index} {
        if {$index >= 0} { take $index $x0 $x1 }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    for {set index [row_index [$box yMin]]} {$index * $row_height + $row_bottom < [$box yMax]} {incr index} {
        if {$index >= 0} { take $index [$box xMin] [$box xMax] }
    }
}

# Nearest site of a row free for a width, as {distance x row}, or {}
proc free_site {index x width} {
    set level [lindex $::rows $index]
    if {$level eq ""} { return {} }
    lassign $level y0 y1 segments
    set intervals {}
    if {[dict exists $::taken $index]} { set intervals [lsort -integer -index 0 [dict get $::taken $index]] }
    set best {}
    foreach segment $segments {
        lassign $segment row row_x0 row_x1 site
        set gaps {}
        set start $row_x0
        foreach interval $intervals {
            lassign $interval a b
            if {$b <= $start || $a >= $row_x1} continue
            if {$a > $start} { lappend gaps [list $start $a] }
            if {$b > $start} { set start $b }
        }
        if {$start < $row_x1} { lappend gaps [list $start $row_x1] }
        foreach gap $gaps {
            lassign $gap a b
            set a [expr {$row_x0 + (($a - $row_x0 + $site - 1) / $site) * $site}]
            if {$b - $a < $width} continue
            set place [expr {min(max($x - $width / 2, $a), $b - $width)}]
            set place [expr {$row_x0 + (($place - $row_x0) / $site) * $site}]
            if {$place < $a} { set place [expr {$place + $site}] }
            if {$place + $width > $b} continue
            set distance [expr {abs($place + $width / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $place $row] }
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set group_cells {}
foreach entry $::env(C1_SPARE_GROUP) {
    lassign [split $entry :] cell count
    for {set i 0} {$i < $count} {incr i} { lappend group_cells ${cell}_ASAP7_75t_R }
}

# A grid point whose rows have no room for a whole group tries points
# around it, up to half the pitch away, nearest first
set offsets {{0 0}}
set quarter [expr {$spare_pitch / 4}]
foreach step {1 2} {
    foreach direction {{0 1} {0 -1} {1 0} {-1 0} {1 1} {-1 1} {1 -1} {-1 -1}} {
        lassign $direction dx dy
        lappend offsets [list [expr {$dx * $step * $quarter}] [expr {$dy * $step * $quarter}]]
    }
}

set core [$block getCoreArea]
set spare_groups {}
set spare_missed {}
set group 0
for {set grid_y [expr {[$core yMin] + $spare_pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $spare_pitch} {
    for {set grid_x [expr {[$core xMin] + $spare_pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $spare_pitch} {
      set best_fit 0
      foreach offset $offsets {
        set tx [expr {$grid_x + [lindex $offset 0]}]
        set ty [expr {$grid_y + [lindex $offset 1]}]

        # Rows in reach of the point, nearest first
        set near {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            if {[lindex $rows $index] eq ""} continue
            set ry [expr {([lindex $rows $index 0] + [lindex $rows $index 1]) / 2}]
            if {abs($ry - $ty) <= $spare_reach} { lappend near [list [expr {abs($ry - $ty)}] $index] }
        }
        set near [lsort -integer -index 0 $near]

        # Every cell at the free site nearest the point
        set saved $taken
        set placed {}
        foreach master $group_cells {
            set width [[$db findMaster $master] getWidth]
            set best {}
            foreach entry $near {
                lassign $entry dy index
                if {$best ne "" && $dy >= [lindex $best 0]} break
                set site [free_site $index $tx $width]
                if {$site eq ""} continue
                set distance [expr {[lindex $site 0] + $dy}]
                if {$distance > $spare_reach} continue
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index [lindex $site 1] [lindex $site 2]]
                }
            }
            if {$best eq ""} break
            lappend placed [list $master {*}[lrange $best 1 3]]
            lassign [lrange $best 1 2] index x
            take $index $x [expr {$x + $width}]
        }
        if {[llength $placed] < [llength $group_cells]} {
            set best_fit [expr {max($best_fit, [llength $placed])}]
            set taken $saved
            continue
        }

        # Inputs tied low, a few to each tie cell, outputs open
        set ties {}
        set members {}
        set number 0
        foreach cell $placed {
            lassign $cell master index x row
            set inst [odb::dbInst_create $block [$db findMaster $master] c1_spare_${group}_[incr number]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [lindex $rows $index 0]
            $inst setPlacementStatus LOCKED
            lappend members $inst
            if {[string match TIELO* $master]} { lappend ties $inst }
        }
        set tie_nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L] connect $net
            lappend tie_nets [list $net 0]
        }
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set tie_nets [lsort -integer -index 1 $tie_nets]
                lassign [lindex $tie_nets 0] net count
                if {$count >= $spare_inputs} { error "c1: spare group $group has too few tie cells" }
                $iterm connect $net
                lset tie_nets 0 1 [incr count]
            }
        }
        foreach inst $members { $inst setDoNotTouch 1 }
        foreach entry $tie_nets { [lindex $entry 0] setDoNotTouch 1 }
        lappend spare_groups [list $group [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [llength $members]]
        incr group
        set best_fit -1
        break
      }
      if {$best_fit >= 0} {
          lappend spare_missed [list [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] $best_fit]
      }
    }
}
global_connect

set spare_count 0
foreach entry $spare_groups { incr spare_count [lindex $entry 3] }
note "spares: $group groups of [llength $group_cells] cells, $spare_count cells, pitch $::env(C1_SPARE_PITCH) um"
foreach entry $spare_missed {
    note [format "spares: no room for a group at %.1f %.1f um or around it (%d of %d cells fitted at best)" \
        {*}$entry [llength $group_cells]]
}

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
# over it, in site units
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]
set row_height [expr {[lindex $rows 0 2] - [lindex $rows 0 1]}]
set row_bottom [lindex $rows 0 1]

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

# Nearest site of a row free for a width, or {} where none is in reach
proc free_site {index x width} {
    lassign [lindex $::rows $index] row y0 y1 row_x0 row_x1 site
    set intervals {}
    if {[dict exists $::taken $index]} { set intervals [lsort -integer -index 0 [dict get $::taken $index]] }
    set gaps {}
    set start $row_x0
    foreach interval $intervals {
        lassign $interval a b
        if {$a > $start} { lappend gaps [list $start $a] }
        if {$b > $start} { set start $b }
    }
    if {$start < $row_x1} { lappend gaps [list $start $row_x1] }
    set best {}
    foreach gap $gaps {
        lassign $gap a b
        set a [expr {$row_x0 + (($a - $row_x0 + $site - 1) / $site) * $site}]
        if {$b - $a < $width} continue
        set place [expr {min(max($x - $width / 2, $a), $b - $width)}]
        set place [expr {$row_x0 + (($place - $row_x0) / $site) * $site}]
        if {$place < $a} { set place [expr {$place + $site}] }
        if {$place + $width > $b} continue
        set distance [expr {abs($place + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $place] }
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

set core [$block getCoreArea]
set spare_groups {}
set spare_missed {}
set group 0
for {set ty [expr {[$core yMin] + $spare_pitch / 2}]} {$ty < [$core yMax]} {incr ty $spare_pitch} {
    for {set tx [expr {[$core xMin] + $spare_pitch / 2}]} {$tx < [$core xMax]} {incr tx $spare_pitch} {

        # Rows in reach of the point, nearest first
        set near {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set ry [expr {([lindex $rows $index 1] + [lindex $rows $index 2]) / 2}]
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
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index [lindex $site 1]] }
            }
            if {$best eq ""} break
            lappend placed [list $master {*}[lrange $best 1 2]]
            lassign [lrange $best 1 2] index x
            take $index $x [expr {$x + $width}]
        }
        if {[llength $placed] < [llength $group_cells]} {
            lappend spare_missed [list [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [llength $placed]]
            set taken $saved
            continue
        }

        # Inputs tied low, a few to each tie cell, outputs open
        set ties {}
        set members {}
        set number 0
        foreach cell $placed {
            lassign $cell master index x
            set row [lindex $rows $index 0]
            set inst [odb::dbInst_create $block [$db findMaster $master] c1_spare_${group}_[incr number]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [lindex $rows $index 1]
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
            lappend members $inst
            if {[string match TIELO* $master]} { lappend ties $inst }
        }
        set tie_nets {}
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L] connect $net
            $net setDoNotTouch 1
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
        lappend spare_groups [list $group [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [llength $members]]
        incr group
    }
}
global_connect

set spare_count 0
foreach entry $spare_groups { incr spare_count [lindex $entry 3] }
note "spares: $group groups of [llength $group_cells] cells, $spare_count cells, pitch $::env(C1_SPARE_PITCH) um"
foreach entry $spare_missed {
    note [format "spares: no room for a group at %.1f %.1f um (%d of %d cells fitted)" {*}$entry [llength $group_cells]]
}

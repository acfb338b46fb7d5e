# ======================================================================
# scan_stitch.tcl    scan chains by location, one clock per chain
# ======================================================================

set block [ord::get_db_block]

# The clock port at the root of a clock net, through gates and buffers
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[info exists clock_roots($start)]} { return $clock_roots($start) }
    set root ""
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { set root [[lindex $ports 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set clock_roots($start) $root
    return $root
}

# The net on an output pin, made if the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set flops {core_clk {} ctl_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each clock's flops are cut into vertical stripes of equal count. A chain
# runs up the west half of its stripe and down the east half, so that both
# ends lie by the south edge, where the scan pins are.
set chains {}
foreach {clock count} [list core_clk $::env(SCAN_CHAINS_CORE) ctl_clk $::env(SCAN_CHAINS_CTL)] {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# ASAP7's scan flop has QN alone, so every link inverts
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "[$inst getName].scan_link"]
    }

    # scan_out leaves its tie-low driver for the last flop
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set driver [$old getFirstOutput]
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"} {
            set inst [$driver getInst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    puts "scan_stitch: chain $index, [llength $chain] flops, [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]"
    incr index
}

# ======================================================================
# scan_order.tcl    scan chains regrouped by clock-tree leaf
# ======================================================================

set block [ord::get_db_block]

proc repeater {master} {
    expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]
          || [string match CKINV* $master]}
}

# The flop whose SI a net reaches, through repair buffers and inverters
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                set master [[$inst getMaster] getName]
                if {[repeater $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set nets $next
    }
    return ""
}

# Buffers left without loads once their SI has moved
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
        if {$loads} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![repeater $master]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# The nets from a port back through its buffers
proc port_nets {net} {
    set nets [list $net]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![repeater [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

set links_before 0
set links_after 0
set removed 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set ends [port_nets [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set chain {}
    set net [$scan_in getNet]
    while {$net ni $ends} {
        set si [scan_successor $net]
        if {$si eq ""} { error "scan_order: chain $index ends at [$net getName]" }
        set inst [$si getInst]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    set count [llength $chain]
    set leaf {}
    foreach inst $chain { lappend leaf [[[$inst findITerm CLK] getNet] getName] }
    for {set i 1} {$i < $count} {incr i} {
        incr links_before [expr {[lindex $leaf $i] ne [lindex $leaf [expr {$i - 1}]]}]
    }

    # ------------------------------------------------------------------
    # Order by leaf
    # ------------------------------------------------------------------

    # Flops of one leaf follow each other, in their order along the chain,
    # and the groups follow their first flop. A chain runs up one half of
    # its stripe and down the other, so each half groups apart, and the
    # last flop's group stays last, since the chain ends at the south pins.
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set key [list [lindex $leaf $i] [expr {2 * $i >= $count}]]
        dict lappend groups $key [lindex $chain $i]
    }
    set last_key [list [lindex $leaf end] 1]
    set order {}
    dict for {key members} $groups {
        if {$key ne $last_key} { lappend order {*}$members }
    }
    lappend order {*}[dict get $groups $last_key]

    # ------------------------------------------------------------------
    # Stitch again
    # ------------------------------------------------------------------

    # The first flop stays first, on its input buffer, and the last stays
    # last, on the scan_out port's buffer
    set net [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
            $si disconnect
            $si connect $net
            incr removed [remove_unloaded $old]
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$net ni $ends} { error "scan_order: chain $index no longer ends at its last flop" }
    for {set i 1} {$i < $count} {incr i} {
        set a [[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] getName]
        set b [[[[lindex $order $i] findITerm CLK] getNet] getName]
        incr links_after [expr {$a ne $b}]
    }
}
puts "scan_order: $index chains, links between leaves $links_before before and $links_after after, $removed buffers removed"

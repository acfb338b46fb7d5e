# ======================================================================
# scan_swap.tcl    plain flops to scan flops, synchronizers excepted
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Flops whose D pin a net reaches through buffers and inverters alone
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)x} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------

# Their first stage is the flop behind each reset port, and the later
# stages share its instance name
set synchronizers {}
foreach port {core_rst_n ctl_rst_n} {
    foreach first [flops_behind [[$block findBTerm $port] getNet]] {
        set prefix [string range [$first getName] 0 [string last . [$first getName]]]
        foreach inst [$block getInsts] {
            if {[string match "${prefix}stage*" [$inst getName]]} { dict set synchronizers [$inst getName] 1 }
        }
    }
}
if {[dict size $synchronizers] != 6} {
    error "scan_swap: found [dict size $synchronizers] synchronizer flops, not 6"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# swapMaster refuses a master with other pins, so each scan flop is made
# anew under the old name and takes over the old connections
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[dict exists $synchronizers [$inst getName]]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_swap: $swapped flops swapped, [dict size $synchronizers] synchronizer flops kept"

# The new flops need their supply pins joined
global_connect

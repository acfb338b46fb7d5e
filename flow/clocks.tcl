# ======================================================================
# clocks.tcl    clock arrivals at pins, SRAMs and their registers
# ======================================================================

# Rising-edge clock arrival at a pin in ps, early or late, at one corner
proc clock_arrival {pin corner side} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising clock at $pin"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# Whether a cell is a macro, by its master in the database
proc is_block {cell} {
    global block_masters
    if {![info exists block_masters]} {
        set block_masters {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master isBlock]} { lappend block_masters [$master getName] }
            }
        }
    }
    expr {[get_property [get_property $cell liberty_cell] name] in $block_masters}
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_input_registers {macro} {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set inputs [lmap pin $inputs { if {[get_property $pin is_clock]} continue; set pin }]
    set found {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[is_block [get_property $pin instance]]} continue
        if {[get_property $pin is_clock]} { lappend found $pin }
    }
    return $found
}

# Least lead of some SRAMs' clocks over their input registers at a corner
proc sram_lead {macros corner} {
    set lead 1e9
    foreach macro $macros {
        set sram [clock_arrival [get_pins $macro/clk] $corner late]
        foreach pin [sram_input_registers $macro] {
            set lead [expr {min($lead, [clock_arrival $pin $corner early] - $sram)}]
        }
    }
    return $lead
}

# Lead of each SRAM at a corner, as {macro lead} pairs
proc sram_clock_leads {corner} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend leads [$inst getName] [sram_lead [list [$inst getName]] $corner]
    }
    return $leads
}

# Mean of the early and late rising arrival at a pin, as sign-off takes it
proc mid_arrival {pin corner} {
    expr {([clock_arrival $pin $corner early] + [clock_arrival $pin $corner late]) / 2}
}

# Clock pins of a clock's rising-edge registers, without macros and gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[is_block $cell]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Largest slew at a pin at one corner, rise or fall
proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -scenes $corner $pin }
    set worst 0
    foreach {-> value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Every pin of the clock trees: ports' nets, buffers, inverters, gates and
# the clock pins of registers and macros
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set nets [lmap port {core_clk ctl_clk} { [$block findBTerm $port] getNet }]
    set pins {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [lsort -unique $pins]
}

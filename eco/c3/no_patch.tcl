# ----------------------------------------------------------------------
# no_patch.tcl    empty patch for the repair of C3's routed layout
# ----------------------------------------------------------------------

set ::eco_cells {}
set ::eco_registers {}
set ::eco_changed {}
set ::eco_old_nets {}
set ::eco_clock_siblings {}

# ======================================================================
# views_sdc.tcl    constraints of one mode on the built tree
# ======================================================================

set flow $::env(FLOW_DIR)
set out  $::env(SDC_OUT)

set corners {slow typical fast}
source $flow/load.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The port budgets take as reference the register nearest the mean clock
# arrival over all three corners, which needs the tree and its wires
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $out

# The writer ties each driving cell to the slow library, which a session
# at another corner does not load, so the library is dropped again
set channel [open $out]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "views_sdc: $count driving cells freed of their library"

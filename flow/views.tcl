# ======================================================================
# views.tcl    abstract, netlists and parasitics of a routed revision
# ======================================================================

set design   $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set flow     $::env(FLOW_DIR)

source $flow/load.tcl
read_db $::env(DATABASE)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer in use is blocked over the whole die, so the top level
# routes over the block on M8 and M9 alone
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fill, tap and decap cells have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "physical-only masters: $physical"
if {![llength $physical]} { error "views: no fill or tap cells found in $::env(DATABASE)" }

write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The platform has one set of extraction rules, so one extraction serves
# the slow, typical and fast corners alike
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$design.spef

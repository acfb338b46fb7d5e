# ======================================================================
# netlist.tcl    Verilog netlist of the routed layout, without fill
# ======================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# Fill, tap and decap cells have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

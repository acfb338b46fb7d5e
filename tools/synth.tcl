# ======================================================================
# synth.tcl    gatesyn synthesis of gemv_slice at the slow corner
# ======================================================================

# output folder, thread count, top, SDC, then the RTL files
lassign $argv out_dir threads top sdc
set rtl_files [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner, LVT and RVT. The macro comes last, because the first file
# sets the units.
foreach vt {L R} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Plain flops become scan flops in layout, so only those with a scan twin
# (DFFHQN to SDFH) are allowed. No clock gate is inferred, so the RTL's own
# are the only ones.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set_thread_count $threads

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers pair by name with the RTL and keep its polarity, for the
# equivalence check and for sign-off's register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design
read_sdc -read_dir /opt/signoff $sdc

# An always open clock gate would else become a wire
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

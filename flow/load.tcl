# ======================================================================
# load.tcl    technology, cells and corners for every stage
# ======================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------
# Timing views, slow corner
# ----------------------------------------------------------------------

# SLVT is read for repair on critical paths alone, since synthesis maps to
# LVT and RVT
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------
# Cells kept out of the layout
# ----------------------------------------------------------------------

# Flops without a scan twin, falling-edge scan flops, latches, clock gates
# and the smallest drive strengths, which crowd the pins
set base_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $base_dont_use

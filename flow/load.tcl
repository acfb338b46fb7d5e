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
# Timing views
# ----------------------------------------------------------------------

# Floorplan and placement time the slow corner alone. The later stages set
# corners to {slow fast} before they source this file. SLVT is read for
# repair on critical paths alone, since synthesis maps to LVT and RVT.
if {![info exists corners]} { set corners slow }
set corner_files {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_files $corner]
    set scene [list -corner $corner]
    foreach vt {L R SL} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # The SRAM has one typical view, which serves every corner
    read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------
# Cells kept out of the layout
# ----------------------------------------------------------------------

# Flops without a scan twin, falling-edge scan flops, latches, clock gates
# and the smallest drive strengths, which crowd the pins
set base_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use $base_dont_use

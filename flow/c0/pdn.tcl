# ======================================================================
# pdn.tcl    C0's power grid from M1 rails to M7 supply pins
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M8 and M9 belong to the level above, so the supply pins are the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule, so the cuts get their own pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# M5 straps over each macro pick up its M4 supply stripes. Rows reach the
# macros' edges but on the pin side, so the grid keeps the back halo.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo $::env(MACRO_BACK_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

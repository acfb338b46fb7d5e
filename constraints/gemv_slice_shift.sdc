# ======================================================================
# gemv_slice_shift.sdc    scan shift mode constraints
# ======================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk  -period 10000 [get_ports ctl_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gemv_slice_common.sdc]

# ======================================================================
# gemv_slice_b0_func.sdc    functional mode constraints, revision B0
# ======================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty files

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# ctl_clk rises with every second core_clk edge, and the two are timed
# together as related clocks
create_clock -name core_clk -period 709  [get_ports core_clk]
create_clock -name ctl_clk  -period 1418 [get_ports ctl_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gemv_slice_common.sdc]

# ----------------------------------------------------------------------
# B0 margins
# ----------------------------------------------------------------------

# B0 holds with 10 ps of uncertainty and limits transition to 90 ps. Both
# replace the values that the common file sets for A0.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]

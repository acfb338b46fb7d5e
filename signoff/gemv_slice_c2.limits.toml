# ----------------------------------------------------------------------
# gemv_slice_c2.limits.toml    sign-off limits of the GEMV slice, C2
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Hold uncertainty and the transition limit are revision B0's, as for C0 and C1
[timing]
max_slew_ns = 0.090

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.418
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.021]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# activation stream, west
[[timing.port]]
name      = "s_act_*"
modes     = ["func"]
input_ns  = [0.040, 0.460]
output_ns = [0.000, 0.460]

# index and table stream, north
[[timing.port]]
name      = "s_idx_*"
modes     = ["func"]
input_ns  = [0.040, 0.320]
output_ns = [0.000, 0.320]

# result stream, east
[[timing.port]]
name      = "m_res_*"
modes     = ["func"]
input_ns  = [0.040, 0.285]
output_ns = [0.000, 0.285]

# AXI4-Lite, south, on ctl_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.040, 0.709]
output_ns = [0.000, 0.709]

# scan, south
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.040, 0.040]
output_ns = [0.000, 0.000]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_group_cycles"
max    = 2048

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The frozen 44,593 um2 of synthesized cells and macros at 68% utilization
# and 3:2, with a 2.16 um core margin: 317.52 x 213.84 um
[[goal]]
figure = "die_area_um2"
max    = 67900

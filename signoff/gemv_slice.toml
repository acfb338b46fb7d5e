# ----------------------------------------------------------------------
# gemv_slice.toml    sign-off configuration of the GEMV slice, A0
# ----------------------------------------------------------------------

include = "signoff/gemv_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/gemv_slice.v"
def   = "build/flow/final/gemv_slice.def"
gds   = "build/flow/final/gemv_slice.gds"

# ----------------------------------------------------------------------
# Port budgets outside the locked modes, drivers and loads
# ----------------------------------------------------------------------

# scan ports carry no functional data, so func holds them to the shift budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.040, 0.040]
output_ns = [0.000, 0.000]

# functional ports keep their func budgets while shifting
[[timing.port]]
name      = "s_act_*"
modes     = ["shift"]
input_ns  = [0.040, 0.460]
output_ns = [0.000, 0.460]

[[timing.port]]
name      = "s_idx_*"
modes     = ["shift"]
input_ns  = [0.040, 0.320]
output_ns = [0.000, 0.320]

[[timing.port]]
name      = "m_res_*"
modes     = ["shift"]
input_ns  = [0.040, 0.285]
output_ns = [0.000, 0.285]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.040, 0.709]
output_ns = [0.000, 0.709]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gemv_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in layout"

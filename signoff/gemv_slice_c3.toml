# ----------------------------------------------------------------------
# gemv_slice_c3.toml    sign-off configuration of the GEMV slice, C3
# ----------------------------------------------------------------------

# C3 takes C1's limits, with C1's function
include = "signoff/gemv_slice_c1.limits.toml"
design  = "build/c3/src/design.json"

# ctl_clk is divided from core_clk outside the slice, in a fixed phase
related_clocks = [["core_clk", "ctl_clk"]]

# C3 is laid out anew from its RTL, the frozen RTL with the patches of
# eco/c1 and then those of eco/c3 applied, in copies under its build
# folder (make c3-src), with C0's settings, scripts and constraints
# (make REV=c3), and its setup repaired on the routed database
# (build/c3/fix). Its model and testbench are patched the same way.
[files]
synth = "build/c3/flow/synth/gemv_slice.v"
def   = "build/c3/fix/gemv_slice.def"
gds   = "build/c3/fix/gemv_slice.gds"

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
sdc  = ["constraints/gemv_slice_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_slice_b0_shift.sdc"]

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

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Both resets are asynchronous at the pins. Their first two stages form the
# synchronizer, and the second stage also clears the port ready and valid
# registers one cycle ahead of the third stage, which resets the logic.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "ctl_rst_n"]
stages = 2
reason = "asynchronous reset inputs"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Every SRAM draws 3 mW, an estimate on the abstract model. The top level
# feeds the block where its M8 straps cross the block's M7 supply pins.
# Its M8 straps are taken at 21.6 um for each net, twice the block's M7
# pitch, with VDD at 7.56 um and VSS 10.8 um above it. The points below are
# generated from C0's final DEF by flow/feeds.py (make c0-feeds). C1
# keeps C0's grid, so its feed points are C0's.
[power]
macro_mw.fakeram_256x64 = 3.0
sources.VDD = [
    ["M7", 9.560, 7.560], ["M7", 9.560, 29.160], ["M7", 9.560, 50.760], ["M7", 9.560, 72.360],
    ["M7", 9.560, 93.960], ["M7", 9.560, 115.560], ["M7", 9.560, 137.160], ["M7", 9.560, 158.760],
    ["M7", 9.560, 180.360], ["M7", 9.560, 201.960], ["M7", 20.360, 7.560], ["M7", 20.360, 29.160],
    ["M7", 20.360, 50.760], ["M7", 20.360, 72.360], ["M7", 20.360, 93.960], ["M7", 20.360, 115.560],
    ["M7", 20.360, 137.160], ["M7", 20.360, 158.760], ["M7", 20.360, 180.360], ["M7", 20.360, 201.960],
    ["M7", 31.160, 7.560], ["M7", 31.160, 29.160], ["M7", 31.160, 50.760], ["M7", 31.160, 72.360],
    ["M7", 31.160, 93.960], ["M7", 31.160, 115.560], ["M7", 31.160, 137.160], ["M7", 31.160, 158.760],
    ["M7", 31.160, 180.360], ["M7", 31.160, 201.960], ["M7", 41.960, 7.560], ["M7", 41.960, 29.160],
    ["M7", 41.960, 50.760], ["M7", 41.960, 72.360], ["M7", 41.960, 93.960], ["M7", 41.960, 115.560],
    ["M7", 41.960, 137.160], ["M7", 41.960, 158.760], ["M7", 41.960, 180.360], ["M7", 41.960, 201.960],
    ["M7", 52.760, 7.560], ["M7", 52.760, 29.160], ["M7", 52.760, 50.760], ["M7", 52.760, 72.360],
    ["M7", 52.760, 93.960], ["M7", 52.760, 115.560], ["M7", 52.760, 137.160], ["M7", 52.760, 158.760],
    ["M7", 52.760, 180.360], ["M7", 52.760, 201.960], ["M7", 63.560, 7.560], ["M7", 63.560, 29.160],
    ["M7", 63.560, 50.760], ["M7", 63.560, 72.360], ["M7", 63.560, 93.960], ["M7", 63.560, 115.560],
    ["M7", 63.560, 137.160], ["M7", 63.560, 158.760], ["M7", 63.560, 180.360], ["M7", 63.560, 201.960],
    ["M7", 74.360, 7.560], ["M7", 74.360, 29.160], ["M7", 74.360, 50.760], ["M7", 74.360, 72.360],
    ["M7", 74.360, 93.960], ["M7", 74.360, 115.560], ["M7", 74.360, 137.160], ["M7", 74.360, 158.760],
    ["M7", 74.360, 180.360], ["M7", 74.360, 201.960], ["M7", 85.160, 7.560], ["M7", 85.160, 29.160],
    ["M7", 85.160, 50.760], ["M7", 85.160, 72.360], ["M7", 85.160, 93.960], ["M7", 85.160, 115.560],
    ["M7", 85.160, 137.160], ["M7", 85.160, 158.760], ["M7", 85.160, 180.360], ["M7", 85.160, 201.960],
    ["M7", 95.960, 7.560], ["M7", 95.960, 29.160], ["M7", 95.960, 50.760], ["M7", 95.960, 72.360],
    ["M7", 95.960, 93.960], ["M7", 95.960, 115.560], ["M7", 95.960, 137.160], ["M7", 95.960, 158.760],
    ["M7", 95.960, 180.360], ["M7", 95.960, 201.960], ["M7", 106.760, 7.560], ["M7", 106.760, 29.160],
    ["M7", 106.760, 50.760], ["M7", 106.760, 72.360], ["M7", 106.760, 93.960], ["M7", 106.760, 115.560],
    ["M7", 106.760, 137.160], ["M7", 106.760, 158.760], ["M7", 106.760, 180.360], ["M7", 106.760, 201.960],
    ["M7", 117.560, 7.560], ["M7", 117.560, 29.160], ["M7", 117.560, 50.760], ["M7", 117.560, 72.360],
    ["M7", 117.560, 93.960], ["M7", 117.560, 115.560], ["M7", 117.560, 137.160], ["M7", 117.560, 158.760],
    ["M7", 117.560, 180.360], ["M7", 117.560, 201.960], ["M7", 128.360, 7.560], ["M7", 128.360, 29.160],
    ["M7", 128.360, 50.760], ["M7", 128.360, 72.360], ["M7", 128.360, 93.960], ["M7", 128.360, 115.560],
    ["M7", 128.360, 137.160], ["M7", 128.360, 158.760], ["M7", 128.360, 180.360], ["M7", 128.360, 201.960],
    ["M7", 139.160, 7.560], ["M7", 139.160, 29.160], ["M7", 139.160, 50.760], ["M7", 139.160, 72.360],
    ["M7", 139.160, 93.960], ["M7", 139.160, 115.560], ["M7", 139.160, 137.160], ["M7", 139.160, 158.760],
    ["M7", 139.160, 180.360], ["M7", 139.160, 201.960], ["M7", 149.960, 7.560], ["M7", 149.960, 29.160],
    ["M7", 149.960, 50.760], ["M7", 149.960, 72.360], ["M7", 149.960, 93.960], ["M7", 149.960, 115.560],
    ["M7", 149.960, 137.160], ["M7", 149.960, 158.760], ["M7", 149.960, 180.360], ["M7", 149.960, 201.960],
    ["M7", 160.760, 7.560], ["M7", 160.760, 29.160], ["M7", 160.760, 50.760], ["M7", 160.760, 72.360],
    ["M7", 160.760, 93.960], ["M7", 160.760, 115.560], ["M7", 160.760, 137.160], ["M7", 160.760, 158.760],
    ["M7", 160.760, 180.360], ["M7", 160.760, 201.960], ["M7", 171.560, 7.560], ["M7", 171.560, 29.160],
    ["M7", 171.560, 50.760], ["M7", 171.560, 72.360], ["M7", 171.560, 93.960], ["M7", 171.560, 115.560],
    ["M7", 171.560, 137.160], ["M7", 171.560, 158.760], ["M7", 171.560, 180.360], ["M7", 171.560, 201.960],
    ["M7", 182.360, 7.560], ["M7", 182.360, 29.160], ["M7", 182.360, 50.760], ["M7", 182.360, 72.360],
    ["M7", 182.360, 93.960], ["M7", 182.360, 115.560], ["M7", 182.360, 137.160], ["M7", 182.360, 158.760],
    ["M7", 182.360, 180.360], ["M7", 182.360, 201.960], ["M7", 193.160, 7.560], ["M7", 193.160, 29.160],
    ["M7", 193.160, 50.760], ["M7", 193.160, 72.360], ["M7", 193.160, 93.960], ["M7", 193.160, 115.560],
    ["M7", 193.160, 137.160], ["M7", 193.160, 158.760], ["M7", 193.160, 180.360], ["M7", 193.160, 201.960],
    ["M7", 203.960, 7.560], ["M7", 203.960, 29.160], ["M7", 203.960, 50.760], ["M7", 203.960, 72.360],
    ["M7", 203.960, 93.960], ["M7", 203.960, 115.560], ["M7", 203.960, 137.160], ["M7", 203.960, 158.760],
    ["M7", 203.960, 180.360], ["M7", 203.960, 201.960], ["M7", 214.760, 7.560], ["M7", 214.760, 29.160],
    ["M7", 214.760, 50.760], ["M7", 214.760, 72.360], ["M7", 214.760, 93.960], ["M7", 214.760, 115.560],
    ["M7", 214.760, 137.160], ["M7", 214.760, 158.760], ["M7", 214.760, 180.360], ["M7", 214.760, 201.960],
    ["M7", 225.560, 7.560], ["M7", 225.560, 29.160], ["M7", 225.560, 50.760], ["M7", 225.560, 72.360],
    ["M7", 225.560, 93.960], ["M7", 225.560, 115.560], ["M7", 225.560, 137.160], ["M7", 225.560, 158.760],
    ["M7", 225.560, 180.360], ["M7", 225.560, 201.960], ["M7", 236.360, 7.560], ["M7", 236.360, 29.160],
    ["M7", 236.360, 50.760], ["M7", 236.360, 72.360], ["M7", 236.360, 93.960], ["M7", 236.360, 115.560],
    ["M7", 236.360, 137.160], ["M7", 236.360, 158.760], ["M7", 236.360, 180.360], ["M7", 236.360, 201.960],
    ["M7", 247.160, 7.560], ["M7", 247.160, 29.160], ["M7", 247.160, 50.760], ["M7", 247.160, 72.360],
    ["M7", 247.160, 93.960], ["M7", 247.160, 115.560], ["M7", 247.160, 137.160], ["M7", 247.160, 158.760],
    ["M7", 247.160, 180.360], ["M7", 247.160, 201.960], ["M7", 257.960, 7.560], ["M7", 257.960, 29.160],
    ["M7", 257.960, 50.760], ["M7", 257.960, 72.360], ["M7", 257.960, 93.960], ["M7", 257.960, 115.560],
    ["M7", 257.960, 137.160], ["M7", 257.960, 158.760], ["M7", 257.960, 180.360], ["M7", 257.960, 201.960],
    ["M7", 268.760, 7.560], ["M7", 268.760, 29.160], ["M7", 268.760, 50.760], ["M7", 268.760, 72.360],
    ["M7", 268.760, 93.960], ["M7", 268.760, 115.560], ["M7", 268.760, 137.160], ["M7", 268.760, 158.760],
    ["M7", 268.760, 180.360], ["M7", 268.760, 201.960], ["M7", 279.560, 7.560], ["M7", 279.560, 29.160],
    ["M7", 279.560, 50.760], ["M7", 279.560, 72.360], ["M7", 279.560, 93.960], ["M7", 279.560, 115.560],
    ["M7", 279.560, 137.160], ["M7", 279.560, 158.760], ["M7", 279.560, 180.360], ["M7", 279.560, 201.960],
    ["M7", 290.360, 7.560], ["M7", 290.360, 29.160], ["M7", 290.360, 50.760], ["M7", 290.360, 72.360],
    ["M7", 290.360, 93.960], ["M7", 290.360, 115.560], ["M7", 290.360, 137.160], ["M7", 290.360, 158.760],
    ["M7", 290.360, 180.360], ["M7", 290.360, 201.960], ["M7", 301.160, 7.560], ["M7", 301.160, 29.160],
    ["M7", 301.160, 50.760], ["M7", 301.160, 72.360], ["M7", 301.160, 93.960], ["M7", 301.160, 115.560],
    ["M7", 301.160, 137.160], ["M7", 301.160, 158.760], ["M7", 301.160, 180.360], ["M7", 301.160, 201.960],
    ["M7", 311.960, 7.560], ["M7", 311.960, 29.160], ["M7", 311.960, 50.760], ["M7", 311.960, 72.360],
    ["M7", 311.960, 93.960], ["M7", 311.960, 115.560], ["M7", 311.960, 137.160], ["M7", 311.960, 158.760],
    ["M7", 311.960, 180.360], ["M7", 311.960, 201.960],
]
sources.VSS = [
    ["M7", 4.160, 18.360], ["M7", 4.160, 39.960], ["M7", 4.160, 61.560], ["M7", 4.160, 83.160],
    ["M7", 4.160, 104.760], ["M7", 4.160, 126.360], ["M7", 4.160, 147.960], ["M7", 4.160, 169.560],
    ["M7", 4.160, 191.160], ["M7", 14.960, 18.360], ["M7", 14.960, 39.960], ["M7", 14.960, 61.560],
    ["M7", 14.960, 83.160], ["M7", 14.960, 104.760], ["M7", 14.960, 126.360], ["M7", 14.960, 147.960],
    ["M7", 14.960, 169.560], ["M7", 14.960, 191.160], ["M7", 25.760, 18.360], ["M7", 25.760, 39.960],
    ["M7", 25.760, 61.560], ["M7", 25.760, 83.160], ["M7", 25.760, 104.760], ["M7", 25.760, 126.360],
    ["M7", 25.760, 147.960], ["M7", 25.760, 169.560], ["M7", 25.760, 191.160], ["M7", 36.560, 18.360],
    ["M7", 36.560, 39.960], ["M7", 36.560, 61.560], ["M7", 36.560, 83.160], ["M7", 36.560, 104.760],
    ["M7", 36.560, 126.360], ["M7", 36.560, 147.960], ["M7", 36.560, 169.560], ["M7", 36.560, 191.160],
    ["M7", 47.360, 18.360], ["M7", 47.360, 39.960], ["M7", 47.360, 61.560], ["M7", 47.360, 83.160],
    ["M7", 47.360, 104.760], ["M7", 47.360, 126.360], ["M7", 47.360, 147.960], ["M7", 47.360, 169.560],
    ["M7", 47.360, 191.160], ["M7", 58.160, 18.360], ["M7", 58.160, 39.960], ["M7", 58.160, 61.560],
    ["M7", 58.160, 83.160], ["M7", 58.160, 104.760], ["M7", 58.160, 126.360], ["M7", 58.160, 147.960],
    ["M7", 58.160, 169.560], ["M7", 58.160, 191.160], ["M7", 68.960, 18.360], ["M7", 68.960, 39.960],
    ["M7", 68.960, 61.560], ["M7", 68.960, 83.160], ["M7", 68.960, 104.760], ["M7", 68.960, 126.360],
    ["M7", 68.960, 147.960], ["M7", 68.960, 169.560], ["M7", 68.960, 191.160], ["M7", 79.760, 18.360],
    ["M7", 79.760, 39.960], ["M7", 79.760, 61.560], ["M7", 79.760, 83.160], ["M7", 79.760, 104.760],
    ["M7", 79.760, 126.360], ["M7", 79.760, 147.960], ["M7", 79.760, 169.560], ["M7", 79.760, 191.160],
    ["M7", 90.560, 18.360], ["M7", 90.560, 39.960], ["M7", 90.560, 61.560], ["M7", 90.560, 83.160],
    ["M7", 90.560, 104.760], ["M7", 90.560, 126.360], ["M7", 90.560, 147.960], ["M7", 90.560, 169.560],
    ["M7", 90.560, 191.160], ["M7", 101.360, 18.360], ["M7", 101.360, 39.960], ["M7", 101.360, 61.560],
    ["M7", 101.360, 83.160], ["M7", 101.360, 104.760], ["M7", 101.360, 126.360], ["M7", 101.360, 147.960],
    ["M7", 101.360, 169.560], ["M7", 101.360, 191.160], ["M7", 112.160, 18.360], ["M7", 112.160, 39.960],
    ["M7", 112.160, 61.560], ["M7", 112.160, 83.160], ["M7", 112.160, 104.760], ["M7", 112.160, 126.360],
    ["M7", 112.160, 147.960], ["M7", 112.160, 169.560], ["M7", 112.160, 191.160], ["M7", 122.960, 18.360],
    ["M7", 122.960, 39.960], ["M7", 122.960, 61.560], ["M7", 122.960, 83.160], ["M7", 122.960, 104.760],
    ["M7", 122.960, 126.360], ["M7", 122.960, 147.960], ["M7", 122.960, 169.560], ["M7", 122.960, 191.160],
    ["M7", 133.760, 18.360], ["M7", 133.760, 39.960], ["M7", 133.760, 61.560], ["M7", 133.760, 83.160],
    ["M7", 133.760, 104.760], ["M7", 133.760, 126.360], ["M7", 133.760, 147.960], ["M7", 133.760, 169.560],
    ["M7", 133.760, 191.160], ["M7", 144.560, 18.360], ["M7", 144.560, 39.960], ["M7", 144.560, 61.560],
    ["M7", 144.560, 83.160], ["M7", 144.560, 104.760], ["M7", 144.560, 126.360], ["M7", 144.560, 147.960],
    ["M7", 144.560, 169.560], ["M7", 144.560, 191.160], ["M7", 155.360, 18.360], ["M7", 155.360, 39.960],
    ["M7", 155.360, 61.560], ["M7", 155.360, 83.160], ["M7", 155.360, 104.760], ["M7", 155.360, 126.360],
    ["M7", 155.360, 147.960], ["M7", 155.360, 169.560], ["M7", 155.360, 191.160], ["M7", 166.160, 18.360],
    ["M7", 166.160, 39.960], ["M7", 166.160, 61.560], ["M7", 166.160, 83.160], ["M7", 166.160, 104.760],
    ["M7", 166.160, 126.360], ["M7", 166.160, 147.960], ["M7", 166.160, 169.560], ["M7", 166.160, 191.160],
    ["M7", 176.960, 18.360], ["M7", 176.960, 39.960], ["M7", 176.960, 61.560], ["M7", 176.960, 83.160],
    ["M7", 176.960, 104.760], ["M7", 176.960, 126.360], ["M7", 176.960, 147.960], ["M7", 176.960, 169.560],
    ["M7", 176.960, 191.160], ["M7", 187.760, 18.360], ["M7", 187.760, 39.960], ["M7", 187.760, 61.560],
    ["M7", 187.760, 83.160], ["M7", 187.760, 104.760], ["M7", 187.760, 126.360], ["M7", 187.760, 147.960],
    ["M7", 187.760, 169.560], ["M7", 187.760, 191.160], ["M7", 198.560, 18.360], ["M7", 198.560, 39.960],
    ["M7", 198.560, 61.560], ["M7", 198.560, 83.160], ["M7", 198.560, 104.760], ["M7", 198.560, 126.360],
    ["M7", 198.560, 147.960], ["M7", 198.560, 169.560], ["M7", 198.560, 191.160], ["M7", 209.360, 18.360],
    ["M7", 209.360, 39.960], ["M7", 209.360, 61.560], ["M7", 209.360, 83.160], ["M7", 209.360, 104.760],
    ["M7", 209.360, 126.360], ["M7", 209.360, 147.960], ["M7", 209.360, 169.560], ["M7", 209.360, 191.160],
    ["M7", 220.160, 18.360], ["M7", 220.160, 39.960], ["M7", 220.160, 61.560], ["M7", 220.160, 83.160],
    ["M7", 220.160, 104.760], ["M7", 220.160, 126.360], ["M7", 220.160, 147.960], ["M7", 220.160, 169.560],
    ["M7", 220.160, 191.160], ["M7", 230.960, 18.360], ["M7", 230.960, 39.960], ["M7", 230.960, 61.560],
    ["M7", 230.960, 83.160], ["M7", 230.960, 104.760], ["M7", 230.960, 126.360], ["M7", 230.960, 147.960],
    ["M7", 230.960, 169.560], ["M7", 230.960, 191.160], ["M7", 241.760, 18.360], ["M7", 241.760, 39.960],
    ["M7", 241.760, 61.560], ["M7", 241.760, 83.160], ["M7", 241.760, 104.760], ["M7", 241.760, 126.360],
    ["M7", 241.760, 147.960], ["M7", 241.760, 169.560], ["M7", 241.760, 191.160], ["M7", 252.560, 18.360],
    ["M7", 252.560, 39.960], ["M7", 252.560, 61.560], ["M7", 252.560, 83.160], ["M7", 252.560, 104.760],
    ["M7", 252.560, 126.360], ["M7", 252.560, 147.960], ["M7", 252.560, 169.560], ["M7", 252.560, 191.160],
    ["M7", 263.360, 18.360], ["M7", 263.360, 39.960], ["M7", 263.360, 61.560], ["M7", 263.360, 83.160],
    ["M7", 263.360, 104.760], ["M7", 263.360, 126.360], ["M7", 263.360, 147.960], ["M7", 263.360, 169.560],
    ["M7", 263.360, 191.160], ["M7", 274.160, 18.360], ["M7", 274.160, 39.960], ["M7", 274.160, 61.560],
    ["M7", 274.160, 83.160], ["M7", 274.160, 104.760], ["M7", 274.160, 126.360], ["M7", 274.160, 147.960],
    ["M7", 274.160, 169.560], ["M7", 274.160, 191.160], ["M7", 284.960, 18.360], ["M7", 284.960, 39.960],
    ["M7", 284.960, 61.560], ["M7", 284.960, 83.160], ["M7", 284.960, 104.760], ["M7", 284.960, 126.360],
    ["M7", 284.960, 147.960], ["M7", 284.960, 169.560], ["M7", 284.960, 191.160], ["M7", 295.760, 18.360],
    ["M7", 295.760, 39.960], ["M7", 295.760, 61.560], ["M7", 295.760, 83.160], ["M7", 295.760, 104.760],
    ["M7", 295.760, 126.360], ["M7", 295.760, 147.960], ["M7", 295.760, 169.560], ["M7", 295.760, 191.160],
    ["M7", 306.560, 18.360], ["M7", 306.560, 39.960], ["M7", 306.560, 61.560], ["M7", 306.560, 83.160],
    ["M7", 306.560, 104.760], ["M7", 306.560, 126.360], ["M7", 306.560, 147.960], ["M7", 306.560, 169.560],
    ["M7", 306.560, 191.160],
]

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the slave answers every access with OKAY, as the interface states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no writable register field lies above bit 15"

# ----------------------------------------------------------------------
# Faults of C3's own checks
# ----------------------------------------------------------------------

# A0's configuration plants the faults of the checks that C3 shares with
# it. These damage C3's final DEF in the copy that sign-off makes.
[[fault]]
name    = "swapped_pins"
build   = "python3 tests/faults/swap_pins_c1.py build/c3/fix/gemv_slice.def"
command = "make check-pin-order-c3"
says    = "pin_order: 2 pins differ"
needs   = ["build/c3/fix/gemv_slice.def"]

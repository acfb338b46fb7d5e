# ======================================================================
# config.mk    layout settings of revision C0 by stage
# ======================================================================

# C0 is laid out from A0's RTL on a smaller outline and to B0's limits:
# hold with 10 ps of uncertainty and a transition limit of 90 ps, which
# its constraints (B0's) set. The derivation of each floorplan value is in
# the specification's floorplan section for C0.

export DESIGN_NAME  = gemv_slice
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Standard cells and macros over the core, in percent, and core width over height
export CORE_UTILIZATION = 68
export CORE_ASPECT      = 1.5

# Core to die edge, in um
export CORE_MARGIN      = 2.16

# Cells kept clear of each macro on its pin side, and on the other sides,
# the gap between macros that stand back to back, and that between stacked
# macros, which stay clear whole, in um. The other sides keep one row and
# five sites, so that the rails end clear of the macro's M1 and M2
# obstructions: with none, the router found 7,488 shorts there (run r17).
export MACRO_HALO       = 2.0
export MACRO_BACK_HALO  = 0.27
export MACRO_BACK_GAP   = 1.0
export MACRO_STACK_GAP  = 2.16

# Strips for the port registers at the west and east edges, in um. They
# lie on the back of a macro column, whose halo falls from 2.0 to 0.27 um,
# so they are 2 um narrower than A0's.
export WEST_STRIP       = 4.0
export EAST_STRIP       = 7.0

# Least width of a logic channel between facing macro columns, and that of
# the center channel, which holds cells on 89% of its rows at 14.4 um (run
# r18) and takes its extra width from the lane channels, in um
export CHANNEL_MIN      = 14.0
export CENTER_CHANNEL   = 16.4

export TAP_DISTANCE     = 25

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO MACRO_BACK_HALO MACRO_BACK_GAP \
                     MACRO_STACK_GAP \
                     WEST_STRIP EAST_STRIP CHANNEL_MIN CENTER_CHANNEL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_CTL  = 1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY     = 0.70

# Timing-driven placement keeps its own buffers and sizes up to this
# overflow. At 0 it leaves the netlist to repair, which needed 8,500 fewer
# cells than the placer's buffering (run r11).
export PLACE_KEEP_RESIZE = 0

# Repair keeps 5% of the 90 ps transition limit in hand, 85.5 ps
export SLEW_MARGIN       = 5

# Setup slack that repair aims for beyond the 21 ps uncertainty, in ps
export SETUP_MARGIN      = 0

PLACE_SETTINGS = SCAN_CHAINS_CORE SCAN_CHAINS_CTL PLACE_DENSITY PLACE_KEEP_RESIZE SLEW_MARGIN SETUP_MARGIN \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export CLOCK_LAYER       = M5
export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L

# Slew aimed at on every clock pin, and the bound on skew, in ps
export CTS_MAX_SLEW      = 45
export CTS_MAX_SKEW      = 30

# Each SRAM clock pin hangs on its gate through this buffer, and the SRAM
# gates take this size. The SRAMs lead the registers that drive their
# inputs by at least the lead, and by no more than the spread beyond it,
# in ps
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export SRAM_GATE_CELL    = ICGx4_ASAP7_75t_L
export SRAM_CLOCK_LEAD   = 50
export SRAM_CLOCK_SPREAD = 15

# Delay cells at the root of the register tree and in front of SRAM gates
export ROOT_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Delay cells of ctl_clk's chain, and how much later than core_clk's mean
# the flow aims ctl_clk, in ps, since sign-off's timer reads it earlier
export CTL_DELAY_BUFFER   = BUFx2_ASAP7_75t_L
export CTL_BALANCE_OFFSET = 6

# Hold slack that repair aims for beyond the 10 ps uncertainty, in ps
export HOLD_MARGIN       = 3

CTS_SETTINGS = CLOCK_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW \
               SRAM_CLOCK_BUFFER SRAM_GATE_CELL SRAM_CLOCK_LEAD SRAM_CLOCK_SPREAD \
               ROOT_DELAY_BUFFER CTL_DELAY_BUFFER CTL_BALANCE_OFFSET \
               SLEW_MARGIN SETUP_MARGIN HOLD_MARGIN \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Setup slack that repair on global and extracted routes aims for, in ps.
# The port paths lose about 50 ps to the on-chip variation of the clock
# latency at the slow corner, and the first routed run kept under 1 ps.
export ROUTE_SETUP_MARGIN = 5

# Hold margin of the crossings between ctl_clk and core_clk, and the
# largest gap between the two clocks' mean arrivals
# on extracted wires, in ps
export CROSSING_HOLD_MARGIN = 8
export CTL_BALANCE_LIMIT    = 20

# How much later than core_clk's mean the route stage aims ctl_clk at each
# corner, in ps: the amounts by which sign-off read it earlier than the
# flow in run r16
export CTL_OFFSET_SLOW = 7
export CTL_OFFSET_FAST = 4

ROUTE_SETTINGS = CLOCK_LAYER CTL_DELAY_BUFFER SLEW_MARGIN ROUTE_SETUP_MARGIN HOLD_MARGIN \
                 CROSSING_HOLD_MARGIN CTL_OFFSET_SLOW CTL_OFFSET_FAST CTL_BALANCE_LIMIT \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

# The filler must match the threshold implant of the cells beside it
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

FINAL_SETTINGS = FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Scripts and constraints of C0
# ----------------------------------------------------------------------

FLOORPLAN_TCL := flow/c0/floorplan.tcl
FLOORPLAN_PY  := flow/c0/floorplan.py
PDN_TCL       := flow/c0/pdn.tcl
CTS_TCL       := flow/c0/cts.tcl
CTS_SOURCES   := flow/c0/scan_order.tcl
ROUTE_TCL     := flow/c0/route.tcl
SDC_FUNC      := constraints/gemv_slice_b0_func.sdc
SDC_SHIFT     := constraints/gemv_slice_b0_shift.sdc

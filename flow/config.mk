# ======================================================================
# config.mk    layout settings of gemv_slice by stage
# ======================================================================

export DESIGN_NAME  = gemv_slice
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Standard cells and macros over the core, in percent, and core width over height
export CORE_UTILIZATION = 63
export CORE_ASPECT      = 1.5

# Core to die edge, in um
export CORE_MARGIN      = 2.16

# Rows and cells kept clear of each macro, and the gap between macros
# that stand back to back, in um
export MACRO_HALO       = 2.0
export MACRO_BACK_GAP   = 1.0

# Strips for the port registers at the west and east edges, in um
export WEST_STRIP       = 6.0
export EAST_STRIP       = 9.0

# Least width of a logic channel between facing macro columns, in um
export CHANNEL_MIN      = 14.0

export TAP_DISTANCE     = 25

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO MACRO_BACK_GAP \
                     WEST_STRIP EAST_STRIP CHANNEL_MIN TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_CTL  = 1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY    = 0.70

# Repair keeps 25% of the 120 ps transition limit in hand, which is 90 ps
export SLEW_MARGIN      = 25

# Setup slack that repair aims for beyond the 21 ps uncertainty, in ps
export SETUP_MARGIN     = 0

PLACE_SETTINGS = SCAN_CHAINS_CORE SCAN_CHAINS_CTL PLACE_DENSITY SLEW_MARGIN SETUP_MARGIN \
                 MIN_ROUTING_LAYER MAX_ROUTING_LAYER

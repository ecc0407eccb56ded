# -----------------------------------------------------------------------------
# config.mk
# Warp engine layout settings
# -----------------------------------------------------------------------------
export DESIGN_NAME     = warp_engine
export DESIGN_NICKNAME = warp_engine
export PLATFORM        = asap7

COMMON_FLOW = $(DESIGN_DIR)/../common

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT first, so that ties, taps and fillers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAM has a typical view only, which both corners read.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die is as wide as a store group column less a 12 um channel. Its height
# follows from the netlist in floorplan.tcl.
export ENGINE_WIDTH       = 228.096
export ENGINE_UTILIZATION = 64
export ENGINE_CORE_MARGIN = 1.08

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export SCAN_CHAINS         = 8

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.72
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(COMMON_FLOW)/place_repair.tcl

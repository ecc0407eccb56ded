# -----------------------------------------------------------------------------
# config.mk
# Top level layout settings
# -----------------------------------------------------------------------------
export DESIGN_NAME     = wallowa
export DESIGN_NICKNAME = wallowa
export PLATFORM        = asap7

COMMON_FLOW  = $(DESIGN_DIR)/../common
ENGINE_VIEWS ?= $(WORK_HOME)/../warp_engine/views

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# The SRAM has a typical view only, which both corners read. The engine
# brings a view of its own for each corner.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(ENGINE_VIEWS)/warp_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(ENGINE_VIEWS)/warp_engine_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(ENGINE_VIEWS)/warp_engine_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ENGINE_VIEWS)/warp_engine.lef

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Band heights from south to north, in um. The engine row takes the engine's
# own height, and the die is four columns of one engine and one channel.
export TOP_CORE_MARGIN    = 1.08
export SOUTH_STRIP        = 40
export HUB_CHANNEL        = 40
export HUB_LANE_BAND      = 16
export RETURN_CHANNEL     = 40
export NORTH_STRIP        = 5.4
export PIN_CHANNEL        = 10
export ENGINE_CHANNEL_MAX = 12

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Bumps of each supply stand on a square lattice on M9. BUMP_ORIGIN is the
# first VDD bump (x y, um), and each VSS bump stands half a pitch east of a
# VDD bump, so that both supplies have a row near each die edge.
export BUMP_PITCH  = 50
export BUMP_ORIGIN = 17.02 15
export BUMP_SIZE   = 16

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/place_start.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_global.tcl
export POST_RESIZE_TCL       = $(DESIGN_DIR)/place_repair.tcl

# scan_en gets a tree of its own before repair: a spine along the hub
# channel with a tap in each group column, and separate branches to the
# engine pins. A leaf drives at most SCAN_ENABLE_LEAF_FANOUT sinks within
# LEAF_SPAN um (half perimeter), since the lower layers that reach the
# sinks cost about 40 ohm/um. Other buffers drive at most BRANCH_FANOUT
# loads. Each is sized at LOAD_PER_DRIVE fF of pins and wire per unit of
# drive.
export PRE_RESIZE_TCL             = $(DESIGN_DIR)/place_scan_enable.tcl
export SCAN_ENABLE_LEAF_FANOUT    = 24
export SCAN_ENABLE_LEAF_SPAN      = 40
export SCAN_ENABLE_BRANCH_FANOUT  = 6
export SCAN_ENABLE_LOAD_PER_DRIVE = 4
export SCAN_ENABLE_BUFFERS        = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                                    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export SCAN_ENABLE_LAYERS         = M6-M7

# The top's own chains have their pins on the south edge.
export SCAN_CHAINS   = 12
export SCAN_PIN_EDGE = south

# Hops longer than 350 um, the most that the bus plan allows on M4, run on
# M6 and M7 with repeaters. Shorter wires keep every layer, so that the
# channels keep their lower layers for them.
export BUS_LAYERS       = M6-M7
export STRIP_BUS_LAYERS = M4-M7
export LANE_LAYERS      = M4-M7
export BUS_MIN_LENGTH   = 350
export BUS_LAYERS_TCL   = $(DESIGN_DIR)/../../tools/bus_layers.tcl

# Each lane hop is driven by one strong buffer beside its register, with
# repeaters in the macro gaps: in the upper row for the return channel's hops
# and in the lower row for the hub channel's, from the channel's edge down to
# LANE_REPEATER_DEPTH um into the row. No planned segment, from one cell to
# the next along the way into and out of the gaps, is longer than
# LANE_SEGMENT um; a hop takes up to LANE_EXTRA_STAGES more repeaters than
# its reach alone asks for to keep to it.
export LANE_DRIVER         = BUFx12f_ASAP7_75t_R
export LANE_INVERTER       = INVx11_ASAP7_75t_R
export LANE_SEGMENT        = 220
export LANE_REPEATER_DEPTH = 120
export LANE_EXTRA_STAGES   = 6

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAMs come off the tree before it is built and hang on their bank
# registers' branches after it, each CTS_MACRO_LEAD ps ahead of its bank at
# every corner where a tap at most CTS_MACRO_LEVELS above the leaf gives that.
# Trunk nets longer than CTS_TRUNK_SPAN um run on M6 and M7 at double width
# and spacing.
export LAYER_PARASITICS_FILE  = $(COMMON_FLOW)/wire_rc.tcl
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_DETACHED_MACROS    = fakeram7_*
export CTS_MACRO_LEAD         = 5
export CTS_MACRO_LEVELS       = 2
export CTS_MACRO_FANOUT       = 2

# Clock gates may be copied, one for each cluster of their registers. A gate
# that drives a whole unit is clocked a subtree ahead of its registers, which
# takes that much from the path to its enable.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS) \
                  -buf_list {$(CTS_BUF_LIST)}
export CTS_TRUNK_SPAN         = 100

export HOLD_SLACK_MARGIN = 5
export PORT_BUFFER_CELL  = BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/report_layout.tcl

# The router gets a wall-time limit, so that a route which does not close
# still ends with its violations in the report.
export DETAILED_ROUTE_ARGS = -droute_time_limit 1800 -drc_report_iter_step 5 -verbose 1

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_layers.tcl

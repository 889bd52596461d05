# ============================================================================
# config.mk : Layout settings of the block top level
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT  := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME                   = qdec_top
export DESIGN_NICKNAME               = qdec_top
export PLATFORM                      = asap7

export VERILOG_FILES                 = $(PROJECT)/rtl/qdec_top.sv
export SDC_FILE                      = $(PROJECT)/constraints/qdec_top_func.sdc

# Leave scan_mode and scan_en free in the flow, so that shift paths get hold
# repair
export FLOW_SCAN_FREE                = 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export ASAP7_USE_VT                  = LVT RVT
export CORNER                        = WC

# The tile as a hard macro, from the views that the tile flow writes, as
# characterized, without the boundary margins of the hand-off views
export ADDITIONAL_LEFS               = $(TILE_VIEWS)/qdec_tile.lef
export ADDITIONAL_LIBS               = $(TILE_VIEWS)/characterized/qdec_tile_ss.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL             = $(FLOW_DIR)/scripts/top_outline.tcl
export FOOTPRINT_TCL                 = $(FLOW_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL           = $(FLOW_DIR)/scripts/top_tiles.tcl

export TOP_CHANNEL                   = 12.0
export TOP_SPINE                     = 21.6

# One row of halo keeps the spine rails off the tiles' edge rails
export MACRO_ROWS_HALO_X             = 0
export MACRO_ROWS_HALO_Y             = 0.27

# Bump array, centred on the block, and M7 supply pairs, shared by the grid
# and the pin slots. The M7 offset is the centre line of the first strap of a
# pair.
export TOP_BUMP_PITCH                = 50
export TOP_BUMP_SIZE                 = 16
export TOP_MESH_WIDTH                = 2.0
export TOP_MESH_GAP                  = 1.0
export TOP_M7_STRAP_OFFSET           = 2.0
export TOP_M7_STRAP_PITCH            = 10.8
export TOP_M7_STRAP_WIDTH            = 0.544
export TOP_M7_STRAP_SPACING          = 0.32

export PDN_TCL                       = $(FLOW_DIR)/scripts/top_pdn.tcl

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

export SCAN_IN_PORTS                 = scan_in[32] scan_in[33]
export SCAN_OUT_PORTS                = scan_out[32] scan_out[33]
export SCAN_OUT_BUFFER               = BUFx2_ASAP7_75t_L
export SCAN_SYNC_FIRST               = *_sync.meta*
export SCAN_LAST_CLOCK               = hclk

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE         = $(FLOW_DIR)/scripts/layer_rc.tcl

export PRE_CTS_TCL                   = $(FLOW_DIR)/scripts/top_clock.tcl
export CLOCK_TREE_CELLS              = */BUFx12_ASAP7_75t_L
export BRANCH_GATE_CELL              = ICGx3_ASAP7_75t_L

# The tiles' clock pins carry their own insertion from the tile's timing
# view, so the tree clocks the spine registers that much after the pins.
# Skew across the block is 120 ps; the tile's own spread and routing take
# the rest.
export CTS_ARGS                      = -max_skew 50

export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)/scripts/post_cts_repair.tcl
# The shift clock joins after the tree, so that hold between the fabric
# and core trees is repaired for shift as well
export POST_CTS_SDC                  = $(PROJECT)/constraints/qdec_top_func.sdc \
                                       $(PROJECT)/constraints/qdec_top_flow_shift.sdc

# Flat timing read hold 3.4 ps worse than the top alone (runs 11 and 19),
# and extraction within a picosecond of the global-route estimate; 5 ps
# covers both. The former 15 ps padded about 900 scan and port paths more.
export HOLD_SLACK_MARGIN             = 5

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS           = 1

export FILL_CELLS                    = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                                       FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# The tile's routed GDS goes into the block's
export ADDITIONAL_GDS                = $(TILE_FINAL)/qdec_tile.gds

# ============================================================================
# config.mk : Layout settings of the hardened tile
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT  := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME                   = qdec_tile
export DESIGN_NICKNAME               = qdec_tile
export PLATFORM                      = asap7

export VERILOG_FILES                 = $(PROJECT)/rtl/qdec_pkg.sv \
                                       $(PROJECT)/rtl/qdec_clock_gate.sv \
                                       $(PROJECT)/rtl/qdec_node.sv \
                                       $(PROJECT)/rtl/qdec_mesh.sv \
                                       $(PROJECT)/rtl/qdec_touch_tree.sv \
                                       $(PROJECT)/rtl/qdec_sequencer.sv \
                                       $(PROJECT)/rtl/qdec_tile.sv
export SDC_FILE                      = $(PROJECT)/constraints/qdec_tile_func.sdc

# Leave scan_en free in the flow, so that shift paths get hold repair
export FLOW_SCAN_FREE                = 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers
export ASAP7_USE_VT                  = LVT RVT
export CORNER                        = WC

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL             = $(FLOW_DIR)/scripts/tile_outline.tcl
export FOOTPRINT_TCL                 = $(FLOW_DIR)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scripts/scan_replace.tcl

# Taps, the clock tree and repair grew the first routed tile by 6.5% over
# its synthesized area with scan flops, to 69%; 7% brings it to 68%.
export TILE_UTILIZATION              = 0.68
export TILE_PLACED_GROWTH            = 1.07

# M5 supply pairs, shared by the grid and the pin slots. The offset is the
# centre line of the first strap of a pair.
export TILE_M5_STRAP_OFFSET          = 0.300
export TILE_M5_STRAP_PITCH           = 5.4
export TILE_M5_STRAP_WIDTH           = 0.12
export TILE_M5_STRAP_SPACING         = 0.072

export PDN_TCL                       = $(FLOW_DIR)/scripts/tile_pdn.tcl

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.72

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

export SCAN_IN_PORTS                 = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS                = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_OUT_BUFFER               = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE         = $(FLOW_DIR)/scripts/layer_rc.tcl

export PRE_CTS_TCL                   = $(FLOW_DIR)/scripts/tile_clock.tcl
export CLOCK_TREE_CELLS              = */BUFx12_ASAP7_75t_L

# The tile's skew budget is 60 ps; the tree keeps 20 of it for routing
export CTS_ARGS                      = -max_skew 40

# Port delays need the built tree, so repair waits for the constraints to
# be read again
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)/scripts/post_cts_repair.tcl
export POST_CTS_SDC                  = $(PROJECT)/constraints/qdec_tile_func.sdc

# Hold at the top reads a few ps worse than the tile alone
export HOLD_SLACK_MARGIN             = 15

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS           = 1

# Fill goes in after detailed routing, where decap cells can break spacing
# to the wires, so the rows take plain fillers only
export FILL_CELLS                    = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                                       FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

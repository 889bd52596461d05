# ============================================================================
# dft.mk : Scan shift and reset checks on gate netlists
# ============================================================================

DFT_BUILD        := build/dft
DFT_SIM          := sh tools/run_gate_sim.sh
DFT_SHIFT_LIMIT  ?= 4096
DFT_TIMEOUT      ?= 1200
DFT_RESET_ARGS   ?=

# Routed netlists of both levels
DFT_TILE_NETLIST := $(TILE_FINAL)/qdec_tile.v
DFT_TOP_NETLIST  := $(TOP_FINAL)/qdec_top.v

scan_flops        = $$(grep -c '^ *SDFH' $(1))

.PHONY: check-scan-tile check-scan-top check-reset-x

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan-tile: $(DFT_TILE_NETLIST)
	$(DFT_SIM) -w $(DFT_BUILD)/scan_tile -k SCAN -T $(DFT_TIMEOUT) -p +limit=$(DFT_SHIFT_LIMIT) \
	  -p +scan_flops=$(call scan_flops,$(DFT_TILE_NETLIST)) \
	  tb/qdec_scan_tb.sv $(DFT_TILE_NETLIST)

check-scan-top: $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)
	$(DFT_SIM) -w $(DFT_BUILD)/scan_top -k SCAN -T $(DFT_TIMEOUT) -D QDEC_SCAN_TOP -p +limit=$(DFT_SHIFT_LIMIT) \
	  -p +scan_flops=$(call scan_flops,$(DFT_TOP_NETLIST)) \
	  -p +tile_flops=$(call scan_flops,$(DFT_TILE_NETLIST)) \
	  tb/qdec_scan_tb.sv $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)

check-reset-x: $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)
	$(DFT_SIM) -w $(DFT_BUILD)/reset_x -k RESET -T $(DFT_TIMEOUT) $(DFT_RESET_ARGS) \
	  tb/qdec_reset_x_tb.sv $(DFT_TOP_NETLIST) $(DFT_TILE_NETLIST)

# ============================================================================
# tools.mk : Tool paths and commands for the build stages
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_EXE  := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,FILES,SDC,NETLIST,REPORTS,BLOCK_LIBS,BLOCKS)
define synthesize
	@mkdir -p $(dir $(4)) $(5)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_NETLIST='$(4)' SYNTH_REPORTS='$(5)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_BLOCKS='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH_EXE) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs each stage on the router's own binary. Its synthesis
# step only copies the netlist that synthesis wrote. Its stages run one
# after another even under make -j, since each reads the one before.
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	NUM_CORES=$(LAYOUT_CORES)

# A script of our own, in one session of the router
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_splash

# Settings of the router's own for the top level, read before placement,
# before the repair after the clock tree and before global routing
TOP_LAYOUT_SETTINGS = PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/tools/top_place.tcl \
	LAYOUT_REPAIR_TCL=$(CURDIR)/tools/top_repair.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_repair.tcl

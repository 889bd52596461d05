# ============================================================================
# equiv.mk : Routed netlists proved equal to the RTL
# ============================================================================

EQUIV_EXE     := eqcheck
EQUIV_BUILD   := build/equiv
EQUIV_JOB     := tools/equiv_job.yaml
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 1200
EQUIV_MARGIN  ?= 300

# Netlists under proof, replaceable by a changed copy for a trial
EQUIV_TILE_NETLIST ?= $(TILE_FINAL)/qdec_tile.v
EQUIV_TOP_NETLIST  ?= $(TOP_FINAL)/qdec_top.v

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

EQUIV_TILE_DIR       := $(EQUIV_BUILD)/tile
EQUIV_TILE_DESIGN    := qdec_tile
EQUIV_TILE_FILES     := $(TILE_RTL)
EQUIV_TILE_FLOW      := $(TILE_NETLIST)
EQUIV_TILE_BOXES     :=
EQUIV_TILE_CLOCKS    := 'clk'
EQUIV_TILE_CONSTANTS := scan_en: 0
EQUIV_TILE_EXTRA     :=

# With several clocks the guard against pulses on clocks and resets has to
# be off, so glitches and crossings of the top go unchecked.
EQUIV_TOP_DIR        := $(EQUIV_BUILD)/top
EQUIV_TOP_DESIGN     := qdec_top
EQUIV_TOP_FILES      := $(TOP_RTL)
EQUIV_TOP_FLOW       := $(TOP_NETLIST)
EQUIV_TOP_BOXES      := qdec_tile
EQUIV_TOP_CLOCKS     := 'core_clk', 'hclk', 'scan_clk'
EQUIV_TOP_CONSTANTS  := scan_en: 0, scan_mode: 0
EQUIV_TOP_EXTRA      := control_rule: off

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Slow libraries as a quoted list
EQUIV_LIBS  := $(subst $(equiv_space),$(equiv_comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# The stitched chains drive scan_out, which the RTL ties low, so the port
# leaves both the reference and this copy of the netlist.
EQUIV_DROP_SCAN_OUT = perl -0777 -pe \
	's{^(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sme; \
	 s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A second run of synthesis with -stages, which guide the proof and leave
# the netlist as it was.
# $(call equiv_synthesize,LEVEL,SDC,BLOCK_LIBS)
define equiv_synthesize
	@rm -rf $(EQUIV_$(1)_DIR)/synth
	@mkdir -p $(EQUIV_$(1)_DIR)/synth
	EQUIV_STAGES=$(EQUIV_$(1)_DIR)/synth/stages \
	SYNTH_TOP='$(EQUIV_$(1)_DESIGN)' SYNTH_FILES='$(EQUIV_$(1)_FILES)' SYNTH_SDC='$(2)' \
	SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_NETLIST='$@' SYNTH_REPORTS='$(EQUIV_$(1)_DIR)/synth' \
	SYNTH_THREADS='$(EQUIV_THREADS)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_BLOCK_LIBS='$(3)' \
	SYNTH_BLOCKS='$(EQUIV_$(1)_BOXES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH_EXE) --run-record $(EQUIV_$(1)_DIR)/synth/run.json tools/equiv_synth.tcl \
	  > $(EQUIV_$(1)_DIR)/synth/synth.log 2>&1
endef

$(EQUIV_TILE_DIR)/synth/qdec_tile.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/equiv_synth.tcl
	$(call equiv_synthesize,TILE,$(TILE_SDC))

# The tile is timed by the view that the top's own synthesis reads
$(EQUIV_TOP_DIR)/synth/qdec_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/equiv_synth.tcl \
                                   $(TILE_VIEWS)/qdec_tile.lef
	$(call equiv_synthesize,TOP,$(TOP_SDC),$(TOP_TILE_SS))

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved level folder with its inputs in in/.
# Only exit 0 passes, and the outer time-out stops a run past its budget.
#
# The stages instantiate the tile without defining it, so each stage file
# gets the box's ports. Without them no stage is read and the top's proof
# stays open.
# $(call equiv_check,LEVEL,NETLIST)
define equiv_check
	@rm -rf $(EQUIV_$(1)_DIR)/in $(EQUIV_$(1)_DIR)/out
	@mkdir -p $(EQUIV_$(1)_DIR)/in $(EQUIV_$(1)_DIR)/out
	@cmp -s $(EQUIV_$(1)_DIR)/synth/$(EQUIV_$(1)_DESIGN).v $(EQUIV_$(1)_FLOW) || \
	  echo "Note: the stages come from a netlist other than $(EQUIV_$(1)_FLOW); they guide only"

	$(SYNTH_EXE) ref --top $(EQUIV_$(1)_DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_$(1)_BOXES)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_$(1)_DIR)/in/findings.txt -o $(EQUIV_$(1)_DIR)/in/ref.v $(EQUIV_$(1)_FILES) \
	  > $(EQUIV_$(1)_DIR)/out/ref.log 2>&1

	cp -r $(EQUIV_$(1)_DIR)/synth/stages $(EQUIV_$(1)_DIR)/in/stages
	$(if $(EQUIV_$(1)_BOXES),for stage in $(EQUIV_$(1)_DIR)/in/stages/*.v; do \
	  cat $(EQUIV_$(1)_DIR)/in/ref.v.boxes >> $$stage; done)

	$(EQUIV_DROP_SCAN_OUT) $(2) > $(EQUIV_$(1)_DIR)/in/net.v
	@! grep -q '^ *output.* scan_out;' $(EQUIV_$(1)_DIR)/in/net.v
	@grep -q '^ *wire.* scan_out;' $(EQUIV_$(1)_DIR)/in/net.v

	sed -e "s|@TOP@|$(EQUIV_$(1)_DESIGN)|; s|@LIBS@|$(EQUIV_LIBS)|" \
	    -e "s|@CLOCKS@|$(EQUIV_$(1)_CLOCKS)|; s|@CONSTANTS@|$(EQUIV_$(1)_CONSTANTS)|" \
	    -e "s|@EXTRA@|$(EQUIV_$(1)_EXTRA)|; s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL)|" \
	    $(EQUIV_JOB) > $(EQUIV_$(1)_DIR)/job.yaml

	cd $$(realpath $(EQUIV_$(1)_DIR)) && \
	timeout -k 30 $$(( $(EQUIV_WALL) + $(EQUIV_MARGIN) )) $(EQUIV_EXE) --config job.yaml > out/eqcheck.txt 2>&1; \
	status=$$?; grep -E 'Verdict|Found difference|diagnosis' out/eqcheck.txt | cut -c1-600; \
	echo "$(EQUIV_$(1)_DESIGN): exit $$status from the equivalence checker"; \
	test $$status -eq 0
endef

.PHONY: equiv-tile equiv-top

equiv-tile: $(EQUIV_TILE_NETLIST) $(EQUIV_TILE_DIR)/synth/qdec_tile.v
	$(call equiv_check,TILE,$(EQUIV_TILE_NETLIST))

equiv-top: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_DIR)/synth/qdec_top.v
	$(call equiv_check,TOP,$(EQUIV_TOP_NETLIST))

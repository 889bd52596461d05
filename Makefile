# ============================================================================
# Makefile : Cumnock-QDEC build stages
# ============================================================================

include tools/tools.mk
include tools/bench.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Kit and machine
# ----------------------------------------------------------------------------

SIGNOFF_HOME  ?= /opt/signoff
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

# Results repeat exactly only at a fixed thread count; the recorded runs
# used 8.
SYNTH_THREADS ?= 8
LAYOUT_CORES  ?= 8

# Liberty of each corner, in the flavours that synthesis may mix
FLAVOURS     := LVT RVT
libs_of       = $(foreach vt,$(FLAVOURS), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(strip $(call libs_of,SS))
TYPICAL_LIBS := $(strip $(call libs_of,TT))
FAST_LIBS    := $(strip $(call libs_of,FF))
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, DFFLQN no rising edge, and no latch is wanted.
# The thin x1p and xp cells crowd the pins, as the platform's own list says.
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the checksum of its inputs and settings. It is
# rewritten only when that changes, so stages rerun on new content, never on
# a newer date alone. Parallel sub-makes can test one stamp at once, so each
# writes its own scratch file and renames it into place.
define stamp
	@mkdir -p $(@D)
	@scratch=$@.$$$$; \
	{ sha256sum $(1); echo '$(2)'; } | sha256sum > $$scratch && \
	if cmp -s $$scratch $@; then rm -f $$scratch; else mv -f $$scratch $@; fi
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE_RTL := rtl/qdec_pkg.sv \
            rtl/qdec_clock_gate.sv \
            rtl/qdec_node.sv \
            rtl/qdec_mesh.sv \
            rtl/qdec_touch_tree.sv \
            rtl/qdec_sequencer.sv \
            rtl/qdec_tile.sv

TILE_BUILD   := build/tile
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_NETLIST := $(TILE_BUILD)/synth/qdec_tile.v
TILE_RESULTS := $(TILE_BUILD)/results/asap7/qdec_tile/base
TILE_PLACED  := $(TILE_BUILD)/qdec_tile_placed.def
TILE_VIEWS   := $(TILE_BUILD)/views
TILE_SDC     := constraints/qdec_tile_func.sdc
TILE_CONFIG  := flow/qdec_tile/config.mk
TILE_FLOW    := $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/$(TILE_BUILD)

TILE_FLOORPLAN_SCRIPTS := flow/scripts/tile_outline.tcl flow/scripts/tile_pins.tcl \
                          flow/scripts/scan_replace.tcl flow/scripts/tile_pdn.tcl
TILE_PLACE_SCRIPTS     := flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl flow/scripts/layer_rc.tcl \
                          flow/scripts/save_picture.tcl

.PHONY: synth-tile floorplan-tile place-tile views-tile

synth-tile: $(TILE_NETLIST)
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_PLACED)
views-tile: $(TILE_VIEWS)/qdec_tile.lef

$(TILE_STAMPS)/synth.sum: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(SLOW_LIBS))

$(TILE_NETLIST): $(TILE_STAMPS)/synth.sum
	$(call synthesize,qdec_tile,$(TILE_RTL),$(TILE_SDC),$@,$(TILE_BUILD)/synth)

$(TILE_STAMPS)/floorplan.sum: $(TILE_NETLIST) FORCE
	$(call stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) $(TILE_FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sum
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

$(TILE_STAMPS)/place.sum: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc \
	  $(TILE_SDC) $(TILE_CONFIG) $(TILE_PLACE_SCRIPTS),$(LAYOUT_DONT_USE))

# The placed layout, its timing, a picture and the DEF for early sign-off
$(TILE_PLACED) $(TILE_RESULTS)/3_place.odb &: $(TILE_STAMPS)/place.sum
	$(TILE_FLOW) do-place
	LAYOUT_DB=$(TILE_RESULTS)/3_place.odb LAYOUT_DEF=$(TILE_PLACED) \
	LAYOUT_SDC=$(TILE_SDC) LAYOUT_LIBS='$(SLOW_LIBS)' LAYOUT_RC=$(PLATFORM_DIR)/setRC.tcl \
	LAYOUT_REPORT=$(TILE_BUILD)/place_timing.txt LAYOUT_LAYERS=M2-M6 \
	LAYOUT_CONGESTION=$(TILE_BUILD)/place_congestion.txt \
	$(LAYOUT_SCRIPT) flow/scripts/place_report.tcl > $(TILE_BUILD)/place_report.log 2>&1
	$(call picture,$(TILE_PLACED),$(TILE_BUILD)/qdec_tile_placed.png)

# ----------------------------------------------------------------------------
# Tile: clock tree, routing and finish
# ----------------------------------------------------------------------------

TILE_REPORTS := $(TILE_BUILD)/reports/asap7/qdec_tile/base
TILE_LOGS    := $(TILE_BUILD)/logs/asap7/qdec_tile/base
TILE_FINAL   := $(TILE_BUILD)/final

# Both corners from the clock tree on
TILE_LATE_FLOW := $(TILE_FLOW) CORNERS='slow fast' SLOW_LIB_FILES='$(SLOW_LIBS)' FAST_LIB_FILES='$(FAST_LIBS)'

TILE_CTS_SCRIPTS := flow/scripts/layer_rc.tcl flow/scripts/tile_clock.tcl flow/scripts/post_cts_repair.tcl

# Stage reports: one session a corner, the clocks and block pins to measure
TILE_REPORT_CLOCKS := clk
TILE_SLOW_BLOCKS   :=
TILE_FAST_BLOCKS   :=

.PHONY: cts-tile grt-tile route-tile final-tile

cts-tile: $(TILE_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_FINAL)/qdec_tile.gds

$(TILE_STAMPS)/cts.sum: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_SDC) $(TILE_CONFIG) \
	  $(TILE_CTS_SCRIPTS),$(LAYOUT_DONT_USE) $(SLOW_LIBS) $(FAST_LIBS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sum
	$(TILE_LATE_FLOW) do-cts
	$(call stage_report,TILE,4_cts,placement,4_*)

$(TILE_STAMPS)/grt.sum: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_CONFIG),$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.sum
	$(TILE_LATE_FLOW) do-5_1_grt
	$(call stage_report,TILE,5_1_grt,global_routing,5_1_*)

$(TILE_STAMPS)/route.sum: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc $(TILE_CONFIG),$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sum
	$(TILE_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_STAMPS)/final.sum: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG),$(SLOW_LIBS) $(FAST_LIBS))

# Fill, extraction, the merged GDS, and the files handed on
$(TILE_FINAL)/qdec_tile.gds $(TILE_FINAL)/qdec_tile.def $(TILE_FINAL)/qdec_tile.v &: $(TILE_STAMPS)/final.sum
	$(TILE_LATE_FLOW) do-finish
	$(TILE_LATE_FLOW) do-gds
	@mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/qdec_tile.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/qdec_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/qdec_tile.gds
	$(call stage_report,TILE,6_final,$(TILE_RESULTS)/6_final.spef,5_2_* 5_3_* 6_*,routed)
	$(call picture,$(TILE_FINAL)/qdec_tile.def,$(TILE_FINAL)/qdec_tile.png)

# Stand-alone constraints of each mode, then abstract and timing views of the
# routed tile, a session a corner and mode. The functional views keep their
# plain names, which the top's flow and sign-off read.
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift
view_libs     = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter ff,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
view_file     = $(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# $(call handoff_sdc,LEVEL,CELL,MODE,BLOCK_LIBS): the SDC of one mode with the
# sign-off helper resolved at SS, and a copy without driving cells for views.
# A level's constraints/CELL_handoff_MODE.sdc is read after the sign-off one.
handoff_sources = constraints/$(1)_$(2).sdc $(wildcard constraints/$(1)_handoff_$(2).sdc)
handoff_sdc = HANDOFF_MODE=$(3) HANDOFF_CORNER=ss HANDOFF_LIBS='$(SLOW_LIBS) $(4)' \
	LAYOUT_DB=$($(1)_RESULTS)/6_final.odb LAYOUT_SPEF=$($(1)_RESULTS)/6_final.spef \
	HANDOFF_SOURCES='$(call handoff_sources,$(2),$(3))' HANDOFF_SDC=$($(1)_VIEWS)/$(2)_$(3).sdc \
	HANDOFF_ARRIVAL=$($(1)_VIEWS)/$(2)_$(3)_arrival.csv \
	$(LAYOUT_SCRIPT) flow/scripts/handoff_sdc.tcl > $($(1)_VIEWS)/$(3)_sdc.log 2>&1 && \
	grep -v set_driving_cell $($(1)_VIEWS)/$(2)_$(3).sdc > $($(1)_VIEWS)/$(2)_$(3)_views.sdc

# $(call block_view,LEVEL,CELL,MODE,CORNER,BLOCK_LIBS,FOLDER)
block_view = LAYOUT_DB=$($(1)_RESULTS)/6_final.odb LAYOUT_SPEF=$($(1)_RESULTS)/6_final.spef \
	VIEW_SDC=$($(1)_VIEWS)/$(2)_$(3)_views.sdc VIEW_LIBS='$(call view_libs,$(4)) $(5)' \
	VIEW_LIB=$(6)/$(call view_file,$(2),$(3),$(4)) \
	$(LAYOUT_SCRIPT) flow/scripts/block_views.tcl > $($(1)_VIEWS)/$(3)_$(4).log 2>&1

# The tile's views as characterized, then with the boundary margins that
# flat timing of the block calls for (integration notes, section 4)
TILE_CHARACTERIZED := $(TILE_VIEWS)/characterized
view_margins = python3 scripts/view_margins.py --corner $(3) \
	$(TILE_CHARACTERIZED)/$(call view_file,qdec_tile,$(2),$(3)) $(1)/$(call view_file,qdec_tile,$(2),$(3)) \
	>> $(TILE_VIEWS)/margins.log

TILE_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(call handoff_sources,qdec_tile,$(mode)))
TILE_VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                    $(TILE_VIEWS)/$(call view_file,qdec_tile,$(mode),$(corner))))

$(TILE_STAMPS)/views.sum: $(TILE_FINAL)/qdec_tile.def FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_VIEW_SDCS) \
	  flow/scripts/handoff_sdc.tcl flow/scripts/block_views.tcl flow/scripts/tile_lef.tcl \
	  scripts/view_margins.py, \
	  $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(TILE_VIEWS)/qdec_tile.lef: $(TILE_STAMPS)/views.sum
	@mkdir -p $(TILE_VIEWS) $(TILE_CHARACTERIZED)
	$(foreach mode,$(VIEW_MODES),$(call handoff_sdc,TILE,qdec_tile,$(mode)) &&) true
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(call block_view,TILE,qdec_tile,$(mode),$(corner),,$(TILE_CHARACTERIZED)) &&)) true
	rm -f $(TILE_VIEWS)/margins.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(call view_margins,$(TILE_VIEWS),$(mode),$(corner)) &&)) true
	LAYOUT_DB=$(TILE_RESULTS)/6_final.odb VIEW_LEF=$@ \
	$(LAYOUT_SCRIPT) flow/scripts/tile_lef.tcl > $(TILE_VIEWS)/lef.log 2>&1

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_RTL := rtl/qdec_pkg.sv \
           rtl/qdec_clock_gate.sv \
           rtl/qdec_clock_mux.sv \
           rtl/qdec_sync.sv \
           rtl/qdec_sync_set.sv \
           rtl/qdec_reset_sync.sv \
           rtl/qdec_event_counter.sv \
           rtl/qdec_intake.sv \
           rtl/qdec_staging.sv \
           rtl/qdec_output.sv \
           rtl/qdec_ahb_regs.sv \
           rtl/qdec_reg_cdc.sv \
           rtl/qdec_test_ctrl.sv \
           rtl/qdec_tile.sv \
           rtl/qdec_top.sv

TOP_BUILD   := build/top
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_NETLIST := $(TOP_BUILD)/synth/qdec_top.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/qdec_top/base
TOP_PLACED  := $(TOP_BUILD)/qdec_top_placed.def
TOP_SDC     := constraints/qdec_top_func.sdc
TOP_CONFIG  := flow/qdec_top/config.mk
TOP_FLOW    := $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
               TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) TILE_FINAL=$(CURDIR)/$(TILE_FINAL) $(TOP_LAYOUT_SETTINGS)

TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_geometry.tcl flow/scripts/top_outline.tcl flow/scripts/top_pins.tcl \
                         flow/scripts/top_tiles.tcl flow/scripts/scan_replace.tcl \
                         flow/scripts/top_pdn.tcl
TOP_PLACE_SCRIPTS     := flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl \
                         flow/scripts/save_picture.tcl flow/scripts/layer_rc.tcl tools/top_place.tcl
# The top's synthesis and layout time the tile by its characterized views.
# The boundary margins are set on the routed top's boundary nets, so a top
# laid out against them moves those nets and needs other margins (run 29).
# Sign-off, the hand-off set and the block's views take the margined ones.
TOP_TILE_SS           := $(TILE_CHARACTERIZED)/qdec_tile_ss.lib
TOP_TILE_FF           := $(TILE_CHARACTERIZED)/qdec_tile_ff.lib
TILE_VIEW_FILES       := $(TILE_VIEWS)/qdec_tile.lef $(TOP_TILE_SS)

.PHONY: synth-top floorplan-top place-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_PLACED)

# The tile is a black box here, timed by its own slow view
$(TOP_STAMPS)/synth.sum: $(TILE_VIEWS)/qdec_tile.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_SS), \
	  $(SYNTH_DONT_USE) $(SLOW_LIBS))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sum
	$(call synthesize,qdec_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth,$(TOP_TILE_SS),qdec_tile)

$(TOP_STAMPS)/floorplan.sum: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_FLOORPLAN_SCRIPTS) $(TILE_VIEW_FILES),$(LAYOUT_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_STAMPS)/place.sum: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  $(TOP_SDC) $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS),$(LAYOUT_DONT_USE))

$(TOP_PLACED) $(TOP_RESULTS)/3_place.odb &: $(TOP_STAMPS)/place.sum
	$(TOP_FLOW) do-place
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$(TOP_PLACED) \
	LAYOUT_SDC=$(TOP_SDC) LAYOUT_LIBS='$(SLOW_LIBS) $(TOP_TILE_SS)' \
	LAYOUT_RC=$(PLATFORM_DIR)/setRC.tcl \
	LAYOUT_REPORT=$(TOP_BUILD)/place_timing.txt LAYOUT_LAYERS=M2-M7 \
	LAYOUT_CONGESTION=$(TOP_BUILD)/place_congestion.txt \
	$(LAYOUT_SCRIPT) flow/scripts/place_report.tcl > $(TOP_BUILD)/place_report.log 2>&1
	$(call picture,$(TOP_PLACED),$(TOP_BUILD)/qdec_top_placed.png,$(TILE_VIEWS)/qdec_tile.lef)

# ----------------------------------------------------------------------------
# Top: clock tree, routing and finish
# ----------------------------------------------------------------------------

TOP_REPORTS := $(TOP_BUILD)/reports/asap7/qdec_top/base
TOP_LOGS    := $(TOP_BUILD)/logs/asap7/qdec_top/base
TOP_FINAL   := $(TOP_BUILD)/final

# Both corners from the clock tree on, the tile by its view of each
TOP_SLOW_BLOCKS := $(TOP_TILE_SS)
TOP_FAST_BLOCKS := $(TOP_TILE_FF)
TOP_LATE_FLOW   := $(TOP_FLOW) CORNERS='slow fast' \
                   SLOW_LIB_FILES='$(SLOW_LIBS) $(TOP_SLOW_BLOCKS)' FAST_LIB_FILES='$(FAST_LIBS) $(TOP_FAST_BLOCKS)'

TOP_CTS_SCRIPTS := flow/scripts/layer_rc.tcl flow/scripts/top_clock.tcl flow/scripts/post_cts_repair.tcl \
                   constraints/qdec_top_flow_shift.sdc tools/top_repair.tcl

TOP_REPORT_CLOCKS := core_clk hclk
TOP_REPORT_PINS   := u_tile*/clk

.PHONY: cts-top grt-top route-top final-top

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_FINAL)/qdec_top.gds

$(TOP_STAMPS)/cts.sum: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_CTS_SCRIPTS) $(TOP_SLOW_BLOCKS) $(TOP_FAST_BLOCKS),$(LAYOUT_DONT_USE) $(SLOW_LIBS) $(FAST_LIBS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sum
	$(TOP_LATE_FLOW) do-cts
	$(call stage_report,TOP,4_cts,placement,4_*)

$(TOP_STAMPS)/grt.sum: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) tools/top_repair.tcl,$(SLOW_LIBS) $(FAST_LIBS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sum
	$(TOP_LATE_FLOW) do-5_1_grt
	$(call stage_report,TOP,5_1_grt,global_routing,5_1_*)

$(TOP_STAMPS)/route.sum: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG),$(SLOW_LIBS) $(FAST_LIBS))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_STAMPS)/final.sum: $(TOP_RESULTS)/5_route.odb $(TILE_FINAL)/qdec_tile.gds FORCE
	$(call stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) \
	  $(TILE_FINAL)/qdec_tile.gds,$(SLOW_LIBS) $(FAST_LIBS))

# Fill, extraction, and the GDS with the tile's own merged in
$(TOP_FINAL)/qdec_top.gds $(TOP_FINAL)/qdec_top.def $(TOP_FINAL)/qdec_top.v &: $(TOP_STAMPS)/final.sum
	$(TOP_LATE_FLOW) do-finish
	$(TOP_LATE_FLOW) do-gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/qdec_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/qdec_top.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/qdec_top.gds
	$(call stage_report,TOP,6_final,$(TOP_RESULTS)/6_final.spef,5_2_* 5_3_* 6_*,routed)
	$(call picture,$(TOP_FINAL)/qdec_top.def,$(TOP_FINAL)/qdec_top.png,$(TILE_VIEWS)/qdec_tile.lef)

# ----------------------------------------------------------------------------
# Top: views and the hand-off set
# ----------------------------------------------------------------------------

TOP_VIEWS     := $(TOP_BUILD)/views
HANDOFF_DIR   := build/handoff
HANDOFF_STAMP := $(HANDOFF_DIR).sum

.PHONY: views-top handoff

views-top: $(TOP_VIEWS)/qdec_top.lef
handoff: $(HANDOFF_DIR)/MANIFEST.sha256

# Stand-alone constraints of each mode, then abstract and timing views of the
# routed top, a session a corner and mode, with the tiles timed by their own
# view of the same corner and mode: as characterized, then with the boundary
# margins that the block's flat timing calls for (integration notes,
# section 4)
TOP_CHARACTERIZED := $(TOP_VIEWS)/characterized
TOP_VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(call handoff_sources,qdec_top,$(mode)))
TOP_VIEW_LIBS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                       $(TOP_VIEWS)/$(call view_file,qdec_top,$(mode),$(corner))))
block_margins      = python3 scripts/view_margins.py --level block --mode $(2) --corner $(3) \
	$(TOP_CHARACTERIZED)/$(call view_file,qdec_top,$(2),$(3)) $(1)/$(call view_file,qdec_top,$(2),$(3)) \
	>> $(TOP_VIEWS)/margins.log

$(TOP_STAMPS)/views.sum: $(TOP_FINAL)/qdec_top.def $(TILE_VIEWS)/qdec_tile.lef FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_VIEW_SDCS) $(TILE_VIEW_LIBS) \
	  flow/scripts/handoff_sdc.tcl flow/scripts/block_views.tcl flow/scripts/top_lef.tcl scripts/view_margins.py, \
	  $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(TOP_VIEWS)/qdec_top.lef: $(TOP_STAMPS)/views.sum
	@mkdir -p $(TOP_VIEWS) $(TOP_CHARACTERIZED)
	$(foreach mode,$(VIEW_MODES), \
	$(call handoff_sdc,TOP,qdec_top,$(mode),$(TILE_VIEWS)/$(call view_file,qdec_tile,$(mode),ss)) &&) true
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(call block_view,TOP,qdec_top,$(mode),$(corner),$(TILE_VIEWS)/$(call view_file,qdec_tile,$(mode),$(corner)),$(TOP_CHARACTERIZED)) &&)) true
	rm -f $(TOP_VIEWS)/margins.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(call block_margins,$(TOP_VIEWS),$(mode),$(corner)) &&)) true
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb VIEW_LEF=$@ \
	$(LAYOUT_SCRIPT) flow/scripts/top_lef.tcl > $(TOP_VIEWS)/lef.log 2>&1

# Files for chip integration. The extracted
# parasitics are renamed after their level; everything else keeps its name.
# The table of clock arrivals gathers the pins that the constraints count
# from.
HANDOFF_COPIES   := $(TILE_FINAL)/qdec_tile.gds $(TILE_FINAL)/qdec_tile.v $(TILE_VIEWS)/qdec_tile.lef \
                    $(TILE_VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(TILE_VIEWS)/qdec_tile_$(mode).sdc) \
                    $(TOP_FINAL)/qdec_top.gds $(TOP_FINAL)/qdec_top.v $(TOP_VIEWS)/qdec_top.lef \
                    $(TOP_VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/qdec_top_$(mode).sdc)
HANDOFF_ARRIVALS := $(foreach mode,$(VIEW_MODES),$(TILE_VIEWS)/qdec_tile_$(mode)_arrival.csv) \
                    $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/qdec_top_$(mode)_arrival.csv)
HANDOFF_TABLE    := qdec_clock_arrival.csv
HANDOFF_NAMES    := $(notdir $(HANDOFF_COPIES)) qdec_tile.spef qdec_top.spef $(HANDOFF_TABLE)

# Each set is timed alone in OpenSTA, level, mode and corner a session, and
# held to the sign-off record; --negative breaks a copy that must fail
HANDOFF_CHECK := build/handoff_check
CHECK_JOBS    ?= 3
check_handoff  = python3 scripts/check_handoff.py --set $(HANDOFF_DIR) --record runs/signoff.csv \
                 --work $(HANDOFF_CHECK) --jobs $(CHECK_JOBS) \
                 --ss-libs $(SLOW_LIBS) --tt-libs $(TYPICAL_LIBS) --ff-libs $(FAST_LIBS) $(1)

# The block timed with the tile views against flat timing of the set's own
# netlists and parasitics, at SS and FF in both modes; --negative moves one
# setup and one hold arc of view copies, and each must fail
compare_flat   = python3 scripts/compare_flat.py --set $(HANDOFF_DIR) --work $(HANDOFF_CHECK)/flat \
                 --jobs $(CHECK_JOBS) --ss-libs $(SLOW_LIBS) --ff-libs $(FAST_LIBS) $(1)

# The block's own views against the block's flat timing at every port, with
# the hand-off SDC's budgets, drivers and loads; --negative lowers one
# input's hold arc in a view copy, which must fail
compare_block_views = python3 scripts/compare_block_views.py --set $(HANDOFF_DIR) \
                      --work $(HANDOFF_CHECK)/block_views --jobs $(CHECK_JOBS) \
                      --ss-libs $(SLOW_LIBS) --ff-libs $(FAST_LIBS) $(1)

$(HANDOFF_STAMP): $(TILE_FINAL)/qdec_tile.gds $(TILE_VIEWS)/qdec_tile.lef \
                  $(TOP_FINAL)/qdec_top.gds $(TOP_VIEWS)/qdec_top.lef FORCE
	$(call stamp,$(HANDOFF_COPIES) $(HANDOFF_ARRIVALS) $(TILE_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.spef \
	  scripts/check_handoff.py runs/signoff.csv,$(HANDOFF_NAMES))

# The manifest is written only once the set passes its check
$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_STAMP)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_COPIES) $(HANDOFF_DIR)/
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_DIR)/qdec_tile.spef
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/qdec_top.spef
	awk 'FNR > 1 || NR == 1' $(HANDOFF_ARRIVALS) > $(HANDOFF_DIR)/$(HANDOFF_TABLE)
	$(call check_handoff)
	cd $(HANDOFF_DIR) && sha256sum $(sort $(HANDOFF_NAMES)) > $(@F)

# Figures that the integration notes (section 4) quote: the tile's SS view
# tables against the tile timed alone at three inputs, and full paths of the
# largest view-against-flat differences in both sessions
VIEW_TABLE_PINS    := round_z[48] round_z[33] scan_in[1]
BOUNDARY_ENDPOINTS := scan_out[2] u_tile0/round_z[48] u_tile5/scan_in[1]

.PHONY: view-tables boundary-paths

view-tables: $(HANDOFF_DIR)/MANIFEST.sha256
	@mkdir -p $(HANDOFF_CHECK)
	python3 scripts/view_tables.py --view $(TILE_CHARACTERIZED)/qdec_tile_ss.lib \
	  --netlist $(HANDOFF_DIR)/qdec_tile.v --spef $(HANDOFF_DIR)/qdec_tile.spef \
	  --sdc $(TILE_VIEWS)/qdec_tile_func_views.sdc --libs $(SLOW_LIBS) \
	  --pins $(foreach pin,$(VIEW_TABLE_PINS),'$(pin)') --log $(HANDOFF_CHECK)/view_tables.log

boundary-paths: $(HANDOFF_DIR)/MANIFEST.sha256
	$(call compare_flat,--pair ss func --paths $(foreach end,$(BOUNDARY_ENDPOINTS),'$(end)'))

.PHONY: check-handoff check-block-views

check-handoff: $(HANDOFF_DIR)/MANIFEST.sha256
	cd $(HANDOFF_DIR) && sha256sum --quiet -c $(<F)
	$(call check_handoff)
	$(call check_handoff,--negative)
	$(call compare_flat)
	$(call compare_flat,--negative)
	$(MAKE) --no-print-directory check-block-views

check-block-views: $(HANDOFF_DIR)/MANIFEST.sha256
	$(call compare_block_views)
	$(call compare_block_views,--negative)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(call picture,DEF,PNG,EXTRA_LEFS)
define picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(3)' \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl \
	> $(basename $(2)).log 2>&1
endef

# Small copies of the routed pictures for the documents, committed
.PHONY: doc-pictures

doc-pictures: $(TOP_FINAL)/qdec_top.gds $(TILE_FINAL)/qdec_tile.gds
	convert $(TOP_FINAL)/qdec_top.png -resize 800x -colors 64 -strip doc/images/qdec_top_routed.png
	convert $(TILE_FINAL)/qdec_tile.png -resize 500x -colors 64 -strip doc/images/qdec_tile_routed.png

# Drop maps of the shift power runs at SS and the top's grid, committed. The
# target reads the build folders as they stand and builds nothing.
.PHONY: doc-grid-pictures

# Titles name the run of scripts/shift_power.sh and its workload
DROP_TITLE_tile_func   := tile_func, dense workload, tile 0 decode phase
DROP_TITLE_tile_shift  := tile_shift, shift session 0
DROP_TITLE_top_func    := top_func, dense workload, decode-phase peak
DROP_TITLE_top_shift0  := top_shift0, shift session 0

doc-grid-pictures:
	$(foreach run,tile_func tile_shift top_func top_shift0, \
	  python3 scripts/drop_map.py build/shiftpower/$(run) --supply 0.63 --title "$(DROP_TITLE_$(run))" \
	    --out doc/images/drop_$(run).png &&) true
	python3 scripts/grid_picture.py --def $(TOP_FINAL)/qdec_top.def --tile-def $(TILE_FINAL)/qdec_tile.def \
	  --bumps $(TOP_REPORTS)/bumps.txt --out doc/images/qdec_top_grid.png

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# $(call stage_report,LEVEL,STAGE,PARASITICS,LOG_PATTERNS,ROUTED)
# Setup, hold, clock latency and skew, cells, run time, overflow and router
# violations, at SS and at FF, into build/LEVEL/stages/STAGE_CORNER.txt. The
# committed SDC is read as sign-off reads it, in the functional mode.
define stage_report
	@mkdir -p $($(1)_BUILD)/stages
	$(foreach corner,ss ff, \
	REPORT_CORNER=$(corner) REPORT_DB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$($(1)_SDC) \
	REPORT_LIBS='$(if $(filter ss,$(corner)),$(SLOW_LIBS) $($(1)_SLOW_BLOCKS),$(FAST_LIBS) $($(1)_FAST_BLOCKS))' \
	REPORT_PARASITICS=$(3) REPORT_RC=flow/scripts/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_CLOCKS='$($(1)_REPORT_CLOCKS)' $(if $($(1)_REPORT_PINS),REPORT_CLOCK_PINS='$($(1)_REPORT_PINS)') \
	REPORT_LOGS='$(addprefix $($(1)_LOGS)/,$(addsuffix .log,$(4)))' $(if $(5),REPORT_DRC=$($(1)_REPORTS)/5_route_drc.rpt) \
	REPORT_SUMMARY=$($(1)_BUILD)/stages/$(2)_$(corner).txt \
	$(LAYOUT_SCRIPT) flow/scripts/stage_report.tcl > $($(1)_BUILD)/stages/$(2)_$(corner).log 2>&1 &&) true
endef

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean-tile clean-top

clean-tile:
	rm -rf $(addprefix $(TILE_BUILD)/,stamps synth results logs objects reports views stages final) \
	       $(TILE_BUILD)/qdec_tile_placed.* $(TILE_BUILD)/place_*

clean-top:
	rm -rf $(addprefix $(TOP_BUILD)/,stamps synth results logs objects reports views stages final) \
	       $(TOP_BUILD)/qdec_top_placed.* $(TOP_BUILD)/place_*

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

.PHONY: model cases

model:
	python3 model/check_regions.py
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
LEVEL_LEFS     := $(TECH_LEF) $(CELL_LEFS)

.PHONY: function-tile function-top early-tile early-top check-floorplan check-placed \
        check-routed ci

# Each partial run has a folder of its own, since a run empties its folder
FUNCTION_TILE_CORES ?= 4
FUNCTION_TOP_CORES  ?= 6

function-tile:
	$(SIGNOFF) run signoff/qdec_tile.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_TILE_CORES) \
	  --out build/function/qdec_tile

function-top:
	$(SIGNOFF) run signoff/qdec_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_TOP_CORES) \
	  --out build/function/qdec_top

# A workload of W + 1 rounds a patch has no round whose eight busy spans
# lie in the steady window, so the bench must fail on tile 0's missing
# decode window (W + 2 rounds pass)
BENCH_WINDOW_ROUNDS ?= 11

.PHONY: check-bench-window

check-bench-window:
	$(call bench_window_check,$(BENCH_WINDOW_ROUNDS),build/bench/window)

early-tile: $(TILE_PLACED)
	$(SIGNOFF) run signoff/qdec_tile.toml --early $(TILE_PLACED)

early-top: $(TOP_PLACED)
	$(SIGNOFF) run signoff/qdec_top.toml --early $(TOP_PLACED)

# The tile's utilization counts its clock tree and repair buffers, so the
# tile is judged routed
check-floorplan: $(TILE_FINAL)/qdec_tile.def $(TOP_PLACED)
	python3 scripts/check_floorplan.py --level qdec_tile --def $(TILE_FINAL)/qdec_tile.def --lef $(LEVEL_LEFS)
	python3 scripts/check_floorplan.py --level qdec_top --def $(TOP_PLACED) --lef $(LEVEL_LEFS) $(TILE_VIEWS)/qdec_tile.lef

check-placed: $(TILE_PLACED) $(TOP_PLACED)
	python3 scripts/check_placed_timing.py qdec_tile $(TILE_BUILD)/place_timing.txt signoff/pending
	python3 scripts/check_placed_timing.py qdec_top $(TOP_BUILD)/place_timing.txt signoff/pending

# Landing checks, in the order of their cost
check-routed: $(TILE_FINAL)/qdec_tile.gds $(TOP_FINAL)/qdec_top.gds
	python3 scripts/check_stage.py --level qdec_tile --stage 6_final --reports $(TILE_BUILD)/stages \
	  --pending signoff/pending --routed --utilization-band 67 70
	python3 scripts/check_stage.py --level qdec_top --stage 6_final --reports $(TOP_BUILD)/stages \
	  --pending signoff/pending --routed

# ----------------------------------------------------------------------------
# Flat timing and clock targets
# ----------------------------------------------------------------------------

CLOCKS_BUILD   := build/clocks
FLAT_THREADS   ?= 1
FLAT_SESSIONS  := func shift0
FLAT_SUMMARIES := $(foreach corner,ss ff,$(foreach session,$(FLAT_SESSIONS),$(CLOCKS_BUILD)/flat_$(corner)_$(session).txt))
CLOCK_LEFS     := $(LEVEL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_VIEWS)/qdec_tile.lef

# $(call flat_part,CORNER_SESSION,INDEX) and the mode of a session
flat_part = $(word $(2),$(subst _, ,$(1)))
flat_mode = $(if $(filter func,$(call flat_part,$(1),2)),func,shift)

.PHONY: check-clocks

# One corner and one mode a session, the tiles by their routed netlist and
# parasitics; make -j 4 runs four sessions side by side
# $(call flat_session,TOP_NETLIST,TOP_SPEF)
define flat_session
	@mkdir -p $(@D)
	FLAT_CORNER=$(call flat_part,$*,1) FLAT_MODE=$(call flat_mode,$*) \
	FLAT_CLOCK=$(if $(filter func,$(call flat_mode,$*)),core_clk,scan_clk) \
	SCAN_SESSION=$(patsubst shift%,%,$(filter shift%,$(call flat_part,$*,2))) \
	FLAT_SDC=constraints/qdec_top_$(call flat_mode,$*).sdc \
	FLAT_LIBS='$(call view_libs,$(call flat_part,$*,1))' \
	FLAT_TOP=qdec_top FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(2) \
	FLAT_TILE=qdec_tile FLAT_TILE_NETLIST=$(TILE_FINAL)/qdec_tile.v FLAT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	FLAT_TILE_CLOCK=clk FLAT_CLOCK_GATES='ICG*' FLAT_GATE_CLOCK_PIN=CLK FLAT_SUMMARY=$@ \
	sta -threads $(FLAT_THREADS) -no_splash -exit flow/scripts/flat_timing.tcl > $(basename $@).log 2>&1
endef

FLAT_INPUTS := $(TILE_FINAL)/qdec_tile.gds flow/scripts/flat_timing.tcl flow/scripts/spef_join.tcl \
               constraints/qdec_top_func.sdc constraints/qdec_top_shift.sdc

$(CLOCKS_BUILD)/flat_%.txt: $(FLAT_INPUTS) $(TOP_FINAL)/qdec_top.gds
	$(call flat_session,$(TOP_FINAL)/qdec_top.v,$(TOP_RESULTS)/6_final.spef)

check-clocks: $(FLAT_SUMMARIES) $(TILE_VIEWS)/qdec_tile.lef
	python3 scripts/check_clocks.py --flat $(CLOCKS_BUILD) --pending signoff/pending \
	  --tile-def $(TILE_FINAL)/qdec_tile.def --top-def $(TOP_FINAL)/qdec_top.def --lef $(CLOCK_LEFS)

# Own proofs of the tile's surviving mutants, and their broken forms, each
# of which must end in a trace
.PHONY: mutant-proof mutant-proof-broken

mutant-proof:
	scripts/mutant_proof.sh build/mutant_proof

mutant-proof-broken:
	scripts/mutant_proof.sh build/mutant_proof_broken --broken

# Whole sign-off of both levels, tile first, then the project's own checks.
# Flat timing and the clock targets run whatever the verdicts, so that a
# failed level still leaves their figures; the target fails if any fails.
# Not part of CI; SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff

signoff: final-tile views-tile final-top check-scan-tile check-scan-top check-reset-x equiv-tile equiv-top \
         check-floorplan mutant-proof
	$(SIGNOFF) run signoff/qdec_tile.toml $(SIGNOFF_ARGS); tile=$$?; \
	$(SIGNOFF) run signoff/qdec_top.toml $(SIGNOFF_ARGS); top=$$?; \
	$(MAKE) -j4 check-clocks; clocks=$$?; \
	echo "signoff exit status: tile $$tile, top $$top, clocks $$clocks"; \
	test $$tile -eq 0 && test $$top -eq 0 && test $$clocks -eq 0

# Landing checks. The model check runs beside the tile's layout, and each
# level's function checks start once that level is routed, because the
# mutant check reads the built netlists to set mutants aside. The tile's
# mutant check holds the critical path, so it takes most of the cores. The
# checks of the routed levels start once the block is routed.
LAYOUT_CHECKS := check-floorplan check-placed check-routed equiv-tile equiv-top check-scan-tile \
                 check-scan-top check-reset-x early-tile early-top check-clocks mutant-proof

CI_TILE_CORES   ?= 8
CI_TOP_CORES    ?= 4
CI_LAYOUT_JOBS  ?= 3

.PHONY: ci-function ci-layout ci-function-tile ci-function-top

ci:
	$(MAKE) -j5 model check-bench-window ci-function-tile ci-function-top ci-layout

ci-function-tile: final-tile
	$(MAKE) function-tile FUNCTION_TILE_CORES=$(CI_TILE_CORES)

ci-function-top: final-top
	$(MAKE) function-top FUNCTION_TOP_CORES=$(CI_TOP_CORES)

ci-layout: final-top
	$(MAKE) -j$(CI_LAYOUT_JOBS) $(LAYOUT_CHECKS)

# Both function runs at once, outside CI
ci-function:
	$(MAKE) -j2 function-tile function-top

# Scan shift and four-state reset checks
include tools/dft.mk

# Routed netlists against the RTL
include tools/equiv.mk

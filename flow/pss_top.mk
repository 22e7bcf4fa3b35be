# top level: the spine's own logic around eight placed copies of the hardened lane, built with
# LEVEL=pss_top in build/pss_top by the same stage rules as the lane. `make top` runs it from
# any level.
TOP := pss_top
LANE := pss_lane

.PHONY: top top-views bumps power-stubs check-sources top-cts top-route top-finish top-gds top-picture \
        top-layout top-signoff

ifneq ($(LEVEL),$(TOP))

top power-stubs top-layout top-signoff:
	$(MAKE) LEVEL=$(TOP) $@

else

# lane views: the lane's own once it has written them, else an early abstract of its placed
# database, whose timing is an estimate
LANE_BUILD ?= build/$(LANE)
LANE_PLACED := $(LANE_BUILD)/3_4_spares
LANE_VIEWS := $(LANE_BUILD)/views
LANE_EARLY := $(BUILD)/lane
ifneq ($(wildcard $(LANE_VIEWS)/$(LANE).lef),)
LANE_LEF := $(LANE_VIEWS)/$(LANE).lef
LANE_LIB_SLOW := $(LANE_VIEWS)/$(LANE)_ss.lib
LANE_LIB_TYPICAL := $(LANE_VIEWS)/$(LANE)_tt.lib
LANE_LIB_FAST := $(LANE_VIEWS)/$(LANE)_ff.lib
else
LANE_LEF := $(LANE_EARLY)/$(LANE).lef
LANE_LIB_SLOW := $(LANE_EARLY)/$(LANE)_slow.lib
LANE_LIB_TYPICAL := $(LANE_EARLY)/$(LANE)_typical.lib
LANE_LIB_FAST := $(LANE_EARLY)/$(LANE)_fast.lib
endif

# the lane level's settings, for the sessions that open its databases
LANE_ENV = $(shell $(MAKE) -s --no-print-directory LEVEL=$(LANE) BUILD=$(LANE_BUILD) flow-env | sed 's/^export //')

# libraries: the lane's views in place of its banks
FLOW_LIBS_SLOW := $(strip $(call cell_libs,SS) $(LANE_LIB_SLOW))
FLOW_LIBS_FAST := $(strip $(call cell_libs,FF) $(LANE_LIB_FAST))
FLOW_MACRO_LIB := $(LANE_LIB_SLOW)
FLOW_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(LANE_LEF)
export FLOW_SYNTH_BLACKBOXES := $(LANE)
SYNTH_INPUTS := $(LANE_LIB_SLOW)

# floorplan: four lane columns, channels of at most 12 um, a spine as tall as 2.5:1 leaves
export FLOW_LANE_MASTER := $(LANE)
export FLOW_LANE_PIN_LAYER := M5
export FLOW_ASPECT := 2.5
export FLOW_CHANNEL_MAX := 12
export FLOW_MACRO_HALO := 1.08
export FLOW_TAP_CELL := TAPCELL_ASAP7_75t_R
export FLOW_TAP_DISTANCE := 25

# scan: the spine's own chains, 0 to 6 on clk and 7 on ring_clk
export FLOW_SCAN_CHAINS := 8
export FLOW_SCAN_RING_CHAIN := 7
export FLOW_SCAN_MAX_LENGTH := 1000

# placement: signals on M2 to M7, of which only M7 crosses the lanes
export FLOW_ROUTING_LAYERS := M2-M7
export FLOW_PLACE_DENSITY := 0.5

# reports: the cell ceiling, and the planned lane power for the drop estimate at SS (0.63 V)
export FLOW_MAX_CELLS := 30000
export FLOW_LANE_POWER_MW := 25
export FLOW_SLOW_SUPPLY := 0.63

FLOORPLAN_TCL := flow/top_floorplan.tcl
PDN_TCL := flow/top_pdn.tcl
REPORTS_TCL := flow/top_reports.tcl
CHECK_FLOORPLAN_TCL := flow/top_check.tcl
PICTURE_TCL := flow/top_picture.tcl
PLACED_TARGET := place
FLOW_PLACED_STAGE := 3_3_place
STAGE_TCL += $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) flow/power_stubs.tcl flow/bumps.tcl

top: ci-flow picture check-sources

synth: top-views

top-views:
ifeq ($(LANE_LEF),$(LANE_EARLY)/$(LANE).lef)
	$(MAKE) LEVEL=$(LANE) BUILD=$(LANE_BUILD) spares
	@$(STAGE) 0_lane_slow $(LOGS)/0_lane_slow.log \
	  "$(LANE_PLACED).odb flow/common.tcl flow/top_lane_abstract.tcl" "$(LANE_LEF) $(LANE_LIB_SLOW)" \
	  env $(LANE_ENV) ABSTRACT_DB=$(LANE_PLACED).odb ABSTRACT_CORNER=slow ABSTRACT_VIEWS=$(LANE_EARLY) \
	  $(LAYOUT) flow/top_lane_abstract.tcl
	@$(STAGE) 0_lane_typical $(LOGS)/0_lane_typical.log \
	  "$(LANE_PLACED).odb flow/common.tcl flow/top_lane_abstract.tcl" "$(LANE_LIB_TYPICAL)" \
	  env $(LANE_ENV) FLOW_LIBS_TYPICAL="$(call cell_libs,TT) $(MACRO_LIB)" ABSTRACT_DB=$(LANE_PLACED).odb \
	  ABSTRACT_CORNER=typical ABSTRACT_VIEWS=$(LANE_EARLY) $(LAYOUT) flow/top_lane_abstract.tcl
	@$(STAGE) 0_lane_fast $(LOGS)/0_lane_fast.log \
	  "$(LANE_PLACED).odb flow/common.tcl flow/top_lane_abstract.tcl" "$(LANE_LIB_FAST)" \
	  env $(LANE_ENV) ABSTRACT_DB=$(LANE_PLACED).odb ABSTRACT_CORNER=fast ABSTRACT_VIEWS=$(LANE_EARLY) \
	  $(LAYOUT) flow/top_lane_abstract.tcl
else
	@echo "lane views: $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_TYPICAL) $(LANE_LIB_FAST)"
endif

# feed points for signoff, committed: the top's bump list and the lane's stub crossings
bumps: pdn
	cp $(BUILD)/bumps.toml flow/bumps.toml

power-stubs:
	$(MAKE) LEVEL=$(LANE) BUILD=$(LANE_BUILD) pdn
	env LANE_GRID_DB=$(LANE_BUILD)/2_3_pdn.odb LANE_SOURCES_TOML=flow/power_stubs.toml \
	  $(LAYOUT) flow/top_lane_sources.tcl

# the committed feed points must be those of the grids as built
check-sources: pdn
	env LANE_GRID_DB=$(LANE_BUILD)/2_3_pdn.odb LANE_SOURCES_TOML=$(BUILD)/power_stubs.toml \
	  $(LAYOUT) flow/top_lane_sources.tcl > $(LOGS)/check_sources.log
	cmp flow/power_stubs.toml $(BUILD)/power_stubs.toml
	cmp flow/bumps.toml $(BUILD)/bumps.toml

# clock tree, routing, fill and layout of the top; the lane figures of the stage reports come
# from stage_report.tcl, which takes the lanes as its macros
export FLOW_CTS_BUFFERS := 4 8 12f
export FLOW_CTS_OPTIONS ?=
export FLOW_SETUP_MARGIN := 10
export FLOW_HOLD_MARGIN := 10
export FLOW_BANK_MASTER := $(LANE)
export FLOW_LANE_LIB_SLOW := $(LANE_LIB_SLOW)
export FLOW_LANE_LIB_FAST := $(LANE_LIB_FAST)
export FLOW_ROUTING_ADJUSTMENT := 0.25
export FLOW_FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# the layout takes the lane's own GDS, so it stops while the lane has none
LANE_GDS := $(LANE_VIEWS)/$(LANE).gds
export FLOW_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(LANE_GDS)
export FLOW_GDS_EMPTY := $(BANK_MASTER)
TOP_STAGE_TCL = $(STAGE_TCL) flow/stage_report.tcl flow/top_insertion.tcl

top-cts: $(PLACED_TARGET)
	@$(STAGE) 4_cts $(LOGS)/4_cts.log "$(PLACED).odb $(TOP_STAGE_TCL) flow/top_cts.tcl $(FLOW_HOLD_PAD_SDC)" \
	  "$(BUILD)/4_cts.odb $(BUILD)/4_cts.def" $(LAYOUT) flow/top_cts.tcl

top-route: top-cts
	@$(STAGE) 5_route $(LOGS)/5_route.log "$(BUILD)/4_cts.odb $(TOP_STAGE_TCL) flow/top_route.tcl $(FLOW_HOLD_PAD_SDC)" \
	  "$(BUILD)/5_route.odb $(BUILD)/5_route.def" $(LAYOUT) flow/top_route.tcl

top-finish: top-route
	@$(STAGE) 6_finish $(LOGS)/6_finish.log "$(BUILD)/5_route.odb $(TOP_STAGE_TCL) flow/finish.tcl" \
	  "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v" $(LAYOUT) flow/finish.tcl

top-gds: top-finish
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(BUILD)/6_final.def flow/gds.py $(LANE_GDS)" "$(BUILD)/6_final.gds" \
	  $(or $(PYTHON_EXE),python3) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(TOP)

top-picture: top-finish
	@$(STAGE) 7_picture $(LOGS)/7_picture.log "$(BUILD)/6_final.def flow/top_routed_picture.tcl" \
	  "$(REPORTS)/$(TOP)_routed.png" $(PICTURE) flow/top_routed_picture.tcl

top-layout: top-gds top-picture

top-signoff: top-layout
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j $(THREADS)

endif

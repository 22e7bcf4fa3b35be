LEVEL ?= pss_lane
.DEFAULT_GOAL := ci-flow
# GRADE=fast builds the 1.25 GHz grade (0.800 ns) in build/LEVEL_fast, from constraints/fast and
# the patched sources; REVISION=b builds revision B of the 1.125 GHz design in build/LEVEL_revb,
# from the patched sources with spare cells over both levels; REVISION=b1 builds revision B1 by a
# metal-only change on revision B's layouts (b1/b1.mk); REVISION=c builds revision C in
# build/LEVEL_revc from scratch, from revision C's sources (c/c.mk) with spares as revision B's;
# with neither, release 1.0
GRADE ?=
REVISION ?=
ifeq ($(GRADE):$(REVISION),fast:)
BUILD ?= build/$(LEVEL)_fast
SDC_DIR := constraints/fast
else ifeq ($(GRADE):$(REVISION),:b)
BUILD ?= build/$(LEVEL)_revb
SDC_DIR := constraints
else ifeq ($(GRADE):$(REVISION),:b1)
BUILD ?= build/$(LEVEL)_b1
SDC_DIR := constraints
else ifeq ($(GRADE):$(REVISION),:c)
BUILD ?= build/$(LEVEL)_revc
SDC_DIR := constraints
else ifeq ($(GRADE):$(REVISION),:)
BUILD ?= build/$(LEVEL)
SDC_DIR := constraints
else
$(error GRADE is fast or empty and REVISION is b, b1, c or empty, not both set: $(GRADE) $(REVISION))
endif
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
STAGE := flow/stage.sh

include tools/tools.mk

# libraries: the 1.25 GHz grade may also take SLVT, at most 35 % of the cells (check-vt-share)
ifeq ($(GRADE),fast)
VT := LVT RVT SLVT
else
VT := LVT RVT
endif
VT_TAGS := $(patsubst %VT,%,$(VT))
cell_libs = $(foreach vt,$(VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
BANK_MASTER := fakeram7_128x64
MACRO_LIB := $(LIB_DIR)/$(BANK_MASTER).lib
MACRO_LEF := $(LEF_DIR)/$(BANK_MASTER).lef

export FLOW_LEVEL := $(LEVEL)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_LIBS_SLOW := $(strip $(call cell_libs,SS) $(MACRO_LIB))
export FLOW_LIBS_FAST := $(strip $(call cell_libs,FF) $(MACRO_LIB))
export FLOW_MACRO_LIB := $(MACRO_LIB)
export FLOW_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MACRO_LEF)
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL* ICG*
export FLOW_SDC := $(SDC_DIR)/$(LEVEL)_flow.sdc
SDC_FILES := $(wildcard $(SDC_DIR)/$(LEVEL)_*.sdc)

# synthesis
# (the 1.25 GHz grade and revision B read the patched copy that `make eco-src` writes, revision
# B's base layout (REVB_BASE=1) the copy that `make revb-base-src` writes, revision B1 the copy
# that `make b1-src` writes and revision C the one that `make c-src` writes)
REVB_BASE ?=
RTL_ROOT := $(if $(filter fast,$(GRADE))$(filter b,$(REVISION)),build/eco/src/)
ifeq ($(REVISION):$(REVB_BASE),b:1)
RTL_ROOT := build/revb/src/
endif
ifneq ($(filter b1 c,$(REVISION)),)
RTL_ROOT := build/$(REVISION)/src/
endif
RTL := $(if $(wildcard $(RTL_ROOT)designs/$(LEVEL).json), \
  $(filter $(RTL_ROOT)rtl/%,$(shell jq -r '.files[]' $(RTL_ROOT)designs/$(LEVEL).json)), \
  $(sort $(wildcard $(RTL_ROOT)rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_ROOT)rtl/*.sv))))
export FLOW_RTL := $(RTL)
export FLOW_SYNTH_BLACKBOXES ?=
export FLOW_SYNTH_DONT_USE := $(filter-out ICG*,$(FLOW_DONT_USE)) SDF*

ifeq ($(LEVEL),pss_lane)

# floorplan: 320 rows, the height of four banks, and a width for 54 % utilization
export FLOW_CORE_ROWS := 320
export FLOW_UTILIZATION := 54
# the 1.25 GHz grade and revisions B and C keep the released outline whatever their netlist's area:
# the core's width is pinned, and the starting utilization is reported, not aimed at
ifneq ($(GRADE)$(REVISION),)
export FLOW_CORE_WIDTH := 120.96
endif
export FLOW_WIDTH_STEP := 1.728
export FLOW_CORE_MARGIN := 0.108 0.27
export FLOW_BANK_MASTER := $(BANK_MASTER)
export FLOW_MACRO_HALO := 1.08
export FLOW_TAP_CELL := TAPCELL_ASAP7_75t_R
export FLOW_TAP_DISTANCE := 25
export FLOW_PIN_ORDER := flow/$(LEVEL).pins
export FLOW_PIN_LAYER := M5

# scan: chains 0 to 6 on clk, chain 7 on ring_clk
export FLOW_SCAN_CHAINS := 8
export FLOW_SCAN_RING_CHAIN := 7
export FLOW_SCAN_MAX_LENGTH := 1000

# placement
export FLOW_ROUTING_LAYERS := M2-M6
export FLOW_PLACE_DENSITY := 0.60
export FLOW_MAX_UTILIZATION := 70

# spare cells, beside the saturation registers and the bank write registers of each column
export FLOW_SPARE_NEAR := {u_corr\..*total_[iq]_q} {u_corr\..*g_hold\[[0-3]\].*field_q} \
  {u_corr\..*g_hold\[[4-7]\].*field_q}

endif

# stage scripts and the placed database, which another level's settings may replace
FLOORPLAN_TCL ?= flow/floorplan.tcl
PICTURE_TCL ?= flow/picture.tcl
PDN_TCL ?= flow/pdn.tcl
REPORTS_TCL ?= flow/reports.tcl
CHECK_FLOORPLAN_TCL ?= flow/check_floorplan.tcl
SPARES_TCL ?= flow/spares.tcl
PLACED_TARGET ?= spares
export FLOW_PLACED_STAGE ?= 3_4_spares
STAGE_TCL := flow/common.tcl $(SDC_FILES)
SYNTH_NETLIST := $(BUILD)/1_synth.v

-include $(wildcard flow/*.mk eco/*.mk revb/*.mk b1/*.mk c/*.mk tests/busy/*.mk)

PLACED := $(BUILD)/$(FLOW_PLACED_STAGE)

.PHONY: synth floorplan scan-replace pdn place-initial scan-stitch place spares reports picture \
        check-floorplan ci-flow early flow-env clean-level path-classes hold-classes

synth:
	@$(STAGE) 1_synth $(LOGS)/1_synth.log "$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_INPUTS)" \
	  "$(SYNTH_NETLIST)" $(SYNTHESIZE)

floorplan: synth
	@$(STAGE) 2_1_floorplan $(LOGS)/2_1_floorplan.log \
	  "$(SYNTH_NETLIST) $(STAGE_TCL) $(FLOORPLAN_TCL) $(FLOW_PIN_ORDER)" \
	  "$(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_floorplan.def" $(LAYOUT) $(FLOORPLAN_TCL)

scan-replace: floorplan
	@$(STAGE) 2_2_scan_replace $(LOGS)/2_2_scan_replace.log \
	  "$(BUILD)/2_1_floorplan.odb $(STAGE_TCL) flow/scan_replace.tcl" \
	  "$(BUILD)/2_2_scan_replace.odb $(BUILD)/2_2_scan_replace.def" $(LAYOUT) flow/scan_replace.tcl

pdn: scan-replace
	@$(STAGE) 2_3_pdn $(LOGS)/2_3_pdn.log \
	  "$(BUILD)/2_2_scan_replace.odb $(STAGE_TCL) $(PDN_TCL)" \
	  "$(BUILD)/2_3_pdn.odb $(BUILD)/2_3_pdn.def" $(LAYOUT) $(PDN_TCL)

place-initial: pdn
	@$(STAGE) 3_1_place_initial $(LOGS)/3_1_place_initial.log \
	  "$(BUILD)/2_3_pdn.odb $(STAGE_TCL) flow/place.tcl" \
	  "$(BUILD)/3_1_place_initial.odb $(BUILD)/3_1_place_initial.def" \
	  env PLACE_PASS=initial $(LAYOUT) flow/place.tcl

scan-stitch: place-initial
	@$(STAGE) 3_2_scan_stitch $(LOGS)/3_2_scan_stitch.log \
	  "$(BUILD)/3_1_place_initial.odb $(STAGE_TCL) flow/scan_stitch.tcl" \
	  "$(BUILD)/3_2_scan_stitch.odb $(BUILD)/3_2_scan_stitch.def" $(LAYOUT) flow/scan_stitch.tcl

place: scan-stitch
	@$(STAGE) 3_3_place $(LOGS)/3_3_place.log \
	  "$(BUILD)/3_2_scan_stitch.odb $(STAGE_TCL) flow/place.tcl" \
	  "$(BUILD)/3_3_place.odb $(BUILD)/3_3_place.def" \
	  env PLACE_PASS=timing $(LAYOUT) flow/place.tcl

spares: place
	@$(STAGE) 3_4_spares $(LOGS)/3_4_spares.log \
	  "$(BUILD)/3_3_place.odb $(STAGE_TCL) $(SPARES_TCL)" \
	  "$(BUILD)/3_4_spares.odb $(BUILD)/3_4_spares.def $(BUILD)/3_4_spares.v" $(LAYOUT) $(SPARES_TCL)

reports: $(PLACED_TARGET)
	@$(STAGE) 3_5_reports $(LOGS)/3_5_reports.log \
	  "$(PLACED).odb $(STAGE_TCL) $(REPORTS_TCL)" \
	  "$(REPORTS)/3_5_cells.rpt $(REPORTS)/3_5_timing.rpt" $(LAYOUT) $(REPORTS_TCL)

picture: $(PLACED_TARGET)
	@$(STAGE) 3_6_picture $(LOGS)/3_6_picture.log \
	  "$(PLACED).def $(PICTURE_TCL)" "$(REPORTS)/$(LEVEL)_placed.png" $(PICTURE) $(PICTURE_TCL)

check-floorplan: $(PLACED_TARGET)
	@$(STAGE) 3_7_check_floorplan $(LOGS)/3_7_check_floorplan.log \
	  "$(PLACED).odb $(STAGE_TCL) $(CHECK_FLOORPLAN_TCL) $(FLOW_PIN_ORDER)" \
	  "$(REPORTS)/3_7_check_floorplan.rpt" $(LAYOUT) $(CHECK_FLOORPLAN_TCL)
	@cat $(REPORTS)/3_7_check_floorplan.rpt

ci-flow: reports check-floorplan
	$(CHECK_LOGS) $(LOGS)

early: $(PLACED_TARGET)
	signoff run signoff/$(LEVEL).toml --early $(PLACED).def --out build/signoff/$(LEVEL).early -j $(THREADS)

# the settings as shell exports, for an interactive session on a stage's database
flow-env:
	@$(foreach variable,$(sort $(filter FLOW_%,$(.VARIABLES))),echo "export $(variable)='$($(variable))'";)

clean-level:
	rm -rf $(BUILD)

# worst slack of each class of paths of the routed level (6_final), setup at SS and hold at FF,
# on the flow's constraints, in reports/path_classes_CORNER.txt (flow/path_classes.tcl)
path-classes:
	@mkdir -p $(LOGS)
	env CLASSES_CORNER=ss CLASSES_SDC=$(FLOW_SDC) $(LAYOUT) flow/path_classes.tcl > $(LOGS)/path_classes_ss.log
	env CLASSES_CORNER=ff CLASSES_SDC=$(FLOW_SDC) $(LAYOUT) flow/path_classes.tcl > $(LOGS)/path_classes_ff.log
	@cat $(REPORTS)/path_classes_ss.txt $(REPORTS)/path_classes_ff.txt

# hold buffers of the routed level by class of path, at FF; CLASSES_REPORTS and LOGS may point elsewhere
hold-classes:
	@mkdir -p $(LOGS)
	env CLASSES_SDC=$(FLOW_SDC) CLASSES_REPORTS=$(or $(CLASSES_REPORTS),$(REPORTS)) $(LAYOUT) flow/hold_classes.tcl \
	  > $(LOGS)/hold_classes.log
	@cat $(or $(CLASSES_REPORTS),$(REPORTS))/hold_classes.txt

include ci.mk

# clock tree, routing, finishing and hand-off views of the lane

ifeq ($(LEVEL),pss_lane)

# clock tree: LVT buffers, and banks clocked ahead of the registers by the lead through about
# 90 ps of buffer and wire at SS
export FLOW_CTS_BUFFERS := 4 8 12f
export FLOW_BANK_CLOCK_LEAD := 80
export FLOW_BANK_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
export FLOW_BANK_CLOCK_DELAY := 90
# Revision C: each bank's own clock gate takes the buffer's place, sized up to drive the macro's
# pin. It is slower than the buffer, so the tap is taken that much earlier, at the root, which
# leaves the banks little lead and their inputs to hold repair.
export FLOW_BANK_CLOCK_GATE := ICGx4_ASAP7_75t_R
ifeq ($(REVISION),c)
export FLOW_BANK_CLOCK_DELAY := 150
endif
export FLOW_SETUP_MARGIN := 10
export FLOW_HOLD_MARGIN := 10

# routing, fill and layout
export FLOW_ROUTING_ADJUSTMENT := 0.25
export FLOW_FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export FLOW_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export FLOW_GDS_EMPTY := $(BANK_MASTER)

endif

CTS_TCL ?= flow/cts.tcl
ROUTE_TCL ?= flow/route.tcl
FINISH_TCL ?= flow/finish.tcl
PYTHON_EXE ?= python3
FINAL := $(BUILD)/6_final
VIEWS := $(BUILD)/views
VIEWS_SOURCE ?= 6_final
export FLOW_LIBS_TYPICAL := $(strip $(call cell_libs,TT) $(MACRO_LIB))
export FLOW_VIEWS_SDC := $(SDC_DIR)/$(LEVEL)_views.sdc

.PHONY: cts route finish views gds signoff-lane routed-picture

cts: $(PLACED_TARGET)
	@$(STAGE) 4_cts $(LOGS)/4_cts.log \
	  "$(PLACED).odb $(STAGE_TCL) flow/stage_report.tcl $(CTS_TCL)" \
	  "$(BUILD)/4_cts.odb $(BUILD)/4_cts.def" $(LAYOUT) $(CTS_TCL)

route: cts
	@$(STAGE) 5_route $(LOGS)/5_route.log \
	  "$(BUILD)/4_cts.odb $(STAGE_TCL) flow/stage_report.tcl $(ROUTE_TCL)" \
	  "$(BUILD)/5_route.odb $(BUILD)/5_route.def" $(LAYOUT) $(ROUTE_TCL)

finish: route
	@$(STAGE) 6_finish $(LOGS)/6_finish.log \
	  "$(BUILD)/5_route.odb $(STAGE_TCL) flow/stage_report.tcl $(FINISH_TCL)" \
	  "$(FINAL).odb $(FINAL).def $(FINAL).v" $(LAYOUT) $(FINISH_TCL)

# views of the finished lane, or of an earlier stage with VIEWS_SOURCE=4_cts; each corner in a
# session of its own
VIEWS_SPEF = $(if $(filter 4_%,$(VIEWS_SOURCE)),,$(VIEWS)/$(LEVEL)_$(1).spef)
VIEWS_INPUTS := $(BUILD)/$(VIEWS_SOURCE).odb flow/common.tcl flow/views.tcl $(SDC_FILES)

views: $(if $(filter 4_%,$(VIEWS_SOURCE)),cts,finish)
	@$(STAGE) 7_views_ss $(LOGS)/7_views_ss.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_ss.lib $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v $(call VIEWS_SPEF,ss)" \
	  env VIEWS_CORNER=ss VIEWS_SOURCE=$(VIEWS_SOURCE) $(LAYOUT) flow/views.tcl
	@$(STAGE) 7_views_tt $(LOGS)/7_views_tt.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_tt.lib $(call VIEWS_SPEF,tt)" \
	  env VIEWS_CORNER=tt VIEWS_SOURCE=$(VIEWS_SOURCE) $(LAYOUT) flow/views.tcl
	@$(STAGE) 7_views_ff $(LOGS)/7_views_ff.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_ff.lib $(call VIEWS_SPEF,ff)" \
	  env VIEWS_CORNER=ff VIEWS_SOURCE=$(VIEWS_SOURCE) $(LAYOUT) flow/views.tcl

gds: finish
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(FINAL).def flow/gds.py" "$(VIEWS)/$(LEVEL).gds" \
	  $(PYTHON_EXE) flow/gds.py $(FINAL).def $(VIEWS)/$(LEVEL).gds $(LEVEL)

signoff-lane: views gds
	signoff run signoff/$(LEVEL).toml --out build/signoff/$(LEVEL) -j $(THREADS)

routed-picture: finish
	@$(STAGE) 6_picture $(LOGS)/6_picture.log "$(FINAL).def flow/routed_picture.tcl" \
	  "$(REPORTS)/$(LEVEL)_routed.png" $(PICTURE) flow/routed_picture.tcl

include checks.mk

# sign-off of the whole design from its sources: both levels to GDS, the sign-off command whole on
# each, then the own checks; the summary is build/signoff/summary.txt. SIGNOFF_RELEASE=1 applies
# the release bars in every whole run (an open item fails, and each run compares its figures with
# runs/signoff.csv instead of writing it), so one clean run is also the release runs
SIGNOFF_JOBS ?= 8
SIGNOFF_RELEASE ?= 0

.PHONY: signoff

signoff:
	scripts/make_signoff.sh $(SIGNOFF_JOBS) $(THREADS) $(SIGNOFF_RELEASE)

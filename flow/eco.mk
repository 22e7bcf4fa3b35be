# The late change on the frozen layout: the patched lane RTL synthesized anew, its changed cones
# patched into the frozen routed lane in build/pss_lane_eco, and the frozen top's layout assembled
# with that lane's views in build/pss_top_eco. The frozen builds are only read.
ECO_LANE_BUILD := build/pss_lane_eco
ECO_TOP_BUILD := build/pss_top_eco
ECO_FROZEN_LANE := build/pss_lane/6_final
ECO_FROZEN_TOP := build/pss_top/6_final

# the patched lane sources, as the copied design description names them
ECO_LANE_RTL = $$(jq -r '[.files[] | select(startswith("$(ECO_SRC)/rtl/"))] | join(" ")' $(ECO_SRC)/designs/pss_lane.json)
ECO_LANE_MAKE = $(MAKE) --no-print-directory LEVEL=pss_lane BUILD=$(ECO_LANE_BUILD)
ECO_TOP_MAKE = $(MAKE) --no-print-directory LEVEL=pss_top BUILD=$(ECO_TOP_BUILD) LANE_BUILD=$(ECO_LANE_BUILD)

.PHONY: eco-synth eco-lane eco-top eco-lane-stages eco-top-stages

eco-synth: eco-src
	@$(ECO_LANE_MAKE) RTL="$(ECO_LANE_RTL)" synth

eco-lane: eco-synth
	@$(ECO_LANE_MAKE) eco-lane-stages

eco-top: eco-lane
	@$(ECO_TOP_MAKE) eco-top-stages

# the lane: the copy of the changed cones, routing and fill in one stage, then views and GDS as
# the frozen lane has them
ifeq ($(LEVEL) $(BUILD),pss_lane $(ECO_LANE_BUILD))

export FLOW_ECO_START := $(ECO_FROZEN_LANE).odb
export FLOW_ECO_NETLIST := $(BUILD)/1_synth.v
export FLOW_ECO_SOURCES := u_regs.part_shift_q
export FLOW_ECO_SPARES := spare_*
export FLOW_ECO_SPARE_REACH := 15
ECO_TCL := flow/eco.tcl flow/eco_cones.tcl flow/eco_report.tcl

eco-lane-stages:
	@$(STAGE) 6_eco $(LOGS)/6_eco.log \
	  "$(ECO_FROZEN_LANE).odb $(ECO_FROZEN_LANE).def $(ECO_FROZEN_LANE).spef $(FLOW_ECO_NETLIST) \
	  $(STAGE_TCL) flow/stage_report.tcl $(ECO_TCL)" \
	  "$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(REPORTS)/eco.rpt" $(LAYOUT) flow/eco.tcl
	@$(STAGE) 6_eco_check $(LOGS)/6_eco_check.log "$(REPORTS)/eco.rpt flow/eco_check.tcl" \
	  "$(REPORTS)/eco_check.txt" tclsh flow/eco_check.tcl $(REPORTS)/eco.rpt $(REPORTS)/eco_check.txt
	@$(STAGE) 7_views_ss $(LOGS)/7_views_ss.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_ss.lib $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL)_ss.spef" \
	  env VIEWS_CORNER=ss VIEWS_SOURCE=6_final $(LAYOUT) flow/views.tcl
	@$(STAGE) 7_views_tt $(LOGS)/7_views_tt.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_tt.lib $(VIEWS)/$(LEVEL)_tt.spef" \
	  env VIEWS_CORNER=tt VIEWS_SOURCE=6_final $(LAYOUT) flow/views.tcl
	@$(STAGE) 7_views_ff $(LOGS)/7_views_ff.log "$(VIEWS_INPUTS)" \
	  "$(VIEWS)/$(LEVEL)_ff.lib $(VIEWS)/$(LEVEL)_ff.spef" \
	  env VIEWS_CORNER=ff VIEWS_SOURCE=6_final $(LAYOUT) flow/views.tcl
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(FINAL).def flow/gds.py" "$(VIEWS)/$(LEVEL).gds" \
	  $(PYTHON_EXE) flow/gds.py $(FINAL).def $(VIEWS)/$(LEVEL).gds $(LEVEL)

endif

# The top: the frozen layout as it stands, with the ECO lane's views in all eight places. That
# holds only while the lane's abstract is the frozen one, which the first step compares.
ifeq ($(LEVEL) $(BUILD),pss_top $(ECO_TOP_BUILD))

ECO_FROZEN_LANE_LEF = $(dir $(ECO_FROZEN_LANE))views/$(LANE).lef
ECO_TOP_FILES := $(ECO_FROZEN_TOP).def $(ECO_FROZEN_TOP).v $(ECO_FROZEN_TOP).spef $(dir $(ECO_FROZEN_TOP))1_synth.v

eco-top-stages:
	@$(STAGE) 6_eco_lane_abstract $(LOGS)/6_eco_lane_abstract.log "$(ECO_FROZEN_LANE_LEF) $(LANE_LEF)" "" \
	  cmp $(ECO_FROZEN_LANE_LEF) $(LANE_LEF)
	@$(STAGE) 6_eco_copy $(LOGS)/6_eco_copy.log "$(ECO_TOP_FILES)" \
	  "$(addprefix $(BUILD)/,$(notdir $(ECO_TOP_FILES)))" cp $(ECO_TOP_FILES) $(BUILD)/
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(BUILD)/6_final.def flow/gds.py $(LANE_LEF) $(LANE_GDS)" \
	  "$(BUILD)/6_final.gds" $(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(LEVEL)

endif

# a picture of the routed ECO lane, as of the frozen lane
.PHONY: eco-picture

eco-picture: eco-lane
	@$(ECO_LANE_MAKE) eco-picture-stage

ifeq ($(LEVEL) $(BUILD),pss_lane $(ECO_LANE_BUILD))
eco-picture-stage:
	@$(STAGE) 6_picture $(LOGS)/6_picture.log "$(FINAL).def flow/routed_picture.tcl" \
	  "$(REPORTS)/$(LEVEL)_routed.png" $(PICTURE) flow/routed_picture.tcl
endif

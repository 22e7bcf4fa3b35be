# Revision B1: a metal-only change on revision B's routed lane and top, in build/pss_lane_b1 and
# build/pss_top_b1. Each level is revision B's final database with the change made from its spare
# cells by flow/b1_eco.tcl, and its synthesis (files.synth of its sign-off) is of B1's sources.
# Revision B's builds are only read.
B1_LANE_BUILD := build/pss_lane_b1
B1_TOP_BUILD := build/pss_top_b1
B1_LANE_MAKE = $(MAKE) --no-print-directory REVISION=b1 LEVEL=pss_lane BUILD=$(B1_LANE_BUILD)
B1_TOP_MAKE = $(MAKE) --no-print-directory REVISION=b1 LEVEL=pss_top BUILD=$(B1_TOP_BUILD) \
  LANE_BUILD=$(B1_LANE_BUILD)

.PHONY: b1-lane b1-top b1-stages

# the lane to GDS and views; the top then places it in all eight places
b1-lane: b1-src revb-lane
	@$(B1_LANE_MAKE) synth b1-stages

b1-top: b1-lane revb-top
	@$(B1_TOP_MAKE) synth b1-stages

ifeq ($(REVISION),b1)

export FLOW_ECO_START := build/$(LEVEL)_revb/6_final
B1_ECO_TCL := flow/b1_eco.tcl flow/spare_eco.tcl
B1_ECO_OUTPUTS = $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(REPORTS)/b1_eco.rpt $(REPORTS)/b1_change.txt \
  $(REPORTS)/spares_taken.txt

ifeq ($(LEVEL),pss_lane)
b1-stages:
	@$(STAGE) 6_b1_eco $(LOGS)/6_b1_eco.log "$(FLOW_ECO_START).odb $(STAGE_TCL) $(B1_ECO_TCL)" \
	  "$(B1_ECO_OUTPUTS)" $(LAYOUT) flow/b1_eco.tcl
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

ifeq ($(LEVEL),pss_top)
# revision B's top already took spares for the mend of STATUS busy
export FLOW_ECO_TAKEN := build/pss_top_revb/reports/spares_taken.txt
# inputs on ring_clk under 18 ps of hold at FF here are padded, since the flat reference is 10 to
# 11 ps earlier, which leaves them 8 ps timed flat
export FLOW_RING_HOLD_MARGIN := 18
b1-stages:
	@$(STAGE) 6_b1_eco $(LOGS)/6_b1_eco.log "$(FLOW_ECO_START).odb $(FLOW_ECO_TAKEN) $(STAGE_TCL) $(B1_ECO_TCL)" \
	  "$(B1_ECO_OUTPUTS)" $(LAYOUT) flow/b1_eco.tcl
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(FINAL).def flow/gds.py $(LANE_LEF) $(LANE_GDS)" \
	  "$(FINAL).gds" $(PYTHON_EXE) flow/gds.py $(FINAL).def $(FINAL).gds $(LEVEL)
endif

endif

# the setup and hold slack of every path through a cell that the change took, at SS and at FF,
# in the level's reports folder (flow/b1_report.tcl)
.PHONY: b1-report b1-report-level

b1-report:
	@$(B1_LANE_MAKE) b1-report-level
	@$(B1_TOP_MAKE) b1-report-level

b1-report-level:
	@$(STAGE) 8_b1_paths_ss $(LOGS)/8_b1_paths_ss.log "$(FINAL).odb $(FINAL).spef $(REPORTS)/b1_change.txt \
	  flow/common.tcl flow/b1_report.tcl $(FLOW_SDC)" "$(REPORTS)/b1_paths_ss.txt" \
	  env REPORT_CORNER=ss $(LAYOUT) flow/b1_report.tcl
	@$(STAGE) 8_b1_paths_ff $(LOGS)/8_b1_paths_ff.log "$(FINAL).odb $(FINAL).spef $(REPORTS)/b1_change.txt \
	  flow/common.tcl flow/b1_report.tcl $(FLOW_SDC)" "$(REPORTS)/b1_paths_ff.txt" \
	  env REPORT_CORNER=ff $(LAYOUT) flow/b1_report.tcl
	@cat $(REPORTS)/b1_paths_ss.txt $(REPORTS)/b1_paths_ff.txt

# every own check on revision B1, in build/checks_b1: the same checks as revision B's on the B1
# builds and sources, and the spare check in its B1 mode
B1_CHECKS := build/checks_b1
B1_CHECK_ARGS = CHECKS=$(B1_CHECKS) CHECK_LANE_BUILD=$(B1_LANE_BUILD) CHECK_TOP_BUILD=$(B1_TOP_BUILD) \
  XCHECK_LIST=$(B1_CHECKS)/pss_xcheck_tb.f \
  GATE_WORKLOAD_SOURCES="$(addprefix $(B1_SRC)/,rtl/pss_pkg.sv rtl/pss_replica_pkg.sv model/pss_model_pkg.sv \
    tb/pss_tb_pkg.sv tb/pss_lane_tb.sv)"

.PHONY: own-checks-b1

own-checks-b1: b1-src
	@mkdir -p $(B1_CHECKS)
	@sed -E 's#^(rtl|tb|model)/#$(B1_SRC)/\1/#' tb/pss_xcheck_tb.f > $(B1_CHECKS)/pss_xcheck_tb.f
	@failed=0; \
	$(MAKE) --no-print-directory REVISION=b1 $(B1_CHECK_ARGS) own-checks || failed=1; \
	$(MAKE) --no-print-directory REVISION=b1 $(B1_CHECK_ARGS) check-spares-b1 || failed=1; \
	exit $$failed

# pictures of both routed levels of B1 from their GDS, signal metals shown and the taken spares
# framed, in each level's reports folder
.PHONY: b1-pictures b1-picture-level

b1-pictures:
	@$(B1_LANE_MAKE) b1-picture-level PICTURE_GDS=$(B1_LANE_BUILD)/views/pss_lane.gds PICTURE_WIDTH=700 \
	  PICTURE_LAYERS="20 30 40 50 60" PICTURE_FRAME=2
	@$(B1_TOP_MAKE) b1-picture-level PICTURE_GDS=$(B1_TOP_BUILD)/6_final.gds PICTURE_WIDTH=1000 \
	  PICTURE_LAYERS="20 30 40 50 60 70" PICTURE_FRAME=4

b1-picture-level:
	@$(STAGE) 8_b1_picture $(LOGS)/8_b1_picture.log \
	  "$(PICTURE_GDS) $(FINAL).def $(REPORTS)/b1_change.txt scripts/used_spares_picture.py" \
	  "$(REPORTS)/$(LEVEL)_b1_routed.png" $(PYTHON_EXE) scripts/used_spares_picture.py $(PICTURE_GDS) $(FINAL).def \
	  $(REPORTS)/b1_change.txt $(REPORTS)/$(LEVEL)_b1_routed.png $(addprefix --lef ,$(FLOW_LEFS)) \
	  --width $(PICTURE_WIDTH) --layers $(PICTURE_LAYERS) --frame $(PICTURE_FRAME)

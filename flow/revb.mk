# Revision B of the 1.125 GHz design: the released function (the frozen RTL with the late change,
# build/eco/src), synthesized and laid out from scratch on the released outlines and pins, with
# spare cells over both levels, in build/pss_lane_revb and build/pss_top_revb. The top places
# revision B's lane views. Release 1.0's builds are only read (the top's supply feeds).
REVB_LANE_BUILD := build/pss_lane_revb
REVB_TOP_BUILD := build/pss_top_revb
REVB_LANE_MAKE = $(MAKE) --no-print-directory REVISION=b LEVEL=pss_lane BUILD=$(REVB_LANE_BUILD)
REVB_TOP_MAKE = $(MAKE) --no-print-directory REVISION=b LEVEL=pss_top BUILD=$(REVB_TOP_BUILD) \
  LANE_BUILD=$(REVB_LANE_BUILD)

ifneq ($(filter b b1 c,$(REVISION)),)

# spare cells: the same cluster at every site of the level's grids, gates and a tie kept from
# repair at once, flops built into the clock tree first (flow/spare_grid.tcl); revision C changes
# the cluster's mix (flow/revc.mk)
SPARES_TCL := flow/spare_grid.tcl
export FLOW_SPARE_TIE := TIELOx1_ASAP7_75t_R
export FLOW_SPARE_FLOP := SDFHx1_ASAP7_75t_R
export FLOW_SPARE_FLOPS := 2
export FLOW_SPARE_KINDS := INVx1_ASAP7_75t_R:2 INVx2_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2 \
  BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:1 \
  OR2x2_ASAP7_75t_R:1 AND3x1_ASAP7_75t_R:1 OR3x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 \
  OAI21x1_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO221x1_ASAP7_75t_R:1 \
  AO32x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:2 XOR2x2_ASAP7_75t_R:1 XNOR2x2_ASAP7_75t_R:1
export FLOW_SPARE_SHARE := 2
export FLOW_SPARE_PATTERN := spare_*

# hold repair at its causes (runs/r15): the flops behind one clock gate are chained together, and
# repair pads only the ends that miss its margin
export FLOW_SCAN_ORDER := gate
export FLOW_HOLD_MISSED_ONLY := 1

ifeq ($(LEVEL),pss_lane)
# five columns over the 85.3 um between the bank columns, four rows from the pin edge to the far
# edge of the core
export FLOW_SPARE_GRID := {26.46 4.05 17.064 26.19 5 4 0}
export FLOW_SPARE_RING_REACH := 26
export FLOW_SPARE_BOUND := 26
export FLOW_SPARE_RING_BOUND := 30
TRIAL_CLK_FIRST := res_vld_q
TRIAL_CLK_SECOND := res_sop_q
TRIAL_RING_SOURCE := ^u_regs\.ring_out_q\[9\]
endif

ifeq ($(LEVEL),pss_top)
# The spine has two rows of sites, each 4.3 um inside a lane row's pin edge, with the columns
# interleaved at a sixth of the lane pitch, so that a column runs up the middle of every channel,
# and both rows at its east and west ends, beside the ports. The channels between lanes have two
# more sites each.
export FLOW_SPARE_GRID := {16.668 91.5 22.176 25.5 23 2 1} {4.0 91.5 513.0 25.5 2 2 0} \
  {127.548 142.5 133.056 51 3 2 0} {127.548 15.0 133.056 51 3 2 0}
export FLOW_SPARE_RING_REACH := 40
export FLOW_SPARE_BOUND := 30
export FLOW_SPARE_RING_BOUND := 44
TRIAL_CLK_FIRST := ^u_collect0\.sum_vld_q
TRIAL_CLK_SECOND := ^u_collect0\.pick_vld_q
TRIAL_RING_SOURCE := ^u_ring_spine\.to_lane_q\[229\]
# the collectors' capture and carry registers, which feed each other with no logic between,
# share their clock down to one leaf net
export FLOW_CTS_PAIRED_GATES := u_capture_gate u_carry_gate
PLACED_TARGET := spares
FLOW_PLACED_STAGE := 3_4_spares
top-cts: spares
endif

endif

.PHONY: revb-synth revb-lane-placed revb-lane revb-top revb-lane-early

revb-synth: eco-src
	@$(REVB_LANE_MAKE) synth

# the lane through placement with its spares, reports and floorplan check
revb-lane-placed: revb-synth
	@$(REVB_LANE_MAKE) reports check-floorplan

# the lane to GDS with its views and picture
revb-lane: revb-lane-placed
	@$(REVB_LANE_MAKE) views gds routed-picture

# The top with revision B's lane views in all eight places: the base layout of the spine as
# released (build/pss_top_revb_base, from the copy that `make revb-base-src` writes), then the mend
# of STATUS busy on it as a metal-only change from the spine's spares (flow/busy_eco.tcl), whose
# synthesis (files.synth of its sign-off) is of revision B's sources
REVB_BASE_TOP_BUILD := build/pss_top_revb_base
REVB_BASE_TOP_MAKE = $(MAKE) --no-print-directory REVISION=b REVB_BASE=1 LEVEL=pss_top \
  BUILD=$(REVB_BASE_TOP_BUILD) LANE_BUILD=$(REVB_LANE_BUILD)

.PHONY: revb-base-top revb-busy-stages

revb-base-top: revb-lane revb-base-src
	@$(REVB_BASE_TOP_MAKE) top-layout check-floorplan check-sources

revb-top: revb-base-top
	@$(REVB_TOP_MAKE) synth revb-busy-stages

ifeq ($(REVISION) $(LEVEL) $(BUILD),b pss_top $(REVB_TOP_BUILD))
export FLOW_ECO_START := $(REVB_BASE_TOP_BUILD)/6_final
BUSY_ECO_TCL := flow/busy_eco.tcl flow/spare_eco.tcl
revb-busy-stages:
	@$(STAGE) 6_busy_eco $(LOGS)/6_busy_eco.log "$(FLOW_ECO_START).odb $(STAGE_TCL) $(BUSY_ECO_TCL)" \
	  "$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef $(REPORTS)/busy_eco.rpt $(REPORTS)/busy_change.txt \
	  $(REPORTS)/spares_taken.txt" \
	  $(LAYOUT) flow/busy_eco.tcl
	@$(STAGE) 7_gds $(LOGS)/7_gds.log "$(FINAL).def flow/gds.py $(LANE_LEF) $(LANE_GDS)" \
	  "$(FINAL).gds" $(PYTHON_EXE) flow/gds.py $(FINAL).def $(FINAL).gds $(LEVEL)
endif

# the lane's constraints and taps before routing, for CI
revb-lane-early: revb-lane-placed
	signoff run signoff/pss_lane_revb.toml --early $(REVB_LANE_BUILD)/3_4_spares.def \
	  --out build/signoff/pss_lane_revb.early -j $(THREADS)

# the setup and hold slack of every path through a cell that the mend of STATUS busy took, at SS
# and at FF, in the top's reports folder (flow/b1_report.tcl)
.PHONY: revb-busy-report revb-busy-report-level

revb-busy-report:
	@$(REVB_TOP_MAKE) revb-busy-report-level

revb-busy-report-level:
	@$(STAGE) 8_busy_paths_ss $(LOGS)/8_busy_paths_ss.log "$(FINAL).odb $(FINAL).spef $(REPORTS)/busy_change.txt \
	  flow/common.tcl flow/b1_report.tcl $(FLOW_SDC)" "$(REPORTS)/busy_paths_ss.txt" \
	  env REPORT_CORNER=ss REPORT_CHANGE=busy $(LAYOUT) flow/b1_report.tcl
	@$(STAGE) 8_busy_paths_ff $(LOGS)/8_busy_paths_ff.log "$(FINAL).odb $(FINAL).spef $(REPORTS)/busy_change.txt \
	  flow/common.tcl flow/b1_report.tcl $(FLOW_SDC)" "$(REPORTS)/busy_paths_ff.txt" \
	  env REPORT_CORNER=ff REPORT_CHANGE=busy $(LAYOUT) flow/b1_report.tcl
	@cat $(REPORTS)/busy_paths_ss.txt $(REPORTS)/busy_paths_ff.txt

# a picture of revision B's routed top from its GDS, signal metals shown and the spares that the
# mend of STATUS busy took framed, in its reports folder
.PHONY: revb-busy-picture revb-busy-picture-level

revb-busy-picture:
	@$(REVB_TOP_MAKE) revb-busy-picture-level

revb-busy-picture-level:
	@$(STAGE) 8_busy_picture $(LOGS)/8_busy_picture.log \
	  "$(FINAL).gds $(FINAL).def $(REPORTS)/busy_change.txt scripts/used_spares_picture.py" \
	  "$(REPORTS)/$(LEVEL)_busy_routed.png" $(PYTHON_EXE) scripts/used_spares_picture.py $(FINAL).gds $(FINAL).def \
	  $(REPORTS)/busy_change.txt $(REPORTS)/$(LEVEL)_busy_routed.png $(addprefix --lef ,$(FLOW_LEFS)) \
	  --width 1000 --layers 20 30 40 50 60 70 --frame 4

# every own check on revision B, in build/checks_revb: the same checks as release 1.0's on the
# revision B builds and the patched sources, and the spare check
REVB_CHECKS := build/checks_revb
REVB_CHECK_ARGS = CHECKS=$(REVB_CHECKS) CHECK_LANE_BUILD=$(REVB_LANE_BUILD) CHECK_TOP_BUILD=$(REVB_TOP_BUILD) \
  SPARES_TOP_CHANGE=$(REVB_TOP_BUILD)/reports/spares_taken.txt \
  XCHECK_LIST=$(REVB_CHECKS)/pss_xcheck_tb.f \
  GATE_WORKLOAD_SOURCES="$(addprefix $(ECO_SRC)/,rtl/pss_pkg.sv rtl/pss_replica_pkg.sv model/pss_model_pkg.sv \
    tb/pss_tb_pkg.sv tb/pss_lane_tb.sv)"

.PHONY: own-checks-revb

own-checks-revb: eco-src
	@mkdir -p $(REVB_CHECKS)
	@sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' tb/pss_xcheck_tb.f > $(REVB_CHECKS)/pss_xcheck_tb.f
	@failed=0; \
	$(MAKE) --no-print-directory REVISION=b $(REVB_CHECK_ARGS) own-checks || failed=1; \
	$(MAKE) --no-print-directory REVISION=b $(REVB_CHECK_ARGS) check-spares || failed=1; \
	exit $$failed

# The trial of the spare plan: a metal-only change on a copy of each routed level, in
# build/revb_trial, that takes a gate, a flop on each clock and a hold buffer from the spares.
# Its sign-off keeps base layers, clock tree, pins, pin order and outline against revision B.
REVB_TRIAL := build/revb_trial

.PHONY: spare-trial revb-trial

spare-trial:
	@mkdir -p $(REVB_TRIAL)/$(LEVEL)
	env TRIAL_DB=$(BUILD)/6_final.odb TRIAL_SPEF=$(BUILD)/6_final.spef TRIAL_OUT=$(REVB_TRIAL)/$(LEVEL) \
	  TRIAL_CLK_FIRST='$(TRIAL_CLK_FIRST)' TRIAL_CLK_SECOND='$(TRIAL_CLK_SECOND)' \
	  TRIAL_RING_SOURCE='$(TRIAL_RING_SOURCE)' $(LAYOUT) flow/spare_trial.tcl > $(REVB_TRIAL)/$(LEVEL)/trial.log 2>&1
	$(or $(PYTHON_EXE),python3) flow/gds.py $(REVB_TRIAL)/$(LEVEL)/6_final.def $(REVB_TRIAL)/$(LEVEL)/6_final.gds \
	  $(LEVEL) >> $(REVB_TRIAL)/$(LEVEL)/trial.log 2>&1
	@cat $(REVB_TRIAL)/$(LEVEL)/trial.rpt

revb-trial:
	@$(REVB_LANE_MAKE) spare-trial
	@$(REVB_TOP_MAKE) spare-trial
	signoff run signoff/trial/pss_lane_revb_trial.toml --only frozen,routing \
	  --out build/signoff/pss_lane_revb_trial -j $(THREADS)
	signoff run signoff/trial/pss_top_revb_trial.toml --only frozen,routing \
	  --out build/signoff/pss_top_revb_trial -j $(THREADS)

# maps of the spares of each routed level, in its reports folder (scripts/spare_map.py)
.PHONY: spare-map revb-spare-maps

spare-map:
	$(or $(PYTHON_EXE),python3) scripts/spare_map.py $(BUILD)/6_final.def $(REPORTS)/$(LEVEL)_spares.png \
	  $(foreach lef,$(FLOW_LEFS),--lef $(lef)) --width $(if $(filter pss_top,$(LEVEL)),1200,600)

revb-spare-maps:
	@$(REVB_LANE_MAKE) spare-map
	@$(REVB_TOP_MAKE) spare-map

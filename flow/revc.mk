# Revision C: revision B1's function as RTL with its power changes (build/c/src), synthesized and
# laid out from scratch on revision B's outlines, pins and port budgets, in build/pss_lane_revc and
# build/pss_top_revc. The top places revision C's lane views. Earlier builds are only read.
REVC_LANE_BUILD := build/pss_lane_revc
REVC_TOP_BUILD := build/pss_top_revc
REVC_LANE_MAKE = $(MAKE) --no-print-directory REVISION=c LEVEL=pss_lane BUILD=$(REVC_LANE_BUILD)
REVC_TOP_MAKE = $(MAKE) --no-print-directory REVISION=c LEVEL=pss_top BUILD=$(REVC_TOP_BUILD) \
  LANE_BUILD=$(REVC_LANE_BUILD)

ifeq ($(REVISION),c)

# Spares on revision B's grids (flow/revb.mk), with the mix corrected by what revision B1 took:
# two AO32 and two AND3 a cluster, a BUFx8 beside the BUFx4 in the top's clusters and three pairs
# of ring_clk flops in the lane.
REVC_SPARE_KINDS := INVx1_ASAP7_75t_R:2 INVx2_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2 \
  BUFx4_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:1 \
  OR2x2_ASAP7_75t_R:1 AND3x1_ASAP7_75t_R:2 OR3x1_ASAP7_75t_R:1 AOI21x1_ASAP7_75t_R:1 \
  OAI21x1_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 AO221x1_ASAP7_75t_R:1 \
  AO32x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:2 XOR2x2_ASAP7_75t_R:1 XNOR2x2_ASAP7_75t_R:1

ifeq ($(LEVEL),pss_lane)
export FLOW_SPARE_KINDS := $(REVC_SPARE_KINDS)
export FLOW_SPARE_RING_PAIRS := 3
endif

ifeq ($(LEVEL),pss_top)
export FLOW_SPARE_KINDS := $(subst BUFx4_ASAP7_75t_R:1,BUFx4_ASAP7_75t_R:1 BUFx8_ASAP7_75t_R:1,$(REVC_SPARE_KINDS))
# Timed flat, C's lanes put the spine's result capture and port registers nearer hold at FF than the
# top's views show (run r24), so the top's repair gives those registers more hold uncertainty
export FLOW_HOLD_PAD_SDC := constraints/revc_top_hold.sdc
endif

endif

.PHONY: revc-synth revc-lane-placed revc-lane revc-top revc-lane-early revc-lane-spares revc-spare-maps

revc-synth: c-src
	@$(REVC_LANE_MAKE) synth

# the lane through placement with its spares, reports and floorplan check
revc-lane-placed: revc-synth
	@$(REVC_LANE_MAKE) reports check-floorplan

# the lane to GDS with its views and picture
revc-lane: revc-lane-placed
	@$(REVC_LANE_MAKE) views gds routed-picture

# the top with revision C's lane views in all eight places
revc-top: revc-lane
	@$(REVC_TOP_MAKE) top-layout check-floorplan check-sources

# the lane's constraints and taps before routing
revc-lane-early: revc-lane-placed
	signoff run signoff/pss_lane_revc.toml --early $(REVC_LANE_BUILD)/3_4_spares.def \
	  --out build/signoff/pss_lane_revc.early -j $(THREADS)

# the spare check on the placed lane, where the spare flops are not yet marked do-not-touch
revc-lane-spares: revc-lane-placed
	@$(MAKE) --no-print-directory REVISION=c LEVEL=pss_lane CHECKS=$(REVC_CHECKS)/placed \
	  SPARES_LANE_DB=$(REVC_LANE_BUILD)/3_4_spares.odb SPARES_PLACED=1 $(REVC_CHECKS)/placed/spares/pss_lane/spares.rpt
	@cat $(REVC_CHECKS)/placed/spares/pss_lane/spares.rpt
	@grep -q '^PASS' $(REVC_CHECKS)/placed/spares/pss_lane/spares-pss_lane.txt

revc-spare-maps:
	@$(REVC_LANE_MAKE) spare-map
	@$(REVC_TOP_MAKE) spare-map

# every own check of revision B on revision C's builds and sources, in build/checks_revc, with the
# spare check on C's mix and the muted lane's power
REVC_CHECKS := build/checks_revc
LANE_WORKLOAD_FILES := rtl/pss_pkg.sv rtl/pss_replica_pkg.sv model/pss_model_pkg.sv tb/pss_tb_pkg.sv tb/pss_lane_tb.sv
REVC_CHECK_ARGS = CHECKS=$(REVC_CHECKS) CHECK_LANE_BUILD=$(REVC_LANE_BUILD) CHECK_TOP_BUILD=$(REVC_TOP_BUILD) \
  XCHECK_LIST=$(REVC_CHECKS)/pss_xcheck_tb.f GATE_WORKLOAD_SOURCES="$(addprefix $(C_SRC)/,$(LANE_WORKLOAD_FILES))"

.PHONY: own-checks-revc

own-checks-revc: c-src
	@mkdir -p $(REVC_CHECKS)
	@sed -E 's#^(rtl|tb|model)/#$(C_SRC)/\1/#' $(C_SRC)/tb/pss_xcheck_tb.f > $(REVC_CHECKS)/pss_xcheck_tb.f
	@failed=0; \
	$(MAKE) --no-print-directory REVISION=c $(REVC_CHECK_ARGS) own-checks || failed=1; \
	$(MAKE) --no-print-directory REVISION=c $(REVC_CHECK_ARGS) check-spares || failed=1; \
	$(MAKE) --no-print-directory REVISION=c check-power-mute || failed=1; \
	exit $$failed

# revision C's mix judged on revision B's routed lane, which has one AO32, one AND3 and one pair of
# ring_clk flops, must fail on the mix
.PHONY: bad-check-spares-revc

bad-check-spares-revc:
	@rm -rf $(REVC_CHECKS)/bad/spares
	@$(MAKE) --no-print-directory REVISION=c LEVEL=pss_lane CHECKS=$(REVC_CHECKS)/bad \
	  SPARES_LANE_DB=$(REVB_LANE_BUILD)/6_final.odb $(REVC_CHECKS)/bad/spares/pss_lane/spares.rpt
	@$(call expect_fail,$(REVC_CHECKS)/bad/spares/pss_lane/spares-pss_lane.txt)
	@grep -q 'mix problems, first spare_c[0-9]*: AND3x1_ASAP7_75t_R 1 of 2, AO32x1_ASAP7_75t_R 1 of 2' \
	  $(REVC_CHECKS)/bad/spares/pss_lane/spares-pss_lane.txt || \
	  { echo "bad-check-spares-revc: the mix was not the reason"; exit 1; }

# Muted lane's power: the lane workload on the final netlist, with and without the bench's mute,
# dumped at the lane's nets and read with its TT parasitics into a power run at TT. Revision C's
# muted lane must draw at most POWER_MUTE_MOST of its active standard-cell power. Revision B1's
# lane is shown beside it, and each chip in two-antenna operation beside all eight lanes active.
POWER_MUTE_OUT ?= $(REVC_CHECKS)
POWER_MUTE := $(POWER_MUTE_OUT)/power-mute
POWER_MUTE_PLUSARG ?= +mute
POWER_MUTE_MOST ?= 1/3
POWER_MUTE_JUDGE ?= c
POWER_MUTE_LANES ?= c=build/signoff/pss_top_revc/report.json b1=build/signoff/pss_top_b1/report.json
power_lane = $(firstword $(subst /, ,$(1)))
power_build = $(if $(filter c,$(call power_lane,$(1))),$(REVC_LANE_BUILD),$(B1_LANE_BUILD))
POWER_MUTE_PARTS = $(foreach lane,$(POWER_MUTE_LANES),$(foreach run,active muted, \
  $(POWER_MUTE)/$(firstword $(subst =, ,$(lane)))/$(run)/power.txt))

.PHONY: check-power-mute bad-power-mute

# both lanes run revision C's bench, whose workload takes the mute
$(POWER_MUTE)/%: GATE_WORKLOAD_SOURCES = $(addprefix $(C_SRC)/,$(LANE_WORKLOAD_FILES))

# one part a lane and run, LANE/RUN/power.txt; the dump (about 70 MB) goes once it is read
$(POWER_MUTE)/%/power.txt: checks-always
	@rm -rf $(@D); mkdir -p $(@D)
	@$(call run_part,$(GATE_WORKLOAD) $(if $(filter muted,$(notdir $*)),--plusarg $(POWER_MUTE_PLUSARG)) \
	  --netlist $(call power_build,$*)/views/pss_lane.v --out $(@D)/workload --vcd $(@D)/activity.vcd \
	  --result $(@D)/gate.txt,$(@D)/gate.txt)
	@$(call run_part,env POWER_OUT=$(@D) POWER_LIBS="$(FLOW_LIBS_TYPICAL)" POWER_TOP=pss_lane \
	  POWER_NETLIST=$(call power_build,$*)/views/pss_lane.v POWER_SPEF=$(call power_build,$*)/views/pss_lane_tt.spef \
	  POWER_SDC=constraints/pss_lane_func.sdc POWER_VCD=$(@D)/activity.vcd POWER_SCOPE=pss_lane_tb/dut \
	  POWER_READ_ACTIVITY=$(READ_ACTIVITY) $(LAYOUT) checks/lane_power.tcl,$@)
	@rm -f $(@D)/activity.vcd

check-power-mute: c-src
	@rm -rf $(POWER_MUTE) $(POWER_MUTE_OUT)/power-mute.txt; mkdir -p $(POWER_MUTE)
	@$(MAKE) --no-print-directory $(POWER_MUTE_PARTS)
	@python3 -B checks/power_mute.py --parts $(POWER_MUTE) $(addprefix --lane ,$(POWER_MUTE_LANES)) \
	  --judge $(POWER_MUTE_JUDGE) --most $(POWER_MUTE_MOST) --mute $(POWER_MUTE_PLUSARG) \
	  --result $(POWER_MUTE_OUT)/power-mute.txt --table $(POWER_MUTE)/power.rpt > /dev/null || true
	@cat $(POWER_MUTE)/power.rpt; echo; cat $(POWER_MUTE_OUT)/power-mute.txt
	@grep -q '^PASS' $(POWER_MUTE_OUT)/power-mute.txt

# revision B1's lane, whose clocks keep running when it is muted, must fail
bad-power-mute:
	@$(MAKE) --no-print-directory POWER_MUTE_OUT=$(REVC_CHECKS)/bad POWER_MUTE_JUDGE=b1 \
	  POWER_MUTE_LANES=b1=build/signoff/pss_top_b1/report.json check-power-mute || true
	@$(call expect_fail,$(REVC_CHECKS)/bad/power-mute.txt)

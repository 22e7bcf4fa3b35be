ifndef SIMULATE
include tools/sim.mk
endif

CHECKS := build/checks
CHECKS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
CHECK_NAMES := scan-shift flat-timing vt-share clock-report result-latency xcheck gate-workload
CHECK_MODES := func shift
CHECK_CORNERS := ss ff
CHECK_LANE_BUILD ?= build/pss_lane
CHECK_TOP_BUILD ?= build/pss_top
CHECK_PHYSICAL := TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
check_libs = $(sort $(wildcard $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(subst s,S,$(subst f,F,$(1)))_nldm_2*.lib*))) $(MACRO_LIB)

# netlists: the routed ones, else the placed ones; the top's placed netlist is written here
newest = $(firstword $(wildcard $(1)))
TOP_PLACED := $(CHECKS)/placed/pss_top_3_3_place
CHECK_LANE_NETLIST ?= $(or $(call newest,$(CHECK_LANE_BUILD)/6_final.v $(CHECK_LANE_BUILD)/3_4_spares.v), \
  $(CHECK_LANE_BUILD)/6_final.v)
CHECK_TOP_NETLIST ?= $(or $(call newest,$(CHECK_TOP_BUILD)/6_final.v $(CHECK_TOP_BUILD)/3_3_place.v), \
  $(TOP_PLACED).v)

.PHONY: own-checks bad-checks checks-always xcheck $(addprefix check-,$(CHECK_NAMES)) \
        $(addprefix bad-,$(filter-out xcheck,$(CHECK_NAMES)))

checks-always:

own-checks:
	@failed=0; for name in $(CHECK_NAMES); do \
	  $(CHECKS_MAKE) check-$$name || failed=1; done; exit $$failed

bad-checks:
	@failed=0; for name in $(filter-out xcheck,$(CHECK_NAMES)); do \
	  $(CHECKS_MAKE) bad-$$name || failed=1; done; exit $$failed

# a part of a check: its script writes the result line, else the part could not run
define run_part
$(1) > $(basename $(2)).log 2>&1; \
[ -s $(2) ] || echo "FAIL $(notdir $(basename $(2))): cannot run, see $(basename $(2)).log" > $(2)
endef

# the one-line result of a check from its parts: PASS when every part passed
define combine
line=""; verdict=PASS; \
for part in $(2); do \
  text=$$(cat $$part 2>/dev/null || echo "FAIL $$(basename $$part .txt): did not run"); \
  case "$$text" in \
    PASS\ *) line="$$line$${line:+; }$${text#PASS }";; \
    *) verdict=FAIL; line="$$line$${line:+; }$${text#FAIL } (failed)";; \
  esac; \
done; \
echo "$$verdict $(1): $$line" | tee $(CHECKS)/$(1).txt; [ $$verdict = PASS ]
endef

# a bad input must make its check fail
define expect_fail
if grep -q '^FAIL' $(1); then echo "failed as it should: $$(cat $(1))"; \
else echo "did not fail on its bad input: $$(cat $(1))"; exit 1; fi
endef

# the top's placed netlist, which the flow does not write, for the checks that run before routing
$(TOP_PLACED).v: $(CHECK_TOP_BUILD)/3_3_place.odb checks/placed_netlist.tcl
	@mkdir -p $(@D)
	env PLACED_DB=$< PLACED_NETLIST=$@ PLACED_PHYSICAL="$(CHECK_PHYSICAL)" \
	  $(LAYOUT) checks/placed_netlist.tcl > $(TOP_PLACED).log 2>&1

top-placed-netlist = $(if $(filter $(TOP_PLACED).v,$(1)),-$(CHECKS_MAKE) $(TOP_PLACED).v)

# scan shift: every chain of the lane, then of the top with the lanes as their netlists
SCAN_SHIFT = python3 -B checks/scan_shift.py --cells $(CELL_MODELS) --most $(FLOW_SCAN_MAX_LENGTH) \
  --model tb/cells/ICGx1_ASAP7_75t_R.sv --model tb/fakeram7_128x64.sv \
  --simulate '$(call SIMULATE_NETLIST,{files},{top})'
FLOW_SCAN_MAX_LENGTH ?= 1000

check-scan-shift:
	@rm -rf $(CHECKS)/scan-shift; mkdir -p $(CHECKS)/scan-shift
	$(call top-placed-netlist,$(CHECK_TOP_NETLIST))
	@$(call run_part,$(SCAN_SHIFT) --top pss_lane --netlist $(CHECK_LANE_NETLIST) \
	  --out $(CHECKS)/scan-shift/pss_lane --result $(CHECKS)/scan-shift/pss_lane.txt,$(CHECKS)/scan-shift/pss_lane.txt)
	@$(call run_part,$(SCAN_SHIFT) --top pss_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST) \
	  --out $(CHECKS)/scan-shift/pss_top --result $(CHECKS)/scan-shift/pss_top.txt,$(CHECKS)/scan-shift/pss_top.txt)
	@$(call combine,scan-shift,$(CHECKS)/scan-shift/pss_lane.txt $(CHECKS)/scan-shift/pss_top.txt)

bad-scan-shift:
	@rm -rf $(CHECKS)/bad/scan-shift; mkdir -p $(CHECKS)/bad/scan-shift
	python3 -B tests/cases/scan_chain_defect.py $(CHECK_LANE_NETLIST) $(CHECKS)/bad/scan-shift/cut.v --top pss_lane
	@$(call run_part,$(SCAN_SHIFT) --top pss_lane --netlist $(CHECKS)/bad/scan-shift/cut.v \
	  --out $(CHECKS)/bad/scan-shift/cut --result $(CHECKS)/bad/scan-shift/cut.txt,$(CHECKS)/bad/scan-shift/cut.txt)
	@$(call expect_fail,$(CHECKS)/bad/scan-shift/cut.txt)
	python3 -B tests/cases/scan_chain_defect.py $(CHECK_LANE_NETLIST) $(CHECKS)/bad/scan-shift/enable.v --top pss_lane \
	  --defect enable
	@$(call run_part,$(SCAN_SHIFT) --top pss_lane --netlist $(CHECKS)/bad/scan-shift/enable.v \
	  --out $(CHECKS)/bad/scan-shift/enable --result $(CHECKS)/bad/scan-shift/enable.txt,$(CHECKS)/bad/scan-shift/enable.txt)
	@$(call expect_fail,$(CHECKS)/bad/scan-shift/enable.txt)

# Flat timing: both levels' netlists and parasitics, one mode and corner a session. It runs in
# the open timer, because the layout tool's timer read the lane's setup 145 ps worse than the open
# one once scan_en was held by case analysis.
STA := sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_LANE_NETLIST ?= $(CHECK_LANE_BUILD)/views/pss_lane.v
FLAT_LANE_SPEF ?= $(CHECK_LANE_BUILD)/views/pss_lane_CORNER.spef
FLAT_TOP_NETLIST ?= $(CHECK_TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(CHECK_TOP_BUILD)/6_final.spef
FLAT_SDC ?= constraints/pss_top_MODE.sdc
FLAT_PARTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

define flat_part
@mkdir -p $(@D); rm -f $@
@$(call run_part,env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(@D) \
  FLAT_LANE=pss_lane FLAT_TOP=pss_top FLAT_LIBS="$(call check_libs,$(word 2,$(subst _, ,$*)))" \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(subst CORNER,$(word 2,$(subst _, ,$*)),$(FLAT_LANE_SPEF)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SDC=$(subst MODE,$(word 1,$(subst _, ,$*)),$(FLAT_SDC)) $(STA) checks/flat_timing.tcl,$@)
endef

$(CHECKS)/flat-timing/%.txt: checks-always
	$(flat_part)

# each placement's worst crossing slack in every part, one row a placement
define flat_table
{ printf '%-9s' placement; for part in $(FLAT_PARTS); do printf ' %14s %14s' $$part.setup $$part.hold; done; echo; \
  paste -d ' ' $(foreach part,$(FLAT_PARTS),$(1)/$(part)_placements.txt) | \
  awk '{ printf "%-9s", $$1; for (i = 2; i <= NF; i += 3) printf " %14s %14s", $$i, $$(i + 1); print "" }'; \
} > $(1)/placements.txt 2>/dev/null && cat $(1)/placements.txt || echo "no table of placements in $(1)"
endef

check-flat-timing:
	@rm -rf $(CHECKS)/flat-timing
	@$(CHECKS_MAKE) $(foreach part,$(FLAT_PARTS),$(CHECKS)/flat-timing/$(part).txt)
	@$(call flat_table,$(CHECKS)/flat-timing)
	@$(call combine,flat-timing,$(foreach part,$(FLAT_PARTS),$(CHECKS)/flat-timing/$(part).txt))

# the same check on the late change: the ECO lane's views in every placement of the ECO top
FLAT_ECO_LANE ?= build/pss_lane_eco
FLAT_ECO_TOP ?= build/pss_top_eco

.PHONY: check-flat-timing-eco

$(CHECKS)/flat-timing-eco/%.txt: FLAT_LANE_NETLIST := $(FLAT_ECO_LANE)/views/pss_lane.v
$(CHECKS)/flat-timing-eco/%.txt: FLAT_LANE_SPEF := $(FLAT_ECO_LANE)/views/pss_lane_CORNER.spef
$(CHECKS)/flat-timing-eco/%.txt: FLAT_TOP_NETLIST := $(FLAT_ECO_TOP)/6_final.v
$(CHECKS)/flat-timing-eco/%.txt: FLAT_TOP_SPEF := $(FLAT_ECO_TOP)/6_final.spef
$(CHECKS)/flat-timing-eco/%.txt: checks-always
	$(flat_part)

check-flat-timing-eco:
	@rm -rf $(CHECKS)/flat-timing-eco
	@$(CHECKS_MAKE) $(foreach part,$(FLAT_PARTS),$(CHECKS)/flat-timing-eco/$(part).txt)
	@$(call flat_table,$(CHECKS)/flat-timing-eco)
	@$(call combine,flat-timing-eco,$(foreach part,$(FLAT_PARTS),$(CHECKS)/flat-timing-eco/$(part).txt))

$(CHECKS)/bad/flat-timing/%.txt: FLAT_SDC := tests/cases/pss_top_shift_fast.sdc
$(CHECKS)/bad/flat-timing/%.txt: checks-always
	$(flat_part)

# a placement cut off: every path through a pin of u_lane3 false
FLAT_CUT := $(CHECKS)/bad/flat-timing-placement
$(FLAT_CUT)/%.txt: FLAT_SDC := $(FLAT_CUT)/pss_top_func_cut.sdc
$(FLAT_CUT)/%.txt: checks-always
	$(flat_part)

bad-flat-timing:
	@rm -rf $(CHECKS)/bad/flat-timing $(FLAT_CUT)
	@$(CHECKS_MAKE) $(CHECKS)/bad/flat-timing/shift_ss.txt
	@$(call expect_fail,$(CHECKS)/bad/flat-timing/shift_ss.txt)
	@mkdir -p $(FLAT_CUT)
	@printf 'source constraints/pss_top_func.sdc\nset_false_path -through [get_pins u_lane3/*]\n' \
	  > $(FLAT_CUT)/pss_top_func_cut.sdc
	@$(CHECKS_MAKE) $(FLAT_CUT)/func_ss.txt
	@$(call expect_fail,$(FLAT_CUT)/func_ss.txt)
	@grep -q 'no path across u_lane3 setup, u_lane3 hold$$' $(FLAT_CUT)/func_ss.txt || \
	  { echo "bad-flat-timing: u_lane3 cut off was not the reason"; exit 1; }

# threshold voltage share of each level and of the whole design
VT_SHARE = python3 -B checks/vt_share.py --most 35

check-vt-share:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/vt-share.txt
	$(call top-placed-netlist,$(CHECK_TOP_NETLIST))
	@$(call run_part,$(VT_SHARE) --lane $(CHECK_LANE_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  --result $(CHECKS)/vt-share.txt,$(CHECKS)/vt-share.txt)
	@cat $(CHECKS)/vt-share.txt; grep -q '^PASS' $(CHECKS)/vt-share.txt

bad-vt-share:
	@rm -rf $(CHECKS)/bad/vt-share; mkdir -p $(CHECKS)/bad/vt-share
	$(call top-placed-netlist,$(CHECK_TOP_NETLIST))
	python3 -B tests/cases/vt_doctor.py $(CHECK_LANE_NETLIST) $(CHECKS)/bad/vt-share/lane.v
	@$(call run_part,$(VT_SHARE) --lane $(CHECKS)/bad/vt-share/lane.v --top $(CHECK_TOP_NETLIST) \
	  --result $(CHECKS)/bad/vt-share/result.txt,$(CHECKS)/bad/vt-share/result.txt)
	@$(call expect_fail,$(CHECKS)/bad/vt-share/result.txt)

# clock skew, insertion delay and tree slew of each level, from its newest database with a tree
clock_stage = $(firstword $(wildcard $(1)/6_final.odb $(1)/5_route.odb $(1)/4_cts.odb))
clock_build = $(if $(filter pss_top,$(1)),$(CHECK_TOP_BUILD),$(CHECK_LANE_BUILD))
CLOCK_PARTS := $(foreach level,pss_lane pss_top,$(foreach part,$(FLAT_PARTS),$(level)_$(part)))
CLOCK_SDC ?= constraints/LEVEL_MODE.sdc

define clock_part
@mkdir -p $(@D); rm -f $@
@$(call run_part,env CLOCKS_LEVEL=$(clock_level) CLOCKS_MODE=$(word 3,$(subst _, ,$*)) \
  CLOCKS_CORNER=$(word 4,$(subst _, ,$*)) CLOCKS_OUT=$(@D) CLOCKS_PLATFORM=$(PLATFORM_DIR) \
  CLOCKS_STAGE=$(call clock_stage,$(call clock_build,$(clock_level))) \
  CLOCKS_SPEF=$(patsubst %.odb,%.spef,$(filter-out %/4_cts.odb,$(call clock_stage,$(call clock_build,$(clock_level))))) \
  CLOCKS_LIBS="$(call check_libs,$(word 4,$(subst _, ,$*))) \
    $(if $(filter pss_top,$(clock_level)),$(CHECK_LANE_BUILD)/views/pss_lane_$(word 4,$(subst _, ,$*)).lib)" \
  CLOCKS_SDC=$(subst LEVEL,$(clock_level),$(subst MODE,$(word 3,$(subst _, ,$*)),$(CLOCK_SDC))) \
  $(LAYOUT) checks/clock_report.tcl,$@)
endef
clock_level = $(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*))

$(CHECKS)/clock-report/%.txt: checks-always
	$(clock_part)

check-clock-report:
	@rm -rf $(CHECKS)/clock-report
	@$(CHECKS_MAKE) $(foreach part,$(CLOCK_PARTS),$(CHECKS)/clock-report/$(part).txt)
	@$(call combine,clock-report,$(foreach part,$(CLOCK_PARTS),$(CHECKS)/clock-report/$(part).txt))

$(CHECKS)/bad/clock-report/%.txt: CLOCK_SDC := tests/cases/LEVEL_MODE_clock_slew.sdc
$(CHECKS)/bad/clock-report/%.txt: checks-always
	$(clock_part)

bad-clock-report:
	@rm -rf $(CHECKS)/bad/clock-report
	@$(CHECKS_MAKE) $(CHECKS)/bad/clock-report/pss_lane_func_ss.txt
	@$(call expect_fail,$(CHECKS)/bad/clock-report/pss_lane_func_ss.txt)

# register stages from every lane's result outputs to its carrier's summing register
RESULT_LATENCY = python3 -B checks/result_latency.py --cells $(CELL_MODELS) --most 4

check-result-latency:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/result-latency.txt
	$(call top-placed-netlist,$(CHECK_TOP_NETLIST))
	@$(call run_part,$(RESULT_LATENCY) --top $(CHECK_TOP_NETLIST) --lane $(CHECK_LANE_NETLIST) \
	  --result $(CHECKS)/result-latency.txt,$(CHECKS)/result-latency.txt)
	@cat $(CHECKS)/result-latency.txt; grep -q '^PASS' $(CHECKS)/result-latency.txt

bad-result-latency:
	@rm -rf $(CHECKS)/bad/result-latency; mkdir -p $(CHECKS)/bad/result-latency
	$(call top-placed-netlist,$(CHECK_TOP_NETLIST))
	python3 -B tests/cases/latency_extra_stage.py $(CHECK_TOP_NETLIST) $(CHECKS)/bad/result-latency/top.v
	@$(call run_part,$(RESULT_LATENCY) --top $(CHECKS)/bad/result-latency/top.v --lane $(CHECK_LANE_NETLIST) \
	  --result $(CHECKS)/bad/result-latency/result.txt,$(CHECKS)/bad/result-latency/result.txt)
	@$(call expect_fail,$(CHECKS)/bad/result-latency/result.txt)

# four-state reset simulation of the top: no control output unknown after reset
XCHECK_LIST := tb/pss_xcheck_tb.f
XCHECK_TOP := pss_xcheck_tb
XCHECK_ARGS ?=

check-xcheck:
	@rm -rf $(CHECKS)/xcheck $(CHECKS)/xcheck.txt; mkdir -p $(CHECKS)/xcheck
	@if [ ! -f $(XCHECK_LIST) ]; then \
	  echo "FAIL xcheck: cannot run, $(XCHECK_LIST) is missing" > $(CHECKS)/xcheck.txt; \
	elif $(call SIMULATE,$(XCHECK_LIST),$(XCHECK_TOP)) $(XCHECK_ARGS) > $(CHECKS)/xcheck/simulation.log 2>&1 \
	    && grep -q '^BENCH PASS' $(CHECKS)/xcheck/simulation.log; then \
	  echo "PASS xcheck: $$(grep -B1 '^BENCH PASS' $(CHECKS)/xcheck/simulation.log | head -n 1), seed $(SEED)" \
	    > $(CHECKS)/xcheck.txt; \
	else \
	  echo "FAIL xcheck: $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(CHECKS)/xcheck/simulation.log || \
	    echo 'no result'), see $(CHECKS)/xcheck/simulation.log" > $(CHECKS)/xcheck.txt; \
	fi
	@cat $(CHECKS)/xcheck.txt; grep -q '^PASS' $(CHECKS)/xcheck.txt

xcheck: check-xcheck

# the lane bench's workload on the lane's final netlist, kit cell models, four states from all X
GATE_WORKLOAD_NETLIST ?= $(CHECK_LANE_BUILD)/6_final.v
GATE_WORKLOAD_SOURCES := rtl/pss_pkg.sv rtl/pss_replica_pkg.sv model/pss_model_pkg.sv tb/pss_tb_pkg.sv tb/pss_lane_tb.sv
GATE_WORKLOAD = python3 -B checks/gate_workload.py --top pss_lane --bench pss_lane_tb --cells $(CELL_MODELS) \
  --model tb/cells/ICGx1_ASAP7_75t_R.sv --model tb/fakeram7_128x64.sv \
  $(addprefix --source ,$(GATE_WORKLOAD_SOURCES)) --plusarg +test=workload --hold scan_en \
  --simulate '$(call SIMULATE_NETLIST,{files},{top})'

check-gate-workload:
	@rm -rf $(CHECKS)/gate_workload $(CHECKS)/gate_workload.txt; mkdir -p $(CHECKS)/gate_workload
	@$(call run_part,$(GATE_WORKLOAD) --netlist $(GATE_WORKLOAD_NETLIST) --out $(CHECKS)/gate_workload \
	  --result $(CHECKS)/gate_workload.txt,$(CHECKS)/gate_workload.txt)
	@cat $(CHECKS)/gate_workload.txt; grep -q '^PASS' $(CHECKS)/gate_workload.txt

bad-gate-workload:
	@rm -rf $(CHECKS)/bad/gate_workload; mkdir -p $(CHECKS)/bad/gate_workload
	python3 -B tests/cases/flop_data_low.py $(GATE_WORKLOAD_NETLIST) $(CHECKS)/bad/gate_workload/stuck.v --top pss_lane
	@$(call run_part,$(GATE_WORKLOAD) --netlist $(CHECKS)/bad/gate_workload/stuck.v --out $(CHECKS)/bad/gate_workload/stuck \
	  --result $(CHECKS)/bad/gate_workload/stuck.txt,$(CHECKS)/bad/gate_workload/stuck.txt)
	@$(call expect_fail,$(CHECKS)/bad/gate_workload/stuck.txt)

# spare cells of each level: kinds, ties, clocks, dont_touch, share and distance to the nearest
# spare. Each level's part runs in a make of that level, because the variant sets its own
# FLOW_SPARE_* bounds for each.
.PHONY: check-spares bad-check-spares

SPARES_LANE_DB ?= $(CHECK_LANE_BUILD)/6_final.odb
SPARES_TOP_DB ?= $(CHECK_TOP_BUILD)/6_final.odb
SPARES_BAD := $(CHECKS)/bad/spares

define spares_part
@mkdir -p $(3)
@$(call run_part,env $(4) SPARES_LEVEL=$(1) SPARES_DB=$(2) SPARES_OUT=$(3) $(LAYOUT) checks/spares.tcl,$(3)/spares-$(1).txt)
endef

# a top that a metal-only change made from its spares is checked with its list of every spare
# taken, as revision B1 is (below)
SPARES_TOP_CHANGE ?=

$(CHECKS)/spares/%/spares.rpt: checks-always
	$(call spares_part,$*,$(if $(filter pss_top,$*),$(SPARES_TOP_DB),$(SPARES_LANE_DB)),$(@D),\
	  $(if $(and $(filter pss_top,$*),$(SPARES_TOP_CHANGE)),SPARES_CHANGE=$(SPARES_TOP_CHANGE)))

check-spares:
	@rm -rf $(CHECKS)/spares
	@$(CHECKS_MAKE) LEVEL=pss_lane $(CHECKS)/spares/pss_lane/spares.rpt
	@$(CHECKS_MAKE) LEVEL=pss_top $(CHECKS)/spares/pss_top/spares.rpt
	@$(call combine,spares,$(CHECKS)/spares/pss_lane/spares-pss_lane.txt $(CHECKS)/spares/pss_top/spares-pss_top.txt)

# the damaged lane must fail on each of the three, and the good lane on a 1 um bound
bad-check-spares:
	@rm -rf $(SPARES_BAD); mkdir -p $(SPARES_BAD)
	env SPARES_DB=$(SPARES_LANE_DB) SPARES_BAD_DB=$(SPARES_BAD)/pss_lane.odb SPARES_PICKED=$(SPARES_BAD)/picked.txt \
	  $(LAYOUT) tests/cases/spare_defect.tcl > $(SPARES_BAD)/damage.log 2>&1
	$(call spares_part,pss_lane,$(SPARES_BAD)/pss_lane.odb,$(SPARES_BAD)/damaged)
	@$(call expect_fail,$(SPARES_BAD)/damaged/spares-pss_lane.txt)
	@while IFS= read -r line; do grep -qxF -- "$$line" $(SPARES_BAD)/damaged/spares.rpt || \
	  { echo "bad-check-spares: not reported:$$line"; exit 1; }; \
	  echo "reported:$$line"; done < $(SPARES_BAD)/picked.txt
	$(call spares_part,pss_lane,$(SPARES_LANE_DB),$(SPARES_BAD)/bound,FLOW_SPARE_BOUND=1)
	@$(call expect_fail,$(SPARES_BAD)/bound/spares-pss_lane.txt)
	@grep -q 'over the bound' $(SPARES_BAD)/bound/spares-pss_lane.txt || \
	  { echo "bad-check-spares: the 1 um bound was not the reason"; exit 1; }

# Revision B1 took some of revision B's spares. Each B1 level is checked with its list of every
# spare taken (spares_taken.txt: at the top, the mend of STATUS busy's and B1's) and revision B's
# settings, which REVISION=b1 keeps. Ties, clocks, dont_touch and
# the share fail on what is left, and the base's kinds and distance bounds are only reported.
.PHONY: check-spares-b1 bad-check-spares-b1

SPARES_B1_LANE_BUILD ?= build/pss_lane_b1
SPARES_B1_TOP_BUILD ?= build/pss_top_b1
SPARES_B1 := $(CHECKS)/spares-b1
SPARES_B1_BAD := $(CHECKS)/bad/spares-b1
spares_b1_build = $(if $(filter pss_top,$(1)),$(SPARES_B1_TOP_BUILD),$(SPARES_B1_LANE_BUILD))

$(SPARES_B1)/%/spares.rpt: checks-always
	$(call spares_part,$*,$(call spares_b1_build,$*)/6_final.odb,$(@D),SPARES_CHANGE=$(call spares_b1_build,$*)/reports/spares_taken.txt)

check-spares-b1:
	@rm -rf $(SPARES_B1)
	@$(CHECKS_MAKE) REVISION=b1 LEVEL=pss_lane $(SPARES_B1)/pss_lane/spares.rpt
	@$(CHECKS_MAKE) REVISION=b1 LEVEL=pss_top $(SPARES_B1)/pss_top/spares.rpt
	@$(call combine,spares-b1,$(SPARES_B1)/pss_lane/spares-pss_lane.txt $(SPARES_B1)/pss_top/spares-pss_top.txt)

# A copy of the B1 lane with a remaining spare flop's clock and gate input cut and dont_touch
# cleared on a third must fail on each of them. The good B1 lane must then fail on a 2.7% share,
# which revision B's 2.79% would meet.
ifeq ($(REVISION):$(LEVEL),b1:pss_lane)
bad-check-spares-b1:
	@rm -rf $(SPARES_B1_BAD); mkdir -p $(SPARES_B1_BAD)
	env SPARES_DB=$(SPARES_B1_LANE_BUILD)/6_final.odb SPARES_CHANGE=$(SPARES_B1_LANE_BUILD)/reports/b1_change.txt \
	  SPARES_BAD_DB=$(SPARES_B1_BAD)/pss_lane.odb SPARES_PICKED=$(SPARES_B1_BAD)/picked.txt \
	  $(LAYOUT) tests/cases/spare_defect.tcl > $(SPARES_B1_BAD)/damage.log 2>&1
	$(call spares_part,pss_lane,$(SPARES_B1_BAD)/pss_lane.odb,$(SPARES_B1_BAD)/damaged,\
	  SPARES_CHANGE=$(SPARES_B1_LANE_BUILD)/reports/b1_change.txt)
	@$(call expect_fail,$(SPARES_B1_BAD)/damaged/spares-pss_lane.txt)
	@while IFS= read -r line; do grep -qxF -- "$$line" $(SPARES_B1_BAD)/damaged/spares.rpt || \
	  { echo "bad-check-spares-b1: not reported:$$line"; exit 1; }; \
	  echo "reported:$$line"; done < $(SPARES_B1_BAD)/picked.txt
	$(call spares_part,pss_lane,$(SPARES_B1_LANE_BUILD)/6_final.odb,$(SPARES_B1_BAD)/share,\
	  SPARES_CHANGE=$(SPARES_B1_LANE_BUILD)/reports/b1_change.txt FLOW_SPARE_SHARE=2.7)
	@$(call expect_fail,$(SPARES_B1_BAD)/share/spares-pss_lane.txt)
	@grep -q 'share [0-9.]*% under 2.7%' $(SPARES_B1_BAD)/share/spares-pss_lane.txt || \
	  { echo "bad-check-spares-b1: the 2.7% share was not the reason"; exit 1; }
else
bad-check-spares-b1:
	@$(CHECKS_MAKE) REVISION=b1 LEVEL=pss_lane bad-check-spares-b1
endif

# the floorplan and scan check of the lane, on its placed database with tighter targets: a
# 500-flop chain limit, 50% placed utilization and an aspect band of 1.45 to 1.6, which the
# lane's 1.400 is outside, must each fail
bad-check-floorplan:
	@rm -rf $(CHECKS)/bad/floorplan; mkdir -p $(CHECKS)/bad/floorplan/reports
	cp $(PLACED).odb $(CHECKS)/bad/floorplan/
	@if env FLOW_BUILD=$(CHECKS)/bad/floorplan FLOW_SCAN_MAX_LENGTH=500 FLOW_MAX_UTILIZATION=50 \
	  FLOW_ASPECT_BAND="1.45 1.6" \
	  $(LAYOUT) $(CHECK_FLOORPLAN_TCL) >$(CHECKS)/bad/floorplan/run.log 2>&1; then \
	  echo "bad-check-floorplan: the tighter targets passed"; exit 1; fi
	@grep -q "^FAIL utilization, placed" $(CHECKS)/bad/floorplan/reports/3_7_check_floorplan.rpt
	@grep -q "^FAIL scan chains" $(CHECKS)/bad/floorplan/reports/3_7_check_floorplan.rpt
	@grep -q "^FAIL outline .*aspect 1.400 outside 1.45 to 1.6" $(CHECKS)/bad/floorplan/reports/3_7_check_floorplan.rpt
	@echo "bad-check-floorplan: failed as it should"

# the top's floorplan check with a 10 um channel limit must fail on the 11.88 um channels
bad-top-floorplan:
	@rm -rf $(CHECKS)/bad/top_floorplan; mkdir -p $(CHECKS)/bad/top_floorplan/reports
	cp $(PLACED).odb $(CHECKS)/bad/top_floorplan/
	@if env FLOW_BUILD=$(CHECKS)/bad/top_floorplan FLOW_CHANNEL_MAX=10 \
	  $(LAYOUT) $(CHECK_FLOORPLAN_TCL) >$(CHECKS)/bad/top_floorplan/run.log 2>&1; then \
	  echo "bad-top-floorplan: the 10 um channel limit passed"; exit 1; fi
	@grep -q "^FAIL channels" $(CHECKS)/bad/top_floorplan/reports/3_7_check_floorplan.rpt
	@echo "bad-top-floorplan: failed as it should"

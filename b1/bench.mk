# Benches of revision B1. b1-bench runs every run of both B1 benches on B1's RTL, in the simulator and
# in Verilator as sign-off runs them. b1-bench-revb runs the runs that B1 adds or changes on revision
# B's RTL, where each must fail. b1-model-check runs the B1 model's self-check in the simulator. b1-ci
# runs the model check and the added runs, these in Verilator alone, on both RTLs side by side. Result lines go to
# build/b1/bench/*.txt.
ifndef SIMULATE
include tools/sim.mk
endif

B1_BENCH := build/b1/bench
B1_MODELS = $(B1_SRC)/tb/fakeram7_128x64.sv $(B1_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv

# runs of revision B's benches whose expectations B1 changes (specification, section Revision B1)
B1_CHANGED_pss_lane := +test=workload +test=resets
B1_CHANGED_pss_top := +test=ties +test=resets +test=ring +test=midsearch +test=shifts +test=shiftwrite

b1_runs = $$(jq -r '.bench.plusargs[]' $(B1_SRC)/$(call eco_design,$(1)))
b1_new_runs = $$(jq -r --slurpfile revb $(ECO_SRC)/$(call eco_design,$(1)) \
  '.bench.plusargs - $$revb[0].bench.plusargs | .[]' $(B1_SRC)/$(call eco_design,$(1)))

# One level: the RTL of design $(2) with B1's bench, runs $(4) in the simulators $(6) (simulator,
# verilator or both), logs in $(3)/ and a line a run in $(3).txt. A run gives PASS when every simulator
# ends it with the expected verdict $(5), BENCH PASS for pass and BENCH FAIL for fail. Anything else,
# a build error included, gives FAIL. With pass, the runs' Verilator total is held against the
# bench's limit.
define b1_level
rm -rf $(3) $(3).txt; mkdir -p $(3); \
design=$(B1_SRC)/$(call eco_design,$(1)); bench=$$(jq -r .bench.top $$design); \
{ echo --timescale 1ns/1ps; jq -r '.files[]' $(2); printf '%s\n' $(B1_MODELS); jq -r '.bench.files[]' $$design; } \
  > $(3)/files.f; \
built=yes; \
case " $(6) " in *" verilator "*) \
  $(call ECO_VERILATE,$(3)/obj,$(3)/files.f,$$bench) > $(3)/verilator.log 2>&1 || built=no;; esac; \
[ $$built = yes ] || echo "FAIL $(1): Verilator build, see $(3)/verilator.log" >> $(3).txt; \
total=0; count=0; runs="$(4)"; \
[ -n "$$runs" ] || echo "FAIL $(1): no runs" >> $(3).txt; \
for run in $$runs; do \
  name=$${run#+test=}; line=""; verdict=PASS; count=$$((count + 1)); \
  for simulator in $(6); do \
    log=$(3)/$$name.$$simulator.log; start=$$(date +%s.%N); \
    if [ $$simulator = simulator ]; then $(call SIMULATE,$(3)/files.f,$$bench) $$run > $$log 2>&1; \
    elif [ $$built = yes ]; then $(3)/obj/bench $$run +verilator+seed+$(SEED) > $$log 2>&1; \
    else echo "not built" > $$log; fi; \
    status=$$?; \
    seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { printf "%.2f", stop - start }'); \
    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log; then result=pass; \
    elif grep -q '^BENCH FAIL' $$log; then result="fail, $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; \
    else result="no verdict, $$(grep -m 1 -iE 'error' $$log)"; fi; \
    [ "$${result%%,*}" = $(5) ] || verdict=FAIL; \
    [ $$simulator = simulator ] || total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { print a + b }'); \
    line="$$line$${line:+; }$$simulator $$seconds s $$result"; \
  done; \
  echo "$$verdict $(1) $$run: $$line" >> $(3).txt; \
done; \
if [ $(5) = pass ]; then \
  limit=$$(jq -r .bench.seconds $$design); \
  if awk -v total=$$total -v limit=$$limit 'BEGIN { exit !(total < limit) }'; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1): the runs in Verilator ($$count) take $$total s, limit $$limit s" >> $(3).txt; \
fi
endef

b1_report = cat $(addsuffix .txt,$(1)); ! grep -q '^FAIL' $(addsuffix .txt,$(1))

.PHONY: b1-bench b1-bench-revb b1-model-check b1-ci

b1-bench: b1-src
	@$(call b1_level,pss_lane,$(B1_SRC)/designs/pss_lane.json,$(B1_BENCH)/b1_pss_lane,$(call b1_runs,pss_lane),pass,simulator verilator)
	@$(call b1_level,pss_top,$(B1_SRC)/design.json,$(B1_BENCH)/b1_pss_top,$(call b1_runs,pss_top),pass,simulator verilator)
	@$(call b1_report,$(B1_BENCH)/b1_pss_lane $(B1_BENCH)/b1_pss_top)

# a new or changed run that passes on revision B does not test the change
b1-bench-revb: b1-src
	@$(call b1_level,pss_lane,$(ECO_SRC)/designs/pss_lane.json,$(B1_BENCH)/revb_pss_lane,$(B1_CHANGED_pss_lane) $(call b1_new_runs,pss_lane),fail,simulator verilator)
	@$(call b1_level,pss_top,$(ECO_SRC)/design.json,$(B1_BENCH)/revb_pss_top,$(B1_CHANGED_pss_top) $(call b1_new_runs,pss_top),fail,simulator verilator)
	@$(call b1_report,$(B1_BENCH)/revb_pss_lane $(B1_BENCH)/revb_pss_top)

b1-model-check: b1-src
	@rm -rf $(B1_BENCH)/model; mkdir -p $(B1_BENCH)/model
	@printf '%s\n' $(B1_SRC)/rtl/pss_replica_pkg.sv $(B1_SRC)/model/pss_model_pkg.sv $(B1_SRC)/model/tests/model_check.sv \
	  > $(B1_BENCH)/model/files.f
	@$(call SIMULATE,$(B1_BENCH)/model/files.f,model_check) > $(B1_BENCH)/model/run.log 2>&1; \
	  grep -E 'passed, [0-9]+ failed' $(B1_BENCH)/model/run.log || tail -n 5 $(B1_BENCH)/model/run.log
	@grep -q "^0*[1-9][0-9]* passed, 0 failed" $(B1_BENCH)/model/run.log

b1-ci: b1-model-check
	@began=$$(date +%s); \
	( $(call b1_level,pss_lane,$(B1_SRC)/designs/pss_lane.json,$(B1_BENCH)/ci_b1_pss_lane,$(call b1_new_runs,pss_lane),pass,verilator) ) & \
	( $(call b1_level,pss_top,$(B1_SRC)/design.json,$(B1_BENCH)/ci_b1_pss_top,$(call b1_new_runs,pss_top),pass,verilator) ) & \
	( $(call b1_level,pss_lane,$(ECO_SRC)/designs/pss_lane.json,$(B1_BENCH)/ci_revb_pss_lane,$(call b1_new_runs,pss_lane),fail,verilator) ) & \
	( $(call b1_level,pss_top,$(ECO_SRC)/design.json,$(B1_BENCH)/ci_revb_pss_top,$(call b1_new_runs,pss_top),fail,verilator) ) & \
	wait; \
	echo "b1-ci: bench builds and runs took $$(( $$(date +%s) - began )) s"
	@$(call b1_report,$(addprefix $(B1_BENCH)/ci_,b1_pss_lane b1_pss_top revb_pss_lane revb_pss_top))

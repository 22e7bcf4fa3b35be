# Benches of the late change. eco-bench runs every run of both patched benches on the patched RTL,
# in the simulator and in Verilator as sign-off runs them, the two levels side by side. eco-bench-frozen runs the runs that the
# patches add on the frozen RTL, where each must fail. Result lines go to build/eco/bench/*.txt.
ifndef SIMULATE
include tools/sim.mk
endif

ECO_BENCH := build/eco/bench
ECO_MODELS = $(ECO_SRC)/tb/fakeram7_128x64.sv $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv
ECO_VERILATE = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Mdir $(1) -o bench -f $(2) --top-module $(3)

eco_design = $(if $(filter pss_top,$(1)),design.json,designs/$(1).json)
eco_runs = $$(jq -r '.bench.plusargs[]' $(ECO_SRC)/$(call eco_design,$(1)))
eco_new_runs = $$(jq -r --slurpfile frozen $(call eco_design,$(1)) \
  '.bench.plusargs - $$frozen[0].bench.plusargs | .[]' $(ECO_SRC)/$(call eco_design,$(1)))

# One level: the RTL of design $(2) with the patched bench, runs $(4) in both simulators, logs in
# $(3)/ and a line a run in $(3).txt. A run gives PASS when both simulators end it with the
# expected verdict $(5), BENCH PASS for pass and BENCH FAIL for fail. Anything else, a build error
# included, gives FAIL.
define eco_level
rm -rf $(3) $(3).txt; mkdir -p $(3); \
design=$(ECO_SRC)/$(call eco_design,$(1)); bench=$$(jq -r .bench.top $$design); \
{ echo --timescale 1ns/1ps; jq -r '.files[]' $(2); printf '%s\n' $(ECO_MODELS); jq -r '.bench.files[]' $$design; } \
  > $(3)/files.f; \
built=yes; \
$(call ECO_VERILATE,$(3)/obj,$(3)/files.f,$$bench) > $(3)/verilator.log 2>&1 || built=no; \
[ $$built = yes ] || echo "FAIL $(1): Verilator build, see $(3)/verilator.log" >> $(3).txt; \
total=0; runs="$(4)"; \
[ -n "$$runs" ] || echo "FAIL $(1): no runs" >> $(3).txt; \
for run in $$runs; do \
  name=$${run#+test=}; line=""; verdict=PASS; \
  for simulator in simulator verilator; do \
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
  echo "$$verdict $(1): all runs in Verilator take $$total s, limit $$limit s" >> $(3).txt; \
fi
endef

.PHONY: eco-bench eco-bench-frozen

eco-bench: eco-src
	@( $(call eco_level,pss_lane,$(ECO_SRC)/designs/pss_lane.json,$(ECO_BENCH)/patched_pss_lane,$(call eco_runs,pss_lane),pass) ) & \
	( $(call eco_level,pss_top,$(ECO_SRC)/design.json,$(ECO_BENCH)/patched_pss_top,$(call eco_runs,pss_top),pass) ) & \
	wait
	@cat $(ECO_BENCH)/patched_pss_lane.txt $(ECO_BENCH)/patched_pss_top.txt
	@! grep -q '^FAIL' $(ECO_BENCH)/patched_pss_lane.txt $(ECO_BENCH)/patched_pss_top.txt

# a new run that passes on the frozen lane does not test the change
eco-bench-frozen: eco-src
	@( $(call eco_level,pss_lane,designs/pss_lane.json,$(ECO_BENCH)/frozen_pss_lane,$(call eco_new_runs,pss_lane),fail) ) & \
	( $(call eco_level,pss_top,design.json,$(ECO_BENCH)/frozen_pss_top,$(call eco_new_runs,pss_top),fail) ) & \
	wait
	@cat $(ECO_BENCH)/frozen_pss_lane.txt $(ECO_BENCH)/frozen_pss_top.txt
	@! grep -q '^FAIL' $(ECO_BENCH)/frozen_pss_lane.txt $(ECO_BENCH)/frozen_pss_top.txt

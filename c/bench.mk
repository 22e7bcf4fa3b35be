# Benches of revision C. c-bench runs every run of both C benches on C's RTL, in the simulator and in
# Verilator as sign-off runs them, with the lane check bound in. c-bench-b1 runs C's new lane run on B1's
# RTL, where it must pass, and c-bench-revb runs B1's new and changed runs on revision B's RTL with
# revision B's VERSION values, where each must fail at a mute or zero-metric check. c-mutants runs the
# hand-made mutants of c/mutants/, and c-ci runs the new runs in Verilator alone on C's and B1's RTL
# side by side. Result lines go to build/c/bench/*.txt and build/c/mutants/summary.txt.
ifndef SIMULATE
include tools/sim.mk
endif

C_BENCH := build/c/bench
C_MUTANTS := build/c/mutants
C_MODELS = $(C_SRC)/tb/fakeram7_128x64.sv $(C_SRC)/tb/cells/ICGx1_ASAP7_75t_R.sv
C_REVB_VERSIONS := +lane_version=0101 +node0_version=0100

c_runs = $$(jq -r '.bench.plusargs[]' $(C_SRC)/$(call eco_design,$(1)))
c_new_runs = $$(jq -r --slurpfile b1 $(B1_SRC)/$(call eco_design,$(1)) \
  '.bench.plusargs - $$b1[0].bench.plusargs | .[]' $(C_SRC)/$(call eco_design,$(1)))

# How C's bench meets each RTL: on B1's the lane check has no clock gates to look at and expects a muted
# slot to use its banks, as B1 does (b1check holds B1 to C's rule instead), and revision B's lane has no
# mute for it to watch.
c_defines_c :=
c_defines_b1 := +define+PSS_LANE_NO_GATES
c_defines_b1check := +define+PSS_LANE_NO_GATES
c_defines_revb :=
c_plusargs_c :=
c_plusargs_b1 := +b1_banks
c_plusargs_b1check :=
c_plusargs_revb := $(C_REVB_VERSIONS)
# The lane check reaches inside the lane, which the sign-off's bench may not do and a netlist can't
# offer, so it is bound in for these runs alone and is not among the design's bench files.
c_check_c = $(C_SRC)/tb/pss_lane_check.sv
c_check_b1 = $(C_SRC)/tb/pss_lane_check.sv
c_check_b1check = $(C_SRC)/tb/pss_lane_check.sv
c_check_revb :=

# One level: the RTL of design $(2) with C's bench met as $(7) (c, b1, b1check or revb), runs $(4) in
# the simulators $(6), logs in $(3)/ and a line a run in $(3).txt. A run is a +test word, and more
# plusargs can follow it joined by commas. A run gives PASS when every simulator ends it with the
# expected verdict $(5), BENCH PASS for pass and BENCH FAIL for fail. Anything else, a build error
# included, gives FAIL. With pass, the runs' Verilator total is held against the bench's limit.
define c_level
rm -rf $(3) $(3).txt; mkdir -p $(3); \
design=$(C_SRC)/$(call eco_design,$(1)); bench=$$(jq -r .bench.top $$design); \
{ echo --timescale 1ns/1ps $(c_defines_$(7)); jq -r '.files[]' $(2); printf '%s\n' $(C_MODELS); \
  jq -r '.bench.files[]' $$design | \
    awk -v check='$(if $(filter pss_lane,$(1)),$(c_check_$(7)))' '/pss_lane_tb\.sv$$/ && check != "" { print check } { print }'; } \
  > $(3)/files.f; \
built=yes; \
case " $(6) " in *" verilator "*) \
  $(call ECO_VERILATE,$(3)/obj,$(3)/files.f,$$bench) > $(3)/verilator.log 2>&1 || built=no;; esac; \
[ $$built = yes ] || echo "FAIL $(1): Verilator build, see $(3)/verilator.log" >> $(3).txt; \
total=0; count=0; runs="$(4)"; \
[ -n "$$runs" ] || echo "FAIL $(1): no runs" >> $(3).txt; \
for run in $$runs; do \
  args=$$(echo $$(echo $$run | tr , ' ') $(c_plusargs_$(7))); name=$$(echo $${run#+test=} | tr -d + | tr , _); \
  line=""; verdict=PASS; count=$$((count + 1)); \
  for simulator in $(6); do \
    log=$(3)/$$name.$$simulator.log; start=$$(date +%s.%N); \
    if [ $$simulator = simulator ]; then $(call SIMULATE,$(3)/files.f,$$bench) $$args > $$log 2>&1; \
    elif [ $$built = yes ]; then $(3)/obj/bench $$args +verilator+seed+$(SEED) > $$log 2>&1; \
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
  echo "$$verdict $(1) $$args: $$line" >> $(3).txt; \
done; \
case " $(6) " in *" verilator "*) if [ $(5) = pass ]; then \
  limit=$$(jq -r .bench.seconds $$design); \
  if awk -v total=$$total -v limit=$$limit 'BEGIN { exit !(total < limit) }'; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1): the runs in Verilator ($$count) take $$total s, limit $$limit s" >> $(3).txt; \
fi;; esac
endef

.PHONY: c-bench c-bench-b1 c-bench-revb c-mutants c-ci

# the workload muted as the power run records it, beside the listed runs
c-bench: c-src
	@$(call c_level,pss_lane,$(C_SRC)/designs/pss_lane.json,$(C_BENCH)/c_pss_lane,$(call c_runs,pss_lane),pass,simulator verilator,c)
	@$(call c_level,pss_lane,$(C_SRC)/designs/pss_lane.json,$(C_BENCH)/c_pss_lane_muted,+test=workload$(comma)+mute,pass,simulator,c)
	@$(call c_level,pss_top,$(C_SRC)/design.json,$(C_BENCH)/c_pss_top,$(call c_runs,pss_top),pass,simulator verilator,c)
	@$(call b1_report,$(C_BENCH)/c_pss_lane $(C_BENCH)/c_pss_lane_muted $(C_BENCH)/c_pss_top)

# B1's muted slots use their banks, so held to C's rule a muted run must fail at the lane check
c-bench-b1: c-src
	@$(call c_level,pss_lane,$(B1_SRC)/designs/pss_lane.json,$(C_BENCH)/b1_pss_lane,$(call c_new_runs,pss_lane),pass,simulator verilator,b1)
	@$(call c_level,pss_lane,$(B1_SRC)/designs/pss_lane.json,$(C_BENCH)/b1_pss_lane_check,+test=mutefirst,fail,simulator,b1check)
	@$(call b1_report,$(C_BENCH)/b1_pss_lane $(C_BENCH)/b1_pss_lane_check)

# Each run fails at its first mute or zero-metric check, which its line gives. Four of B1's changed runs
# changed only in their VERSION values, so with revision B's values they pass on revision B's RTL.
C_REVB_PASS_pss_lane := +test=workload +test=resets
C_REVB_PASS_pss_top := +test=shifts +test=shiftwrite

c-bench-revb: c-src
	@$(call c_level,pss_lane,$(ECO_SRC)/designs/pss_lane.json,$(C_BENCH)/revb_pss_lane,$(filter-out $(C_REVB_PASS_pss_lane),$(B1_CHANGED_pss_lane)) $(call b1_new_runs,pss_lane),fail,simulator verilator,revb)
	@$(call c_level,pss_top,$(ECO_SRC)/design.json,$(C_BENCH)/revb_pss_top,$(filter-out $(C_REVB_PASS_pss_top),$(B1_CHANGED_pss_top)) $(call b1_new_runs,pss_top),fail,simulator verilator,revb)
	@$(call c_level,pss_lane,$(ECO_SRC)/designs/pss_lane.json,$(C_BENCH)/revb_pss_lane_version,$(C_REVB_PASS_pss_lane),pass,simulator,revb)
	@$(call c_level,pss_top,$(ECO_SRC)/design.json,$(C_BENCH)/revb_pss_top_version,$(C_REVB_PASS_pss_top),pass,simulator,revb)
	@$(call b1_report,$(addprefix $(C_BENCH)/revb_,pss_lane pss_top pss_lane_version pss_top_version))

# One mutant: patch $(1) on a copy of the RTL of revision $(2) (b1 or c), whose design descriptions are
# under $(3), each run that the patch's "runs:" line names (level:test) in the simulator, and a line in
# the summary. A mutant is KILLED when one of its runs ends with BENCH FAIL and SURVIVED when all end
# with BENCH PASS; anything else is BROKEN.
define c_mutant
name=$(2)_$$(basename $(1) .patch); dir=$(C_MUTANTS)/$$name; \
rm -rf $$dir; mkdir -p $$dir; cp -r $(3)/rtl $$dir/; \
if ! patch -s -d $$dir -p1 --no-backup-if-mismatch < $(1) > $$dir/patch.log 2>&1; then \
  echo "BROKEN $$name: the patch does not apply" >> $(C_MUTANTS)/summary.txt; \
else \
  outcome=SURVIVED; detail=""; \
  for run in $$(sed -n 's/^runs: //p' $(1)); do \
    level=$${run%%:*}; test=$${run#*:}; \
    if [ $$level = pss_top ]; then design=design.json; else design=designs/$$level.json; fi; \
    { echo --timescale 1ns/1ps $(c_defines_$(2)); jq -r '.files[]' $(3)/$$design | sed "s#^$(3)/#$$dir/#"; \
      printf '%s\n' $(C_MODELS); jq -r '.bench.files[]' $(C_SRC)/$$design | \
      awk -v check=$$([ $$level = pss_lane ] && echo $(c_check_$(2))) \
        '/pss_lane_tb\.sv$$/ && check != "" { print check } { print }'; } > $$dir/$$level.f; \
    log=$$dir/$$level.$$test.log; \
    $(call SIMULATE,$$dir/$$level.f,$$(jq -r .bench.top $(C_SRC)/$$design)) +test=$$test $(c_plusargs_$(2)) \
      > $$log 2>&1; \
    if grep -q '^BENCH FAIL' $$log; then outcome=KILLED; \
      detail="$$detail$${detail:+; }$$level $$test: $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; \
    elif grep -q '^BENCH PASS' $$log; then detail="$$detail$${detail:+; }$$level $$test: pass"; \
    else [ $$outcome = KILLED ] || outcome=BROKEN; detail="$$detail$${detail:+; }$$level $$test: no verdict, see $$log"; fi; \
  done; \
  echo "$$outcome $$name ($$(head -n 1 $(1))): $$detail" >> $(C_MUTANTS)/summary.txt; \
fi
endef

c-mutants: c-src
	@mkdir -p $(C_MUTANTS); rm -f $(C_MUTANTS)/summary.txt
	@for patch in $(sort $(wildcard c/mutants/b1/*.patch)); do $(call c_mutant,$$patch,b1,$(B1_SRC)); done
	@for patch in $(sort $(wildcard c/mutants/c/*.patch)); do $(call c_mutant,$$patch,c,$(C_SRC)); done
	@cat $(C_MUTANTS)/summary.txt
	@! grep -qv '^KILLED' $(C_MUTANTS)/summary.txt

c-ci: c-src
	@began=$$(date +%s); \
	( $(call c_level,pss_lane,$(C_SRC)/designs/pss_lane.json,$(C_BENCH)/ci_c_pss_lane,$(call c_new_runs,pss_lane),pass,verilator,c) ) & \
	( $(call c_level,pss_lane,$(B1_SRC)/designs/pss_lane.json,$(C_BENCH)/ci_b1_pss_lane,$(call c_new_runs,pss_lane),pass,verilator,b1) ) & \
	wait; \
	echo "c-ci: bench builds and runs took $$(( $$(date +%s) - began )) s"
	@$(call b1_report,$(C_BENCH)/ci_c_pss_lane $(C_BENCH)/ci_b1_pss_lane)

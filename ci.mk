# checks that CI runs on every landing; the layout stages above supply the placed lane

SIGNOFF_OUT := build/signoff
LEVELS := pss_lane pss_top
# the bench and mutant runs are independent simulations, and take more cores than the flow; the
# two levels run side by side
CI_JOBS ?= 8
comma := ,

.PHONY: ci replica-check model-check docs-check bench mutants early-all xcheck

replica-check:
	python3 scripts/gen_replica.py --check

# in the simulator, which runs the model's self-check at once where a compiled build takes minutes
model-check:
	mkdir -p build/model
	printf '%s\n' rtl/pss_replica_pkg.sv model/pss_model_pkg.sv model/tests/model_check.sv > build/model/files.f
	$(call SIMULATE,build/model/files.f,model_check) > build/model/run.log 2>&1; tail -n 3 build/model/run.log
	grep -q "^0*[1-9][0-9]* passed, 0 failed" build/model/run.log

docs-check:
	for file in doc/*.rst runs/*.rst model/README.rst tools/README.rst checks/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

# both levels side by side, each with its log, which is shown when both have ended
define ci_levels
mkdir -p $(SIGNOFF_OUT); pids=""; \
for level in $(LEVELS); do \
  signoff run signoff/$$level.toml --only $(1) --out $(SIGNOFF_OUT)/$$level.$(2) -j $(CI_JOBS) \
    > $(SIGNOFF_OUT)/$$level.$(2).log 2>&1 & pids="$$pids $$!"; \
done; \
failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
for level in $(LEVELS); do cat $(SIGNOFF_OUT)/$$level.$(2).log; done; \
exit $$failed
endef

bench:
	$(call ci_levels,lock$(comma)design$(comma)bench$(comma)coverage,bench)

mutants:
	$(call ci_levels,mutants,mutants)

early-all:
	$(MAKE) early LEVEL=pss_lane
	$(MAKE) synth LEVEL=pss_top
	signoff run signoff/pss_top.toml --early build/pss_top/1_synth.v --out $(SIGNOFF_OUT)/pss_top.early -j $(THREADS)

ci: replica-check model-check docs-check bench mutants ci-flow bad-check-floorplan equivalence early-all eco-bench \
  eco-bench-frozen fast-sdc fast-lane-early revb-lane-early revb-lane-spares b1-ci revc-lane-early revc-lane-spares c-ci \
  busy-bench

# revision B's lane through placement, with its spares checked on the placed database, where the
# spare flops are not yet marked do-not-touch
.PHONY: revb-lane-spares
revb-lane-spares: revb-lane-placed
	$(MAKE) --no-print-directory REVISION=b LEVEL=pss_lane CHECKS=build/checks_ci \
	  SPARES_LANE_DB=$(REVB_LANE_BUILD)/3_4_spares.odb SPARES_PLACED=1 build/checks_ci/spares/pss_lane/spares.rpt
	@cat build/checks_ci/spares/pss_lane/spares-pss_lane.txt
	@grep -q '^PASS' build/checks_ci/spares/pss_lane/spares-pss_lane.txt

# The 1.25 GHz grade (0.800 ns): the released function, the frozen RTL with the late change
# (build/eco/src), synthesized and laid out from scratch on the released outlines and pins, in
# build/pss_lane_fast and build/pss_top_fast. The fast top places the fast lane's views. The
# 1.125 GHz builds are only read (the top's supply feeds, compared by check-sources).
FAST_LANE_BUILD := build/pss_lane_fast
FAST_TOP_BUILD := build/pss_top_fast
FAST_LANE_MAKE = $(MAKE) --no-print-directory GRADE=fast LEVEL=pss_lane BUILD=$(FAST_LANE_BUILD)
FAST_TOP_MAKE = $(MAKE) --no-print-directory GRADE=fast LEVEL=pss_top BUILD=$(FAST_TOP_BUILD) \
  LANE_BUILD=$(FAST_LANE_BUILD)

.PHONY: fast-sdc fast-synth fast-lane-placed fast-lane fast-top fast-lane-early

# the grade's constraints are generated from the 1.125 GHz ones, and must be current
fast-sdc:
	@scripts/fast_sdc.sh --check

fast-synth: eco-src fast-sdc
	@$(FAST_LANE_MAKE) synth

# the lane through placement, with its reports and floorplan check
fast-lane-placed: fast-synth
	@$(FAST_LANE_MAKE) reports check-floorplan

# the lane to GDS with its views and picture
fast-lane: fast-lane-placed
	@$(FAST_LANE_MAKE) views gds routed-picture

# the top with the fast lane's views in all eight places
fast-top: fast-lane
	@$(FAST_TOP_MAKE) top-layout check-floorplan check-sources

# every own check on the grade, in build/checks_fast: the same checks as the 1.125 GHz design's,
# on the fast builds, the grade's constraints and the patched sources
FAST_CHECKS := build/checks_fast
FAST_CHECK_ARGS = CHECKS=$(FAST_CHECKS) CHECK_LANE_BUILD=$(FAST_LANE_BUILD) CHECK_TOP_BUILD=$(FAST_TOP_BUILD) \
  FLAT_SDC=constraints/fast/pss_top_MODE.sdc CLOCK_SDC=constraints/fast/LEVEL_MODE.sdc \
  XCHECK_LIST=$(FAST_CHECKS)/pss_xcheck_tb.f \
  GATE_WORKLOAD_SOURCES="$(addprefix $(ECO_SRC)/,rtl/pss_pkg.sv rtl/pss_replica_pkg.sv model/pss_model_pkg.sv \
    tb/pss_tb_pkg.sv tb/pss_lane_tb.sv)"

.PHONY: own-checks-fast

own-checks-fast: eco-src
	@mkdir -p $(FAST_CHECKS)
	@sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' tb/pss_xcheck_tb.f > $(FAST_CHECKS)/pss_xcheck_tb.f
	@$(MAKE) --no-print-directory GRADE=fast $(FAST_CHECK_ARGS) own-checks

# the fast lane's constraints and taps before routing, for CI
fast-lane-early: fast-lane-placed
	signoff run signoff/pss_lane_fast.toml --early $(FAST_LANE_BUILD)/3_4_spares.def \
	  --out build/signoff/pss_lane_fast.early -j $(THREADS)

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

# Masks of revision B1 against revision B. Only metal and via layers may differ in the lane, in the
# top level (its own shapes and cells, the lane's contents left to the lane) and in the assembled
# chip. Release 1.0 against revision B must fail on its base layers.
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --threads $(THREADS)
MASKS_RELEASE_LANE ?= build/pss_lane/views/pss_lane.gds
MASKS_RELEASE_TOP ?= build/pss_top/6_final.gds
MASKS_BASE_LANE ?= build/pss_lane_revb/views/pss_lane.gds
MASKS_BASE_TOP ?= build/pss_top_revb/6_final.gds
MASKS_CHANGE_LANE ?= build/pss_lane_b1/views/pss_lane.gds
MASKS_CHANGE_TOP ?= build/pss_top_b1/6_final.gds
MASKS_REPORT ?= build/pss_top_b1/reports/b1_masks.txt
MASKS_BAD := build/checks/bad/masks

# one compare, shown and added to the report as it ends
define mask_compare
$(MASK_LAYERS) $(1) > $(MASKS_REPORT).part 2>&1 || failed=1; \
tee -a $(MASKS_REPORT) < $(MASKS_REPORT).part; rm -f $(MASKS_REPORT).part
endef

# a compare that must fail, and on base layers
define mask_bad
@if $(MASK_LAYERS) --name '$(1)' $(2) > $(MASKS_BAD)/$(3).txt 2>&1; then \
  cat $(MASKS_BAD)/$(3).txt; echo "bad-b1-masks: release 1.0 against revision B passed at the $(1)"; exit 1; fi
@cat $(MASKS_BAD)/$(3).txt; grep -q '^FAIL $(1): base layers differ: ' $(MASKS_BAD)/$(3).txt || \
  { echo "bad-b1-masks: the $(1) failed, but not on its base layers"; exit 1; }
endef

.PHONY: b1-masks bad-b1-masks

b1-masks:
	@mkdir -p $(dir $(MASKS_REPORT)); rm -f $(MASKS_REPORT)
	@failed=0; \
	$(call mask_compare,--name lane --cell pss_lane $(MASKS_BASE_LANE) $(MASKS_CHANGE_LANE)); \
	$(call mask_compare,--name 'top level' --cell pss_top --without pss_lane $(MASKS_BASE_TOP) $(MASKS_CHANGE_TOP)); \
	$(call mask_compare,--name chip --cell pss_top $(MASKS_BASE_TOP) $(MASKS_CHANGE_TOP)); \
	if [ $$failed = 0 ]; then echo "PASS b1-masks: metal and via layers only, in the lane, the top level and the chip"; \
	else echo "FAIL b1-masks: see $(MASKS_REPORT)"; fi | tee -a $(MASKS_REPORT); exit $$failed

bad-b1-masks:
	@rm -rf $(MASKS_BAD); mkdir -p $(MASKS_BAD)
	$(call mask_bad,lane,--cell pss_lane $(MASKS_RELEASE_LANE) $(MASKS_BASE_LANE),lane)
	$(call mask_bad,top level,--cell pss_top --without pss_lane $(MASKS_RELEASE_TOP) $(MASKS_BASE_TOP),top)
	@echo "bad-b1-masks: failed as it should, on the base layers of the lane and the top level"

# The mend of STATUS busy on revision B, against revision B's base layout as released: only metal
# and via layers may differ, in the top level and in the chip (the lane is not changed).
.PHONY: revb-busy-masks
revb-busy-masks: MASKS_REPORT := build/pss_top_revb/reports/busy_masks.txt
revb-busy-masks:
	@mkdir -p $(dir $(MASKS_REPORT)); rm -f $(MASKS_REPORT)
	@failed=0; \
	$(call mask_compare,--name 'top level' --cell pss_top --without pss_lane build/pss_top_revb_base/6_final.gds build/pss_top_revb/6_final.gds); \
	$(call mask_compare,--name chip --cell pss_top build/pss_top_revb_base/6_final.gds build/pss_top_revb/6_final.gds); \
	if [ $$failed = 0 ]; then echo "PASS revb-busy-masks: metal and via layers only, in the top level and the chip"; \
	else echo "FAIL revb-busy-masks: see $(MASKS_REPORT)"; fi | tee -a $(MASKS_REPORT); exit $$failed

# hand-off of both levels, frozen, eco, the 1.25 GHz grade (fast), revision B (revb), revision B1
# (b1) and revision C (revc), in build/handoff/VARIANT/LEVEL
HANDOFF := build/handoff
HANDOFF_LANE ?= build/pss_lane
HANDOFF_TOP ?= build/pss_top
HANDOFF_ECO_LANE := build/pss_lane_eco
HANDOFF_ECO_TOP := build/pss_top_eco

# the targets that bring each variant's layouts up to date; empty hands off the builds as they stand
HANDOFF_FROZEN_LAYOUTS ?= handoff-frozen-layouts
HANDOFF_ECO_LAYOUTS ?= eco-lane eco-top
HANDOFF_FAST_LAYOUTS ?= fast-top
HANDOFF_REVB_LAYOUTS ?= revb-top
HANDOFF_B1_LAYOUTS ?= b1-top
HANDOFF_REVC_LAYOUTS ?= revc-top

.PHONY: handoff handoff-frozen handoff-eco handoff-fast handoff-revb handoff-b1 handoff-revc handoff-frozen-layouts \
        handoff-variant

handoff: handoff-frozen handoff-eco handoff-fast handoff-revb handoff-b1 handoff-revc

handoff-frozen-layouts:
	$(MAKE) LEVEL=pss_lane BUILD=$(HANDOFF_LANE) views gds
	$(MAKE) LEVEL=pss_top BUILD=$(HANDOFF_TOP) LANE_BUILD=$(HANDOFF_LANE) top-layout

handoff-frozen: $(HANDOFF_FROZEN_LAYOUTS)
	$(MAKE) LEVEL=pss_top LANE_BUILD=$(HANDOFF_LANE) HANDOFF_TOP_BUILD=$(HANDOFF_TOP) \
	  HANDOFF_VARIANT=frozen handoff-variant

handoff-eco: $(HANDOFF_ECO_LAYOUTS)
	$(MAKE) LEVEL=pss_top LANE_BUILD=$(HANDOFF_ECO_LANE) HANDOFF_TOP_BUILD=$(HANDOFF_ECO_TOP) \
	  HANDOFF_VARIANT=eco handoff-variant

handoff-fast: $(HANDOFF_FAST_LAYOUTS)
	$(MAKE) GRADE=fast LEVEL=pss_top BUILD=$(FAST_TOP_BUILD) LANE_BUILD=$(FAST_LANE_BUILD) \
	  HANDOFF_TOP_BUILD=$(FAST_TOP_BUILD) HANDOFF_VARIANT=fast handoff-variant

handoff-revb: $(HANDOFF_REVB_LAYOUTS)
	$(MAKE) REVISION=b LEVEL=pss_top BUILD=$(REVB_TOP_BUILD) LANE_BUILD=$(REVB_LANE_BUILD) \
	  HANDOFF_TOP_BUILD=$(REVB_TOP_BUILD) HANDOFF_VARIANT=revb handoff-variant

handoff-b1: $(HANDOFF_B1_LAYOUTS)
	$(MAKE) REVISION=b1 LEVEL=pss_top BUILD=$(B1_TOP_BUILD) LANE_BUILD=$(B1_LANE_BUILD) \
	  HANDOFF_TOP_BUILD=$(B1_TOP_BUILD) HANDOFF_VARIANT=b1 handoff-variant

handoff-revc: $(HANDOFF_REVC_LAYOUTS)
	$(MAKE) REVISION=c LEVEL=pss_top BUILD=$(REVC_TOP_BUILD) LANE_BUILD=$(REVC_LANE_BUILD) \
	  HANDOFF_TOP_BUILD=$(REVC_TOP_BUILD) HANDOFF_VARIANT=revc handoff-variant

ifeq ($(LEVEL),pss_top)

HANDOFF_VARIANT ?= frozen
HANDOFF_TOP_BUILD ?= $(BUILD)
HANDOFF_OUT = $(HANDOFF)/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(HANDOFF)/work/$(HANDOFF_VARIANT)
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_TOP_DEF = $(HANDOFF_TOP_BUILD)/6_final.def
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/$(TOP)/views

# The top's own database where its build has one, else one read from its DEF. The views session
# reads it from the work folder, where the build's database stands as a link.
HANDOFF_BUILD_DB := $(wildcard $(HANDOFF_TOP_BUILD)/6_final.odb)
HANDOFF_TOP_DB = $(HANDOFF_WORK)/$(TOP)/6_final.odb
HANDOFF_VIEWS_INPUTS = $(HANDOFF_TOP_DB) flow/common.tcl flow/views.tcl $(SDC_FILES)
handoff_views = env FLOW_BUILD=$(HANDOFF_WORK)/$(TOP) VIEWS_CORNER=$(1) VIEWS_SOURCE=6_final

# the top's GDS keeps the lanes as empty cells; the chip's takes the lane's GDS into them
HANDOFF_CELL_GDS = $(filter-out $(LANE_GDS),$(FLOW_GDS))

# copies as {source name} pairs; the lane's mode constraints bring the files they source
HANDOFF_CORNERS := ss tt ff
HANDOFF_LANE_FILES = \
  $(LANE_BUILD)/6_final.odb $(LANE)/$(LANE).odb \
  $(LANE_BUILD)/6_final.def $(LANE)/$(LANE).def \
  $(LANE_VIEWS)/$(LANE).gds $(LANE)/$(LANE).gds \
  $(LANE_VIEWS)/$(LANE).lef $(LANE)/$(LANE).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/$(LANE)_$(corner).lib $(LANE)/$(LANE)_$(corner).lib) \
  $(LANE_VIEWS)/$(LANE).v $(LANE)/$(LANE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/$(LANE)_$(corner).spef $(LANE)/$(LANE)_$(corner).spef) \
  $(foreach sdc,func shift clocks ports,$(SDC_DIR)/$(LANE)_$(sdc).sdc $(LANE)/$(LANE)_$(sdc).sdc)
HANDOFF_TOP_FILES = \
  $(or $(HANDOFF_BUILD_DB),$(HANDOFF_TOP_DB)) $(TOP)/$(TOP).odb \
  $(HANDOFF_TOP_DEF) $(TOP)/$(TOP).def \
  $(HANDOFF_WORK)/$(TOP).gds $(TOP)/$(TOP).gds \
  $(HANDOFF_TOP_VIEWS)/$(TOP).lef $(TOP)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP)/$(TOP)_$(corner).lib) \
  $(HANDOFF_TOP_BUILD)/6_final.v $(TOP)/$(TOP).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/$(TOP)_$(corner).spef $(TOP)/$(TOP)_$(corner).spef) \
  $(foreach sdc,func shift,$(SDC_DIR)/$(TOP)_$(sdc).sdc $(TOP)/$(TOP)_$(sdc).sdc) \
  $(HANDOFF_WORK)/$(TOP)_chip.gds $(TOP)/$(TOP)_chip.gds
HANDOFF_FILES = $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)
HANDOFF_SOURCES = $(foreach index,$(shell seq 1 2 $(words $(HANDOFF_FILES))),$(word $(index),$(HANDOFF_FILES)))
HANDOFF_NAMES = $(foreach index,$(shell seq 2 2 $(words $(HANDOFF_FILES))),$(word $(index),$(HANDOFF_FILES)))

handoff-variant:
	@if [ "$(LANE_LEF)" != "$(LANE_VIEWS)/$(LANE).lef" ]; then \
	  echo "handoff $(HANDOFF_VARIANT): $(LANE_VIEWS) holds no lane views"; exit 1; fi
	@mkdir -p $(HANDOFF_WORK)/$(TOP)
ifneq ($(HANDOFF_BUILD_DB),)
	@ln -sfn $(abspath $(HANDOFF_BUILD_DB)) $(HANDOFF_TOP_DB)
else
	@if [ -L $(HANDOFF_TOP_DB) ]; then rm $(HANDOFF_TOP_DB); fi
	@$(STAGE) 0_database $(HANDOFF_LOGS)/0_database.log \
	  "$(HANDOFF_TOP_DEF) $(LANE_LEF) flow/common.tcl flow/handoff_db.tcl" "$(HANDOFF_TOP_DB)" \
	  env FLOW_BUILD=$(HANDOFF_WORK)/$(TOP) HANDOFF_DEF=$(HANDOFF_TOP_DEF) $(LAYOUT) flow/handoff_db.tcl
endif

	@$(STAGE) 1_views_ss $(HANDOFF_LOGS)/1_views_ss.log "$(HANDOFF_VIEWS_INPUTS) $(LANE_LIB_SLOW)" \
	  "$(addprefix $(HANDOFF_TOP_VIEWS)/$(TOP),_ss.lib .lef .v _ss.spef)" \
	  $(call handoff_views,ss) $(LAYOUT) flow/views.tcl
	@$(STAGE) 1_views_tt $(HANDOFF_LOGS)/1_views_tt.log "$(HANDOFF_VIEWS_INPUTS) $(LANE_LIB_TYPICAL)" \
	  "$(addprefix $(HANDOFF_TOP_VIEWS)/$(TOP),_tt.lib _tt.spef)" \
	  $(call handoff_views,tt) FLOW_LIBS_TYPICAL="$(call cell_libs,TT) $(LANE_LIB_TYPICAL)" $(LAYOUT) flow/views.tcl
	@$(STAGE) 1_views_ff $(HANDOFF_LOGS)/1_views_ff.log "$(HANDOFF_VIEWS_INPUTS) $(LANE_LIB_FAST)" \
	  "$(addprefix $(HANDOFF_TOP_VIEWS)/$(TOP),_ff.lib _ff.spef)" \
	  $(call handoff_views,ff) $(LAYOUT) flow/views.tcl

	@$(STAGE) 2_gds_top $(HANDOFF_LOGS)/2_gds_top.log "$(HANDOFF_TOP_DEF) $(LANE_LEF) flow/gds.py" \
	  "$(HANDOFF_WORK)/$(TOP).gds" env FLOW_GDS="$(HANDOFF_CELL_GDS)" FLOW_GDS_EMPTY=$(LANE) \
	  $(or $(PYTHON_EXE),python3) flow/gds.py $(HANDOFF_TOP_DEF) $(HANDOFF_WORK)/$(TOP).gds $(TOP)
	@$(STAGE) 2_gds_chip $(HANDOFF_LOGS)/2_gds_chip.log "$(HANDOFF_TOP_DEF) $(LANE_LEF) $(LANE_GDS) flow/gds.py" \
	  "$(HANDOFF_WORK)/$(TOP)_chip.gds" $(or $(PYTHON_EXE),python3) flow/gds.py $(HANDOFF_TOP_DEF) $(HANDOFF_WORK)/$(TOP)_chip.gds $(TOP)

	@$(STAGE) 3_package $(HANDOFF_LOGS)/3_package.log "flow/handoff_package.tcl $(HANDOFF_SOURCES)" \
	  "$(addprefix $(HANDOFF_OUT)/,$(HANDOFF_NAMES) MANIFEST.txt)" \
	  env HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_FILES="$(HANDOFF_FILES)" \
	  HANDOFF_SOURCES="$(HANDOFF_VARIANT) hand-off of $(LANE_BUILD) and $(HANDOFF_TOP_BUILD)" \
	  tclsh flow/handoff_package.tcl
	@echo "handoff $(HANDOFF_VARIANT): $(words $(HANDOFF_NAMES)) files in $(HANDOFF_OUT), listed in MANIFEST.txt"

endif

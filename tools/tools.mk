# synthesis: gatesyn; layout: laypnr; equivalence: eqcheck; simulation: poppy; pictures: openroad
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE := gatesyn $(SYNTH_SCRIPT)
LAYOUT := laypnr -threads $(THREADS) -no_init -no_splash -exit
CHECK_LOGS := tools/check_logs.sh
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
READ_ACTIVITY := tools/read_activity.tcl

EQCHECK_DIR := $(BUILD)/eqcheck

.PHONY: equivalence

equivalence: $(PLACED_TARGET)
	@$(STAGE) 4_eqcheck $(LOGS)/4_eqcheck.log \
	  "$(RTL) $(PLACED).v tools/eqcheck.sh" "$(EQCHECK_DIR)/report.json" \
	  tools/eqcheck.sh $(LEVEL) $(PLACED).v $(EQCHECK_DIR)

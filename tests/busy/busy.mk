# A START stays refused from its acceptance to the end of its drain, a ring reset alone between the
# launch and the first beat included (the specification, section Node 0 STATUS). The locked top bench
# has no such case, so tests/busy/tb.patch adds run busyreset to a copy of it: a search launched with
# no beat offered, a ring reset alone, a START that must be refused, the search run to its end and no
# second launch after its drain. busy-bench runs it in the simulator on the RTL of release 1.0, of the
# late change (also that of revision B and the 1.25 GHz grade), of B1 and of C, where it must pass, and
# on release 1.0's RTL with a mend that only moves busy (tests/busy/moved_only.patch: the refusal and
# pending read the first beat's flag alone), where it must fail. A line a design goes to
# build/busy/summary.txt.
ifndef SIMULATE
include tools/sim.mk
endif

BUSY_BENCH := build/busy
# name, design description, expected verdict, patch on the RTL
BUSY_DESIGNS := release:design.json:pass: eco:$(ECO_SRC)/design.json:pass: \
  b1:$(B1_SRC)/design.json:pass: c:$(C_SRC)/design.json:pass: \
  moved_only:design.json:fail:tests/busy/moved_only.patch

.PHONY: busy-bench

busy-bench: c-src
	@rm -rf $(BUSY_BENCH); mkdir -p $(BUSY_BENCH)
	@failed=0; for entry in $(BUSY_DESIGNS); do \
	  name=$$(echo $$entry | cut -d: -f1); design=$$(echo $$entry | cut -d: -f2); \
	  expect=$$(echo $$entry | cut -d: -f3); rtl_patch=$$(echo $$entry | cut -d: -f4); \
	  root=$$(dirname $$design); dir=$(BUSY_BENCH)/$$name; mkdir -p $$dir/tb $$dir/rtl; \
	  cp $$(jq -r '.bench.files[] | select(endswith("pss_top_tb.sv"))' $$design) $$dir/tb/pss_top_tb.sv; \
	  patch -s -d $$dir -p1 --no-backup-if-mismatch < tests/busy/tb.patch || \
	    { echo "FAIL $$name: tests/busy/tb.patch does not apply" >> $(BUSY_BENCH)/summary.txt; failed=1; continue; }; \
	  jq -r '.files[]' $$design > $$dir/rtl.f; \
	  if [ -n "$$rtl_patch" ]; then \
	    for file in $$(grep -E '/?rtl/' $$dir/rtl.f); do cp $$file $$dir/rtl/; done; \
	    patch -s -d $$dir -p1 --no-backup-if-mismatch < $$rtl_patch || \
	      { echo "FAIL $$name: $$rtl_patch does not apply" >> $(BUSY_BENCH)/summary.txt; failed=1; continue; }; \
	    sed -E "s#^(.*/)?rtl/#$$dir/rtl/#" $$dir/rtl.f > $$dir/rtl.f.new && mv $$dir/rtl.f.new $$dir/rtl.f; \
	  fi; \
	  { cat $$dir/rtl.f; ls $$root/tb/fakeram7_128x64.sv $$root/tb/cells/*.sv; \
	    jq -r '.bench.files[] | select(endswith("pss_top_tb.sv") | not)' $$design; echo $$dir/tb/pss_top_tb.sv; } > $$dir/files.f; \
	  log=$$dir/busyreset.log; \
	  $(call SIMULATE,$$dir/files.f,$$(jq -r .bench.top $$design)) +test=busyreset > $$log 2>&1; status=$$?; \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log; then result=pass; \
	  elif grep -q '^BENCH FAIL' $$log; then result="fail, $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; \
	  else result="no verdict, $$(grep -m 1 -iE 'error' $$log)"; fi; \
	  if [ "$${result%%,*}" = $$expect ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$name +test=busyreset (expected $$expect): $$result" >> $(BUSY_BENCH)/summary.txt; \
	done; cat $(BUSY_BENCH)/summary.txt; exit $$failed

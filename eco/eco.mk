# The late change: patches to the frozen sources, applied to a copy in build/eco/src. The frozen
# rtl/, model/ and tb/ stay as they are, so that the frozen design still builds from them. The
# copy's design descriptions name the copied files; a file that no patch changes keeps its date.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl model tb designs design.json
ECO_PREFIX_JQ := def eco: if test("^(rtl|model|tb)/") then "$(ECO_SRC)/" + . else . end; \
  .files |= map(eco) | .model |= eco | .bench.files |= map(eco)

.PHONY: eco-src

eco-src:
	@rm -rf $(ECO_SRC).new; mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@for design in $(ECO_SRC).new/designs/*.json $(ECO_SRC).new/design.json; do \
	  jq '$(ECO_PREFIX_JQ)' $$design > $$design.tmp && mv $$design.tmp $$design || exit 1; \
	done
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_PATCHES) applied in $(ECO_SRC)"

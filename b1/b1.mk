# Revision B1: patches on revision B's sources (build/eco/src), applied to a copy in build/b1/src.
# Revision B's sources, benches and model stay as they are. The copy's design descriptions name
# the copied files.
B1_SRC := build/b1/src
B1_PATCHES := $(sort $(wildcard b1/*.patch))
B1_PREFIX_JQ := def b1: sub("^$(ECO_SRC)/"; "$(B1_SRC)/"); \
  .files |= map(b1) | .model |= b1 | .bench.files |= map(b1)

.PHONY: b1-src

b1-src: eco-src
	@rm -rf $(B1_SRC).new; mkdir -p $(B1_SRC).new $(B1_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(B1_SRC).new/
	@for patch in $(B1_PATCHES); do \
	  patch -s -d $(B1_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "b1-src: $$patch does not apply"; exit 1; }; \
	done
	@for design in $(B1_SRC).new/designs/*.json $(B1_SRC).new/design.json; do \
	  jq '$(B1_PREFIX_JQ)' $$design > $$design.tmp && mv $$design.tmp $$design || exit 1; \
	done
	@rsync -rc --delete $(B1_SRC).new/ $(B1_SRC)/
	@rm -rf $(B1_SRC).new
	@echo "b1-src: $(B1_PATCHES) applied in $(B1_SRC)"

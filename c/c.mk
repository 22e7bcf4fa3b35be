# Revision C: patches on revision B1's sources (build/b1/src), applied to a copy in build/c/src.
# B1's sources, benches and model stay as they are. The copy's design descriptions name the copied
# files.
C_SRC := build/c/src
C_PATCHES := $(sort $(wildcard c/*.patch))
C_PREFIX_JQ := def c: sub("^$(B1_SRC)/"; "$(C_SRC)/"); \
  .files |= map(c) | .model |= c | .bench.files |= map(c)

.PHONY: c-src

c-src: b1-src
	@rm -rf $(C_SRC).new; mkdir -p $(C_SRC).new $(C_SRC)
	@cp -r $(addprefix $(B1_SRC)/,$(ECO_TREES)) $(C_SRC).new/
	@for patch in $(C_PATCHES); do \
	  patch -s -d $(C_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "c-src: $$patch does not apply"; exit 1; }; \
	done
	@for design in $(C_SRC).new/designs/*.json $(C_SRC).new/design.json; do \
	  jq '$(C_PREFIX_JQ)' $$design > $$design.tmp && mv $$design.tmp $$design || exit 1; \
	done
	@rsync -rc --delete $(C_SRC).new/ $(C_SRC)/
	@rm -rf $(C_SRC).new
	@echo "c-src: $(or $(C_PATCHES),no patch) applied in $(C_SRC)"

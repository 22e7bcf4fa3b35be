# Revision B's base: revision B's sources (build/eco/src) with the spine as it was laid out and
# released (revb/base.patch), in a copy in build/revb/src. Revision B's top is laid out from it in
# build/pss_top_revb_base, and build/pss_top_revb is that layout with the mend of STATUS busy made
# from its spare cells (flow/revb.mk). The lane is not in the patch, and is laid out from
# build/eco/src.
REVB_BASE_SRC := build/revb/src
REVB_BASE_PATCHES := revb/base.patch
REVB_BASE_PREFIX_JQ := def base: sub("^$(ECO_SRC)/"; "$(REVB_BASE_SRC)/"); \
  .files |= map(base) | .model |= base | .bench.files |= map(base)

.PHONY: revb-base-src

revb-base-src: eco-src
	@rm -rf $(REVB_BASE_SRC).new; mkdir -p $(REVB_BASE_SRC).new $(REVB_BASE_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(REVB_BASE_SRC).new/
	@for patch in $(REVB_BASE_PATCHES); do \
	  patch -s -d $(REVB_BASE_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "revb-base-src: $$patch does not apply"; exit 1; }; \
	done
	@for design in $(REVB_BASE_SRC).new/designs/*.json $(REVB_BASE_SRC).new/design.json; do \
	  jq '$(REVB_BASE_PREFIX_JQ)' $$design > $$design.tmp && mv $$design.tmp $$design || exit 1; \
	done
	@rsync -rc --delete $(REVB_BASE_SRC).new/ $(REVB_BASE_SRC)/
	@rm -rf $(REVB_BASE_SRC).new
	@echo "revb-base-src: $(REVB_BASE_PATCHES) applied in $(REVB_BASE_SRC)"

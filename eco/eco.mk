# -----------------------------------------------------------------------------
# eco.mk
# Patched source copy of the slide revision
# -----------------------------------------------------------------------------

# The base sources stay as they are. The slide revision is the base tree with
# the patches of eco/ applied, in a copy under the build folder. rsync
# --checksum keeps the dates of files whose content did not change, so later
# stages rerun only on a real change.
SLIDE_SRC      ?= $(CURDIR)/build/slide/src
SLIDE_PATCHES   = eco/slide_rtl.patch eco/slide_bench.patch

.PHONY: slide-source
slide-source: $(SLIDE_SRC)/.applied

$(SLIDE_SRC)/.applied: $(SLIDE_PATCHES) FORCE
	@rm -rf $(SLIDE_SRC).new
	@mkdir -p $(SLIDE_SRC).new $(SLIDE_SRC)
	@cp -r rtl tb model $(SLIDE_SRC).new/
	@for patch in $(SLIDE_PATCHES); do \
	  patch -s -d $(SLIDE_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@rsync -r --checksum --delete --exclude .applied $(SLIDE_SRC).new/ $(SLIDE_SRC)/
	@rm -rf $(SLIDE_SRC).new
	@sha256sum $(SLIDE_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slide sources patched"; fi

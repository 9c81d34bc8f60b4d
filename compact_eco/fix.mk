# ============================================================================
# fix.mk
# Sources of release 1.4, the fix on the compact derivative
# ============================================================================

# A copy of rtl/ and tb/ with release 1.1's patches and then the fix's
# applied. The bench patches hold the top-level bench with its model, and
# the register block bench. The register bench's file list is rewritten to
# the copy.
FIX_DIR      := build/avs3_itx_compact_eco
FIX_SRC      := $(FIX_DIR)/src
FIX_PATCHES  := compact_eco/rtl.patch $(wildcard compact_eco/tb.patch compact_eco/regs_tb.patch)

.PHONY: fix-sources
fix-sources: $(FIX_SRC)/patched

$(FIX_SRC)/patched.stamp: eco/rtl.patch eco/tb.patch $(FIX_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ eco/rtl.patch eco/tb.patch $(FIX_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f | sort)

$(FIX_SRC)/patched: $(FIX_SRC)/patched.stamp
	rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb
	mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch
	for p in $(FIX_PATCHES); do patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	sed -e 's#^rtl/#$(FIX_SRC)/rtl/#' -e 's#^tb/#$(FIX_SRC)/tb/#' tb/itx_regs_tb.f > $(FIX_SRC)/tb/itx_regs_tb.f
	touch $@

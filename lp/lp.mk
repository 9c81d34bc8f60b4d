# ============================================================================
# lp.mk
# Sources of release 1.5, the power recovery of release 1.1
# ============================================================================

# A copy of rtl/ with release 1.1's patch and then the level's applied. The
# level runs release 1.1's bench, from that release's own copy.
LP_DIR     := build/avs3_itx_lp
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := lp/rtl.patch

.PHONY: lp-sources
lp-sources: $(LP_SRC)/patched

$(LP_SRC)/patched.stamp: eco/rtl.patch $(LP_PATCHES) $(wildcard rtl/*.sv) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ eco/rtl.patch $(LP_PATCHES) $(wildcard rtl/*.sv)

$(LP_SRC)/patched: $(LP_SRC)/patched.stamp build/avs3_itx_eco/src/patched
	rm -rf $(LP_SRC)/rtl
	mkdir -p $(LP_SRC)
	cp -r rtl $(LP_SRC)/
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	for p in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

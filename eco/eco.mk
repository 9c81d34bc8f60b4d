# ============================================================================
# eco.mk
# Sources and layout of release 1.1
# ============================================================================

# The patched sources are made in either mode. With ECO=1, RESULTS_DIR is
# release 1.1's folder, and its layout is built from the synthesized
# patched RTL with the release's stages.
ECO_SRC := $(ECO_DIR)/src

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of rtl/ and tb/ with the ECO's patches applied. The register
# bench's file list is rewritten to the copy.
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched.stamp: eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv) $(shell find tb -type f) FORCE
	@scripts/stamp.sh $@ eco/rtl.patch eco/tb.patch $(wildcard rtl/*.sv) $(shell find tb -type f | sort)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tb/itx_regs_tb.f > $(ECO_SRC)/tb/itx_regs_tb.f
	touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stages read the synthesized patched RTL (SYNTH_NETLIST, set ahead of
# them in the Makefile).
ifneq ($(ECO),)
MANIFEST_TITLE := release 1.1, core clock $(CORE_PERIOD_PS) ps
endif

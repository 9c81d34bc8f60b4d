# ============================================================================
# fix.mk
# Sources of release 1.4, the metal-only fix on the compact derivative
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

# ----------------------------------------------------------------------------
# Gate patch
# ----------------------------------------------------------------------------
# compact_eco/gates.tsv gives the patch by role; the spare query writes the
# connection list compact_eco/patch.tsv and the list of used spares
# compact_eco/spares_used.tsv from release 1.3's inventory and final layout
# (make fix-patch-list, run once, and committed). The patched netlist is
# release 1.3's final netlist with the list's connections.
FIX_BASE_DIR        := build/avs3_itx_compact
FIX_BASE_DEF        := $(FIX_BASE_DIR)/final/avs3_itx.def
FIX_BASE_NETLIST    := $(FIX_BASE_DIR)/final/avs3_itx.v
FIX_PATCH           := compact_eco/patch.tsv
FIX_USED            := compact_eco/spares_used.tsv
FIX_PATCHED_NETLIST := $(FIX_DIR)/patch/avs3_itx.v

.PHONY: fix-patch-list fix-patched-netlist
fix-patch-list: compact_eco/gates.tsv compact/spares.tsv scripts/fix_spares.py
	python3 scripts/fix_spares.py choose compact_eco/gates.tsv compact/spares.tsv $(FIX_BASE_DEF) $(FIX_BASE_NETLIST) \
	  $(FIX_PATCH) $(FIX_USED)

fix-patched-netlist: $(FIX_PATCHED_NETLIST)

$(FIX_PATCHED_NETLIST): $(FIX_PATCH) $(FIX_BASE_NETLIST) scripts/fix_spares.py
	@mkdir -p $(@D)
	python3 scripts/fix_spares.py apply $(FIX_PATCH) $(FIX_BASE_NETLIST) $@

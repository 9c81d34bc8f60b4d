# ============================================================================
# sram8.mk
# Sources of release 1.6, the derivative with eight 128x64 transpose banks
# ============================================================================

# A copy of rtl/ with release 1.1's patch and then the level's applied. The
# level runs release 1.1's bench, from that release's own copy.
SRAM8_DIR     := build/avs3_itx_sram8
SRAM8_SRC     := $(SRAM8_DIR)/src
SRAM8_PATCHES := sram8/rtl.patch
SRAM8_MACRO   := fakeram7_128x64
# The channel between the two columns and the cluster's centre as a share
# of the die width, as sram8/settings.tcl sets them; the floorplan check
# holds the layout to them.
SRAM8_CHANNEL_UM := 20.0
SRAM8_CENTRE     := 0.4445

.PHONY: sram8-sources
sram8-sources: $(SRAM8_SRC)/patched

$(SRAM8_SRC)/patched.stamp: eco/rtl.patch $(SRAM8_PATCHES) $(wildcard rtl/*.sv) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ eco/rtl.patch $(SRAM8_PATCHES) $(wildcard rtl/*.sv)

$(SRAM8_SRC)/patched: $(SRAM8_SRC)/patched.stamp build/avs3_itx_eco/src/patched
	rm -rf $(SRAM8_SRC)/rtl
	mkdir -p $(SRAM8_SRC)
	cp -r rtl $(SRAM8_SRC)/
	patch -d $(SRAM8_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	for p in $(SRAM8_PATCHES); do patch -d $(SRAM8_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	touch $@

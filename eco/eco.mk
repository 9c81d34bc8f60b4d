# ============================================================================
# eco.mk
# Release 1.1 ECO stages on the release 1.0 layout
# ============================================================================

# The patched sources and the cone patch are made in either mode. With
# ECO=1, RESULTS_DIR is the ECO's folder, and the layout stages below patch
# the release layout, which its own make brings up to date first.
ECO_SRC     := $(ECO_DIR)/src
ECO_PLAN    := $(ECO_DIR)/cones/plan.tcl
ECO_START   := $(RELEASE_DIR)/final.odb
ECO_CHAINS  := $(RELEASE_DIR)/scan_chains.tsv

export ECO_START ECO_PLAN ECO_CHAINS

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
# Cone patch
# ----------------------------------------------------------------------------
$(ECO_PLAN): $(ECO_SYNTH) $(RELEASE_DIR)/final/$(DESIGN).v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_SYNTH) $(RELEASE_DIR)/final/$(DESIGN).v $(@D) > $(@D)/cones.log 2>&1 \
	  || { tail -20 $(@D)/cones.log; exit 1; }
	tail -1 $(@D)/cones.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
ifneq ($(ECO),)
SYNTH_NETLIST  := $(ECO_SYNTH)
MANIFEST_TITLE := release 1.1 ECO on the release 1.0 layout

$(RELEASE_DIR)/final.odb: FORCE
	@$(MAKE) --no-print-directory ECO= final

$(RELEASE_DIR)/final/$(DESIGN).v $(ECO_CHAINS): $(RELEASE_DIR)/final.odb

$(eval $(call stage,eco_cells,eco/eco.tcl,$(ECO_START) $(ECO_PLAN) $(ECO_CHAINS),ECO_STEP=cells))
$(eval $(call stage,route,eco/eco.tcl,$(RESULTS_DIR)/eco_cells.odb $(SHIFT_SDC),ECO_STEP=route))
$(eval $(call stage,fill,eco/eco.tcl,$(RESULTS_DIR)/route.odb,ECO_STEP=fill))
endif

# ----------------------------------------------------------------------------
# Picture of the new cells for the run record
# ----------------------------------------------------------------------------
ifneq ($(ECO),)
ECO_CROP_UM := 36 4 60 20

runs/eco_crop.png: $(RESULTS_DIR)/final.odb scripts/eco_crop.py
	@mkdir -p $(RESULTS_DIR)/pictures
	python3 scripts/eco_crop.py $(HANDOFF)/$(DESIGN).def $(RESULTS_DIR)/eco_cells.tsv $(ECO_CROP_UM) \
	  $(RESULTS_DIR)/pictures/eco_crop.svg
	convert $(RESULTS_DIR)/pictures/eco_crop.svg -resize 640x -colors 16 -strip $@
endif

# ============================================================================
# Makefile
# Build of the avs3_itx hard macro and its hand-off views
# ============================================================================

DESIGN       := avs3_itx
TOOL_THREADS ?= 8
TOOLS_MK     ?= tools/tools.mk
include $(TOOLS_MK)

NUM_CORES   := $(TOOL_THREADS)
RESULTS_DIR := build/$(DESIGN)
LOG_DIR     := $(RESULTS_DIR)/logs
CI_DIR      := $(RESULTS_DIR)/ci
SDC_FILE    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc
SETTINGS    := flow/settings.tcl
SIGNOFF_CFG := signoff/$(DESIGN).toml

export NUM_CORES RESULTS_DIR SDC_FILE SYNTH_NETLIST
export SHIFT_SDC_FILE := $(SHIFT_SDC)

.PHONY: synth place ci-place route final signoff ci check-floorplan \
        picture picture-final early eq-ci FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call stage,NAME,SCRIPT,INPUTS,ENVIRONMENT) runs SCRIPT once the content of
# its inputs has changed, and leaves NAME.odb and NAME.def.
define stage
$(RESULTS_DIR)/$(1).stamp: $(2) $(SETTINGS) $(SDC_FILE) $(3) FORCE
	@STAMP_VALUES="$(4) NUM_CORES=$(NUM_CORES)" scripts/stamp.sh $$@ $(2) $(SETTINGS) $(SDC_FILE) $(3)

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1) on $(NUM_CORES) threads"
	@start=$$$$(date +%s); \
	env $(4) $(PNR_RUN) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s $(NUM_CORES) threads" >> $(LOG_DIR)/times.txt
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),))
$(eval $(call stage,pdn,flow/pdn.tcl,$(RESULTS_DIR)/floorplan.odb,))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(RESULTS_DIR)/pdn.odb,))
$(eval $(call stage,global_place,flow/place.tcl,$(RESULTS_DIR)/scan_swap.odb,PLACE_STEP=global))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(RESULTS_DIR)/global_place.odb,STITCH_STEP=place))
$(eval $(call stage,place,flow/place.tcl,$(RESULTS_DIR)/scan_stitch.odb,PLACE_STEP=detail))
$(eval $(call stage,clock_tree,flow/cts.tcl,$(RESULTS_DIR)/place.odb,CTS_STEP=tree))
$(eval $(call stage,scan_order,flow/scan_stitch.tcl,$(RESULTS_DIR)/clock_tree.odb,STITCH_STEP=tree))
$(eval $(call stage,cts,flow/cts.tcl,$(RESULTS_DIR)/scan_order.odb $(SHIFT_SDC),CTS_STEP=repair))
$(eval $(call stage,global_route,flow/route.tcl,$(RESULTS_DIR)/cts.odb $(SHIFT_SDC),ROUTE_STEP=global))
$(eval $(call stage,route,flow/route.tcl,$(RESULTS_DIR)/global_route.odb,ROUTE_STEP=detail))
$(eval $(call stage,fill,flow/final.tcl,$(RESULTS_DIR)/route.odb,FINAL_STEP=fill))
$(eval $(call stage,final,flow/final.tcl,$(RESULTS_DIR)/fill.odb,FINAL_STEP=outputs))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session with that corner alone.
VIEWS := $(RESULTS_DIR)/views

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib: $(VIEWS)/$(DESIGN)_%.lib: $(RESULTS_DIR)/final.odb flow/final.tcl $(SETTINGS)
	@mkdir -p $(VIEWS) $(LOG_DIR)
	env FINAL_STEP=view VIEW_CORNER=$* $(PNR_RUN) flow/final.tcl > $(LOG_DIR)/view_$*.log 2>&1 || { tail -40 $(LOG_DIR)/view_$*.log; exit 1; }

HANDOFF := $(RESULTS_DIR)/final

$(HANDOFF)/$(DESIGN).gds: $(RESULTS_DIR)/final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py $(HANDOFF)/$(DESIGN).def $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -40 $(LOG_DIR)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
FINAL_DEF     := $(HANDOFF)/$(DESIGN).def
FINAL_NETLIST := $(HANDOFF)/$(DESIGN).v
SCAN_CHAINS   := $(HANDOFF)/scan_chains.tsv
CHECK_RESULTS := $(RESULTS_DIR)
CHECK_THREADS := $(NUM_CORES)
LAYOUT_DIE_UM := 173.016 133.110
include scripts/checks.mk
include scripts/risk.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

place: $(RESULTS_DIR)/place.odb

ci-place: $(RESULTS_DIR)/scan_stitch.odb
	@mkdir -p $(CI_DIR)
	cp $(RESULTS_DIR)/scan_stitch.def $(CI_DIR)/$(DESIGN).def
	cp $(RESULTS_DIR)/scan_stitch.v $(CI_DIR)/$(DESIGN).v

check-floorplan: ci-place
	env CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS_DIR)/scan_swap.def $(PNR_RUN) scripts/check_floorplan.tcl
	env CHECK_STAGE=placed CHECK_DEF=$(CI_DIR)/$(DESIGN).def $(PNR_RUN) scripts/check_floorplan.tcl

early: ci-place
	signoff run $(SIGNOFF_CFG) --early $(CI_DIR)/$(DESIGN).def --out build/signoff_early

eq-ci: ci-place $(EQ_REF)
	$(call eq_check,$(CI_DIR)/$(DESIGN).v,ci,$(dir $(SYNTH_NETLIST))hints)

ci: regs-bench check-floorplan early eq-ci
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

route: $(RESULTS_DIR)/route.odb

final: $(RESULTS_DIR)/final.odb $(HANDOFF)/$(DESIGN).gds \
       $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib

picture: $(RESULTS_DIR)/place.odb
	@mkdir -p $(RESULTS_DIR)/pictures
	env PICTURE_DEF=$(RESULTS_DIR)/place.def PICTURE_PNG=$(RESULTS_DIR)/pictures/place.png \
	    PICTURE_WIDTH=800 $(IMG_RUN) flow/picture.tcl

picture-final: $(RESULTS_DIR)/final.odb
	@mkdir -p $(RESULTS_DIR)/pictures
	env PICTURE_DEF=$(HANDOFF)/$(DESIGN).def PICTURE_PNG=$(RESULTS_DIR)/pictures/final.png \
	    PICTURE_WIDTH=800 $(IMG_RUN) flow/picture.tcl

# The sign-off command runs after the project's own checks, whatever their
# verdict, and the target fails if either failed. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final check-floorplan
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The README's picture: the final layout, reduced to a small palette image.
doc/layout.png: $(RESULTS_DIR)/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory picture-final
	convert $(RESULTS_DIR)/pictures/final.png -resize 480x -colors 48 -strip $@

# The placed layout's picture for the run records.
runs/place.png: $(RESULTS_DIR)/place.odb flow/picture.tcl
	$(MAKE) --no-print-directory picture
	convert $(RESULTS_DIR)/pictures/place.png -resize 480x -colors 48 -strip $@

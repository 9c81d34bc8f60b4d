# ============================================================================
# Makefile
# Build of the avs3_itx hard macro and its hand-off views
# ============================================================================

DESIGN       := avs3_itx
TOOL_THREADS ?= 8
ECO          ?=
GRADE        ?=
COMPACT      ?=
FIX          ?=
LP           ?=
SRAM8        ?=

# ----------------------------------------------------------------------------
# Core clock period
# ----------------------------------------------------------------------------
# FIX=1 selects release 1.4, the compact derivative with the fix's patched
# RTL, in folders of its own; it takes the derivative's settings.
ifneq ($(FIX),)
ifneq ($(ECO)$(GRADE),)
$(error release 1.4 is a derivative of the compact layout's slot: give FIX alone)
endif
override COMPACT := 1
endif

# LP=1 selects release 1.5, the power recovery of release 1.1's design in
# its slot at 941 ps, in folders of its own.
ifneq ($(LP),)
ifneq ($(ECO)$(GRADE)$(COMPACT)$(FIX),)
$(error release 1.5 is built from its own patched RTL: give LP alone)
endif
endif

# SRAM8=1 selects release 1.6, release 1.1's function in its slot at 941 ps
# with each transpose SRAM built from two 128x64 depth banks, in folders of
# its own.
ifneq ($(SRAM8),)
ifneq ($(ECO)$(GRADE)$(COMPACT)$(FIX)$(LP),)
$(error release 1.6 is built from its own patched RTL: give SRAM8 alone)
endif
endif

# COMPACT=1 selects the compact derivative, release 1.1's design laid out in
# the smaller slot at 941 ps, in folders of its own.
ifneq ($(COMPACT),)
ifneq ($(ECO)$(GRADE),)
$(error the compact derivative is built from release 1.1's RTL on its own: give COMPACT alone)
endif
endif

# CORE_PERIOD_PS is the core clock period in ps that synthesis, every layout
# stage, the project's checks, the views and sign-off read: 941 for
# releases 1.0 and 1.1, and 888 for the 1.125 GHz grade (GRADE=1125), which
# is built in folders of its own. The releases' folders take no other period.
# A period given on the command line wins over the default of the build;
# one left in the environment by an outer make does not.
ifeq ($(GRADE),)
DEFAULT_PERIOD_PS := 941
else ifeq ($(GRADE),1125)
DEFAULT_PERIOD_PS := 888
ifneq ($(ECO),)
$(error the grade is built from release 1.1's RTL, not as an ECO: give ECO or GRADE)
endif
else
$(error unknown speed grade $(GRADE); the grade is GRADE=1125)
endif
ifneq ($(origin CORE_PERIOD_PS),command line)
CORE_PERIOD_PS := $(DEFAULT_PERIOD_PS)
endif
ifeq ($(GRADE),)
ifneq ($(CORE_PERIOD_PS),941)
$(error a core period other than 941 ps needs a speed grade, such as GRADE=1125)
endif
endif
export CORE_PERIOD_PS

include compact_eco/fix.mk
include lp/lp.mk
include lp/proof.mk
include sram8/sram8.mk
TOOLS_MK     ?= tools/tools.mk
include $(TOOLS_MK)

NUM_CORES   := $(TOOL_THREADS)
RELEASE_DIR := build/$(DESIGN)
# LP_TRIAL=NAME with LP_SETTINGS=FILE builds a trial of release 1.5's layout
# in a folder of its own, with FILE in place of the level's settings.
LP_TRIAL    ?=
LP_SETTINGS ?= lp/settings.tcl
# SRAM8_TRIAL=NAME with SRAM8_SETTINGS=FILE does the same for release 1.6.
SRAM8_TRIAL    ?=
SRAM8_SETTINGS ?= sram8/settings.tcl
VARIANT     := $(if $(ECO),_eco)$(if $(GRADE),_$(GRADE))$(if $(COMPACT),_compact)$(if $(FIX),_eco)$(if $(LP),_lp$(if $(LP_TRIAL),_$(LP_TRIAL)))$(if $(SRAM8),_sram8$(if $(SRAM8_TRIAL),_$(SRAM8_TRIAL)))
RESULTS_DIR := $(RELEASE_DIR)$(VARIANT)
LOG_DIR     := $(RESULTS_DIR)/logs
CI_DIR      := $(RESULTS_DIR)/ci
SDC_FILE    := constraints/func.sdc
SHIFT_SDC   := constraints/shift.sdc
# A grade's or the derivative's layout settings, over the release's
GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).tcl)$(if $(COMPACT),flow/compact.tcl)$(if $(LP),$(LP_SETTINGS))$(if $(SRAM8),$(SRAM8_SETTINGS))
SETTINGS    := flow/settings.tcl $(GRADE_SETTINGS) $(if $(LP),$(filter-out $(LP_SETTINGS),lp/settings.tcl) $(wildcard tools/hooks/*.tcl))$(if $(SRAM8),$(filter-out $(SRAM8_SETTINGS),sram8/settings.tcl))
# A trial (LP_TRIAL, SRAM8_TRIAL) is signed off with its level's configuration.
LEVEL_VARIANT := $(if $(ECO),_eco)$(if $(GRADE),_$(GRADE))$(if $(COMPACT),_compact)$(if $(FIX),_eco)$(if $(LP),_lp)$(if $(SRAM8),_sram8)
SIGNOFF_CFG := signoff/$(DESIGN)$(LEVEL_VARIANT).toml

export NUM_CORES RESULTS_DIR SDC_FILE SYNTH_NETLIST GRADE_SETTINGS
export SHIFT_SDC_FILE := $(SHIFT_SDC)

.PHONY: synth place ci-place route final signoff ci eco-ci fix-ci check-floorplan \
        picture picture-final early eq-ci FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call stage,NAME,SCRIPT,INPUTS,ENVIRONMENT) runs SCRIPT once the content of
# its inputs has changed, and leaves NAME.odb and NAME.def.
define stage
$(RESULTS_DIR)/$(1).stamp: $(2) $(SETTINGS) $(SDC_FILE) $(3) FORCE
	@STAMP_VALUES="$(4) NUM_CORES=$(NUM_CORES) CORE_PERIOD_PS=$(CORE_PERIOD_PS)" scripts/stamp.sh $$@ $(2) $(SETTINGS) $(SDC_FILE) $(3)

$(RESULTS_DIR)/$(1).odb: $(RESULTS_DIR)/$(1).stamp
	@mkdir -p $(LOG_DIR)
	@echo "layout: $(1) on $(NUM_CORES) threads"
	@start=$$$$(date +%s); \
	env $(4) $(PNR_RUN) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s $(NUM_CORES) threads" >> $(LOG_DIR)/times.txt
endef

# Every level is laid out with the same stages: release 1.0 from the RTL,
# the others from their patched RTL. Release 1.0 keeps the pins of its
# committed abstract, as handed off. Release 1.1 takes its pins from release
# 1.0's final layout, and the grade, release 1.5 and release 1.6 from
# release 1.1's, which their own make brings up to date first. The
# derivative and release 1.4 keep their edges and order from release 1.1's
# committed abstract, and sign-off holds them to the final layout they
# follow.
RELEASE_10_DEF := build/$(DESIGN)/final/$(DESIGN).def
RELEASE_11_DEF := build/$(DESIGN)_eco/final/$(DESIGN).def
PIN_SOURCE_DEF := $(if $(ECO),$(RELEASE_10_DEF))$(if $(GRADE)$(LP)$(SRAM8),$(RELEASE_11_DEF))
PIN_SOURCE_LEF := $(if $(COMPACT),views/$(DESIGN)_eco.lef)
PIN_COPY_LEF   := $(if $(ECO)$(GRADE)$(COMPACT)$(LP)$(SRAM8),,views/$(DESIGN).lef)
export PIN_SOURCE_DEF PIN_SOURCE_LEF PIN_COPY_LEF

# The SRAM macro and its simulation model, for the scripts that read them
ifneq ($(SRAM8),)
export SRAM_MACRO := $(SRAM8_MACRO)
export SRAM_MODEL := tb/models/$(SRAM8_MACRO).v
else
unexport SRAM_MACRO SRAM_MODEL
endif

# Release 1.1's layout is remade on the release's own thread count, which its
# stage stamps and its DEF byte for byte rest on.
RELEASE_THREADS := 8

ifneq ($(GRADE)$(COMPACT)$(LP)$(SRAM8),)
$(RELEASE_11_DEF): FORCE
	@$(MAKE) --no-print-directory GRADE= COMPACT= FIX= LP= SRAM8= ECO=1 CORE_PERIOD_PS=941 TOOL_THREADS=$(RELEASE_THREADS) final
endif

ifneq ($(ECO),)
$(RELEASE_10_DEF): FORCE
	@$(MAKE) --no-print-directory ECO= CORE_PERIOD_PS=941 TOOL_THREADS=$(RELEASE_THREADS) final
endif

# Release 1.1 and the derivative lay out release 1.1's netlist, synthesized
# at 941 ps, and release 1.4 that of its own patched RTL.
ifneq ($(ECO),)
SYNTH_NETLIST := $(ECO_SYNTH)
endif
ifneq ($(COMPACT),)
SYNTH_NETLIST := $(if $(FIX),$(FIX_SYNTH),$(ECO_SYNTH))
endif

# The derivative's global placement sets down its spare cells.
SPARE_SCRIPT := $(if $(COMPACT),flow/spares.tcl)

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST) $(PIN_SOURCE_DEF) $(PIN_SOURCE_LEF) $(PIN_COPY_LEF),))
$(eval $(call stage,pdn,flow/pdn.tcl,$(RESULTS_DIR)/floorplan.odb,))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(RESULTS_DIR)/pdn.odb,))
$(eval $(call stage,global_place,flow/place.tcl,$(RESULTS_DIR)/scan_swap.odb $(SPARE_SCRIPT),PLACE_STEP=global))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(RESULTS_DIR)/global_place.odb,STITCH_STEP=place))
$(eval $(call stage,place,flow/place.tcl,$(RESULTS_DIR)/scan_stitch.odb,PLACE_STEP=detail))
$(eval $(call stage,clock_tree,flow/cts.tcl,$(RESULTS_DIR)/place.odb,CTS_STEP=tree))
$(eval $(call stage,scan_order,flow/scan_stitch.tcl,$(RESULTS_DIR)/clock_tree.odb,STITCH_STEP=tree))
$(eval $(call stage,cts,flow/cts.tcl,$(RESULTS_DIR)/scan_order.odb $(SHIFT_SDC),CTS_STEP=repair))
$(eval $(call stage,global_route,flow/route.tcl,$(RESULTS_DIR)/cts.odb $(SHIFT_SDC),ROUTE_STEP=global))
$(eval $(call stage,route,flow/route.tcl,$(RESULTS_DIR)/global_route.odb,ROUTE_STEP=detail))
$(eval $(call stage,fill,flow/final.tcl,$(RESULTS_DIR)/route.odb,FINAL_STEP=fill))
include eco/eco.mk
include lp/estimate.mk
$(eval $(call stage,final,flow/final.tcl,$(RESULTS_DIR)/fill.odb,FINAL_STEP=outputs))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each view is written by its own session into $(VIEWS), and copied into
# the hand-off folder once its check passes. Timing views and constraints
# are written at one corner a session.
VIEWS        := $(RESULTS_DIR)/views
HANDOFF      := $(RESULTS_DIR)/final
DELIVERY     := $(RESULTS_DIR)/handoff
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
VIEW_TAG     := $(if $(ECO), of the release 1.1 ECO)$(if $(GRADE), of the 1.125 GHz grade)$(if $(FIX), of release 1.4,$(if $(COMPACT), of the compact derivative))$(if $(LP), of release 1.5)$(if $(SRAM8), of release 1.6)
MAKE_VARIANT := $(if $(ECO),ECO=1 )$(if $(GRADE),GRADE=$(GRADE) )$(if $(FIX),FIX=1 ,$(if $(COMPACT),COMPACT=1 ))$(if $(LP),LP=1 )$(if $(SRAM8),SRAM8=1 )
KEEPOUT_UM   := $(if $(COMPACT),124.470 87.480,138.402 98.280)

VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
FINAL_COPIES  := $(DESIGN).v scan_chains.tsv
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
                 $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef scan_chains.tsv $(VIEW_SDCS)

.PHONY: handoff handoff-readback check-lef-keepout

$(HANDOFF)/$(DESIGN).gds: $(RESULTS_DIR)/final.odb scripts/merge_gds.py
	@mkdir -p $(LOG_DIR)
	python3 scripts/merge_gds.py $(HANDOFF)/$(DESIGN).def $@ > $(LOG_DIR)/gds.log 2>&1 || { tail -40 $(LOG_DIR)/gds.log; exit 1; }

$(VIEWS)/$(DESIGN)_bloated.lef: $(RESULTS_DIR)/final.odb flow/views.tcl $(SETTINGS)
	@mkdir -p $(VIEWS) $(LOG_DIR)
	env VIEW_STEP=abstract $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/view_abstract.log 2>&1 || { tail -40 $(LOG_DIR)/view_abstract.log; exit 1; }

# The hand-off parasitics come from the open extraction that sign-off runs.
# The layout tool's own extraction read 11% more wire capacitance, and its
# parasitics put the flat setup slack 5.4 ps off sign-off's.
$(VIEWS)/$(DESIGN).spef: $(RESULTS_DIR)/final.odb flow/views.tcl $(SETTINGS)
	@mkdir -p $(VIEWS) $(LOG_DIR)
	env VIEW_STEP=parasitics $(TIMER_RUN) flow/views.tcl > $(LOG_DIR)/view_parasitics.log 2>&1 || { tail -40 $(LOG_DIR)/view_parasitics.log; exit 1; }

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib: $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef flow/views.tcl $(SETTINGS) $(SDC_FILE)
	@mkdir -p $(VIEWS) $(LOG_DIR)
	env VIEW_STEP=timing VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/view_$*.log 2>&1 || { tail -40 $(LOG_DIR)/view_$*.log; exit 1; }

# The constraints are resolved by the open timer, which picks the reference
# registers as sign-off does.
$(addprefix $(VIEWS)/,$(VIEW_SDCS)): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef flow/views.tcl $(SETTINGS) \
                                     $(SDC_FILE) $(SHIFT_SDC) scripts/timer_liberty.tcl
	@mkdir -p $(VIEWS) $(LOG_DIR)
	env VIEW_STEP=constraints VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(TIMER_RUN) flow/views.tcl > $(LOG_DIR)/view_$*.log 2>&1 || { tail -40 $(LOG_DIR)/view_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# The LEF and the timing views are committed under views/ as well, so each
# gets its header line here and nothing that varies between builds. The
# block draws nothing on Pad, where its only shape is the keep-out's
# blockage, so Pad stays open for the top to reach the M9 supply straps.
$(DELIVERY)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_bloated.lef scripts/lef_keepout.py scripts/check_lef_keepout.tcl
	@mkdir -p $(@D)
	{ echo "# $(@F): block abstract$(VIEW_TAG) with the keep-out open, written by make $(MAKE_VARIANT)handoff (flow/views.tcl, scripts/lef_keepout.py)"; \
	  python3 scripts/lef_keepout.py --keepout $(KEEPOUT_UM) --open Pad $<; } > $@.part
	@$(call lef_keepout,$@.part)
	mv $@.part $@

$(DELIVERY)/$(DESIGN)_slow.lib $(DELIVERY)/$(DESIGN)_fast.lib: $(DELIVERY)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	{ echo "/* $(@F): timing view of the $* corner$(VIEW_TAG), written by make $(MAKE_VARIANT)handoff (flow/views.tcl) */"; \
	  sed -n '/^library *(/,$$p' $<; } > $@.part
	grep -q '^library *(' $@.part
	mv $@.part $@

$(addprefix $(DELIVERY)/,$(VIEW_SDCS)): $(DELIVERY)/%: $(VIEWS)/% scripts/check_sdc_portable.py
	@mkdir -p $(@D)
	python3 scripts/check_sdc_portable.py $<
	cp $< $@

$(DELIVERY)/$(DESIGN).gds: $(HANDOFF)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(DELIVERY)/$(DESIGN)_slow.spef $(DELIVERY)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN).spef
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(DELIVERY)/,$(FINAL_COPIES)): $(DELIVERY)/%: $(RESULTS_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF)/$* $@

# The manifest names the commit of every run, even one that rebuilt nothing.
$(DELIVERY)/MANIFEST: $(addprefix $(DELIVERY)/,$(HANDOFF_FILES)) scripts/handoff_manifest.sh FORCE
	MANIFEST_TITLE="$(MANIFEST_TITLE)" scripts/handoff_manifest.sh $(DELIVERY) $(DESIGN) $(HANDOFF_FILES) > $@.part
	mv $@.part $@

handoff: $(RESULTS_DIR)/final.odb $(DELIVERY)/MANIFEST

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------
# $(call lef_keepout,LEF) reads LEF back in a fresh session and fails if an
# obstruction or pin shape meets the keep-out.
define lef_keepout
mkdir -p $(VIEWS) $(LOG_DIR); \
env CHECK_LEF=$(1) CHECK_WORK=$(VIEWS) KEEPOUT_UM="$(KEEPOUT_UM)" \
    $(PNR_RUN) scripts/check_lef_keepout.tcl > $(LOG_DIR)/lef_keepout.log 2>&1; \
status=$$?; grep '^lef_keepout:' $(LOG_DIR)/lef_keepout.log || tail -20 $(LOG_DIR)/lef_keepout.log; exit $$status
endef

CHECK_LEF ?= $(DELIVERY)/$(DESIGN).lef

check-lef-keepout:
	@$(call lef_keepout,$(CHECK_LEF))

# The views are read as the integration reads them: netlist, parasitics and
# constraints in a fresh timer per mode and corner, against sign-off's
# figures, and the timing view in a top netlist against that flat timing.
# The flat bound covers the hand-off parasitics, which lack the via
# resistances of sign-off's extraction. A view may be pessimistic by more
# than it may be optimistic: where a long port wire is driven from outside,
# the view takes the wire as a lumped load of the driver.
READBACK_FROM      ?= $(DELIVERY)
READBACK_WORK      ?= $(RESULTS_DIR)/readback
SIGNOFF_REPORT     ?= build/signoff/$(basename $(notdir $(SIGNOFF_CFG)))/report.json
FLAT_BOUND_PS      ?= 5
VIEW_BOUND_PS      ?= 5
VIEW_PESSIMISM_PS  ?= 10
READBACK_ENV        = READBACK_FROM=$(READBACK_FROM) READBACK_WORK=$(READBACK_WORK)

handoff-readback: handoff
	@mkdir -p $(READBACK_WORK)
	@rm -f $(READBACK_WORK)/*.tsv $(READBACK_WORK)/table.txt
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    env $(READBACK_ENV) READBACK_STEP=flat READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	        $(STA_RUN) scripts/view_readback.tcl > $(READBACK_WORK)/flat_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(READBACK_WORK)/flat_$${mode}_$$corner.log; status=1; }; \
	  done; \
	  env $(READBACK_ENV) READBACK_STEP=model READBACK_MODE=func READBACK_CORNER=$$corner \
	      $(STA_RUN) scripts/view_readback.tcl > $(READBACK_WORK)/model_func_$$corner.log 2>&1 \
	    || { tail -20 $(READBACK_WORK)/model_func_$$corner.log; status=1; }; \
	done; \
	python3 scripts/readback_table.py --signoff $(SIGNOFF_REPORT) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --view-mode func --flat-bound-ps $(FLAT_BOUND_PS) --view-bound-ps $(VIEW_BOUND_PS) \
	    --view-pessimism-ps $(VIEW_PESSIMISM_PS) $(READBACK_WORK) \
	    > $(READBACK_WORK)/table.txt || status=1; \
	cat $(READBACK_WORK)/table.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
FINAL_DEF     := $(HANDOFF)/$(DESIGN).def
FINAL_NETLIST := $(HANDOFF)/$(DESIGN).v
SCAN_CHAINS   := $(HANDOFF)/scan_chains.tsv
CHECK_RESULTS := $(RESULTS_DIR)
CHECK_DIR     := $(if $(ECO)$(GRADE)$(COMPACT)$(LP)$(SRAM8),$(RESULTS_DIR)/checks,build/checks)
CHECK_THREADS := $(NUM_CORES)
LAYOUT_DIE_UM := $(if $(COMPACT),159.084 122.310,173.016 133.110)
# The grade's mean clock arrivals are held within 10 ps of release 1.1's,
# which the integration notes publish (sign-off, func mode).
ARRIVAL_REF   := $(if $(GRADE),core_clk:slow:237.5 core_clk:fast:140.1 cfg_clk:slow:90.4 cfg_clk:fast:52.4)
include scripts/checks.mk
include scripts/risk.mk
include scripts/classes.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

place: $(RESULTS_DIR)/place.odb

ci-place: $(RESULTS_DIR)/scan_stitch.odb
	@mkdir -p $(CI_DIR)
	cp $(RESULTS_DIR)/scan_stitch.def $(CI_DIR)/$(DESIGN).def
	cp $(RESULTS_DIR)/scan_stitch.v $(CI_DIR)/$(DESIGN).v

# The derivative's slot starts at 64.7% utilization (the specification's
# compact derivative), with the keep-out of release 1.1's size.
FLOORPLAN_ENV := $(if $(COMPACT),CHECK_UTILIZATION=64.7 CHECK_KEEPOUT_UM="34.614 34.830")$(if $(SRAM8),CHECK_MACROS=8 CHECK_SRAM_CHANNEL_UM=$(SRAM8_CHANNEL_UM) CHECK_SRAM_CENTRE=$(SRAM8_CENTRE))

check-floorplan: ci-place
	env $(FLOORPLAN_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS_DIR)/scan_swap.def $(PNR_RUN) scripts/check_floorplan.tcl
	env $(FLOORPLAN_ENV) CHECK_STAGE=placed CHECK_DEF=$(CI_DIR)/$(DESIGN).def $(PNR_RUN) scripts/check_floorplan.tcl

early: ci-place
	signoff run $(SIGNOFF_CFG) --early $(CI_DIR)/$(DESIGN).def --out build/signoff_early$(VARIANT)

EQ_CI_REF := $(if $(FIX),$(FIX_EQ_REF),$(if $(COMPACT)$(ECO),$(ECO_EQ_REF),$(if $(SRAM8),$(SRAM8_EQ_REF),$(EQ_REF))))

eq-ci: ci-place $(EQ_CI_REF)
	$(call eq_check,$(CI_DIR)/$(DESIGN).v,ci,$(dir $(SYNTH_NETLIST))hints)

# make ci brings up the sources and netlists that several levels read, then
# runs the levels' parts side by side, CI_JOBS at a time, each part's output
# in one piece. Every part runs even after another has failed.
CI_JOBS  ?= 3
CI_PARTS := ci-base eco-ci grade-ci compact-ci fix-ci lp-ci sram8-ci

.PHONY: ci-prep ci-parts ci-base
ci:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory ci-prep || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory -k -j $(CI_JOBS) -O ci-parts || status=1; fi; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s, exit $$status"; \
	exit $$status

ci-prep: $(SYNTH_NETLIST) $(ECO_SYNTH) build/avs3_itx_eco/src/patched $(FIX_SRC)/patched lp-sources sram8-sources

ci-parts: $(CI_PARTS)

# Release 1.0's register bench, floorplan, early sign-off and proof of its
# placed netlist, and sign-off of lock, design, bench, coverage and mutants.
ci-base: regs-bench check-floorplan early eq-ci
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# Release 1.1's and release 1.4's flows through global placement, in
# folders of their own with the pins of release 1.1's committed abstract,
# their floorplan and chain checks, early sign-off and proof of the placed
# netlist, and their benches on the patched copies of the sources.
ECO_CI_ARGS := ECO=1 GRADE= COMPACT= FIX= LP= SRAM8= CORE_PERIOD_PS=941 RESULTS_DIR=build/$(DESIGN)_eco_ci \
               PIN_SOURCE_DEF= PIN_COPY_LEF=views/$(DESIGN)_eco.lef
FIX_CI_ARGS := ECO= GRADE= COMPACT= FIX=1 LP= SRAM8= CORE_PERIOD_PS=941 RESULTS_DIR=build/$(DESIGN)_compact_eco_ci

eco-ci: regs-bench-eco
	$(MAKE) --no-print-directory $(ECO_CI_ARGS) check-floorplan early eq-ci
	signoff run signoff/$(DESIGN)_eco.toml --only design,bench,coverage --out build/signoff_ci_eco

# Release 1.5's benches, gate proofs and clock-activity check run on its
# patched copy of the sources.
lp-ci: lp-proof lp-proof-fault check-clock-activity check-clock-activity-fault
	signoff run signoff/$(DESIGN)_lp.toml --only design,bench,coverage --out build/signoff_ci_lp

# Release 1.6's flow through global placement with release 1.1's pins from
# its committed abstract, in a folder of its own, its floorplan and chain
# check, early sign-off and proof of the placed netlist; its memory and bank
# gate checks; and its benches on the patched copy of the sources.
SRAM8_CI_ARGS := ECO= GRADE= COMPACT= FIX= LP= SRAM8=1 SRAM8_TRIAL=ci CORE_PERIOD_PS=941 \
                 PIN_SOURCE_DEF= PIN_SOURCE_LEF=views/$(DESIGN)_eco.lef
SRAM8_CI_CHECKS := sram8-wrapper-bench sram8-wrapper-bench-fault check-bank-gates check-bank-gates-fault \
                   sram8-stall-cover sram8-tbuf-stall-bench sram8-tbuf-stall-bench-fault
sram8-ci:
	$(MAKE) --no-print-directory $(SRAM8_CI_ARGS) check-floorplan early eq-ci
	$(MAKE) --no-print-directory SRAM8=1 $(SRAM8_CI_CHECKS)
	signoff run signoff/$(DESIGN)_sram8.toml --only design,bench,coverage --out build/signoff_ci_sram8

fix-ci: regs-bench-fix
	$(MAKE) --no-print-directory $(FIX_CI_ARGS) check-floorplan early eq-ci
	signoff run signoff/$(DESIGN)_compact_eco.toml --only design,bench,coverage --out build/signoff_ci_fix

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

# make signoff signs off release 1.0, the release 1.1 ECO on its layout,
# the 1.125 GHz grade, the compact derivative and release 1.4's fix on its
# layout, each with its own core period. The layouts are brought up in the
# order that they build on one another, two at a time, each on the
# release's TOOL_THREADS; then the levels run side by side, SIGNOFF_JOBS at
# a time, each sign-off on SIGNOFF_CORES cores. At each level the sign-off
# command runs after the project's own checks, whatever their verdict, every
# level runs even after another has failed, and the target fails if anything
# failed. It holds the committed views to those of the hand-off folder.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 2
SIGNOFF_CORES ?= 7
SIGNOFF_LOGS  := build/signoff_levels

LEVEL_ARGS_1.0   := ECO= GRADE= COMPACT= FIX= LP= SRAM8= CORE_PERIOD_PS=941
LEVEL_ARGS_1.1   := ECO=1 GRADE= COMPACT= FIX= LP= SRAM8= CORE_PERIOD_PS=941
LEVEL_ARGS_grade := ECO= GRADE=1125 COMPACT= FIX= LP= SRAM8= CORE_PERIOD_PS=888
LEVEL_ARGS_1.3   := ECO= GRADE= COMPACT=1 FIX= LP= SRAM8= CORE_PERIOD_PS=941
LEVEL_ARGS_1.4   := ECO= GRADE= COMPACT= FIX=1 LP= SRAM8= CORE_PERIOD_PS=941
LEVEL_ARGS_1.5   := ECO= GRADE= COMPACT= FIX= LP=1 SRAM8= CORE_PERIOD_PS=941
LEVEL_ARGS_1.6   := ECO= GRADE= COMPACT= FIX= LP= SRAM8=1 CORE_PERIOD_PS=941
LEVELS           := 1.0 1.1 grade 1.3 1.4 1.5 1.6

.PHONY: signoff-level signoff-levels $(addprefix layout-,$(LEVELS)) $(addprefix level-,$(LEVELS))
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-levels || status=1; \
	for level in $(LEVELS); do \
	  echo "signoff: level $$level: $$(tail -1 $(SIGNOFF_LOGS)/$$level.log 2>/dev/null)"; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

signoff-levels: $(addprefix level-,$(LEVELS))

# Layouts, each after those it reads
layout-1.1: layout-1.0
layout-grade: layout-1.1
layout-1.5: layout-1.1
layout-1.6: layout-1.1
layout-1.4: layout-1.3
$(addprefix layout-,$(LEVELS)): layout-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: layout $* started $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory -j1 -S $(LEVEL_ARGS_$*) final > $(SIGNOFF_LOGS)/layout_$*.log 2>&1 \
	  || { tail -20 $(SIGNOFF_LOGS)/layout_$*.log; echo "signoff: layout $* FAIL"; exit 1; }
	@echo "signoff: layout $* done $$(date +%H:%M:%S)"

# Levels, once every layout stands, since a level reads the layouts below it
$(addprefix level-,$(LEVELS)): level-%: $(addprefix layout-,$(LEVELS))
	@echo "signoff: level $* started $$(date +%H:%M:%S)"
	@$(MAKE) --no-print-directory -j1 -S $(LEVEL_ARGS_$*) SIGNOFF_CORES=$(SIGNOFF_CORES) signoff-level \
	  > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	grep -E '^(own-checks|SIGNOFF)' $(SIGNOFF_LOGS)/$*.log | sed 's/^/signoff: level $*: /'; \
	echo "signoff: level $* done $$(date +%H:%M:%S), exit $$status"; exit $$status

signoff-level: final handoff check-floorplan
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks of the grade
# ----------------------------------------------------------------------------
# The grade's design description may differ from release 1.1's only in the
# core clock's period and target, which must be the grade's period.
GRADE_DESIGN ?= grade/design.json

.PHONY: check-grade-design check-grade-lef grade-ci
check-grade-design:
	python3 scripts/check_grade_design.py eco/design.json $(GRADE_DESIGN) 888

# The grade fits release 1.1's slot: its abstract equals release 1.1's in
# every line but the title.
GRADE_LEF ?= build/$(DESIGN)_1125/handoff/$(DESIGN).lef

check-grade-lef:
	@test -s $(GRADE_LEF) || { echo "slot_lef: FAIL no $(GRADE_LEF)"; exit 1; }
	@mkdir -p $(dir $(GRADE_LEF))compare
	@tail -n +2 views/$(DESIGN)_eco.lef > $(dir $(GRADE_LEF))compare/release_1.1.lef
	@tail -n +2 $(GRADE_LEF) > $(dir $(GRADE_LEF))compare/grade.lef
	@if cmp -s $(dir $(GRADE_LEF))compare/release_1.1.lef $(dir $(GRADE_LEF))compare/grade.lef; then \
	  echo "slot_lef: pass, $(GRADE_LEF) equals views/$(DESIGN)_eco.lef but for its title line"; \
	else \
	  diff $(dir $(GRADE_LEF))compare/release_1.1.lef $(dir $(GRADE_LEF))compare/grade.lef | head -20; \
	  echo "slot_lef: FAIL $(GRADE_LEF) differs from views/$(DESIGN)_eco.lef below its title line"; exit 1; \
	fi

ifneq ($(GRADE),)
OWN_CHECKS += check-grade-design check-grade-lef
MANIFEST_TITLE := 1.125 GHz grade of release 1.1, core clock $(CORE_PERIOD_PS) ps
RISK_SIGNOFF := build/signoff/$(DESIGN)_$(GRADE)
RISK_DIR := $(RESULTS_DIR)/risk
CLASS_SIGNOFF := build/signoff/$(DESIGN)_$(GRADE)
CLASS_DIR := $(RESULTS_DIR)/classes
endif

# ----------------------------------------------------------------------------
# Release 1.5
# ----------------------------------------------------------------------------
# Release 1.5 fits release 1.1's slot as the grade does: its abstract equals
# release 1.1's in every line but the title.
LP_LEF ?= build/$(DESIGN)_lp/handoff/$(DESIGN).lef

.PHONY: check-lp-lef lp-ci
check-lp-lef:
	@$(MAKE) --no-print-directory check-grade-lef GRADE_LEF=$(LP_LEF)

include lp/checks.mk

ifneq ($(LP),)
signoff-level: $(RELEASE_11_DEF)
OWN_CHECKS += check-lp-lef lp-proof lp-proof-fault $(LP_OWN_CHECKS)
MANIFEST_TITLE := release 1.5, power recovery of release 1.1, core clock $(CORE_PERIOD_PS) ps
RISK_SIGNOFF := build/signoff/$(DESIGN)_lp
RISK_DIR := $(RESULTS_DIR)/risk
CLASS_SIGNOFF := build/signoff/$(DESIGN)_lp
CLASS_DIR := $(RESULTS_DIR)/classes
endif

# ----------------------------------------------------------------------------
# Release 1.6
# ----------------------------------------------------------------------------
# Release 1.6 fits release 1.1's slot as the grade does: its abstract equals
# release 1.1's in every line but the title.
SRAM8_LEF ?= build/$(DESIGN)_sram8/handoff/$(DESIGN).lef

.PHONY: check-sram8-lef sram8-ci
check-sram8-lef:
	@$(MAKE) --no-print-directory check-grade-lef GRADE_LEF=$(SRAM8_LEF)

-include sram8/checks.mk

ifneq ($(SRAM8),)
signoff-level: $(RELEASE_11_DEF)
OWN_CHECKS += check-sram8-lef $(SRAM8_OWN_CHECKS)
MANIFEST_TITLE := release 1.6, release 1.1 with 128x64 transpose banks, core clock $(CORE_PERIOD_PS) ps
RISK_SIGNOFF := build/signoff/$(DESIGN)_sram8
RISK_DIR := $(RESULTS_DIR)/risk
CLASS_SIGNOFF := build/signoff/$(DESIGN)_sram8
CLASS_DIR := $(RESULTS_DIR)/classes
eq-ci: EQ_REF := $(SRAM8_EQ_REF)
eq-ci: EQ_DIR := $(RESULTS_DIR)/eq
eq-ci: EQ_LIBS := $(SRAM8_EQ_LIBS)
endif

# Release 1.1's placed netlist is proved against its own patched RTL.
ifneq ($(ECO),)
eq-ci: EQ_REF := $(ECO_EQ_REF)
eq-ci: EQ_DIR := $(RESULTS_DIR)/eq
endif

# The grade's benches run at its own core period.
grade-ci: check-grade-design
	signoff run signoff/$(DESIGN)_1125.toml --only design,bench --out build/signoff_ci_grade

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
# The spare cells of the final layout must stand as the base layout's
# inventory lists them, but for those that a later fix's list names.
SPARE_INVENTORY ?= compact/spares.tsv
SPARE_USED      ?= compact/spares_used.tsv
SPARE_ODB       ?= $(RESULTS_DIR)/final.odb
SPARE_CHAINS    ?= $(SCAN_CHAINS)
SPARE_RUN        = env RESULTS_DIR=$(CHECK_DIR)/spares SPARE_USED=$(SPARE_USED) SPARE_CHAINS=$(SPARE_CHAINS) SPARE_LEVEL=$(if $(FIX),FIX=1,COMPACT=1) \
	    $(PNR_RUN) scripts/check_spares.tcl

.PHONY: check-spares check-spares-fault spare-inventory compact-ci
check-spares: | $(CHECK_DIR)
	env SPARE_ODB=$(SPARE_ODB) SPARE_INVENTORY=$(SPARE_INVENTORY) SPARE_STEP=check $(SPARE_RUN) \
	    > $(CHECK_DIR)/spares.log 2>&1; status=$$?; \
	grep '^spares:' $(CHECK_DIR)/spares.log || tail -20 $(CHECK_DIR)/spares.log; exit $$status

# A spare inverter's output is tied into a NAND input of its cluster on a
# copy of the layout, and the check must fail naming that inverter.
SPARE_FAULT_DIR := $(CHECK_DIR)/spare_fault
check-spares-fault: | $(CHECK_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	env SPARE_ODB=$(SPARE_ODB) SPARE_FAULT_ODB=$(SPARE_FAULT_DIR)/fault.odb SPARE_STEP=fault $(SPARE_RUN) \
	    > $(SPARE_FAULT_DIR)/fault.log 2>&1 || { tail -20 $(SPARE_FAULT_DIR)/fault.log; exit 1; }
	@spare=$$(sed -n 's/^spares: fault \([^ ]*\) .*/\1/p' $(SPARE_FAULT_DIR)/fault.log); \
	test -n "$$spare" || { echo "spares: no fault made"; exit 1; }; \
	env SPARE_ODB=$(SPARE_FAULT_DIR)/fault.odb SPARE_INVENTORY=$(SPARE_INVENTORY) SPARE_STEP=check $(SPARE_RUN) \
	    > $(SPARE_FAULT_DIR)/check.log 2>&1; status=$$?; \
	grep '^spares: FAIL' $(SPARE_FAULT_DIR)/check.log; \
	if [ $$status -eq 1 ] && grep -q "^spares: FAIL $$spare " $(SPARE_FAULT_DIR)/check.log; then \
	  echo "spares: fault on $$spare caught"; \
	else \
	  echo "spares: fault on $$spare not caught, check exit $$status"; exit 1; \
	fi

# The inventory is written from the base layout once, and committed.
spare-inventory: | $(CHECK_DIR)
	env SPARE_ODB=$(SPARE_ODB) SPARE_INVENTORY=$(SPARE_INVENTORY) SPARE_STEP=inventory $(SPARE_RUN) \
	    > $(CHECK_DIR)/spare_inventory.log 2>&1; status=$$?; \
	grep '^spares:' $(CHECK_DIR)/spare_inventory.log || tail -20 $(CHECK_DIR)/spare_inventory.log; exit $$status

ifneq ($(COMPACT),)
signoff-level: $(if $(FIX),,$(RELEASE_11_DEF))
OWN_CHECKS += check-spares check-spares-fault
MANIFEST_TITLE := compact derivative of release 1.1, core clock $(CORE_PERIOD_PS) ps
RISK_SIGNOFF := build/signoff/$(DESIGN)_compact
RISK_DIR := $(RESULTS_DIR)/risk
CLASS_SIGNOFF := build/signoff/$(DESIGN)_compact
CLASS_DIR := $(RESULTS_DIR)/classes
eq-ci: EQ_REF := $(if $(FIX),$(FIX_EQ_REF),$(ECO_EQ_REF))
eq-ci: EQ_DIR := $(RESULTS_DIR)/eq
endif

# Release 1.4 is laid out as the derivative is, with its own patched RTL,
# and takes the derivative's spare checks against its own inventory.
ifneq ($(FIX),)
SPARE_INVENTORY := compact_eco/spares.tsv
RELEASE_13_DEF := build/$(DESIGN)_compact/final/$(DESIGN).def
signoff-level: $(RELEASE_13_DEF)
$(RELEASE_13_DEF): FORCE
	@$(MAKE) --no-print-directory ECO= GRADE= FIX= LP= SRAM8= COMPACT=1 CORE_PERIOD_PS=941 TOOL_THREADS=$(RELEASE_THREADS) final
MANIFEST_TITLE := release 1.4, the compact derivative with the fix of section 8, core clock $(CORE_PERIOD_PS) ps
RISK_SIGNOFF := build/signoff/$(DESIGN)_compact_eco
CLASS_SIGNOFF := build/signoff/$(DESIGN)_compact_eco
endif

# The derivative's flow through global placement, its floorplan and chain
# check, the early sign-off of its placed layout, and the proof of its
# placed netlist.
compact-ci:
	$(MAKE) --no-print-directory ECO= GRADE= COMPACT=1 CORE_PERIOD_PS=941 check-floorplan early eq-ci

# The derivative's final layout for its run record.
runs/compact_layout.png: build/$(DESIGN)_compact/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory GRADE= COMPACT=1 CORE_PERIOD_PS=941 picture-final
	convert build/$(DESIGN)_compact/pictures/final.png -resize 480x -colors 48 -strip $@

# Density by tile and by region of a placed layout, for the run records
DENSITY_DEF ?= $(RESULTS_DIR)/place.def

.PHONY: density-map
density-map:
	@env DENSITY_DEF=$(DENSITY_DEF) $(PNR_RUN) scripts/density_map.tcl > $(RESULTS_DIR)/density.log 2>&1 \
	  || { tail -20 $(RESULTS_DIR)/density.log; exit 1; }
	@grep '^density:' $(RESULTS_DIR)/density.log

# The README's picture: the final layout, reduced to a small palette image.
doc/layout.png: $(RESULTS_DIR)/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory picture-final
	convert $(RESULTS_DIR)/pictures/final.png -resize 480x -colors 48 -strip $@

# The placed layout's picture for the run records.
runs/place.png: $(RESULTS_DIR)/place.odb flow/picture.tcl
	$(MAKE) --no-print-directory picture
	convert $(RESULTS_DIR)/pictures/place.png -resize 480x -colors 48 -strip $@

# The grade's final layout for its run record.
runs/grade_layout.png: build/$(DESIGN)_1125/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory GRADE=1125 COMPACT= CORE_PERIOD_PS=888 picture-final
	convert build/$(DESIGN)_1125/pictures/final.png -resize 480x -colors 48 -strip $@

# Release 1.5's final layout for its run record.
runs/lp_layout.png: build/$(DESIGN)_lp/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory LP=1 picture-final
	convert build/$(DESIGN)_lp/pictures/final.png -resize 480x -colors 48 -strip $@

# Routing demand by tile of a global-routed layout, for the run records
CONGESTION_ODB ?= $(RESULTS_DIR)/global_route.odb

.PHONY: congestion-map
congestion-map:
	@mkdir -p $(RESULTS_DIR)/congestion
	@env CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_WORK=$(RESULTS_DIR)/congestion $(PNR_RUN) scripts/congestion_map.tcl \
	  > $(RESULTS_DIR)/congestion/map.log 2>&1 || { tail -20 $(RESULTS_DIR)/congestion/map.log; exit 1; }
	@grep '^congestion:' $(RESULTS_DIR)/congestion/map.log

# Release 1.6's final layout for its run record.
runs/sram8_layout.png: build/$(DESIGN)_sram8/final.odb flow/picture.tcl
	$(MAKE) --no-print-directory SRAM8=1 picture-final
	convert build/$(DESIGN)_sram8/pictures/final.png -resize 480x -colors 48 -strip $@

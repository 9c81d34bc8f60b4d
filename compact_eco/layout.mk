# ============================================================================
# layout.mk
# Layout stages of release 1.4, the metal-only fix, on release 1.3's layout
# ============================================================================

# With FIX=1, RESULTS_DIR is the fix's folder. Release 1.3's final database
# is brought up to date by its own make first, and is rebuilt byte for byte
# from the committed files; the fix then patches a copy of it in metal.
ifneq ($(FIX),)
FIX_START  := $(FIX_BASE_DIR)/final.odb
FIX_CHAINS := $(FIX_BASE_DIR)/scan_chains.tsv
export FIX_START FIX_CHAINS
export FIX_PATCH

$(FIX_START): FORCE
	@$(MAKE) --no-print-directory FIX= ECO= GRADE= COMPACT=1 CORE_PERIOD_PS=941 final

$(FIX_BASE_DEF) $(FIX_BASE_NETLIST) $(FIX_CHAINS): $(FIX_START)

# The layout stages read neither the patched sources nor their synthesis,
# but the level's checks and sign-off do (the design description, the
# four-state reset simulation, the Vt mix and the equivalence reference).
signoff-level: $(FIX_SYNTH)

$(eval $(call stage,fix_cells,compact_eco/eco.tcl,$(FIX_START) $(FIX_PATCH) $(FIX_CHAINS),ECO_STEP=cells))
$(eval $(call stage,fix_route,compact_eco/eco.tcl,$(RESULTS_DIR)/fix_cells.odb $(SHIFT_SDC),ECO_STEP=route))
$(eval $(call stage,fill,compact_eco/eco.tcl,$(RESULTS_DIR)/fix_route.odb,ECO_STEP=check))
endif

# ----------------------------------------------------------------------------
# Checks and records of the fix
# ----------------------------------------------------------------------------
# check-fix-netlist: the layout's netlist has the patched netlist's cells and
# connections.
# check-fix-wires: every net the patch does not change keeps its wires, vias
# and patches; the changed nets keep theirs but for pieces on M1 to M4 near
# the pins that left them, and gain pieces on M1 to M4 alone.
# check-fix-masks: the fix's GDS against release 1.3's, layer by layer; only
# M1 to M4 and V1 to V3 may change, and no cell.
# fix-paths: setup and hold through every changed net, release 1.3 and the
# fix, each corner and mode, on the hand-off's open extraction.
# fix-crops: pictures of the patch points for the run record.
FIX_RECORDS    := $(RESULTS_DIR)/records
FIX_LOWER      := M1,V1,M2,V2,M3,V3,M4
FIX_LAYER_MAP  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
FIX_CROPS      := parity:8,22,52,36 identifier:40,4,50,12

.PHONY: check-fix-wires check-fix-masks check-fix-netlist fix-paths fix-crops
ifneq ($(FIX),)
OWN_CHECKS += check-fix-netlist check-fix-wires check-fix-masks

# The layout's netlist is the patched netlist: the same cells and the same
# net on every pin.
check-fix-netlist: $(FIX_PATCHED_NETLIST)
	python3 scripts/fix_spares.py same $(FIX_PATCHED_NETLIST) $(FINAL_NETLIST)

check-fix-wires:
	@mkdir -p $(FIX_RECORDS)
	python3 scripts/fix_wires.py compare $(FIX_BASE_DEF) $(FINAL_DEF) $(FIX_PATCH) $(FIX_RECORDS)/wires.tsv

check-fix-masks:
	@mkdir -p $(FIX_RECORDS)
	python3 scripts/gds_layers.py $(FIX_BASE_DIR)/final/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds \
	  $(FIX_LAYER_MAP) $(FIX_RECORDS)/masks.tsv $(FIX_LOWER)

fix-paths:
	@mkdir -p $(FIX_RECORDS)
	@grep -v '_tie_lo$$' $(RESULTS_DIR)/fix_nets.txt > $(FIX_RECORDS)/path_nets.txt
	@grep -v '^fix_' $(FIX_RECORDS)/path_nets.txt > $(FIX_RECORDS)/path_nets_base.txt
	@for corner in slow fast; do for mode in func shift; do \
	  env RESULTS_DIR=$(RESULTS_DIR) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_NETS=$(FIX_RECORDS)/path_nets.txt \
	      $(TIMER_RUN) compact_eco/paths.tcl > $(FIX_RECORDS)/paths_$${corner}_$$mode.log 2>&1 || exit 1; \
	  env RESULTS_DIR=$(FIX_BASE_DIR) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_NETS=$(FIX_RECORDS)/path_nets_base.txt \
	      $(TIMER_RUN) compact_eco/paths.tcl > $(FIX_RECORDS)/paths_base_$${corner}_$$mode.log 2>&1 || exit 1; \
	  grep '^paths: worst' $(FIX_RECORDS)/paths_$${corner}_$$mode.log | sed "s/^/fix $$corner $$mode: /"; \
	  grep '^paths: worst' $(FIX_RECORDS)/paths_base_$${corner}_$$mode.log | sed "s/^/base $$corner $$mode: /"; \
	done; done

fix-crops:
	@mkdir -p $(FIX_RECORDS)
	@for crop in $(FIX_CROPS); do \
	  name=$${crop%%:*}; area=$$(echo $${crop#*:} | tr , ' '); \
	  python3 scripts/fix_crop.py $(FIX_BASE_DEF) $(FINAL_DEF) $(FIX_PATCH) $$area $(FIX_RECORDS)/crop_$$name.svg || exit 1; \
	  convert $(FIX_RECORDS)/crop_$$name.svg -strip runs/fix_crop_$$name.png || exit 1; \
	done
endif

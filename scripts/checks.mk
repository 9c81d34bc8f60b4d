# ============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 4
CHECK_RESULTS  ?= build/avs3_itx
FINAL_DIR      ?= $(CHECK_RESULTS)/final
FINAL_DEF      ?= $(FINAL_DIR)/avs3_itx.def
FINAL_NETLIST  ?= $(FINAL_DIR)/avs3_itx.v
SYNTH_NETLIST  ?= build/avs3_itx/synth/avs3_itx.v
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_CHAINS    ?= $(CHECK_RESULTS)/scan_chains.tsv
SKEW_CORNERS   ?= slow fast
SKEW_MODES     ?= func shift
SKEW_PARASITICS_slow ?= $(CHECK_RESULTS)/views/avs3_itx.spef
SKEW_PARASITICS_fast ?= $(CHECK_RESULTS)/views/avs3_itx.spef
ARRIVAL_REF    ?=
LAYOUT_DIE_UM  ?=

CHECK_ENV := NUM_CORES=$(CHECK_THREADS) SIM_RUN="$(SIM_RUN)"

.PHONY: check-scan check-xprop check-skew check-vt check-layout check-final-floorplan own-checks

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan:
	env $(CHECK_ENV) scripts/scan_shift_sim $(SCAN_NETLIST) $(CHECK_DIR)/scan $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Control outputs after reset, four states
# ----------------------------------------------------------------------------
check-xprop:
	env $(CHECK_ENV) scripts/reset_xprop_sim $(SYNTH_NETLIST) $(CHECK_DIR)/xprop_synth
	env $(CHECK_ENV) scripts/reset_xprop_sim $(FINAL_NETLIST) $(CHECK_DIR)/xprop_final

# ----------------------------------------------------------------------------
# core_clk skew at every corner and mode
# ----------------------------------------------------------------------------
# Every corner and mode runs, and the target fails afterwards if any missed.
# The parasitics are the hand-off's open extraction, which sign-off repeats.
# The layout tool's own extraction (SKEW_PARASITICS_slow=extract) reads the
# mean clock arrivals 1 to 3 ps early.
check-skew:
	@status=0; \
	for mode in $(SKEW_MODES); do \
	  for corner in $(SKEW_CORNERS); do \
	    case $$corner in \
	      slow) parasitics="$(SKEW_PARASITICS_slow)" ;; \
	      fast) parasitics="$(SKEW_PARASITICS_fast)" ;; \
	      *)    parasitics=extract ;; \
	    esac; \
	    env $(CHECK_ENV) SKEW_DEF=$(FINAL_DEF) SKEW_CORNER=$$corner SKEW_SDC=constraints/$$mode.sdc \
	        SKEW_WORK=$(CHECK_DIR)/skew SKEW_PARASITICS=$$parasitics ARRIVAL_REF="$(ARRIVAL_REF)" \
	        $(PNR_RUN) scripts/clock_skew.tcl > $(CHECK_DIR)/skew_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep '^clock_skew:' $(CHECK_DIR)/skew_$${corner}_$$mode.log || { echo "clock_skew: FAIL no result for $$corner $$mode"; status=1; }; \
	  done; \
	done; \
	exit $$status

$(CHECK_DIR):
	mkdir -p $@

check-skew: | $(CHECK_DIR)

# ----------------------------------------------------------------------------
# Floorplan and chains of the routed layout
# ----------------------------------------------------------------------------
# The chains are stitched again after the clock tree, so the chain, balance
# and edge targets of the placed stage are checked once more on the final
# layout.
check-final-floorplan: | $(CHECK_DIR)
	env $(CHECK_ENV) $(FLOORPLAN_ENV) CHECK_STAGE=placed CHECK_DEF=$(FINAL_DEF) RESULTS_DIR=$(CHECK_DIR)/floorplan \
	    $(PNR_RUN) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
check-vt:
	scripts/vt_mix $(SYNTH_NETLIST)
	scripts/vt_mix $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Routed layout targets
# ----------------------------------------------------------------------------
check-layout:
	env $(CHECK_ENV) $(FLOORPLAN_ENV) LAYOUT_DEF=$(FINAL_DEF) LAYOUT_DIE_UM="$(LAYOUT_DIE_UM)" \
	    $(PNR_RUN) scripts/check_layout_targets.tcl

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------
# Each check runs even after another has failed, so one pass shows every miss.
OWN_CHECKS := check-scan check-xprop check-skew check-vt check-layout check-final-floorplan

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: pass"

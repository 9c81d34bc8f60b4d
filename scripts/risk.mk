# ============================================================================
# risk.mk
# Stall, broadcast and SRAM read timing of a sign-off output
# ============================================================================

RISK_SIGNOFF ?= build/signoff/avs3_itx
RISK_LAYOUT  ?= $(RISK_SIGNOFF)/layout/final.def
RISK_SDC     ?= constraints/func.sdc
RISK_DIR     ?= build/risk

.PHONY: risk-report

# SS for setup and FF for hold, one session each. Both corners run, and the
# target fails afterwards if either did.
risk-report:
	@mkdir -p $(RISK_DIR)
	@status=0; \
	for corner in SS FF; do \
	  rm -f $(RISK_DIR)/risk_$$corner.txt; \
	  env NUM_CORES=$(TOOL_THREADS) RISK_LAYOUT=$(RISK_LAYOUT) RISK_SPEF=$(RISK_SIGNOFF)/parasitics/$$corner.spef \
	      RISK_CORNER=$$corner RISK_SDC=$(RISK_SDC) RISK_DIR=$(RISK_DIR) \
	      $(PNR_RUN) scripts/risk_paths.tcl > $(RISK_DIR)/risk_$$corner.log 2>&1 || status=1; \
	  grep '^risk_paths: FAIL' $(RISK_DIR)/risk_$$corner.log; \
	  test -s $(RISK_DIR)/risk_$$corner.txt && grep -q 'SRAM inputs: worst' $(RISK_DIR)/risk_$$corner.txt \
	    || { echo "risk_paths: FAIL no tables for $$corner, see $(RISK_DIR)/risk_$$corner.log"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then grep -h 'of the period$$' $(RISK_DIR)/risk_SS.txt $(RISK_DIR)/risk_FF.txt; fi; \
	exit $$status

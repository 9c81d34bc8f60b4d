# ============================================================================
# classes.mk
# Setup slack by path class of a sign-off output
# ============================================================================

CLASS_SIGNOFF ?= build/signoff/avs3_itx
CLASS_LAYOUT  ?= $(CLASS_SIGNOFF)/layout/final.def
CLASS_SPEF    ?= $(CLASS_SIGNOFF)/parasitics/SS.spef
CLASS_SDC     ?= constraints/func.sdc
CLASS_DIR     ?= build/classes

.PHONY: class-report

# SS setup at the core period of the build (CORE_PERIOD_PS)
class-report:
	@mkdir -p $(CLASS_DIR)
	@env NUM_CORES=$(TOOL_THREADS) CLASS_LAYOUT=$(CLASS_LAYOUT) CLASS_SPEF=$(CLASS_SPEF) \
	    CLASS_SDC=$(CLASS_SDC) CLASS_DIR=$(CLASS_DIR) \
	    $(PNR_RUN) scripts/path_classes.tcl > $(CLASS_DIR)/classes_SS.log 2>&1; \
	status=$$?; \
	grep '^path_classes:' $(CLASS_DIR)/classes_SS.log; \
	if [ $$status -ne 0 ] || ! grep -q '^path_classes: table in' $(CLASS_DIR)/classes_SS.log; then \
	  grep -q '^path_classes: FAIL' $(CLASS_DIR)/classes_SS.log \
	    || echo "path_classes: FAIL no table, see $(CLASS_DIR)/classes_SS.log"; \
	  exit 1; \
	fi

# ============================================================================
# estimate.mk
# Window power estimate of a layout stage
# ============================================================================

STAGE            ?= place
ESTIMATE_FROM_NS ?= 7877
ESTIMATE_TO_NS   ?= 28483

.PHONY: power-estimate

ifneq ($(filter power-estimate,$(MAKECMDGOALS)),)
ifneq ($(GRADE)$(COMPACT)$(FIX),)
$(error the power window is set for releases 1.0, 1.1 and 1.5 only)
endif
endif

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# Release 1.0 runs its own RTL, release 1.1 the ECO's patched copy and
# release 1.5 its own, each with the bench of its design file.
ESTIMATE_DESIGN := $(if $(LP),lp/design.json,$(if $(ECO),eco/design.json,design.json))
ESTIMATE_DIR    := build/estimate/$(notdir $(RESULTS_DIR))
ESTIMATE_SAIF   := $(ESTIMATE_DIR)/window.saif
ESTIMATE_READ    = $(shell python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(ESTIMATE_DESIGN))
ESTIMATE_RTL    := $(call ESTIMATE_READ,data["files"])
ESTIMATE_BENCH  := $(call ESTIMATE_READ,data["bench"]["files"])
ESTIMATE_INC    := $(call ESTIMATE_READ,data["bench"]["inc"])
ESTIMATE_MODELS := $(sort $(wildcard tb/models/*.v))

ESTIMATE_PERIOD_NS := $(shell awk 'BEGIN { print $(CORE_PERIOD_PS) / 1000 }')
ESTIMATE_FROM_PS   := $(shell awk 'BEGIN { print $(ESTIMATE_FROM_NS) * 1000 }')
ESTIMATE_TO_PS     := $(shell awk 'BEGIN { print $(ESTIMATE_TO_NS) * 1000 + 1 }')
ESTIMATE_WINDOW_NS := $(shell awk 'BEGIN { print $(ESTIMATE_TO_NS) - $(ESTIMATE_FROM_NS) }')

# Typical libraries, as sign-off reads them for power
ESTIMATE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ESTIMATE_LIBS    := $(foreach vt,LVT SLVT,$(addprefix $(ESTIMATE_LIB_DIR)/asap7sc7p5t_, \
                      AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                      SEQ_$(vt)_TT_nldm_220123.lib))

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# One RTL run a level serves every stage. The stage's DEF gives the cells
# that the activity is propagated over. It has no rule here, so that an
# estimate never starts a layout stage.
$(ESTIMATE_SAIF): $(ESTIMATE_DESIGN) $(ESTIMATE_RTL) $(ESTIMATE_BENCH) $(ESTIMATE_MODELS) \
                  lp/estimate.mk tools/lp_estimate.mk
	@mkdir -p $(@D)
	@$(estimate_sim_run)

$(ESTIMATE_DIR)/%.activity.tcl: $(ESTIMATE_SAIF) $(RESULTS_DIR)/%.def scripts/rtl_activity.py
	@python3 scripts/rtl_activity.py --saif $(ESTIMATE_SAIF) --def $(RESULTS_DIR)/$*.def \
	  $(addprefix --liberty ,$(ESTIMATE_LIBS)) --period-ns $(ESTIMATE_PERIOD_NS) \
	  --window-ns $(ESTIMATE_WINDOW_NS) --table $(ESTIMATE_DIR)/$*.flops.tsv --out $@ \
	  > $(ESTIMATE_DIR)/$*.activity.log 2>&1 || { cat $(ESTIMATE_DIR)/$*.activity.log; rm -f $@; exit 1; }
	@grep -E 'matched|gates|outputs' $(ESTIMATE_DIR)/$*.activity.log

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------
power-estimate: $(ESTIMATE_DIR)/$(STAGE).activity.tcl
	@start=$$(date +%s); \
	env STAGE=$(STAGE) ACTIVITY_FILE=$< ESTIMATE_DIR=$(ESTIMATE_DIR) NUM_CORES=$(NUM_CORES) \
	  $(PNR_RUN) flow/power_estimate.tcl > $(ESTIMATE_DIR)/$(STAGE).log 2>&1 \
	  || { tail -20 $(ESTIMATE_DIR)/$(STAGE).log; exit 1; }; \
	echo "power_estimate: $(STAGE) layout session $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" \
	  >> $(ESTIMATE_DIR)/$(STAGE).log
	@grep '^power_estimate:' $(ESTIMATE_DIR)/$(STAGE).log

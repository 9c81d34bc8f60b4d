# ============================================================================
# lp_sim.mk
# Clock activity runs of release 1.5 in the simulator
# ============================================================================

LP_BENCH_DIR     := build/avs3_itx_eco/src/tb
LP_BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("lp/design.json"))["bench"]["top"])' 2>/dev/null)
LP_BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["bench"]["files"]))' 2>/dev/null)
LP_BENCH_INC     := $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["bench"]["inc"]))' 2>/dev/null)
LP_BENCH_MODELS  := $(wildcard $(LP_BENCH_DIR)/models/*.v)
LP_ACTIVITY_SECONDS ?= 120

# ----------------------------------------------------------------------------
# Workload run with the activity monitor
# ----------------------------------------------------------------------------
# $(call lp_activity_run,RTL_FILES,OPTIONS) writes $(@D)/run.f and the log $@.
define lp_activity_run
	@test -n "$(LP_BENCH_TOP)" -a -n "$(LP_BENCH_FILES)" || { echo "clock_activity: FAIL no bench in lp/design.json"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(LP_BENCH_MODELS) $(1) $(LP_BENCH_FILES) $(addprefix +incdir+,$(LP_BENCH_INC)) \
	  lp/clock_activity.sv > $(@D)/run.f
	timeout -k 5 $(LP_ACTIVITY_SECONDS) $(SIM_RUN) --top $(LP_BENCH_TOP) --threads 1 -f $(@D)/run.f $(2) \
	  +test=workload > $@.tmp 2>&1 \
	  || { status=$$?; tail -20 $@.tmp; echo "clock_activity: FAIL simulation ended with status $$status"; exit 1; }
	mv $@.tmp $@
endef

# Level
$(LP_DIR)/activity/workload.log: $(LP_SRC)/patched lp/design.json lp/clock_activity.sv $(LP_BENCH_FILES)
	$(call lp_activity_run,$(LP_RTL_FILES))

# Release 1.1 with the would-be gates
$(LP_DIR)/activity/release_1_1/workload.log: build/avs3_itx_eco/src/patched eco/design.json lp/clock_activity.sv \
                                             $(LP_BENCH_FILES)
	$(call lp_activity_run,$(ECO_RTL_FILES),+define+ITX_ACTIVITY_SHADOW)

# Level with the broadcast gate held open
$(LP_DIR)/activity_fault/workload.log: $(LP_DIR)/activity_fault/patched lp/clock_activity.sv $(LP_BENCH_FILES)
	$(call lp_activity_run,$(patsubst $(LP_SRC)/%,$(LP_DIR)/activity_fault/%,$(LP_RTL_FILES)))

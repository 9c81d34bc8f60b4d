# ============================================================================
# sram8_sim.mk
# Simulator runs of release 1.6's memory checks
# ============================================================================

SRAM8_CHECK_DIR     := $(SRAM8_DIR)/checks
SRAM8_MODELS        := $(sort $(wildcard tb/models/*.v))
SRAM8_WRAPPER_BENCH := sram8/tb/itx_sram_bench.sv
SRAM8_WRAPPER_SEEDS ?= 1 2 3
SRAM8_WRAPPER_SECONDS ?= 60
SRAM8_TBUF_BENCH    := sram8/tb/itx_tbuf_stall_bench.sv
SRAM8_TBUF_SEEDS    ?= 1 2 3
SRAM8_TBUF_SECONDS  ?= 60

SRAM8_BENCH_TOP     := $(shell python3 -c 'import json; print(json.load(open("sram8/design.json"))["bench"]["top"])' 2>/dev/null)
SRAM8_BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("sram8/design.json"))["bench"]["files"]))' 2>/dev/null)
SRAM8_BENCH_INC     := $(shell python3 -c 'import json; print(" ".join(json.load(open("sram8/design.json"))["bench"]["inc"]))' 2>/dev/null)
SRAM8_BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("sram8/design.json"))["files"]))' 2>/dev/null)
SRAM8_RUN_SECONDS   ?= 240

# ----------------------------------------------------------------------------
# Unit benches over seeds
# ----------------------------------------------------------------------------
# $(call sram8_seed_run,FILES,TOP,SEEDS,SECONDS) runs every seed into $(@D)
# and writes their logs, one after another, into $@. A seed that ends in a
# time-out or a non-zero exit leaves its status line in the log for the
# verdict.
define sram8_seed_run
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $(@D)/run.f
	@rm -f $@.tmp; for seed in $(3); do \
	  timeout -k 5 $(4) $(SIM_RUN) --timescale 1ns/1ps --top $(2) --threads 1 \
	    --seed $$seed -f $(@D)/run.f +seed=$$seed > $(@D)/seed_$$seed.log 2>&1; \
	  status=$$?; \
	  echo "SEED $$seed status $$status" >> $@.tmp; \
	  cat $(@D)/seed_$$seed.log >> $@.tmp; \
	done
	@mv $@.tmp $@
endef

# ----------------------------------------------------------------------------
# Wrapper bench
# ----------------------------------------------------------------------------
sram8_wrapper_run = $(call sram8_seed_run,$(SRAM8_MODELS) $(1)/itx_clock_gate.sv $(1)/itx_sram.sv \
                      $(SRAM8_WRAPPER_BENCH),itx_sram_bench,$(SRAM8_WRAPPER_SEEDS),$(SRAM8_WRAPPER_SECONDS))

$(SRAM8_CHECK_DIR)/wrapper/bench.log: $(SRAM8_SRC)/patched $(SRAM8_MODELS) $(SRAM8_WRAPPER_BENCH) FORCE
	$(call sram8_wrapper_run,$(SRAM8_SRC)/rtl)

$(SRAM8_CHECK_DIR)/wrapper_fault/bench.log: $(SRAM8_CHECK_DIR)/wrapper_fault/patched $(SRAM8_MODELS) \
                                            $(SRAM8_WRAPPER_BENCH) FORCE
	$(call sram8_wrapper_run,$(SRAM8_CHECK_DIR)/wrapper_fault/rtl)

# ----------------------------------------------------------------------------
# Transpose buffer bench
# ----------------------------------------------------------------------------
# The stall monitor of the top bench is bound into the buffer as well.
sram8_tbuf_run = $(call sram8_seed_run,$(SRAM8_MODELS) $(addprefix $(1)/,itx_clock_gate.sv itx_sram.sv itx_tbuf.sv) \
                   sram8/stall_cover.sv $(SRAM8_TBUF_BENCH),itx_tbuf_stall_bench,$(SRAM8_TBUF_SEEDS),$(SRAM8_TBUF_SECONDS))

$(SRAM8_CHECK_DIR)/tbuf_stall/bench.log: $(SRAM8_SRC)/patched $(SRAM8_MODELS) sram8/stall_cover.sv \
                                         $(SRAM8_TBUF_BENCH) FORCE
	$(call sram8_tbuf_run,$(SRAM8_SRC)/rtl)

$(SRAM8_CHECK_DIR)/tbuf_stall_%/bench.log: $(SRAM8_CHECK_DIR)/tbuf_stall_%/patched $(SRAM8_MODELS) \
                                           sram8/stall_cover.sv $(SRAM8_TBUF_BENCH) FORCE
	$(call sram8_tbuf_run,$(SRAM8_CHECK_DIR)/tbuf_stall_$*/rtl)

# ----------------------------------------------------------------------------
# Top bench with a monitor
# ----------------------------------------------------------------------------
# $(call sram8_bench_run,RTL_FILES,MONITOR,TEST) writes $(@D)/run.f and the
# log $@ of one test of release 1.1's bench on the level's RTL.
define sram8_bench_run
	@test -n "$(SRAM8_BENCH_TOP)" -a -n "$(SRAM8_BENCH_FILES)" -a -n "$(strip $(1))" || { echo "$(notdir $(basename $(2))): FAIL no bench in sram8/design.json"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(SRAM8_MODELS) $(1) $(SRAM8_BENCH_FILES) $(addprefix +incdir+,$(SRAM8_BENCH_INC)) $(2) > $(@D)/run.f
	timeout -k 5 $(SRAM8_RUN_SECONDS) $(SIM_RUN) --top $(SRAM8_BENCH_TOP) --threads 1 -f $(@D)/run.f \
	  +test=$(3) > $@.tmp 2>&1 \
	  || { status=$$?; tail -20 $@.tmp; echo "$(notdir $(basename $(2))): FAIL simulation ended with status $$status"; exit 1; }
	mv $@.tmp $@
endef

$(SRAM8_CHECK_DIR)/bank_gates/workload.log: $(SRAM8_SRC)/patched sram8/bank_gates.sv $(SRAM8_MODELS) \
                                            build/avs3_itx_eco/src/patched
	$(call sram8_bench_run,$(SRAM8_BENCH_RTL),sram8/bank_gates.sv,workload)

$(SRAM8_CHECK_DIR)/bank_gates_fault/workload.log: $(SRAM8_CHECK_DIR)/bank_gates_fault/patched sram8/bank_gates.sv \
                                                  $(SRAM8_MODELS) build/avs3_itx_eco/src/patched
	$(call sram8_bench_run,$(patsubst $(SRAM8_SRC)/%,$(SRAM8_CHECK_DIR)/bank_gates_fault/%,$(SRAM8_BENCH_RTL)),sram8/bank_gates.sv,workload)

$(SRAM8_CHECK_DIR)/stall_cover/stall.log: $(SRAM8_SRC)/patched sram8/stall_cover.sv $(SRAM8_MODELS) \
                                          build/avs3_itx_eco/src/patched
	$(call sram8_bench_run,$(SRAM8_BENCH_RTL),sram8/stall_cover.sv,stall)

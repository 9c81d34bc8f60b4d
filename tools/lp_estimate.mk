# ============================================================================
# lp_estimate.mk
# Simulator run behind the window power estimate
# ============================================================================

# ----------------------------------------------------------------------------
# Window activity of the RTL
# ----------------------------------------------------------------------------
# poppy counts ticks of the finest precision, 1 ps here, and writes the SAIF
# from --activity-from to the time-out. The time-out ends the run with exit
# status 1 and no bench verdict, so the run passes on its status line and a
# log without errors.
ESTIMATE_SIM = $(SIM_RUN) --timescale 1ns/1ps --top avs3_itx_tb --threads 1 --seed 1 \
  $(addprefix +incdir+,$(ESTIMATE_INC)) $(ESTIMATE_MODELS) $(ESTIMATE_RTL) $(ESTIMATE_BENCH) \
  +test=workload +period_ns=$(ESTIMATE_PERIOD_NS) \
  --activity $(ESTIMATE_SAIF) --activity-scope avs3_itx_tb.dut \
  --activity-from $(ESTIMATE_FROM_PS) -timeout $(ESTIMATE_TO_PS) \
  --status $(ESTIMATE_SAIF).status --status-ended

define estimate_sim_run
rm -f $(ESTIMATE_SAIF) $(ESTIMATE_SAIF).status; \
$(ESTIMATE_SIM) > $(ESTIMATE_DIR)/sim.log 2>&1; \
if ! grep -q '^timeout' $(ESTIMATE_SAIF).status 2>/dev/null || grep -Eq '^(ERROR|BENCH FAIL)' $(ESTIMATE_DIR)/sim.log; then \
  rm -f $(ESTIMATE_SAIF); tail -20 $(ESTIMATE_DIR)/sim.log; \
  echo "estimate: simulation did not reach the window's end"; exit 1; \
fi; \
grep '^timeout' $(ESTIMATE_SAIF).status
endef

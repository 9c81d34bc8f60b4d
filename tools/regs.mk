# ============================================================================
# regs.mk
# Register block testbench in the simulator
# ============================================================================

REGS_DIR     ?= build/regs
REGS_FILES   ?= tb/itx_regs_tb.f
REGS_TOP     ?= itx_regs_tb
REGS_SEEDS   ?= 1 2 3 4 5 6 7 8
REGS_SECONDS ?= 30

.PHONY: regs-bench

# ----------------------------------------------------------------------------
# One run a seed
# ----------------------------------------------------------------------------
# A seed passes only on exit 0, no ERROR line and the final pass line. Every
# seed runs even after another has failed, so one pass shows every miss.
regs-bench:
	@mkdir -p $(REGS_DIR)
	@failed=""; start=$$(date +%s); \
	for seed in $(REGS_SEEDS); do \
	  log=$(REGS_DIR)/seed_$$seed.log; \
	  timeout -k 5 $(REGS_SECONDS) $(SIM_RUN) --timescale 1ps/1ps --top $(REGS_TOP) --threads 1 \
	    --seed $$seed -f $(REGS_FILES) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    result="FAIL no end within $(REGS_SECONDS) s"; \
	  elif grep -q '^ERROR' $$log; then \
	    result="FAIL $$(grep -m1 '^ERROR' $$log)"; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    result="FAIL $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  elif [ $$status -ne 0 ]; then \
	    result="FAIL exit status $$status"; \
	  elif ! grep -q '^BENCH PASS' $$log; then \
	    result="FAIL no pass line"; \
	  else \
	    result="pass,$$(grep -m1 '^BENCH PASS' $$log | cut -d: -f2)"; \
	  fi; \
	  echo "regs-bench: seed $$seed $$result"; \
	  case "$$result" in FAIL*) failed="$$failed $$seed"; tail -5 $$log ;; esac; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "regs-bench: FAIL seeds$$failed ($$seconds s)"; exit 1; fi; \
	echo "regs-bench: pass, seeds $(REGS_SEEDS) in $$seconds s"

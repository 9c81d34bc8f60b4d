# ============================================================================
# bench.mk
# Listed bench run outside sign-off
# ============================================================================

BENCH_DIR     := build/avs3_itx/bench
BENCH_MODELS  := tb/models/AO22x1_ASAP7_75t_L.v tb/models/ICGx1_ASAP7_75t_L.v \
                 tb/models/INVx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_SECONDS ?= 900

.PHONY: bench-rate420

# The 4:2:0 rate of every luma size with its chroma pair, which misses
# 1.708 cycles per sample on 32x64 (a listed miss); the run passes only on
# exit 0 and the bench's pass line.
bench-rate420:
	@test -n "$(BENCH_FILES)" || { echo "rate420: FAIL no bench in design.json"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/rate420.f
	@timeout -k 5 $(BENCH_SECONDS) $(SIM_RUN) --top avs3_itx_tb --threads 1 -f $(BENCH_DIR)/rate420.f \
	  +test=rate420 > $(BENCH_DIR)/rate420.log 2>&1; status=$$?; \
	grep -E '^(RATE|ERROR)' $(BENCH_DIR)/rate420.log | head -40; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/rate420.log; then \
	  echo "rate420: pass"; \
	else \
	  echo "rate420: FAIL, simulation status $$status (log $(BENCH_DIR)/rate420.log)"; exit 1; \
	fi

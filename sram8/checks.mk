# ============================================================================
# checks.mk
# Memory and bank gate checks of release 1.6
# ============================================================================

.PHONY: sram8-wrapper-bench sram8-wrapper-bench-fault check-bank-gates check-bank-gates-fault sram8-stall-cover \
        sram8-stall-other-bank sram8-tbuf-stall-bench sram8-tbuf-stall-bench-fault

# ----------------------------------------------------------------------------
# Wrapper against the 256x64 model
# ----------------------------------------------------------------------------
# A seed passes only on exit 0, no ERROR line and its pass line.
sram8_seed_verdict = awk -v bench=$(1) ' \
  /^SEED / { if (seed != "") verdict(); seed = $$2; status = $$4; pass = 0; errors = 0; fail = ""; next } \
  /^ERROR/ { errors++; if (errors == 1) first = $$0 } \
  /^BENCH FAIL/ { if (fail == "") fail = $$0 } \
  /^BENCH PASS/ { pass = 1; line = $$0 } \
  function verdict() { \
    if (status == 124 || status == 137) result = "FAIL no end in time"; \
    else if (errors) result = "FAIL " first; \
    else if (fail != "") result = "FAIL " fail; \
    else if (status != 0) result = "FAIL exit status " status; \
    else if (!pass) result = "FAIL no pass line"; \
    else { sub(/^BENCH PASS: /, "", line); result = "pass, " line } \
    print bench ": seed " seed " " result; \
    if (result ~ /^FAIL/) failed++; seeds++ } \
  END { if (seed != "") verdict(); \
    if (seeds == 0) { print bench ": FAIL no seed ran"; exit 1 } \
    exit failed ? 1 : 0 }'

SRAM8_WRAPPER_VERDICT = $(call sram8_seed_verdict,wrapper_bench)

sram8-wrapper-bench: $(SRAM8_CHECK_DIR)/wrapper/bench.log
	@$(SRAM8_WRAPPER_VERDICT) $< || { echo "wrapper_bench: FAIL"; exit 1; }
	@echo "wrapper_bench: pass, seeds $(SRAM8_WRAPPER_SEEDS)"

# The read data are picked by the current address bit 7 on a copy, and
# every seed must fail on it.
$(SRAM8_CHECK_DIR)/wrapper_fault/patched: $(SRAM8_SRC)/patched sram8/faults/bank_sel_current.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(SRAM8_SRC)/rtl $(@D)/
	patch -d $(@D)/rtl -p5 --no-backup-if-mismatch < sram8/faults/bank_sel_current.patch
	touch $@

sram8-wrapper-bench-fault: $(SRAM8_CHECK_DIR)/wrapper_fault/bench.log
	@status=0; $(SRAM8_WRAPPER_VERDICT) $< > $(<D)/verdict.log || status=$$?; \
	cat $(<D)/verdict.log; \
	if [ $$status -eq 0 ]; then echo "wrapper_bench: FAIL bank_sel_current passed the bench"; exit 1; fi; \
	if grep -q "^wrapper_bench: seed .* pass" $(<D)/verdict.log; then \
	  echo "wrapper_bench: FAIL a seed passed with bank_sel_current"; exit 1; fi; \
	if grep -q "^wrapper_bench: seed .* FAIL \(no end\|exit status\|no pass line\)" $(<D)/verdict.log; then \
	  echo "wrapper_bench: FAIL the bench did not run to its verdict with bank_sel_current"; exit 1; fi; \
	echo "wrapper_bench: fault bank_sel_current caught on every seed"

# ----------------------------------------------------------------------------
# Bank gates in the workload run
# ----------------------------------------------------------------------------
check-bank-gates: $(SRAM8_CHECK_DIR)/bank_gates/workload.log
	scripts/bank_monitor.py gates $<

# One gate's enable held high changes power alone, so the bench must still
# pass and the check must fail on that gate.
SRAM8_OPEN_GATE := u_tbuf.g_sram[2].u_sram.g_bank[1].u_cg

$(SRAM8_CHECK_DIR)/bank_gates_fault/patched: $(SRAM8_SRC)/patched sram8/faults/bank_gate_open.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(SRAM8_SRC)/rtl $(@D)/
	patch -d $(@D)/rtl -p5 --no-backup-if-mismatch < sram8/faults/bank_gate_open.patch
	touch $@

check-bank-gates-fault: $(SRAM8_CHECK_DIR)/bank_gates_fault/workload.log
	@grep -q '^BENCH PASS' $< || { echo "bank_gates: FAIL the bench fails with bank_gate_open"; exit 1; }
	@status=0; scripts/bank_monitor.py gates $< > $(<D)/check.log || status=$$?; \
	cat $(<D)/check.log; \
	if [ $$status -eq 0 ]; then echo "bank_gates: FAIL bank_gate_open passed the check"; exit 1; fi; \
	grep -qF 'bank_gates: FAIL $(SRAM8_OPEN_GATE) clocked' $(<D)/check.log \
	  || { echo "bank_gates: FAIL the check failed bank_gate_open, but not on $(SRAM8_OPEN_GATE)"; exit 1; }; \
	test $$(grep -c '^bank_gates: FAIL' $(<D)/check.log) -eq 1 \
	  || { echo "bank_gates: FAIL the check failed other gates than $(SRAM8_OPEN_GATE)"; exit 1; }; \
	echo "bank_gates: fault bank_gate_open caught on $(SRAM8_OPEN_GATE)"

# ----------------------------------------------------------------------------
# Stalls after reads in the stall test
# ----------------------------------------------------------------------------
sram8-stall-cover: $(SRAM8_CHECK_DIR)/stall_cover/stall.log
	scripts/bank_monitor.py stalls $<

# The stall test never reads the other bank in the first cycle after such a
# stall, so this target fails and stays out of the own checks. The
# transpose buffer bench below covers the case at the buffer's ports.
sram8-stall-other-bank: $(SRAM8_CHECK_DIR)/stall_cover/stall.log
	scripts/bank_monitor.py other-bank $<

# ----------------------------------------------------------------------------
# Transpose buffer across stalls
# ----------------------------------------------------------------------------
# Every seed must pass, and the stall monitor bound into the buffer must
# count both cases of every SRAM bank in every seed.
sram8-tbuf-stall-bench: $(SRAM8_CHECK_DIR)/tbuf_stall/bench.log
	@$(call sram8_seed_verdict,tbuf_stall_bench) $< || { echo "tbuf_stall_bench: FAIL"; exit 1; }
	@failed=0; for seed in $(SRAM8_TBUF_SEEDS); do \
	  for kind in stalls other-bank; do \
	    scripts/bank_monitor.py $$kind $(<D)/seed_$$seed.log > $(<D)/monitor_$${seed}_$$kind.log \
	      || { failed=1; sed "s/^/seed $$seed: /" $(<D)/monitor_$${seed}_$$kind.log; }; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "tbuf_stall_bench: FAIL the stall monitor missed a case"; exit 1; fi
	@echo "tbuf_stall_bench: pass, seeds $(SRAM8_TBUF_SEEDS), both stall cases of every SRAM bank in each"

# Two faults, each on a copy: release 1.1's single 256x64 macro behind the
# level's buffer, whose read data turn unknown in a stall, and a bank
# select register loaded in stalls too. Every seed must end in a mismatch.
SRAM8_TBUF_FAULTS := single_macro bank_sel_stall

$(SRAM8_CHECK_DIR)/tbuf_stall_single_macro/patched: $(SRAM8_SRC)/patched rtl/itx_sram.sv sram8/faults/single_macro.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(SRAM8_SRC)/rtl/itx_clock_gate.sv $(SRAM8_SRC)/rtl/itx_tbuf.sv rtl/itx_sram.sv $(@D)/rtl/
	patch -d $(@D) -p1 --no-backup-if-mismatch < sram8/faults/single_macro.patch
	touch $@

$(SRAM8_CHECK_DIR)/tbuf_stall_bank_sel_stall/patched: $(SRAM8_SRC)/patched sram8/faults/bank_sel_stall.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(SRAM8_SRC)/rtl $(@D)/
	patch -d $(@D)/rtl -p5 --no-backup-if-mismatch < sram8/faults/bank_sel_stall.patch
	touch $@

sram8-tbuf-stall-bench-fault: $(SRAM8_TBUF_FAULTS:%=$(SRAM8_CHECK_DIR)/tbuf_stall_%/bench.log)
	@failed=0; for fault in $(SRAM8_TBUF_FAULTS); do \
	  dir=$(SRAM8_CHECK_DIR)/tbuf_stall_$$fault; status=0; \
	  $(call sram8_seed_verdict,tbuf_stall_bench) $$dir/bench.log > $$dir/verdict.log || status=$$?; \
	  sed "s/^/$$fault: /" $$dir/verdict.log; \
	  if [ $$status -eq 0 ]; then echo "tbuf_stall_bench: FAIL $$fault passed the bench"; failed=1; \
	  elif grep -qv "^tbuf_stall_bench: seed .* FAIL ERROR .*rd_word" $$dir/verdict.log; then \
	    echo "tbuf_stall_bench: FAIL a seed did not end in a read mismatch with $$fault"; failed=1; \
	  else echo "tbuf_stall_bench: fault $$fault caught on every seed"; fi; \
	done; \
	exit $$failed

SRAM8_OWN_CHECKS := sram8-wrapper-bench sram8-wrapper-bench-fault check-bank-gates check-bank-gates-fault \
                    sram8-stall-cover sram8-tbuf-stall-bench sram8-tbuf-stall-bench-fault check-gate-enables

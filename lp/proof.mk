# ============================================================================
# proof.mk
# Proofs of the column engine gates of release 1.5
# ============================================================================

LP_PROOF_DIR    := $(LP_DIR)/proof
LP_PROOF_SBY    := lp/proof/itx_gate_check.sby
LP_PROOF_TASKS  := bc pr
LP_PROOF_FAULTS := bc_fault pr_fault

.PHONY: lp-proof lp-proof-fault

# ----------------------------------------------------------------------------
# One proof task
# ----------------------------------------------------------------------------
# Prints the task's line and leaves its verdict in $(LP_PROOF_DIR)/NAME.verdict.
# A run that ends on a timeout or an unknown result is UNDECIDED, and one that
# cannot run at all is FAIL.
define lp_proof_run
rm -rf $(LP_PROOF_DIR)/$(1) $(LP_PROOF_DIR)/$(1).verdict; \
mkdir -p $(LP_PROOF_DIR); \
start=$$(date +%s); \
sby -f -d $(LP_PROOF_DIR)/$(1) $(LP_PROOF_SBY) $(1) > $(LP_PROOF_DIR)/$(1).log 2>&1; \
seconds=$$(( $$(date +%s) - start )); \
status=$$(cut -d' ' -f1 $(LP_PROOF_DIR)/$(1)/status 2>/dev/null); \
case "$$status" in \
  PASS|FAIL) verdict=$$status ;; \
  UNKNOWN|TIMEOUT) verdict=UNDECIDED ;; \
  *) verdict=FAIL; status=ERROR ;; \
esac; \
mode=$$(sed -n 's/^\([a-z_ ]*:\)\? *mode \(.*\)/\2/p' $(LP_PROOF_DIR)/$(1)/config.sby 2>/dev/null); \
depth=$$(sed -n 's/^\([a-z_ ]*:\)\? *depth \(.*\)/\2/p' $(LP_PROOF_DIR)/$(1)/config.sby 2>/dev/null); \
failed=$$(sed -n 's/.*failed assertion itx_gate_check\.\([a-z_]*\) .* step \([0-9]*\)/ \1 at step \2/p' $(LP_PROOF_DIR)/$(1).log | head -1); \
echo "lp_proof: $(1) $$verdict smtbmc yices, $$mode depth $$depth, $$seconds s$$failed"; \
echo $$verdict > $(LP_PROOF_DIR)/$(1).verdict
endef

# ----------------------------------------------------------------------------
# Proofs on release 1.1's units
# ----------------------------------------------------------------------------
lp-proof: build/avs3_itx_eco/src/patched
	@$(foreach task,$(LP_PROOF_TASKS),$(call lp_proof_run,$(task));)
	@bad=0; for task in $(LP_PROOF_TASKS); do \
	  grep -qx PASS $(LP_PROOF_DIR)/$$task.verdict || bad=1; \
	done; exit $$bad

# ----------------------------------------------------------------------------
# Proofs on a bad enable
# ----------------------------------------------------------------------------
# The monitored broadcast enable leaves out bc_written_q, and every run must
# fail with a counterexample.
lp-proof-fault: build/avs3_itx_eco/src/patched
	@$(foreach task,$(LP_PROOF_FAULTS),$(call lp_proof_run,$(task));)
	@bad=0; for task in $(LP_PROOF_FAULTS); do \
	  if grep -qx FAIL $(LP_PROOF_DIR)/$$task.verdict && ls $(LP_PROOF_DIR)/$$task/engine_0/trace.vcd > /dev/null 2>&1; then \
	    echo "lp_proof: $$task caught"; \
	  else \
	    echo "lp_proof: $$task not caught"; bad=1; \
	  fi; \
	done; exit $$bad

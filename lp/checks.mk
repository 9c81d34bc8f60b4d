# ============================================================================
# checks.mk
# Clock gate checks of release 1.5
# ============================================================================

# The level's gates follow the would-be enables cycle for cycle, so on the
# workload test its shares equal release 1.1's exactly. The margin of 2
# points of the window's core cycles (438 of 21,898) leaves room for an
# enable that moves by a cycle at each TU, and lies far below the 48.5
# points that the broadcast gate adds when held open.
LP_ACTIVITY_MARGIN := 2.00
LP_GATE_SHARES     := lp/gates.tsv
LP_FAULT_DIR       := $(LP_DIR)/activity_fault

.PHONY: check-clock-activity check-clock-activity-fault lp-gate-shares check-gate-enables

# ----------------------------------------------------------------------------
# Expected shares from release 1.1
# ----------------------------------------------------------------------------
lp-gate-shares: $(LP_DIR)/activity/release_1_1/workload.log
	scripts/clock_activity.py shares $< $(LP_GATE_SHARES) --margin $(LP_ACTIVITY_MARGIN)

# ----------------------------------------------------------------------------
# Level against the expected shares
# ----------------------------------------------------------------------------
check-clock-activity: $(LP_DIR)/activity/workload.log $(LP_GATE_SHARES)
	scripts/clock_activity.py check $< $(LP_GATE_SHARES)

# ----------------------------------------------------------------------------
# Broadcast gate held open
# ----------------------------------------------------------------------------
# The fault changes power alone, so the bench must still pass on it and the
# activity check must fail on the broadcast gate.
$(LP_FAULT_DIR)/patched: $(LP_SRC)/patched lp/faults/bc_gate_open.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(LP_SRC)/rtl $(@D)/
	patch -d $(@D)/rtl -p5 --no-backup-if-mismatch < lp/faults/bc_gate_open.patch
	touch $@

check-clock-activity-fault: $(LP_FAULT_DIR)/workload.log $(LP_GATE_SHARES)
	@grep -q '^BENCH PASS' $< || { echo "clock_activity: FAIL the bench fails with bc_gate_open"; exit 1; }
	@status=0; scripts/clock_activity.py check $< $(LP_GATE_SHARES) > $(LP_FAULT_DIR)/check.log || status=$$?; \
	cat $(LP_FAULT_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "clock_activity: FAIL bc_gate_open passed the check"; exit 1; fi; \
	grep -q '^clock_activity: FAIL u_col_eng.u_cg_bc clocked in' $(LP_FAULT_DIR)/check.log \
	  || { echo "clock_activity: FAIL the check failed bc_gate_open, but not on u_col_eng.u_cg_bc"; exit 1; }; \
	echo "clock_activity: fault bc_gate_open caught on u_col_eng.u_cg_bc"

# ----------------------------------------------------------------------------
# Clock gate enables after reset
# ----------------------------------------------------------------------------
GATE_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_NETLIST)

check-gate-enables:
	@status=0; \
	for netlist in $(GATE_NETLISTS); do \
	  stage=$$(basename $$(dirname $$netlist)); \
	  env $(CHECK_ENV) XPROP_GATES=1 scripts/reset_xprop_sim $$netlist $(CHECK_DIR)/xprop_gates_$$stage || status=1; \
	done; \
	exit $$status

LP_OWN_CHECKS := check-clock-activity check-clock-activity-fault check-gate-enables

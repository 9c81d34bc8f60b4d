# ============================================================================
# spares.mk
# Spare cell checks of release 1.4's layout
# ============================================================================

# The fix's layout is held to release 1.3's inventory, but for the spares of
# its own list, which must be wired exactly as listed.
FIX_DIR ?= build/$(DESIGN)_compact_eco

.PHONY: check-spares-fix check-spares-used-fault
check-spares-fix check-spares-used-fault: SPARE_ODB  = $(FIX_DIR)/final.odb
check-spares-fix check-spares-used-fault: SPARE_USED = compact_eco/spares_used.tsv
check-spares-fix check-spares-used-fault: CHECK_DIR  = $(FIX_DIR)/checks

check-spares-fix:
	mkdir -p $(CHECK_DIR)
	env SPARE_ODB=$(SPARE_ODB) SPARE_INVENTORY=$(SPARE_INVENTORY) SPARE_STEP=check $(SPARE_RUN) \
	    > $(CHECK_DIR)/spares_fix.log 2>&1; status=$$?; \
	grep '^spares:' $(CHECK_DIR)/spares_fix.log || tail -20 $(CHECK_DIR)/spares_fix.log; exit $$status

# One input of a listed spare is moved onto another net on a copy of the
# layout, and the check with the same list must fail naming that spare.
check-spares-used-fault:
	mkdir -p $(CHECK_DIR)/spare_used_fault
	env SPARE_ODB=$(SPARE_ODB) SPARE_FAULT_ODB=$(CHECK_DIR)/spare_used_fault/fault.odb SPARE_STEP=used_fault $(SPARE_RUN) \
	    > $(CHECK_DIR)/spare_used_fault/fault.log 2>&1 || { tail -20 $(CHECK_DIR)/spare_used_fault/fault.log; exit 1; }
	@grep '^spares: fault' $(CHECK_DIR)/spare_used_fault/fault.log; \
	spare=$$(sed -n 's/^spares: fault \([^ ]*\) .*/\1/p' $(CHECK_DIR)/spare_used_fault/fault.log); \
	test -n "$$spare" || { echo "spares: no fault made"; exit 1; }; \
	env SPARE_ODB=$(CHECK_DIR)/spare_used_fault/fault.odb SPARE_INVENTORY=$(SPARE_INVENTORY) SPARE_STEP=check $(SPARE_RUN) \
	    > $(CHECK_DIR)/spare_used_fault/check.log 2>&1; status=$$?; \
	grep '^spares: FAIL' $(CHECK_DIR)/spare_used_fault/check.log; \
	if [ $$status -eq 1 ] && grep -q "^spares: FAIL $$spare " $(CHECK_DIR)/spare_used_fault/check.log; then \
	  echo "spares: fault on $$spare caught"; \
	else \
	  echo "spares: fault on $$spare not caught, check exit $$status"; exit 1; \
	fi

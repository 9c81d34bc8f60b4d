# ============================================================================
# fix.mk
# Synthesis, proof and register bench of release 1.4, the fix on the
# compact derivative
# ============================================================================

FIX_RTL_FILES := $(addprefix $(FIX_SRC)/,$(RTL_FILES))
FIX_SYNTH  := $(FIX_DIR)/synth/avs3_itx.v
FIX_EQ_REF := $(FIX_DIR)/eq/ref/avs3_itx.ref.v

.PHONY: synth-fix eq-synth-fix regs-bench-fix

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Release 1.1's script and settings at 941 ps, on the patched copy.
synth-fix: $(FIX_SYNTH)

$(FIX_SYNTH): $(FIX_SRC)/patched constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat $(FIX_RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# ----------------------------------------------------------------------------
# Proof against the patched RTL
# ----------------------------------------------------------------------------
$(FIX_EQ_REF): $(FIX_SRC)/patched
	mkdir -p $(@D)
	gatesyn ref --top avs3_itx $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(SYNTH_LANES) \
	  --remove-port scan_out --findings $@.findings -o $@ $(FIX_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eq-synth-fix: EQ_DIR := $(FIX_DIR)/eq
eq-synth-fix: EQ_REF := $(FIX_EQ_REF)
eq-synth-fix: $(FIX_SYNTH) $(FIX_EQ_REF)
	$(call eq_check,$(FIX_SYNTH),synth,$(dir $(FIX_SYNTH))hints)

# ----------------------------------------------------------------------------
# Register bench on the patched copy
# ----------------------------------------------------------------------------
regs-bench-fix: REGS_DIR   := $(FIX_DIR)/regs
regs-bench-fix: REGS_FILES := $(FIX_SRC)/tb/itx_regs_tb.f
regs-bench-fix: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory regs-bench REGS_DIR=$(REGS_DIR) REGS_FILES=$(REGS_FILES)

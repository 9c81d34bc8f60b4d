# ============================================================================
# eco.mk
# Synthesis, proof and register bench of release 1.1
# ============================================================================

ECO_DIR       := build/avs3_itx_eco
ECO_SYNTH     := $(ECO_DIR)/synth/avs3_itx.v
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_EQ_REF    := $(ECO_DIR)/eq/ref/avs3_itx.ref.v

.PHONY: synth-eco eq-synth-eco regs-bench-eco

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the release, on the patched copy.
synth-eco: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DIR)/src/patched constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat $(ECO_RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# ----------------------------------------------------------------------------
# Proof of the patched netlist against the patched RTL
# ----------------------------------------------------------------------------
$(ECO_EQ_REF): $(ECO_DIR)/src/patched
	mkdir -p $(@D)
	gatesyn ref --top avs3_itx $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(SYNTH_LANES) \
	  --remove-port scan_out --findings $@.findings -o $@ $(ECO_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eq-synth-eco: EQ_DIR := $(ECO_DIR)/eq
eq-synth-eco: EQ_REF := $(ECO_EQ_REF)
eq-synth-eco: $(ECO_SYNTH) $(ECO_EQ_REF)
	$(call eq_check,$(ECO_SYNTH),synth,$(dir $(ECO_SYNTH))hints)

# ----------------------------------------------------------------------------
# Register bench on the patched copy
# ----------------------------------------------------------------------------
regs-bench-eco: REGS_DIR   := $(ECO_DIR)/regs
regs-bench-eco: REGS_FILES := $(ECO_DIR)/src/tb/itx_regs_tb.f
regs-bench-eco: $(ECO_DIR)/src/patched
	@$(MAKE) --no-print-directory regs-bench REGS_DIR=$(REGS_DIR) REGS_FILES=$(REGS_FILES)

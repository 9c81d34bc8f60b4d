# ============================================================================
# lp.mk
# Synthesis and proof of release 1.5, the power recovery
# ============================================================================

LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SYNTH     := $(LP_DIR)/synth/avs3_itx.v
LP_EQ_REF    := $(LP_DIR)/eq/ref/avs3_itx.ref.v

.PHONY: synth-lp eq-synth-lp

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Release 1.1's script and settings at 941 ps, on the level's copy.
synth-lp: $(LP_SYNTH)

$(LP_SYNTH): $(LP_SRC)/patched constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat $(LP_RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# ----------------------------------------------------------------------------
# Proof of the netlist against the level's RTL
# ----------------------------------------------------------------------------
$(LP_EQ_REF): $(LP_SRC)/patched
	mkdir -p $(@D)
	gatesyn ref --top avs3_itx $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(SYNTH_LANES) \
	  --remove-port scan_out --findings $@.findings -o $@ $(LP_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eq-synth-lp: EQ_DIR := $(LP_DIR)/eq
eq-synth-lp: EQ_REF := $(LP_EQ_REF)
eq-synth-lp: $(LP_SYNTH) $(LP_EQ_REF)
	$(call eq_check,$(LP_SYNTH),synth,$(dir $(LP_SYNTH))hints)

ifneq ($(LP),)
SYNTH_NETLIST := $(LP_SYNTH)
endif

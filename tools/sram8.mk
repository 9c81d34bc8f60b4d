# ============================================================================
# sram8.mk
# Synthesis and proof of release 1.6, the derivative with 128x64 banks
# ============================================================================

SRAM8_RTL_FILES := $(addprefix $(SRAM8_SRC)/,$(RTL_FILES))
SRAM8_SYNTH     := $(SRAM8_DIR)/synth/avs3_itx.v
SRAM8_EQ_REF    := $(SRAM8_DIR)/eq/ref/avs3_itx.ref.v
SRAM8_EQ_LIBS   := $(filter-out %/fakeram_256x64.lib,$(EQ_LIBS)) $(EQ_LIB_DIR)/$(SRAM8_MACRO).lib

.PHONY: synth-sram8 eq-synth-sram8

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Release 1.1's script and settings at 941 ps, on the level's copy, with the
# 128x64 macro's views in place of the 256x64's.
synth-sram8: $(SRAM8_SYNTH)

$(SRAM8_SYNTH): $(SRAM8_SRC)/patched constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_SRAM=$(SRAM8_MACRO) gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat \
	  $(SRAM8_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# ----------------------------------------------------------------------------
# Proof of the netlist against the level's RTL
# ----------------------------------------------------------------------------
$(SRAM8_EQ_REF): $(SRAM8_SRC)/patched
	mkdir -p $(@D)
	gatesyn ref --top avs3_itx $(addprefix --lib ,$(SRAM8_EQ_LIBS)) -G LANES=$(SYNTH_LANES) \
	  --remove-port scan_out --findings $@.findings -o $@ $(SRAM8_RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

eq-synth-sram8: EQ_DIR := $(SRAM8_DIR)/eq
eq-synth-sram8: EQ_REF := $(SRAM8_EQ_REF)
eq-synth-sram8: EQ_LIBS := $(SRAM8_EQ_LIBS)
eq-synth-sram8: $(SRAM8_SYNTH) $(SRAM8_EQ_REF)
	$(call eq_check,$(SRAM8_SYNTH),synth,$(dir $(SRAM8_SYNTH))hints)

ifneq ($(SRAM8),)
SYNTH_NETLIST := $(SRAM8_SYNTH)
endif

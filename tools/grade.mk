# ============================================================================
# grade.mk
# Synthesis and proof of the 1.125 GHz speed grade
# ============================================================================

# The grade is release 1.1's RTL (the patched copy of the sources) with the
# release's synthesis script, run at the grade's core clock period, which
# the functional constraints read from CORE_PERIOD_PS.
GRADE_DIR    := build/avs3_itx_1125
GRADE_SYNTH  := $(GRADE_DIR)/synth/avs3_itx.v

.PHONY: synth-grade eq-synth-grade

synth-grade: $(GRADE_SYNTH)

# The period is part of the synthesis inputs, so a changed period redoes it.
$(GRADE_DIR)/synth/period.stamp: tools/synth.tcl FORCE
	@STAMP_VALUES="CORE_PERIOD_PS=$(CORE_PERIOD_PS)" scripts/stamp.sh $@ tools/synth.tcl

$(GRADE_SYNTH): $(ECO_DIR)/src/patched constraints/func.sdc tools/synth.tcl $(GRADE_DIR)/synth/period.stamp
	mkdir -p $(@D)
	env CORE_PERIOD_PS=$(CORE_PERIOD_PS) gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat \
	  $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# The grade's netlist against release 1.1's RTL, as make eq-synth-eco does
# for the ECO's resynthesized netlist.
eq-synth-grade: EQ_DIR := $(GRADE_DIR)/eq
eq-synth-grade: EQ_REF := $(ECO_EQ_REF)
eq-synth-grade: $(GRADE_SYNTH) $(ECO_EQ_REF)
	$(call eq_check,$(GRADE_SYNTH),synth,$(dir $(GRADE_SYNTH))hints)

ifneq ($(GRADE),)
SYNTH_NETLIST := $(GRADE_SYNTH)
endif

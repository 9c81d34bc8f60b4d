# ============================================================================
# tools.mk
# Tool commands and the synthesis rule of avs3_itx
# ============================================================================

# ----------------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------------
TOOL_THREADS ?= 4

PNR_RUN := laypnr -no_init -no_splash -threads $(TOOL_THREADS) -exit
IMG_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit
TIMER_RUN := openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit
STA_RUN := sta -no_init -no_splash -threads $(TOOL_THREADS) -exit
SIM_RUN := poppy sim
EQ_RUN  := eqcheck

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The file order of design.json, else packages ahead of the other files.
RTL_SOURCES := $(wildcard rtl/*.sv)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
endif

SYNTH_LANES ?= 24

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_NETLIST := build/avs3_itx/synth/avs3_itx.v

$(SYNTH_NETLIST): $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(SYNTH_LANES) flat $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# Trial builds: trial-LANES-flat or trial-LANES-units, the latter with the
# hierarchy kept for cell counts by unit.
build/avs3_itx/synth/trial-%/avs3_itx.v: $(RTL_SOURCES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $(@D) $(word 1,$(subst -, ,$*)) $(word 2,$(subst -, ,$*)) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

include tools/eq.mk
include tools/regs.mk
include tools/eco.mk
include tools/grade.mk
include tools/fix.mk
include tools/lp.mk
include tools/lp_sim.mk
include tools/lp_estimate.mk
include tools/sram8.mk
include tools/sram8_sim.mk

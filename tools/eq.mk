# ============================================================================
# eq.mk
# eqcheck of avs3_itx netlists against the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and reference
# ----------------------------------------------------------------------------
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    := $(foreach vt,LVT SLVT, \
                $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(EQ_LIB_DIR)/fakeram_256x64.lib

EQ_DIR    := build/eq
EQ_REF    := $(EQ_DIR)/ref/avs3_itx.ref.v
EQ_BUDGET ?= 3600

# scan_out is tied low in the RTL and driven by the chains after stitching,
# so it leaves both sides of the check.
$(EQ_REF): $(RTL_SOURCES)
	mkdir -p $(@D)
	gatesyn ref --top avs3_itx $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(SYNTH_LANES) \
	  --remove-port scan_out --findings $@.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------
# $(call eq_check,NETLIST,NAME,HINTS): proves NETLIST against the RTL in
# build/eq/NAME. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. An x in the
# reference may take any value only where the findings name one.
define eq_check
rm -rf $(EQ_DIR)/$(2)
mkdir -p $(EQ_DIR)/$(2)/in
cp $(EQ_REF) $(EQ_REF).boxes $(EQ_DIR)/$(2)/in/
python3 scripts/drop_output.py $(1) $(EQ_DIR)/$(2)/in/avs3_itx.v avs3_itx scan_out
cp -r $(3) $(EQ_DIR)/$(2)/in/hints
golden_x=free; \
if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_REF).findings; then golden_x=dont_care; fi; \
{ echo "input_paths:"; \
  echo "  - ['in/avs3_itx.ref.v', 'in/avs3_itx.ref.v.boxes']"; \
  echo "  - ['in/avs3_itx.v', 'in/avs3_itx.ref.v.boxes']"; \
  echo "verilog_design1_top: 'avs3_itx'"; \
  echo "verilog_design2_top: 'avs3_itx'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$golden_x"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'cfg_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: $(EQ_BUDGET)"; \
  echo "report_json: report.json"; } > $(EQ_DIR)/$(2)/job.yaml
cd $$(realpath $(EQ_DIR)/$(2)) && { /usr/bin/time -f 'eqcheck %e s' $(EQ_RUN) --config job.yaml > eq.log 2>&1; status=$$?; tail -5 eq.log; exit $$status; }
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
.PHONY: eq-synth
eq-synth: $(SYNTH_NETLIST) $(EQ_REF)
	$(call eq_check,$(SYNTH_NETLIST),synth,$(dir $(SYNTH_NETLIST))hints)

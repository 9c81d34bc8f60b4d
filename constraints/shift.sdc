# ============================================================================
# shift.sdc
# Scan shift mode constraints of avs3_itx
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only, so their delays take 10% each
# way (fakeram_256x64, or fakeram7_128x64 in release 1.6).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains shift, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the resets come from the pins.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set cfg_scan_in   [get_ports "scan_in\[15\]"]
set cfg_scan_out  [get_ports "scan_out\[15\]"]

set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out

set_input_delay  {*}$cfg_outside  -max 2000 $cfg_scan_in
set_input_delay  {*}$cfg_outside  -min    0 $cfg_scan_in
set_output_delay {*}$cfg_outside  -max 2000 $cfg_scan_out
set_output_delay {*}$cfg_outside  -min    0 $cfg_scan_out

# ----------------------------------------------------------------------------
# Coefficient and residual streams (core_clk)
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {coef_valid coef_data* coef_last coef_desc* res_ready}]
set stream_outputs [get_ports {coef_ready res_valid res_data* res_last}]

set_input_delay  {*}$core_outside -max 425 $stream_inputs
set_input_delay  {*}$core_outside -min   0 $stream_inputs
set_output_delay {*}$core_outside -max 375 $stream_outputs
set_output_delay {*}$core_outside -min   0 $stream_outputs

# ----------------------------------------------------------------------------
# Register port (cfg_clk)
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$cfg_outside -max 1800 $register_inputs
set_input_delay  {*}$cfg_outside -min    0 $register_inputs
set_output_delay {*}$cfg_outside -max 1800 $register_outputs
set_output_delay {*}$cfg_outside -min    0 $register_outputs

# ----------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ----------------------------------------------------------------------------
# The clocks stay asynchronous in shift, and no chain mixes them. The
# functional crossings are bounded to one shift period, and hold is not
# checked.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
# Hold across asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# With the synchronizers bypassed, each reset pin reaches the control
# registers of its domain directly. It is held steady while the chains
# shift, so it is bounded by one shift period, and hold is not checked.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n cfg_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

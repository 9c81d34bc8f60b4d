# ============================================================================
# avs3_itx_1125.toml
# Sign-off configuration of the 1.125 GHz grade of avs3_itx
# ============================================================================

# The grade is a new implementation of release 1.1's RTL with the core clock
# at 888 ps. Its design description differs from release 1.1's only in that
# clock's period and target (make check-grade-design), so that the power
# workload runs at the grade's clock.
include = "signoff/avs3_itx.limits.toml"
design  = "grade/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The layout is handed over as DEF, which every sign-off tool reads.
[files]
synth = "build/avs3_itx_1125/synth/avs3_itx.v"
def   = "build/avs3_itx_1125/final/avs3_itx.def"
gds   = "build/avs3_itx_1125/final/avs3_itx.gds"

# ----------------------------------------------------------------------------
# Same slot as release 1.1
# ----------------------------------------------------------------------------
# The SoC takes either grade in one slot: outline, keep-out, pins and their
# order stand as in release 1.1's final layout. Cells, clock tree and wires
# are the grade's own.
[frozen]
start  = "build/avs3_itx_eco/final/avs3_itx.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation for the same slot in the SoC floorplan, so only its outline, keep-out, ports, pins and pin order are held to release 1.1's"

# ----------------------------------------------------------------------------
# Targets of the grade
# ----------------------------------------------------------------------------
# Core clock 888 ps (1.126 GHz). The locked limits bound the period from
# above at 941 ps; the grade's goal holds it at 888 ps.
[[goal]]
figure = "period_ns"
max    = 0.888

# Release 1.1's 40.16 mW scaled by the clock is 42.6 mW.
[[goal]]
figure = "power_mw"
max    = 46

# The top keeps the IR share that the integration notes give it, so the
# block's drop stays within release 1.1's 1.62% on the worse rail.
[[goal]]
figure = "ir_drop_pct"
max    = 1.62

# Mean clock arrival within 10 ps of release 1.1's (func, SS and FF:
# core_clk 237.5 and 140.1 ps, cfg_clk 90.4 and 52.4 ps), so that the top's
# clock balance and the port budgets carry over.
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min    = 0.2275
max    = 0.2475

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min    = 0.1301
max    = 0.1501

[[goal]]
figure = "clock_arrival_cfg_clk_func_SS_ns"
min    = 0.0804
max    = 0.1004

[[goal]]
figure = "clock_arrival_cfg_clk_func_FF_ns"
min    = 0.0424
max    = 0.0624

# Hold of at least 6 ps at every corner and mode, as for release 1.0.
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# The bench figures in cycles are release 1.1's.
[[goal]]
figure = "bench_max_tu64_cycles"
max    = 5472

[[goal]]
figure = "bench_max_tu4_cycles"
max    = 14

[[goal]]
figure = "bench_max_sec_latency_cycles"
max    = 27

[[goal]]
figure = "bench_max_stall_cycles"
max    = 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional constraints read the core clock period from CORE_PERIOD_PS.
# Shift runs both clocks at 5 ns whatever the grade.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "888" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the stored word; the project's own model
# replaces it, as the macro does.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# Clocks and resets take the same driver as the data inputs.
[[timing.port]]
name   = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Scan chains, against the clock of each chain.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Functional ports in shift keep their functional budgets.
[[timing.port]]
name      = "coef_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_cdc.xfer_req_q", "u_regs.u_cdc.snap_req_q", "u_regs.u_cdc.echo_q",
          "u_regs.u_cdc.core_xfer_ack_q", "u_regs.u_cdc.core_snap_ack_q",
          "u_regs.u_cdc.core_valid_q", "u_regs.u_cdc.core_alive_q", "u_regs.u_cdc.core_idle_q"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot transfers, and the core state levels (valid, alive, and idle from release 1.1), each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cdc.xfer_data_q"]
to     = ["u_regs.u_cdc.core_cfg"]
reason = "CTRL held stable from the request until its acknowledge, captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cdc.core_hold_q"]
to     = ["u_regs.snap_q"]
reason = "counter copies held stable while the snapshot acknowledge is high, loaded on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.meta_q", "u_core_rst_sync.sync_q"]
reason = "asynchronous core reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_rst_sync.meta_q", "u_cfg_rst_sync.sync_q"]
reason = "asynchronous configuration reset, released through its two-stage synchronizer"

# In shift, scan_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "cfg_rst_n"]
reason = "with the synchronizers bypassed each reset pin reaches the control registers of its domain directly, and it is held steady while the chains shift"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# CTRL holds bits 4:0 and no other register is written, so the upper write
# data bits have no load.
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register, CTRL, holds bits 4:0; writes of the upper bits are ignored as the interface document states"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The grade's abstract and timing views are committed under their own names,
# and each must equal the one that make GRADE=1125 handoff builds.
[[rebuilt]]
committed = "views/avs3_itx_1125.lef"
built     = "build/avs3_itx_1125/handoff/avs3_itx.lef"

[[rebuilt]]
committed = "views/avs3_itx_1125_slow.lib"
built     = "build/avs3_itx_1125/handoff/avs3_itx_slow.lib"

[[rebuilt]]
committed = "views/avs3_itx_1125_fast.lib"
built     = "build/avs3_itx_1125/handoff/avs3_itx_fast.lib"

# ----------------------------------------------------------------------------
# Faults of the idle level
# ----------------------------------------------------------------------------
# The grade has release 1.1's function and bench, so the idle faults of the
# release 1.1 configuration stand here too.
[[fault]]
patch = "eco/faults/idle_reset_term.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/idle_config_term.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/idle_busy_term.patch"
fails = "bench"

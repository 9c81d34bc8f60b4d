# ============================================================================
# avs3_itx_compact_eco.toml
# Sign-off configuration of release 1.4, the fix on the compact derivative
# ============================================================================

# The compact derivative with the fix: the parity count skips a TU that
# counted a length error and the TU after it, and ID reads 0x49545832.
include = "signoff/avs3_itx_compact.limits.toml"
design  = "compact_eco/design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The layout is handed over as DEF, which every sign-off tool reads. The
# synthesized netlist is that of the patched RTL.
[files]
synth = "build/avs3_itx_compact_eco/synth/avs3_itx.v"
def   = "build/avs3_itx_compact_eco/final/avs3_itx.def"
gds   = "build/avs3_itx_compact_eco/final/avs3_itx.gds"

# ----------------------------------------------------------------------------
# Slot
# ----------------------------------------------------------------------------
# Release 1.4 is laid out anew in release 1.3's slot, with its ports, pins
# and pin order.
[frozen]
start  = "build/avs3_itx_compact/final/avs3_itx.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3 in the same slot of the SoC"

# ----------------------------------------------------------------------------
# Targets of the fix
# ----------------------------------------------------------------------------
# Release 1.1's 40.16 mW plus 5%, as for the derivative
[[goal]]
figure = "power_mw"
max    = 42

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
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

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
# The fix's abstract and timing views are committed under their own names,
# and each must equal the one that make COMPACT=1 ECO=1 handoff builds.
[[rebuilt]]
committed = "views/avs3_itx_compact_eco.lef"
built     = "build/avs3_itx_compact_eco/handoff/avs3_itx.lef"

[[rebuilt]]
committed = "views/avs3_itx_compact_eco_slow.lib"
built     = "build/avs3_itx_compact_eco/handoff/avs3_itx_slow.lib"

[[rebuilt]]
committed = "views/avs3_itx_compact_eco_fast.lib"
built     = "build/avs3_itx_compact_eco/handoff/avs3_itx_fast.lib"

# ----------------------------------------------------------------------------
# Faults of the fix and of the idle level
# ----------------------------------------------------------------------------
# Each changes one term of the fix in the patched copy of the RTL, and the
# bench must catch it: the TU's own and the previous TU's length terms, the
# state bit's reset and load, and the identifier. The state bit on the
# ungated clock (compact_eco/faults/state_ungated.patch) is no fault since
# the counter events fire in the cycle after a beat's acceptance: they read
# the state before either clock loads it, and through a stall the ungated
# clock loads the same held value again. The record sign-off found no bench
# item that it fails (run 015); that reading, not a proof, is why it is out.
[[fault]]
patch = "compact_eco/faults/same_tu_term.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/prev_tu_term.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/state_reset.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/state_every_beat.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/id_value.patch"
fails = "bench"

# Release 1.1's idle faults, on the fix's copy of the RTL (the patches of
# eco/faults with the copy's paths).
[[fault]]
patch = "compact_eco/faults/idle_reset_term.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/idle_config_term.patch"
fails = "bench"

[[fault]]
patch = "compact_eco/faults/idle_busy_term.patch"
fails = "bench"

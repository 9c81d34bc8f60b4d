# ============================================================================
# avs3_itx.toml
# Sign-off configuration of avs3_itx
# ============================================================================

include = "signoff/avs3_itx.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The layout is handed over as DEF, which every sign-off tool reads.
[files]
synth = "build/avs3_itx/synth/avs3_itx.v"
def   = "build/avs3_itx/final/avs3_itx.def"
gds   = "build/avs3_itx/final/avs3_itx.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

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

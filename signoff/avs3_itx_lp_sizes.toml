# ============================================================================
# avs3_itx_lp_sizes.toml
# Release 1.5's power on the bench's sizes run
# ============================================================================

# The level's design, views, modes and macro with the bench's run of every
# size and kernel as the power workload, over the whole run. The level's own
# configuration holds the steady-state window, which no other file can
# lift, so this one stands apart. Run it with --only power.
include = "signoff/avs3_itx.limits.toml"
design  = "lp/design.json"
name    = "avs3_itx_lp_sizes"

[files]
synth = "build/avs3_itx_lp/synth/avs3_itx.v"
def   = "build/avs3_itx_lp/final/avs3_itx.def"
gds   = "build/avs3_itx_lp/final/avs3_itx.gds"

[power]
workload = "+test=sizes"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

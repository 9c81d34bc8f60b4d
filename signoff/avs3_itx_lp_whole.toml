# ============================================================================
# avs3_itx_lp_whole.toml
# Release 1.5's power over the whole workload run
# ============================================================================

# The level's design, views, modes and macro with the workload run as the
# power workload, over the whole run, to compare with release 1.1's whole-run
# figure. The level's own configuration holds the steady-state window, which
# no other file can lift, so this one stands apart. Run it with --only power.
include = "signoff/avs3_itx.limits.toml"
design  = "lp/design.json"
name    = "avs3_itx_lp_whole"

[files]
synth = "build/avs3_itx_lp/synth/avs3_itx.v"
def   = "build/avs3_itx_lp/final/avs3_itx.def"
gds   = "build/avs3_itx_lp/final/avs3_itx.gds"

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

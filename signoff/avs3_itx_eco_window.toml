# ============================================================================
# avs3_itx_eco_window.toml
# Release 1.1's power over release 1.5's window
# ============================================================================

# Release 1.1's configuration with the power window of release 1.5, so that
# both levels are measured on the same four TUs of the workload run. Run it
# with --only power; the other checks are release 1.1's.
include = "signoff/avs3_itx_eco.toml"
name    = "avs3_itx_eco_window"

[power]
from_ns = 7877
to_ns   = 28483

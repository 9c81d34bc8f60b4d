# ============================================================================
# avs3_itx_sram8_window.toml
# Release 1.6's power over release 1.5's window
# ============================================================================

# Release 1.6's configuration with the power window of release 1.5, so that
# release 1.6 is measured on the same four TUs of the workload run as
# releases 1.1 and 1.5. Run it with --only power; the other checks are
# release 1.6's.
include = "signoff/avs3_itx_sram8.toml"
name    = "avs3_itx_sram8_window"

[power]
from_ns = 7877
to_ns   = 28483

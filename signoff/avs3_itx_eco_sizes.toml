# ============================================================================
# avs3_itx_eco_sizes.toml
# Release 1.1's power on the bench's sizes run
# ============================================================================

# Release 1.1's configuration with the bench's run of every size and kernel
# as the power workload. Run it with --only power.
include = "signoff/avs3_itx_eco.toml"
name    = "avs3_itx_eco_sizes"

[power]
workload = "+test=sizes"

# ============================================================================
# a1.tcl
# Release 1.5 attempt 1: clock tree and downsizing alone
# ============================================================================

source lp/settings.tcl

# Measured before the SRAM joins took their V5 cuts.
set sram_v5_step       0
set layout_hook        tools/hooks/slack.tcl

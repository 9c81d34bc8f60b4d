# ============================================================================
# a3.tcl
# Release 1.5 attempt 3: slower clock edges, denser placement
# ============================================================================

source lp/settings.tcl

# Measured before the SRAM joins took their V5 cuts.
set sram_v5_step       0
set cts_max_slew       65
set place_density      0.70

# ============================================================================
# settings.tcl
# Layout settings of release 1.5, over those of the release
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# On the first layout the worst VSS drop (11.36 mV, 1.623%) stood at the
# SRAM pins, whose current runs along the joins' thin M5 and M6 to the one
# V5 cut of each join. As in the 1.125 GHz grade, each join gets a V5 cut
# every 0.512 um as well.
set sram_v5_step       0.512

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Leaves aim at 55 ps instead of the libraries' 36.5 ps, within sign-off's
# 60 ps at typical, so that each drives more sinks: 923 buffers against
# 1,176 on the level's netlist. BUFx12 stays at the root only; below it the
# tree builder took BUFx12 to balance lightly loaded branches, each drawing
# three times a BUFx4's energy.
set cts_buffers        {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_max_slew       55

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The layout tool's own power pricing: slack beyond the target goes to power
# and area, and placement lines registers up by the gate that clocks them.
set layout_hook        tools/hooks/power.tcl

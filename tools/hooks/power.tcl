# ============================================================================
# power.tcl
# Power-priced placement and repair in laypnr
# ============================================================================

# Every step that sizes gives slack beyond its target to power and area, and
# placement and repairs price the power of random inputs. From an area per
# power of 1 on, placement lines registers up for their clock gate.
set_opt_config -spend_slack 1
set_power_test -vectorless
set_opt_config -area_per_power 1

# ============================================================================
# pdn.tcl
# Power grid: M1/M2 rails, M8/M9 straps, SRAM joins
# ============================================================================

source flow/settings.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails reach the M9 straps through stacked vias, kept two cuts wide so
# that they take few M3 to M7 tracks. Cuts stand 0.114 um apart on every via
# layer, because pdngen's own pitch breaks the V6 and V8 spacing rules. M8 straps run over the SRAMs only,
# because an M8 strap over the rows would cut the stacks of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# M8 straps over each macro meet its M4 supply pins, which run the same way.
# Each join runs along the macro's width, because the thin M4 pins cannot
# carry the macro's current sideways to one short stack. The cuts are split
# into single vias on M7, whose width rule allows no landing wider than
# 0.64 um across the layer's direction.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $stack_cut_pitch \
  -split_cuts [list M7 $sram_split_pitch]
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen

save_stage pdn

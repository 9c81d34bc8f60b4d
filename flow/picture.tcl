# ============================================================================
# picture.tcl
# Layout picture of a stage as a small PNG
# ============================================================================

source flow/settings.tcl

load_lefs
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Layers/M9" visible [expr {$::env(PICTURE_POWER) ne "0"}]
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

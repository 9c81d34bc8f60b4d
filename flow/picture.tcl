# ============================================================================
# picture.tcl
# Layout picture of a stage as a small PNG
# ============================================================================

source flow/settings.tcl

load_lefs
read_def $::env(PICTURE_DEF)

# Rails and straps would cover the cells, so only macros, cells, pins and
# blockages are drawn, with the signal wires once routed.
set options {}
foreach layer {M1 M2 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Nets/Power false} {Nets/Ground false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_PNG)

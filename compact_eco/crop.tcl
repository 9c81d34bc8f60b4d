# ============================================================================
# crop.tcl
# Picture of the fix's layout at one patch point
# ============================================================================

# CROP_DEF is the layout, CROP_AREA the window in um (x0 y0 x1 y1),
# CROP_NETS a file of the changed nets, which are drawn highlighted over
# the cells, CROP_INSTS the used spares, highlighted in a second colour, and
# CROP_PNG the picture. Supply rails and straps are left out.
source flow/settings.tcl

load_lefs
read_def $::env(CROP_DEF)

set handle [open $::env(CROP_NETS) r]
set names [split [string trim [read $handle]] "\n"]
close $handle
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "crop.tcl: no net $name"
  }
  gui::highlight_net $name 0
}
if {[info exists ::env(CROP_INSTS)]} {
  foreach name $::env(CROP_INSTS) {
    gui::highlight_inst $name 1
  }
}

set arguments {}
foreach layer {M8 M9 V7 V8} {
  lappend arguments -display_option [list Layers/$layer false]
}
lappend arguments -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -area $::env(CROP_AREA) -width 640 {*}$arguments $::env(CROP_PNG)

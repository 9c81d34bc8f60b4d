# ============================================================================
# check_lef_keepout.tcl
# Keep-out of the block abstract, read back
# ============================================================================

source flow/settings.tcl

set lef_file $::env(CHECK_LEF)
lassign $::env(KEEPOUT_UM) keepout_x keepout_y

# The kit's technology LEF has its OVERLAP layer commented out, and without
# it the outline shapes are dropped with a warning. A copy with the layer
# defined is read instead.
set work_dir $::env(CHECK_WORK)
file mkdir $work_dir
set handle [open $tech_lef]
set tech_text [read $handle]
close $handle
if {![regexp -line {^\s*LAYER\s+OVERLAP\s*$} $tech_text]} {
  regexp -indices -line {^LAYER\s+\S+\s*$} $tech_text first_layer
  set at [lindex $first_layer 0]
  set tech_text "[string range $tech_text 0 $at-1]LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n[string range $tech_text $at end]"
}
set tech_copy $work_dir/[file rootname [file tail $tech_lef]]_overlap.lef
set handle [open $tech_copy w]
puts -nonewline $handle $tech_text
close $handle

read_lef $tech_copy
read_lef -library $lef_file

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "lef_keepout: FAIL no macro $design in $lef_file"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
set keepout [list [expr {round($keepout_x * $units)}] [expr {round($keepout_y * $units)}] $width $height]

proc meets {box keepout} {
  lassign $keepout x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

proc shape_name {box units} {
  format "(%.3f %.3f %.3f %.3f)" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]
}

proc layer_name {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return "(no layer)"
  }
  return [$layer getName]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set misses 0
set obstructions 0
set overlap_area 0
foreach box [$master getObstructions] {
  incr obstructions
  set layer [layer_name $box]
  if {$layer eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + double([$box dx]) * [$box dy]}]
  }
  if {[meets $box $keepout]} {
    puts "lef_keepout: obstruction on $layer [shape_name $box $units] meets the keep-out"
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
set pin_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_shapes
      if {[meets $box $keepout]} {
        puts "lef_keepout: pin [$mterm getName] on [layer_name $box] [shape_name $box $units] meets the keep-out"
        incr misses
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The outline less the keep-out must be covered by the OVERLAP shapes, which
# are taken as not overlapping one another.
set expected_area [expr {double($width) * $height - double($width - [lindex $keepout 0]) * ($height - [lindex $keepout 1])}]
puts [format "lef_keepout: %s, %d obstructions, %d pin shapes, keep-out from (%.3f, %.3f)" \
  $lef_file $obstructions $pin_shapes $keepout_x $keepout_y]
if {$obstructions == 0 || $pin_shapes == 0} {
  puts "lef_keepout: FAIL nothing to judge"
  exit 1
}
if {abs($overlap_area - $expected_area) > 0.5} {
  puts [format "lef_keepout: OVERLAP covers %.3f um2, the L-shaped outline %.3f um2" \
    [expr {$overlap_area / $units / $units}] [expr {$expected_area / $units / $units}]]
  incr misses
}
if {$misses > 0} {
  puts "lef_keepout: FAIL $misses shapes"
  exit 1
}
puts "lef_keepout: pass"

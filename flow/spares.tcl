# ============================================================================
# spares.tcl
# Spare cell clusters for later metal-only fixes
# ============================================================================

# Sourced by the global placement step once the cells have places and
# before they are legalized, with the settings loaded.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------
set halo [expr {round($sram_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set keepout_box ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq ""} {
  error "spares: no keep-out blockage at the northeast corner"
}
if {[llength $keepout_rail_block] == 2} {
  set rail_box [list [expr {round([lindex $keepout_rail_block 0] * $dbu)}] \
                     [expr {round([lindex $keepout_rail_block 1] * $dbu)}] \
                     [[$block getDieArea] xMax] [lindex $keepout_box 1]]
} else {
  set rail_box ""
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc on_macro {point} {
  global macro_boxes
  foreach box $macro_boxes {
    if {[inside $point $box]} {
      return 1
    }
  }
  return 0
}

proc overlaps {box_a box_b} {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# A field whose centre lies on a macro moves its cluster straight down or up
# to 1 um beyond the halo, if that stays inside the field; else it has none.
# A cluster whose footprint (two rows of spare_width) reaches a halo from
# beside it moves sideways to 1 um clear of it.
lassign $spare_grid columns rows
set field_width  [expr {double([$core dx]) / $columns}]
set field_height [expr {double([$core dy]) / $rows}]
set clearance    [expr {round(1.0 * $dbu)}]
set footprint_x  [expr {round($spare_width * $dbu)}]
set footprint_y  [expr {round(2 * $row_height * $dbu)}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x  [expr {round([$core xMin] + ($column + 0.5) * $field_width)}]
    set y  [expr {round([$core yMin] + ($row + 0.5) * $field_height)}]
    set y0 [expr {[$core yMin] + $row * $field_height}]
    set y1 [expr {$y0 + $field_height}]
    if {[inside [list $x $y] $keepout_box] || ($rail_box ne "" && [inside [list $x $y] $rail_box])} {
      continue
    }
    if {[on_macro [list $x $y]]} {
      set moved ""
      foreach box $macro_boxes {
        if {![inside [list $x $y] $box]} {
          continue
        }
        foreach candidate [list [expr {[lindex $box 1] - $clearance}] [expr {[lindex $box 3] + $clearance}]] {
          if {$candidate >= $y0 && $candidate <= $y1 && ![on_macro [list $x $candidate]]} {
            if {$moved eq "" || abs($candidate - $y) < abs($moved - $y)} {
              set moved $candidate
            }
          }
        }
      }
      if {$moved eq ""} {
        continue
      }
      set y $moved
    }
    foreach box $macro_boxes {
      if {[overlaps [list $x $y [expr {$x + $footprint_x}] [expr {$y + $footprint_y}]] $box]} {
        if {$x < ([lindex $box 0] + [lindex $box 2]) / 2} {
          set x [expr {[lindex $box 0] - $clearance - $footprint_x}]
        } else {
          set x [expr {[lindex $box 2] + $clearance}]
        }
      }
    }
    lappend sites [list $column $row $x $y]
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Centroid of the registers behind each stall-held clock gate
set gate_centroids {}
foreach name $spare_clock_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "spares: no clock gate $name"
  }
  set net [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      lassign [[$iterm getInst] getLocation] ix iy
      set sum_x [expr {$sum_x + $ix}]
      set sum_y [expr {$sum_y + $iy}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: clock gate $name drives no register"
  }
  lappend gate_centroids [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]
}

proc nearest_leaf {x y} {
  global gate_centroids
  set best ""
  foreach item $gate_centroids {
    lassign $item net gx gy
    set distance [expr {hypot($gx - $x, $gy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net [lindex $item 3]]
    }
  }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Each cluster is set down in two rows from its site; the legalizer that
# follows gives every cell its place.
set tie_master  [spare_master $spare_tie]
set flop_master [spare_master $spare_flop]
set row_pitch   [expr {round($row_height * $dbu)}]
set spare_count 0
set spare_report [open $reports_dir/spares_placed.rpt w]
puts $spare_report [format "%-10s %9s %9s %s" cluster x y clock]
foreach site $sites {
  lassign $site column row x y
  set prefix "spare_c${column}r${row}"
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set cells {}

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  lappend cells $tie

  foreach {kind master_name count} $spare_cells {
    set master [spare_master $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $gate
    }
  }

  # The flop's scan pins join its region's chain when the chains are
  # stitched, and its clock is an ordinary leaf sink, so it carries no
  # don't-touch.
  lassign [nearest_leaf $x $y] clock_net clock_gate
  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clock_net

  set offset 0
  set level 0
  foreach inst [concat $cells [list $flop]] {
    $inst setOrient [expr {$level == 0 ? "R0" : "MX"}]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $level * $row_pitch}]
    $inst setPlacementStatus PLACED
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    if {$offset > $footprint_x} {
      set offset 0
      incr level
    }
    incr spare_count
  }
  $tie_net setDoNotTouch 1
  puts $spare_report [format "%-10s %9.3f %9.3f %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_gate]
}
close $spare_report
global_connect
puts "spares: [llength $sites] clusters, $spare_count cells"

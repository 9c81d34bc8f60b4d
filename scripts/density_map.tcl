# ============================================================================
# density_map.tcl
# Placement density by tile of a placed layout
# ============================================================================

source flow/settings.tcl

load_lefs
read_def $::env(DENSITY_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set columns 8
set rows 6
set tile_w [expr {[$die dx] / double($columns)}]
set tile_h [expr {[$die dy] / double($rows)}]

# ----------------------------------------------------------------------------
# Cell and free area by tile
# ----------------------------------------------------------------------------
# A cell counts in the tile of its centre. Macros and the keep-out take their
# area out of the tiles they cover, so a tile's density is over its free area.
for {set i 0} {$i < $columns * $rows} {incr i} {
  set cell_area($i) 0.0
  set blocked($i) 0.0
}

proc overlap {x0 y0 x1 y1} {
  global columns rows tile_w tile_h blocked
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      set ox [expr {min($x1, ($c + 1) * $tile_w) - max($x0, $c * $tile_w)}]
      set oy [expr {min($y1, ($r + 1) * $tile_h) - max($y0, $r * $tile_h)}]
      if {$ox > 0 && $oy > 0} {
        set i [expr {$r * $columns + $c}]
        set blocked($i) [expr {$blocked($i) + $ox * $oy}]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set c [expr {min($columns - 1, int((([$box xMin] + [$box xMax]) / 2.0) / $tile_w))}]
  set r [expr {min($rows - 1, int((([$box yMin] + [$box yMax]) / 2.0) / $tile_h))}]
  set i [expr {$r * $columns + $c}]
  set cell_area($i) [expr {$cell_area($i) + [$box dx] * double([$box dy])}]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Table, north row first
# ----------------------------------------------------------------------------
puts [format "density: %d x %d tiles of %.1f x %.1f um, percent of free area" \
  $columns $rows [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}]]
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line "density:"
  for {set c 0} {$c < $columns} {incr c} {
    set i [expr {$r * $columns + $c}]
    set free [expr {$tile_w * $tile_h - $blocked($i)}]
    if {$free < 0.05 * $tile_w * $tile_h} {
      append line "     --"
    } else {
      append line [format " %6.1f" [expr {100.0 * $cell_area($i) / $free}]]
    }
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------
# West and east of the SRAM cluster and its halos, and the cluster's column
# (channel and the strips below and above the macros). Rows stop at the
# macros' halos and the keep-out, so they give each region's free area.
set halo [expr {round($sram_halo * $dbu)}]
set cluster_x0 ""
set cluster_x1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$cluster_x0 eq "" || [$box xMin] - $halo < $cluster_x0} {
      set cluster_x0 [expr {[$box xMin] - $halo}]
    }
    if {$cluster_x1 eq "" || [$box xMax] + $halo > $cluster_x1} {
      set cluster_x1 [expr {[$box xMax] + $halo}]
    }
  }
}
set region_cells [dict create west 0.0 column 0.0 east 0.0]
set region_free  [dict create west 0.0 column 0.0 east 0.0]
proc region_of {x} {
  global cluster_x0 cluster_x1
  if {$x < $cluster_x0} {
    return west
  } elseif {$x > $cluster_x1} {
    return east
  }
  return column
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {region x0 x1} [list west [$box xMin] [expr {min([$box xMax], $cluster_x0)}] \
                               column [expr {max([$box xMin], $cluster_x0)}] [expr {min([$box xMax], $cluster_x1)}] \
                               east [expr {max([$box xMin], $cluster_x1)}] [$box xMax]] {
    if {$x1 > $x0} {
      dict set region_free $region [expr {[dict get $region_free $region] + ($x1 - $x0) * double([$box dy])}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  dict set region_cells $region [expr {[dict get $region_cells $region] + [$box dx] * double([$box dy])}]
}
foreach region {west column east} {
  set cells [expr {[dict get $region_cells $region] / $dbu / $dbu}]
  set free  [expr {[dict get $region_free $region] / $dbu / $dbu}]
  puts [format "density: region %-6s %8.1f um2 of cells over %8.1f um2 of rows, %5.1f %%" \
    $region $cells $free [expr {100.0 * $cells / $free}]]
}

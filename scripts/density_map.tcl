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

# ============================================================================
# congestion_map.tcl
# Routing demand by tile of a layout after global routing
# ============================================================================

# Loads CONGESTION_ODB (a global-routed stage), routes it once more with the
# layout's own layer adjustments and no repair, and prints, for a grid of
# tiles, the share of the horizontal and vertical signal tracks that the
# global routes' guides take. A guide takes one track along its length in
# its layer. The tracks are each layer's whole pitch grid: what macros and
# the keep-out block is not taken out, so tiles over them read low. It
# fails if the routes or a guide line can't be read.

source flow/settings.tcl

proc stop {message} {
  puts "congestion: FAIL $message"
  exit 1
}

foreach name {CONGESTION_ODB CONGESTION_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set columns 16
set rows 12
if {[info exists ::env(CONGESTION_TILES)] && $::env(CONGESTION_TILES) ne ""} {
  lassign $::env(CONGESTION_TILES) columns rows
}
file mkdir $::env(CONGESTION_WORK)
set guide_file [file join $::env(CONGESTION_WORK) guides.txt]
file delete -force $guide_file

if {[catch {
  load_libraries
  read_db $::env(CONGESTION_ODB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  write_guides $guide_file
} message]} {
  stop "global routing of $::env(CONGESTION_ODB): $message"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set tile_w [expr {[$die dx] / double($columns)}]
set tile_h [expr {[$die dy] / double($rows)}]

# Tracks of each tile by direction, from each layer's pitch
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  dict set layers $name [list [$layer getDirection] [$layer getPitch]]
}
for {set i 0} {$i < $columns * $rows} {incr i} {
  set demand(H,$i) 0.0
  set demand(V,$i) 0.0
}
set supply_h 0.0
set supply_v 0.0
dict for {name info} $layers {
  lassign $info direction pitch
  if {$direction eq "HORIZONTAL"} {
    set supply_h [expr {$supply_h + $tile_h / $pitch}]
  } else {
    set supply_v [expr {$supply_v + $tile_w / $pitch}]
  }
}

# Guides
set handle [open $guide_file r]
set boxes 0
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] != 5 || ![dict exists $layers [lindex $fields 4]]} {
    continue
  }
  lassign $fields x0 y0 x1 y1 name
  if {![string is integer -strict $x0] || ![string is integer -strict $y1]} {
    close $handle
    stop "unread guide line: $line"
  }
  incr boxes
  set direction [lindex [dict get $layers $name] 0]
  set c0 [expr {max(0, int($x0 / $tile_w))}]
  set c1 [expr {min($columns - 1, int(($x1 - 1) / $tile_w))}]
  set r0 [expr {max(0, int($y0 / $tile_h))}]
  set r1 [expr {min($rows - 1, int(($y1 - 1) / $tile_h))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    for {set r $r0} {$r <= $r1} {incr r} {
      set ox [expr {min($x1, ($c + 1) * $tile_w) - max($x0, $c * $tile_w)}]
      set oy [expr {min($y1, ($r + 1) * $tile_h) - max($y0, $r * $tile_h)}]
      if {$ox <= 0 || $oy <= 0} {
        continue
      }
      set i [expr {$r * $columns + $c}]
      # A guide takes one track along its run, over the share of its width
      # that lies in the tile.
      if {$direction eq "HORIZONTAL"} {
        set demand(H,$i) [expr {$demand(H,$i) + $ox * ($oy / double($y1 - $y0))}]
      } else {
        set demand(V,$i) [expr {$demand(V,$i) + $oy * ($ox / double($x1 - $x0))}]
      }
    }
  }
}
close $handle
if {$boxes == 0} {
  stop "no guides in $guide_file"
}

# Track length of a tile: tracks times the tile's run
set length_h [expr {$supply_h * $tile_w}]
set length_v [expr {$supply_v * $tile_h}]
puts [format "congestion: %d x %d tiles of %.1f x %.1f um, %d guides, share of the tile's M2-M7 tracks, horizontal/vertical" \
  $columns $rows [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}] $boxes]
set worst 0.0
set worst_at {}
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line {}
  for {set c 0} {$c < $columns} {incr c} {
    set i [expr {$r * $columns + $c}]
    set h [expr {100.0 * $demand(H,$i) / $length_h}]
    set v [expr {100.0 * $demand(V,$i) / $length_v}]
    append line [format " %2.0f/%-2.0f" $h $v]
    foreach share [list $h $v] {
      if {$share > $worst} {
        set worst $share
        set worst_at [format "(%.1f, %.1f) um" [expr {($c + 0.5) * $tile_w / $dbu}] [expr {($r + 0.5) * $tile_h / $dbu}]]
      }
    }
  }
  puts "congestion: $line"
}
puts [format "congestion: worst tile %.0f%% at %s" $worst $worst_at]

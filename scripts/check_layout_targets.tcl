# ============================================================================
# check_layout_targets.tcl
# Outline, keep-out, pin and layer targets of the routed layout
# ============================================================================

# Targets of the specification
set target_aspect      1.3
set aspect_tolerance   0.005
set keepout_fraction   0.2
set signal_top_level   7
set supply_layers      {M8 M9}
set port_edges {
  coef_  west
  res_   east
  reg_   south
  core_  south
  cfg_   south
  scan_  south
}

set failures 0
proc fail {message} {
  global failures
  puts "check_layout_targets: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_layout_targets: pass $message"
}
proc stop {message} {
  puts "check_layout_targets: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  stop "cannot read the layout named by LAYOUT_DEF"
}
set def_file $::env(LAYOUT_DEF)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set sram_macro fakeram_256x64
  if {[info exists ::env(SRAM_MACRO)] && $::env(SRAM_MACRO) ne ""} {
    set sram_macro $::env(SRAM_MACRO)
  }
  read_lef $platform_dir/lef/$sram_macro.lef
  read_def $def_file
} message]} {
  stop "reading $def_file: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) <= $aspect_tolerance} {
  pass [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
} else {
  fail [format "die %.3f x %.3f um, aspect %.4f against %.1f" $die_width $die_height $aspect $target_aspect]
}

# Once the outline is frozen, LAYOUT_DIE_UM holds its width and height.
if {[info exists ::env(LAYOUT_DIE_UM)] && [string trim $::env(LAYOUT_DIE_UM)] ne ""} {
  lassign $::env(LAYOUT_DIE_UM) frozen_width frozen_height
  if {![string is double -strict $frozen_width] || ![string is double -strict $frozen_height]} {
    stop "LAYOUT_DIE_UM is not a width and a height: $::env(LAYOUT_DIE_UM)"
  }
  if {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001
      && [$die xMin] == 0 && [$die yMin] == 0} {
    pass "die equals the frozen outline $frozen_width x $frozen_height um"
  } else {
    fail [format "die %.3f x %.3f um at (%.3f, %.3f), frozen outline %s x %s um" \
      $die_width $die_height [um [$die xMin]] [um [$die yMin]] $frozen_width $frozen_height]
  }
} else {
  puts "check_layout_targets: outline not frozen yet, aspect alone checked"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The northeast square, one fifth of the die width on a side, holds no
# instance, signal wire or via, supply shape, fill or pin. Shapes that only
# touch its edge are allowed.
# A slot whose keep-out is larger (CHECK_KEEPOUT_UM, the compact
# derivative's) is checked over all of it.
set side [expr {round($keepout_fraction * [$die dx])}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
if {[info exists ::env(CHECK_KEEPOUT_UM)] && $::env(CHECK_KEEPOUT_UM) ne ""} {
  lassign $::env(CHECK_KEEPOUT_UM) keepout_dx keepout_dy
  set keepout [list [expr {[$die xMax] - round($keepout_dx * [$block getDefUnits])}] \
                    [expr {[$die yMax] - round($keepout_dy * [$block getDefUnits])}] [$die xMax] [$die yMax]]
  puts [format "check_layout_targets: keep-out %.3f x %.3f um" $keepout_dx $keepout_dy]
}
proc inside_keepout {x0 y0 x1 y1} {
  global keepout
  lassign $keepout kx0 ky0 kx1 ky1
  return [expr {min($x1, $kx1) > max($x0, $kx0) && min($y1, $ky1) > max($y0, $ky0)}]
}

set intruders [dict create]
proc intrude {kind name} {
  global intruders
  if {![dict exists $intruders $kind]} {
    dict set intruders $kind [list 0 $name]
  }
  dict set intruders $kind [list [expr {[lindex [dict get $intruders $kind] 0] + 1}] \
                                 [lindex [dict get $intruders $kind] 1]]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    intrude "instances" [$inst getName]
  }
}

# Signal routing, read once for the keep-out and the layer checks
set shape       [odb::dbShape]
set iterator    [odb::dbWireShapeItr]
set wire_shapes 0
set high_nets   [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr wire_shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $signal_top_level} {
      dict incr high_nets [$net getName]
    }
    if {[inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      intrude "signal wires and vias" [$net getName]
    }
  }
}

# Supply shapes, also read once for both checks
set supply_layers_seen [dict create]
set misplaced_supply   [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$net getSigType] in {POWER GROUND}} {
        dict set supply_layers_seen [$net getName] [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $signal_top_level} {
        dict incr high_nets [$net getName]
      }
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        intrude "special wires and vias" [$net getName]
      }
    }
  }
}

foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    intrude "fill shapes" [[$fill getTechLayer] getName]
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        intrude "pins" [$bterm getName]
      }
    }
  }
}

if {[dict size $intruders] == 0} {
  pass [format "keep-out %.3f um square at the northeast corner is empty" [um $side]]
} else {
  dict for {kind item} $intruders {
    lassign $item count first
    fail [format "%d %s inside the %.3f um keep-out, first %s" $count $kind [um $side] $first]
  }
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
set misplaced {}
set unknown   {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {prefix side_name} $port_edges {
    if {[string match $prefix* $name]} {
      set edge $side_name
      break
    }
  }
  if {$edge eq ""} {
    lappend unknown $name
    continue
  }
  incr pin_count
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name (no pin shape)"
    continue
  }
  foreach box $boxes {
    switch -- $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on_edge || [[$box getTechLayer] getRoutingLevel] > $signal_top_level} {
      lappend misplaced "$name (not on the $edge edge below M8)"
      break
    }
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] ports of no known interface, first [lindex $unknown 0]"
}
if {$pin_count == 0} {
  fail "no signal ports in $def_file"
} elseif {[llength $misplaced] > 0} {
  fail "[llength $misplaced] of $pin_count ports off their edge, first [lindex $misplaced 0]"
} else {
  pass "$pin_count ports on the edges of their interfaces"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$wire_shapes == 0} {
  fail "no signal routing in $def_file"
} elseif {[dict size $high_nets] > 0} {
  fail "[dict size $high_nets] signal nets above M$signal_top_level, first [lindex [dict keys $high_nets] 0]"
} else {
  pass "$wire_shapes signal wire and via shapes on M1 to M$signal_top_level"
}

# Supply reaches above M7 on M8 and M9 alone, and both carry straps of each
# supply net.
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set name [$net getName]
  set layers {}
  if {[dict exists $supply_layers_seen $name]} {
    set layers [dict keys [dict get $supply_layers_seen $name]]
  }
  set above {}
  foreach layer $layers {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > $signal_top_level && $layer ni $supply_layers} {
      lappend above $layer
    }
  }
  set absent {}
  foreach layer $supply_layers {
    if {$layer ni $layers} {
      lappend absent $layer
    }
  }
  if {[llength $above] > 0} {
    fail "$name has supply shapes on [join $above {, }]"
  } elseif {[llength $absent] > 0} {
    fail "$name has no straps on [join $absent {, }]"
  } else {
    pass "$name above M$signal_top_level on [join $supply_layers { and }] only"
  }
}
if {$supply_nets == 0} {
  fail "no supply nets in $def_file"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_layout_targets: $failures targets missed in $def_file"
  exit 1
}
puts "check_layout_targets: every target met in $def_file"

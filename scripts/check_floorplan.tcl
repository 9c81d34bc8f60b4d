# ============================================================================
# check_floorplan.tcl
# Floorplan, scan and layer targets of a placed design
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set spec_target_aspect        1.3
set spec_aspect_tolerance     0.005
set spec_target_utilization   54.0
set spec_utilization_window   1.0
set spec_keepout_fraction     0.2
set spec_keepout_size         {}
set spec_core_chain_count     15
set spec_chain_balance        0.05
set spec_signal_layer_top     M7
set spec_rail_layers          {M1 M2}
set spec_strap_layers         {M8 M9}
set spec_port_edges {
  coef_*     west
  res_*      east
  reg_*      south
  core_clk   south
  core_rst_n south
  cfg_clk    south
  cfg_rst_n  south
  scan_*     south
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

# Anything that can't be read ends the check with a failure.
proc give_up {message} {
  puts "check_floorplan: FAIL $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DEF CHECK_STAGE RESULTS_DIR SDC_FILE} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set check_def $::env(CHECK_DEF)
set stage     $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  give_up "unknown stage $stage"
}
foreach path [list flow/settings.tcl $check_def $::env(SDC_FILE)] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
source flow/settings.tcl

# The compact derivative's slot starts at its own utilization, and its
# keep-out keeps release 1.1's size, which holds the square of one fifth of
# the width.
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
  set spec_target_utilization $::env(CHECK_UTILIZATION)
}
if {[info exists ::env(CHECK_KEEPOUT_UM)] && $::env(CHECK_KEEPOUT_UM) ne ""} {
  set spec_keepout_size $::env(CHECK_KEEPOUT_UM)
}
# A derivative with depth banks plans more macros, and its cluster's window
# follows from its channel width about release 1.1's centre.
set spec_macro_count 4
set spec_sram_channel {}
if {[info exists ::env(CHECK_MACROS)] && $::env(CHECK_MACROS) ne ""} {
  set spec_macro_count $::env(CHECK_MACROS)
}
if {[info exists ::env(CHECK_SRAM_CHANNEL_UM)] && $::env(CHECK_SRAM_CHANNEL_UM) ne ""} {
  set spec_sram_channel $::env(CHECK_SRAM_CHANNEL_UM)
}
set spec_cluster_centre 0.465
if {[info exists ::env(CHECK_SRAM_CENTRE)] && $::env(CHECK_SRAM_CENTRE) ne ""} {
  set spec_cluster_centre $::env(CHECK_SRAM_CENTRE)
}
if {[catch {load_lefs; load_libraries; read_def $check_def} message]} {
  give_up "reading $check_def: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {box_a box_b} {
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}

# Shapes that only touch the keep-out's edge are outside it.
proc inside_keepout {box} {
  global keepout
  lassign $box x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  return [expr {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1}]
}

# ----------------------------------------------------------------------------
# Die and keep-out
# ----------------------------------------------------------------------------
set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
if {abs($aspect - $spec_target_aspect) <= $spec_aspect_tolerance * $spec_target_aspect} {
  pass [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
} else {
  fail [format "die %.3f x %.3f um, aspect %.4f against %.1f" $die_width $die_height $aspect $spec_target_aspect]
}

set keepout_side [expr {round($spec_keepout_fraction * $die_width * $dbu)}]
set keepout_dx $keepout_side
set keepout_dy $keepout_side
if {[llength $spec_keepout_size] == 2} {
  set keepout_dx [expr {round([lindex $spec_keepout_size 0] * $dbu)}]
  set keepout_dy [expr {round([lindex $spec_keepout_size 1] * $dbu)}]
  if {$keepout_dx < $keepout_side || $keepout_dy < $keepout_side} {
    fail "keep-out $spec_keepout_size um does not hold the square of one fifth of the width"
  } else {
    pass [format "keep-out %.3f x %.3f um holds the square of %.3f um" [um $keepout_dx] [um $keepout_dy] [um $keepout_side]]
  }
}
set keepout [list [expr {[$die xMax] - $keepout_dx}] [expr {[$die yMax] - $keepout_dy}] [$die xMax] [$die yMax]]
set keepout_area [expr {double($keepout_dx) * $keepout_dy}]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[overlap_area [box_list $box] $keepout] == $keepout_area && ![$blockage isSoft]} {
    set blocked 1
  }
}
if {$blocked} {
  pass "placement blockage covers the keep-out"
} else {
  fail "no hard placement blockage covers the keep-out"
}

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[overlap_area [box_list $box] $keepout] == $keepout_area} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
    lappend open_layers [$layer getName]
  }
}
if {[llength $open_layers] == 0} {
  pass "routing obstruction over the keep-out on every routing layer"
} else {
  fail "keep-out open to routing on [join $open_layers {, }]"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_keepout [box_list [$inst getBBox]]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] == 0} {
  pass "no cell inside the keep-out"
} else {
  fail "[llength $intruders] cells inside the keep-out, first [lindex $intruders 0]"
}

foreach row [$block getRows] {
  if {[inside_keepout [box_list [$row getBBox]]]} {
    fail "row [$row getName] reaches into the keep-out"
  }
}

# Supply straps, rails and vias. Metal that pads a via stack (DRCFILL) belongs
# to the stack.
set strap_intruders 0
set strap_layers_found [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside_keepout [box_list $sbox]]} {
        incr strap_intruders
      }
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        dict incr strap_layers_found [[$sbox getTechLayer] getName]
      }
    }
  }
}
if {$strap_intruders == 0} {
  pass "no supply wire or via inside the keep-out"
} else {
  fail "$strap_intruders supply wires or vias inside the keep-out"
}
set wrong_supply {}
foreach layer [dict keys $strap_layers_found] {
  if {$layer ni [concat $spec_rail_layers $spec_strap_layers]} {
    lappend wrong_supply $layer
  }
}
foreach layer [concat $spec_rail_layers $spec_strap_layers] {
  if {![dict exists $strap_layers_found $layer]} {
    fail "no supply wire on $layer"
  }
}
if {[llength $wrong_supply] == 0} {
  pass "supply wires on [join [lsort [dict keys $strap_layers_found]] {, }] only"
} else {
  fail "supply wires on [join $wrong_supply {, }]"
}

# Signal wires, shape by shape where a wire's box meets the keep-out
set signal_top_level [[$tech findLayer $spec_signal_layer_top] getRoutingLevel]
set wire_intruders 0
set high_wires 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set near [inside_keepout [box_list [$wire getBBox]]]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$near && [inside_keepout [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
      incr wire_intruders
    }
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top_level} {
      incr high_wires
    }
  }
}
if {$wire_intruders == 0} {
  pass "no signal wire inside the keep-out"
} else {
  fail "$wire_intruders signal wire shapes inside the keep-out"
}
if {$high_wires == 0} {
  pass "no signal wire above $spec_signal_layer_top"
} else {
  fail "$high_wires signal wire shapes above $spec_signal_layer_top"
}

# ----------------------------------------------------------------------------
# Layer settings of the flow
# ----------------------------------------------------------------------------
proc layer_range_ok {range} {
  global tech signal_top_level
  lassign [split $range -] low high
  set low_layer  [$tech findLayer $low]
  set high_layer [$tech findLayer $high]
  if {$low_layer eq "NULL" || $high_layer eq "NULL"} {
    return 0
  }
  return [expr {[$low_layer getRoutingLevel] >= 1 && [$high_layer getRoutingLevel] <= $signal_top_level}]
}
if {[layer_range_ok $signal_layers] && [layer_range_ok $clock_layers]} {
  pass "flow routes signals on $signal_layers and clocks on $clock_layers"
} else {
  fail "flow routing layers $signal_layers and $clock_layers leave M1 to $spec_signal_layer_top"
}
if {[lsort $power_layers] eq [lsort $spec_strap_layers]} {
  pass "flow puts power straps on [join $power_layers {, }]"
} else {
  fail "flow power layers [join $power_layers {, }]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      return inside
    }
  }
  return none
}

# A pin within the core margin of the keep-out stands beside it.
set beside [expr {round($core_margin * $dbu)}]
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern edge} $spec_port_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  if {$wanted eq ""} {
    fail "port $name has no edge in the plan"
    incr pin_faults
  } elseif {$edge ne $wanted} {
    fail "port $name on $edge edge, planned $wanted"
    incr pin_faults
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_keepout [box_list $box]]} {
        fail "port $name inside the keep-out"
        incr pin_faults
      } elseif {[inside_keepout [lmap value [box_list $box] offset [list -$beside -$beside $beside $beside] {expr {$value + $offset}}]]} {
        fail "port $name beside the keep-out"
        incr pin_faults
      }
    }
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] ports on their planned edges, none in or beside the keep-out"
}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# A macro's pins face the channel when the edge that holds them is nearer the
# cluster's middle than the opposite edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $spec_macro_count} {
  fail "[llength $macros] macros, $spec_macro_count planned"
}
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set middle 0.0
foreach inst $macros {
  set middle [expr {$middle + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / [llength $macros]}]
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name off the manufacturing grid"
  }
  if {[inside_keepout [box_list $box]]} {
    fail "macro $name inside the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap_area [box_list $box] [box_list [$other getBBox]]] > 0} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    }
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set near_edge [expr {abs($pin_mean - [$box xMin]) < abs($pin_mean - [$box xMax]) ? [$box xMin] : [$box xMax]}]
  set far_edge  [expr {$near_edge == [$box xMin] ? [$box xMax] : [$box xMin]}]
  if {abs($near_edge - $middle) < abs($far_edge - $middle)} {
    pass "macro $name [$inst getOrient], pins face the channel"
  } else {
    fail "macro $name [$inst getOrient], pins face away from the channel"
  }
}

# With a channel width given, the two columns stand that far apart about the
# cluster's planned centre (release 1.1's, or CHECK_SRAM_CENTRE of the die
# width), and the cluster with its halos stays inside the window that the
# width gives.
if {$spec_sram_channel ne "" && [llength $macros] > 0} {
  set die_box [$block getDieArea]
  set halo_dbu [expr {round($sram_halo * $dbu)}]
  set x_low {}
  set x_high {}
  foreach inst $macros {
    lappend x_low [[$inst getBBox] xMin]
    lappend x_high [[$inst getBBox] xMax]
  }
  set macro_width [[[lindex $macros 0] getMaster] getWidth]
  set west_edges [lsort -integer -unique $x_low]
  set cluster_x0 [expr {[tcl::mathfunc::min {*}$x_low] - $halo_dbu}]
  set cluster_x1 [expr {[tcl::mathfunc::max {*}$x_high] + $halo_dbu}]
  set channel [expr {([tcl::mathfunc::max {*}$x_low] - [tcl::mathfunc::min {*}$x_low] - $macro_width) / double($dbu)}]
  set width_dbu [expr {2 * $macro_width + round($spec_sram_channel * $dbu) + 2 * $halo_dbu}]
  set window_x0 [expr {$spec_cluster_centre * [$die_box dx] - $width_dbu / 2.0}]
  set window_x1 [expr {$spec_cluster_centre * [$die_box dx] + $width_dbu / 2.0}]
  set slack_dbu [expr {round($site_width * $dbu)}]
  if {[llength $west_edges] != 2} {
    fail "macros stand in [llength $west_edges] columns, 2 planned"
  } elseif {abs($channel - $spec_sram_channel) > $site_width} {
    fail [format "SRAM channel %.3f um, planned %.3f um" $channel $spec_sram_channel]
  } elseif {$cluster_x0 < $window_x0 - $slack_dbu || $cluster_x1 > $window_x1 + $slack_dbu} {
    fail [format "SRAM cluster %.3f to %.3f um, outside its window %.3f to %.3f um" \
      [expr {$cluster_x0 / double($dbu)}] [expr {$cluster_x1 / double($dbu)}] \
      [expr {$window_x0 / double($dbu)}] [expr {$window_x1 / double($dbu)}]]
  } else {
    pass [format "SRAM channel %.3f um, cluster %.3f to %.3f um (%.4f to %.4f of the width) inside its window" \
      $channel [expr {$cluster_x0 / double($dbu)}] [expr {$cluster_x1 / double($dbu)}] \
      [expr {double($cluster_x0) / [$die_box dx]}] [expr {double($cluster_x1) / [$die_box dx]}]]
  }
}

# ----------------------------------------------------------------------------
# Floorplan stage: utilization
# ----------------------------------------------------------------------------
# Scan-inserted cells and SRAMs, without taps, over the core less the
# keep-out. Plain flops still standing are counted as the scan flops that
# replace them.
if {$stage eq "floorplan"} {
  set placed_area 0.0
  set macro_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
      set master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_keepout [expr {[overlap_area [box_list $core] $keepout] / double($dbu) / $dbu}]
  set usable [expr {[um [$core dx]] * [um [$core dy]] - $core_keepout}]
  set utilization [expr {100.0 * $placed_area / $usable}]

  # An outline frozen at RTL freeze is held to the target with the cells of
  # the netlist it was sized for and this layout's macros. Later netlists
  # keep the outline, and their own start is reported beside it.
  if {[info exists frozen_cell_area]} {
    set sized [expr {100.0 * ($frozen_cell_area + $macro_area) / $usable}]
    if {abs($sized - $spec_target_utilization) <= $spec_utilization_window} {
      pass [format "utilization %.2f %% of the core less the keep-out with the netlist of the RTL freeze, %.2f %% with this one" $sized $utilization]
    } else {
      fail [format "utilization %.2f %% with the netlist of the RTL freeze, target %.0f +- %.0f" $sized $spec_target_utilization $spec_utilization_window]
    }
  } elseif {abs($utilization - $spec_target_utilization) <= $spec_utilization_window} {
    pass [format "utilization %.2f %% of the core less the keep-out" $utilization]
  } else {
    fail [format "utilization %.2f %%, target %.0f +- %.0f" $utilization $spec_target_utilization $spec_utilization_window]
  }
}

# The grid is traced before placement, where only macros and taps stand.
if {$stage eq "floorplan"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    } else {
      pass "power grid of $net reaches every macro and tap"
    }
  }
}

# ----------------------------------------------------------------------------
# Placed stage: scan chains, supplies and constraints
# ----------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Whether a flop's D cone, a few gates deep, holds a register of another
# clock: the first stage of a synchronizer or a register loaded under a
# handshake, on which no chain may end.
proc register_clock {inst} {
  foreach pin {CLK clk} {
    set clock_pin [$inst findITerm $pin]
    if {$clock_pin ne "NULL"} {
      return [clock_source [$clock_pin getNet]]
    }
  }
  return ""
}

proc captures_crossing {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
        set source_clock [register_clock $source]
        if {$source_clock ne "" && $source_clock ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Scan inputs of the loads of a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads $inst
    } elseif {[single_input $inst] ne "NULL" && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set loads [concat $loads [scan_loads [$output getNet]]]
        }
      }
    }
  }
  return $loads
}

# Whether a net reaches a port, through buffers and inverters
proc reaches_port {net port} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[single_input $inst] ne "NULL" && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

if {$stage eq "placed"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set on_chain 0
  set core_lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port "scan_out\[$index\]"
    if {$in_port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
      fail "chain $index has no scan ports"
      continue
    }
    set loads [scan_loads [$in_port getNet]]
    set clocks [dict create]
    set length 0
    set last NULL
    while {[llength $loads] == 1} {
      set last [lindex $loads 0]
      incr length
      dict incr clocks [clock_source [[$last findITerm CLK] getNet]]
      set loads [scan_loads [[$last findITerm QN] getNet]]
      if {$length > $scan_flops} {
        break
      }
    }
    if {[llength $loads] > 1} {
      fail "chain $index forks after $length flops"
      continue
    }
    if {$last eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] $out_port]} {
      fail "chain $index does not end at $out_port"
      continue
    }
    set domain [dict keys $clocks]
    if {[llength $domain] != 1} {
      fail "chain $index mixes clocks [join $domain {, }]"
    }
    set wanted [expr {$index < $spec_core_chain_count ? "core_clk" : "cfg_clk"}]
    if {$domain ne $wanted} {
      fail "chain $index on $domain, planned $wanted"
    }
    if {$wanted eq "core_clk"} {
      lappend core_lengths $length
    }
    if {[captures_crossing $last $domain]} {
      fail "chain $index ends on [$last getName], which captures a crossing"
    }
    set on_chain [expr {$on_chain + $length}]
    puts "check_floorplan: chain $index $domain $length flops, last [$last getName]"
  }
  if {$on_chain == $scan_flops} {
    pass "all $scan_flops scan flops on a chain"
  } else {
    fail "$on_chain of $scan_flops scan flops on a chain"
  }
  if {[llength $core_lengths] == $spec_core_chain_count} {
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {double($longest - $shortest) / $longest}]
    if {$spread <= $spec_chain_balance} {
      pass [format "%d core_clk chains of %d to %d flops (%.1f %%)" $spec_core_chain_count $shortest $longest [expr {100 * $spread}]]
    } else {
      fail [format "core_clk chains of %d to %d flops (%.1f %%)" $shortest $longest [expr {100 * $spread}]]
    }
  } else {
    fail "[llength $core_lengths] core_clk chains, $spec_core_chain_count planned"
  }

  # Scan enable on every scan flop and clock gate
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] || [string match ICG* $master]} {
      set net [[$inst findITerm SE] getNet]
      set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
      if {$source ne $scan_enable_port} {
        incr loose
      }
    }
  }
  if {$loose == 0} {
    pass "every scan flop and clock gate takes $scan_enable_port"
  } else {
    fail "$loose scan flops or clock gates not on $scan_enable_port"
  }

  # Supplies
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered == 0} {
    pass "every supply pin on a supply net"
  } else {
    fail "$unpowered supply pins unconnected"
  }

  # Constraints: every query of the SDC must match an object.
  set empty_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
      set result [original_COMMAND {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $result
    }]
  }
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "reading $::env(SDC_FILE): $message"
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename original_$command $command
  }
  if {[llength $empty_queries] == 0} {
    pass "every object named in the constraints exists"
  } else {
    foreach query $empty_queries {
      fail "constraint query matches nothing: $query"
    }
  }
  set report $reports_dir/check_unconstrained.rpt
  check_setup -unconstrained_endpoints > $report
  set text [read [open $report]]
  if {[regexp {([0-9]+) unconstrained endpoints} $text -> unconstrained]} {
    fail "$unconstrained unconstrained endpoints"
  } else {
    pass "no unconstrained endpoint"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures failures in $check_def"
  exit 1
}
puts "check_floorplan: all targets met in $check_def"
exit 0

# ============================================================================
# eco.tcl
# Functional ECO on the released routed layout
# ============================================================================

source flow/settings.tcl

set step $::env(ECO_STEP)
set eco_list $results_dir/eco_nets.txt

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# A net that has lost its last load takes its driver with it, back along
# the driver's inputs, up to registers, macros and ports.
proc sweep {net} {
  global removed touched
  if {$net eq "NULL" || [net_has_load $net]} {
    return
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set inst_net [$iterm getNet]
    if {$inst_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    dict set touched [$inst_net getName] 1
    if {[$iterm isInputSignal]} {
      lappend inputs $inst_net
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach inst_net $inputs {
    sweep $inst_net
  }
}

proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  return $old
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Cells: patch, place and stitch
# ----------------------------------------------------------------------------
if {$step eq "cells"} {
  load_libraries
  read_db $::env(ECO_START)
  source $::env(ECO_PLAN)

  set block [ord::get_db_block]
  set db    [ord::get_db]
  set touched [dict create]
  set removed {}
  set added   {}

  # Fillers are taken out and put back where no new cell lands, so that
  # every other filler keeps its name and place.
  set fillers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $fillers] fillers taken out"

  # Nets of the patch
  foreach name $eco_nets {
    odb::dbNet_create $block $name
  }

  # Copied cells
  foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      connect $inst $pin [find_net $net]
    }
    lappend added $inst
  }

  # New registers, as scan flops of equal drive
  set new_registers {}
  foreach entry $eco_registers {
    lassign $entry name master_name clock pins peers
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      error "eco: no scan twin for $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach {pin net} $pins {
      connect $inst $pin [find_net $net]
    }
    lappend added $inst
    lappend new_registers [list $inst $clock $peers]
  }

  # Changed registers take their new cones, and the old cones are swept
  foreach entry $eco_reconnects {
    lassign $entry register pin net
    set inst NULL
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [lindex [split [$candidate getName] \$] 0]] eq $register
          && [[$candidate getMaster] isSequential]} {
        set inst $candidate
      }
    }
    if {$inst eq "NULL"} {
      error "eco: no register $register"
    }
    set old [connect $inst $pin [find_net $net]]
    sweep $old
  }
  puts "eco: [llength $added] cells added, [llength $removed] removed"

  # Each new cell starts at the mean of the cells it connects to, new ones
  # included, and the detailed placer then legalizes it with every other
  # cell locked.
  set places [dict create]
  foreach inst $added {
    dict set places [$inst getName] {}
  }
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $places $other_name]} {
            set point [dict get $places $other_name]
            if {$point eq {}} {
              continue
            }
          } else {
            set point [center $other_inst]
          }
          set xs [expr {$xs + [lindex $point 0]}]
          set ys [expr {$ys + [lindex $point 1]}]
          incr count
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
      }
    }
  }

  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  foreach inst $added {
    set point [dict get $places [$inst getName]]
    if {$point eq {}} {
      error "eco: no place for [$inst getName]"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $added $inst] >= 0} {
      $inst setPlacementStatus PLACED
    } elseif {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }

  # Clock, scan enable and chain of each new register come from the nearest
  # chain flop on the same clock net function. The new flop follows it in
  # its chain, under the same clock leaf.
  set chain_rows {}
  set chain_in [open $::env(ECO_CHAINS)]
  gets $chain_in header
  while {[gets $chain_in line] >= 0} {
    lappend chain_rows [split $line "\t"]
  }
  close $chain_in
  set chained [dict create]
  foreach row $chain_rows {
    dict set chained [lindex $row 3] 1
  }

  foreach entry $new_registers {
    lassign $entry inst clock peers
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach peer $peers {
      set plain [string map {\\ {}} $peer]
      if {![dict exists $chained $plain]} {
        continue
      }
      lassign [center [find_inst $peer]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $plain
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no chain flop on $clock near [$inst getName]"
    }
    set peer [find_inst $best]
    connect $inst CLK [[$peer findITerm CLK] getNet]
    connect $inst SE  [[$peer findITerm SE] getNet]

    # Insert after the peer: the peer's successor now shifts from the new flop.
    set index 0
    foreach row $chain_rows {
      if {[lindex $row 3] eq $best} {
        break
      }
      incr index
    }
    set chain [lindex $chain_rows $index 0]
    set next_row [lindex $chain_rows [expr {$index + 1}]]
    if {$next_row eq {} || [lindex $next_row 0] ne $chain} {
      error "eco: $best ends chain $chain"
    }
    set next [find_inst [lindex $next_row 3]]
    set shift_net [[$next findITerm SI] getNet]
    connect $inst SI $shift_net
    connect $next SI [[$inst findITerm QN] getNet]
    set name [string map {\\ {}} [$inst getName]]
    set chain_rows [linsert $chain_rows [expr {$index + 1}] [list $chain $clock 0 $name]]
    puts [format "eco: %s at (%.3f, %.3f) um after %s in chain %s, %.1f um away" $name \
      [expr {double([lindex [center $inst] 0]) / [$block getDefUnits]}] \
      [expr {double([lindex [center $inst] 1]) / [$block getDefUnits]}] $best $chain \
      [expr {double($best_distance) / [$block getDefUnits]}]]
  }

  set chain_out [open $results_dir/scan_chains.tsv w]
  puts $chain_out $header
  set last ""
  foreach row $chain_rows {
    lassign $row chain clock position name
    if {$chain ne $last} {
      set position 0
      set last $chain
    }
    puts $chain_out "$chain\t$clock\t$position\t$name"
    incr position
  }
  close $chain_out

  # Fillers back, apart from those under a new cell
  set blocked {}
  foreach inst $added {
    lappend blocked [$inst getBBox]
  }
  set kept 0
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master_name fx fy orient
    set master [$db findMaster $master_name]
    set fx2 [expr {$fx + [$master getWidth]}]
    set fy2 [expr {$fy + [$master getHeight]}]
    set free 1
    foreach box $blocked {
      if {$fx < [$box xMax] && $fx2 > [$box xMin] && $fy < [$box yMax] && $fy2 > [$box yMin]} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $fx $fy
      $inst setPlacementStatus PLACED
      incr kept
    } else {
      lappend dropped $name
    }
  }
  global_connect
  check_placement -verbose
  puts "eco: $kept fillers put back, [llength $dropped] under new cells"

  # Record of the patch
  set record [open $results_dir/eco_cells.tsv w]
  puts $record "change\tinstance\tmaster"
  foreach inst $added {
    puts $record "added\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
  }
  foreach entry $removed {
    puts $record "removed\t[string map {\\ {}} [lindex $entry 0]]\t[lindex $entry 1]"
  }
  foreach name $dropped {
    puts $record "filler\t$name\t-"
  }
  close $record

  set nets_out [open $eco_list w]
  foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
      puts $nets_out $name
    }
  }
  close $nets_out
  puts "eco: [dict size $touched] nets with changed pins"
  save_stage eco_cells

# ----------------------------------------------------------------------------
# Routing of the nets whose pins changed
# ----------------------------------------------------------------------------
} elseif {$step eq "route"} {
  load_stage eco_cells propagated
  add_shift_mode
  set block [ord::get_db_block]

  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set handle [open $eco_list]
  set rerouted 0
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  close $handle
  global_route -end_incremental
  puts "eco: $rerouted nets routed again"

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  detailed_route -output_drc $reports_dir/eco_route_drc.rpt
  check_wiring
  save_stage route

# ----------------------------------------------------------------------------
# Fill of the gaps left by the new cells
# ----------------------------------------------------------------------------
} elseif {$step eq "fill"} {
  load_stage route propagated
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  check_placement -verbose
  save_stage fill

} else {
  error "eco.tcl: unknown ECO_STEP $step"
}

# ============================================================================
# cts.tcl
# Clock trees, or the repair behind them
# ============================================================================

source flow/settings.tcl

# The scan chains are stitched again between the two steps, in the order of
# the tree's leaves.
set step $::env(CTS_STEP)
if {$step eq "tree"} {

load_stage place

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins are taken off before the tree is built.
# Afterwards each gets a buffer of its own at the pin, fed from the net above
# the nearest register leaf, so that it sits level with the leaf buffers and
# adds no long wire to a leaf.
#
# With sram_clock_gates set, each macro's clock pin is driven by a bank gate
# of the netlist instead. The gate's clock input is taken off, and the gate
# is later fed the same way and set beside the pin, which it drives alone.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {$sram_clock_gates} {
      set gate NULL
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "no bank gate drives the clock pin of [$inst getName]"
      }
      set clock_pin [$gate findITerm CLK]
      lappend srams [list $inst [$clock_pin getNet] $gate]
    } else {
      lappend srams [list $inst [$clock_pin getNet]]
    }
    $clock_pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# cts_cluster_diameter and cts_cluster_size, if set, bound the span and the
# count of the sink clusters, and cts_max_slew the slew that the leaves aim
# at. Each clock source net in cts_own_trees {NET SIZE DIAMETER ...} gets its
# tree built again on its own afterwards, with its own cluster size and span
# ("-" for the tree builder's choice).
set cts_options {}
if {$cts_cluster_diameter ne ""} {
  lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {$cts_cluster_size ne ""} {
  lappend cts_options -sink_clustering_size $cts_cluster_size
}
if {$cts_max_slew ne ""} {
  lappend cts_options -max_slew $cts_max_slew
}
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_skew $cts_max_skew \
  {*}$cts_options
foreach {clock_net cluster_size cluster_diameter} $cts_own_trees {
  set options [list -clk_nets $clock_net]
  if {$cluster_size ne "-"} {
    lappend options -sink_clustering_size $cluster_size
  }
  if {$cluster_diameter ne "-"} {
    lappend options -sink_clustering_max_diameter $cluster_diameter
  }
  clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -max_skew $cts_max_skew \
    {*}$options
}

# A leaf for an SRAM is a net of the ungated tree of the same clock, driven
# by a tree buffer, whose nearest register is the closest to the macro's pin.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated_leaf {net {port {}}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$port eq "" || [[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return 0
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# A bank gate adds its own delay where release 1.1's buffer added its own,
# so it joins the net above a leaf buffer, level with the leaves. Of the
# leaf buffers of its clock within sram_gate_reach um of the pin, it takes
# the one whose input, with the gate's delay added, comes nearest the mean
# arrival at the registers, each micron of distance counting as
# sram_gate_um_ps. Arrivals are the timer's on the placed trees, before the
# gates join them.
if {$sram_clock_gates} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_arrivals {}
  foreach flop [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
      set pin [get_pins -quiet "[$flop getName]/CLK"]
      if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend register_arrivals $arrival
      }
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  puts [format "cts: registers' mean clock arrival %.1f ps, gate delay taken as %.1f ps" $register_mean $sram_gate_delay]
}

proc gate_leaf {inst pin_x pin_y port} {
  global block dbu sram_gate_reach sram_gate_um_ps sram_gate_delay register_mean gate_choice
  set best NULL
  set best_cost 1e18
  set seen {}
  foreach flop [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![ungated_leaf $net $port]} {
      continue
    }
    set buffer [$driver getInst]
    set input [single_input_of $buffer]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$input eq "NULL" || $distance > $sram_gate_reach} {
      continue
    }
    set arrival [get_property [get_pins -quiet "[$buffer getName]/[[$input getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set estimate [expr {$arrival + $sram_gate_delay}]
    set cost [expr {abs($estimate - $register_mean) + $sram_gate_um_ps * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
      set gate_choice [dict create distance [expr {round($distance * $dbu)}] estimate $estimate]
    }
  }
  return $best
}

foreach item $srams {
  lassign $item inst root_net gate
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e18
  # A bank gate takes a leaf of its own clock only.
  set port {}
  if {$sram_clock_gates} {
    if {[llength [$root_net getBTerms]] == 0} {
      error "the clock of [$gate getName] comes from no port"
    }
    set port [[lindex [$root_net getBTerms] 0] getName]
  }
  if {$sram_clock_gates} {
    set best_net [gate_leaf $inst $pin_x $pin_y $port]
    set best_distance [dict get $gate_choice distance]
  } else {
  foreach flop [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || $net eq $root_net} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [ungated_leaf $net $port]} {
      set best_distance $distance
      set best_net $net
    }
  }
  }
  if {$best_net eq "NULL"} {
    error "no register leaf for [$inst getName]"
  }
  set leaf_buffer [[driver_of $best_net] getInst]
  set branch_net [[single_input_of $leaf_buffer] getNet]

  set macro_box [$inst getBBox]
  set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  set location [list [expr {($pin_x + $side * round(($sram_halo + 1.0) * $dbu)) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  if {$sram_clock_gates} {
    [$gate findITerm CLK] connect $branch_net
    set gate_width [[$gate getMaster] getWidth]
    set gate_x [expr {$side > 0 ? $pin_x + round(($sram_halo + 0.5) * $dbu) : $pin_x - round(($sram_halo + 0.5) * $dbu) - $gate_width}]
    $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "cts: %s gated by %s beside %s, %.1f um away, estimated arrival %.1f ps" [$inst getName] \
      [$gate getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}] [dict get $gate_choice estimate]]
    continue
  }
  $clock_pin connect $branch_net
  set sram_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sram_pin -location $location \
    -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "cts: %s clocked beside %s, whose register is %.1f um away" [$inst getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement
save_stage clock_tree

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the tree, so the constraints
# are read with the tree built.
} elseif {$step eq "repair"} {

load_stage scan_order propagated
add_shift_mode

estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/cts_setup_ends.rpt
report_worst_paths $reports_dir/cts_worst_paths.rpt 20
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/cts_hold_ends.rpt

save_stage cts

} else {
  error "unknown clock tree step $step"
}

# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by place, then by clock leaf
# ============================================================================

source flow/settings.tcl

# The chains are stitched twice: by place after global placement, and again
# once the clock tree stands, in the order of its leaves.
set step $::env(STITCH_STEP)
if {$step eq "place"} {
  load_stage global_place
} elseif {$step eq "tree"} {
  load_stage clock_tree
} else {
  error "unknown stitch step $step"
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# A clock pin is followed back through buffers, inverters and clock gates to
# the clock port that drives it.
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
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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

set flops      [dict create core_clk {} cfg_clk {}]
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set flop_clock $inst $clock
}

# A flop whose D cone, a few gates deep, holds a register or SRAM of the
# other clock captures a crossing: the first stage of a synchronizer or a
# register loaded under a handshake. No chain may end on one, because its
# output is not settled at capture.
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
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock]} {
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

set first_stages [dict create]
dict for {inst clock} $flop_clock {
  if {[captures_crossing $inst $clock]} {
    dict set first_stages $inst 1
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are ordered along horizontal bands, alternately east and west, and the
# order is cut into chains of equal length, so each chain stays local.
set band_height 5.4

proc serpentine {items} {
  global band_height dbu
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $payload]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

proc located {insts} {
  set items {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [$inst getLocation] x y
    lappend items [list $x $y $inst]
  }
  return $items
}

proc split_chains {insts count} {
  set total [llength $insts]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

proc end_off_first_stage {chain} {
  global first_stages
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $first_stages [lindex $chain $i]]} {
      set inst [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "chain holds synchronizer first stages only"
}

# Behind the tree, a link between flops of two branches sees the skew
# between them on its hold check. The order then runs through the flops of one
# leaf buffer, the leaves of one branch and the branches in turn, each by
# place, so that few links cross a branch.
proc clock_leaf {inst} {
  set driver [driver_iterm [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc clock_branch {leaf} {
  if {$leaf eq ""} {
    return ""
  }
  if {[string match ICG* [[$leaf getMaster] getName]]} {
    set input [$leaf findITerm CLK]
  } else {
    set input [single_input $leaf]
  }
  if {$input eq "NULL"} {
    return ""
  }
  set driver [driver_iterm [$input getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc tree_order {insts} {
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set branches [dict create]
  dict for {leaf members} $leaves {
    dict lappend branches [clock_branch $leaf] $leaf
  }
  set branch_items {}
  dict for {branch branch_leaves} $branches {
    set leaf_items {}
    set branch_flops {}
    foreach leaf $branch_leaves {
      set members [dict get $leaves $leaf]
      lappend leaf_items [concat [centroid $members] [list [serpentine [located $members]]]]
      lappend branch_flops {*}$members
    }
    lappend branch_items [concat [centroid $branch_flops] [list [concat {*}[serpentine $leaf_items]]]]
  }
  return [concat {*}[serpentine $branch_items]]
}

if {$step eq "place"} {
  set core_order [serpentine [located [dict get $flops core_clk]]]
  set cfg_order  [serpentine [located [dict get $flops cfg_clk]]]
} else {
  set core_order [tree_order [dict get $flops core_clk]]
  set cfg_order  [tree_order [dict get $flops cfg_clk]]
}
set chains {}
foreach chain [split_chains $core_order $scan_core_chains] {
  lappend chains [list core_clk [end_off_first_stage $chain]]
}
lappend chains [list cfg_clk [end_off_first_stage $cfg_order]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A chain starts at its input port's buffer once the placement step has
# given it one, so that the port never meets logic directly. insert_buffer
# appends a number to the buffer's name, so the re-stitch after the tree
# finds it only by prefix (scan_keep_input_buffers); without that setting it
# looks for the exact name, finds none and leaves the port to the chain's
# first flop, with the buffer pruned, which the levels signed off in run 015
# keep (their hold buffers stand between port and flop).
proc chain_start_net {index} {
  global block
  set keep [expr {[info exists ::scan_keep_input_buffers] && $::scan_keep_input_buffers}]
  set net [port_net "scan_in\[$index\]"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set ours [expr {$keep ? [string match "scan_in_buffer_*" $name] : $name eq "scan_in_buffer_$index"}]
    if {$ours && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Logic left driving nothing after the rewiring (the ties and buffers that
# held scan_out and the gates' test enables low) is removed, back along its
# inputs.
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

proc prune_idle {net} {
  global pruned
  if {$net eq "NULL" || [net_has_load $net]} {
    return
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_load [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set inst_net [$iterm getNet]
    if {$inst_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend inputs $inst_net
    } else {
      odb::dbNet_destroy $inst_net
    }
  }
  odb::dbInst_destroy $inst
  incr pruned
  foreach inst_net $inputs {
    prune_idle $inst_net
  }
}

set pruned 0
set released {}
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

proc reconnect {iterm net} {
  global released
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend released [$old_net getName]
  }
  $iterm connect $net
}

set scan_enable [port_net $scan_enable_port]
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  }
  if {$step eq "place" && ([regexp {^SDF[HL]x} $master] || [string match ICG* $master])} {
    reconnect [$inst findITerm SE] $scan_enable
  }
}

set chain_file [open $results_dir/[expr {$step eq "place" ? "scan_chains_placed.tsv" : "scan_chains.tsv"}] w]
puts $chain_file "chain\tclock\tposition\tinstance"
set index 0
foreach item $chains {
  lassign $item clock chain
  set previous [chain_start_net $index]
  set position 0
  foreach inst $chain {
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $inst]
    puts $chain_file "$index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  # The port keeps the buffer that the placement gave it, and the chain's
  # last flop drives that buffer, so the port never meets logic directly.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set port_buffer [port_buffer_of $out_port]
  if {$port_buffer ne ""} {
    reconnect [$port_buffer findITerm A] $previous
  } else {
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      lappend released [$old_net getName]
    }
    $out_port connect $previous
  }
  incr index
}
close $chain_file
foreach name [lsort -unique $released] {
  prune_idle [$block findNet $name]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The enable is a constant in both modes, so no timing repair buffers it.
# It gets a tree here, level by level, each buffer driving a local group.
proc buffer_tree {net_name cell fanout} {
  global dbu
  set level 0
  while {1} {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    if {[llength $loads] <= $fanout} {
      return $level
    }
    set items {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend items [list $x $y $pin]
    }
    set ordered [serpentine $items]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins $group -location $location \
        -buffer_name ${net_name}_tree_$level -net_name ${net_name}_tree_$level
    }
    incr level
  }
}
# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------
# The ports were unloaded when the placement buffered the other inputs, so
# each chain's first flop gets its port buffer here, beside the port.
proc buffer_scan_inputs {cell} {
  global block dbu
  set added 0
  for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [chain_start_net $index] ne $net} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [lindex [$bterm getBPins] 0]
    set shape [lindex [$box getBoxes] 0]
    set location [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
                       [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name scan_in_buffer_$index -net_name scan_in_buffer_$index
    incr added
  }
  return $added
}

if {$step eq "place"} {
  set input_buffers [buffer_scan_inputs $scan_input_buffer]
  set tree_levels [buffer_tree [$scan_enable getName] $scan_tree_buffer $scan_tree_fanout]
  detailed_placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lengths {}
foreach item [lrange $chains 0 [expr {$scan_core_chains - 1}]] {
  lappend lengths [llength [lindex $item 1]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan_stitch: core_clk chains $scan_core_chains, lengths $shortest to $longest"
puts [format "scan_stitch: core_clk balance %.2f %%" [expr {100.0 * ($longest - $shortest) / $longest}]]
puts "scan_stitch: cfg_clk chain length [llength [lindex $chains end 1]]"
puts "scan_stitch: [dict size $first_stages] flops capture a crossing, none at a chain end"
puts "scan_stitch: $gates clock gates on $scan_enable_port, $pruned idle cells removed"
if {$step eq "place"} {
  puts "scan_stitch: $input_buffers scan input buffers"
  puts "scan_stitch: $scan_enable_port tree of $tree_levels levels"
  save_stage scan_stitch
  write_verilog $results_dir/scan_stitch.v
} else {
  set links [dict create same_leaf 0 same_branch 0 other_branch 0]
  foreach item $chains {
    set chain [lindex $item 1]
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set launch_leaf  [clock_leaf [lindex $chain [expr {$i - 1}]]]
      set capture_leaf [clock_leaf [lindex $chain $i]]
      if {$launch_leaf eq $capture_leaf} {
        dict incr links same_leaf
      } elseif {[clock_branch $launch_leaf] eq [clock_branch $capture_leaf]} {
        dict incr links same_branch
      } else {
        dict incr links other_branch
      }
    }
  }
  dict for {relation count} $links {
    puts "scan_stitch: links $relation $count"
  }
  save_stage scan_order
}

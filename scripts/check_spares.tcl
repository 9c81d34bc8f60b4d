# ============================================================================
# check_spares.tcl
# Spare cell inventory and its check on a layout
# ============================================================================

set failures 0
proc fail {message} {
  global failures
  puts "spares: FAIL $message"
  incr failures
}

# Anything that can't be read ends the check with a failure.
proc give_up {message} {
  puts "spares: FAIL $message"
  exit 2
}

proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set step [lookup [array get ::env] SPARE_STEP ""]
set needed [lookup {inventory {SPARE_ODB SPARE_CHAINS SPARE_INVENTORY} fault {SPARE_ODB SPARE_FAULT_ODB}
                    check {SPARE_ODB SPARE_CHAINS SPARE_INVENTORY SPARE_USED}
                    used_fault {SPARE_ODB SPARE_USED SPARE_FAULT_ODB}} $step ""]
if {$needed eq ""} {
  give_up "unknown step '$step'"
}
foreach name $needed {
  set path [lookup [array get ::env] $name ""]
  set written [expr {$name eq "SPARE_FAULT_ODB" || ($name eq "SPARE_INVENTORY" && $step eq "inventory")}]
  if {$path eq "" || (!$written && ![file readable $path])} {
    give_up "cannot read $name '$path'"
  }
}

source flow/settings.tcl
if {![info exists spare_grid]} {
  give_up "the settings hold no spare cells (GRADE_SETTINGS=flow/compact.tcl)"
}
if {[catch {load_lefs; read_db $::env(SPARE_ODB)} message]} {
  give_up "reading $::env(SPARE_ODB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Rows of a tab-separated file under its header, comments left out
proc read_table {path header} {
  set handle [open $path r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set lines [lmap line $lines {expr {[string match "#*" $line] ? [continue] : [split $line "\t"]}}]
  if {[lindex $lines 0] ne $header} {
    give_up "$path: header '[join [lindex $lines 0] { }]', expected '[join $header { }]'"
  }
  foreach fields [lrange $lines 1 end] {
    if {[llength $fields] != [llength $header] || "" in $fields} {
      give_up "$path: cannot parse '[join $fields { }]'"
    }
  }
  return [lrange $lines 1 end]
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
# Release 1.3's list holds one column, instance, and the spares it names are
# left out of the check. A fix's list has the columns instance, kind (as the
# inventory has it) and pins. Its pins name the net of every signal pin of
# the cell as PIN=NET; PIN=NET, with the layout's net names and - for a pin
# on no net. A spare on such a list must be wired exactly so and keep the
# master, place and orientation of the inventory, firm-placed. Its
# don't-touch mark is not checked, because the fix clears it to rewire the
# pins. A tie cell can't be listed, so every tie net stays don't-touch, and
# its inventory fanout is lowered by the inputs that the list takes off it.
set used      {}
set listing   {}
set used_kind [dict create]
set used_pins [dict create]
if {$step in {check used_fault}} {
  set handle [open $::env(SPARE_USED) r]
  set first_line [lsearch -inline -not -glob [split [read $handle] "\n"] "#*"]
  close $handle
  set listing [expr {$first_line eq "instance" ? "instance" : {instance kind pins}}]
  set rows [read_table $::env(SPARE_USED) $listing]
  if {$listing eq "instance"} {
    set used [lmap row $rows {lindex $row 0}]
    set rows {}
  }
  foreach row $rows {
    lassign $row name kind pins
    if {$name in $used} {
      give_up "$::env(SPARE_USED): $name is listed twice"
    }
    set nets [dict create]
    foreach item [split [string map {"; " ";"} $pins] ";"] {
      if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $item -> pin net] || [dict exists $nets $pin]} {
        give_up "$::env(SPARE_USED): cannot parse the pins of $name"
      }
      dict set nets $pin $net
    }
    lappend used $name
    dict set used_kind $name $kind
    dict set used_pins $name $nets
  }
}

# ----------------------------------------------------------------------------
# Used fault step
# ----------------------------------------------------------------------------
# The first input of a listed spare that the list puts off the tie is moved
# onto its cluster's tie net. Don't-touch marks are cleared for the move and
# then set back.
if {$step eq "used_fault"} {
  if {$listing eq "instance"} {
    give_up "$::env(SPARE_USED) names no pins"
  }
  set choice {}
  foreach name [lsort $used] {
    set inst [$block findInst $name]
    if {$choice ne "" || $inst eq "NULL" || ![regexp {^(spare_c[0-9]+r[0-9]+)_} $name -> cluster]} {
      continue
    }
    set tie_net [$block findNet ${cluster}_tie_lo]
    dict for {pin listed} [dict get $used_pins $name] {
      set iterm [$inst findITerm $pin]
      if {$choice eq "" && $iterm ne "NULL" && [$iterm isInputSignal] && $tie_net ne "NULL" && $listed ne [$tie_net getName]} {
        set choice [list $name $iterm $tie_net]
      }
    }
  }
  if {$choice eq ""} {
    give_up "no input of a listed spare is off its tie net"
  }

  lassign $choice name iterm net
  set old_net [$iterm getNet]
  set locked [list [$iterm getInst] $net]
  if {$old_net ne "NULL"} {
    lappend locked $old_net
  }
  set marks [lmap object $locked {$object isDoNotTouch}]
  foreach object $locked {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $locked mark $marks {
    $object setDoNotTouch $mark
  }
  write_db $::env(SPARE_FAULT_ODB)
  puts "spares: fault $name [[$iterm getMTerm] getName] moved from\
      [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to [$net getName]"
  exit 0
}

# ----------------------------------------------------------------------------
# Fault step
# ----------------------------------------------------------------------------
# The first inverter's output takes over a NAND input of its own cluster, as
# a fix would leave it that left the two off the list of used spares.
if {$step eq "fault"} {
  set name [lindex [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_c[0-9]+r[0-9]+_inv_0$} [$inst getName]] ? [$inst getName] : [continue]}
  }]] 0]
  set source [$block findInst $name]
  set target [$block findInst [regsub {_inv_0$} $name _nand2_0]]
  if {$source eq "NULL" || $target eq "NULL"} {
    give_up "no spare inverter and NAND to connect"
  }
  set locked [list $source $target [[$target findITerm A] getNet]]
  foreach object $locked {
    $object setDoNotTouch 0
  }
  set net [odb::dbNet_create $block ${name}_fault]
  [$source findITerm Y] connect $net
  [$target findITerm A] disconnect
  [$target findITerm A] connect $net
  foreach object $locked {
    $object setDoNotTouch 1
  }
  write_db $::env(SPARE_FAULT_ODB)
  puts "spares: fault $name Y drives [$target getName]/A"
  exit 0
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_place  [dict create]
set chain_length [dict create]
foreach row [read_table $::env(SPARE_CHAINS) {chain clock position instance}] {
  lassign $row chain clock position name
  if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
    give_up "$::env(SPARE_CHAINS): cannot parse '[join $row { }]'"
  }
  dict set chain_place $name [list $chain $position]
  dict set chain_length $chain [expr {max($position + 1, [lookup $chain_length $chain 0])}]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
if {[llength $boxes] != 4} {
  give_up "[llength $boxes] macros, 4 planned"
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
set halo [expr {round($sram_halo * $dbu)}]
set cluster_x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $halo}]
set cluster_y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $halo}]
set cluster_x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $halo}]
set cluster_y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo}]
set channel_x0 [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) + $halo}]
set channel_x1 [expr {min([[lindex $boxes 2] xMin], [[lindex $boxes 3] xMin]) - $halo}]
set input_edge [expr {([[$block getCoreArea] xMin] + $cluster_x0) / 2.0}]

set die [$block getDieArea]
set keepout_x0 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout_x0 [$box xMin]
  }
}
if {$keepout_x0 eq ""} {
  give_up "no hard placement blockage at the die's northeast corner"
}

proc region {x y} {
  global cluster_x0 cluster_y0 cluster_x1 cluster_y1 channel_x0 channel_x1 input_edge keepout_x0
  if {$x >= $channel_x0 && $x <= $channel_x1 && $y >= $cluster_y0 && $y <= $cluster_y1} {
    return transpose
  } elseif {$y < $cluster_y0 && $x >= $cluster_x0 && $x <= $cluster_x1} {
    return register
  } elseif {$x < $input_edge} {
    return input
  } elseif {$x < $cluster_x0 || ($y > $cluster_y1 && $x < ($channel_x0 + $channel_x1) / 2.0)} {
    return column
  } elseif {$x >= $keepout_x0} {
    return output
  }
  return row
}

# ----------------------------------------------------------------------------
# Connection signatures
# ----------------------------------------------------------------------------
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $inputs] == 1 && ![[$inst getMaster] isSequential] ? [lindex $inputs 0] : "NULL"}]
}

# Source of a net, back through at most the given buffers and inverters
proc source_of {net through} {
  global scan_enable_port chain_place
  for {set depth 0} {1} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      if {[$port getName] eq $scan_enable_port} {
        return scan_en
      } elseif {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
        return "chain $chain:0"
      }
      return "port [$port getName]"
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return undriven
    }
    set inst  [[lindex $drivers 0] getInst]
    set input [single_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $depth == $through} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return "leaf:[plain_name $inst]"
      } elseif {[dict exists $chain_place [plain_name $inst]]} {
        lassign [dict get $chain_place [plain_name $inst]] chain position
        return "chain $chain:[expr {$position + 1}]"
      }
      return "from [plain_name $inst]/[[[lindex $drivers 0] getMTerm] getName]"
    }
    set net [$input getNet]
  }
}

# Loads of a net, on through at most the given buffers and inverters
proc loads_of {net through} {
  global chain_place chain_length
  set loads {}
  foreach port [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
      lappend loads "chain $chain:[expr {[lookup $chain_length $chain 0] - 1}]"
    } else {
      lappend loads "port [$port getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set outputs [lmap item [$inst getITerms] {expr {[$item isOutputSignal] ? [$item getNet] : [continue]}}]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {$pin eq "SI" && [dict exists $chain_place [plain_name $inst]]} {
      lassign [dict get $chain_place [plain_name $inst]] chain position
      lappend loads "chain $chain:[expr {$position - 1}]"
    } elseif {[single_input $inst] ne "NULL" && [llength $outputs] == 1 && $outputs ne "NULL" && $through > 0} {
      lappend loads {*}[loads_of $outputs [expr {$through - 1}]]
    } else {
      lappend loads "[plain_name $inst]/$pin"
    }
  }
  return [lsort -unique $loads]
}

# The scan and clock pins are followed through the buffers of their trees.
proc signature {iterm cluster} {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if {$net eq "NULL"} {
    return open
  } elseif {[$net getName] eq "${cluster}_tie_lo"} {
    return [expr {[$iterm isOutputSignal] ? "fanout [expr {[llength [$net getITerms]] - 1}]" : "tie"}]
  } elseif {[$iterm isInputSignal]} {
    return [source_of $net [expr {$pin in {CLK SE SI} ? 64 : 0}]]
  }
  set loads [loads_of $net [expr {$pin eq "QN" ? 64 : 0}]]
  return [expr {[llength $loads] == 0 ? "open" : [join $loads ", "]}]
}

# ----------------------------------------------------------------------------
# Spares of the layout
# ----------------------------------------------------------------------------
set kinds {tie flop}
foreach {kind master count} $spare_cells {
  lappend kinds $kind
}
set spares     [dict create]
set signatures [dict create]
set members    [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^(spare_c[0-9]+r[0-9]+)_(tie|flop|[a-z0-9]+_[0-9]+)$} $name -> cluster kind]
      || [regsub {_[0-9]+$} $kind ""] ni $kinds} {
    fail "$name is no spare cell of the settings"
    continue
  }
  set kind [regsub {_[0-9]+$} $kind ""]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [signature $iterm $cluster]
    }
  }
  dict set signatures $name $pins
  set pins [lsort [lmap {pin value} $pins {string cat $pin = $value}]]
  lassign [$inst getLocation] x y
  dict set spares $name [list $name $cluster $kind [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
      [$inst getOrient] - [$inst isDoNotTouch] [join $pins "; "]]
  set box [$inst getBBox]
  dict lappend members $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each cluster's region by the mean place of its cells
set cluster_region [dict create]
dict for {cluster points} $members {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set cluster_region $cluster [region $x $y]
}
dict for {name row} $spares {
  dict set spares $name [lreplace $row 7 7 [dict get $cluster_region [lindex $row 1]]]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] - cluster kind - - - - - dont_touch
  set pins [dict get $signatures $name]
  if {$name in $used} {
    continue
  } elseif {$kind ne "flop" && !$dont_touch} {
    fail "$name is not don't-touch"
  } elseif {$kind eq "flop" && $dont_touch} {
    fail "$name is don't-touch"
  }
  set tie_net [$block findNet ${cluster}_tie_lo]
  if {$kind eq "tie" && ($tie_net eq "NULL" || ![$tie_net isDoNotTouch])} {
    fail "${cluster}_tie_lo is not don't-touch"
  }
  if {![[$block findInst $name] isFixed]} {
    fail "$name is not firm-placed"
  }
  if {$kind eq "flop"} {
    if {![regexp {^leaf:(.+)$} [lookup $pins CLK open] -> gate] || $gate ni $spare_clock_gates} {
      fail "$name CLK=[lookup $pins CLK open], behind no stall-held clock gate"
    }
    set place [expr {[dict exists $chain_place $name] ? "chain [join [dict get $chain_place $name] :]" : "no chain"}]
    foreach pin {SI QN} {
      if {[lookup $pins $pin open] ne $place} {
        fail "$name $pin=[lookup $pins $pin open], $::env(SPARE_CHAINS) has $place"
      }
    }
  }
}

set regions {input column transpose row output register}
foreach region $regions {
  if {$region ni [dict values $cluster_region]} {
    fail "no spare cluster in the $region region"
  }
}

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
set header {instance cluster kind master x y orientation region dont_touch pins}
if {$step eq "inventory" && $failures == 0} {
  set handle [open $::env(SPARE_INVENTORY) w]
  set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : "COMPACT=1"}]
  puts $handle "# Generated from the base layout by make $level spare-inventory (scripts/check_spares.tcl)"
  puts $handle [join $header "\t"]
  foreach name [lsort [dict keys $spares]] {
    puts $handle [join [dict get $spares $name] "\t"]
  }
  close $handle
}

if {$step eq "check"} {
  set inventory [dict create]
  foreach row [read_table $::env(SPARE_INVENTORY) $header] {
    if {![regexp {^[A-Za-z0-9]+=[^;]+(; [A-Za-z0-9]+=[^;]+)*$} [lindex $row 9]] || [dict exists $inventory [lindex $row 0]]} {
      give_up "$::env(SPARE_INVENTORY): cannot parse the row of [lindex $row 0]"
    }
    dict set inventory [lindex $row 0] $row
  }
  foreach name $used {
    if {![dict exists $inventory $name]} {
      fail "$::env(SPARE_USED) names $name, which the inventory lacks"
    }
  }

  # Spares of a fix's list
  set freed [dict create]
  foreach name [expr {$listing eq "instance" ? {} : [lsort $used]}] {
    if {![dict exists $inventory $name]} {
      continue
    }
    lassign [dict get $inventory $name] - cluster kind master x y orient - - pins
    set listed [dict get $used_pins $name]
    set errors $failures
    if {$kind eq "tie"} {
      fail "$name is a tie cell, whose net must stay as the inventory has it"
      continue
    } elseif {[dict get $used_kind $name] ne $kind} {
      fail "$name is listed as [dict get $used_kind $name], inventory $kind"
    }
    foreach item [split [string map {"; " ";"} $pins] ";"] {
      lassign [split $item =] pin was
      if {$was eq "tie" && [lookup $listed $pin ${cluster}_tie_lo] ne "${cluster}_tie_lo"} {
        dict incr freed $cluster
      }
    }
    if {![dict exists $spares $name]} {
      fail "$name is missing"
      continue
    }
    lassign [dict get $spares $name] - - - now_master now_x now_y now_orient
    if {$now_master ne $master} {
      fail "$name is $now_master, inventory $master"
    }
    if {"$now_x $now_y $now_orient" ne "$x $y $orient"} {
      fail "$name at $now_x $now_y $now_orient, inventory $x $y $orient"
    }
    set inst [$block findInst $name]
    if {![$inst isFixed]} {
      fail "$name is not firm-placed"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
    dict for {pin net} $nets {
      if {![dict exists $listed $pin]} {
        fail "$name $pin=$net is not on the list"
      } elseif {[dict get $listed $pin] ne $net} {
        fail "$name $pin=$net, list $pin=[dict get $listed $pin]"
      }
    }
    dict for {pin net} $listed {
      if {![dict exists $nets $pin]} {
        fail "$name has no signal pin $pin, list $pin=$net"
      }
    }
    if {$failures == $errors} {
      puts "spares: used $name [join [lmap {pin net} $nets {string cat $pin = $net}] {; }]"
    }
  }

  foreach name [lsort [dict keys $inventory]] {
    lassign [dict get $inventory $name] - cluster kind master x y orient - - pins
    if {$name in $used} {
      continue
    } elseif {![dict exists $spares $name]} {
      fail "$name is missing"
      continue
    }
    # A tie loses the inputs that listed spares of its cluster took off it.
    set lowered ""
    if {$kind eq "tie" && [dict exists $freed $cluster]} {
      set count [dict get $freed $cluster]
      if {![regexp {^L=fanout ([0-9]+)$} $pins -> fanout]} {
        give_up "$::env(SPARE_INVENTORY): no fanout in the row of $name"
      }
      set pins "L=fanout [expr {$fanout - $count}]"
      set lowered " with $count inputs freed"
      puts "spares: $name L=fanout $fanout lowered by $count"
    }
    lassign [dict get $spares $name] - - - now_master now_x now_y now_orient - - now_pins
    if {$now_master ne $master} {
      fail "$name is $now_master, inventory $master"
    }
    if {"$now_x $now_y $now_orient" ne "$x $y $orient"} {
      fail "$name at $now_x $now_y $now_orient, inventory $x $y $orient"
    }
    set was [split [string map {"; " ";"} $pins] ";"]
    set now [split [string map {"; " ";"} $now_pins] ";"]
    if {$now ne $was} {
      fail "$name [join [lmap item $now {expr {$item in $was ? [continue] : $item}}] {; }],\
          inventory [join [lmap item $was {expr {$item in $now ? [continue] : $item}}] {; }]$lowered"
    }
  }
  foreach name [lsort [dict keys $spares]] {
    if {![dict exists $inventory $name]} {
      fail "$name is not in the inventory"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set counts [dict create]
dict for {name row} $spares {
  dict incr counts "[lindex $row 7] [lindex $row 2]"
}
puts "spares: [format %-10s region] clusters[join [lmap kind $kinds {format %6s $kind}] {}]"
foreach region $regions {
  set clusters [llength [lsearch -all -exact [dict values $cluster_region] $region]]
  puts "spares: [format %-10s%8d $region $clusters][join [lmap kind $kinds {format %6d [lookup $counts "$region $kind" 0]}] {}]"
}

set summary "[dict size $spares] spares in [dict size $cluster_region] clusters"
if {$failures > 0} {
  puts "spares: $failures failures, $summary"
  exit 1
} elseif {$step eq "inventory"} {
  puts "spares: pass, $summary written to $::env(SPARE_INVENTORY)"
} else {
  puts "spares: pass, $summary as $::env(SPARE_INVENTORY) lists them, [llength $used] used[expr {$listing eq "instance" ? "" : " as $::env(SPARE_USED) lists them"}]"
}
exit 0

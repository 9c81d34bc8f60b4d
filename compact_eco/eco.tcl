# ============================================================================
# eco.tcl
# Metal-only fix on release 1.3's final layout, with its spare cells
# ============================================================================

source flow/settings.tcl

set step $::env(ECO_STEP)

proc fail {message} {
  puts "fix: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# Rows of the connection list under its header, comments left out
proc read_patch {path} {
  set handle [open $path r]
  set lines [lmap line [split [string trimright [read $handle] "\n"] "\n"] {
    expr {[string match "#*" $line] || $line eq "" ? [continue] : [split $line "\t"]}
  }]
  close $handle
  set header {role instance kind region pins distance_um next next_um}
  if {[lindex $lines 0] ne $header} {
    fail "$path: header '[join [lindex $lines 0] { }]'"
  }
  return [lrange $lines 1 end]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The base layout is read as it was signed off. Each used spare's inputs
# leave its cluster's tie net and its output takes its new net; each moved
# load leaves its net for the new one. No cell is added, moved or resized,
# and a base gate that loses its last load keeps its inputs.
if {$step eq "cells"} {
  load_libraries
  read_db $::env(FIX_START)
  set block [ord::get_db_block]
  set changed [dict create]
  set rows [read_patch $::env(FIX_PATCH)]
  foreach row $rows {
    lassign $row role name kind - pins
    set inst [find_inst $name]
    if {$role eq "move"} {
      if {![regexp {^(\w+)=(\S+)>(\S+)$} $pins -> pin old new]} {
        fail "cannot read move '$pins'"
      }
      set connections [list $pin $new]
      set expect_old [dict create $pin $old]
    } else {
      set connections {}
      foreach item [split [string map {"; " ";"} $pins] ";"] {
        if {![regexp {^(\w+)=(\S+)$} $item -> pin net]} {
          fail "cannot read pin '$item' of $name"
        }
        lappend connections $pin $net
      }
      set expect_old {}
    }
    foreach {pin net_name} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
      }
      set old_net [$iterm getNet]
      set old_name [expr {$old_net eq "NULL" ? "" : [$old_net getName]}]
      if {[dict exists $expect_old $pin] && $old_name ne [dict get $expect_old $pin]} {
        fail "$name/$pin is on '$old_name', the list has [dict get $expect_old $pin]"
      }
      if {$old_name eq $net_name} {
        continue
      }
      if {$role ne "move" && $old_name ne "" && ![string match spare_c*_tie_lo $old_name]} {
        fail "$name/$pin is on $old_name, neither its tie net nor open"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {![string match fix_* $net_name]} {
          fail "no net $net_name in the base layout"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      set guards [list $inst]
      if {$old_net ne "NULL"} {
        lappend guards $old_net
      }
      set kept [lmap object $guards {$object isDoNotTouch}]
      foreach object $guards {
        $object setDoNotTouch 0
      }
      if {$old_net ne "NULL"} {
        $iterm disconnect
        dict set changed $old_name 1
      }
      $iterm connect $net
      dict set changed $net_name 1
      foreach object $guards flag $kept {
        $object setDoNotTouch $flag
      }
      puts "fix: $name/$pin [expr {$old_name eq {} ? {open} : $old_name}] -> $net_name"
    }
  }
  # The used spares stay don't-touch and firm, as the base left them; the
  # new nets are don't-touch too, so that no later step reworks the patch.
  foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[string match fix_* $name]} {
      $net setDoNotTouch 1
    }
  }
  set handle [open $results_dir/fix_nets.txt w]
  puts $handle [join [lsort [dict keys $changed]] "\n"]
  close $handle
  file copy -force $::env(FIX_CHAINS) $results_dir/scan_chains.tsv
  puts "fix: [llength $rows] rows, [dict size $changed] nets changed"
  save_stage fix_cells

# ----------------------------------------------------------------------------
# Routing of the new pieces
# ----------------------------------------------------------------------------
# Only the changed nets are open to the routers; every other net keeps its
# wires. The global router gives the new pieces M2 to M4, and the detailed
# router adds them to the wires the changed nets keep, and takes off the
# pieces that reached the pins that left.
} elseif {$step eq "route"} {
  load_stage fix_cells propagated
  add_shift_mode
  set block [ord::get_db_block]
  set_routing_layers -signal $fix_signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  detailed_route -output_drc $reports_dir/fix_route_drc.rpt
  set faults [check_wiring]
  if {$faults != 0} {
    fail "check_wiring: $faults faults after routing"
  }
  save_stage fix_route

# ----------------------------------------------------------------------------
# Check of the routed fix
# ----------------------------------------------------------------------------
} elseif {$step eq "check"} {
  load_stage fix_route propagated
  check_placement -verbose
  set faults [check_wiring]
  if {$faults != 0} {
    fail "check_wiring: $faults faults"
  }
  save_stage fill

} else {
  error "eco.tcl: unknown ECO_STEP $step"
}

# ============================================================================
# hold_census.tcl
# Hold repair buffers and hold slack by mode and endpoint
# ============================================================================

proc fail {message} {
  puts "hold_census: FAIL $message"
  exit 1
}

foreach name {CENSUS_DB CENSUS_MODE CENSUS_CORNER CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CENSUS_DB)
set mode     $::env(CENSUS_MODE)
set corner   $::env(CENSUS_CORNER)
set out_file $::env(CENSUS_OUT)
set remove   [expr {[info exists ::env(CENSUS_REMOVE)] && $::env(CENSUS_REMOVE) eq "1"}]
set sdc_path constraints/$mode.sdc
foreach path [list $database $sdc_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir [file dirname $out_file]
foreach {name value} [list RESULTS_DIR [file dirname $out_file] SHIFT_SDC_FILE constraints/shift.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::env(SDC_FILE) $sdc_path
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design of one corner and mode
# ----------------------------------------------------------------------------
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]
set_wire_values

# ----------------------------------------------------------------------------
# Repair buffers by the endpoints they feed
# ----------------------------------------------------------------------------
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc sink_kinds {inst} {
  set kinds {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend kinds port
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        set pin [[$load getMTerm] getName]
        if {[is_hold_buffer $load_inst]} {
          lappend pending $load_inst
        } elseif {[$master isBlock]} {
          lappend kinds sram
        } elseif {[$master isSequential] && $pin eq "SI"} {
          lappend kinds scan_in
        } elseif {[$master isSequential]} {
          lappend kinds data
        } else {
          lappend kinds logic
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

set holds {}
set buffer_kinds [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend holds $inst
    dict incr buffer_kinds [join [sink_kinds $inst] +]
  }
}

set report [open $out_file w]
puts $report "hold_census: database $database, mode $mode, corner $corner"
puts $report [format "hold_census: %d repair buffers" [llength $holds]]
foreach kind [lsort [dict keys $buffer_kinds]] {
  puts $report [format "buffers %-24s %6d" $kind [dict get $buffer_kinds $kind]]
}
set buffer_area 0.0
foreach inst $holds {
  set master [$inst getMaster]
  set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $report [format "buffers area_um2 %.1f" $buffer_area]

# ----------------------------------------------------------------------------
# Slack with the repair taken out
# ----------------------------------------------------------------------------
if {$remove && [llength $holds] > 0} {
  set names [lmap inst $holds { $inst getName }]
  remove_buffers {*}$names
  set left 0
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      incr left
    }
  }
  puts $report "hold_census: repair taken out, $left buffers left"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock leaves of chain links
# ----------------------------------------------------------------------------
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc branch_of {leaf} {
  if {$leaf eq "NULL"} {
    return NULL
  }
  set gate [string match ICG* [[$leaf getMaster] getName]]
  foreach iterm [$leaf getITerms] {
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set net [$iterm getNet]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          return [$driver getInst]
        }
      }
      return port
    }
  }
  return NULL
}

proc relation {launch capture} {
  set launch_leaf  [clock_driver $launch]
  set capture_leaf [clock_driver $capture]
  if {$launch_leaf eq $capture_leaf} {
    return same_leaf
  }
  if {[branch_of $launch_leaf] eq [branch_of $capture_leaf]} {
    return same_branch
  }
  return other_branch
}

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0e6]
set classes [dict create]
foreach path_end $ends {
  set end_pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {[get_property $end_pin is_port]} {
    set kind port
    set where port
  } else {
    set end_inst [sta::sta_to_db_inst [get_property $end_pin instance]]
    set master [$end_inst getMaster]
    set pin [get_property $end_pin lib_pin_name]
    if {[$master isBlock]} {
      set kind sram
      set where sram
    } elseif {$pin eq "SI"} {
      set kind scan_in
      set start_pin [get_property $path_end startpoint]
      if {[get_property $start_pin is_port]} {
        set where chain_start
      } else {
        set start_inst [sta::sta_to_db_inst [get_property $start_pin instance]]
        set where [relation $start_inst $end_inst]
      }
    } else {
      set kind data
      set where data
    }
  }
  set key "$kind $where"
  dict lappend classes $key $slack
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts $report [format "%-28s %7s %7s %9s %9s %9s" endpoints count failing worst_ps median_ps in_margin]
foreach key [lsort [dict keys $classes]] {
  set values [dict get $classes $key]
  set failing 0
  set under 0
  foreach value $values {
    if {$value < 0} {
      incr failing
    }
    if {$value < $hold_margin} {
      incr under
    }
  }
  puts $report [format "%-28s %7d %7d %9.1f %9.1f %9d" $key [llength $values] $failing \
    [tcl::mathfunc::min {*}$values] [median $values] $under]
}
set all_values {}
dict for {key values} $classes {
  lappend all_values {*}$values
}
puts $report [format "hold_census: %d endpoints, worst hold slack %.1f ps" [llength $all_values] [tcl::mathfunc::min {*}$all_values]]
close $report
puts "hold_census: wrote $out_file"

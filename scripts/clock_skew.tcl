# ============================================================================
# clock_skew.tcl
# core_clk skew at registers and SRAMs, one corner and mode
# ============================================================================

set skew_limit 80.0

proc fail {message} {
  puts "clock_skew: FAIL $message"
  exit 1
}

foreach name {SKEW_DEF SKEW_CORNER SKEW_SDC SKEW_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file   $::env(SKEW_DEF)
set skew_corner $::env(SKEW_CORNER)
set sdc_path   $::env(SKEW_SDC)
set work_dir   [file normalize $::env(SKEW_WORK)]
set parasitics [expr {[info exists ::env(SKEW_PARASITICS)] ? $::env(SKEW_PARASITICS) : "extract"}]
set mode       [file rootname [file tail $sdc_path]]
foreach path [list $def_file $sdc_path flow/settings.tcl] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $work_dir

# The layout settings read these from the environment.
foreach {name value} [list RESULTS_DIR $work_dir SHIFT_SDC_FILE constraints/shift.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::env(SDC_FILE) $sdc_path
source flow/settings.tcl
if {![dict exists $corner_libs $skew_corner]} {
  fail "no corner $skew_corner in the layout settings"
}

# ----------------------------------------------------------------------------
# Layout and libraries of the corner
# ----------------------------------------------------------------------------
# One corner a session, so that no figure mixes the libraries of two.
load_lefs
define_corners $skew_corner
foreach lib [dict get $corner_libs $skew_corner] {
  read_liberty -corner $skew_corner $lib
}
if {[catch {read_def $def_file} message]} {
  fail "reading $def_file: $message"
}
read_sdc $sdc_path
set_wire_values

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
  fail "core_clk drives no net"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A layout whose clock has no wires cannot be extracted, so an unrouted DEF
# fails here unless placement estimates are asked for by name.
switch -- $parasitics {
  extract {
    if {[$clock_net getWire] eq "NULL"} {
      fail "core_clk has no routing in $def_file"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $work_dir/$skew_corner.spef
    read_spef -corner $skew_corner $work_dir/$skew_corner.spef
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    if {![file readable $parasitics]} {
      fail "cannot read parasitics $parasitics"
    }
    read_spef -corner $skew_corner $parasitics
  }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every register clock pin and SRAM clock pin that core_clk reaches. Clock
# gates are on the tree, not at its ends, so they are left out.
set sinks {}
set sram_sinks 0
foreach inst [$block getInsts] {
  set cell_master [$inst getMaster]
  set cell [$cell_master getName]
  if {[string match fakeram* $cell]} {
    set pin_name clk
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    fail "no pin $pin_name on [$inst getName]"
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"core_clk" in $clocks} {
    lappend sinks $pin
    if {$pin_name eq "clk"} {
      incr sram_sinks
    }
  }
}
if {[llength $sinks] == 0} {
  fail "core_clk reaches no register in $def_file"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The spread of rising clock arrivals over the sinks. The skew is judged with
# the derates taken off, because a derate scales every path of the tree alike
# and says nothing of its balance. The derated spreads are reported beside it.
proc arrival_spread {sinks property} {
  set arrivals {}
  set missing 0
  foreach pin $sinks {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr missing
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {$missing > 0} {
    fail "$missing of [llength $sinks] core_clk sinks have no $property"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  return [list [lindex $arrivals 0 0] [lindex $arrivals end 0] \
               [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
               [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}

puts [format "clock_skew: %-5s %-6s %6d sinks (%d SRAM), parasitics %s" \
  $skew_corner $mode [llength $sinks] $sram_sinks $parasitics]
foreach {label property} {late arrival_max_rise early arrival_min_rise} {
  lassign [arrival_spread $sinks $property] first last spread
  puts [format "clock_skew: %-5s %-6s %-7s latency %8.1f to %8.1f ps, spread %6.1f ps" \
    $skew_corner $mode $label $first $last $spread]
}

unset_timing_derate
lassign [arrival_spread $sinks arrival_max_rise] first last skew earliest latest
puts [format "clock_skew: %-5s %-6s %-7s latency %8.1f to %8.1f ps, skew   %6.1f ps" \
  $skew_corner $mode nominal $first $last $skew]
puts "clock_skew: $skew_corner $mode earliest $earliest, latest $latest"

set report [open $work_dir/skew_${skew_corner}_$mode.txt w]
puts $report [format "%-8s %-8s %10s %10s" corner mode skew_ps limit_ps]
puts $report [format "%-8s %-8s %10.1f %10.1f" $skew_corner $mode $skew $skew_limit]
close $report

if {$skew > $skew_limit} {
  fail [format "%s %s: core_clk skew %.1f ps over %.0f ps" $skew_corner $mode $skew $skew_limit]
}
puts [format "clock_skew: pass, %s %s core_clk skew %.1f ps within %.0f ps" $skew_corner $mode $skew $skew_limit]

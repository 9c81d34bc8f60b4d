# ============================================================================
# clock_skew.tcl
# core_clk skew at registers and SRAMs, and the mean clock arrival at the
# registers of each clock, one corner and mode
# ============================================================================

set skew_limit 80.0

# ARRIVAL_REF, if set, lists CLOCK:CORNER:PS, the published mean arrivals
# that this layout's must lie within ARRIVAL_BOUND_PS of (the speed grade
# against release 1.1's). Without it the means are only reported.
set arrival_bound 10.0
if {[info exists ::env(ARRIVAL_BOUND_PS)] && $::env(ARRIVAL_BOUND_PS) ne ""} {
  set arrival_bound $::env(ARRIVAL_BOUND_PS)
}
set arrival_ref {}
if {[info exists ::env(ARRIVAL_REF)]} {
  foreach item $::env(ARRIVAL_REF) {
    if {![regexp {^(\w+):(\w+):([0-9.]+)$} $item -> ref_clock ref_corner ref_ps]} {
      puts "clock_skew: FAIL cannot read ARRIVAL_REF item $item"
      exit 1
    }
    dict set arrival_ref $ref_clock $ref_corner $ref_ps
  }
}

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
# The checks read the hand-off's open extraction, which sign-off repeats.
# The layout tool's own extraction (extract) reads release 1.1's mean clock
# arrivals at SS 2.9 ps (cfg_clk) and 0.9 ps (core_clk) early, so it serves
# only where the open one is missing. A layout whose clock has no wires fails
# here unless placement estimates are asked for by name.
if {$parasitics ne "placement" && [$clock_net getWire] eq "NULL"} {
  fail "core_clk has no routing in $def_file"
}
switch -- $parasitics {
  extract {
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

# A SPEF of another layout leaves some nets of this one bare or in part, and
# the timer does not stop at it. Every driver must be annotated in full, but
# for ties and unused ports off the clock network.
if {$parasitics ne "placement"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} \
          $annotation -> unannotated names partial]} {
    fail "cannot read the parasitic annotation report"
  }
  if {$partial > 0} {
    fail "drivers annotated only in part by $parasitics: $partial"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare_clock_drivers 0
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$name in $clock_ports || ($pin ne "" && [llength [get_property $pin clocks]] > 0)} {
      incr bare_clock_drivers
    }
  }
  if {$bare_clock_drivers > 0} {
    fail "clock drivers without parasitics in $parasitics: $bare_clock_drivers"
  }
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every register clock pin and SRAM clock pin that core_clk reaches. Clock
# gates are on the tree, not at its ends, so they are left out.
set sinks {}
set sram_sinks 0
set register_sinks [dict create core_clk {} cfg_clk {}]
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
  if {$pin_name eq "CLK" && [llength $clocks] == 1 && [dict exists $register_sinks $clocks]} {
    dict lappend register_sinks $clocks $pin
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

# Mean arrival at the registers of each clock, midway between early and
# late, with the derates: the point from which the port budgets count.
set arrival_failed 0
dict for {clock pins} $register_sinks {
  if {[llength $pins] == 0} {
    fail "$clock reaches no register in $def_file"
  }
  set sum 0.0
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
      fail "$clock register pin [get_full_name $pin] has no arrival"
    }
    set sum [expr {$sum + 0.5 * ($late + $early)}]
  }
  set mean [expr {$sum / [llength $pins]}]
  if {[dict exists $arrival_ref $clock $skew_corner]} {
    set ref [dict get $arrival_ref $clock $skew_corner]
    set offset [expr {$mean - $ref}]
    set verdict [expr {abs($offset) <= $arrival_bound ? "within" : "over"}]
    puts [format "clock_skew: %-5s %-6s %-8s mean arrival %7.1f ps over %5d registers, %+5.1f ps from %.1f ps, %s %.0f ps" \
      $skew_corner $mode $clock $mean [llength $pins] $offset $ref $verdict $arrival_bound]
    if {$verdict eq "over"} {
      set arrival_failed 1
    }
  } else {
    puts [format "clock_skew: %-5s %-6s %-8s mean arrival %7.1f ps over %5d registers" \
      $skew_corner $mode $clock $mean [llength $pins]]
  }
}

unset_timing_derate
lassign [arrival_spread $sinks arrival_max_rise] first last skew earliest latest
puts [format "clock_skew: %-5s %-6s %-7s latency %8.1f to %8.1f ps, skew   %6.1f ps" \
  $skew_corner $mode nominal $first $last $skew]
puts "clock_skew: $skew_corner $mode earliest $earliest, latest $latest"

# The SRAM clock pins' nominal arrivals, for the integration notes
foreach pin $sinks {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    puts [format "clock_skew: %-5s %-6s SRAM clock %-46s %7.1f ps" \
      $skew_corner $mode [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

set report [open $work_dir/skew_${skew_corner}_$mode.txt w]
puts $report [format "%-8s %-8s %10s %10s" corner mode skew_ps limit_ps]
puts $report [format "%-8s %-8s %10.1f %10.1f" $skew_corner $mode $skew $skew_limit]
close $report

if {$skew > $skew_limit} {
  fail [format "%s %s: core_clk skew %.1f ps over %.0f ps" $skew_corner $mode $skew $skew_limit]
}
if {$arrival_failed} {
  fail [format "%s %s: a mean clock arrival lies over %.0f ps from its reference" $skew_corner $mode $arrival_bound]
}
puts [format "clock_skew: pass, %s %s core_clk skew %.1f ps within %.0f ps" $skew_corner $mode $skew $skew_limit]

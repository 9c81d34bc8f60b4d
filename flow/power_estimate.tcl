# ============================================================================
# power_estimate.tcl
# Window power estimate of one layout stage
# ============================================================================

source flow/settings.tcl

proc fail {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

foreach name {STAGE ACTIVITY_FILE ESTIMATE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage         $::env(STAGE)
set activity_file $::env(ACTIVITY_FILE)
set estimate_dir  $::env(ESTIMATE_DIR)
set sram_adder_mw 1.5
foreach path [list $results_dir/$stage.odb $activity_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $estimate_dir

# ----------------------------------------------------------------------------
# Typical libraries and the stage
# ----------------------------------------------------------------------------
foreach vt {LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/$lib
  }
}
read_liberty $sram_lib
read_db $results_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The clock tree builder names its nets clknet_*, so a stage with such nets
# has a tree and its clocks are propagated.
set tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Global routes are kept in the database from the global route stage on.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
source $activity_file
report_activity_annotation

report_power -digits 4
report_power -format json -digits 6 > $estimate_dir/$stage.power.json

set handle [open $estimate_dir/$stage.power.json]
set report [read $handle]
close $handle
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
  if {![regexp $pattern $report -> watts]} {
    fail "no $group group in $estimate_dir/$stage.power.json"
  }
  dict set groups $group $watts
}

set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}

proc group_mw {groups name} {
  return [expr {1e3 * [dict get $groups $name]}]
}
set macro_mw [expr {[group_mw $groups Macro] + $sram_adder_mw * $sram_count}]
set total_mw [expr {[group_mw $groups Total] + $sram_adder_mw * $sram_count}]
puts [format "power_estimate: %s clocks %s, parasitics %s, %d SRAMs at %.1f mW added" \
  $stage [expr {$tree_built ? "propagated" : "ideal"}] $parasitics $sram_count $sram_adder_mw]
puts [format "power_estimate: %s total %.3f mW clock %.3f sequential %.3f combinational %.3f macro %.3f" \
  $stage $total_mw [group_mw $groups Clock] [group_mw $groups Sequential] \
  [group_mw $groups Combinational] $macro_mw]

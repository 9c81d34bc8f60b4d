# ============================================================================
# paths.tcl
# Setup and hold of the paths through the fix's changed nets
# ============================================================================

# RESULTS_DIR names the layout, PATHS_CORNER the corner (slow or fast) and
# PATHS_MODE the mode (func or shift). The parasitics are the hand-off's
# open extraction, as sign-off extracts them. Each net that the patch makes
# or changes is timed through: its worst setup and hold path, one line each,
# and the full reports of the worst of them.
source flow/settings.tcl
source scripts/timer_liberty.tcl

set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
foreach lib [timer_liberty [dict get $corner_libs $corner] $results_dir/paths/liberty] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $results_dir/final/$design.def
read_spef $results_dir/views/$design.spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]
set_propagated_clock [all_clocks]

set handle [open $::env(PATHS_NETS) r]
set nets [split [string trim [read $handle]] "\n"]
close $handle

set worst_setup {}
set worst_hold {}
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "paths: FAIL no net $name"
    exit 1
  }
  foreach kind {max min} {
    set ends [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "paths: %-26s %s %s %-5s %-4s no path" $name $corner $mode $kind -]
      continue
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    puts [format "paths: %-26s %-4s %-5s %-4s %8.1f ps  to %s" $name $corner $mode \
        [expr {$kind eq "max" ? "setup" : "hold"}] $slack [get_full_name [[$end vertex] pin]]]
    if {$kind eq "max" && ($worst_setup eq "" || $slack < [lindex $worst_setup 1])} {
      set worst_setup [list $name $slack]
    }
    if {$kind eq "min" && ($worst_hold eq "" || $slack < [lindex $worst_hold 1])} {
      set worst_hold [list $name $slack]
    }
  }
}
foreach {kind worst} [list max $worst_setup min $worst_hold] {
  if {$worst ne ""} {
    puts "paths: worst [expr {$kind eq "max" ? "setup" : "hold"}] [format %.1f [lindex $worst 1]] ps through [lindex $worst 0]"
    report_checks -through [get_nets [lindex $worst 0]] -path_delay $kind -format full_clock_expanded -digits 1
  }
}

# ============================================================================
# eco_paths.tcl
# Read path and idle crossing, before and after the ECO
# ============================================================================

# RESULTS_DIR names the layout (release or ECO), PATHS_CORNER the corner.
source flow/settings.tcl

set corner $::env(PATHS_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $results_dir/final/$design.odb
read_spef $results_dir/final/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set read_flop [get_cells -quiet {u_regs.rdata_q\[2\]*}]
report_checks -path_delay max -through [get_pins -of_objects $read_flop -filter "direction == input"] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins -of_objects $read_flop -filter "name == D"] -digits 1

set idle_flop [get_cells -quiet {u_regs.u_cdc.core_idle_q*}]
if {[llength $idle_flop] > 0} {
  report_checks -path_delay max -to [get_pins -of_objects $idle_flop -filter "name == D"] -digits 1
  report_checks -path_delay max -from $idle_flop -digits 1
  report_checks -path_delay min -to [get_pins -of_objects [get_cells {u_regs.u_cdc.u_idle_sync.*}] -filter "name == D"] -digits 1
}

# ============================================================================
# route.tcl
# Global routing with repair, or detailed routing
# ============================================================================

source flow/settings.tcl

set step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
if {$step eq "global"} {
  load_stage cts propagated
  add_shift_mode

  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  if {$power_recovery > 0} {
    repair_timing -recover_power $power_recovery
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  check_placement -verbose

  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/global_route_setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/global_route_hold_ends.rpt
  save_stage global_route

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
} else {
  load_stage global_route propagated

  detailed_route -output_drc $reports_dir/route_drc.rpt
  check_wiring
  save_stage route
}

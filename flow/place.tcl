# ============================================================================
# place.tcl
# Global placement, or detailed placement with repair
# ============================================================================

source flow/settings.tcl

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
if {$step eq "global"} {
  load_stage scan_swap

  global_placement \
    -timing_driven \
    -routability_driven \
    -virtual_cts \
    -density $place_density \
    -random_seed $place_seed

  # Cells are legalized here, so that the chains are stitched between their
  # final rows and none overhangs the keep-out.
  detailed_placement

  estimate_parasitics -placement
  report_worst_slack -max
  save_stage global_place

# ----------------------------------------------------------------------------
# Detailed placement and repair
# ----------------------------------------------------------------------------
} else {
  load_stage scan_stitch

  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  improve_placement
  check_placement -verbose

  estimate_parasitics -placement
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/place_setup_ends.rpt
  report_checks -path_delay max -fields {fanout} > $reports_dir/place_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

  save_stage place
}

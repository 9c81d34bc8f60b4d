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

  # Each port that switches gets its own buffer, placed with the cells.
  buffer_ports -inputs -outputs

  global_placement \
    -timing_driven \
    -routability_driven \
    -virtual_cts \
    -density $place_density \
    -random_seed $place_seed

  # Spare clusters, where the settings ask for them, are set down before the
  # cells are legalized, and keep their places from then on.
  if {[info exists spare_grid]} {
    source flow/spares.tcl
  }

  # Cells are legalized here, so that the chains are stitched between their
  # final rows and none overhangs the keep-out.
  detailed_placement
  if {[info exists spare_grid]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
      }
    }
  }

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
  report_worst_paths $reports_dir/place_worst_paths.rpt 20

  # Mean place of each unit's registers against the plan
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set report [open $reports_dir/place_units.rpt w]
  puts $report [format "%-10s %7s %7s %7s %s" unit cells x y planned]
  foreach {unit patterns x_range} $unit_plan {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
          break
        }
      }
    }
    if {$count > 0} {
      puts $report [format "%-10s %7d %7.2f %7.2f %s" $unit $count \
        [expr {$sum_x / $count / [$die dx]}] [expr {$sum_y / $count / [$die dy]}] $x_range]
    }
  }
  close $report
  report_checks -path_delay max -fields {fanout} > $reports_dir/place_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt

  save_stage place
}

# ============================================================================
# final.tcl
# Fill, hand-off netlist and parasitics
# ============================================================================

source flow/settings.tcl

set step $::env(FINAL_STEP)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
if {$step eq "fill"} {
  load_stage route propagated

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  save_stage fill

# ----------------------------------------------------------------------------
# Database, netlist and parasitics
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
} elseif {$step eq "outputs"} {
  load_stage fill propagated

  set handoff_dir $results_dir/final
  file mkdir $handoff_dir $results_dir/views
  save_stage final
  write_db      $handoff_dir/$design.odb
  write_def     $handoff_dir/$design.def
  write_verilog $handoff_dir/$design.v
  write_sdc     $handoff_dir/$design.sdc
  file copy -force $results_dir/scan_chains.tsv $handoff_dir/scan_chains.tsv

  # The kit has one set of extraction rules, so both corners' files hold
  # the same parasitics.
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner {slow fast} {
    write_spef $handoff_dir/${design}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/${design}_$corner.spef
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_clock_skew
  report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/final_setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/final_hold_ends.rpt
  report_worst_paths $reports_dir/final_worst_paths.rpt 20
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt

} else {
  error "final.tcl: unknown FINAL_STEP $step"
}

# ============================================================================
# views.tcl
# Abstract, timing views and resolved constraints for hand-off
# ============================================================================

source flow/settings.tcl

set step      $::env(VIEW_STEP)
set final_dir $results_dir/final
set views_dir $results_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is closed over the whole outline, keep-out included.
# The keep-out is opened again on the written file.
if {$step eq "abstract"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}_bloated.lef

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner alone is loaded, because with both the fast view takes the
# slow clock-to-output. The constraints are read without the driving cells,
# which would count the clock port's driver into every arc. Each corner
# writes its own copy of them, so that parallel sessions share no file.
} elseif {$step eq "timing"} {
  set corner $::env(VIEW_CORNER)
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_db $final_dir/$design.odb

  set view_sdc $views_dir/view_$corner.sdc
  set source [open $sdc_file]
  set target [open $view_sdc.part w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
  file rename -force $view_sdc.part $view_sdc

  # The parasitics go in ahead of the constraints, whose clock arrivals need
  # them, and again after, because a reduced net keeps the load it was
  # reduced with.
  set spef $views_dir/$design.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib.part
  file rename -force $views_dir/${design}_$corner.lib.part $views_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The open extraction that sign-off runs, on the DEF, with the kit's via
# resistances in ohms set on the cut layers (V9 as V8). The kit has one set of
# rules, so one file serves both corners.
} elseif {$step eq "parasitics"} {
  set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  load_lefs
  read_def $final_dir/$design.def
  set tech [[ord::get_db] getTech]
  foreach {layer resistance} $cut_resistances {
    [$tech findLayer $layer] setResistance $resistance
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/$design.spef.part
  file rename -force $views_dir/$design.spef.part $views_dir/$design.spef

# ----------------------------------------------------------------------------
# Constraints of one mode at one corner
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# and that register differs by corner, so each corner gets its own file. The
# session is sign-off's: the open timer on the DEF, the clock gate's Liberty
# mended, and the parasitics read ahead of the constraints.
} elseif {$step eq "constraints"} {
  set corner $::env(VIEW_CORNER)
  set mode   $::env(VIEW_MODE)
  set mode_sdc [dict get [dict create func $sdc_file shift $shift_sdc_file] $mode]

  source scripts/timer_liberty.tcl
  load_lefs
  foreach lib [timer_liberty [dict get $corner_libs $corner] $views_dir/liberty] {
    read_liberty $lib
  }
  read_def $final_dir/$design.def
  read_spef $views_dir/$design.spef

  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]

  set written $views_dir/${design}_${mode}_$corner.sdc
  write_sdc -no_timestamp -digits 3 $written.part
  file rename -force $written.part $written

} else {
  error "views.tcl: unknown VIEW_STEP $step"
}

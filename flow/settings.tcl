# ============================================================================
# settings.tcl
# Layout settings of avs3_itx by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design        avs3_itx
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set results_dir   $::env(RESULTS_DIR)
set reports_dir   $results_dir/reports
file mkdir $reports_dir

set thread_count  8
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
}
set_thread_count $thread_count

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master   fakeram_256x64
set sram_lef      $platform_dir/lef/$sram_master.lef
set sram_lib      $platform_dir/lib/NLDM/$sram_master.lib
set rcx_rules     $platform_dir/rcx_patterns.rules
set layer_map     $platform_dir/KLayout/asap7.lyt

# Liberty by corner, LVT and SLVT as in synthesis
set lib_dir       $platform_dir/lib/NLDM
set corner_libs   [dict create]
foreach {corner tag} {slow SS fast FF} {
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $sram_lib
  dict set corner_libs $corner $libs
}

set sdc_file       $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)

# Cells that no repair may add: the kit's weak sizes, DFFHQx4 (no scan twin)
# and the scan and gate cells, which only the netlist and scan scripts place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270
set core_margin        1.080
set aspect_ratio       1.3
set target_utilization 0.54
set keepout_fraction   0.20

# Rows 356 to 358 (y 97.2 to 98.01 um) have their top rails above the ends
# of the short M9 straps east of x 138.4 um, so those rails are fed only from
# the full strap at x 127.98 um. East of half a strap pitch beyond it they
# take no cells: the mended netlist put row engine flops there and read a VDD
# drop of 2.64% (release 1.0) and 3.65% (release 1.1) at (159 to 161, 97.5).
set keepout_rail_block {133.380 97.200}

# Outline frozen at RTL freeze: 173.016 x 133.110 um, sized for 54% by the
# rule in the floorplan script. Later netlists keep it. The frozen cell
# area is that netlist's standard cells with scan flops counted.
set frozen_core_sites  3164
set frozen_core_rows   485
set frozen_cell_area   8663.1

# SRAM cluster, fractions of the die width and height
set sram_window_x      {0.31 0.62}
set sram_bottom_y      0.08
set sram_channel       15.0
set sram_stack_gap     2.016
set sram_halo          1.0
set sram_track_step    2.16
# Depth banks to a transpose SRAM: 1, or 2 for a store of two macros
set sram_banks         1

# Pin edges, fractions of the south edge
set pin_layer_hor      M4
set pin_layer_ver      M5
set south_register     {0.28 0.50}
set south_clock        {0.50 0.56}
set south_test         {0.60 0.85}

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set channel_row_limit  14.0

# Planned place of each unit, as fractions of the die width. Synthesis names
# only the registers after their unit, and the placer closes a region to all
# cells outside it, so the plan is held by pins and macros and reported after
# placement instead of fenced.
set unit_plan {
  input     {u_in.* u_strip_buf.*}  {0.00 0.18}
  column    {u_sec.* u_col_eng.*}   {0.14 0.31}
  transpose {u_tbuf.*}              {0.31 0.62}
  row       {u_row_eng.*}           {0.62 0.92}
  output    {u_out.*}               {0.80 1.00}
  register  {u_regs.*}              {0.28 0.66}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set m8_strap_width     0.576
set m8_strap_pitch     2.304
set m8_strap_offset    0.768
set m9_strap_width     1.2
set m9_strap_pitch     10.8
set m9_strap_offset    2.7
set stack_cut_pitch    0.114
set sram_split_pitch   0.128
set sram_split_layers  {M7}
set sram_v5_step       0
set stack_columns      2

# M8 and M9 carry no resistance in the kit's estimates; these are the
# extraction rules' values.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_core_chains   15
set scan_cfg_chain     15
set scan_balance       0.05
set scan_enable_port   scan_en
set scan_exclude       {*reset_sync* *rst_sync*}
set scan_tree_buffer   BUFx4_ASAP7_75t_L
set scan_input_buffer  BUFx2_ASAP7_75t_L
set scan_tree_fanout   24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.62
set place_seed         1
set setup_margin       0.0

# The block must leave 6 ps of hold at sign-off for timing inside the SoC's
# own top. Sign-off read up to 3.4 ps less than the repair after routing, on
# an input port's path at FF, so the repair keeps 12 ps.
set hold_margin        12.0

# Share of the paths with slack that are resized for power after the repair
# on global routes; 0 resizes none.
set power_recovery     0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_buffers        {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer    BUFx12_ASAP7_75t_L
set cts_max_skew       40.0
set cts_cluster_diameter {}
set cts_cluster_size   {}
set cts_max_slew       {}
set cts_own_trees      {}
set sram_clock_buffer  BUFx4_ASAP7_75t_L
# 1 where a bank gate of the netlist drives each macro's clock pin
set sram_clock_gates   0
set clock_wire_layer   M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set signal_layer_top   M7
set power_layers       {M8 M9}
set route_adjustment   {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A file of the layout tool's own commands, read after each stage's design
# is loaded; empty for none.
set layout_hook        {}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
proc load_libraries {} {
  global corner_libs
  define_corners slow fast
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_lefs {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

proc set_wire_values {} {
  global platform_dir rcx_rules m8_resistance m9_resistance clock_wire_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1.4e-01
  set_wire_rc -clock -layer $clock_wire_layer
  set_extraction_rules_file $rcx_rules
}

# Stages behind the clock tree read the constraints with the tree built, so
# that port budgets count from its mean arrival.
proc load_stage {stage {clocks ideal}} {
  global results_dir sdc_file dont_use_cells signal_layers clock_layers layout_hook
  load_libraries
  read_db $results_dir/$stage.odb
  set_mode func
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$layout_hook ne ""} {
    source $layout_hook
  }
}

# Hold is repaired in shift mode too, where each scan flop's input comes
# straight from its neighbour.
proc add_shift_mode {} {
  global shift_sdc_file corner_libs
  set_mode shift
  read_sdc $shift_sdc_file
  define_scene shift_slow -mode shift -liberty [dict get $corner_libs slow]
  define_scene shift_fast -mode shift -liberty [dict get $corner_libs fast]
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst setup paths with their logic depth, the cells passed after the
# launching pin.
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%-9s %-5s %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set depth -1
    foreach point [get_property $path_end points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr depth
      }
    }
    puts $handle [format "%-9.1f %-5d %-60s %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $handle
}

proc save_stage {stage} {
  global results_dir
  write_db  $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade's own settings (make GRADE=...) follow the release's.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

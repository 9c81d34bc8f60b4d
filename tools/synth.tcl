# ============================================================================
# synth.tcl
# gatesyn script for avs3_itx at the slow corner
# ============================================================================

# gatesyn tools/synth.tcl OUT_DIR LANES flat|units RTL_FILES..
lassign $argv out_dir lanes hierarchy
set rtl_files [lrange $argv 3 end]
set top avs3_itx
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT and SLVT at SS. The first file sets the units (ps, fF), and the SRAM
# view comes last. SYNTH_SRAM names another of the kit's SRAM macros.
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeram_256x64
if {[info exists ::env(SYNTH_SRAM)] && $::env(SYNTH_SRAM) ne ""} {
  set sram_master $::env(SYNTH_SRAM)
}
set lib_dir  $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$sram_master.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops are DFFHQNx* only, because each has the SDFH scan twin that the scan
# step swaps in. DFFASRHQNx1 stays free for the reset synchronizers, which
# are the only flops outside the chains. Scan flops, latches and the weak
# xp cells are left to later steps or barred as in the platform.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*_ASAP7_75t_*
  DHL*_ASAP7_75t_*
  DLL*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICGx*DC_ASAP7_75t_*
  *x1p*_ASAP7*
  *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top -parameter LANES=$lanes {*}$rtl_files

if {$hierarchy eq "units"} {
  set_keep_hierarchy -all
}

# Registers keep their names and stay even where constant or equal, so that
# sign-off's register-by-register check against the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of registers become ICG gates. The clock gates that the RTL
# instantiates stay as placed.
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/hints

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
# SLVT is held to 32% of the standard cells.
set slvt_limit 0.32
set cell_count 0
set slvt_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} continue
  incr cell_count
  if {[string match *_SL $master]} { incr slvt_count }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                          > $out_dir/results.txt
report_cell_usage                       > $out_dir/cells.txt
report_design_area                      > $out_dir/area.txt
report_estimate -path_count 4           > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10            > $out_dir/paths.txt
report_check_types                      > $out_dir/electrical.txt
report_self_check                       > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints

set vt_report [open $out_dir/vt.txt w]
puts $vt_report [format "cells      %d" $cell_count]
puts $vt_report [format "slvt       %d" $slvt_count]
puts $vt_report [format "slvt_share %.4f" $slvt_share]
puts $vt_report [format "limit      %.2f" $slvt_limit]
close $vt_report

# A netlist over the limit is not written, so make cannot take it as built.
if {$slvt_share > $slvt_limit} {
  puts stderr [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  exit 1
}

write_netlist $out_dir/$top.v

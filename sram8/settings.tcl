# ============================================================================
# settings.tcl
# Layout settings of release 1.6, over those of the release
# ============================================================================

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Each transpose SRAM is two 128x64 depth banks, eight macros in all. The
# macro's timing view takes the 256x64's place in every corner's libraries.
set sram_old_lib  $sram_lib
set sram_master   fakeram7_128x64
set sram_lef      $platform_dir/lef/$sram_master.lef
set sram_lib      $platform_dir/lib/NLDM/$sram_master.lib
set sram_banks    2
dict for {corner libs} $corner_libs {
  dict set corner_libs $corner [lreplace $libs [lsearch -exact $libs $sram_old_lib] [lsearch -exact $libs $sram_old_lib] $sram_lib]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The cluster's width is two macros (16.72 um), the channel and a halo on
# each side, and the window and the regions beside it follow from the
# channel width and the cluster's centre. The M9 straps (release 1.1's,
# 10.8 um apart for each net) feed the channel's rails only where they
# cross the channel. About release 1.1's centre, 0.465 of the die width, a
# 20 um channel has one VSS strap, at x 79.38 um, and its rails run 8 to
# 10 um past it to their ends at the macros' halos; on the first layout the
# root clock buffer sat at the west end and the VSS drop reached 2.29%. At
# 0.4445 the channel's rails run from x 67.9 to 85.9 um and take the VSS
# straps at 68.58 and 79.38 um and the VDD straps at 73.98 and 84.78 um, so
# no rail end lies more than 6.5 um from a strap of its net, as in release
# 1.1's 15 um channel.
set sram_channel       20.0
set sram_cluster_centre 0.4445
# The keep-out is release 1.1's, as the slot's frozen outline holds it; it
# is given here so that a layout taking release 1.1's pins from its
# abstract (make ci) can map the east edge below it.
set keepout_size       {34.614 34.830}
set sram_cluster_width [expr {2 * 16.72 + $sram_channel + 2 * $sram_halo}]
set sram_window_x      [list [expr {$sram_cluster_centre - $sram_cluster_width / 2.0 / 173.016}] \
                             [expr {$sram_cluster_centre + $sram_cluster_width / 2.0 / 173.016}]]
set unit_plan [list \
  input     {u_in.* u_strip_buf.*}  {0.00 0.18} \
  column    {u_sec.* u_col_eng.*}   [list 0.14 [lindex $sram_window_x 0]] \
  transpose {u_tbuf.*}              $sram_window_x \
  row       {u_row_eng.*}           [list [lindex $sram_window_x 1] 0.92] \
  output    {u_out.*}               {0.80 1.00} \
  register  {u_regs.*}              {0.28 0.66}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Each macro's M4 supply pins are joined from M8 with a V5 cut every
# 0.512 um, as in the 1.125 GHz grade.
set sram_v5_step       0.512

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The bank gates of the netlist drive the macros' clock pins; each is fed
# from the net above the register leaf nearest to its pin and set beside
# the pin, in place of release 1.1's SRAM clock buffer.
set sram_clock_gates   1
# Each gate joins the net above a leaf buffer of core_clk within 100 um of
# its pin, the one whose input arrival with the gate's own delay (taken as
# 65 ps at SS) comes nearest the registers' mean arrival, a micron of
# distance counting as 0.5 ps.
set sram_gate_reach    100.0
set sram_gate_delay    65.0
set sram_gate_um_ps    0.5

# ----------------------------------------------------------------------------
# Rows below the keep-out
# ----------------------------------------------------------------------------
# As in the 1.125 GHz grade, rows 356 to 358 (y 97.2 to 98.01 um) have their
# top rails above the ends of the short M9 straps east of x 138.4 um, so
# those rails are fed only from the full strap at x 127.98 um; on the layout
# with the centred channel the VDD drop there reached 2.31%. East of half a
# strap pitch beyond that strap they take no cells.
set keepout_rail_block {133.380 97.200}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# With the cluster 3.45 um further west the west region's paths from the
# input stage into the secondary transform grew, and sign-off read 3.4 ps
# of setup slack. The repairs aim 10 ps beyond the target.
set setup_margin       10.0

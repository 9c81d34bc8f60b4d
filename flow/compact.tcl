# ============================================================================
# compact.tcl
# Layout settings of the compact derivative, over the release's
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The compact slot: 2,906 sites by 445 rows inside the release's core
# margin, 159.084 x 122.310 um. The keep-out keeps release 1.1's size,
# because it holds the same monitor.
set frozen_core_sites  2906
set frozen_core_rows   445
set keepout_size       {34.614 34.830}

# Release 1.1's final layout holds 3,637 um2 of cells west of the SRAM
# cluster and 3,552 um2 east of it, the rest in the channel and above and
# below the macros.
set sram_west_share    0.506

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The grade's V5 cuts on the SRAM joins. The full M9 strap nearest the
# keep-out stands at x 122.58 um; the rows between the ends of the short
# straps and the keep-out take no cells from half a pitch east of it.
set sram_v5_step       0.512
set keepout_rail_block {127.980 86.400}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The mean density over the free area is about 61% at the floorplan.
set place_density      0.68

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster per grid field of about 20 x 20 um over the core, set down in
# two rows of about 4 um. A field whose centre falls on the keep-out gets
# none, and one on a macro moves its cluster below or above the macros
# within the field, or has none.
set spare_grid         {8 6}
set spare_width        4.0
set spare_cells {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
}
set spare_flop         SDFHx1_ASAP7_75t_L
set spare_tie          TIELOx1_ASAP7_75t_L

# Clock gates that the stall alone holds; each spare flop hangs on the
# nearest one's gated clock.
set spare_clock_gates {
  u_in.u_cg.u_icg
  u_strip_buf.u_cg.u_icg
  u_sec.u_cg.u_icg
  u_col_eng.u_cg.u_icg
  u_tbuf.u_cg.u_icg
  u_row_eng.u_cg.u_icg
  u_out.u_cg.u_icg
}

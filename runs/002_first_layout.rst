..
   ==========================================================================
   002_first_layout.rst
   First placement and routing of the full design
   ==========================================================================

======================================
Run 002: First Placement and Routing
======================================

The 24-lane netlist (51,476 cells) was taken through the flow from the
floorplan to the routed layout on 8 threads. The floorplan script sized the
die for 54% starting utilization at 1.3:1, which gave 173.016 x 133.110 um.
The SRAM cluster lies between 0.319 and 0.611 of the width, with the west bank
mirrored so that both banks' pins face the 15 um channel.

.. table:: Figures by stage (slow corner for setup, fast for hold)

   ============== ========== ======= ========== ============= ========
   Stage          Setup WNS  TNS     Hold WNS   Overflow      DRC
   ============== ========== ======= ========== ============= ========
   Placement      +50.6 ps   0       -10.6 ps   --            --
   Clock tree     +22.6 ps   0       +5.1 ps    --            --
   Global route   +24.7 ps   0       +7.1 ps    0             --
   Routed, final  +24.9 ps   0       +5.3 ps    0             0
   ============== ========== ======= ========== ============= ========

The worst placed paths lie inside the engines and the secondary transform,
at logic depths of 20 to 26::

   50.6  20  u_row_eng.u_kgen.phase_q[8]  ->  u_row_eng.l_mag_q[7]
   54.8  26  u_col_eng.a_mag_q[33]        ->  u_col_eng.p_prod_q[483]
   55.8  24  u_sec.v_col_q[1]             ->  u_sec.v_sum_q[42]

The first floorplan fenced each unit into its region of the plan. The placer
closes a region to all other cells, and only the registers carry their unit's
name after flat synthesis, so the fenced run stopped at 113% utilization in
the top-level region. The unit plan is now held by the pin edges and the SRAM
cluster alone, and ``reports/place_units.rpt`` gives each unit's register
centroid. The density of the placed cells by tile of the die, from
``scripts/density_map.tcl`` on the placed DEF of the frozen outline, is shown
below, north row first. A tile's density is its cells' area over its area
free of SRAMs and keep-out, and ``--`` marks the keep-out::

   density: 8 x 6 tiles of 21.6 x 22.2 um, percent of free area
   density:    9.8   46.3   57.9   51.9   58.7   24.4    1.2     --
   density:   53.8   58.1   58.1   57.8   53.6   42.2   45.9   21.7
   density:   58.5   61.1   21.2   49.9   16.4   59.3   52.3   55.6
   density:   54.0   62.0   34.4   52.0   14.2   59.6   56.4   50.4
   density:   56.1   59.3   35.3   57.3   21.2   53.2   56.2   49.0
   density:   18.7   46.6   51.2   52.1   17.4   45.3   44.2   25.5

The column engine lies at 0.35 of the width against 0.14 to 0.31 in
the plan, drawn east by the west bank's pins. This is the density record of
finding R7: the west tiles, which hold the input stage and the strip buffers,
reach 62% against 85% in the plan as first written.

The clock tree added about 5,700 hold buffers, most of them for the shift
mode. The core clock latency is 247 to 272 ps. Hanging each SRAM clock pin
directly on a register leaf put 26 register clock pins over the 60 ps slew
limit at the typical corner, so each SRAM now has its own buffer beside its
clock pin.

The placed layout of the frozen outline is drawn in ``place.png`` beside this
record (``make runs/place.png``).

..
   ==========================================================================
   011_compact.rst
   Release 1.3: the compact derivative in the smaller slot
   ==========================================================================

=============================================
Run 011: the compact derivative (release 1.3)
=============================================

1 Change
========

The compact derivative, level ``avs3_itx_compact``, is release 1.1's netlist
laid out again in a slot 15.5% smaller, with spare cells for later
metal-only fixes. RTL, benches, test data and the period of 941 ps are
release 1.1's, and the design description is ``eco/design.json``. ``make
COMPACT=1`` builds it in ``build/avs3_itx_compact`` with the settings of
``flow/compact.tcl`` over the release's, from the netlist that ``make
synth-eco`` synthesizes from the patched RTL at 941 ps (51,406 cells,
12.15% SLVT), and ``make eq-synth-eco`` proved it equal to release 1.1's
RTL in 57 s. Sign-off's ``equiv`` proved the final netlist, spares included, equal
to it, and ``make COMPACT=1 eq-ci`` proved the placed netlist equal to the
RTL in 54 s. The final DEFs of releases 1.0, 1.1 and 1.2 came out byte for
byte those of runs 008, 009 and 010 after the changes to the shared
scripts.

The first routed layout met every target, so no further attempt was
routed. Two placements were made. The first set its spare clusters by the
field centre alone, which put one cluster across the west bank's halo
corner; the second moves such a cluster clear of the halo, and is the
release.

2 Slot and Utilization
======================

The floorplan script's figures for the derivative:

.. code-block:: text

   floorplan: cell area             8668.9 um2 (scan flops counted)
   floorplan: SRAM area             2809.0 um2
   floorplan: die                  159.084 x 122.310 um, aspect 1.3007
   floorplan: core                 156.924 x 120.150 um, 445 rows of 2906 sites
   floorplan: keep-out              34.614 x 34.830 um at (124.470, 87.480)
   floorplan: core less keep-out   17722.6 um2
   floorplan: utilization            64.76 %

The die covers 19,457.6 um2 against release 1.1's 23,030.2 um2 (15.5%
less). The core less the keep-out falls from 21,241.8 to 17,722.6 um2
(16.6%), and the rows left for cells, without the macros, their halos and
the keep-out, from 17,914 to 14,395 um2 (19.6%). Starting utilization is
64.8% against 54.0%.

3 Floorplan and Density
=======================

The cluster stands where the free area west of its halo takes 0.506 of the
free area west and east of it, the share that release 1.1's final layout
holds in cells west of its cluster (3,637 of 7,189 um2). That puts the west
bank at x = 51.192 um (release 1.1: 56.214 um), the channel from 67.912 to
82.912 um and the east bank's edge at 99.632 um:

.. code-block:: text

   floorplan: SRAM cluster west edge at 51.192 um for a west share of 0.506
   floorplan: u_tbuf.g_sram\[0\].u_sram.u_mem          MY at (51.192, 10.800)
   floorplan: u_tbuf.g_sram\[2\].u_sram.u_mem          R0 at (82.912, 10.800)
   floorplan: SRAM cluster 0.316 to 0.633 of the width

The plan expected the cluster 6 to 10 um east of the release's width
fraction, because it counted all of the west units' cells west of the
cluster. Release 1.1's layout places 21.5% of the cells in the cluster's
column (channel 8.0%, above the macros 11.2%, below 2.3%), so the balance
puts the cluster only 1.4 um east of the fraction.

``make density-map`` gives the density of each tile over its free area and
of each region over its rows (west of the cluster's halo, the cluster's
column, east of it). Both placements read the same at scan stitching:

.. table:: Density by region, percent of the rows' free area

   ========================= ========= ========= =========
   Layout                    West      Column    East
   ========================= ========= ========= =========
   release 1.1, final        51.9      60.5      47.6
   placement 1, stitched     63.1      64.8      61.0
   placement 2, stitched     63.1      64.7      61.0
   placement 2, detailed     63.4      64.9      61.2
   placement 2, final        65.9      67.8      62.2
   ========================= ========= ========= =========

The tile map of placement 2 at scan stitching (8 x 6 tiles of 19.9 x 20.4
um, north row first; ``--`` is the keep-out):

.. code-block:: text

   density:   40.0   64.2   61.5   63.9   65.1   51.1    2.0     --
   density:   63.2   65.5   59.4   61.4   52.2   56.7   58.3   29.9
   density:   61.8   65.8   46.8   60.9   42.2   62.0   67.4   60.2
   density:   62.9   65.1   54.9   56.6   27.4   61.5   62.5   60.5
   density:   59.3   66.3   55.5   63.3   46.3   61.1   60.6   62.2
   density:   48.3   62.2   57.5   58.0   29.9   59.6   59.4   51.8

The low tiles of the fifth column lie over the east bank, whose tiles keep
only the channel's east edge, and the top row's seventh tile keeps only the
5 um strip west of the keep-out, which the placer left almost empty. Placement
1's map at scan stitching differs from this one in one tile, by 0.1 point.

4 Global Route and Timing
=========================

.. table:: Placements, global route and routing

   =========== ============ ============ ============= ========== ==========
   Placement   Overflow,    Setup at     Hold at       Routed     Sign-off
               final        global route global route  DRC        setup/hold
   =========== ============ ============ ============= ========== ==========
   1           0            +13.8 ps     +10.0 ps      not routed --
   2           0            +22.5 ps     +10.0 ps      0          +19.2 ps /
                                                                  +9.4 ps
   =========== ============ ============ ============= ========== ==========

Release 1.1's layout ended global routing with an overflow of 1; both
placements ended with none, after two extra rounds of the router (1,045
tracks of overflow on the first routes, 83 after the first pass, 6 after
the first extra round). The detailed router left no violation, and its
timer read +10.5 ps of setup and +9.7 ps of hold before sign-off's
extraction.

Sign-off's timing of the routed layout (func; shift meets by 2.6 ns):

.. table:: Sign-off timing, placement 2

   ======== =============== ===============
   Corner   Setup           Hold
   ======== =============== ===============
   SS       +19.2 ps        +28.4 ps
   TT       +180.3 ps       +16.0 ps
   FF       +248.1 ps       +9.4 ps
   ======== =============== ===============

5 Path Classes and Known Risks
==============================

``make COMPACT=1 class-report`` on sign-off's layout and SS parasitics,
against release 1.1's at the same period (run 010, section 4):

.. table:: Worst setup slack by class, SS, 941 ps (depth in brackets)

   ================================ ============= =============
   Class                            Release 1.1   Derivative
   ================================ ============= =============
   ``res_ready`` to the registers   +57.9 (10)    +53.2 (10)
   other inputs                     +101.6 (8)    +105.8 (7)
   outputs                          +136.1 (8)    +208.7 (5)
   row engine kernel entries        +27.7 (23)    +30.9 (21)
   row engine products              +34.9 (25)    +19.2 (24)
   row engine, other                +36.8 (20)    +32.5 (22)
   column engine kernel entries     +39.6 (23)    +53.3 (25)
   column engine products           +36.4 (24)    +46.7 (28)
   column engine, other             +48.6 (22)    +72.0 (22)
   secondary transform sums         +36.7 (25)    +35.8 (23)
   SRAM inputs                      +32.2 (20)    +84.6 (19)
   SRAM read                        +510.9 (2)    +491.2 (2)
   stall tree                       +301.1 (10)   +331.0 (14)
   lane broadcasts (enables)        +520.2 (3)    +535.1 (3)
   other core_clk paths             +48.7 (25)    +61.8 (17)
   ================================ ============= =============

The worst path of the layout is a row-engine product, from ``l_mag_q`` to
``p_prod_q``, 24 cells deep, 15.7 ps below release 1.1's products. The column engine
and the SRAM inputs gained 10 to 52 ps; the cause of each change was not
traced path by path.

``make COMPACT=1 risk-report`` for the known risks (run 007's classes):

.. code-block:: text

   SS stall: worst setup slack 244.5 ps, above 3% of the period
   SS broadcast: worst setup slack 19.2 ps, below 3% of the period
   SS SRAM read: worst setup slack 491.2 ps, above 3% of the period
   SS SRAM inputs: worst setup slack 84.6 ps, above 3% of the period
   FF stall: worst hold slack 39.0 ps, above 3% of the period
   FF broadcast: worst hold slack 18.7 ps, below 3% of the period
   FF SRAM read: worst hold slack 189.7 ps, above 3% of the period
   FF SRAM inputs: worst hold slack 19.9 ps, below 3% of the period

Against release 1.1 (run 007: stall +234.3 / +30.1 ps, broadcasts +27.7 /
+24.8 ps, SRAM read +510.9 / +194.3 ps, SRAM inputs +32.2 / +7.1 ps), the
SRAM inputs' hold, release 1.1's least, rose from 7.1 to 19.9 ps, and the
broadcasts, already inside the band of 3% of the period (28.2 ps), fell by
6 to 8 ps.

6 Power Grid and Static Drop
============================

The M9 straps keep release 1.1's pitch of 10.8 um a net from 2.7 um east of
the core's west edge: 29 straps at x = 3.78 to 154.98 um, 5.4 um apart and
1.2 um wide. The 23 up to x = 122.58 um run the core's height, and the six
east of the keep-out's west edge stop at y = 86.48 um, 1 um short of it. The
M8 straps over the SRAMs and the stacks are release 1.1's. Each SRAM join
has the grade's V5 cut every 0.512 um (4,320 cuts). The four rows from
y = 86.40 um up to the keep-out take no cells east of x = 127.98 um, half a
strap pitch beyond the last full strap, because their top rails reach no M9
strap there (five placement blockages).

The static drop per rail (``scripts/ir_table.py`` on sign-off's voltage
files; estimates on the typical-only SRAM model):

.. table:: Static drop per rail

   ========================== ====================== ======================
   Figure                     Release 1.1            Derivative
   ========================== ====================== ======================
   worst at an SRAM, VDD      11.07 mV (1.58%)       1.59 mV (0.23%)
   worst at an SRAM, VSS      11.36 mV (1.62%)       1.60 mV (0.23%)
   worst cell, VDD            11.12 mV (1.59%)       8.34 mV (1.19%)
   worst cell, VSS            9.17 mV (1.31%)        8.56 mV (1.22%)
   left to the top, worse     2.64 mV                5.44 mV (VSS)
   ========================== ====================== ======================

The worst cells stand in the channel (a clock buffer of SRAM 3 at (81.2,
52.6) on VDD) and just east of the east bank (a filler at (102.2, 56.7) on
VSS).

7 Spare Cells
=============

``flow/spares.tcl`` sets down 41 clusters of 15 cells after global
placement, before the legalizer, and fixes their places. The mix, grid and
naming are in the block specification, section 12.3. ``make COMPACT=1
check-spares`` on the final layout:

.. code-block:: text

   spares: region     clusters   tie  flop   inv   buf nand2  nor2  and2   or2 aoi21 oai21  xor2
   spares: input            6     6     6    12    12    12    12     6     6     6     6     6
   spares: column          13    13    13    26    26    26    26    13    13    13    13    13
   spares: transpose        5     5     5    10    10    10    10     5     5     5     5     5
   spares: row              8     8     8    16    16    16    16     8     8     8     8     8
   spares: output           8     8     8    16    16    16    16     8     8     8     8     8
   spares: register         1     1     1     2     2     2     2     1     1     1     1     1
   spares: pass, 615 spares in 41 clusters as compact/spares.tsv lists them, 0 used

The 615 cells (65.8 um2) are 1.1% of the 56,517 cells of the final layout.
The spare flops hang on the gates of ``u_col_eng`` (12), ``u_row_eng``
(10), ``u_strip_buf`` (6), ``u_tbuf`` (4), ``u_sec``, ``u_in`` and
``u_out`` (3 each). ``make COMPACT=1 check-spares-fault`` connects the first
spare inverter's output to a NAND input of its cluster in a copy of the
layout, and passes only because the check fails on it:

.. code-block:: text

   spares: FAIL spare_c0r0_inv_0 Y=spare_c0r0_nand2_0/A, inventory Y=open
   spares: FAIL spare_c0r0_nand2_0 A=from spare_c0r0_inv_0/Y, inventory A=tie
   spares: FAIL spare_c0r0_tie L=fanout 24, inventory L=fanout 25
   spares: fault on spare_c0r0_inv_0 caught

All 11,076 scan flops, the 41 spare flops among them, are on a chain, the
core chains hold 721 or 722 flops, and the scan shift simulation shifted all
16 chains without error. Sign-off's ``constrained``, ``clocks`` and
``equiv`` passed with the spares in place.

8 Clock Tree, Hold, Power and Vt
================================

The tree is the derivative's own, built with the release's settings.

.. table:: Clock figures, func (sign-off and ``make COMPACT=1 check-skew``)

   ================================ ==================== ====================
   Figure                           Release 1.1          Derivative
   ================================ ==================== ====================
   mean ``core_clk`` arrival, SS    237.5 ps             239.5 ps
   mean ``core_clk`` arrival, FF    140.1 ps             139.7 ps
   mean ``cfg_clk`` arrival, SS     90.4 ps              94.4 ps
   mean ``cfg_clk`` arrival, FF     52.4 ps              53.9 ps
   ``core_clk`` skew, project check 40.6 ps SS           61.6 ps SS, 28.8 FF
   skew, sign-off figure            --                   33.6 ps
   hold buffers (``hold*``)         1,389                1,373
   ================================ ==================== ====================

The project's check now reads the hand-off's open extraction, and its mean
arrivals equal sign-off's to 0.1 ps on this layout. On release 1.1's layout
the router's own extraction had read them 2.9 ps (``cfg_clk``) and 0.9 ps
(``core_clk``) early: its net from the ``cfg_clk`` port to the root buffer
had 2.16 fF against sign-off's 2.78 fF, and the ``core_clk`` tree's nets
about 2% less resistance. With the open extraction release 1.1's skew reads
40.6 ps at SS (38.3 ps before).

.. table:: Power (sign-off, typical corner, mW, estimates)

   =================== =============== ===============
   Part                Release 1.1     Derivative
   =================== =============== ===============
   internal            24.53           24.58
   switching           9.00            9.15
   leakage             0.63            0.64
   clock               3.50            3.48
   sequential          8.41            8.46
   combinational       10.28           10.46
   macro               17.97           17.97
   total               40.16           40.37
   =================== =============== ===============

SLVT is 12.15% of the synthesized netlist and 10.19% of the final layout's
56,517 cells (``scripts/vt_mix``), against 9.97% of 55,984 in release 1.1.
The layout has 9,237.2 um2 of cells and 300,143 um of signal wire.

9 Sign-off
==========

``make COMPACT=1 signoff-level SIGNOFF_FLAGS=--record`` on the working
build (commit 8a24ab0) passed every project check and gave::

   SIGNOFF PASS avs3_itx_compact: 31 passed; not applicable: antenna, levels, record
   figures: ... die_area_um2=19458 ... power_mw=40.371 period_ns=0.941 setup_slack_ns=0.019202 hold_slack_ns=0.009417

and wrote its 17 rows of ``runs/signoff.csv``. Sign-off's ``frozen`` check
held ports and pin order to release 1.1's final DEF (2 of 2 items), and its
``goals`` held power, hold, the bench figures and the die area (12 of 12).

From a fresh clone of commit c2a114f with an empty build folder and an
empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release`` ran for 162 minutes
on 8 threads and gave::

   SIGNOFF PASS avs3_itx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS avs3_itx_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS avs3_itx_1125: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS avs3_itx_compact: 32 passed; not applicable: antenna, levels

with ``own-checks: pass`` on each of the four layouts. The final DEFs of
releases 1.0, 1.1 and 1.2 equal those of runs 008, 009 and 010 byte for
byte, and the derivative's equals that of the working build.

10 Open and Weak Points
=======================

* Power and the static drop rest on the typical-only SRAM model and are
  estimates.
* DRC is sampled by the sign-off command, as in every run; the die was not
  checked whole.
* The broadcasts' setup and hold and the row engine's products sit below 3%
  of the period at 19 ps; the row region east of the cluster is the densest
  logic of the slot after the cluster's column.
* The project's skew check reads 61.6 ps at SS without derates, against
  40.6 ps for release 1.1 on the same extraction (limit 80 ps); the tree
  was not tuned for the derivative.
* The spare check compares each spare's direct neighbours and traces the
  scan and clock pins through buffers; a fix that adds a buffer on a spare
  flop's scan path is not flagged, and a spare listed as used is exempt from
  every rule.
* The cluster sites are judged by a 4 um footprint; the legalizer's final
  places were not held to it, and the region of a cluster is judged by the
  mean place of its cells.
* The plan's estimate of the cluster position (6 to 10 um further east) was
  not tried; the balance of release 1.1's cells placed it 1.4 um east of
  the fraction, and the densities came out within 5 points of each other.

11 Layout
=========

.. image:: compact_layout.png
   :alt: Routed layout of the compact derivative

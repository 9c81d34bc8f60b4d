..
   ==========================================================================
   010_speed_grade.rst
   Release 1.2: the 1.125 GHz grade of release 1.1
   ==========================================================================

============================================
Run 010: the 1.125 GHz grade (release 1.2)
============================================

1 Change
========

The grade is a new implementation of release 1.1's RTL (``rtl/`` with
``eco/rtl.patch``) with the core clock at 888 ps (1.126 GHz), for the same
slot of the SoC floorplan. Nothing of the RTL, the benches or the test data
changed. Outline, keep-out, pins, pin order and M9 supply straps are release
1.1's. Everything else is the grade's own: synthesis, placement, clock tree,
repair and routing.

``CORE_PERIOD_PS`` (941 by default) holds the core period. The functional
constraints read it for the clock and for the one-period bounds of the
crossings and of ``core_rst_n``, synthesis and every layout stage read the
constraints with it, the stage stamps include it, and sign-off passes it
through the modes' ``vars``. ``make GRADE=1125`` sets 888 and builds in
``build/avs3_itx_1125``; the releases' folders take no other period. The
grade's design description, ``grade/design.json``, is release 1.1's with the
core clock's period and target at 0.888 ns, so that the power workload runs
at the grade's clock; ``make check-grade-design`` holds it so, and failed on
a copy whose ``+test=stall`` entry had gained a seed. With the default the
final DEFs of releases 1.0 and 1.1 came out byte for byte those of runs 008
and 009 after every change below.

2 Synthesis and Vt Plan
=======================

Synthesis runs the release's script at 888 ps (``make synth-grade``). It met
the period by its own estimate with 52,411 cells (11,039 registers), against
51,406 for release 1.1 at 941 ps, and ``make eq-synth-grade`` proved the
netlist equal to release 1.1's RTL in 40 s.

Clock buffers and clock gates are LVT; synthesis gives SLVT to the cells
of the slowest cones and to 202 of the flops, and repair in layout adds and
resizes cells of either flavour on the paths it mends. The SLVT share is
held at 32% by the synthesis script (no netlist is written above it) and by
``make check-vt`` on the synthesized netlist and the final DEF.

.. table:: SLVT share (``scripts/vt_mix``)

   ===================== ===================== =====================
   Netlist               Release 1.1, 941 ps   Grade, 888 ps
   ===================== ===================== =====================
   synthesized           12.15% of 51,406      15.19% of 52,407
   final layout          9.97% of 55,984       9.47% of 56,983
   ===================== ===================== =====================

Of the final layout's 5,397 SLVT cells, 4,767 are unnamed gates of the
data path (full adders 1,125, inverters 1,231, OR2 285, AO32 261, AO21 179,
majority gates 177), 341 are repair buffers, and 202 are flops, 112 of them
in the row engine. The SLVT count falls from 7,961 in synthesis to 5,397 in
the final layout, while the layout adds 4,576 cells net (repair buffers,
hold cells, the clock tree); which of repair's buffering and resizing moved
the count was not traced.

3 Attempts
==========

Each attempt was routed and timed by sign-off. Sign-off's slack is the
figure; the router's timer read it 7 to 8 ps low at SS in each.

.. table:: Routed attempts, sign-off timing (func, SS setup; FF hold)

   ======= ================================================ ========= ========= ======== ==========================
   Attempt Layout                                           Setup     Hold FF   IR drop  Verdict of the attempt
   ======= ================================================ ========= ========= ======== ==========================
   1       release settings at 888 ps; pins placed afresh   +19.7 ps  +9.5 ps   1.685%   pins and pin order moved
                                                                                         (frozen), IR over 1.62%
   2       release 1.1's pins; a V5 cut every 0.512 um on   +16.5 ps  +9.4 ps   1.37%    mean arrival of core_clk
           each SRAM join; no cells below the keep-out                                   +31 ps at SS (goal)
           where the top rails reach no strap
   3       as 2, sink clusters of at most 30 um             +19.3 ps  +8.8 ps   1.38%    SIGNOFF PASS
   ======= ================================================ ========= ========= ======== ==========================

Attempt 1 timed at +19.7 ps and drew 42.4 mW, but the pin placer had put 221
pins elsewhere than release 1.1, and the worst SRAM drop reached 11.79 mV
(1.68%). Attempt 2 took the pins from release 1.1's final DEF
(``PIN_SOURCE_DEF``) and mended the grid. Its tree was one level deeper than
release 1.1's (path depth 6 to 8 against 5 to 7, 847 leaf buffers against
997), and the mean arrival of ``core_clk`` at SS came out 268.6 ps by
sign-off, 31 ps late. Bounding the sink clusters at 30 um gave 1,116 leaf
buffers and the release's depth, and attempt 3 is the release.

4 Path Classes
==============

``make class-report`` (``scripts/path_classes.tcl``) times each class at SS
in the layout tool's timer on a sign-off output (its layout and SS
parasitics). The release column is release 1.1's layout at 941 ps, the
middle one the same layout re-timed at 888 ps, the last the grade's layout
at 888 ps. Slacks in ps; depth is the cells after the launching pin of the
worst path.

.. table:: Worst setup slack by class, SS (depth in brackets)

   ================================ ============= ============= =============
   Class                            R1.1, 941 ps  R1.1, 888 ps  Grade, 888 ps
   ================================ ============= ============= =============
   ``res_ready`` to the registers   +57.9 (10)    +4.9          +45.7 (11)
   other inputs                     +101.6 (8)    +48.6         +65.8 (8)
   outputs                          +136.1 (8)    +83.1         +174.3 (8)
   row engine kernel entries        +27.7 (23)    -25.3         +27.3 (24)
   row engine products              +34.9 (25)    -18.1         +31.6 (25)
   row engine, other                +36.8 (20)    -16.2         +18.7 (21)
   column engine kernel entries     +39.6 (23)    -13.4         +22.6 (22)
   column engine products           +36.4 (24)    -16.6         +24.2 (26)
   column engine, other             +48.6 (22)    -4.4          +24.1 (21)
   secondary transform sums         +36.7 (25)    -16.3         +20.3 (24)
   SRAM inputs                      +32.2 (20)    -20.8         +35.4 (21)
   SRAM read                        +510.9 (2)    +457.9        +424.5 (3)
   stall tree                       +301.1 (10)   +248.1        +320.6 (5)
   lane broadcasts (enables)        +520.2 (3)    +467.2        +496.1 (2)
   other core_clk paths             +48.7 (25)    -4.3          +21.9 (24)
   ================================ ============= ============= =============

The kernel entries run from ``dl_lw_q`` (row engine) and ``iss_lh_q``
(column engine) to ``l_mag_q`` and ``a_mag_q``; the products from
``l_mag_q``, ``a_x_q`` and ``a_mag_q`` to ``p_prod_q``; the SRAM inputs from
the column engine's drain (``drain_step_q``) to ``ce_in`` and ``addr_in``.

Re-timed at 888 ps, release 1.1 missed by 25.3 ps in the row engine's kernel
entries, and nine classes were negative. The implementation closed them with
no RTL change: synthesis at 888 ps (1,005 cells more than release 1.1's, 3
points more SLVT), and placement, tree and repair against the shorter
period. ``res_ready`` keeps 45.7 ps in this timer on the grade's layout,
against 4.9 ps on release 1.1's layout re-timed, with one cell more on its
worst path. The design's worst class in this timer is the row engine's read
address from the transpose buffer's pointers (+18.7 ps); sign-off's worst
setup slack is +19.3 ps.

The known risks (``make GRADE=1125 risk-report``, sign-off's layout and
parasitics) at SS for setup and FF for hold:

.. table:: Known risks, grade at 888 ps against release 1.0/1.1 at 941 ps (run 007)

   =========== ============ ============ ============ ============
   Class       Setup, R1.x  Setup, grade Hold, R1.x   Hold, grade
   =========== ============ ============ ============ ============
   stall       +234.3 ps    +217.4 ps    +30.2 ps     +26.2 ps
   broadcasts  +29.0 ps     +22.6 ps     +24.8 ps     +14.7 ps
   SRAM read   +510.8 ps    +424.5 ps    +194.3 ps    +183.4 ps
   SRAM inputs +32.6 ps     +35.4 ps     +7.1 ps      +12.2 ps
   =========== ============ ============ ============ ============

Broadcasts sit below 3% of the period (26.6 ps) for setup, and broadcasts,
stall and SRAM inputs for hold; every one is met.

5 Clock Tree and Hold
=====================

.. table:: Mean clock arrival at the registers, func (sign-off)

   ============ =============== ============== =========== ===============
   Clock        Corner          Release 1.1    Grade       Difference
   ============ =============== ============== =========== ===============
   ``core_clk`` SS              237.5 ps       244.4 ps    +6.9 ps
   ``core_clk`` FF              140.1 ps       142.2 ps    +2.1 ps
   ``cfg_clk``  SS              90.4 ps        90.5 ps     +0.1 ps
   ``cfg_clk``  FF              52.4 ps        52.2 ps     -0.2 ps
   ============ =============== ============== =========== ===============

The grade's tree is 6.9 ps later at SS than release 1.1's and within the
10 ps that the top's balance allows. The project's skew check reads, on the
same layout, 243.5 and 141.3 ps for
``core_clk`` and 89.3 and 51.7 ps for ``cfg_clk`` (register pins only,
derates on); it reads release 1.1's ``core_clk`` 0.9 ps and ``cfg_clk`` 2.9
ps below sign-off. ``core_clk`` skew without derates is 54.9 ps at SS and
32.7 ps at FF by that check (release 1.1: 38.3 ps at SS), and sign-off's
skew figure is 22.5 ps; both are within 80 ps.

Hold was repaired with the release's 10 ps margin in both modes. The final
layout has 1,442 hold buffers (named ``hold*``) against release 1.1's
1,389. Sign-off's hold slack is +8.8 ps at FF and +24.3 ps at SS in func
and shift, against the 6 ps that the block keeps for the top.

6 Power and Static Drop
=======================

Power is sign-off's, on the bench workload at each release's own clock; it
rests on the typical-only SRAM model and is an estimate. Internal, switching
and leakage are those of the cells and SRAM models; the total adds the
limits' 1.5 mW for each SRAM at full access, and the second split (clock,
sequential, combinational, macro) adds up to it.

.. table:: Power (sign-off, typical corner, mW, estimates)

   =================== =============== ===============
   Part                Release 1.1     Grade
   =================== =============== ===============
   internal            24.53           26.32
   switching           9.00            9.64
   leakage             0.63            0.63
   clock               3.50            3.96
   sequential          8.41            8.93
   combinational       10.28           11.06
   macro               17.97           18.65
   total               40.16           42.60
   =================== =============== ===============

The static drop per rail (``scripts/ir_table.py`` on sign-off's voltage
files; estimates):

.. table:: Static drop per rail

   ========================== ====================== ======================
   Figure                     Release 1.1            Grade
   ========================== ====================== ======================
   worst at an SRAM, VDD      11.07 mV (1.58%)       1.61 mV (0.23%)
   worst at an SRAM, VSS      11.36 mV (1.62%)       1.65 mV (0.24%)
   worst cell, VDD            11.12 mV (1.59%)       4.92 mV (0.70%)
   worst cell, VSS            9.17 mV (1.31%)        9.66 mV (1.38%)
   left to the top, worse     2.64 mV                4.33 mV (VSS)
   ========================== ====================== ======================

Two changes below the M9 straps made the drop: each SRAM join had one V5
cut in its middle, so the macro's current ran along the join's 54 nm M5
and 32 nm M6 to it; the grade adds a V5 cut under every fourth V6 cut
(4,320 cuts, landings within the wires' widths; a first try with pdngen's
own cut drew 12,960 M6 spacing and rect-only markers at routing). The rows
356 to 358 below the keep-out, east of x = 133.38 um, take no cells,
because their top rails lie above the ends of the short M9 straps and were
fed from x = 127.98 um only.

7 Slot and Views
================

Sign-off's ``frozen`` check holds ports, pins, pin order and outline to
release 1.1's final DEF (4 of 4 items). ``make GRADE=1125 check-grade-lef``
compares the grade's LEF with release 1.1's below the title line::

   grade_lef: pass, build/avs3_itx_1125/handoff/avs3_itx.lef equals views/avs3_itx_eco.lef but for its title line

The timing views (``views/avs3_itx_1125_slow.lib``, ``_fast.lib``) are
written one corner a session, as release 1.1's.

8 Layout
========

.. figure:: grade_layout.png

   The grade's final layout (``make GRADE=1125 runs/grade_layout.png``).

9 Sign-off
==========

``make GRADE=1125 signoff-level SIGNOFF_FLAGS=--record`` on the working
build (commit ``021b955`` plus the record) ran the project's checks and the
whole sign-off. The project's checks all passed: floorplan and chains of the
placed and routed layout, scan shift of the 16 chains, four-state reset
simulation of the synthesized and final netlists, skew and mean arrival at
SS and FF in both modes, Vt mix, layout targets, the grade's design
description and LEF. Sign-off gave SIGNOFF PASS (31 passed; not applicable
antenna, levels and record) and wrote the grade's 17 rows of
``runs/signoff.csv``. Excerpt::

   PASS  equiv        6 of 6 items passed, 419 s
   PASS  slack        42 of 42 items passed, 500 s
   PASS  frozen       4 of 4 items passed, 533 s
   PASS  clocks       16 of 16 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       3 of 3 items passed, 287 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=42.603 period_ns=0.888 setup_slack_ns=0.019302 hold_slack_ns=0.008819
   SIGNOFF PASS avs3_itx_1125: 31 passed; not applicable: antenna, levels, record

``rtl`` passed with 1,042 of 33,517 compare points (accumulators of the
column engine) on 20,000 random cycles, as in release 1.1; ``equiv`` proved
the final netlist against the grade's synthesized one at the default
time-outs. DRC ran on the deck's 51 of 252 windows.

A fresh clone of commit ``c8ce09c`` (the record's commit) with an empty
build folder and an empty ``HOME`` then ran ``make signoff
SIGNOFF_FLAGS=--release`` in 130 minutes, which builds and signs off the
three levels on the release bars. Every project check passed on the three
layouts, and the final DEFs of release 1.0, release 1.1 and the grade came
out byte for byte those of runs 008 and 009 and of the working build::

   SIGNOFF PASS avs3_itx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS avs3_itx_eco: 32 passed; not applicable: antenna, levels
   PASS  frozen       4 of 4 items passed, 609 s
   PASS  goals        22 of 22 items passed, 0 s
   PASS  faults       3 of 3 items passed, 247 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS avs3_itx_1125: 32 passed; not applicable: antenna, levels

So ``signoff run signoff/avs3_itx_1125.toml --release`` passed with nothing
open, and ``signoff/pending`` is empty. The commits after ``c8ce09c`` change
documents only.

10 Open and Weak Points
=======================

* The mean ``core_clk`` arrival at SS is 6.9 ps after release 1.1's, with
  3.1 ps left of the 10 ps. The tree builder's latency moved by up to 30 ps
  with the cluster settings on one placement, so a later change of the
  netlist or placement can move it out; the goal and the skew check would
  show it.
* The project's mean-arrival check reads ``cfg_clk`` 2.9 ps and
  ``core_clk`` 0.9 ps below sign-off on release 1.1's layout; which sinks
  or parasitics make the difference was not traced.
* ``core_clk`` skew by the project's check grew from 38.3 ps (release 1.1)
  to 54.9 ps at SS, within the 80 ps limit.
* The added V5 cuts were judged by the router's checks and by sign-off's
  routing check and DRC deck on its 51 of 252 windows; no DRC run of the
  whole die was made.
* Power and the static drop rest on the typical-only SRAM model and are
  estimates. The SRAM drop fell from 11.8 to 1.6 mV; the worst drop is now a
  standard cell's on ``VSS`` at (86.4, 31.3) um, beside SRAM 2.
* The hold margin at FF is 8.8 ps against the 6 ps goal.
* ``make class-report`` counts a path in the first class that it matches,
  so the stall and broadcast classes hold only the endpoints outside the
  engines; the design's worst broadcast path is counted as a row-engine
  kernel entry. For port starts it counts one cell more than the flow's
  report of worst paths.
* Why the SLVT count falls from synthesis to the final layout was not
  traced.
* The timing views carry no derates and no ``shift`` mode, as release 1.1's.

..
   ==========================================================================
   009_eco_idle.rst
   Release 1.1 ECO: STATUS bit 2 on the release 1.0 layout
   ==========================================================================

==========================================
Run 009: IDLE status as an ECO (release 1.1)
==========================================

1 Change
========

Release 1.1 adds ``STATUS`` bit 2, ``IDLE`` (*avs3_itx Interface*, section
3.5). The core registers ``core_valid_q & ~core_busy`` in
``u_regs.u_cdc.core_idle_q``, where ``core_busy`` is the TU count of the
output stage that ``BUSY_CYCLES`` counts, and ``u_regs.u_cdc.u_idle_sync``
passes it to ``cfg_clk`` in two stages. ``eco/rtl.patch`` holds the change of
``itx_cdc.sv`` and ``itx_regs.sv``, and ``eco/tb.patch`` the tests. The ports
are unchanged.

The ECO runs with ``make ECO=1`` on the released routed database. The patched
RTL is synthesized with the release's script. ``scripts/eco_cones.py``
compares that netlist with the release's final netlist endpoint by endpoint,
simulating both on 16,384 shared random patterns with registers and ports as
free inputs, and marks every endpoint that reads a new register. It found
seven endpoints: the three new registers (D and clock) and the D input of
``u_regs.rdata_q[2]``. It copies their cones cell by cell until each reaches a
net whose function the layout already holds, which gave nine gates joined to
21 existing nets. ``eco/eco.tcl`` then takes the fillers out, adds the cells,
sweeps the old cone of ``rdata_q[2]``, places the new cells at the mean of
their neighbours and legalizes them with every other cell locked, hangs each
new flop on the clock leaf, scan enable and chain of the nearest chain flop
of its clock, puts back every filler that no new cell covers, routes the nets
whose pins changed, and fills the gaps. The release's own final step writes
the netlist, DEF and parasitics.

2 Patch
=======

The cells added and removed are listed below (``build/avs3_itx_eco/eco_cells.tsv``).

.. table:: Cells of the patch

   ======= =========================================== ========================== ==================
   Change  Instance                                    Master                     Place (um)
   ======= =========================================== ========================== ==================
   added   ``eco_cell_1`` to ``eco_cell_9``            OR2x2, NOR2x1 (2), AND3x1, near (44, 11) and
                                                       OA21x2, OA332x1, OA331x1,  (52, 15)
                                                       AOI21x1, AO21x1
   added   ``u_regs.u_cdc.core_idle_q``                SDFHx1                     (51.8, 15.0)
   added   ``u_regs.u_cdc.u_idle_sync.meta_q``         SDFHx1                     (44.8, 11.2)
   added   ``u_regs.u_cdc.u_idle_sync.sync_q``         SDFHx1                     (44.3, 10.4)
   removed ``_063896_``, ``_063898_``, ``_070983_``    OA332x1, OA211x2, OAI22x1  old read path
   ======= =========================================== ========================== ==================

No cell was resized or moved. 76 of the 304,468 fillers lay under new cells
and were not put back, and 24 new fillers close the gaps. 46 nets changed
pins (the 12 new nets, the joined nets, the clock leaves, scan enables and
scan links of the new flops, and the nets of the removed gates), and
sign-off counts 49 nets rerouted. ``core_idle_q`` joins chain 1 after
``u_stall_out.stall_reg`` and the two synchronizer flops join chain 15 after
``u_regs.snap_q[134]`` and ``snap_q[135]``, each on its neighbour's clock
leaf. Chain 1 has 720 flops and chain 15 has 256; no chain ends on a
synchronizer's first stage.

.. figure:: eco_crop.png

   The new cells (filled) among the placed cells, 36 to 60 um by 4 to 20 um,
   the SRAM 0 corner on the right (``make ECO=1 runs/eco_crop.png``).

3 Timing of the changed paths
=============================

The read path and the new crossing were timed by ``eco/eco_paths.tcl`` at SS
in the layout tool's timer, with the flow's parasitics and without derates.

.. table:: Register read path and idle crossing, SS

   ====================================== =========== ===========
   Path                                   Release 1.0 ECO
   ====================================== =========== ===========
   ``reg_addr[4]`` to ``rdata_q[2]``,     +1,808.8 ps +1,811.2 ps
   setup
   hold into ``rdata_q[2]``               +64.9 ps    +52.8 ps
   into ``core_idle_q``, setup            --          +677.2 ps
   ``core_idle_q`` to ``meta_q``, against --          +816.1 ps
   the 941 ps crossing bound              (97.9 ps)
   ``meta_q`` to ``sync_q``, hold         --          +61.8 ps
   ====================================== =========== ===========

4 Sign-off
==========

``signoff run signoff/avs3_itx_eco.toml`` was run on all checks but lock,
design, bench, coverage, mutants, gatesim, levels, faults and record (the
first run of the ECO layout), and ``--only design,bench`` separately.
Excerpt::

   PASS  frozen       7 of 7 items passed, 444 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  crossings    8 of 8 items passed, 488 s
   PASS  slack        42 of 42 items passed, 433 s
   PASS  drc          3 of 3 items passed, 1399 s
   ERROR equiv        5 of 6 items passed, 1006 s
           error registers: 65 of 11039 registers' next states are undecided: u_sec.h_sum_q[10], ...
   figures: cells_added=12 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=49

The goals failed in that run only because it measured no bench figures. The
project's checks (``make ECO=1 own-checks``) passed: scan shift of all 16
chains, four-state reset simulation, skew 38.3 ps at SS, SLVT 9.97%, the
layout targets and the floorplan and chain check of the routed layout.

.. table:: Frozen and main figures

   ======================== =========== ===========
   Figure                   Release 1.0 ECO
   ======================== =========== ===========
   cells added / removed    --          12 / 3
   cells moved / resized    --          0 / 0
   nets rerouted            --          49
   setup slack, SS          +28.956 ps  +28.956 ps
   hold slack, FF           +7.056 ps   +7.068 ps
   hold slack, SS           +16.4 ps    +17.262 ps
   static IR drop           1.62%       1.623% (estimate)
   power                    40.162 mW   40.164 mW (estimate)
   cell area                9,153.9 um2 9,155.5 um2
   ======================== =========== ===========

The equivalence check failed in that run. Synthesis of the patched RTL
mapped the secondary transform's horizontal sums differently from release
1.0, and the layout keeps release 1.0's gates, so the proof of those 65
registers meets two adder structures and did not end within the check's
time-outs. The project's proof of the resynthesized netlist against the
patched RTL (``make eq-synth-eco``) passed on 631 of 631 compare points, and
sign-off's ``rtl`` check of the ECO's final netlist against the patched RTL
passed. ``signoff run --only equiv`` with four times the time-outs
(``patience = 4``) then proved all 6 items in 840 s, the 11,039 registers'
next states among them, and the configuration keeps that setting.

5 Whole Runs
============

With ``patience = 4``, ``signoff run signoff/avs3_itx_eco.toml --record`` on
the working build gave SIGNOFF PASS (31 passed; not applicable antenna,
levels and record) and wrote the ECO's rows of ``runs/signoff.csv``: mutants
96.7% and 95.0% with the survivors of release 1.0, coverage 99.9% of lines,
gate-level runs 24 of 24, faults 3 of 3, goals 11 of 11. Excerpt::

   PASS  equiv        6 of 6 items passed, 1485 s
   PASS  gatesim      24 of 24 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2067 s
   PASS  faults       3 of 3 items passed, 314 s
   SIGNOFF PASS avs3_itx_eco: 31 passed; not applicable: antenna, levels, record

A fresh clone of commit ``8d904ee`` with an empty build folder then ran
``make signoff`` in 95 minutes. Release 1.0 gave SIGNOFF PASS (30 passed),
with its final DEF byte for byte that of run 008, and its own checks passed.
The ECO's layout was byte for byte that of the working build, its own checks
passed, and sign-off passed 31 checks and failed ``record``, because that
commit's ``runs/signoff.csv`` had no ECO rows yet::

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL avs3_itx_eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Its 17 figures equal the rows that the ``--record`` run wrote.
``signoff run signoff/avs3_itx_eco.toml --release`` on the working build,
with the rows present, then passed the release bars with nothing open::

   PASS  faults       3 of 3 items passed, 399 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS avs3_itx_eco: 32 passed; not applicable: antenna, levels

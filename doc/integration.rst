..
   ==========================================================================
   integration.rst
   Notes for integrating the avs3_itx hard macro
   ==========================================================================

=================
Integration Notes
=================

``avs3_itx`` is delivered as one flat hard macro of 173.016 x 133.110 um, with
four SRAMs inside, its own power grid up to M9 and a keep-out at its
northeast corner for the process and voltage monitor of the SoC. The ports,
streams and registers are specified in *avs3_itx Interface*, and the
physical design is derived in the block specification, sections 6 to 10.
The figures of every level's present layout are those of run 017
(section 1.2). Tables further down that name an earlier run give that run's
layout, whose pins, outline, supply straps and port budgets the present
layouts keep; their timing, drop and power are replaced by section 1.2.

1 Views
=======

``make handoff`` writes every view into ``build/avs3_itx/handoff/``. The views
are listed below. The LEF and the two timing views are also committed under
``views/``, and sign-off holds them equal to the ones it rebuilds. Release
1.1 (``avs3_itx_eco``) is laid out anew in release 1.0's slot with release
1.0's outline, pins and pin order, and ``make ECO=1 handoff`` writes its
views, committed as ``views/avs3_itx_eco*``.

.. table:: Hand-off views

   ============================ ========================================== =============================================
   File                         Contents                                   Made from
   ============================ ========================================== =============================================
   ``avs3_itx.gds``             layout with the standard cells merged,     the final DEF and the kit's cell layouts
                                and an empty cell for each SRAM
   ``avs3_itx.lef``             abstract, keep-out open, L-shaped          the final layout (section 2)
                                outline
   ``avs3_itx_slow.lib``        timing view, ``func`` mode, SS 0.63 V      the final layout and its parasitics, at SS
                                100 C
   ``avs3_itx_fast.lib``        timing view, ``func`` mode, FF 0.77 V 0 C  the final layout and its parasitics, at FF
   ``avs3_itx.v``               netlist with scan chains and clock trees   the final layout
   ``avs3_itx_slow.spef``       parasitics, slow corner                    extraction of the final DEF
   ``avs3_itx_fast.spef``       parasitics, fast corner                    extraction of the final DEF
   ``avs3_itx_func_slow.sdc``   constraints of ``func``, resolved at SS    the routed design, its parasitics and
                                                                           ``constraints/func.sdc``
   ``avs3_itx_func_fast.sdc``   constraints of ``func``, resolved at FF    as above
   ``avs3_itx_shift_slow.sdc``  constraints of ``shift``, resolved at SS   the routed design, its parasitics and
                                                                           ``constraints/shift.sdc``
   ``avs3_itx_shift_fast.sdc``  constraints of ``shift``, resolved at FF   as above
   ``scan_chains.tsv``          chain, clock, position and instance of     scan stitching behind the clock tree
                                every scan flop, one a line
   ``MANIFEST``                 each file of the folder, what it holds,    ``make handoff``
                                its checksum and the commit it was built
                                from
   ============================ ========================================== =============================================

The kit ships the SRAM without layout, so each ``fakeram_256x64`` cell of
the GDS is empty. The top must merge the memory's own layout in its place.

The parasitics come from the same open extraction that sign-off runs, with
the kit's via resistances, so they equal sign-off's. The kit has one set of
extraction rules, so both files hold the same values. Each timing view is
written in a session that loads its own corner alone, with the ``func``
constraints read without the port driver, so that no arc counts the driver of
a port. The views carry no derates, so the top applies the block's 5% early
and late derates to the instance, as sign-off does inside the block. The SRAM
has a typical view only and is derated by 10% each way, so every arc through
an SRAM is an estimate. The recovery arcs from the resets include the clock
latency, so the reset bound of the SDC (``set_max_delay
-ignore_clock_latency``) has no equal in the views.

Each SDC file is resolved from a session with the routed design, its
parasitics and that mode's constraints read, so that every value is literal
and the file sources nothing. Its port budgets count from the clock arrival
at the register nearest the mean arrival of that corner (``-reference_pin``),
so a file is used with its own corner's parasitics and libraries. In the open
timer, the kit's clock gate passes no rising edge with ``scan_en`` held at 1,
because the condition on its falling arc disables the default arc too. The
``shift`` files were resolved, and ``shift`` mode is timed, with a copy of the
kit's sequential Liberty without that condition, as sign-off does. A commit
followed by ``-dirty`` in ``MANIFEST`` marks views built from a tree with
changes that were not committed.

1.1 Read-back
-------------

``make handoff-readback`` reads the views as the integration will. The
netlist, parasitics and SDC of each mode are timed flat in a fresh session a
corner, and each timing view is placed in a top netlist
(``tests/handoff/avs3_itx_top.v``) with the same port budgets and timed
against that flat timing. The figures of the release run are recorded in
``runs/``.

On the layouts of run 017 the read-back passed for release 1.0, whose
layout in the working build equals the record run's byte for byte. Its flat
timing equalled sign-off's at both corners and modes, and every port group
of the timing views came within +3.2 / -7.4 ps of flat timing, inside the
bounds of +5 / -10 ps (worst: setup of the scan inputs at FF, 385.2 ps flat
and 377.8 ps from the view; hold of the stream inputs at SS, 44.6 and 38.6
ps). It was not run on the other levels.

1.2 Figures of the Present Layouts
----------------------------------

The figures below are those of the record sign-offs of run 017 at each
level. Setup is at SS at the level's period, hold the worst of FF and SS in
both modes. Skew and the mean ``core_clk`` arrival at SS and FF are the
project's clock check, and the top balances its clock to the mean arrival.
Power is over the whole workload run (release 1.5: over its window), and
power and drop are estimates.

.. table:: Present layouts, run 017

   ============== ========== ================= ================= ===================== ========== ================== ==================== =======
   Level          Setup (ps) Hold FF / SS (ps) Skew SS / FF (ps) core_clk SS / FF (ps) Power (mW) Drop VDD / VSS (%) Cells synth / placed Verdict
   ============== ========== ================= ================= ===================== ========== ================== ==================== =======
   Release 1.0    +30.7      +11.3 / +24.7     45.0 / 32.9       253.3 / 145.3         41.37      1.58 / 1.62        52,945 / 57,963      PASS
   Release 1.1    +22.4      +10.1 / +30.5     51.6 / 24.8       243.1 / 139.8         41.49      1.58 / 1.62        52,937 / 57,667      PASS
   Grade (888 ps) +18.5      +10.5 / +23.6     48.4 / 31.2       245.2 / 140.5         43.56      0.70 / 1.10        53,579 / 58,267      PASS
   Release 1.3    +21.8      +10.4 / +31.2     45.2 / 29.1       236.8 / 137.5         41.62      1.09 / 1.85        52,937 / 58,595      PASS
   Release 1.4    +18.0      +11.1 / +31.5     49.1 / 31.4       238.5 / 137.1         41.57      1.14 / 1.54        53,017 / 59,004      PASS
   Release 1.5    +13.2      +10.2 / +30.7     50.7 / 25.8       258.1 / 146.7         40.27      0.92 / 0.96        53,018 / 58,338      OPEN
   Release 1.6    +35.2      +11.4 / +29.4     64.4 / 43.1       246.2 / 140.5         37.09      1.01 / 0.89        52,391 / 57,543      PASS
   ============== ========== ================= ================= ===================== ========== ================== ==================== =======

2 Outline and Keep-out
======================

The outline is frozen at 173.016 x 133.110 um (23,030.2 um2), with a core of
170.856 x 130.950 um inside a margin of 1.080 um. The keep-out spans from
x = 138.402 um and y = 98.280 um to the northeast corner (34.614 x
34.830 um). It holds no cell, wire, via, pin or strap of the block.

The LEF leaves the keep-out free of obstructions on every layer and gives the
L-shaped outline of the block by an ``OVERLAP`` obstruction of two
rectangles. Outside the keep-out it obstructs M1 to M9 and the implant layers
over the whole block, and leaves Pad open, so that the top can reach the M9
supply straps from above. ``make handoff`` reads the LEF back in a fresh
session and fails if any obstruction or pin shape meets the keep-out.

The top places the process and voltage monitor in the keep-out, abutting the
block's two inner edges at x = 138.402 um and y = 98.280 um, and may route over
it only where the monitor's rules allow. The ``OVERLAP`` obstruction needs a
layer of type ``OVERLAP`` in the technology LEF. The kit's file has it
commented out, and without it the outline is dropped with a warning, so that
the placer sees the full rectangle and keeps the monitor out.

Pins lie on the west, east and south edges, on M4 on the west and east edges
and on M5 on the south edge (block specification, section 6.5). No pin lies
on the north edge or beside the keep-out.

3 Supplies
==========

``VDD`` and ``VSS`` are the M9 straps of the block, which are its supply pins.
The straps are listed below.

.. table:: Supply straps, run 007

   ======= ====== ======== ================================ =========================================
   Net     Straps Width    Centres                          Extent
   ======= ====== ======== ================================ =========================================
   ``VSS`` 16     1.200 um x = 3.780 + 10.800 k um          y = 1.040 to 132.039 um, and to
                           (k = 0 to 15)                    97.280 um for x = 144.18, 154.98, 165.78
   ``VDD`` 16     1.200 um x = 9.180 + 10.800 k um          y = 1.071 to 132.070 um, and to
                           (k = 0 to 15)                    97.280 um for x = 138.78, 149.58, 160.38,
                                                            171.18
   ======= ====== ======== ================================ =========================================

The top must join all 32 straps, each along its length and not at its ends
alone. Sign-off held every strap at the supply over its whole length. A strap
carries about 3.6 mA (run 007, estimate), and fed from its two ends only it
would drop about 20 mV at its middle, more than the whole budget, at the
0.401 ohm per square that sign-off takes for M9. The straps over the
SRAMs (``VDD`` at x = 63.18 and 95.58 um, ``VSS`` at x = 57.78, 68.58, 90.18
and 100.98 um, between y = 10.8 and 96.8 um) carry the SRAM current and need
the closest joins.

The static drop is held to 2% of the 0.7 V supply, 14.0 mV, from the straps
to the cells. The drop of the block, counted from straps held at the supply,
is listed below.

.. table:: Static drop of the block, run 007 (estimate)

   ========================== =================== ===================
   Figure                     ``VDD``             ``VSS``
   ========================== =================== ===================
   Worst, at an SRAM          11.07 mV (1.58%)    11.36 mV (1.62%)
   Worst standard cell        11.12 mV (1.59%)    9.17 mV (1.31%)
   Mean                       0.81 mV             0.86 mV
   Left to the level above    2.88 mV (0.41%)     2.64 mV (0.38%)
   ========================== =================== ===================

The drop rests on the power of the typical-only SRAM model and is an
estimate. The drop of the top's grid down to the straps must stay within the
share left, 2.64 mV on the worse rail in run 007.

4 Clocks and Timing
===================

4.1 Clocks
----------

``core_clk`` runs at 941 ps and ``cfg_clk`` at 4 ns in ``func`` mode, and both
at 5 ns in ``shift`` mode (block specification, section 2.1). The two clocks
are asynchronous, and every crossing inside the block is synchronized, so the
top needs no relation between them.

The top balances its own clocks against the mean arrival at the block's
registers, listed below, which is also the point from which every port budget
counts. The arrival is taken midway between early and late, derates
included.

.. table:: Clock arrival inside the block, run 007

   ============ ============================ ============================
   Clock        SS, mean (range)             FF, mean (range)
   ============ ============================ ============================
   ``core_clk`` 237.5 ps (225.6 to 251.7 ps) 140.1 ps (132.4 to 150.3 ps)
   ``cfg_clk``  90.3 ps (83.0 to 91.9 ps)    52.4 ps (47.2 to 54.7 ps)
   ============ ============================ ============================

4.2 Port Budgets
----------------

The budgets below are the delays outside the block, counted from the mean
clock arrival of the table above. Inputs are driven by
``BUFx2_ASAP7_75t_L``, and each output drives 10 fF. The minimum outside
delay is 0 on every port, so the top must hold each input at least until the
block's mean clock arrival. The block specification, section 9.1, derives
the share left to the block and lists the slack of each port.

.. table:: Port budgets outside the block

   ================================== ============ ======================= ==============
   Ports                              Clock        ``func``                ``shift``
   ================================== ============ ======================= ==============
   ``coef_*`` inputs, ``res_ready``   ``core_clk`` 425 ps                  425 ps
   ``coef_ready``, ``res_*`` outputs  ``core_clk`` 375 ps                  375 ps
   ``reg_*``, both ways               ``cfg_clk``  1,800 ps                1,800 ps
   ``scan_in``, ``scan_out`` 0 to 14  ``core_clk`` 425 ps in, 375 ps out   2,000 ps
   ``scan_in``, ``scan_out`` 15       ``cfg_clk``  1,800 ps                2,000 ps
   ================================== ============ ======================= ==============

The reset pins are asynchronous. Each is bounded inside the block to one
period of its own domain in ``func`` mode and to 5,000 ps in ``shift`` mode.

4.3 Hold Margin
---------------

The goal is a hold slack of at least 6 ps at FF and at SS in both modes. The
hold slack that the block leaves is listed below. It is counted after the
hold uncertainty of 10 ps of the block's constraints.

.. table:: Worst hold slack, run 007

   ====== ============== ============== ================================================
   Corner ``func``       ``shift``      Path
   ====== ============== ============== ================================================
   FF     7.1 ps         7.1 ps         ``u_col_eng.wb_q[23]`` to ``wd_in[23]`` of
                                        SRAM 2 (``u_tbuf.g_sram[2]``)
   SS     16.4 ps        16.4 ps        ``scan_in[12]`` to
                                        ``u_strip_buf.g_buf[0].g_row[28].row_q[1]``,
                                        the first flop of chain 12
   ====== ============== ============== ================================================

Run 007 meets the goal in both modes, with 1.1 ps to spare at FF. Its worst
hold at a port is 8.1 ps at FF, from ``reg_wdata[1]`` (block specification,
section 9.1).

5 Resets
========

The two resets, ``core_rst_n`` and ``cfg_rst_n``, are independent and need no
order. Each is asserted asynchronously and released through a two-stage
synchronizer of its own domain (block specification, section 2.2).
``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles with
``core_clk`` running. ``cfg_rst_n`` must stay low for at least 4 ``cfg_clk``
cycles and 4 ``core_clk`` cycles with both clocks running. Each domain is out
of reset 2 cycles after its release. Either domain may be reset alone.

The coefficient port accepts no beat until the configuration has been
transferred to the core, which ends within about 30 ``cfg_clk`` cycles after
a core reset is released. In ``scan_mode`` the synchronizers are bypassed,
and each reset pin reaches the registers of its domain directly.

6 Test
======

The block has 16 scan chains. Chains 0 to 14 shift on ``core_clk`` and hold
718 or 719 flops each (10,778 in all), and chain 15 shifts on ``cfg_clk`` and
holds 254 (run 007). The chains shift in ``shift`` mode, with ``scan_en`` = 1,
``scan_mode`` = 1 and both clocks at 5 ns. ``scan_en`` also holds every clock
gate open. The four reset synchronizer flops are the only flops outside the
chains.

``scan_chains.tsv`` gives the order of every chain, one flop a line from
``scan_in`` to ``scan_out``. The scan flop has only an inverted output, so
each flop inverts the shifted data, and a chain of odd length returns the
pattern inverted. Each ``scan_out`` leaves through a buffer.

7 The 1.125 GHz Grade
=====================

The grade ``avs3_itx_1125`` (release 1.2) takes the slot of release 1.1:
its LEF equals release 1.1's below the title line (``make GRADE=1125
check-grade-lef``), so outline, keep-out, pins, pin order and the M9 straps
of section 3 are the same. It differs in timing and power only.

.. table:: What changes for the grade, run 010

   ============================ ==================================== =====================================
   Item                         Release 1.1                          Grade
   ============================ ==================================== =====================================
   ``core_clk`` in ``func``     941 ps                               888 ps (1.126 GHz)
   ``cfg_clk``, shift           4 ns, 5 ns                           4 ns, 5 ns
   Mean ``core_clk`` arrival    237.5 ps SS, 140.1 ps FF             244.4 ps SS, 142.2 ps FF
   Mean ``cfg_clk`` arrival     90.4 ps SS, 52.4 ps FF               90.5 ps SS, 52.2 ps FF
   Port budgets                 section 4.2                          the same, in ps
   Worst hold slack             7.1 ps FF, 17.3 ps SS                8.8 ps FF, 24.3 ps SS
   Power (estimate)             40.16 mW                             42.60 mW
   Static drop, worse rail      11.36 mV (1.62%), VSS                9.66 mV (1.38%), VSS
   Share left to the top        2.64 mV                              4.33 mV
   Views                        ``views/avs3_itx_eco*``,             ``views/avs3_itx_1125*``,
                                ``make ECO=1 handoff``               ``make GRADE=1125 handoff``
   ============================ ==================================== =====================================

In run 010, a top balanced to release 1.1's arrivals took the grade with
its clock 6.9 ps later at SS. Every port budget of section 4.2 counts from
the grade's own mean arrival, which its resolved SDC files state. The share
of 2.64 mV that section 3 leaves to the top in run 007 held for both grades
in run 010. The grade's Liberty views are written one corner a session, and
carry, as release 1.1's, no derates and no ``shift`` mode. The grade's power
and drop rest on the typical-only SRAM model and are estimates.

8 The Compact Derivative
========================

The compact derivative ``avs3_itx_compact`` (release 1.3) is release 1.1's
design for a slot 15.5% smaller. Ports, edges and their order along each
edge are release 1.1's; outline, pin positions, clock tree and the rest of
the layout are its own. Its views are ``views/avs3_itx_compact*``, and
``make COMPACT=1 handoff`` writes the whole set with a MANIFEST that names
the derivative.

.. table:: What changes for the compact derivative, run 011

   ============================ ==================================== =====================================
   Item                         Release 1.1                          Derivative
   ============================ ==================================== =====================================
   Outline                      173.016 x 133.110 um                 159.084 x 122.310 um (19,457.6 um2)
   Keep-out                     34.614 x 34.830 um from              34.614 x 34.830 um from
                                (138.402, 98.280)                    (124.470, 87.480)
   West pins (M4)               17.48 to 36.68 um                    16.04 to 33.71 um
   East pins (M4)               22.86 to 84.59 um                    20.41 to 75.18 um
   South pins (M5)              48.49 to 146.99 um                   44.56 to 135.13 um
   M9 straps                    pitch 10.8 um a net from x 3.78 um   the same, 29 straps, six of them
                                                                     ending 1 um below the keep-out
   Mean ``core_clk`` arrival    237.5 ps SS, 140.1 ps FF             239.5 ps SS, 139.7 ps FF
   Mean ``cfg_clk`` arrival     90.4 ps SS, 52.4 ps FF               94.4 ps SS, 53.9 ps FF
   Worst hold slack             7.1 ps FF, 17.3 ps SS                9.4 ps FF, 28.4 ps SS
   Power (estimate)             40.16 mW                             40.37 mW
   Static drop, worse rail      11.36 mV (1.62%), VSS                8.56 mV (1.22%), VSS
   Share left to the top        2.64 mV                              5.44 mV (VSS), 5.66 mV (VDD)
   ============================ ==================================== =====================================

Pin positions scale with the die on the west and south edges, and the east
pins map release 1.1's edge below its keep-out onto the derivative's, so no
pin lies within 1.08 um of the keep-out. The port budgets of section 4.2
hold, counted from the derivative's own mean arrivals, which its resolved
SDC files state. With the drop of run 011, the top may take 5.44 mV of
static drop on either rail before the 2% limit is reached at the block's
worst cell. Power and drop rest on the typical-only SRAM model and are
estimates.

The derivative carries 41 clusters of spare cells for metal-only fixes
(block specification, section 12.3). The map below names the region of the
cluster in each field of the grid, north row first (``--``: none, on the
keep-out or the east bank of SRAMs). ``compact/spares.tsv`` gives every
spare's place and connections.

.. table:: Spare map, fields of 19.6 x 20.0 um

   ====== ======= ======= ======= ========= ========= ======= ======= =======
   Row    c0      c1      c2      c3        c4        c5      c6      c7
   ====== ======= ======= ======= ========= ========= ======= ======= =======
   r5     input   column  column  column    row       row     --      --
   r4     input   column  column  transpose row       row     --      --
   r3     input   column  column  transpose --        row     output  output
   r2     input   column  column  transpose --        row     output  output
   r1     input   column  column  transpose --        row     output  output
   r0     input   column  column  transpose register  row     output  output
   ====== ======= ======= ======= ========= ========= ======= ======= =======

A fix that uses spares lists them in ``compact/spares_used.tsv``, and
``make COMPACT=1 check-spares`` then holds every other spare to the base
layout. Each spare flop is a scan flop clocked behind a stall-held clock
gate and stitched into a chain, so a fix that uses it as a register keeps
the chain's order and length.

9 Release 1.4: the Compact Derivative with the Fix
==================================================

Release 1.4, ``avs3_itx_compact_eco``, is the compact derivative with a fix:
the parity count skips a TU that counted a length error and the TU after
it, and ``ID`` reads 0x49545832 (interface document, section 3.6). It is
laid out anew in release 1.3's slot from its own synthesized RTL (release
1.1's patches and the fix's), with the derivative's settings and spare
cells. Outline, keep-out, ports, pins and pin order are release 1.3's, and
sign-off holds them to release 1.3's final layout, so the SoC keeps release
1.3's floorplan. Placement, clock tree, routing and every mask are the
level's own. Its views are ``views/avs3_itx_compact_eco*``, and ``make FIX=1
handoff`` writes the whole set with a MANIFEST that names release 1.4.

.. table:: What changes for release 1.4

   ============================ ==================================== =====================================
   Item                         Release 1.3                          Release 1.4
   ============================ ==================================== =====================================
   ``ID``                       0x49545831                           0x49545832
   Parity errors                every TU with a mismatch             not behind a length error of the TU
                                                                     or of the TU before it
   ============================ ==================================== =====================================

The state bit of the new rule is a register of the input stage, and no
spare cell is used, so every spare stands as ``compact/spares.tsv`` lists
it (``make FIX=1 check-spares``). The port budgets of section 4.2 hold,
counted from the level's own mean clock arrivals, which its resolved SDC
files state.

Firmware that reads ``ID`` = 0x49545831 counts errors by release 1.3's
rule; with 0x49545832, by release 1.4's.

10 Release 1.5: Power Recovery
==============================

Release 1.5 (``avs3_itx_lp``) takes the slot of release 1.1: its LEF equals
release 1.1's below the title line (``make LP=1 check-lp-lef``), so
outline, keep-out, pins, pin order and the M9 straps of section 3 are the
same, and the function, ports, registers, cycle behaviour and port budgets
are release 1.1's. Its clock tree is built anew for power, so the mean
clock arrivals move; the top balances to the figures below, and every
port budget of section 4.2 counts from the level's own mean arrival, which
its resolved SDC files state.

.. table:: What changes for release 1.5, run 013

   ============================ ==================================== =====================================
   Item                         Release 1.1                          Release 1.5
   ============================ ==================================== =====================================
   Mean ``core_clk`` arrival    237.5 ps SS, 140.1 ps FF             259.2 ps SS, 147.3 ps FF
   Mean ``cfg_clk`` arrival     90.4 ps SS, 52.4 ps FF               91.2 ps SS, 52.4 ps FF
   ``core_clk`` skew (SS, FF)   38.3 ps, 22.8 ps                     54.1 ps, 30.2 ps
   Clock buffers                1,118                                936
   Power over the window        41.17 mW                             40.21 mW
   Power over the whole run     40.16 mW                             39.17 mW
   Power on the sizes run       39.20 mW                             38.38 mW
   Static drop, worse rail      11.36 mV (1.62%), VSS                10.96 mV (1.57%), VDD
   Worst hold slack             7.1 ps FF, 17.3 ps SS                9.4 ps FF, 27.5 ps SS
   Views                        ``views/avs3_itx_eco*``,             ``views/avs3_itx_lp*``,
                                ``make ECO=1 handoff``               ``make LP=1 handoff``
   ============================ ==================================== =====================================

In run 013, a top balanced to release 1.1's arrivals took release 1.5 with
its core clock 21.7 ps later at SS and 7.2 ps later at FF. Power and drop
rest on the typical-only SRAM model and are estimates. The level is not signed
off: its power over the window misses the goal of 38.0 mW (run 013).

11 Release 1.6: Derivative with 128x64 Banks
============================================

Release 1.6 (``avs3_itx_sram8``) takes the slot of release 1.1: its LEF
equals release 1.1's below the title line (``make SRAM8=1
check-sram8-lef``), so outline, keep-out, pins, pin order and the M9 straps
of section 3 are the same, and the function, ports, registers, cycle
behaviour and port budgets are release 1.1's. Inside, each transpose SRAM
is two ``fakeram7_128x64`` depth banks, each clocked through its own gate
only when accessed. Its views are ``views/avs3_itx_sram8.lef``,
``views/avs3_itx_sram8_slow.lib`` and ``views/avs3_itx_sram8_fast.lib``,
which ``make SRAM8=1 handoff`` rebuilds with the rest of the hand-off
folder (``build/avs3_itx_sram8/handoff``, its MANIFEST naming the level).
The clock tree is built anew, so the mean clock arrivals move a little;
every port budget of section 4.2 counts from the level's own mean arrival,
which its resolved SDC files state.

.. table:: What changes for release 1.6, run 014

   ============================ ==================================== =====================================
   Item                         Release 1.1                          Release 1.6
   ============================ ==================================== =====================================
   SRAM macros                  4 ``fakeram_256x64``                 8 ``fakeram7_128x64``
   Mean ``core_clk`` arrival    237.5 ps SS, 140.1 ps FF             240.4 ps SS, 141.5 ps FF
   Mean ``cfg_clk`` arrival     90.4 ps SS, 52.4 ps FF               84.6 ps SS, 49.4 ps FF
   SRAM clock pins              265 to 269 ps SS                     262.0 to 285.9 ps SS,
                                                                     149.8 to 168.0 ps FF
   ``core_clk`` skew (SS, FF)   38.3 ps, 22.8 ps                     53.9 ps, 32.9 ps
   Clock buffers and gates      1,118 buffers                        1,013 buffers, 8 bank gates
   Power over the whole run     40.16 mW (SRAMs 17.97 mW)            35.80 mW (SRAMs 14.11 mW)
   Power over the window        41.17 mW (SRAMs 17.97 mW)            36.90 mW (SRAMs 14.21 mW)
   Static drop, worse rail      11.36 mV (1.62%), VSS                6.52 mV (0.93%), VDD
   Worst hold slack             7.1 ps FF, 17.3 ps SS                9.3 ps FF, 28.7 ps SS
   Views                        ``views/avs3_itx_eco*``,             ``views/avs3_itx_sram8*``,
                                ``make ECO=1 handoff``               ``make SRAM8=1 handoff``
   ============================ ==================================== =====================================

The window is release 1.5's steady-state window of the workload run
(section 10). The SRAM clock arrivals per bank, from the project's skew
check (nominal, func mode), are in run 014, section 5; the SRAM pins are the latest sinks,
as in release 1.1. In run 014, a top balanced to release 1.1's arrivals
took release 1.6 with its core clock 2.9 ps later at SS and 1.4 ps later at
FF. Power and drop rest on the macros' typical-only views and the limits' 1.5 mW a
macro, so they are estimates; the SRAM figure falls against release 1.1
because the model charges every clock edge and the banks are clocked only
when accessed, and a real macro with ``ce_in`` low draws little, so no
saving is claimed on it. The standard cells' power is given apart from the
SRAMs' in run 014, section 7.

12 What Was Not Judged
======================


The items below were not judged, or were judged in part, in run 007.

* DRC was sampled by the sign-off command on 51 of the 252 windows of 10 um
  of the die, and no DRC run of the whole die was made. 24,806 markers lie in
  13 rules that stock blocks break too, and these are not judged.
* The SRAM views are typical only. SRAM timing, the power and the static drop
  are estimates.
* The kit has no LVS deck. The metal and vias of the GDS were traced to the
  cell pins, with the SRAMs taken as their LEF pins, and no device was
  extracted. The SRAMs have no layout, so neither DRC nor LVS saw their
  inside.
* The kit has no antenna rules.
* The static drop was analysed with the straps held at the supply. No dynamic
  drop was analysed.
* Equivalence with the RTL was proved with ``scan_en`` held at 0. The chains
  were checked by a shift simulation of the final netlist.

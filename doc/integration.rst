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
The figures below are those of run 005 (``make signoff`` at commit
``346e2a2``). Each is marked with its run and is replaced by the figure of
the release run.

1 Views
=======

``make handoff`` writes every view into ``build/avs3_itx/handoff/``. The views
are listed below.

.. table:: Hand-off views

   =========================== ========================================== =============================================
   File                        Contents                                   Made from
   =========================== ========================================== =============================================
   ``avs3_itx.gds``            layout with the standard cells merged,     the final DEF and the kit's cell layouts
                               and an empty cell for each SRAM
   ``avs3_itx.lef``            abstract                                   the final layout, with the keep-out opened
                                                                          (section 2)
   ``avs3_itx_slow.lib``       timing view, SS 0.63 V 100 C               the final layout with the slow parasitics
   ``avs3_itx_fast.lib``       timing view, FF 0.77 V 0 C                 the final layout with the fast parasitics
   ``avs3_itx.v``              netlist with scan chains and clock trees   the final layout
   ``avs3_itx_slow.spef``      parasitics, slow corner                    extraction of the final layout
   ``avs3_itx_fast.spef``      parasitics, fast corner                    extraction of the final layout
   SDC of ``func``             constraints of the functional mode         the routed design with its parasitics
   SDC of ``shift``            constraints of the scan shift mode         the routed design with its parasitics
   ``scan_chains.tsv``         chain, clock, position and instance of     scan stitching
                               every scan flop, one a line
   ``MANIFEST``                each file of the folder, what it holds,    ``make handoff``
                               and the commit it was built from
   =========================== ========================================== =============================================

The kit ships the SRAM without layout, so each ``fakeram_256x64`` cell of
the GDS is empty. The top must merge the memory's own layout in its place.

Each timing view is written in a session that loads its own corner alone,
with the ``func`` constraints read without the port driver, so that no arc
counts the driver of a port. The SRAM has a typical view only and is derated
by 10% each way, so every arc through an SRAM is an estimate. The kit has one
set of extraction rules, so both parasitics files hold the same values.

The SDC of each mode is written from a session with the routed design, its
parasitics and that mode's constraints read, so that every value is resolved
and the file sources nothing. The port budgets count from the mean clock
arrival, which differs by corner, and the MANIFEST names the corner at which
each SDC was resolved. ``MANIFEST`` names a commit followed by ``-dirty`` when
the views were built from a tree with changes that were not committed.

2 Outline and Keep-out
======================

The outline is frozen at 173.016 x 133.110 um (23,030.2 um2), with a core of
170.856 x 130.950 um inside a margin of 1.080 um. The keep-out spans from
x = 138.402 um and y = 98.280 um to the northeast corner (34.614 x
34.830 um). It holds no cell, wire, via, pin or strap of the block.

The LEF leaves the keep-out free of obstructions on every layer and gives the
L-shaped outline of the block by an ``OVERLAP`` obstruction. The top places
the monitor in the keep-out, and may route over it only where the monitor's
rules allow. Elsewhere the LEF obstructs every layer that the block uses.
Pins lie on the west, east and south edges, on M4 on the west and east edges
and on M5 on the south edge (block specification, section 6.5). No pin lies
on the north edge or beside the keep-out.

3 Supplies
==========

``VDD`` and ``VSS`` are the M9 straps of the block, which are its supply pins.
The straps are listed below.

.. table:: Supply straps, run 005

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
carries about 3.6 mA (run 005, estimate), and fed from its two ends only it
would drop about 20 mV at its middle, more than the whole budget, at the
0.401 ohm per square that sign-off takes for M9. The straps over the
SRAMs (``VDD`` at x = 63.18 and 95.58 um, ``VSS`` at x = 57.78, 68.58, 90.18
and 100.98 um, between y = 10.8 and 96.8 um) carry the SRAM current and need
the closest joins.

The static drop is held to 2% of the 0.7 V supply, 14.0 mV, from the straps
to the cells. The drop of the block, counted from straps held at the supply,
is listed below.

.. table:: Static drop of the block, run 005 (estimate)

   ========================== =================== ===================
   Figure                     ``VDD``             ``VSS``
   ========================== =================== ===================
   Worst, at an SRAM          11.07 mV (1.58%)    11.36 mV (1.62%)
   Worst standard cell        10.25 mV (1.46%)    8.78 mV (1.25%)
   Mean                       0.81 mV             0.86 mV
   Left to the level above    2.93 mV (0.42%)     2.64 mV (0.38%)
   ========================== =================== ===================

The drop rests on the power of the typical-only SRAM model and is an
estimate. The drop of the top's grid down to the straps must stay within the
share left, 2.64 mV on the worse rail.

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

.. table:: Clock arrival inside the block, run 005

   ============ ============================ ============================
   Clock        SS, mean (range)             FF, mean (range)
   ============ ============================ ============================
   ``core_clk`` 237.5 ps (225.6 to 252.3 ps) 140.3 ps (132.0 to 150.6 ps)
   ``cfg_clk``  89.7 ps (82.6 to 91.5 ps)    52.2 ps (47.2 to 54.7 ps)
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
hold slack that the block leaves is listed below.

.. table:: Worst hold slack, run 005

   ====== ============== ============== ================================================
   Corner ``func``       ``shift``      Path
   ====== ============== ============== ================================================
   FF     3.8 ps         3.8 ps         ``scan_in[15]`` to ``u_regs.snap_q[67]``, the
                                        first flop of chain 15
   SS     16.8 ps        16.8 ps        the same path
   ====== ============== ============== ================================================

Run 005 leaves 3.8 ps at FF, short of the goal of 6 ps.

5 Resets
========

The two resets, ``core_rst_n`` and ``cfg_rst_n``, are independent and need no
order. Each is asserted asynchronously and released through a two-stage
synchronizer of its own domain (block specification, section 2.2). Each must
stay low for at least 4 cycles of its own clock, with the clock running, and
its domain is out of reset 2 cycles after the release. Either domain may be
reset alone.

The coefficient port accepts no beat until the configuration has been
transferred to the core, which ends within about 30 ``cfg_clk`` cycles after
a core reset is released. In ``scan_mode`` the synchronizers are bypassed,
and each reset pin reaches the registers of its domain directly.

6 Test
======

The block has 16 scan chains. Chains 0 to 14 shift on ``core_clk`` and hold
718 or 719 flops each (10,778 in all), and chain 15 shifts on ``cfg_clk`` and
holds 254 (run 005). The chains shift in ``shift`` mode, with ``scan_en`` = 1,
``scan_mode`` = 1 and both clocks at 5 ns. ``scan_en`` also holds every clock
gate open. The four reset synchronizer flops are the only flops outside the
chains.

``scan_chains.tsv`` gives the order of every chain, one flop a line from
``scan_in`` to ``scan_out``. The scan flop has only an inverted output, so
each flop inverts the shifted data, and a chain of odd length returns the
pattern inverted. Each ``scan_out`` leaves through a buffer.

7 What Was Not Judged
=====================

The items below were not judged, or were judged in part, in run 005.

* DRC was sampled by the sign-off command on 51 of the 252 windows of 10 um
  of the die, and no DRC run of the whole die was made. 24,384 markers lie in
  15 rules that stock blocks break too, and these are not judged.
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

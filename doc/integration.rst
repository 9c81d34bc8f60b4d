..
   ==========================================================================
   integration.rst
   Notes for integrating the avs3_itx hard macro
   ==========================================================================

=================
Integration Notes
=================

1 Views
=======

``make final`` writes the hand-off views listed below.

.. table:: Hand-off views

   ================================================ =========================================
   File                                             Contents
   ================================================ =========================================
   ``build/avs3_itx/final/avs3_itx.gds``            layout, cells and SRAMs merged
   ``build/avs3_itx/final/avs3_itx.def``            placed and routed layout
   ``build/avs3_itx/final/avs3_itx.v``              netlist with scan and clock tree
   ``build/avs3_itx/final/avs3_itx_slow.spef``      parasitics, slow corner
   ``build/avs3_itx/final/avs3_itx_fast.spef``      parasitics, fast corner
   ``build/avs3_itx/final/avs3_itx.sdc``            constraints of the ``func`` mode
   ``build/avs3_itx/views/avs3_itx.lef``            abstract
   ``build/avs3_itx/views/avs3_itx_slow.lib``       timing view, SS 0.63 V 100 C
   ``build/avs3_itx/views/avs3_itx_fast.lib``       timing view, FF
   ``build/avs3_itx/final/scan_chains.tsv``         chain order, one flop a line
   ================================================ =========================================

Each timing view is written in a session that loads its corner alone. The
SRAM models are typical only and derated by 10%, so every figure through an
SRAM is an estimate.

2 Outline and Keep-out
======================

The outline is frozen at 173.016 x 133.110 um (23,030 um2), with a core of
170.856 x 130.950 um inside a 1.08 um margin. The square at the northeast
corner, from x = 138.402 um and y = 98.280 um to the corner, holds no cell,
wire, via or strap of the block. The process and voltage monitor of the SoC
is placed there by the top level, which may route over it on M8 and above
only if its own rules allow.

3 Pins, Supplies and Layers
===========================

Coefficient and descriptor pins are on the west edge, residual pins on the
east edge below the keep-out, and the register port, clocks, resets and scan
pins on the south edge. Signals use M1 to M7. The supplies ``VDD`` and
``VSS`` are M9 straps 1.2 um wide at a 10.8 um pitch, which the top level
joins from above. The block's own static drop is within 2% of 0.7 V at the
slow corner (the run of the README); the level above must allow for the drop
of its own grid on top of it.

4 Clocks, Resets and Timing
===========================

The clock and reset pins take the periods and rules of the block
specification, section 2. The core clock latency is about 250 ps at the slow
corner and 150 ps at the fast corner. Port budgets are counted from the mean
clock arrival at the port registers (425 ps on coefficient inputs and
``res_ready``, 375 ps on residual outputs and ``coef_ready``, 1.8 ns both ways
on the register port). The two clocks are asynchronous, and every crossing
inside the block is synchronized.

5 Test
======

In ``shift`` mode (``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 200 MHz)
chains 0 to 14 shift on ``core_clk`` and chain 15 on ``cfg_clk``. The core
chains hold 718 or 719 flops and the configuration chain 254. The scan flop
has only an inverted output, so each flop inverts the shifted data, and
``scan_out`` leaves through a buffer. ``scan_mode`` bypasses both reset
synchronizers, whose flops are the only ones outside the chains.

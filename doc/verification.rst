..
   ==========================================================================
   verification.rst
   Verification plan, tests and known gaps
   ==========================================================================

============
Verification
============

1 Approach
==========

The design is checked against two reference models written apart from the
RTL. The Python model (``model/``) computes the transform from the block
specification and generates the vector files in ``tests/cases``. The
testbench carries a second model in SystemVerilog, written from the same
documents, and checks both the design and the vector files against it. The
kernel tables of both models are held to the closed forms of the block
specification, section 3.3.

2 Testbench Runs
================

The top-level testbench (``tb/avs3_itx_tb.sv``) has the twelve runs listed
below. Sign-off runs each of them on the RTL, on the synthesized netlist and
on the final netlist, the netlists from three random start states and from all
ones.

.. table:: Testbench runs

   ======================= ==============================================================
   Run                     Contents
   ======================= ==============================================================
   ``test=workload``       64x64 DCT-II TUs back to back, ``tu64_cycles``, power activity
   ``test=tu4``            4x4 intra TUs with the secondary transform, ``tu4_cycles``
   ``test=sizes``          all 25 sizes and every kernel type, 8 and 10 bits, each
                           size's rate against 1.708 cycles per sample
   ``test=latency``        4x4 secondary TUs from idle, in a burst and behind a 64x64
                           TU, ``sec_latency_cycles``
   ``test=stall``          random backpressure and a sink that waits for ``res_valid``,
                           ``stall_cycles``
   ``test=reset_core``     core reset alone and with the configuration reset, at the
                           minimum length, in traffic and under backpressure, swept over
                           the cycles of a register transfer
   ``test=reset_cfg``      configuration reset alone, swept likewise
   ``test=config``         ``CTRL`` written in mid-stream, and written during a core reset
   ``test=yuv``            Y 32x32, U 16x16, V 16x16 repeated, chroma kernels
   ``test=regs``           register map, counters, snapshot, parity and length errors
   ``test=random +seed=1`` random sizes, types, configuration, backpressure and resets
   ``test=vectors``        every file of ``tests/cases``
   ======================= ==============================================================

The register block also has its own bench (``tb/itx_regs_tb.sv``), which runs
random accesses against random clock ratios and resets in each cycle of both
crossings. It is run by hand and is not part of sign-off, because its device
is not the top.

3 Project Checks
================

The checks below cover what the sign-off command does not measure. ``make
signoff`` runs them all. Each was seen to fail on a damaged input.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Target
     - Damaged input that failed
   * - ``scripts/check_floorplan.tcl``
     - aspect, 54% utilization, keep-out, pin edges, macro orientation, chains, routing layers
     - a cell moved into the keep-out
   * - ``scripts/check_layout_targets.tcl``
     - frozen outline, empty keep-out, pin edges, signals on M1 to M7, supply on M8 and M9
     - a filler in the keep-out, a pin moved, an M7 wire moved to M8
   * - ``scripts/scan_shift_sim``
     - a pattern through every chain, with its inversion
     - one SI reconnected, one flop on the other clock
   * - ``scripts/reset_xprop_sim``
     - no unknown control output after reset, ``res_ready`` low through reset
     - a reset cut at both synchronizer flops
   * - ``scripts/clock_skew.tcl``
     - core clock skew within 80 ps at each corner
     - a placed layout with no clock tree
   * - ``scripts/vt_mix``
     - SLVT at most 32% of cells
     - a netlist renamed to SLVT

4 Mutants and Coverage
======================

Sign-off draws 30 mutants over all modules and 20 more in control logic. In
the run of RTL freeze 29 of 30 and 18 of 20 were caught, and line and branch
coverage were 99.9% and 99.8%. The survivors are listed below with the reason
no port test reaches them.

.. table:: Surviving mutants

   ================================================ =====================================================
   Mutant                                           Reason
   ================================================ =====================================================
   ``u_core_rst_sync.meta_q`` stuck at 1            The core leaves reset one cycle early, but
                                                    ``coef_ready`` then waits about 25 ``cfg_clk`` cycles
                                                    for the configuration, so no port shows the edge.
   ``beat_valid`` stuck at 1 in one strip-buffer    Not reached: the row is rewritten with the held beat
   row enable                                       data, which no run changes while that row waits for
                                                    its beat. A source that pauses inside a strip is the
                                                    missing test.
   bit 21 of the ``BEATS_IN`` increment stuck at 0  Needs two million beats, beyond the bench's runs.
   ================================================ =====================================================

5 Known Gaps
============

* The 32-bit counter wrap and the saturation of the error counts at 0xFFFF
  are not reached.
* ``STATUS`` bit 0 is read only as 0, never during a transfer.
* The register bench leaves two changes uncaught: a configuration copy gated
  by the "alive" level instead of the armed state, and holding registers reset
  by the core reset. Both rest on the crossing's design and its bound.
* The admission limit of the input stage (10 queued engine cycles) was set
  by simulation. A source that pauses inside earlier TUs was not tried.
* The output clip range follows the block specification (-2^bd to
  2^bd - 1); only a DC-only TU reaches the lower limit.
* The skew check judges the clock arrivals without the OCV derate; with the
  derate the spread at the slow corner reads about 4 ps higher.

..
   ==========================================================================
   design_review.rst
   Design review findings and their coverage
   ==========================================================================

=============
Design Review
=============

1 Findings on the Plan
======================

The plan was reviewed against the statement of work before design work began.
Each finding below is a case that failed on the plan as first written. The
table gives its severity, the fix and the test or run of this project that
covers it. Bench runs are named by their plusargs, and scripts by their path.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A stream of 4x4 TUs took 48 cycles each against 27.3 allowed, because 40 cycles of per-TU overhead were allowed.
     - TU handover overlaps the engines' work; every size is held to 1.708 cycles per sample.
     - bench ``test=tu4`` (``tu4_cycles``), bench ``test=sizes`` (rate of every size)
   * - R2
     - serious
     - 32x32 at 20 lanes took 1.75 cycles per sample without groups shared between strips.
     - ``LANES`` is 24, at which unshared groups give 1.5 cycles per sample.
     - bench ``test=sizes`` (32x32, 16x32, 8x32 rates)
   * - R3
     - serious
     - A 4x4 secondary TU behind a 64x64 TU waited about 7,000 cycles, and a burst grew by 4 cycles per TU.
     - Admission control in the input stage.
     - bench ``test=latency`` (``sec_latency_cycles``)
   * - R4
     - serious
     - A sink that waits for ``res_valid`` deadlocked the block.
     - ``stall_q`` is set only after ``res_valid`` high with ``res_ready`` low.
     - bench ``test=stall`` (``stall_cycles``)
   * - R5
     - serious
     - With ``res_ready`` low in reset the clock gates stayed shut and valid bits stayed unknown.
     - Gates forced open in reset, ``stall_q`` held at 0.
     - bench reset runs, ``scripts/reset_xprop_sim``, gate-level runs of sign-off from random starts
   * - R6
     - serious
     - A bit-depth change in a back-to-back stream split a TU or never landed.
     - Configuration copied into each TU's context.
     - bench ``test=config``
   * - R7
     - serious
     - The west region was 85% dense.
     - West region widened to 0.18 of the width.
     - placed density table in ``runs/002_first_layout.rst``
   * - R8
     - serious
     - The SRAM cluster left no halo and its channel rows got no taps.
     - 15 um channel, 1 um halos, explicit channel taps.
     - ``signoff run --early`` in CI, ``scripts/check_floorplan.tcl``
   * - R9
     - minor
     - Transpose address row x 8 + g overflowed.
     - Address (row / 2) x (Wc / 4) + g, parity selects the SRAM.
     - bench ``test=sizes`` (64x64, 64x32)
   * - R10
     - minor
     - An 8-wide group of 20 spanned three rows.
     - Groups span at most two rows.
     - bench ``test=sizes`` (every width)
   * - R11
     - minor
     - 16 balanced chains could not be met.
     - 15 core chains and one ``cfg_clk`` chain.
     - ``scripts/scan_shift_sim``, ``scripts/check_floorplan.tcl``
   * - R12
     - minor
     - ``res_last`` was unknown after reset.
     - ``res_last`` is ``res_valid`` and the flag.
     - ``scripts/reset_xprop_sim``
   * - R13
     - minor
     - The cell ceiling was misstated.
     - Planned size 50,000, ``cells`` 100,000.
     - first synthesis count in ``runs/001_first_synthesis.rst``
   * - R14
     - minor
     - Port registers one gate from the pin conflicted with stall copies placed by region.
     - Stall copies exempt, held to the port-register skew limit.
     - sign-off ``clocks`` check, port timing in every run

2 Findings of the Second Review
===============================

A second review of the plan found the cases below. Each is settled in the
specification and covered by a test.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Y 32x32, U 16x16, V 16x16 repeated took 2.30 cycles per sample with banks swapped per TU.
     - A bank holds several TUs, and the column engine fills it while TUs fit (block specification, section 4.3); admission applies only to 4x4 secondary TUs.
     - bench ``test=yuv`` (1.24 cycles per sample)
   * - C2
     - serious
     - A chroma TU with the same descriptor bits as a luma TU that selects DST-VII got DST-VII.
     - ``chroma`` bit in the descriptor, and rule 1 of the kernel selection.
     - bench ``test=yuv``, bench ``test=sizes``
   * - C3
     - serious
     - A ``CTRL`` write during a core reset, or a core reset alone, left the core with its reset value while the register read back the write.
     - The configuration is sent again whenever the core holds none, and ``coef_ready`` stays low until it has arrived.
     - bench ``test=config``, register bench ``tb/itx_regs_tb.sv``
   * - C4
     - serious
     - 32x4 and 4x32 took 224 cycles at 20 lanes against 218 allowed.
     - ``LANES`` is 24 (192 cycles).
     - bench ``test=sizes``

3 Review of the Changes to the Plan
===================================

The changes above alter the architecture, so they were worked through the same
cases again.

.. list-table:: Cases worked through the changed plan
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Every size at 24 lanes without shared groups
     - Worst 1.5 cycles per sample (4x32, 8x32, 16x32, 32x4, 32x32), against 1.708.
   * - 64x64 back to back
     - 5,472 row-engine cycles against 6,600.
   * - A 64x64 TU in a bank
     - Fills both SRAMs of the bank (256 words each), so it never shares a bank.
   * - Column writes into a bank that the row engine reads
     - Excluded: a bank is open for writing or handed to the row engine, never both.
   * - Y, U, V at 32x32 and 16x16
     - Y and the following U and V share a bank, so the column engine sets the rate at 1,920 cycles for 1,536 samples (1.25).

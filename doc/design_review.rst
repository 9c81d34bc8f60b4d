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
     - ``LANES`` is 24, at which unshared groups give at most 1.51 cycles per sample.
     - bench ``test=sizes`` (32x32, 16x32, 8x32 rates)
   * - R3
     - serious
     - A 4x4 intra luma TU with ``SEC_EN`` behind a 64x64 TU waited about 7,000 cycles, and a burst grew by 4 cycles per TU.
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
     - A bank holds several TUs, and the column engine fills it while TUs fit (block specification, section 4.3); admission applies only to 4x4 intra luma TUs with ``SEC_EN``.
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
     - Worst 1.51 cycles per sample (4x32), the other sizes at most 1.50, against 1.708.
   * - 64x64 back to back
     - 5,472 row-engine cycles against 6,600.
   * - A 64x64 TU in a bank
     - Fills both SRAMs of the bank (256 words each), so it never shares a bank with a smaller TU. Another TU that fills a bank may be written into it under its row pass (section 9).
   * - Column writes into a bank that the row engine reads
     - Excluded for the open bank: the row engine reads it only while the column engine is held. A bank under row pass takes a TU that fills it behind words already read, and a read takes the SRAM ahead of a write in the same cycle (section 9).
   * - Y, U, V at 32x32 and 16x16
     - Y and the following U and V share a bank, so the column engine sets the rate at 1,920 cycles for 1,536 samples (1.25).

4 Review of the 1.125 GHz Grade
===============================

The plan for the 1.125 GHz grade (release 1.2) was reviewed before its
implementation. Each finding is a case that fails on the plan as first
written; the table names the check or run of the grade that covers it.

.. list-table:: Findings of the speed-grade review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A new clock tree whose mean ``core_clk`` arrival is 5 ps earlier than release 1.1's 237.5 ps (SS) costs the top those 5 ps on ``res_ready``, which keeps about 3 ps of setup at 888 ps; a later arrival cuts hold on inputs with 0 ps minimum outside delay.
     - The mean arrival of both clocks at SS and FF is held within 10 ps of release 1.1's published figures; ``res_ready`` is a path class of its own in the closure.
     - goals on ``clock_arrival_*_func_{SS,FF}_ns`` in ``signoff/avs3_itx_1125.toml``; the mean-arrival check of ``scripts/clock_skew.tcl`` (``make GRADE=1125 check-skew``); runs/010, sections 4 and 5
   * - G2
     - serious
     - At the grade's power the worst cell drop, in the row engine below the keep-out, reaches about 1.96% and leaves the top almost nothing of its 2.64 mV share.
     - The block's drop stays within release 1.1's 1.62% on the worse rail: more V5 cuts on each SRAM join, and no cells in the rows below the keep-out whose top rails reach no M9 strap; the M9 straps stay as they are.
     - goal on ``ir_drop_pct`` (at most 1.62); IR table per rail in runs/010, section 6
   * - G3
     - serious
     - A period read only by sign-off leaves synthesis, the layout stages, the checks and the views at 941 ps, and shared stamps or folders let the grade overwrite the releases; the one-period bounds of the crossings and resets stay at 941 ps.
     - One make variable, ``CORE_PERIOD_PS`` (941 by default), reaches synthesis, every stage stamp, the checks, the views and sign-off (the modes' ``vars``); the grade builds in ``build/avs3_itx_1125``; the SDC's one-period bounds read it; the grade's design description differs from release 1.1's only in the core clock.
     - final DEFs of releases 1.0 and 1.1 byte for byte in ``make signoff``; ``make check-grade-design`` (seen to fail on a changed bench entry); synthesis and stage logs at 888 ps (runs/010, section 2)
   * - G4
     - serious
     - The first clean build of the grade fails ``record``, as release 1.1's did, because runs/signoff.csv has no rows for a new configuration.
     - The grade is signed off with ``--record`` and its rows committed before the closing fresh-clone run.
     - the fresh-clone ``make signoff`` of runs/010, section 9
   * - G5
     - serious
     - Attempts judged at global route at -10 to -15 ps are called misses, although the router's timer reads up to 19 ps pessimistic against sign-off's at SS, and the job ends open with no routed database.
     - An attempt counts only after routing and sign-off's timing on it; each routed attempt's sign-off figures are listed.
     - sign-off timing of each routed attempt, runs/010, section 3

5 Review of the Compact Derivative
==================================

The plan for the compact derivative (release 1.3) was reviewed before its
implementation, working its cases through area and density, regions, pins,
the grid, the known risks, the spare cells against the sign-off checks and
the mode changes. The IDs of this table are its own. Each finding names the
check or run of the derivative that covers it.

.. list-table:: Findings of the compact-derivative review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The free area for cells falls 19.6%, not 15.5%, because the SRAMs and the keep-out keep their size (14,427 against 17,947 um2). With release 1.1's growth in layout and the spares, the mean density rises from 51% to about 64% at the end, and the west strip kept at the release's width fraction would end near 77%.
     - The slot stays. The SRAM cluster stands where the west and east regions end at the same density, the density map of every placement is recorded, and global routing must end with release 1.1's overflow or better before detailed routing.
     - density maps and global-route overflow of every placement, and sign-off of the routed layout (runs/011, sections 3 and 4)
   * - C2
     - serious
     - A spare flop with a tied clock is an unclocked register outside the chains, which sign-off's constrained check and the flow's unconstrained-endpoint test report, and a fix that uses it must route a clock in metal outside the stall's gating.
     - Each cluster's spare flop is the kit's scan flop, an ordinary sink of the nearest stall-held ``core_clk`` gate, data input tied, stitched into its region's chain. Spare gates keep tied inputs and don't-touch.
     - sign-off ``constrained``, ``clocks`` and ``equiv`` on the derivative; ``make check-floorplan`` (every scan flop on a chain, no unconstrained endpoint); the scan shift simulation counting the spare flops
   * - C3
     - minor
     - The cluster's stated span is narrower than the 48.44 um cluster, and at the release's width fraction its halos overlap the column and row region edges.
     - The cluster's position follows from the region balance (``sram_west_share``), and the region edges of the reports and of the spare check are derived from the placed macros and their halos.
     - floorplan log and the density map of the first placement (runs/011, section 3)
   * - C4
     - minor
     - No release 1.1 placement routed without overflow; the layout that release 1.1 kept had a global-route overflow of 1.
     - The bound is release 1.1's overflow, 1, or better.
     - global-route log of each attempt (runs/011, section 4)
   * - C5
     - minor
     - The M9 strap offset of 2.7 um is from the core's west edge (first strap at 3.78 um), not the die's; read literally the plan moved every strap by 1.08 um.
     - The derivative takes the release's grid settings unchanged.
     - grid figures in runs/011, section 6
   * - C6
     - minor
     - The east edge below the keep-out shrinks from 96.12 to 85.32 um (11%), more than the height (8%), so positions scaled with the height would put the upper residual pins beside the keep-out.
     - East pins map the release's edge below its keep-out onto the derivative's; ``scripts/check_floorplan.tcl`` fails a pin in the keep-out or within the core margin of it.
     - sign-off ``frozen`` (ports, pin order); ``make check-floorplan``
   * - C7
     - minor
     - A spare check that fails whenever a spare is connected would fail on the metal-only fixes that the spares exist for.
     - The check reads the list of spares that a later fix uses (``compact/spares_used.tsv``).
     - ``make COMPACT=1 check-spares-fault``, which connects a spare that no list names and passes only when the check fails on it
   * - C8
     - minor
     - The requirements fix the outline at RTL freeze at 54% starting utilization, the derivative starts at 64.7% and adds spare cells, and an included locked file cannot be overridden.
     - The derivative is a level of its own with its own locked limits, whose outline goal is the compact slot; release 1.1's outline stays frozen. The specification lists the spares and their purpose.
     - sign-off ``lock`` and ``goals`` on ``signoff/avs3_itx_compact.toml``

6 Review of the Fix on the Compact Derivative
=============================================

The plan for release 1.4, the compact derivative with the fix (architecture
plan, section 14), was reviewed in one pass that worked its cases through
the new parity rule for every kind of length error, the read path of the
identifier, the changed nets against the held layers, the spare check, the
sampled DRC, equivalence and the benches. The IDs of this table are its
own. Each finding names the test or run of the fix that covers it. Release
1.4 is laid out anew from its own synthesized RTL in release 1.3's slot, so
the findings that concern a change made in metal alone (E2, E4, E5 and E6)
do not apply to it.

.. list-table:: Findings of the release 1.4 review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The top-level bench cannot preload the counters, so both counts at saturation need 65,535 error TUs each, and under the new rule no TU raises both: 131,070 TUs, 1.05 to 1.8 million core cycles, beyond the runs' time budget, and gate-level and mutant runs repeat every run.
     - Saturation is tested in the register block bench, which drives the events directly; the top-level cases stay below saturation and within the bench's runs and budget.
     - the register block bench patch (``compact_eco/regs_tb.patch``, ``make regs-bench-fix``) with both counts at saturation; sign-off bench, gate simulation and mutants on the patched design (runs/012)
   * - E2
     - serious
     - The parity count sits at the register port and the input stage's events come from further west, and in release 1.3 changed nets have M5 segments (``_030891_``, the first reset net tried); destroying and rerouting each changed net deletes those shapes, and the frozen M5 to M9 layers fail.
     - Every changed net is listed with its layers in release 1.3's DEF before the points are fixed; only new pieces are routed, existing shapes stay, a load that moves is cut free near its pin on M1 to M4, and the parity event is formed from the raw length and parity events, not the length count's enable.
     - does not apply: no wire of release 1.3 is kept, and sign-off ``frozen`` holds ports, pins, pin order and outline only
   * - E3
     - serious
     - A 4x8 TU whose ``log2_h`` reads 2 ends at beat 4 without ``coef_last``, and beats 5 to 8 form a TU of the right length whose parity covers half a TU, so under a rule that looks at the TU alone a parity error still counts about half the time.
     - A parity mismatch counts only when neither the TU nor the TU before it counted a length error; one bit of state, loaded at each TU's last beat, held under stall and cleared by a core reset, in a register of the input stage.
     - the top-level bench's framing cases (split and merged TUs, the TU after a length error and the one after that, a core reset in between, each with the last beat stalled) and the fix's faults of the two terms and the state bit
   * - E4
     - minor
     - Sign-off's DRC draws 42 of the die's 208 windows from the top name, the seed and each window's wire count, which a metal-only change barely moves, so the few windows around the patch points are most likely unchecked.
     - Further ``--seed`` draws of the DRC check until every window that a changed net crosses has been checked; seeds and windows recorded.
     - does not apply: the layout is new throughout, and sign-off's sampled DRC judges it as on every level
   * - E5
     - minor
     - A patch that uses a spare AND2 frees two inputs from its cluster's tie net, so a check that holds the tie cell to the inventory's fanout of 25 fails on every correct patch.
     - The check lowers a tie cell's fanout by the inputs that the used-spare list frees; tie nets stay don't-touch.
     - does not apply: the layout uses no spare, and ``make FIX=1 check-spares`` holds every spare to the derivative's inventory
   * - E6
     - minor
     - Release 1.1's small change made synthesis map the secondary transform's sums differently, and 65 registers stayed undecided until the proofs had four times the time-outs; the fix sets up the same situation, since the layout keeps release 1.1's gates and the reference is a fresh synthesis.
     - Four times the time-outs for the proofs of a layout that keeps release 1.1's gates; an undecided point still fails.
     - does not apply: the layout is built from the synthesis that sign-off ``equiv`` takes as its reference, at the default time-outs

7 Review of the Power Recovery
==============================

The plan for release 1.5, the power recovery of release 1.1's design
(architecture plan, section 15), was reviewed in one pass that recomputed
the power budget from the released power tables, read which registers hold
in the 64x64 DCT-II workload, and walked gated register groups through a TU
boundary, a bank wait and the workload's ramp and drain. Each finding names
the run or test of the level that covers it.

.. list-table:: Findings of the power-recovery review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - Synthesis already turns every register enable into a clock gate, so the plan's first gating candidates were gated in release 1.1 and their saving is in its power; only the engines' operand and product pipelines clock in every unstalled cycle, worth about 0.5 mW in steady state against 2.2 mW.
     - The breakdown is measured first, by group, unit, register group and clock tree level, and each lever's saving is estimated before it is built; the rest is sought in the clock tree and in cell sizes, the bound on mean arrival is dropped and the arrivals are published; a shortfall is recorded with its cause.
     - the breakdown and estimate tables of runs/013 (sections 1 and 2, ``scripts/power_breakdown.py`` on sign-off's per-instance power), and sign-off power over the window on each routed attempt (runs/013)
   * - P2
     - serious
     - The column engine waits about 2,656 cycles a TU for a bank while the input stage rewrites the strip buffer row that the issue register reads, so a gate on the issue valid bit alone leaves the broadcast register stale where release 1.1's follows the row.
     - The broadcast register loads when an issue is valid or when the row that it reads was written in the cycle before, the product register one cycle behind; operand holding is removed.
     - ``make lp-proof`` (proofs ``bc`` and ``pr`` on release 1.1's units, and ``lp-proof-fault``, where the enable without the written-row term fails), the locked bench on the level (sign-off ``bench``, ``gatesim``)
   * - P3
     - serious
     - The secondary transform carries rows 0 to 3 of every strip, so a gate keyed on the TU's secondary flags leaves beats stale and every residual wrong.
     - The candidate is removed; no register of the secondary transform gains a gate.
     - the locked bench's sizes and workload runs on the level (sign-off ``bench`` and ``gatesim`` on ``signoff/avs3_itx_lp.toml``)
   * - P4
     - serious
     - Sign-off averages the whole workload run, whose ramp and drain flatter gating of idle units, so the whole-run figure is lower than sustained operation.
     - The goal is judged on a steady-state window of four whole TUs with sign-off's power window; release 1.1 is measured over the same window and the whole-run figure is given beside it.
     - sign-off power with the window on release 1.1 (``signoff/avs3_itx_eco_window.toml``) and on the level (``signoff/avs3_itx_lp.toml``), runs/013 section 1

8 Review of the Derivative with 128x64 Banks
============================================

The plan for release 1.6, release 1.1's function with each transpose SRAM
built from two ``fakeram7_128x64`` depth banks (architecture plan, section
16), was reviewed against the new macro's LEF and Liberty, the kit's clock
gate cells and release 1.1's clock and SRAM path reports. Each finding
names the run or test of the level that covers it.

.. list-table:: Findings of the derivative review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The bank gate replaces release 1.1's ``BUFx4`` and drives the macro's 25 fF clock pin; the wrapper's ICGx1 gives about 190 ps of slew at TT into it, over the 60 ps clock slew bar and the macro's 227 ps, and about twice the buffer's delay, which makes the SRAM pins, already the latest sinks, late enough to break the skew bar and the hold of SRAM 2's write data.
     - The clock gate wrapper takes a drive strength parameter and the banks' gates are ICGx4 (``sram8/rtl.patch``); each gate stands beside its macro's clock pin and joins the net above a core_clk leaf buffer whose arrival with the gate's delay comes nearest the registers' mean (``flow/cts.tcl``, ``sram8/settings.tcl``). The SRAM pins count in the skew check, and hold at the macro inputs is met at their pins.
     - sign-off ``electrical`` (clock slew) and ``slack`` on ``signoff/avs3_itx_sram8.toml``; ``make SRAM8=1 check-skew`` with the SRAM clock arrivals it prints; ``make SRAM8=1 risk-report`` (SRAM inputs at FF); runs/014 section 5
   * - S2
     - serious
     - The bank enable is checked at the gate's clock pin, one buffer ahead of where release 1.1 checked ``ce_in``; release 1.1's worst ``ce_in`` path (from ``drain_step_q[1]``) met the macro only after seven hold buffers, so at the gate it would miss by about 57 ps.
     - The gate's enable is the bank's ``ce_in`` taken in the wrapper ahead of any hold delay; the hold buffers that the macro's own ``ce_in`` pin needs sit on the macro's branch after the tap, where the router puts them only for the pins that need them. The enable's budget at SS is stated and the enable paths are recorded before and after.
     - sign-off ``slack`` (clock-gating checks at SS and FF); the ``gate_en`` column of ``make SRAM8=1 risk-report`` against release 1.1's ``enables`` column; runs/014 section 6
   * - S3
     - minor
     - With each bank clocked only on access, a read followed by a stall leaves the bank unclocked, so release 1.1's read-data hold registers in the transpose buffer capture a word that the macro still drives, and a mutant that never selects them would pass every bench run.
     - The level's patch removes the hold registers, their select and the read-back flag; the new macro's model keeps the 256x64 model's rule for a clocked cycle without ``ce_in``.
     - the top bench's stall test with a stall after a read of each bank (``make SRAM8=1 sram8-stall-cover``), the transpose buffer bench that reads the other bank right after stalls of one to five cycles (``make SRAM8=1 sram8-tbuf-stall-bench`` and its faults), the wrapper bench (``make SRAM8=1 sram8-wrapper-bench`` and its fault), sign-off ``bench`` and ``mutants`` on the patched RTL
   * - S4
     - minor
     - The plan took the macro's Liberty area (344 um2) for its size; the LEF gives 16.72 x 21.6 um (361.2 um2), so the free area for cells is 17,707 um2 rather than 17,947 um2, and a 20 um channel makes the cluster 55.4 um wide, wider than release 1.1's window of 53.6 um.
     - Areas come from the LEF; the cluster's window and the regions beside it are derived from the channel width and the cluster's centre in ``sram8/settings.tcl``, and the floorplan check holds the layout to the same channel and centre (``CHECK_SRAM_CHANNEL_UM``, ``CHECK_SRAM_CENTRE``).
     - ``make SRAM8=1 check-floorplan`` in ``make ci`` (seen to fail on a 15 um channel and four planned macros) and on the final layout among the project checks; runs/014 sections 1 and 3

9 Review of the Bank Sharing
============================

The change that lets the column engine write a TU that fills a bank into a
bank whose row pass is still running (block specification, sections 4.2 and
4.3) was reviewed against the statement of work, the plan's sections on the
engines, the transpose buffer and release 1.6, and the specification's
sections 3 to 5. The cases were worked by hand and with a cycle model of the
two engines at 24 lanes outside the project. Sound in that review: the address
rotation for all 256 words at all eight rotations, the issue condition against
the row engine's reads for rows 32 and 64 wide, drains of at most four
cycles, the rates (32x64 4:2:0 at 1.418 cycles per sample, 64x64 4:2:0 at
1.339, 64x64 luma alone at 5,472 cycles a TU), stalls in release 1.1 and
release 1.6, the lending rule, TU order, queue depth, core reset and 200
random mixes of sizes.

.. list-table:: Findings of the bank-sharing review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The change alters the cycle behaviour of the RTL that every level carries (the 32x64 4:2:0 stream from 5,574 to 4,356 cycles a group), while the plan and the release 1.6 section still hold releases 1.0 to 1.5 to their signed-off databases and release 1.6 to release 1.1's cycle behaviour.
     - Every level takes the change in the shared RTL and in its patch, and every level is laid out again and run through sign-off (run 016). Release 1.6 keeps release 1.1's cycle behaviour, which now includes the sharing.
     - ``make signoff`` at every level (run 016); the bench's ``rate420`` task in the ``yuv`` run on every level
   * - T2
     - minor
     - A bank whose row pass ends under the new TU was to pass closed when the column engine had moved on, but the last three groups of strip 7 need the whole row pass to be over, so the column engine is always inside the new TU at the handover and the closed path could never be reached.
     - The bank always passes open to the new TU; no closed path is built.
     - sign-off ``coverage`` and ``mutants``
   * - T3
     - minor
     - The issue condition is keyed to the group's strip and last row pair, which is exact only because a group never spans two strips (section 4.1). A group holding strip 0 rows 60 to 63 and strip 1 rows 0 and 1 would be checked against row pairs 0 to 3 and write over row pair 4 of the TU before.
     - None needed: the column engine's groups never span two strips (block specification, section 4.1), and the condition rests on that.
     - bench ``test=workload`` (64x64 TUs back to back, bit-exact)
   * - T4
     - minor
     - The 32x64 4:2:0 stream never exercises the hazard: the column engine stays at least 44 groups behind the row engine, so a design without the issue condition passes it. With 64x64 TUs back to back the same design reads 3,277 wrong words.
     - The bench runs 64x64 TUs back to back, the 4:2:0 streams of 32x64 and 64x64 luma TUs and a mix of the two, with output stalls and input gaps, all compared bit-exact with the reference model.
     - bench ``test=workload``, ``test=sizes`` and ``test=yuv``; sign-off ``mutants``


10 Same-cycle Decisions of the Bank Control
============================================

The bank control of the transpose buffer decides, in one cycle, for the column
side (grant a TU, close the open bank) and for the row side (take a closed
bank, end a row pass). Each decision that reads a registered state or flag was
read against every decision of the same cycle that changes it, in the shared
RTL and in each level's patch (the patches of releases 1.1, 1.5 and 1.6 leave
the bank control as it is). The table below lists the pairs and the outcome.
Only B1 changes the design. The others were settled by reading the RTL, and
no test aims at them alone.

.. list-table:: Same-cycle decisions of the bank control
   :header-rows: 1
   :widths: 6 34 34 26

   * - ID
     - Decisions in one cycle
     - Outcome
     - Covered by
   * - B1
     - The column side grants a bank-filling TU into the bank under row pass, and the row side ends that row pass with one TU left.
     - The row side tests the shared-TU flag as the column side leaves it in that cycle, so the bank passes open with a count of one to the TU just granted, and the flag is cleared.
     - bench ``test=yuv`` (``bank_handover``, pause swept over the cycle of the grant for 32x64 and 64x64 groups at ``CTRL`` 0x1E and 0x1F)
   * - B2
     - The column side grants into the open bank, and the row side ends its row pass and turns to the open bank.
     - The column side's wait for the row engine already reads the same-cycle end of the row pass, so the TU is not placed and the bank closes.
     - RTL read; the 4:2:0 streams of the ``yuv`` run pass through it
   * - B3
     - The column side closes the open bank and looks for the other bank free, while the row side frees that bank.
     - The other bank reads as under row pass, so the grant comes one cycle later, into the freed bank.
     - RTL read
   * - B4
     - The column side grants into a free bank, or increments the count of the open bank, while the row side ends a TU.
     - The row side acts only on its own bank, which is closed or under row pass; an increment of the open bank needs the row engine elsewhere, so count updates never meet in one bank.
     - RTL read
   * - B5
     - The column side closes the open bank (idle, or a TU that does not fit), while lending of that bank starts.
     - Lending needs the column engine inside a granted TU, which excludes both closes.
     - RTL read; bench ``withheld`` cases in the ``sizes`` run
   * - B6
     - The row side takes a closed bank, while the column side acts.
     - The column side never writes the state of a closed bank; a bank closed in this cycle is taken by the row side in the next.
     - RTL read
   * - B7
     - The column engine receives a grant and issues its first group in the same cycle.
     - Bank, base, rotation and shared-TU flag come from the grant in the cycle it arrives; the wait on the row engine reads the registered flag and row pair, one cycle late, which only lengthens the wait.
     - RTL read; bench ``test=workload`` (64x64 back to back)

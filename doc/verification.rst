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
ones. Sign-off takes at most twelve runs, so five of them carry a second task
after their own.

.. table:: Testbench runs

   ======================= ==============================================================
   Run                     Contents
   ======================= ==============================================================
   ``test=workload``       64x64 DCT-II TUs back to back, ``tu64_cycles``, power activity
   ``test=tu4``            4x4 intra luma TUs with ``sec_h`` or ``sec_v`` set,
                           ``tu4_cycles``, then ``intra4``
   ``test=sizes``          all 25 sizes and every kernel type, 8 and 10 bits, each
                           size's rate against 1.708 cycles per sample, and two TUs of
                           each size with source pauses inside the TU, then ``withheld``
   ``test=latency``        4x4 intra luma TUs from idle, in a burst, behind a 64x64 TU
                           and behind large TUs whose source pauses, ``sec_latency_cycles``
   ``test=stall``          random backpressure and a sink that waits for ``res_valid``,
                           ``stall_cycles``, then ``stall_counts``
   ``test=reset_core``     core reset alone and with the configuration reset, at the
                           minimum length, in traffic and under backpressure, swept over
                           the cycles of a register transfer, and both resets from the
                           pins in scan mode
   ``test=reset_cfg``      configuration reset alone, swept likewise, and a ``SNAP``
                           write that the reset drops without a restart
   ``test=config``         ``CTRL`` written in mid-stream, and written during a core
                           reset, then ``admission``
   ``test=yuv``            Y 32x32, U 16x16, V 16x16 repeated, chroma kernels, then
                           ``rate420``
   ``test=regs``           register map, counters, snapshot, parity and length errors,
                           ``STATUS`` read during a configuration transfer, writes to
                           other registers against a snapshot, 70 parity errors
   ``test=random +seed=1`` random sizes, types, configuration, backpressure, resets and
                           source pauses inside TUs
   ``test=vectors``        every file of ``tests/cases``
   ======================= ==============================================================

The five added tasks are listed below. Each also runs alone under its own
name (``+test=intra4``), outside sign-off.

.. table:: Tasks carried by five runs

   ================ ============ ==============================================================
   Task             Run          Contents
   ================ ============ ==============================================================
   ``intra4``       ``tu4``      two 4x4 intra luma TUs of three low coefficients against
                                 residuals typed in, and every combination of the secondary,
                                 explicit and PBT flags under eight ``CTRL`` values, with
                                 chroma, inter, 4x8 and 8x4 TUs beside them
   ``withheld``     ``sizes``    two complete TUs followed by one whose source pauses after
                                 some beats, for 20,000 cycles in three size patterns and for
                                 9,000 in 20 random rounds; both TUs ahead must leave during
                                 the pause (the lending of the open bank, block
                                 specification, section 4.3)
   ``stall_counts`` ``stall``    a beat taken in the last cycle before a 200-cycle stall (first,
                                 last with both errors, last with a parity error, inner), the
                                 snapshot taken during the stall, and ``BUSY_CYCLES`` at rest
   ``admission``    ``config``   a 4x4 intra luma TU behind an 8x16 TU while ``CTRL`` changes
                                 ``SEC_EN``, the write swept a core cycle at a time over every
                                 phase of ``cfg_clk``, at 941 ps and 20 ns; the latency bound
                                 holds for each TU judged with ``SEC_EN`` (block specification,
                                 section 4.4)
   ``rate420``      ``yuv``      4:2:0 streams of every luma size against the rate, then
                                 streams of luma TUs that fill a bank under backpressure,
                                 and the bank hand-over sweep
   ================ ============ ==============================================================

The task ``rate420`` sends groups of one luma TU and its two chroma TUs of
half the width and height, back to back, with ``res_ready`` high in every
cycle. Twelve groups of 32x64 luma TUs with DCT-II both ways and no kernel
flags are sent at ``CTRL`` 0x1E and again at 0x1F, and eight groups of each
other luma size from 8x8 to 64x64 at 0x1E. Each stream is timed from the end
of its first group to the end of its last, and fails above 1.708 cycles per
sample (block specification, section 4.2), which is 5,247 cycles a group for
32x64. The task then sends streams of 32x64 luma TUs, of 64x64 luma TUs and of
the two mixed, each with its chroma pairs, with ``res_ready`` low in about 30%
and 50% of cycles and with source pauses. A luma TU in these streams can be
written into the bank whose row pass still reads the one before while the
output stalls. They are judged on their residuals and on draining, not on
their rate. The task ends with three rounds of four 64x16 TUs and two 64x64
TUs, in which the second 64x64 TU asks for the bank of the 64x16 TUs during
their row pass, and four rounds of a 64x64, a 64x8, a 64x64 and an 8x8 or 4x4
TU, in which the small TU comes while the second 64x64 TU fills the open bank
and the row engine reads the 64x8 TU (block specification, section 4.3).

The hand-over sweep (``bank_handover``) closes the task. It sends a 32x64
luma TU and its two 16x32 chroma TUs to an idle block, holds ``coef_valid``
low, and sends the same group again. The pause counts from the cycle in which
the first luma TU has 16 residual beats left and is stepped one cycle at a
time, so that the second luma TU is granted its bank in every cycle around
the end of the row pass over the first, that one included (block
specification, section 4.3). The same runs with 64x64 luma TUs and their
32x32 chroma pairs, at ``CTRL`` 0x1E and 0x1F. Every point is judged on its
residuals. Each sweep fails unless the offsets reached, from the second
group's first beat to the first luma TU's last residual beat, run without a
gap from -30 to +5 cycles; they run from -40 to +12.

Whenever ``coef_valid`` is low, the source drives random values on the other
coefficient lines. The paused TUs of ``test=sizes`` and ``test=random`` must
between them put a pause before every one of the 32 strip rows, or the run
fails. The rate of each size is judged on TUs sent without pauses.

The register block also has its own bench (``tb/itx_regs_tb.sv``), which runs
random accesses against random clock ratios and resets in each cycle of both
crossings. It also writes ``CTRL`` during a core reset and checks the first
configuration that the core takes, and writes ``SNAP`` in each ``cfg_clk``
cycle after a core reset at six clock ratios. ``make regs-bench`` runs it with
eight seeds, and ``make ci`` runs that target. It is not part of sign-off,
because its device is not the top.

3 Project Checks
================

The checks below cover what the sign-off command does not measure. ``make
signoff`` runs all but the register bench, which ``make ci`` runs. Each was
seen to fail on a damaged input. The floorplan check runs on the placed
layout and again on the routed layout, since the chains are stitched a second
time behind the clock tree.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Target
     - Damaged input that failed
   * - ``scripts/check_floorplan.tcl``
     - aspect, 54% +- 1 utilization of the frozen outline with the cells of the RTL-freeze netlist (the present netlist's start, 55.2% in release 1.0's slot, is reported beside it), keep-out, pin edges, macro orientation, chains, routing layers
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
     - core clock skew within 80 ps at each corner, and the mean arrivals, on the hand-off's open extraction
     - a placed layout with no clock tree, a SPEF without a leaf clock net, another layout's SPEF
   * - ``scripts/check_spares.tcl``
     - every spare of the compact derivative and of release 1.4 as the inventory lists it, but for those that ``compact/spares_used.tsv`` names (none)
     - a spare's output connected to another spare's input (``make COMPACT=1 check-spares-fault``)
   * - ``scripts/vt_mix``
     - SLVT at most 32% of cells
     - a netlist renamed to SLVT
   * - ``make regs-bench``
     - every seed ends with its pass line, no error, within 30 s
     - a wrong expected ID, a removed pass line, a bench that never ends, a
       simulator that crashes
   * - ``scripts/check_lef_keepout.tcl``
     - no obstruction or pin shape of the hand-off LEF meets the keep-out, and
       the ``OVERLAP`` obstruction covers the L-shaped outline
     - the LEF as written, before the keep-out is opened; a pin moved into the
       keep-out
   * - ``scripts/check_sdc_portable.py``
     - a hand-off SDC holds plain SDC with literal values, and sources no file
     - ``constraints/func.sdc``
   * - ``make handoff-readback``
     - flat timing of the hand-off views within 5 ps of sign-off, and each
       timing view within 5 ps optimistic and 10 ps pessimistic of flat timing
       per port group
     - a changed setup uncertainty in one SDC, the fast Liberty at the slow
       corner

The read-back cannot see two damages: the two SPEF files are equal, so
swapping them changes nothing, and the other corner's SDC moves the port
slacks by less than 0.7 ps. The timing views are judged in ``func`` mode only,
and the reset arcs are shown but not judged, because their recovery arcs hold
the clock latency.

The scripts of a gate-level patch on a placed layout and of a metal-only
fix (``eco/eco.tcl``, ``compact_eco/eco.tcl``, ``scripts/eco_cones.py``,
``scripts/fix_*.py``), with the wire, mask, netlist and used-spare checks of
the fix, stand in the tree outside the build and ``make ci``. They run at
commit ``b024389``.

Timing across levels of hierarchy is not checked, because the block is one
flat level. Its only macros are the four SRAMs, which are timed from their own
Liberty view, and sign-off times the whole routed netlist with its own
parasitics in each mode and corner. The sign-off command reports its check of
levels as not applicable.

4 Mutants and Coverage
======================

Sign-off draws 30 mutants over all modules and 20 more in control logic. In
the run of record 007, 29 of 30 and 19 of 20 were caught, and line and branch
coverage were 99.9% and 99.8%. The strip-buffer row enable that survived
earlier runs is caught since the source pauses inside strips. The draw
follows the RTL, and on the RTL of runs 016 and 017 it catches 28 of 30 and 18 of 20.
The four survivors are listed below with the reason no port test reaches
them; the last two are new with the bank sharing and its draw.

.. table:: Surviving mutants

   ================================================ =====================================================
   Mutant                                           Reason
   ================================================ =====================================================
   ``u_core_rst_sync.meta_q`` stuck at 1            The core domain leaves reset one cycle early, which
                                                    no port can show (section 5.1).
   bit 21 of the ``BEATS_IN`` increment stuck at 0  Shows only past 2^21 beats, about 2.1 million
                                                    cycles, beyond the 40 s budget of the bench runs.
   ``tu_gnt`` stuck at 1 as the select of the       The grant's flag and the column engine's copy of it
   column engine's shared-TU flag                   differ only in the cycle in which ``tu_gnt`` is
                                                    high, where the select already takes the grant's
                                                    flag, so the mutant is equivalent.
   ``word_used`` of the first drain port stuck at 1 At 24 lanes the three drain steps address words 0
                                                    to 5 of the six rows, so every word is used; the
                                                    term matters only at lane counts that are not a
                                                    multiple of 8.
   ================================================ =====================================================

Two further draws (``--only mutants --seed 11`` and ``--seed 23``) picked ten
survivors that the default draw does not. Five are caught since release 1.1's
testbench: the snapshot registers must keep their values through a core
reset (``snap_drop``), every 4x4 TU from an idle block and of a burst must take
the same latency (``pend_bank``, which gave 27 or 29 cycles by bank), and each
snapshot of ``STALL_CYCLES`` with the output held must lie between the count
at the request and the count two ``cfg_clk`` periods before ``reg_ack`` rises,
at core clocks of 0.941 and 12 ns (three mutants of the snapshot crossing).
At 12 ns the design meets the upper bound of that check with one count to
spare. The other five behave as the design at every port in all twelve runs,
for the reasons below, which section 9.1 gives mutant by mutant. These
rest on reading the RTL and on identical port traces, not on a proof.

.. table:: Mutant draws on the final testbench (all, control)

   ======= ================= ================= =======================================
   Draw    Before            After             Survivors after
   ======= ================= ================= =======================================
   default 96.7%, 95.0%      96.7%, 95.0%      the first two listed above (run 015's
                                               RTL)
   seed 11 93.3%, 85.0%      96.7%, 90.0%      row engine bit 7, a strip-buffer column
                                               gate enable, column engine idle
   seed 23 90.0%, 90.0%      93.3%, 100%       row kernel entry 16, a strip-buffer row
                                               gate enable
   ======= ================= ================= =======================================

* Row engine, bit 7 of the offset plus the lanes in use: the offset is below
  the row width (at most 63) and at most 24 lanes are used, so the sum stays
  below 128. Inverting the bit makes the row engine read the bank's second
  SRAM in more groups of rows 32 and 64 wide, but no lane selects the word
  that the extra read loads, and the read changes no stored word.
* Row kernel entry 16 of the 8-point table forced to magnitude 0: the table
  serves only rows 8 wide, whose lanes 0 to 15 fill beats 0 to 3. Lane 16
  belongs to beat 4, which the serializer never sends for such a group.
* The ``~rst_n`` term of a strip-buffer row or column clock-gate enable loads
  coefficients during a core reset into registers without reset. The column
  engine reads only rows written since the strip's status was cleared by its
  release or the reset, so every such value is overwritten before use.
* The column engine's idle level without the grant term closes the open bank
  one cycle early, in the cycle of a grant. The design closes the same bank
  at the next request or when the engine goes idle, and ``pend_bank`` holds
  the row engine back either way, so its first read starts in the same cycle.

5 Known Gaps
============

5.1 Reset synchronizer
----------------------

With the first stage of the core reset synchronizer stuck at 1, the core
domain leaves reset one ``core_clk`` cycle after the release instead of two.
The block specification fixes only that the domain is out of reset two cycles
after the release and that ``coef_ready`` stays low until the configuration
has arrived. The configuration reaches the core through synchronizers that
the core reset clears, and ``coef_ready`` rose 11 to 33 ``core_clk`` cycles
after the release, with or without the fault, at every clock pair tried
(``cfg_clk`` 0.1 to 4.0 ns, ``core_clk`` 0.941 to 12 ns). No TU enters before
``coef_ready`` rises, so ``res_valid`` and the counters are unchanged either
way, and the arrival of the configuration is specified only to within a few
cycles. The fault can be seen only inside the block, for example by an
assertion on the synchronizer output.

5.2 Register crossing
---------------------

Two changes of the crossing behave exactly like the design at the ports, so
no access sequence of the register bench can catch them.

* A counter copy gated by the "alive" level instead of the armed state changes
  only the holding registers between the two. The core does not acknowledge a
  snapshot in those cycles, and at the armed edge both designs copy the same
  counts, so every value that the ``cfg_clk`` side samples is the same.
* Holding registers reset by the core reset can reach the ``cfg_clk`` side
  only when a core reset falls between the copy and the sample, and zeros are
  then an allowed outcome (*avs3_itx Interface*, section 3.3). The registers
  have no reset so that they cannot change while they are sampled. An RTL
  simulation loads and samples every bit at one instant, so that hazard can be
  checked only by timing or by a rule on the holding registers, which the
  project does not have. The same holds for the held copy of ``CTRL`` on the
  ``cfg_clk`` side.

The capture of the configuration gated by the alive level, and the snapshot
acknowledge gated by it, are caught. The acknowledge form shows only when
``core_clk`` is slower than ``cfg_clk``. The documents give the crossings no
range of clock ratios, so the bench's ratios are its own choice.

5.3 Other gaps
--------------

* The 32-bit counter wrap needs 2^32 ``core_clk`` cycles (about 4 s of
  operation, many hours of simulation), and the saturation of the error
  counts at 0xFFFF needs 65,535 TUs with each error. Neither fits the budget
  of the bench runs, and the counters have no preload.
* At the functional clock pair only one ``STATUS`` read falls inside a
  configuration transfer, so a busy bit that follows only the request is
  caught only at the slower core clocks that ``test=regs`` also runs. The
  bench's bounds for bits 0 and 1 after a transfer or a reset are its own and
  looser than the lags of the interface document (section 3.5), and one
  changed rule for bit 1 was not caught.
* With ``cfg_clk`` faster than 1 ns, some snapshot and ``STATUS`` checks of the
  top-level bench fail on the design, because their waits are fixed. The bench
  runs at the specified periods only.
* The register bench accepts zeros from any snapshot within a fixed time after
  a core reset, not only while ``STATUS`` shows the core in reset.
* The output clip range follows the block specification (-2^bd to
  2^bd - 1); only a DC-only TU reaches the lower limit.
* The skew check judges the clock arrivals without the OCV derate; with the
  derate the spread at the slow corner reads about 4 ps higher.
* The expected residuals of 4x4 intra luma TUs with ``SEC_EN`` come from the
  two reference models, written from the same rule, except for the two TUs
  of ``intra4`` whose residuals are typed in.
* A design that writes a bank-filling TU into a bank under row pass that
  holds several smaller TUs passes every run, ``bank_rules`` included. The
  column engine's wait keys on the row pairs that the row engine has left in
  the TU it reads, which never exceed those left in the bank, and rows 16
  wide or narrower are read faster than the column engine writes, so no
  word is overwritten before its last read and the residuals and their
  timing stay the same. Only a check inside the bank control could tell it
  apart, and the netlist runs of the bench could not take one.

6 Release 1.1: Idle Status
==========================

Release 1.1 (level ``avs3_itx_eco``) adds ``STATUS`` bit 2, ``IDLE``
(*avs3_itx Interface*, section 3.5). Its RTL is release 1.0's with
``eco/rtl.patch``, and it is laid out anew from that RTL's synthesized
netlist in release 1.0's slot. Sign-off's ``frozen`` check holds its ports,
pins, pin order and outline to release 1.0's final layout.

6.1 Tests of the idle status
----------------------------

The testbench patch ``eco/tb.patch`` applies to a copy of ``tb/`` together
with the RTL patch, and ``eco/design.json`` runs the patched copy. It adds a
monitor of every ``STATUS`` read in every run and the IDLE test, which runs
after ``test=regs`` in the run ``+test=regs +idle``, because sign-off takes
at most twelve runs. The patched benches fail on the release 1.0 RTL, so the
two patches go together.

The monitor takes *E* as the ``cfg_clk`` edge that raises ``reg_ack`` and *S*
as *E* - 2 T\ :sub:`cfg`. A read must be 0 while a TU that entered an empty
block at or before *S* - 3 T\ :sub:`core` is still in it after *S*, and from
T\ :sub:`core` + 3 T\ :sub:`cfg` after a core reset's assertion until the
core has taken its configuration again. It must be 1 when the core is out of
reset, the block is empty, no beat is offered and *E* lies more than
T\ :sub:`core` + 3 T\ :sub:`cfg` after the later of the last residual beat
and the first ``coef_ready``. T\ :sub:`core` is the longest of the last eight
measured periods. Other reads are free, and an unknown bit fails.

.. table:: Parts of the IDLE test

   ============================== ============================================================
   Part                           Contents
   ============================== ============================================================
   power on                       reads after the first configuration transfer
   configuration reset            first access after it, with an empty block and with a TU
                                  held in the block
   core reset                     a long reset polled, an access at the release, then polling
                                  until ``IDLE`` reads 1, also with four TUs held
   TU phases                      a 16x16 TU with a pause before each beat, its residuals
                                  held with ``res_ready`` low, then under 25% backpressure,
                                  then reads after the last beat
   back to back                   24 4x4 intra luma TUs and three 16x16 TUs with no gap; no
                                  read may return 1
   end and start sweeps           a last residual beat, and a first beat, placed 0 to 4 core
                                  cycles after a ``cfg_clk`` edge, read 0 to k cycles later
   both resets                    a configuration reset held over a core release with a
                                  read pending, at a core clock slower than 3 T\ :sub:`cfg`
   ============================== ============================================================

The core reset, TU phase, back-to-back and sweep parts run at core clock
periods of 0.941, 2.9 and 9.7 ns against ``cfg_clk`` at 4 ns, and the reset
parts again at 15.7 ns. Each part fails if it gets fewer decisive reads than
its minimum. One run judged 1,693 reads. The register bench got the same cases,
with ``busy`` driven directly, at the clock pairs 941/4000, 6100/1500 and
1300/5900 ps, and its random sequences are judged by the same monitor.

The patch also checks ``IDLE`` in ``test=stall`` and ``stall_counts``. At a
core clock of 15.052 ns, a 4x4 TU's first beat is taken as the output
stalls, the stall lasts 200 cycles or more, and ``STATUS`` is polled
throughout. A read whose *S* lies at least 3 T\ :sub:`core` after the
cycle that follows that beat must not return 1 while the TU is in the
block. The part runs eight rounds.

Six changes of the idle logic were planted in a copy of the patched RTL and
each was caught by the top-level bench and by all eight seeds of the register
bench: the reset term (reset value 1), the configuration term dropped, the TU
term dropped, a one-stage, a three-stage and a ``core_clk``-clocked
synchronizer. The first three stand in ``signoff/avs3_itx_eco.toml`` as
faults that sign-off plants again at each run.

The following are not caught or not tested:

* A synchronizer that samples ``core_valid_q & ~core_busy`` without the
  register moves ``IDLE`` by less than the lag allows, so no run can see it.
  The crossings check of sign-off holds the structure (a register into two
  stages).
* Metastability is not modelled, so both synchronizers of ``STATUS`` sample
  the same instant. The monitor's rule that bit 1 and ``IDLE`` are never both
  1 holds in simulation only; the interface allows both within the lag of a
  core reset's assertion.
* Clock ratios other than those listed were not run. The top-level bench
  keeps ``cfg_clk`` at 4 ns.
* The stall part places a read on the cycle that decides it in about one
  round in eight, so a design that is wrong in that cycle alone is not
  caught in every run.

6.2 Equivalence
---------------

Sign-off's ``rtl`` check compares the final netlist with the RTL, and proves
all but 1,043 of its 33,508 compare points; those (the engine accumulators)
rest on 64 random runs of 20,000 cycles. The chain is closed by two proofs.
``make eq-synth`` proves the synthesized netlist equal to the RTL, on 631 of
631 compare points with no difference, scan_en held at 0 and the SRAMs
compared at their 300 input pins. Sign-off's ``equiv`` then proves the final
netlist equal to the synthesized one: 100 of 100 outputs, 11,036 of 11,036
registers' next states, clocks and resets, and 300 of 300 SRAM inputs
(run 008).

Release 1.1 has the same chain on its own netlist. ``make eq-synth-eco``
proves the netlist synthesized from the patched RTL against the patched RTL.
The layout is built from that netlist, so sign-off's ``equiv`` compares the
final netlist with it at the default time-outs, and sign-off's ``rtl``
compares the final netlist with the patched RTL. ``make ci`` takes release
1.1 through placement in a folder of its own, with the floorplan and scan
check, early sign-off and the proof of the placed netlist against the
patched RTL.

7 The 1.125 GHz Grade
=====================

The grade has release 1.1's RTL and benches, which are not changed for it.
Its design description differs from release 1.1's only in the core clock's
period and target (0.888 ns), so sign-off's bench runs every test of
``design.json`` with the core clock at 888 ps (16 of 16 items in run 010),
and ``make ci`` runs the same design and bench checks. The three idle
faults of release 1.1 are ``[[fault]]`` entries of the grade's configuration
too (3 of 3 caught). The mutant draws and coverage are those of the RTL and
equal release 1.1's (96.7% and 95.0%, 99.9% of lines).

The grade's netlist is synthesized from the patched RTL at 888 ps.
``make eq-synth-grade`` proved it equal to release 1.1's RTL (the equivalence checker, 40 s),
sign-off's ``equiv`` proved the final netlist equal to it at the default
time-outs, and sign-off's ``rtl`` check left 1,042 of 33,517 compare points
(the column engine's accumulators) on 20,000 random cycles, as in release
1.1.

8 The Compact Derivative
========================

The compact derivative has release 1.1's RTL, benches and design
description (``eco/design.json``), and none of them changed for it. Its
sign-off configuration runs the bench with every test of the description
(16 of 16 items in run 011), coverage and mutants as for release 1.1, and
release 1.1's three idle faults (3 of 3 caught).

The derivative lays out release 1.1's synthesized netlist, as release 1.1
does. In run 011, ``make eq-synth-eco`` proved it equal to release 1.1's RTL
(57 s), ``make COMPACT=1 eq-ci`` proved the placed netlist with its spare
cells equal to the RTL (54 s), and sign-off's ``equiv`` proved the final
netlist equal to the synthesized one. Sign-off's ``rtl`` check left 1,042 of
33,551 compare points on 20,000 random cycles.

The spare cells are checked by ``make COMPACT=1 check-spares``, which holds
each spare's master, place, orientation, don't-touch mark and connections to
``compact/spares.tsv`` (written from the base layout by ``make COMPACT=1
spare-inventory``), traces each spare flop's clock to a stall-held gate and
requires a cluster in every unit's region. It was seen to fail on a
connected spare that no list names, on a moved, resized, removed or added
spare, on a don't-touch mark removed from a gate or put on a flop, and on a
flop clocked from a gate that the stall does not hold. It compares a gate's
direct neighbours only, so a buffer that a fix adds on a spare flop's scan
path is not flagged, and a spare listed as used is exempt from every rule.

9 Release 1.4: the Compact Derivative with the Fix
==================================================

Release 1.4 (level ``avs3_itx_compact_eco``) changes the parity rule and the
identifier (interface document, section 3.6). Its RTL is release 1.1's with
``compact_eco/rtl.patch``, and it is laid out anew from that RTL's
synthesized netlist in release 1.3's slot, with the derivative's settings
and spare cells. Sign-off's ``frozen`` check holds its ports, pins, pin
order and outline to release 1.3's final layout. Its design description
(``compact_eco/design.json``) names the patched copy of the sources and
keeps release 1.1's twelve bench runs; the register run gains ``+framing``,
which runs the new cases after the idle test. The bench and its model come
from the specification's rule, not from the RTL change.

The model keeps one bit, loaded as each TU ends by its counted beats and
cleared by a core reset, and counts a parity mismatch only where neither the
TU nor the one before it counted a length error; ``ID_VALUE`` is
0x49545832. The framing cases run twice, once with ``res_ready`` high and
once with the counted last beat of each marked TU held in the input
register by a stall (1 to 3 cycles), each after a clean 8x8 TU, and each
checks ``ERRORS`` through a snapshot against the model and against the
counts written into the case:

.. list-table:: Framing cases of the top-level bench
   :header-rows: 1
   :widths: 80 20

   * - Case
     - Length, parity added
   * - ``coef_last`` missing on the counted last beat, with a mismatch, then a right-length TU with a mismatch (not counted) and another (counted)
     - 1, 1
   * - ``coef_last`` one beat late, on the next TU's first beat, then the same two TUs
     - 2, 1
   * - ``coef_last`` early, with a mismatch, then the same two TUs
     - 1, 1
   * - ``log2_w`` = 7, and ``log2_h`` = 1, each with a mismatch, then the same two TUs
     - 2, 2
   * - a 4x8 source TU under a 4x4 descriptor, both halves mismatched, then a mismatch TU
     - 1, 1
   * - two 4x4 TUs under a 4x8 descriptor, with a mismatch, then the two TUs
     - 1, 1
   * - wrong length with the right parity, then the two TUs
     - 1, 1
   * - length error, 40 idle cycles, then a mismatch TU (not counted) and another (counted)
     - 1, 1
   * - length error, core reset, then two mismatch TUs (both counted)
     - 1, 2

A configuration reset during traffic is followed by ``ID`` in the first
access, and ``ID`` is read again while TUs stream; ``reset_core`` and
``reset_cfg`` check the identifier in their first access after each reset.
The intra TUs with a mismatch check through their residuals that kernel
selection still follows the descriptor's parity.

Saturation is tested in the register block bench, which drives the events
directly: parity alone to 0xFFFE, parity reaching 0xFFFF in a cycle with a
length error, further events alone and together, length to 0xFFFF, events
of both kinds and of each kind with both counts saturated, and, after a
core reset, length saturated first and held while parity counts. ``make
regs-bench-fix`` passes eight seeds in 8 to 11 s. Two scratch copies of the
register block were seen to fail it: one whose parity count wraps, one
whose length count stops once the parity count saturates.

.. table:: Faults of release 1.4, each a patch of the copy of the RTL

   ================================== ================================================
   Fault (``compact_eco/faults/``)    Runs that catch it
   ================================== ================================================
   ``same_tu_term``                   framing
   ``prev_tu_term``                   framing, vectors
   ``state_reset``                    framing (a mismatch after a core reset)
   ``state_every_beat``               framing, vectors
   ``state_ungated``                  none since the counter events fire in the
                                      cycle after acceptance; out of sign-off
   ``id_value``                       regs, reset_core, reset_cfg
   ================================== ================================================

Sign-off's ``faults`` check runs five of them and release 1.1's three idle
faults on the fix's copy. ``state_ungated`` puts the state bit on the
ungated clock; the counter events now read the state before either clock
loads it, and through a stall the ungated clock loads the same held value
again, so no bench run fails on it (run 015). That reading is not a proof. In run 012 neither sign-off draw of mutants (default, and
seed 11) landed on the new term or the state bit; 13 mutants of the new
logic made by hand (each operand of the new parity term stuck or inverted,
the state bit's load enable stuck at 0 or 1, inverted or with ``valid_q``
stuck at 1, the loaded value inverted or stuck at 1, the reset value 1, and
both inputs of the length term stuck at 0) were all caught, the reset value
only by the framing run. The default draw killed 29 of 30 and 19 of 20, the
two survivors being those of section 4, and seed 11 left the three of that
seed.

The proofs follow release 1.1's chain. ``make eq-synth-fix`` proves the
synthesized patched RTL against the patched RTL, sign-off's ``equiv``
compares the final netlist with that synthesis at the default time-outs,
and sign-off's ``rtl`` compares it with the patched RTL. ``make ci`` takes
release 1.4 through placement in a folder of its own, with the floorplan and
scan check, early sign-off and the proof of the placed netlist against the
patched RTL. The derivative's spare checks (section 8) run on its layout,
which uses no spare.

Not run: a gate-level run of the new bench cases beyond sign-off's own
gate simulation, and a mutant draw restricted to the new logic.

9.1 Triage of the Seed Draws
----------------------------

The draws of this section ran on releases 1.4 and 1.0 and their bench as
they stand at commit ``b024389``, and were not repeated on the present
design. Further mutant draws on release 1.4 (``signoff run
signoff/avs3_itx_compact_eco.toml --only mutants --seed N``, seeds 1 to 9,
each in its own output folder, 9 to 17 minutes a seed) are listed mutant by
mutant in ``runs/fix_mutants.tsv``. Five mutants landed on the new parity
term's lines (seed 1 mutant 108, seed 4 mutant 106, seed 5 mutant 106, seed
6 mutant 100, seed 9 mutant 105) and all were caught, by the ``yuv``,
``reset_cfg`` and ``regs`` runs; none of them touches the term of the TU
before, and seed 9's is an operand that the line had before the fix. After
nine seeds no draw had landed on the state bit or on the identifier, whose
only change is the constant ``ID_VALUE`` read at one address, so both rest
on the faults above, and the aim of hitting each with a draw was not met.
Seed 3 caught 25 of its 30 mutants over all modules, one below the bar.
The nine seeds left 42 survivors, none on the fix's lines. Each is judged
below, where the three that invert a lane's flag of ``beat_parity`` in the
input stage are proved to change no output.

Every survivor of seeds 1 to 9 on release 1.4 and of seeds 11 and 23 on
release 1.0 was run again with its draw's own mutated netlist and a monitor
bound into the block that writes every output port at every ``core_clk``
and ``cfg_clk`` edge (``scripts/mutant_trace.py``). Its trace was compared,
run by run, with the trace of the same build with no mutant, in all twelve
runs of that bench, each started as the mutant check starts it
(every variable at 1). A survivor is given one of the verdicts below. Only
the first two say that a test or a proof settles it.

* Caught: a test added to the bench fails on it.
* Proved: a formal proof shows that no output changes.
* Equivalent: the argument in the row shows that every value reaching the
  change is fixed by the design, and the port traces are identical. The
  argument is read from the RTL and is not a formal proof.
* Identical traces: the port traces are identical in all twelve runs, and
  no simpler reason was found. These rest on simulation, not on a proof.
* Idle data: only ``res_data`` differs, in cycles with ``res_valid`` low,
  which the interface leaves undefined.
* Timing: the results are identical and only the cycles of ``coef_ready``,
  ``res_valid`` or a ``STATUS`` bit move, within the bounds of the block
  specification (section 4) and the lags of the interface. A test could
  catch these only by fixing cycles that the documents leave free. The four
  bench figures are unchanged but where the row says otherwise.

The proof of the three ``beat_parity`` mutants runs on the input stage of
release 1.4. After ``make FIX=1 fix-sources`` it is run from the project
root as ``sby -f -d build/proof/beat_parity_proof tb/proof/beat_parity.sby
proof``, and the task ``fault`` likewise. A monitor rebuilds the parity register and event of a copy
whose ``beat_parity`` is inverted in every beat, which is what each of the
three does, and k-induction proves its event equal to the design's in every
cycle. The invariant is that the two parity registers differ by the parity
of the beats taken in the TU but not yet folded in, which ``row_q[0]``
holds because a strip has 4 to 32 rows, so every TU has an even number of
beats. The ``fault`` task, which inverts the flag only in beats with
``coef_last`` high, fails with a trace at step 6.

The survivors and their verdicts are listed below. Mutant numbers are those
of ``runs/fix_mutants.tsv`` and ``runs/fix_mutants_after.tsv``.

.. list-table:: Survivors of the seed draws on release 1.4
   :header-rows: 1
   :widths: 8 16 30 46

   * - Seed (mutant)
     - Place
     - Mutation
     - Verdict
   * - 1 (0)
     - ``itx_reset_sync.sv:39``
     - ``scan_mode`` inverted at A1 of the core reset bypass
     - Caught by ``test=reset_core``: with ``scan_mode`` at 1 the bypass
       must pass the reset pins (block specification, section 8), and this
       mutant holds the core domain in reset there. In functional mode it
       only releases the core two cycles early.
   * - 1 (3)
     - ``itx_tbuf.sv:102``
     - a bit of ``other_state`` inverted
     - Timing: only ``coef_ready`` and ``res_valid`` move.
   * - 1 (11)
     - ``itx_out.sv:105``
     - bit 0 of ``slot_beats_q - 1`` stuck at 1
     - Equivalent: a group has 2, 4 or 6 beats, so the bit is always 1.
   * - 1 (26)
     - ``itx_kgen.sv:271``
     - bit 2 of ``n`` of row kernel entry 13 stuck at 1
     - Equivalent: lanes start at multiples of 8, so ``n`` ends in 101 at
       every width of 8 or more, and rows 4 wide use entries 0 to 7 only.
   * - 1 (97), 7 (94)
     - ``itx_tbuf.sv:141``
     - ``col_state == FREE`` stuck at 1
     - Timing: ``tu64_cycles`` reads 5473 against 5472 and the limit of
       6,600; every other figure is unchanged.
   * - 1 (101)
     - ``itx_sec.sv:186``
     - ``v_active_q`` stuck at 1 as the load condition of the vertical sums
     - Equivalent: the strip buffer takes them only with ``col_we``, the
       cycle after an active one, when they hold the value of that cycle.
   * - 1 (103)
     - ``itx_out.sv:162``
     - ``skid_valid_q`` without reset
     - Idle data, during core resets.
   * - 1 (104)
     - ``itx_strip_buf.sv:72``
     - ``~rst_n`` stuck at 0 in the gate enable of buffer 1, row 22
     - Identical traces: as the strip-buffer gate enables of section 4, the
       rows loaded in reset are written again before the column engine
       reads them.
   * - 2 (22)
     - ``itx_row_eng.sv:117``
     - bit 1 of ``offset`` stuck at 0
     - Equivalent: ``p0`` advances by 8, 16 or 24, so bits 2 to 0 of the
       offset are 0.
   * - 2 (25)
     - ``itx_col_eng.sv:123``
     - bit 0 of ``lwc - 2`` stuck at 1 in ``tu_words``
     - Identical traces: TUs 4 and 16 wide take twice their words in the
       transpose buffer and are read back from their own base.
   * - 2 (91)
     - ``itx_regs.sv:169``
     - ``reg_addr == ADDR_SNAP`` stuck at 1, so any write takes a snapshot
     - Caught by ``test=regs``: writes to ``CTRL`` and to read-only and
       unused addresses after a snapshot, with the counters moved on, must
       leave registers 0x04 to 0x09 as the snapshot loaded them.
   * - 2 (105)
     - ``itx_regs.sv:89``
     - bit 6 of ``parity_errors_q`` stuck at 0 in cycles without an event
     - Caught by ``test=regs``: 70 4x4 TUs with a parity mismatch, checked
       through a snapshot.
   * - 2 (110)
     - ``itx_in.sv:279``
     - ``data_q[63:48] != 0`` inverted in ``beat_parity``
     - Proved, as described above.
   * - 3 (3)
     - ``itx_strip_buf.sv:90``
     - ``~stall_q`` stuck at 1 in the column write enable of buffer 1,
       column 2
     - Equivalent: in a stall the secondary transform holds ``col_we``,
       ``col_index`` and ``col_data``, so the column loads its own value.
   * - 3 (13)
     - ``itx_reset_sync.sv:39``
     - ``rst_n_in`` stuck at 0 at A2 of the configuration reset bypass
     - Caught by ``test=reset_core``: with ``scan_mode`` at 1 it holds the
       configuration domain in reset, so no access is acknowledged.
   * - 3 (18)
     - ``itx_row_eng.sv:179``
     - ``rd_en[0]`` stuck at 1
     - Idle data.
   * - 3 (28)
     - ``itx_row_eng.sv:117``
     - bit 5 of ``offset`` stuck at 1
     - Identical traces: the row engine reads the bank's second SRAM in more
       groups, as the row engine survivor of section 4, and no lane selects
       the extra word.
   * - 3 (30)
     - ``itx_out.sv:71``
     - bit 0 of -256 inverted in the 8-bit clip
     - Equivalent: a sum that shifts to -256 gives 0x700 on either branch.
   * - 3 (101)
     - ``itx_col_eng.sv:475``
     - ``granted_q`` stuck at 0 in ``pend_bank``
     - Identical traces: a bank is closed only with ``granted_q`` low,
       since a close needs a new request or an idle column engine, so the
       term never holds back a closed bank.
   * - 4 (12)
     - ``itx_sram.sv:15``
     - ``ce_in`` of transpose SRAM 1 stuck at 1
     - Identical traces: the macro reads in every cycle, and only the data
       of requested reads is used. This breaks the stall rule of the block
       specification, section 4.5, which no port shows.
   * - 4 (99)
     - ``itx_cdc.sv:302``
     - ``capture`` inverted as the load condition of ``core_cfg``
     - Timing: the core takes the held ``CTRL`` from the request on, before
       the capture. Residuals change only for TUs whose first beat is taken
       while a write or transfer is in flight, which may use either value
       (*avs3_itx Interface*, section 3.3).
   * - 4 (102)
     - ``itx_in.sv:278``
     - the XOR of the flags of lanes 0 and 1 inverted in ``beat_parity``
     - Proved, as described above.
   * - 5 (28)
     - ``itx_in.sv:279``
     - ``data_q[47:32] != 0`` inverted in ``beat_parity``
     - Proved, as described above.
   * - 5 (29)
     - ``itx_kgen.sv:281``
     - ``first`` stuck at 1 as the load condition of the row kernel steps
     - Identical traces: the step is loaded again from the group's own
       base, size and kernel, which hold over the group.
   * - 5 (107)
     - ``itx_row_eng.sv:215``
     - ``dl_valid_q`` without reset
     - Identical traces, core resets in traffic included.
   * - 6 (2)
     - ``itx_kgen.sv:133``
     - bit 5 of row kernel entry 0's index stuck at 0
     - Idle data, during core resets.
   * - 6 (4)
     - ``itx_tbuf.sv:105``
     - bit 1 of ``fill_q`` stuck at 1 in ``fits``
     - Timing: a bank is closed while up to 2 words short of full.
   * - 6 (18)
     - ``itx_strip_buf.sv:156``
     - bit 5 of ``beat_row + 1`` stuck at 0 in ``rows_ready``
     - Timing: the column engine does not see row 31 in the cycle of its
       write.
   * - 6 (27)
     - ``itx_strip_buf.sv:156``
     - bit 5 of ``beat_row + 1`` stuck at 1 in ``rows_ready``
     - Identical traces: the view marks every row ready in a cycle of a
       write, and in all runs the column engine, which moves one row a
       cycle, never passed the writes.
   * - 7 (11)
     - ``itx_clock_gate.sv:13``
     - the clock of the gate of buffer 0, row 10 inverted
     - Identical traces: in simulation the row loads at the falling edge the
       word it would take at the next rising edge, and no reader samples it
       in between.
   * - 7 (17)
     - ``itx_tbuf.sv`` (no line)
     - bit 1 of a mask of ``state_d`` stuck at 0
     - Identical traces.
   * - 7 (21)
     - ``itx_row_eng.sv:215``
     - bit 1 of the reset value of ``dl_valid_q`` at 1
     - Idle data, during core resets. The mutant check starts every
       variable at 1; from a start of zeros the same mutant sends a residual
       beat with no TU after the power-on reset in every run. The bench
       cannot choose the start of registers without reset.
   * - 7 (25)
     - ``itx_col_eng.sv:197``
     - bit 2 of ``iss_n0_q`` stuck at 1 in cycles without an issue
     - Identical traces: the register is read only with ``iss_valid_q``,
       the cycle after an issue, when it holds the issued value.
   * - 7 (91)
     - ``itx_cdc.sv:169``
     - ``cfg_ready`` stuck at 1 in ``xfer_start``
     - Timing: the first transfer after a configuration reset starts before
       the synchronizers have settled, so ``coef_ready`` rises earlier. The
       simulation has no metastability, and the crossings check holds the
       structure.
   * - 7 (103)
     - ``itx_cdc.sv:224``
     - ``snap_pending_q`` without the configuration reset
     - Timing: from the check's start of all ones the flag is set at power
       on, and the first ``SNAP`` write is acknowledged sooner, with the
       zeros of the fresh counters either way. After that the flag is high
       only while the access is in its ``SNAP`` state, and the first edge
       of a reset, with the alive level low, drops the access and clears
       the flag as the reset would. The new check of ``reset_cfg`` fails on
       a copy whose flag is held through the reset and on this draw's
       mutant 97, not on this one.
   * - 8 (108)
     - ``itx_strip_buf.sv:68``
     - ``~stall_q`` stuck at 0 in the enable of buffer 0, row 27
     - Equivalent: in a stall the beat register holds ``beat_valid``,
       ``beat_row`` and ``beat_data``, so the row loads the same word.
   * - 9 (1)
     - ``itx_col_eng.sv:114``
     - bit 0 of ``ROWS`` inverted in ``group_last``
     - Equivalent: ``n0_q`` is a multiple of 6 and the height a power of 2
       from 4 to 64, so ``n0 + 6`` and ``n0 + 7`` reach it in the same
       group.
   * - 9 (23)
     - ``itx_tbuf.sv:168``
     - bit 3 of the reset value of ``fill_q`` at 1
     - Timing: the first bank after a reset is filled from word 8.
   * - 9 (98)
     - ``itx_cdc.sv:270``
     - bit 1 of the reset value of ``core_settle_q`` at 1
     - Timing: the core's alive level rises a cycle early after a core
       reset, as the survivor of section 5.1. One ``STATUS`` read of the
       regs run already shows bit 1 clear.
   * - 9 (104)
     - ``itx_col_eng.sv:128``
     - ``tu_gnt`` stuck at 0 in ``col_idle``
     - Identical traces, as the column engine idle survivor of section 4.
   * - 9 (108)
     - ``itx_strip_buf.sv:72``
     - ``~rst_n`` stuck at 0 in the gate enable of buffer 1, row 13
     - Identical traces, as seed 1's mutant 104.

The draws of seeds 11 and 23 on release 1.0 are given below, numbered as
in their rerun on the present bench. The three mutants of the snapshot
crossing that release 1.1's bench caught in seed 23 were not numbered in
the earlier record.

.. list-table:: Survivors of seeds 11 and 23 on release 1.0
   :header-rows: 1
   :widths: 8 16 30 46

   * - Seed (mutant)
     - Place
     - Mutation
     - Verdict
   * - 11 (16)
     - ``itx_regs.sv:173``
     - the access term of ``snap_drop`` inverted
     - Caught by ``test=regs`` (snapshot registers kept through a core
       reset), since release 1.1's bench.
   * - 11 (27)
     - ``itx_row_eng.sv:118``
     - bit 7 of ``offset + lanes_used`` inverted in ``need_next``
     - Identical traces: the offset is below 64 and at most 24 lanes are
       used, so the sum stays below 128, and the inverted bit makes the row
       engine read the bank's second SRAM in more groups of rows 32 and 64
       wide. No lane selects the extra word, and the read changes no stored
       word.
   * - 11 (94)
     - ``itx_col_eng.sv:474``
     - ``wb_bank_q == b`` inverted in ``pend_bank``
     - Caught by ``test=latency`` (equal latency of 4x4 TUs from idle and in
       a burst), since release 1.1's bench.
   * - 11 (104)
     - ``itx_strip_buf.sv:94``
     - ``~rst_n`` stuck at 0 in the gate enable of buffer 0, column 0
     - Identical traces: the column loads coefficients in reset into
       registers without reset, and the column engine reads only rows
       written since the strip's status was cleared, so each such value is
       overwritten before use.
   * - 11 (109)
     - ``itx_col_eng.sv:128``
     - ``~tu_gnt`` stuck at 1 in ``col_idle``
     - Identical traces: the open bank is closed one cycle early, in the
       cycle of a grant. The design closes the same bank at the next request
       or when the engine goes idle, and ``pend_bank`` holds the row engine
       back either way.
   * - 23 (10)
     - ``itx_kgen.sv:133``
     - bit 5 of row kernel entry 16's index stuck at 1
     - Identical traces: the entry serves only rows 8 wide, whose lanes 0
       to 15 fill beats 0 to 3. Lane 16 belongs to beat 4, which the
       serializer never sends for such a group.
   * - 23 (22)
     - ``itx_strip_buf.sv:72``
     - ``~rst_n`` stuck at 0 in the gate enable of buffer 1, row 4
     - Identical traces, as seed 11's mutant 104 for a row.
   * - 23 (three)
     - ``itx_cdc.sv``, ``itx_regs.sv``
     - three changes of the snapshot crossing
     - Caught by ``test=regs`` (each snapshot of ``STALL_CYCLES`` between
       its bounds at core clocks of 0.941 and 12 ns), since release 1.1's
       bench.

After the tests above were added, the nine seeds were run again on release
1.4 in the same way (``runs/fix_mutants_after.tsv``, written by
``scripts/mutant_record.py`` from each run's ``mutants/mutants.csv`` and
``report.json``). The draws are the same mutant for mutant. Four survivors
are now caught and 38 remain, and every draw meets both bars; seed 3 meets
the bar over all modules with the scan-mode test. The before figures are
those of ``runs/fix_mutants.tsv``.

.. table:: Seed draws on release 1.4 before and after the added tests (all, control)

   ==== ============= ============= =====================================
   Seed Before        After         Survivors after
   ==== ============= ============= =====================================
   1    86.7%, 80.0%  90.0%, 80.0%  3, 11, 26, 97, 101, 103, 104
   2    93.3%, 85.0%  93.3%, 95.0%  22, 25, 110
   3    83.3%, 95.0%  86.7%, 95.0%  3, 18, 28, 30, 101
   4    96.7%, 90.0%  96.7%, 90.0%  12, 99, 102
   5    93.3%, 95.0%  93.3%, 95.0%  28, 29, 107
   6    86.7%, 100%   86.7%, 100%   2, 4, 18, 27
   7    86.7%, 85.0%  86.7%, 85.0%  11, 17, 21, 25, 91, 94, 103
   8    100%, 95.0%   100%, 95.0%   108
   9    93.3%, 85.0%  93.3%, 85.0%  1, 23, 98, 104, 108
   ==== ============= ============= =====================================

On release 1.0 the default draw catches 29 of 30 and 19 of 20 (the two
survivors of section 4), seed 11 29 of 30 and 18 of 20, and seed 23 28 of
30 and 20 of 20, as before the additions. The default draw on release 1.4 catches 29 of 30 and 19 of 20, its
survivors being those of section 4. Seed 23's
control mutant 90 (``col_state == FREE`` inverted in ``fill_d``), which
the reset_cfg run catches, survived one trial run in which the dropped
``SNAP`` check stood in the middle of that run and moved the stimulus of
the parts after it. The check was then moved to the end of the run, and
the additions to the regs run put the generator back, so that every part
that stood before keeps its stimulus.

With the additions the twelve runs take 11.5 s of simulation on release
1.4 and 11.4 s on release 1.0 (40 s allowed), and the four bench figures of
every level are unchanged. The workload run's log is the same line for line as in the
sign-off runs of releases 1.0, 1.1, 1.4 and 1.5.

10 Release 1.5: Power Recovery
==============================

Release 1.5 runs release 1.1's bench and cases unchanged
(``lp/design.json`` names the level's copy of the RTL and release 1.1's
bench files); it adds clock gates and changes no register's value, so the
bench cannot see the gates and their checks stand apart from it.

10.1 Proofs of the Gates
------------------------

Each new enable is proved on release 1.1's RTL: with the enable off, no
register of its group would change. ``make lp-proof`` runs SymbiYosys on a
harness (``lp/proof/itx_gate_check.sv``) of release 1.1's strip buffer and
column engine with its kernel generator, all inputs free, one free stall
for both stall copies, ``scan_en`` at 0 and a reset in the first cycle. A
monitor builds the patch's enables from release 1.1's own signals; the
clock gates are modelled as an ideal latch and AND and turned into clock
enables before the proof.

.. table:: Proofs of the new gates, k-induction with yices

   ============  ==========================================================  =======  =====
   Task          Property                                                    Verdict  Depth
   ============  ==========================================================  =======  =====
   ``bc``        broadcast registers hold in every tick with the enable off  PASS     2
   ``pr``        product fields and their operands hold with the enable off  PASS     2
   ``bc_fault``  the same, with the written-row term left out                FAIL     2
   ``pr_fault``  the same for the product gate                               FAIL     3
   ============  ==========================================================  =======  =====


The lemmas, each proved with the rule, are that with the broadcast enable
off every broadcast register equals its next value (``a_x_q`` equals the
strip buffer row that the issue register points at), and that with the
product enable off the product fields equal the broadcast fields and the
broadcast operands equal those of the product held. ``p_prod_q`` itself is
not compared: its input depends on ``a_x_q`` and ``a_mag_q`` alone, so
equal operands give an equal product by reading the RTL, while every
formulation that asked the solver to match two multipliers stayed
undecided (the induction step after 5 minutes, a bounded run after 1,200 s).
``make lp-proof-fault`` passes only if both fault tasks fail with a trace;
in ``bc_fault`` the reset writes every strip buffer row and the gate
without the written-row term stays closed while release 1.1's ``a_x_q``
loads. A miter of the level's units against release 1.1's was not run.

10.2 Clock Activity
-------------------

A mutant that holds a gate open changes power alone, so the bench passes
on it. ``make LP=1 check-clock-activity`` runs the workload test with a
monitor bound into the column engine (``lp/clock_activity.sv``) and counts
the edges of each new gate's clock over the window and the whole run;
``scripts/clock_activity.py`` fails if a gate's share of core cycles
exceeds the share in ``lp/gates.tsv`` by more than 2 points. The shares in
``lp/gates.tsv`` were made by ``make lp-gate-shares`` on release 1.1's RTL
with would-be gates built from the patch's enables: both groups are
clocked in 51.452% of the window's 21,898 cycles (47.36% of the whole run),
and release 1.1 changes a group's register in no cycle where its would-be
gate is closed. The level measures exactly these shares. With
``lp/faults/bc_gate_open.patch`` the bench passes all twelve runs and the
check fails on ``u_col_eng.u_cg_bc`` at 100% of the window's cycles; the
fault is a ``[[fault]]`` of the level's sign-off configuration and
``make LP=1 check-clock-activity-fault``. The check bounds the share from
above only: a mutant that moved a group back onto the stall-held gate would
add no edges on the new gates and is not caught by it.

10.3 Reset, Scan and Mutants
----------------------------

The four-state reset simulation checks, with ``XPROP_GATES=1``, the enable
of every clock gate cell at every core clock edge from the release of both
resets to the end of the run (``make LP=1 check-gate-enables``). On the
level's synthesized and final netlists none of the 379 enables is unknown,
nor any of release 1.1's 377; a copy of the level's netlist with
``u_cg_bc``'s enable on an undriven net fails with that gate named. The
scan shift runs through all 16 chains of the final netlist; their count
and clock domains are release 1.1's (15 on ``core_clk`` of 718 to 719
flops, one of 256 on ``cfg_clk``). Sign-off's mutants and coverage run on
the level's copy of the RTL. A mutant of a new enable changes no output,
so sign-off's proof replaces it; the draw's survivors are those of release
1.1's design (section 4), recorded in run 013.

``make eq-synth-lp`` proves the level's synthesized netlist equal to the
level's RTL (43 s), and sign-off's ``equiv`` proves the layout's netlist
against that synthesis; sign-off's ``rtl`` leaves 1,040 of 33,523 compare
points (the column engine's accumulators) on random cycles, as for the
earlier levels.

11 Release 1.6: Two-Bank SRAMs
==============================

Each transpose SRAM of release 1.6 is built from two ``fakeram7_128x64``
macros split by depth. Address bit 7 picks the bank, each bank's clock
passes a gate of its own enabled by the bank's ``ce_in``, and a select
register loaded in every cycle with ``ce_in`` picks the read data. The
transpose buffer's read-data hold registers are removed, so a stall between
a read and the use of its data relies on the bank holding its outputs. The
project's own model of the 128x64 macro (``tb/models/fakeram7_128x64.v``)
follows the 256x64 model's rule: a write replaces the word, and the read
data turn unknown after a clocked cycle without ``ce_in``. Sign-off's
design, bench and coverage checks pass on the level with the extended
stall test of section 11.3: all twelve runs pass, and line and branch
coverage are 99.90% and 99.81%.

11.1 Wrapper Bench
------------------

``make SRAM8=1 sram8-wrapper-bench`` runs the level's ``itx_sram`` beside
the 256x64 model with the same inputs (``sram8/tb/itx_sram_bench.sv``).
After every access the wrapper must give what the model gives. In idle
cycles the model turns unknown, and the wrapper must still give the word
that the model returned on the last access, while the idle cycles carry
random addresses. The sequences fill and read every address, read the two
banks in turn back to back, read and write one address in both orders,
put one to six idle cycles between a read and the next access, and end
with random traffic and a short run with ``test_en`` high. The table below
gives the counts of seed 1.

.. table:: Wrapper bench, seed 1

   ==============================================  ======
   Item                                            Count
   ==============================================  ======
   Addresses read and written                      256
   Reads in alternate banks back to back           7,000
   Read then write of one address                  397
   Write then read of one address                  522
   Reads followed by idle cycles                   6,198
   Compared accesses                               26,663
   Held-data checks in idle cycles                 23,690
   ==============================================  ======

Seeds 1, 2 and 3 pass. With ``sram8/faults/bank_sel_current.patch`` the
read data are picked by the current address bit 7, and every seed fails
at its first back-to-back read of the other bank
(``make SRAM8=1 sram8-wrapper-bench-fault``).

11.2 Bank Gate Check
--------------------

``make SRAM8=1 check-bank-gates`` runs the workload test with a monitor
bound into every wrapper (``sram8/bank_gates.sv``). In each cycle of the
ungated clock it compares a rise of the macro's clock pin with ``ce_in``
at the macro's pin, and ``scripts/bank_monitor.py`` fails if a bank has an
edge without an access, an access without an edge, or no access at all.
Every bank was clocked in exactly its access cycles, as the table below
shows.

.. table:: Bank clock edges in the workload test

   ==========================================  =====  ========
   Gate                                        Edges  Accesses
   ==========================================  =====  ========
   ``u_tbuf.g_sram[0].u_sram.g_bank[0].u_cg``  1,656  1,656
   ``u_tbuf.g_sram[0].u_sram.g_bank[1].u_cg``  1,656  1,656
   ``u_tbuf.g_sram[1].u_sram.g_bank[0].u_cg``  1,680  1,680
   ``u_tbuf.g_sram[1].u_sram.g_bank[1].u_cg``  1,656  1,656
   ``u_tbuf.g_sram[2].u_sram.g_bank[0].u_cg``  1,656  1,656
   ``u_tbuf.g_sram[2].u_sram.g_bank[1].u_cg``  1,656  1,656
   ``u_tbuf.g_sram[3].u_sram.g_bank[0].u_cg``  1,680  1,680
   ``u_tbuf.g_sram[3].u_sram.g_bank[1].u_cg``  1,656  1,656
   ==========================================  =====  ========

With ``sram8/faults/bank_gate_open.patch`` the enable of bank 1's gate in
SRAM 2 is held high. The workload test still passes, and the check fails on
that gate alone with 35,749 edges for 1,656 accesses
(``make SRAM8=1 check-bank-gates-fault``). The fault is a ``[[fault]]`` of
the level's sign-off configuration.

11.3 Stall Coverage
-------------------

The stall test is run with a monitor bound into the transpose buffer
(``sram8/stall_cover.sv``). For each SRAM and bank it counts the stalls
that start in the cycle after a read of that bank, and of those the ones
whose next access of the same SRAM is a read of the other bank. Both counts
come from one run and are judged by two targets, which fail on any zero
count:

* ``make SRAM8=1 sram8-stall-cover`` judges the stalls after a read.
* ``make SRAM8=1 sram8-stall-other-bank`` judges the reads of the other
  bank after such a stall.

The test was extended by a directed sequence at its end: while the row
engine reads a 64x64 TU, TUs of 64, 32, 2 and 32 words fill the other
bank, so the last one is read across address 128 in both SRAM pairs. The
stall figure stays at 1 cycle. The counts are given in the table below, on
the RTL of run 014 and on that of run 016, whose bank sharing moves TUs
that fill a bank to rotated addresses.

.. table:: Stalls after reads in the stall test

   ====  ====  ================  =================  =================  ===============
   SRAM  Bank  Release 1.1 test  With the sequence  With the sequence  Other bank next
                                 (run 014)          (run 016)
   ====  ====  ================  =================  =================  ===============
   0     0     150               382                411                0
   0     1     54                213                158                0
   1     0     158               400                421                0
   1     1     54                217                161                0
   2     0     81                308                332                0
   2     1     0                 163                108                0
   3     0     85                322                368                0
   3     1     0                 165                102                0
   ====  ====  ================  =================  =================  ===============

A stall after a read is reached for every bank, and ``sram8-stall-cover``
passes. A read of the other bank right after such a stall is not reached,
so ``sram8-stall-other-bank`` fails. It is a known miss of the top-level
bench and is not one of the level's own checks. The row engine reads an
SRAM at most once in four cycles, so no read can fall in the first cycle
after a stall that follows a read, and the next read came three unstalled
cycles later in every case. A stall starts only in a cycle in which the
output stage holds a new beat. In the runs measured this happened almost
only after even-numbered reads of a row group, while the last read below
address 128 of a row of two or more words is odd-numbered, because TU bases
are even. No layout tried put a stall after that read: 32x32 and 16x64 TUs
at base 2, and 4x64 TUs of one-word rows across address 128.

The case is covered at the transpose buffer's ports instead.
``make SRAM8=1 sram8-tbuf-stall-bench`` drives the level's ``itx_tbuf``
directly with the project's macro and gate models
(``sram8/tb/itx_tbuf_stall_bench.sv``). The TU control is held idle, since
the SRAM ports do not depend on a granted TU. A reference memory gives the
word of every read. A read taken at an unstalled edge must appear on
``rd_word`` at the next unstalled edge, and ``rd_word`` must keep it until
the next read of that parity returns. This is the port timing of release
1.1's buffer, on which the bench also passes. The bench runs the following
sequences:

* A fill of all 1,024 words, both parities at a time, with short stalls.
* For every SRAM, bank and stall length of 1 to 5 cycles, a read, a stall
  in the next cycle and a read of the other bank of the same SRAM in the
  first cycle after the stall, eight times. The stall cycles carry that
  next read on the ports, as the row engine holds its outputs, except in
  one round where they carry random idle ports. Half of the rounds read
  both parities.
* Reads of alternate banks back to back in every SRAM.
* 20,000 random cycles of reads and writes with stalls of 1 to 6 cycles
  before a quarter of them.

The bench counts the cases itself and fails if any SRAM, bank and stall
length has no read of the other bank in the first cycle after the stall.
The stall monitor of the top-level bench is bound into the buffer as well,
and both of its rules must pass on every seed. The counts of seed 1 are
given in the table below. Columns 1 to 5 give the reads of the other bank
in the first cycle after a stall of that many cycles, and the last column
gives the monitor's count of the other bank read next.

.. table:: Reads of the other bank after a stall at the buffer's ports, seed 1

   ====  ====  ======  ==  ==  ==  ==  ==  ===============
   SRAM  Bank  Stalls  After a stall of    Monitor
   ----  ----  ------  ------------------  ---------------
   \     \     \       1   2   3   4   5   \
   ====  ====  ======  ==  ==  ==  ==  ==  ===============
   0     0     611     21  19  20  19  16  218
   0     1     568     18  16  18  18  17  205
   1     0     576     23  14  15  16  20  200
   1     1     570     20  25  22  19  12  194
   2     0     548     18  15  18  19  15  196
   2     1     593     19  23  15  19  20  212
   3     0     583     19  19  24  14  19  207
   3     1     589     19  20  17  16  18  221
   ====  ====  ======  ==  ==  ==  ==  ==  ===============

Seeds 1, 2 and 3 pass, seed 1 with 21,010 returned reads and 64,175
checks of held words, and each SRAM has at least 1,091 reads of alternate
banks back to back. ``make SRAM8=1 sram8-tbuf-stall-bench-fault`` runs the
bench on two copies, and every seed must end in a read mismatch:

* ``sram8/faults/single_macro.patch`` puts release 1.1's single 256x64
  macro behind the level's buffer, whose read data then turn unknown in
  a stall.
* ``sram8/faults/bank_sel_stall.patch`` loads the bank select register in
  every cycle instead of with ``ce_in``.

Both faults fail on every seed at the first read across a stall (658 ns on
seed 1).

11.4 Gate Enables after Reset
-----------------------------

``make SRAM8=1 check-gate-enables`` runs the four-state reset simulation
with ``XPROP_GATES=1`` on the level's netlists, with the project's model
of the 128x64 macro (``SRAM_MODEL``). On the synthesized netlist none of
the 388 gate enables (380 x1 gates and the 8 bank gates) is unknown at any
of the 565 core clock edges from the release of both resets. A copy of
that netlist with the enable of ``u_tbuf.g_sram[1].u_sram.g_bank[0].u_cg``
on an undriven net fails with that gate named, and without the macro model
the simulation fails. The final netlist of the level's present layout,
which is not yet the signed-off one, passes with the same counts. The
script's file list for release 1.5 is unchanged. In the record of run 014
the check passed again on the synthesized netlist and on the signed-off
final netlist (DEF ``4fbd1c55``), among the level's own checks.

11.5 Equivalence, Mutants and Scan
----------------------------------

``make SRAM8=1 eq-synth-sram8`` proves the level's synthesized netlist
equal to its patched RTL: EQUIVALENT in 25.8 s, with the eight macros
compared at their pins and ``scan_en`` at 0. In the record sign-off of run
014, ``equiv`` (final netlist against the synthesized one) and ``rtl``
(final netlist against the RTL, 1,060 of 33,037 compare points on random
runs) passed, and the default mutant draw on the patched RTL caught 29 of
30 and 19 of 20 in control logic. Its two survivors are those of release
1.0's default draw in section 4 (``u_core_rst_sync.meta_q`` stuck at 1, and
bit 21 of the ``BEATS_IN`` increment), for the same reasons. The draw's
mutants of the SRAM wrapper (address bit 7's bank enable), of the clock
gate wrapper and of the transpose buffer (five) were all caught. The scan shift simulation shifted
through all 16 chains of the final netlist (15 core_clk chains of 701 to
702 flops and the cfg_clk chain) with the project's model of the macro.

..
   ==========================================================================
   014_sram8.rst
   Release 1.6, the derivative with eight 128x64 transpose banks
   ==========================================================================

=====================================================
Run 014: derivative with 128x64 transpose banks (1.6)
=====================================================

Release 1.6 (level ``avs3_itx_sram8``, ``make SRAM8=1``, folder
``build/avs3_itx_sram8``) is release 1.1's function at 941 ps in release
1.1's slot, with each of the four transpose SRAMs built from two
``fakeram7_128x64`` depth banks: eight macros. Ports, registers, cycle
counts, constraints, clocks, modes and bench figures are release 1.1's,
and so are the outline, keep-out, pins, pin order and M8/M9 straps. The
RTL change is ``sram8/rtl.patch``, applied after release 1.1's patch to a
copy of the sources; the layout settings are ``sram8/settings.tcl``; the
sign-off configuration is ``signoff/avs3_itx_sram8.toml``, which includes
the level's locked limits. All SRAM timing, power and drop figures rest on
the macro's typical-only views and the limits' 1.5 mW a macro, so they are
estimates.

Figures are those of the record sign-off of final DEF ``4fbd1c55``
(section 8) unless a section names another run.

1. Memory Choice and Areas
==========================

The memory set has no 256x64 macro. Two 128x64 macros split by depth keep
the 64-bit word, and each access enables one bank (architecture plan,
section 16.1). Areas are taken from the LEF (review finding S4).

.. table:: Macros and areas (LEF)

   =========================== ==================== ====================
   Figure                      Release 1.1          Release 1.6
   =========================== ==================== ====================
   Macro                       ``fakeram_256x64``   ``fakeram7_128x64``
   Size                        16.72 x 42.0 um      16.72 x 21.6 um
   Macros                      4                    8
   Macro area                  2,809.0 um2          2,889.2 um2
   Signal pins on the edge     138 a macro          138 a macro
   Cells after synthesis       51,406               50,684
   Utilization at floorplan    54.0%                53.8%
   =========================== ==================== ====================

With release 1.1's netlist the eight macros would start at 54.4%; the
level's netlist is 722 cells smaller, because the transpose buffer's 256
read-data hold flops and their select are gone (section 2), so the
floorplan starts at 53.77%.

2. Wrapper and Transpose Buffer
===============================

``itx_sram`` keeps its 256x64 interface and gains a test enable. Address
bit 7 picks the bank; each bank's ``ce_in`` is the wrapper's with that bit;
``we_in``, address bits 6:0 and the write data go to both banks. The bank
select register loads bit 7 in every cycle with ``ce_in`` high and picks
the read data. Each bank's clock passes its own gate, the clock gate
wrapper with ``DRIVE=4`` (an ICGx4, review finding S1), enabled by the
bank's ``ce_in``, with ``scan_en`` as its test enable. The gate's enable is
the bank's ``ce_in`` inside the wrapper, so it is taken ahead of the hold
buffers that the router puts on the macro's own ``ce_in`` pin: in the
final netlist seven of the eight macros' ``ce_in`` pins hang on buffered
nets while every gate's ``ENA`` stays on the logic net (S2).

Because a bank is clocked only on access, its read data hold until its
next access, stall or no stall. The transpose buffer's ``hold_q`` (256
flops), ``hold_sel_q`` and ``read_back_q`` and the multiplexer that picked
them are removed (S3); no other register of ``itx_tbuf`` changes. The
models are ``tb/models/fakeram7_128x64.v`` (read data unknown after a
clocked cycle without ``ce_in``, as the 256x64 model) and
``tb/models/ICGx4_ASAP7_75t_L.v``.

3. Floorplan and Channel
========================

Transpose bank 0's SRAMs (0 and 1) stand in the west column and bank 1's
(2 and 3) in the east, pins facing the channel. Each column holds four
macros stacked 2.016 um apart from y 10.824 um; the lower bank of each
SRAM is mirrored about the pair's common edge (R180 west, MX east), so the
two banks' read pins meet there. Each channel edge carries 552 signal
pins, twice release 1.1's density.

**Channel width.** The channel started at 20 um and was judged at global
route on the first placements, with the cluster about release 1.1's
centre (0.465 of the die width). Each trial differs only in
``sram_channel`` (trial settings files outside the repository, built with
``SRAM8_TRIAL``):

.. table:: Global route by channel width (same netlist and settings)

   ============= ====================== =============== ====================
   Channel       First routes overflow  Final overflow  Tightest area
   ============= ====================== =============== ====================
   16 um         6,646 tracks           0               97% of fill
   20 um         4,393 tracks           0               98% of fill
   24 um         5,980 tracks           0               103% of fill
   Release 1.0   749 tracks             1               66% of fill
   ============= ====================== =============== ====================

20 um routed with the fewest first-route overflows and ends with none, no
worse than release 1.1's one, so the channel stays at 20 um. The 24 um
trial put its tightest area over the fill limit at the channel's west
edge.

**Centre.** On the first full layout about release 1.1's centre, sign-off
read a VSS drop of 2.29% at the root clock buffer, at the west end of a
channel row (x 71.6 um): the channel's rails are fed by the M9 straps that
cross the channel, and about that centre only one VSS strap (x 79.38 um)
did, 8 to 10 um from the rails' ends. The cluster was moved to 0.4445 of
the die width, where the channel's rails run from x 67.9 to 85.9 um and
take the VSS straps at 68.58 and 79.38 um and the VDD straps at 73.98 and
84.78 um, so no rail end lies more than 6.5 um from a strap of its net, as
in release 1.1's 15 um channel. The cluster with its halos then spans
49.166 to 104.606 um (0.2842 to 0.6046 of the width), and the window, the
unit regions beside it and the floorplan check follow from the channel
width and the centre (``sram8/settings.tcl``, ``sram8/sram8.mk``,
``CHECK_SRAM_CHANNEL_UM`` and ``CHECK_SRAM_CENTRE``; the check was seen to
fail on a 15 um channel and on four planned macros). As in the 1.125 GHz
grade, the rows below the keep-out east of x 133.38 um take no cells,
because a VDD drop of 2.31% stood there on the next layout.

**Maps of the final placement.** Density by tile of 21.6 x 22.2 um (percent
of free area; ``make SRAM8=1 density-map``), north row first:

::

    6.8   46.0   58.6   52.5   59.8   33.9    1.2     --
   55.4   61.4   49.3   44.0   51.7   49.4   41.4   16.2
   57.8   59.1   20.8   55.4   11.5   59.5   57.4   54.7
   55.7   60.0   29.1   44.7    4.8   59.3   48.4   52.5
   49.9   59.1   37.0   52.7   19.5   57.9   54.0   54.5
   27.2   46.5   48.4   42.0   21.7   43.6   51.8   22.9

West of the cluster 50.5%, in the channel 55.2%, east 47.8%. Routing demand
of the global routes' guides (``make SRAM8=1 congestion-map
CONGESTION_TILES="32 12"``, share of each 5.4 x 11.1 um tile's M2 to M7
tracks, horizontal/vertical; tiles over the macros read low because their
blocked tracks are counted) is highest along the channel's west pin edge,
62% vertical at (73.0, 83.2) um, against 40 to 50% in the rows beside the
cluster. Its final global route ends with no overflow (5,214 tracks at the
first routes), and its tightest area takes 88% of what detailed routing
can fill.

4. Power Grid and Drop
======================

The M8 and M9 straps, their pitch, offset and stop at the keep-out are
release 1.1's. Each macro's M4 supply pins are joined from M8 with a V5
cut every 0.512 um (``sram_v5_step``, as in the grade): 4,440 cuts.

.. table:: Static drop (sign-off, typical; estimates)

   ======================= ==================== ====================
   Figure                  VDD                  VSS
   ======================= ==================== ====================
   Worst standard cell     6.52 mV (0.93%)      5.75 mV (0.82%)
   Worst at an SRAM        1.25 mV (0.18%)      1.25 mV (0.18%)
   Release 1.1, worst node 11.12 mV (1.59%)     11.36 mV (1.62%)
   ======================= ==================== ====================

The level's goal is 1.62% on the worse rail; it ends at 0.93% (VDD). The
banks draw less than release 1.1's macros under the model, because each is
clocked only on access (section 7).

5. Clocks
=========

Each bank gate stands beside its macro's clock pin, in the channel. In the
clock-tree step its clock input is taken off before the trees are built
and afterwards joined to the net above a core_clk leaf buffer within
100 um of the pin, the one whose arrival with 65 ps of gate delay comes
nearest the registers' mean, each micron counting 0.5 ps
(``flow/cts.tcl``, ``sram8/settings.tcl``). The first layout joined each
gate above the register leaf nearest the pin, as release 1.1 does for its
buffers; there three gates hung on leaf nets of ten loads with 113 ps of
slew, the SRAM pins reached 310 ps at SS and the skew 79.1 ps.

.. table:: SRAM clock arrivals (project skew check, func, nominal)

   ======================== ========== ==========
   Macro                    SS         FF
   ======================== ========== ==========
   SRAM 0, bank 0           272.5 ps   154.6 ps
   SRAM 0, bank 1           282.6 ps   164.3 ps
   SRAM 1, bank 0           282.8 ps   164.6 ps
   SRAM 1, bank 1           285.9 ps   168.0 ps
   SRAM 2, bank 0           262.0 ps   149.8 ps
   SRAM 2, bank 1           281.3 ps   163.0 ps
   SRAM 3, bank 0           281.4 ps   163.2 ps
   SRAM 3, bank 1           281.9 ps   167.9 ps
   Release 1.1's SRAMs      265 to 269 ps        --
   ======================== ========== ==========

Skew with the SRAM pins counted is 53.9 ps at SS and 32.9 ps at FF (release
1.1: 38.3 and 22.8 ps); the SRAM pins are the latest sinks, as in release
1.1. Mean arrival of core_clk at the registers is 240.4 ps at SS and
141.5 ps at FF (release 1.1: 237.5 and 140.1 ps), of cfg_clk 84.6 and
49.4 ps. On the latest SRAM's clock path the gate takes 84.9 ps at SS with
its derate (input slew 69 ps from a BUFx8 leaf of 13 loads, 82.7 ps out
into the 25 fF pin); release 1.1's buffer took 73 ps.

6. Timing of the Known Risks
============================

``make risk-report`` on release 1.1's sign-off output and on the level's
(``RISK_SIGNOFF``), setup at SS and hold at FF:

.. table:: Risk paths, release 1.1 and release 1.6 (slack, ps)

   ================================ ============= =============
   Path class                       Release 1.1   Release 1.6
   ================================ ============= =============
   Stall copies, setup SS           234.2         235.0
   Lane broadcasts, setup SS        27.7          19.4
   SRAM read, setup SS              510.9         480.9
   SRAM inputs, setup SS            32.2          38.9
   Bank gate enables, setup SS      --            33.0
   Stall copies, hold FF            30.1          29.4
   Lane broadcasts, hold FF         24.8          23.6
   SRAM read, hold FF               194.3         189.0
   SRAM inputs, hold FF             7.1           12.5
   Bank gate enables, hold FF       --            71.0
   ================================ ============= =============

The SRAM read now runs through the bank multiplexer to ``rd_word`` and
leaves 480.9 ps (release 1.1's hold-register path is gone). Release 1.1's
worst ``ce_in`` path, from ``drain_step_q[1]`` (32.2 ps), reads 94.8 ps at
the level's worst macro enable. The gate enables' budget at SS is the
gate's clock arrival less the ICGx4's setup, the 30 ps uncertainty and the
5% derate; the worst enable, SRAM 3 bank 0's from ``u_col_eng.wb_n0_q[1]``,
meets it with 33.0 ps. The macro inputs' hold is met at their pins, 12.5 ps
at FF on SRAM 2 bank 0's write data (release 1.0 and 1.1: 7.1 ps on SRAM
2's write data).

7. Power
========

Sign-off's power over the whole workload run (the goal) and over release
1.5's steady-state window (``signoff/avs3_itx_sram8_window.toml --only
power``), typical corner. The SRAM figure is the model's: its Liberty
charges every clock edge the same energy, at any size and whether or not
``ce_in`` is high, and the limits add 1.5 mW a macro at full access. Gated
banks are clocked only when accessed, so the figure falls; a real macro
with ``ce_in`` low draws little, so no saving is claimed on it.

.. table:: Power by group and by part (sign-off, typical; estimates)

   ========================== =========== =========== =========== ===========
   Figure                     1.1 whole   1.6 whole   1.1 window  1.6 window
   ========================== =========== =========== =========== ===========
   Clock network              3.50 mW     3.28 mW     3.58 mW     3.36 mW
   Registers                  8.41 mW     8.15 mW     8.65 mW     8.40 mW
   Combinational              10.28 mW    10.25 mW    10.97 mW    10.93 mW
   Standard cells             22.19 mW    21.69 mW    23.20 mW    22.70 mW
   SRAMs (model)              17.97 mW    14.11 mW    17.97 mW    14.21 mW
   Block                      40.16 mW    35.80 mW    41.17 mW    36.90 mW
   ========================== =========== =========== =========== ===========

The goal, at most 46 mW over the whole workload run, is met with 35.80 mW.
The standard cells draw 0.50 mW less than release 1.1's over either span:
the removed hold registers (0.34 mW with their clock in release 1.1's
breakdown, run 013) and a clock tree of 1,013 buffers and 8 bank gates
against 1,118 buffers. The SRAM figure falls by 3.86 mW over the whole run
only because the model charges every clock edge and the banks are clocked
on access, and it claims nothing about a real macro. Release 1.1's figures
are its record sign-off (whole run) and run 013's window run.

8. Record Sign-off
==================

``make SRAM8=1 signoff-level SIGNOFF_FLAGS=--record`` on final DEF
``4fbd1c55`` (commit ``052bc24``; the bench as of that commit) ran the
project's checks and then the sign-off command:

* own-checks: pass. Scan shift through all 16 chains (15 core_clk chains of
  701 to 702 flops and the cfg_clk chain); four-state reset on the
  synthesized and final netlists, with every gate enable known (388);
  skew 53.9 ps SS and 32.9 ps FF with the SRAM pins; SLVT 12.29% after
  synthesis and 5.0% of the final layout's cells; layout targets; floorplan
  and chains of the final layout, with the channel of 20.000 um inside its
  window; the LEF against release 1.1's; the wrapper bench and its fault;
  the bank gate check and its fault; the stall coverage of the top bench;
  the transpose buffer stall bench and its two faults.
* SIGNOFF PASS ``avs3_itx_sram8``, 31 checks passed; antenna (no rules in
  the kit), levels and record (written, not compared) not applicable. Its
  17 rows are in ``runs/signoff.csv``.

.. table:: Record figures

   ============================= ==========================================
   Figure                        Result
   ============================= ==========================================
   Setup slack, SS               +19.6 ps at 941 ps
   Hold slack                    +9.3 ps FF, +28.7 ps SS, both modes
   Power, whole workload run     35.80 mW (goal at most 46 mW)
   Static drop, worse rail       0.93%, VDD (goal at most 1.62%)
   Clock slew at typical         28.7 ps worst (bar 60 ps)
   Bench figures                 5,472 / 14 / 27 / 1 cycles
   Coverage                      99.90% lines, 99.81% branches
   Mutants, default draw         29 of 30, 19 of 20
   Frozen against release 1.1    ports, pins, pin order, outline: 4 of 4
   Faults                        4 of 4 (three idle faults, the bank gate
                                 held open)
   Cells placed, utilization     56,116; 54.1% of the core less keep-out
   DRC                           0 violations on the drawn windows
   ============================= ==========================================

The two mutants that survive the default draw are those of release 1.0's
(``u_core_rst_sync.meta_q`` stuck at 1; bit 21 of the ``BEATS_IN``
increment), for the reasons the verification plan gives in section 4. The
sign-off of the first layout, before the cluster moved, had failed on the
VSS drop (2.29%), on the SDC's SRAM derate naming only the 256x64 macro,
and on the frozen comparison, which could not read release 1.1's layout
until its macro was named in the configuration.

9. Checks
=========

The level's checks (``sram8/checks.mk``, ``doc/verification.rst`` section
11), all in its own checks and in ``make ci``:

* Wrapper bench against the 256x64 model (``sram8-wrapper-bench``), seeds
  1 to 3: every address read and written, back-to-back reads of alternate
  banks, a read and a write of one address, idle cycles between a read and
  the use of its data; seed 1 compared 26,663 accesses and 23,690 held
  words. A wrapper that picks the read data by the current address fails
  on every seed.
* Bank gate check in the workload run (``check-bank-gates``): each bank's
  clock edges equal its accesses (1,656 or 1,680 a bank); with SRAM 2 bank
  1's gate held open the bench passes and the check fails on that gate
  alone (35,749 edges for 1,656 accesses). The same fault is a sign-off
  ``[[fault]]``.
* Stalls: the top bench's stall test stalls in the cycle after a read of
  every SRAM and bank (163 to 400 times each, ``sram8-stall-cover``), but
  never reads the other bank of that SRAM as its next access after the
  stall (``sram8-stall-other-bank`` fails, a listed miss): the row engine
  reads an SRAM at most once in four cycles. The transpose buffer bench
  (``sram8-tbuf-stall-bench``) covers that case at the buffer's ports: for
  every SRAM, bank and stall of one to five cycles, a read, a stall, and a
  read of the other bank in the first cycle after it; it fails on every seed
  with release 1.1's single macro or with a bank select loaded in stalls.
* Equivalence of the synthesized netlist with the level's RTL
  (``make SRAM8=1 eq-synth-sram8``): EQUIVALENT in 25.8 s, the eight macros
  compared at their pins, with ``scan_en`` at 0; the placed netlist's proof
  runs in ``make ci``. Sign-off's ``equiv`` and ``rtl`` checks passed in
  the record.

10. Release Run
===============

From a fresh clone of commit ``99b74d5`` with an empty build folder and an
empty ``HOME``, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release``
(186 minutes: the seven layouts in 16 minutes, two at a time on 8
threads each, then the levels two at a time, each sign-off on 7 cores)
gave SIGNOFF PASS for release 1.0 (30 checks), 1.1 (32), the grade (32),
1.3 (32) and 1.4 (32), for release 1.5 SIGNOFF FAIL with 31 checks passed
and ``goals`` failing on its listed power goal alone (the release bars take
no open item), and for release 1.6 SIGNOFF PASS with 32 checks passed (the record 19 of 19 among them). The project's own checks passed
on all seven layouts. The final DEFs of releases 1.0 to 1.5 are byte for
byte those of runs 008 to 013 (``4f1b5446``, ``60cf6e43``, ``bae1ec6d``,
``80ea93da``, ``359fe573``, ``4eaf0728``), and release 1.6's is the
record's (``4fbd1c55``).

11. Not Judged or Left Open
===========================

* The top bench's stall test never reads the other bank of an SRAM as its
  next access after a stall that followed a read (``make SRAM8=1
  sram8-stall-other-bank`` fails; a listed miss, not among the level's own
  checks). The transpose buffer bench covers the case at the buffer's
  ports with its own stimulus, not the row engine's. The stall monitor
  counts the next access after the stall, not strictly the first cycle.
* The channel widths of 16, 20 and 24 um were compared about release 1.1's
  centre; after the cluster moved to 0.4445 only 20 um was laid out.
* The routing demand map counts guides against each layer's whole track
  grid; it is a picture of where the routes crowd, not a capacity check.
  The router's own final overflow (none) is the measure held to release
  1.1's.
* Each bank gate is fed from a tree net chosen by the timer's arrivals on
  the placed trees before the gates join them; the gate of the latest
  SRAM pin takes 84.9 ps at SS with its derate against release 1.1's
  buffer's 73 ps (the other gates' delays were not read one by one), and
  the SRAM pins are the latest sinks (285.9 ps at SS, skew 53.9 ps).
* The bank select register has no reset: until the first read after reset
  it picks either bank, whose data no stage uses before that read returns.
* The hand-off views' read-back (``make SRAM8=1 handoff-readback``, run
  once on the working build after the record) fails on one item: the
  timing view in a top netlist reads the worst ``scan_in`` setup path at FF
  10.96 ps below flat timing (357.7 against 368.6 ps), over the 10 ps bound
  of pessimism; at SS it reads 8.84 ps below. Every other item, and the
  netlist, parasitics and constraints against sign-off, is within its
  bound. The view errs on the safe side there, but the bound is missed and
  the item stays open.
* SRAM timing, power and drop rest on the macro's typical-only views and
  the limits' 1.5 mW a macro. The drop analysis is static.
* DRC is sampled by the sign-off command on windows of the die; the kit has
  no LVS deck, and the macros have no layout in the GDS.
* The sources stamp of release 1.1's copy covers every file under ``tb/``,
  untracked ones included, so a change there rebuilds the copy and would
  wipe a fault planted in a built copy; release 1.5's faults share this.

.. image:: sram8_layout.png
   :alt: Release 1.6's routed layout: eight banks in two columns about the channel

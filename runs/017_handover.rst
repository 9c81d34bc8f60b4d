..
   ==========================================================================
   017_handover.rst
   Bank hand-over in the cycle of a grant, every level laid out anew
   ==========================================================================

===============================================================
Run 017: bank hand-over in the cycle of a grant, levels laid out
===============================================================

A 32x64 luma TU granted into its bank in the very cycle in which the row pass
over the TU before it ended was overwritten by the next chroma TU, on the RTL
of every level. This run mends the transpose buffer, adds a test that sweeps
the grant over that cycle to the bench that sign-off judges, lays every level
out again and signs each off. Figures marked as estimates rest on the
typical-only SRAM views.

1. Cause and Mend
=================

The column side of the bank control may grant a TU that fills a bank into
the bank whose row pass still reads the bank-filling TU before it (block
specification, section 4.3), and it then sets the shared-TU flag. When the
row pass ends, the row side passes the bank open to the new TU if that flag
is set, and frees it otherwise. It read the registered flag, so in the one
cycle in which the grant and the end of the row pass coincided it saw no
shared TU and freed the bank while the new TU was being written into it. The
flag then stood for no TU: at the end of the chroma pair's row pass the
other bank passed open with a count of one and nothing in it, and the next
chroma TU was granted into the freed bank at base 0, over the luma TU's
words.

The case needs a source that pauses between groups. With group 1 (a 32x64
luma TU and its two 16x32 chroma TUs) sent back to back, then a pause, then
group 2, the fault struck when group 2's first beat was accepted 12 core
cycles before the last residual beat of group 1's luma TU was taken, and
group 2's luma TU came out wrong from its first beat. With 64x64 luma TUs
and their 32x32 chroma pairs it struck at 14 cycles. At ``CTRL`` 0x1E and
0x1F alike.

The row side now tests the flag as the column side leaves it in the same
cycle, so the bank passes open with a count of one to the TU just granted
(``rtl/itx_tbuf.sv``, ``8fc8ac5``). The level patches do not touch the bank
control, so every level takes the mend from ``rtl/``. Every other decision
of the bank control that reads a registered state which a decision of the
same cycle changes was read through (design review, section 10); none
needed a change.

The twelve bench runs on the mended RTL print the same logs as before the
mend, so the figures stay as they were: 5,472 / 14 / 27 / 1, the 32x64
4:2:0 stream at 4,356 cycles a group (1.418 cycles per sample), every other
4:2:0 pair as in run 016.

2. Tests
========

The task ``bank_handover`` closes ``rate420`` in the ``yuv`` run. It sends
group 1 to an idle block, holds ``coef_valid`` low and sends group 2, the
pause counted from the cycle in which group 1's luma TU has 16 residual
beats left and stepped one cycle at a time, for 32x64 and for 64x64 luma TUs
at ``CTRL`` 0x1E and 0x1F. Every point is judged on its residuals, and each
sweep fails unless the offsets reached (group 2's first beat less group 1's
last luma residual beat) run without a gap from -30 to +5. They run from -40
to +12 in 54 points. On the RTL before the mend (``45c65e5``) the run fails
at exactly the offsets above and passes at every other point:

::

   ERROR at core cycle 1038570: handover luma 32x64, chroma 16x32, CTRL 0x1e:
   residuals wrong with the next group's first beat taken -12 cycles from the
   last residual beat of the luma TU ahead
   ERROR at core cycle 1869102: handover luma 64x64, chroma 32x32, CTRL 0x1e:
   residuals wrong with the next group's first beat taken -14 cycles from the
   last residual beat of the luma TU ahead

and the same two at 0x1F. The first version of the task found its highest
offset by the key order of an associative array. Sign-off's simulator
orders negative keys after positive ones, so the task read -1 as the highest
and failed on the mended RTL in sign-off's bench at every level (``signoff
run --only design,bench`` on ``ad5a053``), while it passed in the project's
simulator. The record sign-off then under way from ``ad5a053`` was stopped,
and the highest offset is now kept as the points come in (``5edabb2``). The ``yuv`` run takes about 24 s in sign-off's
simulator.

3. Layout
=========

Synthesis of release 1.0 gives 52,945 cells and 10,876.7 um2 (run 016:
52,835 and 10,866.1 um2), and the netlist starts at 55.30% in the frozen
outline (66.42% in the compact slot). Every level was laid out again in the
working build on 8 threads, from which the timing views, the spare
inventories of releases 1.3 and 1.4 and the README picture were committed
(``ad5a053``). Every LEF is unchanged.

The grade's tree, built with sink clusters of at most 30 um as in run 016,
came out with 1,041 leaf buffers and paths of 5 to 8 levels on the new
netlist (tree builder's latency 245.8 to 266.3 ps). Its mean ``core_clk``
arrival at SS read 248.3 ps in the record sign-off, over the 247.5 ps that
keeps the grade within 10 ps of release 1.1 for the top's clock balance, so
the goal and the project's clock check failed there. With clusters of at
most 35 um the tree has 996 leaf buffers and 5 to 7 levels, as release 1.1's
tree (952 and 5 to 7), and the mean arrival reads 245.2 ps at SS and 140.5
ps at FF (``c2dc75e``). The grade's timing views were written again from
that layout.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of
``5edabb2`` with an empty build folder and an empty ``HOME``: the seven
layouts in 12 minutes, then the levels two at a time, 239 minutes in all
(run 016: 152), since the grade's trial layouts, its second sign-off and CI
ran beside it for part of the time. Every layout equals the one of the
working build from which the committed views and spare inventories were
taken (final DEFs ``409200e8`` for release 1.0, ``40dcd485`` 1.1,
``b55f7288`` 1.3, ``425f5aa6`` 1.4, ``b3105108`` 1.5 and ``f494f7a8`` 1.6,
by the first eight digits of their SHA-256). Releases 1.0, 1.1, 1.3, 1.4
and 1.6 gave SIGNOFF PASS with their own checks passing, and release 1.5
SIGNOFF OPEN on its power goal alone. The grade gave SIGNOFF FAIL on its
mean clock arrival (section 3), with the project's clock check failing on
the same figure:

::

   clock_arrival_core_clk_func_SS_ns/max   fail   0.2483 (at most 0.2475)
   clock_skew: slow  func   core_clk mean arrival   248.2 ps over 10966
   registers, +10.7 ps from 237.5 ps, over 10 ps

After ``c2dc75e`` the grade's level sign-off (``make GRADE=1125
signoff-level SIGNOFF_FLAGS=--record`` with the level's arguments) ran from
a fresh clone of ``c2dc75e`` with an empty build folder and an empty
``HOME`` and gave SIGNOFF PASS, 31 passed, with its own checks passing
(final DEF ``a47bbaa8``, equal to the trial's). ``runs/signoff.csv`` holds
the rows of both runs, the grade's from the second.

.. table:: Record sign-offs of run 017 (power and drop are estimates)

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

Setup is at SS at the level's period, hold the worst of both modes at FF and
at SS, skew and mean arrival the project's clock check at SS and FF, power
sign-off's over the whole workload run (release 1.5: over its window). Every
level read the bench figures 5,472 / 14 / 27 / 1. Release 1.0's mutant draw
caught 28 of 30 and 18 of 20, with the four survivors of run 016. Release
1.5 draws 40.27 mW over the window (run 016: 40.34 mW), against 38.0 mW.

``make handoff-readback`` passed on release 1.0's views in the working
build: flat timing equalled sign-off's in both modes and corners, and every
port group of the timing views came within +3.2 / -7.4 ps of flat timing.

``.ci/run`` passed from a clean clone of ``c2dc75e`` with an empty ``HOME``,
alone on the machine, in 21 minutes 41 seconds (run 016: 14 minutes 22
seconds).

5. Not Run and Open
===================

* Release 1.5 misses its power goal: 40.27 mW over the window against
  38.0 mW (``signoff/pending``).
* The release bars (``--release``) were not run, and the hand-off read-back
  only on release 1.0.
* The decisions of the bank control other than the hand-over (design
  review, section 10, B2 to B7) were settled by reading the RTL; no test
  aims at them alone, and no proof was run.
* ``make SRAM8=1 sram8-stall-other-bank`` still fails, as in run 016 (a
  listed miss of the bench's reach, not one of the level's own checks).
* A design that grants the sharing to a bank holding smaller TUs still
  passes every run (run 016, section 2).
* The working build's grade layout was not rebuilt with ``c2dc75e``; the
  grade's figures come from the clone of that commit.

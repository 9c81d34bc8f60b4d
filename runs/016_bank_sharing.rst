..
   ==========================================================================
   016_bank_sharing.rst
   Bank sharing in the transpose buffer, every level laid out anew
   ==========================================================================

===============================================================
Run 016: bank sharing in the transpose buffer, levels laid out
===============================================================

A 4:2:0 stream of 32x64 luma TUs, each with its two 16x32 chroma TUs, took
5,574 cycles a group of 3,072 samples, 1.814 cycles per sample against the
1.708 that 4K50 4:2:0 allows at 1.0625 GHz (block specification, section
4.2). Run 015 listed it as a miss and moved its test out of the bench that
sign-off judges, and no row of ``signoff/pending`` held it, so six levels
were called signed off while the rate was missed (run 015, section 7). This
run mends the RTL that every level carries, puts the test back into the
bench, lays every level out again and signs each off. Figures marked as
estimates rest on the typical-only SRAM views.

1. Cause and Mend
=================

The transpose buffer handed a bank from one engine to the other only as a
whole. A 32x64 luma TU fills a bank, its chroma pair goes into the other,
and the next luma TU fits in neither, so its column pass (2,816 cycles)
waited for the whole row pass of the TU before (2,752 cycles). A group
took the sum of the two, 5,568 cycles (5,574 measured), while its column
engine work is 4,352 cycles and its row engine work 3,456.

A TU that fills a bank (32x64 or 64x64) may now follow a TU that fills the
same bank alone while the row engine still reads it. The column engine
writes strip by strip and the row engine reads row by row, so the words
the column engine needs first are read last in the natural order. Each
such TU therefore places its words at the natural address ``{row / 2,
strip}`` rotated right by the rotation of the TU before plus 3; the i-th
word it writes then lands where the TU before keeps its i-th row-major
word. A group of strip g that reaches row pair p issues once the row engine
has left row pairs 0 to 4g + p / 8 of the TU before, and a row read takes
an SRAM ahead of a write in the same cycle, whose drain step is repeated.
The bank passes open to the new TU when the row pass ends (block
specification, section 4.3).

.. table:: Cycles a group, source always valid, sink always ready (simulator, 941 ps)

   ================================= ============= =============
   Stream                            Before        After
   ================================= ============= =============
   32x64 + 2 x 16x32, ``CTRL`` 0x1E  5,574         4,356
   32x64 + 2 x 16x32, ``CTRL`` 0x1F  5,574         4,356
   64x64 + 2 x 32x32                 8,294         8,224
   8x64 + 2 x 4x32 (worst other)     1,091         1,091
   64x64 TUs (``tu64_cycles``)       5,472         5,472
   4x4 TUs (``tu4_cycles``)          14            14
   ================================= ============= =============

Every other luma size with its chroma pair takes the same cycles as before,
and the bench figures stay 5,472 / 14 / 27 / 1. The ``sizes`` run's 4x4
10-bit burst reads 12.2 cycles a TU against 10.4: the sharing moves the 8-bit
64x64 burst ahead of it by some cycles, the source's random draws on idle
cycles then fall differently, and the burst holds other TUs. Its bound is
the 1.708 cycles per sample that every size keeps.

2. Tests
========

The rate test ``rate420`` runs in the ``yuv`` run again, with the 32x64
stream first, twelve groups at ``CTRL`` 0x1E and twelve at 0x1F. On the RTL
before the mend (``eaea4e5``) it fails at both values:

::

   ERROR at core cycle 104562: 4:2:0 luma 32x64: 5574.0 cycles per group of
   3072 samples, above 5247 (1.814 cycles per sample)

The same run sends streams of 32x64 luma TUs, of 64x64 luma TUs and of the
two mixed, each with its chroma pairs, with ``res_ready`` low in about 30%
and 50% of cycles and with source pauses, and ``bank_rules`` sends two
streams that reach the bank rules' corners. Checked on copies of the RTL
with one change each, in the bench runs named:

.. table:: Changed designs and the runs that fail on them

   ========================================================= ==========================
   Change                                                    Fails in
   ========================================================= ==========================
   no wait for the row engine (issue condition removed)      ``workload``, ``sizes``
   issue condition off by one row pair (> for >=)            ``workload``, ``sizes``
   issue condition without the row pair's upper bits         ``workload``, ``sizes``
   rotation plus 1 instead of plus 3                         ``workload``, ``sizes``
   rotation plus 2                                           ``yuv`` (64x64 and mixed
                                                             streams), not the 32x64 one
   drain step not repeated when a read takes the SRAM        ``workload``, ``sizes``
   write ahead of the read in the same cycle                 ``workload``, ``sizes``
   bank fill not set to full at the shared grant             ``yuv`` (``bank_rules``,
                                                             four mismatches)
   sharing granted to a bank that holds smaller TUs          none
   ========================================================= ==========================

The last design passes every run: the wait keys on the row pairs that the
row engine has left in the TU it reads, which never exceed those left in the
bank, so no word is overwritten before its last read. It stands in the
verification document's list of gaps. The 32x64 stream alone does not test
the issue condition, since the column engine stays at least 44 groups
behind the row engine there in the review's cycle model; 64x64 TUs back to
back do.

3. Review
=========

The change was reviewed before layout (design review, section 9). Of its
four findings, the closed hand-over path, which could never be reached, was
taken out of the RTL; the others are covered by the sign-off of every level
and the bench runs above.

4. Layout
=========

Synthesis of release 1.0 gives 52,835 cells and 10,866.1 um2 (run 015:
52,667 and 10,818.9 um2). A first set of layouts gave every level the
grade's rule for the scan port buffers. Release 1.0's ``scan_in[14]`` then
kept its port buffer, which drove one long wire to the chain's first flop.
Global routing's estimate gave that wire 23.6 ps, so hold repair added
nothing, and routed it took 10.7 ps: sign-off's hold read +1.3 ps at FF
against the project's 6 ps. The rule went back to run 015's, and release
1.0's hold read +9.4 ps.

Release 1.5's expected gate shares were written again from release 1.1's
RTL with the sharing: its broadcast and product gates are clocked in 39.4%
of the window's core cycles (51.5% before), since the column engine now
waits under a row pass in the 64x64 workload.

5. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of
``77be977`` with an empty build folder and an empty ``HOME``: the seven
layouts in 10 minutes, then the levels two at a time, 152 minutes in all.
Every layout equals the one of the working build from which the committed
views and spare inventories were taken (final DEFs ``2cab6445`` for release
1.0, ``8e8fb55d`` 1.1, ``1c181788`` grade, ``b8253eab`` 1.3, ``65c1f567``
1.4, ``f7bbda83`` 1.5 and ``52bfb86c`` 1.6, by the first eight digits of
their SHA-256). Six levels gave SIGNOFF PASS and release 1.5 SIGNOFF OPEN on
its power goal alone; the project's own checks passed at every level.

.. table:: Record sign-off of run 016 (power and drop are estimates)

   ============== ========== ================= ================= ===================== ========== ================== ==================== =======
   Level          Setup (ps) Hold FF / SS (ps) Skew SS / FF (ps) core_clk SS / FF (ps) Power (mW) Drop VDD / VSS (%) Cells synth / placed Verdict
   ============== ========== ================= ================= ===================== ========== ================== ==================== =======
   Release 1.0    +30.8      +9.4 / +19.1      45.1 / 27.7       239.5 / 138.8         41.42      1.58 / 1.62        52,831 / 58,144      PASS
   Release 1.1    +20.8      +10.6 / +30.1     50.7 / 26.1       255.6 / 146.3         41.41      1.58 / 1.62        52,851 / 58,216      PASS
   Grade (888 ps) +12.9      +8.7 / +21.1      42.5 / 21.5       240.9 / 140.1         43.51      0.86 / 1.20        53,630 / 58,623      PASS
   Release 1.3    +18.1      +10.7 / +28.6     45.2 / 26.1       240.8 / 138.4         41.75      0.93 / 1.54        52,851 / 58,112      PASS
   Release 1.4    +31.4      +8.9 / +22.6      46.7 / 26.8       249.1 / 144.2         41.50      0.95 / 1.60        53,206 / 58,979      PASS
   Release 1.5    +11.7      +10.3 / +27.8     50.2 / 29.7       247.1 / 142.1         40.34      0.72 / 0.93        53,327 / 58,616      OPEN
   Release 1.6    +18.8      +9.4 / +31.4      69.4 / 40.8       249.7 / 143.1         37.01      0.74 / 0.89        52,183 / 56,761      PASS
   ============== ========== ================= ================= ===================== ========== ================== ==================== =======

Setup is at SS at the level's period, hold the worst of both modes at FF and
at SS, skew and mean arrival the project's clock check at SS and FF, power
sign-off's over the whole workload run (release 1.5: over its window). Every
level read the bench figures 5,472 / 14 / 27 / 1. Release 1.0's mutant draw
caught 28 of 30 and 18 of 20; the verification document lists the four
survivors. Release 1.5 draws 40.34 mW over the window (run 015: 41.12 mW),
against 38.0 mW.

``make handoff-readback`` passed on release 1.0's views in the working build:
flat timing equalled sign-off's in both modes and corners, and every port
group of the timing views came within 1 ps of flat timing.

6. Not Run and Open
===================

* Release 1.5 misses its power goal: 40.34 mW over the window against
  38.0 mW (``signoff/pending``).
* The release bars (``--release``) were not run, and the hand-off read-back
  only on release 1.0.
* ``make SRAM8=1 sram8-stall-other-bank`` still fails: the top bench reaches
  no read of the other bank of an SRAM right after a stall that follows a
  read (verification document, section 11.3). It is a listed miss of the
  bench's reach, not one of the level's own checks, and the transpose
  buffer's own bench covers the case at its ports.
* A design that grants the sharing to a bank holding smaller TUs passes
  every run (section 2).

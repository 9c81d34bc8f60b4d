..
   ==========================================================================
   013_power.rst
   Release 1.5, power recovery of release 1.1
   ==========================================================================

=============================================
Run 013: power recovery of release 1.1 (1.5)
=============================================

Release 1.5 (level ``avs3_itx_lp``) is a new implementation of release
1.1's function in release 1.1's slot at 941 ps, built to draw at most
38.0 mW in sustained operation. Sustained operation is the steady-state
window of the workload run, from the start of the second TU's row pass
(7,877 ns) to the end of the fifth TU (28,483 ns): four whole 64x64 TUs,
21,898 core cycles, with neither the ramp nor the drain. The window's times
were read from the bench's workload run on release 1.1's RTL (row engine
descriptor pops and the residual ``res_last`` handshakes). Release 1.1 and
the level are judged on the same window by sign-off's power check with its
``[power]`` window settings.

1. Release 1.1 over the Window
==============================

Sign-off's power check was run on release 1.1's final layout with the
window (``signoff run signoff/avs3_itx_eco_window.toml --only power``) and
with the bench's sizes run as its workload (``signoff/avs3_itx_eco_sizes.toml``).
All figures are at the typical corner and rest on the typical-only SRAM
model plus the limits' 1.5 mW a macro, so they are estimates.

.. table:: Release 1.1's power by group (mW)

   ==============  ===========  ==========  =========
   Group           Whole run    Window      Sizes run
   ==============  ===========  ==========  =========
   Clock network   3.501        3.575       3.483
   Registers       8.409        8.650       8.092
   Combinational   10.284       10.971      9.654
   SRAM            17.970       17.972      17.971
   Total           40.164       41.168      39.200
   ==============  ===========  ==========  =========

The window draws 1.00 mW more than the whole run, because the ramp and the
drain idle the engines. Against the window's 41.17 mW, 38.0 mW asks for
3.17 mW, 13.7% of the 23.20 mW that the standard cells draw.

The tables below were written by ``scripts/power_breakdown.py`` from
sign-off's per-instance power, its activity and the final netlist. The
script's groups equal sign-off's in every cell and to the microwatt.

.. table:: Release 1.1's power by unit over the window (mW)

   ================  =====  =========  =====  =============  ======  ======
   Unit              Flops  Registers  Clock  Combinational  SRAM    Total
   ================  =====  =========  =====  =============  ======  ======
   u_tbuf            580    0.456      0.457  0.104          17.972  18.989
   u_row_eng         1899   4.301      1.155  6.509          0       11.965
   u_col_eng         1862   2.106      0.729  3.000          0       5.835
   u_row_eng.u_kgen  384    0.624      0.217  0.525          0       1.366
   u_out             640    0.225      0.110  0.392          0       0.726
   u_strip_buf       4140   0.253      0.229  0.126          0       0.608
   u_regs            424    0.330      0.180  0.009          0       0.520
   u_sec             606    0.016      0.267  0.140          0       0.423
   u_in              164    0.219      0.120  0.063          0       0.402
   u_col_eng.u_kgen  96     0.076      0.036  0.072          0       0.183
   u_regs.u_cdc      235    0.033      0.068  0.003          0       0.104
   ================  =====  =========  =====  =============  ======  ======

A combinational cell is counted in the unit of the registers that its
output reaches through the fewest cells, and a clock cell is split over
the units of the sinks below it.

The largest register groups follow, one for each clock gate or clock root.
The clock share is the share of window cycles in which the group's clock
runs, and the change share is the mean share of cycles in which a flop of
the group changes. The 300 gates that synthesis makes from enables serve
groups of five to seven flops, each below 0.01 mW, and the 56 strip buffer
row gates run in 0.1% of cycles.

.. table:: Release 1.1's largest register groups over the window

   ========================  =====  ===========  ============  ========  ========
   Gate                      Flops  Clock share  Change share  Flops mW  Clock mW
   ========================  =====  ===========  ============  ========  ========
   u_row_eng.u_cg            1211   1.000        0.455         2.957     0.736
   u_row_eng.u_cg_acc        653    1.000        0.352         1.336     0.396
   u_col_eng.u_cg            721    1.000        0.222         1.316     0.457
   core_clk (ungated)        579    1.000        0.014         0.780     0.718
   u_col_eng.u_cg_acc        673    0.514        0.167         0.707     0.216
   u_row_eng.u_kgen.u_cg     192    1.000        0.560         0.612     0.191
   u_in.u_cg                 147    1.000        0.076         0.219     0.108
   cfg_clk (ungated)         253    1.000        0.000         0.080     0.038
   u_col_eng.u_kgen.u_cg     48     0.514        0.286         0.074     0.026
   u_col_eng.u_cg_wb         408    0.016        0.008         0.055     0.005
   ========================  =====  ===========  ============  ========  ========

Of the 11,039 flops, 3,820 are clocked in every unstalled cycle and draw
7.39 mW of the registers' 8.65 mW; 1,864 of them are the row engine's, which
issues in every window cycle, and 721 the column engine's, which issues in
51.4% of them. A least-squares fit over the flops' power and activity gives
1.25 uW for a flop clocked in every cycle and 1.43 uW more for each change a
cycle.

.. table:: Release 1.1's clock tree of core_clk by level over the window

   =====  =======  ===============================  ==========  =====  ==========
   Level  Buffers  Cells                            Buffers mW  Gates  Flop sinks
   =====  =======  ===============================  ==========  =====  ==========
   1      1        BUFx12 1                         0.020       0      0
   2      3        BUFx12 3                         0.052       1      0
   3      12       BUFx8 8, BUFx12 4                0.166       8      0
   4      20       BUFx12 9, BUFx8 7, BUFx4 4       0.205       67     0
   5      163      BUFx12 92, BUFx8 57, BUFx4 14    1.004       29     579
   6      636      BUFx4 434, BUFx8 134, BUFx12 68  1.799       269    8398
   7      272      BUFx12 264, BUFx8 8              0.119       2      1804
   =====  =======  ===============================  ==========  =====  ==========


2. Levers and Estimates
=======================

Each lever's saving over the window was estimated from the tables above
before it was built.

.. table:: Levers with their estimated saving over the window

   ==========================================  ===========  ==============================================
   Lever                                       Estimate mW  Basis
   ==========================================  ===========  ==============================================
   Broadcast and product gates (694 flops)     0.55         clock share 1.000 to 0.515, 1.25 uW a flop and
                                                            0.63 uW of clock network a sink
   Clock tree for power                        0.35         10% of the tree's 3.58 mW above its sink pins
   Downsizing on paths with slack              0.45         4% of combinational logic and data buffers
   Total                                       1.35         against 3.17 needed
   ==========================================  ===========  ==============================================

The estimates fall short of the goal by 1.8 mW. The SRAMs draw 44% of the
window's power and are not a lever. The row engine, with its kernel
generator 13.3 mW, issues in every window cycle, so its 1,864 always-clocked
flops change value in 46% of their cycles and cannot be gated by the rule
that no register may change under a closed gate, and its combinational
power is that of the products and sums themselves.

Two further groups show a saving in the breakdown and were left out by the
gate rules. The transpose buffer's 256 read-hold flops are clocked in every
cycle and change in none of the window's, worth 0.34 mW, but they load only
in stalled cycles, so their gate would need the stall in its enable and
could not sit below a stall-held gate. The register block's event counters
(TU, beat and error counts, 128 flops, about 0.15 mW) count during stalls
and their unit has no stall-held gate.

3. Levers as Built
==================

**Gates.** ``lp/rtl.patch`` adds ``u_col_eng.u_cg_bc`` over the 133
broadcast flops and ``u_col_eng.u_cg_pr`` over the 561 product flops, both
cascaded below the column engine's stall-held gate, with ``scan_en`` as
test enable and reset in the enable. The broadcast enable is
``iss_valid_q | bc_written_q``, where ``bc_written_q`` registers the strip
buffer's write of the row that the issue register reads; the product
enable ``pr_en_q`` is the broadcast enable one cycle later. Two flops are
added, no register is removed or retimed, and every bench figure is release
1.1's. In the window each gate clocks its group in 51.452% of the cycles
(11,267 of 21,898), the share of cycles in which release 1.1 changes a
register of the group; the whole run gives 47.36%.

**Clock tree.** On the level's netlist the tree builder gave 1,230
buffers at release 1.1's settings, more than release 1.1's 1,118, because
the new gates add a level below the engine's gate. Without BUFx12 below
the root the tree took 1,176; with the leaves aimed at 55 ps instead of
36.5 ps, within sign-off's 60 ps at typical, it took 923 for core_clk. The
clock network drops from 3.58 to 3.09 mW; the registers gain 0.04 mW from
the slower edges at their clock pins (layout-stage estimates of the
variants, ``make LP=1 power-estimate``).

**Sizes.** The timer's power recovery on global routes changed no cell in
this flow; the slack beyond the repair's target was given to power and
area by the layout tool's own setting (``tools/hooks/slack.tcl``, then
``tools/hooks/power.tcl``). SLVT stays at 9.6% of the layout's cells.

**Power-priced steps.** In attempt 2 placement and every repair price the
power of random inputs and line registers up by the gate that clocks them
(``tools/hooks/power.tcl``).

.. table:: Routed layouts over the window, sign-off (power in mW, slack in ps)

   ===========  =====================================  =====  =====  =========  =====  =====  ====
   Layout       Change                                 Power  Clock  Registers  Comb.  Setup  Hold
   ===========  =====================================  =====  =====  =========  =====  =====  ====
   Release 1.1  --                                     41.17  3.58   8.65       10.97  +29.0  +7.1
   Gates alone  lever 1 on release 1.1's settings      40.77  3.56   8.25       10.98  --     --
   Attempt 1    gates, tree, slack to power            40.35  3.18   8.29       10.90  +11.0  +9.6
   Attempt 2    attempt 1, power-priced steps          40.21  3.09   8.30       10.85  +14.0  +9.4
   Attempt 3    attempt 2, 65 ps leaves, density 0.70  40.22  3.00   8.31       10.95  +16.5  +7.3
   Level        attempt 2, SRAM joins' V5 cuts         40.21  3.09   8.30       10.85  +14.0  +9.4
   ===========  =====================================  =====  =====  =========  =====  =====  ====


.. table:: Each lever's saving over the window (mW)

   =================================  ========  ===================  ==================================================
   Lever                              Estimate  Measured             Measured as
   =================================  ========  ===================  ==================================================
   Broadcast and product gates        0.55      0.40                 gates alone against release 1.1
   Clock tree for power               0.35      0.42                 attempt 1 against gates alone, with the downsizing
   Downsizing on paths with slack     0.45      (in the line above)  the tree and the sizes were routed together
   Power-priced placement and repair  --        0.14                 attempt 2 against attempt 1
   Total                              1.35      0.96                 level against release 1.1
   =================================  ========  ===================  ==================================================


The levers recovered 0.96 mW against the 1.35 mW estimated and the 3.17 mW
that 38.0 mW asks for. The gates fell short of their estimate because the
tree that serves them gained buffers, which the tree settings then took
back. Attempt 3 gave the clock network a further 0.09 mW and lost 0.10 mW
of combinational power to the denser placement, with the least hold, so
attempt 2 is the level. The level was laid out once more with release
1.1's grade fix for the SRAM joins (a V5 cut every 0.512 um), because
attempt 2's worst VSS drop, 11.36 mV (1.623%) at the SRAM pins, missed the
goal of 1.62% by 0.003%.

Each layout takes 5 to 7 minutes on 4 to 8 threads; each sign-off of
power, slack, clocks and electrical took 17 to 19 minutes on 4 cores. The
attempts rebuild with ``make LP=1 LP_TRIAL=a1 LP_SETTINGS=lp/attempts/a1.tcl``
(and ``a3``); attempt 2 is the level's own settings.

4. Record Sign-off
==================

``make LP=1 signoff-level SIGNOFF_FLAGS=--record`` on the working build
(13 cores) ran the project's own checks, all passing, and then sign-off,
which gave SIGNOFF OPEN: 30 checks passed, ``goals`` open on the power goal
alone, and ``antenna``, ``levels`` and ``record`` not applicable. It wrote
the level's 17 rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  goals        12 of 13 items passed, 0 s
         fail power_mw: 40.212 (at most 38) [open: ...]
   PASS  faults       4 of 4 items passed, 308 s
   SIGNOFF OPEN avs3_itx_lp (not signed off): 30 passed; open: goals;
         not applicable: antenna, levels, record

The whole-run figure and the sizes run were taken by sign-off's power
check with the level's design, views and modes
(``signoff/avs3_itx_lp_whole.toml`` and ``signoff/avs3_itx_lp_sizes.toml``):
39.17 mW over the whole workload run against release 1.1's 40.16 mW, and
38.38 mW on the sizes run (every size and kernel) against 39.20 mW.

.. table:: Power by group, release 1.1 and the level (mW)

   =============  ==========  ==========  =============  =============
   Group          1.1 window  1.5 window  1.1 whole run  1.5 whole run
   =============  ==========  ==========  =============  =============
   Clock network  3.58        3.09        3.50           --
   Registers      8.65        8.30        8.41           --
   Combinational  10.97       10.85       10.28          --
   SRAM           17.97       17.97       17.97          --
   Total          41.17       40.21       40.16          39.17
   =============  ==========  ==========  =============  =============


.. table:: Power by unit over the window (mW)

   ================  ===========  ===========
   Unit              Release 1.1  Release 1.5
   ================  ===========  ===========
   u_tbuf            18.99        18.92
   u_row_eng         11.97        11.79
   u_col_eng         5.84         5.18
   u_row_eng.u_kgen  1.37         1.36
   u_out             0.73         0.71
   u_strip_buf       0.61         0.62
   u_regs            0.52         0.49
   u_sec             0.42         0.40
   u_in              0.40         0.40
   u_col_eng.u_kgen  0.18         0.20
   ================  ===========  ===========


The column engine gives 0.65 mW, the row engine 0.17 mW and the transpose
buffer's clock 0.07 mW; the SRAMs stay at 17.97 mW.

5. Gates, Proofs and Checks
===========================

The level's gates and their checks are described in the verification
plan, section 10. In short: ``make lp-proof`` proves both enables on
release 1.1's units (depth 2, 8 to 9 s each) and ``make lp-proof-fault``
sees the enable without the written-row term fail; the clock-activity
check measures 51.452% of the window's cycles at each gate against
``lp/gates.tsv`` and fails at 100% on the held-open fault; none of the 379
gate enables is unknown after reset; the scan shift passes through all 16
chains. Sign-off's ``faults`` check ran release 1.1's three idle faults on
the level's copy and the held-open fault with the clock-activity check
(4 of 4). ``make eq-synth-lp`` proved the level's synthesized netlist equal
to its RTL (equivalence checker, 43 s), and sign-off's ``equiv`` proved the
layout's netlist against that synthesis. Its mutant draw on the level's RTL passed both bars; its
survivors (``u_core_rst_sync.meta_q`` stuck at 1, and bit 21 of the beat
count's increment) are release 1.1's, and no mutant of a new enable was
drawn, since one changes no output and is replaced.

6. Timing
=========

.. table:: Timing, clock and drop, release 1.1 and the level (sign-off and project checks)

   ======================================  ===================  ===================
   Figure                                  Release 1.1          Release 1.5
   ======================================  ===================  ===================
   Setup slack, SS                         +29.0 ps             +14.0 ps
   Hold slack, FF / SS                     +7.1 ps / +17.3 ps   +9.4 ps / +27.5 ps
   core_clk skew, SS / FF (project check)  38.3 ps / 22.8 ps    54.1 ps / 30.2 ps
   Mean arrival core_clk, SS / FF          237.5 ps / 140.1 ps  259.2 ps / 147.3 ps
   Mean arrival cfg_clk, SS / FF           90.4 ps / 52.4 ps    91.2 ps / 52.4 ps
   Largest clock slew at a register, TT    --                   40.2 ps
   Static drop, VDD / VSS                  11.07 mV / 11.36 mV  10.96 mV / 9.07 mV
   Cell area                               9,155.5 um2          9,100.9 um2
   ======================================  ===================  ===================


Setup slack falls from +29.0 to +14.0 ps, because the repairs gave the
slack beyond their target to power and area. The clock tree is 21.7 ps
later at SS and its skew grows from 38.3 to 54.1 ps within the 80 ps of
the project's check; hold stays at least 9.4 ps.

.. table:: Clock gating setup slack at SS at the column engine's gates (ps)

   ==================  ===========  ===========
   Gate                Release 1.1  Release 1.5
   ==================  ===========  ===========
   u_col_eng.u_cg      313.7        306.5
   u_col_eng.u_cg_acc  235.4        341.5
   u_col_eng.u_cg_wb   251.6        341.7
   u_col_eng.u_cg_bc   --           416.0
   u_col_eng.u_cg_pr   --           366.6
   ==================  ===========  ===========


.. table:: Stall copies: ends and worst setup slack at SS (ps)

   ===========  ===========  ===========  ===========
   Copy         Ends (both)  Release 1.1  Release 1.5
   ===========  ===========  ===========  ===========
   u_stall_in   134          234.2        271.3
   u_stall_col  70           304.5        359.1
   u_stall_mem  273          344.4        421.8
   u_stall_row  3            491.8        459.9
   u_stall_out  81           301.1        331.3
   ===========  ===========  ===========  ===========


The stall copies keep their ends (the column engine's copy still drives
the 70 enables it drove), so the new gates add no load to them, and every
stall path has more slack than in release 1.1 but the row copy's, which
has 459.9 ps. The tables come from ``make risk-report`` on each sign-off
output.

7. Layout
=========

.. image:: lp_layout.png
   :alt: Final layout of release 1.5

The floorplan, pins, keep-out and M9 straps are release 1.1's, and the
abstract equals release 1.1's below its title (``make LP=1 check-lp-lef``).
The SRAM joins carry a V5 cut every 0.512 um, as in the grade.

8. Release Run
==============

From a fresh clone of ``eb57150`` with an empty build folder and an empty
``HOME``, one uninterrupted ``make signoff SIGNOFF_FLAGS=--release`` ran the
six levels in 161 minutes (layouts 17 minutes, two at a time).

.. code-block:: text

   signoff: level 1.0: SIGNOFF PASS avs3_itx: 30 passed
   signoff: level 1.1: SIGNOFF PASS avs3_itx_eco: 32 passed
   signoff: level grade: SIGNOFF PASS avs3_itx_1125: 32 passed
   signoff: level 1.3: SIGNOFF PASS avs3_itx_compact: 32 passed
   signoff: level 1.4: SIGNOFF PASS avs3_itx_compact_eco: 32 passed
   signoff: level 1.5: SIGNOFF FAIL avs3_itx_lp (not signed off): 31 passed;
            failed: goals
   FAIL  goals        12 of 13 items passed
         fail power_mw: 40.212 (at most 38) [open: ...]

Own checks passed at every level. Under the release bars the open power
goal counts as a failure; every other check of release 1.5 passed, the
record 19 of 19 among them. The final DEFs of releases 1.0 to 1.4 were
byte for byte those of runs 008 to 012 (SHA-256 4f1b5446, 60cf6e43,
bae1ec6d, 80ea93da, 359fe573), and release 1.5's that of the working build
(4eaf0728).

9. Not Judged or Left Open
==========================

* The power goal of 38.0 mW is missed by 2.21 mW and stands in
  ``signoff/pending``; the level is not signed off.
* Power and drop rest on the typical-only SRAM model; glitch power is not
  counted by sign-off.
* The gate proofs compare ``p_prod_q``'s operands, not its value, and no
  miter of the level's units against release 1.1's was run.
* The clock-activity check bounds the gates' shares from above only.
* The layout-stage power estimate reads combinational power about 11% high
  and served only to rank placements.
* The transpose buffer's read-hold registers (0.34 mW) and the register
  block's counters (about 0.15 mW) were left ungated by the gate rules.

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

   =====  =======  =====================  ==========  =====  ==========
   Level  Buffers  Cells                  Buffers mW  Gates  Flop sinks
   =====  =======  =====================  ==========  =====  ==========
   1      1        BUFx12 1               0.020       0      0
   2      3        BUFx12 3               0.052       1      0
   3      12       BUFx8 8, BUFx12 4      0.166       8      0
   4      20       BUFx12 9, x8 7, x4 4   0.205       67     0
   5      163      BUFx12 92, x8 57, x4 14  1.004     29     579
   6      636      BUFx4 434, x8 134, x12 68  1.799   269    8398
   7      272      BUFx12 264, x8 8       0.119       2      1804
   =====  =======  =====================  ==========  =====  ==========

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

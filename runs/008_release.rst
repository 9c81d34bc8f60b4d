..
   ==========================================================================
   008_release.rst
   Release 1.0: whole and release sign-off, hand-off views read back
   ==========================================================================

===========================================
Run 008: Release 1.0 Sign-off and Hand-off
===========================================

1 Runs
======

Commit ``43f8987`` was cloned afresh with an empty build folder and built on
8 threads. ``make signoff`` rebuilt synthesis, the layout and every hand-off
view, ran the project's checks and the sign-off command, and took 36
minutes. ``signoff run signoff/avs3_itx.toml --release`` then judged the same
build against the release bars in 20 minutes. Both passed with
nothing open, and ``signoff/pending`` holds no row. The layout, the final DEF
and every figure equal those of run 007, so the record check passed on the
``runs/signoff.csv`` of run 007 in both runs. A third run on the same build,
``signoff run signoff/avs3_itx.toml --record`` (SIGNOFF PASS, 23 minutes),
renewed that file, which came out unchanged. Lines from the report of ``make signoff``::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avs3_itx: 30 passed; not applicable: frozen, antenna, levels,
   faults

Lines from the release run::

   PASS  rebuilt      3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avs3_itx: 30 passed; not applicable: frozen, antenna, levels,
   faults

The project's checks gave::

   lef_keepout: build/avs3_itx/handoff/avs3_itx.lef.part, 28 obstructions,
   294 pin shapes, keep-out from (138.402, 98.280)
   lef_keepout: pass
   sdc_portable: build/avs3_itx/views/avs3_itx_func_slow.sdc pass, 820 lines, 2 clocks
   scan_shift_sim: pass, 16 chains shifted in 20.3 s
   clock_skew: pass, slow func core_clk skew 38.4 ps within 80 ps
   clock_skew: pass, fast func core_clk skew 22.8 ps within 80 ps
   vt_mix: pass, SLVT 9.97 % within 32 %
   own-checks: pass

The release figures are listed below. Power, IR drop and every path through
an SRAM rest on the typical-only SRAM model and are estimates.

.. table:: Release 1.0 figures, run 008

   =============================== ===========================================
   Figure                          Result
   =============================== ===========================================
   Setup slack, SS, func           +29.0 ps
   Hold slack, FF, func and shift  +7.1 ps
   Hold slack, SS, func and shift  +16.4 ps
   Clock skew, core_clk            38.4 ps SS, 22.8 ps FF
   Static IR drop, worst rail      1.62% (estimate)
   SLVT share, final layout        9.97%
   Synthesized cells               51,476
   Placed cells, with the tree     55,975
   Standard-cell area              9,154 um2
   Power (estimate)                40.2 mW
   64x64 TUs back to back          5,472 cycles
   4x4 intra TUs with secondary    14 cycles
   Secondary latency, 4x4 intra    27 cycles
   Stall response                  1 cycle
   Die area                        23,030 um2 (173.016 x 133.110 um)
   Mutants caught                  29 of 30, 19 of 20 in control logic
   Line and branch coverage        99.9%, 99.8%
   =============================== ===========================================

2 Hand-off Views
================

``make handoff`` wrote the views into ``build/avs3_itx/handoff/`` with a
MANIFEST that names commit ``43f8987``. The LEF written with
``-bloat_occupied_layers`` covered the whole outline, keep-out included. The
hand-off LEF leaves the keep-out free on every layer, gives the L-shaped
outline by an ``OVERLAP`` obstruction, and leaves Pad open over the block,
where the block draws nothing. Read back in a fresh session, no obstruction
or pin shape meets the keep-out, as the lines above show. The committed
``views/`` equal the rebuilt ones (check ``rebuilt``).

``make handoff-readback`` then timed the views as the integration will. The
netlist, SPEF and SDC of each mode, in a fresh timer session a corner,
reproduce sign-off's worst slack exactly, because the hand-off parasitics
come from the same open extraction. The figures are listed below in ps.

.. table:: Flat read-back against sign-off, run 008

   ====== ====== ====== ========= ========= ==========
   Mode   Corner Check  Sign-off  Read-back Difference
   ====== ====== ====== ========= ========= ==========
   func   SS     setup  28.956    28.956    0.000
   func   SS     hold   16.365    16.365    0.000
   func   FF     setup  243.585   243.585   0.000
   func   FF     hold   7.056     7.056     0.000
   shift  SS     setup  2626.809  2626.809  0.000
   shift  SS     hold   16.365    16.365    0.000
   shift  FF     setup  2798.291  2798.291  0.000
   shift  FF     hold   7.056     7.056     0.000
   ====== ====== ====== ========= ========= ==========

Each Liberty view, instantiated in a top netlist with the block's port
budgets, gives the input setup and hold and the output clock-to-out of the
block's own flat timing to within 1.3 ps on every port group but two. The
worst port slacks are listed below in ps.

.. table:: Timing view in a top netlist against flat timing, func mode, run 008

   ============== ====== ========= ========= ========= ==========
   Ports          Check  Corner    Flat      View      Difference
   ============== ====== ========= ========= ========= ==========
   stream inputs  setup  SS        56.366    56.708    +0.341
   stream inputs  hold   SS        47.773    43.055    -4.718
   stream outputs setup  SS        209.525   209.375   -0.149
   stream outputs hold   SS        95.808    95.893    +0.085
   register in    setup  SS        1626.809  1626.864  +0.055
   register in    hold   SS        29.272    28.771    -0.501
   register out   setup  SS        1926.803  1926.572  -0.231
   register out   hold   SS        102.139   102.300   +0.162
   scan in        setup  SS        291.296   290.010   -1.286
   scan in        hold   SS        16.365    16.461    +0.096
   scan out       setup  SS        194.236   193.636   -0.600
   scan out       hold   SS        138.187   138.422   +0.236
   stream inputs  setup  FF        243.585   243.711   +0.126
   stream inputs  hold   FF        17.759    17.426    -0.332
   stream outputs setup  FF        364.309   363.739   -0.570
   stream outputs hold   FF        45.225    45.420    +0.195
   register in    setup  FF        1857.587  1857.609  +0.022
   register in    hold   FF        8.085     7.862     -0.224
   register out   setup  FF        2045.269  2045.003  -0.266
   register out   hold   FF        48.250    48.476    +0.226
   scan in        setup  FF        382.114   375.343   -6.772
   scan in        hold   FF        11.173    11.242    +0.069
   scan out       setup  FF        364.291   363.914   -0.376
   scan out       hold   FF        65.661    65.899    +0.238
   ============== ====== ========= ========= ========= ==========

The view is pessimistic by 4.7 ps at the hold of ``coef_valid`` at SS and by
6.8 ps at the setup of ``scan_in[14]`` at FF, where a long port wire is taken
as a lumped load of the top's driver. The views carry no derates, and the
reset pins are not judged, because their recovery arcs hold the clock latency
(they read 138 to 230 ps optimistic against the flat ``set_max_delay``
bound).

3 Not Judged
============

The sign-off command samples DRC on 51 of 252 windows of 10 um, and a
full-die DRC run was not made. The kit has no LVS deck and no antenna rules.
The SRAM has no layout and typical views only. The read-back cannot tell the
two SPEF files apart, since they are equal, and the other corner's SDC moves
the port slacks by less than 0.7 ps.

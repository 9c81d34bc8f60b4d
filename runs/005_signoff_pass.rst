..
   ==========================================================================
   005_signoff_pass.rst
   Third whole sign-off run: SIGNOFF PASS
   ==========================================================================

==================================
Run 005: Whole Sign-off, Passed
==================================

The layout with the split SRAM supply joins of run 004 was rebuilt by ``make
signoff`` from commit ``346e2a2`` on 8 threads. The project's checks passed,
and the sign-off command gave SIGNOFF PASS on all 29 checks it judges, in both
modes at the SS, TT and FF corners. It took 21 minutes, 4 of them for the
project's checks. Lines from the report::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS avs3_itx: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The project's checks gave::

   scan_shift_sim: pass, 16 chains shifted in 19.3 s
   reset_xprop_sim: pass on build/avs3_itx/final/avs3_itx.v in 1.2 s
   clock_skew: pass, slow func core_clk skew 39.3 ps within 80 ps
   clock_skew: pass, fast func core_clk skew 22.9 ps within 80 ps
   vt_mix: pass, SLVT 5.75 % within 32 %
   check_layout_targets: every target met in build/avs3_itx/final/avs3_itx.def

.. table:: Run 004 against run 005

   ========================== =========== ===========
   Figure                     Run 004     Run 005
   ========================== =========== ===========
   Setup slack, SS            +23.1 ps    +24.1 ps
   Hold slack, FF             +5.5 ps     +3.8 ps
   IR drop, worst rail        1.66%       1.62%
   DRC markers                17          0
   Power (estimate)           40.3 mW     40.2 mW
   Cell area                  9,552 um2   9,546 um2
   ========================== =========== ===========

The sign-off command samples DRC on 51 of 252 windows of 10 um; a full-die
DRC run was not made. Power and IR drop rest on the typical-only SRAM model
and are estimates.

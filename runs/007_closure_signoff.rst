..
   ==========================================================================
   007_closure_signoff.rst
   Whole sign-off from a fresh clone with the outline goal
   ==========================================================================

======================================
Run 007: Whole Sign-off After Closure
======================================

The layout with the chains in clock-leaf order (run 006) and a hold margin of
10 ps was rebuilt by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit ``9b5bb9d`` with an empty build folder, on 8 threads. The run
took 32 minutes: 8 for synthesis, the layout and the project's checks, and
24 for the sign-off command. The locked limits now hold the frozen
outline as a goal on the die area, which was judged. The project's checks
passed, and the sign-off command gave SIGNOFF PASS on all 28 checks that it
judges, in both modes at the SS, TT and FF corners. The record check wrote
``runs/signoff.csv`` in this run and so compared nothing. Lines from the
report::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all): rtl/itx_reset_sync.sv:18: u_core_rst_sync.meta_q stuck at 1
           note: survivor 104 (control): rtl/itx_regs.sv:75: bit 21 of 'beats_in_q + 32'd1' stuck at 0
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS avs3_itx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The goal items read::

   die_area_um2/min   23030 (at least 23020)
   die_area_um2/max   23030 (at most 23040)

The project's checks gave::

   scan_shift_sim: chain order agrees with build/avs3_itx/final/scan_chains.tsv
   scan_shift_sim: pass, 16 chains shifted in 20.9 s
   clock_skew: pass, slow func core_clk skew 38.4 ps within 80 ps
   clock_skew: pass, fast func core_clk skew 22.8 ps within 80 ps
   vt_mix: pass, SLVT 9.97 % within 32 %
   check_floorplan: pass 15 core_clk chains of 718 to 719 flops (0.1 %)
   check_floorplan: all targets met in build/avs3_itx/final/avs3_itx.def
   check_layout_targets: every target met in build/avs3_itx/final/avs3_itx.def
   own-checks: pass

The final DEF and the chain description of this run are byte for byte those
of the working build from which runs 006 and 007 were read, so the layout
rebuilds exactly from the committed files.

.. table:: Run 005 against run 007

   ========================== =========== ===========
   Figure                     Run 005     Run 007
   ========================== =========== ===========
   Setup slack, SS            +24.1 ps    +29.0 ps
   Hold slack, FF             +3.8 ps     +7.1 ps
   Hold slack, SS             +16.9 ps    +16.4 ps
   Clock skew, SS and FF      39.3, 22.9  38.4, 22.8
   IR drop, worst rail        1.62%       1.62%
   DRC markers                0           0
   Power (estimate)           40.2 mW     40.2 mW
   Placed cells               61,049      55,975
   Cell area                  9,546 um2   9,154 um2
   SLVT share, final          5.75%       9.97%
   Mutants caught             29/30 18/20 29/30 19/20
   ========================== =========== ===========

The SLVT share rose because about 4,900 LVT hold buffers left the layout,
not because any cell changed its threshold. Global routing left one track of
overflow on one edge, and detailed routing ended with no violation. The
sign-off command samples DRC on 51 of 252 windows of 10 um; a full-die DRC
run was not made. Power, IR drop and every path through an SRAM rest on the
typical-only SRAM model and are estimates. The timing of the three known
risks in this run is read in ``runs/007_known_risks.rst``.

..
   ==========================================================================
   007_known_risks.rst
   Stall, broadcast and SRAM read timing of run 007
   ==========================================================================

============================================================
Run 007: Timing of the Stall, Broadcast and SRAM Read Paths
============================================================

Three path classes are the known timing risks of ``avs3_itx``. The registered
stall must reach every pipeline register and SRAM enable in the cycle after it
is set. The coefficients and kernel entries are broadcast to the lanes of the
column and row engines. The SRAM read data pass a hold register and the bank
multiplexers of the transpose buffer in one cycle. This record reads all three
on the closure layout, run 007, which ``make signoff`` built and passed from
commit ``9b5bb9d``. In this layout the scan chains are stitched again after
the clock tree in the order of its leaves, which removed most of the hold
buffers on scan inputs, and the hold repair works to a margin of 10 ps.

1 Method
========

``make risk-report`` runs ``scripts/risk_paths.tcl`` in the router's timer,
once at SS for setup and once at FF for hold. Each session reads the
sign-off's own layout (``layout/final.def``) and parasitics
(``parasitics/SS.spef`` or ``FF.spef``) from the folder named by
``RISK_SIGNOFF``, here the sign-off output of run 007, and the functional
constraints ``constraints/func.sdc`` with the clock tree built and all clocks
propagated. The parasitics are read before the constraints, because the port
delays are taken from the mean clock arrival, and once more after them. A
session fails when an input cannot be read or a loaded net has no parasitics.
The two sessions took 13 s on 4 threads. The tables go to ``risk_SS.txt`` and
``risk_FF.txt`` and the full paths to ``paths_SS.rpt`` and ``paths_FF.rpt`` in
``RISK_DIR`` (``build/risk`` by default).

For each group of source registers the script follows the cone of logic to
the next register, clock gate, SRAM pin or output port. Scan inputs and scan
outputs are left out of every figure. The terms of the tables are given below.

.. table:: Terms of the tables

   =========== =======================================================================
   Term        Meaning
   =========== =======================================================================
   ends        registers, clock-gate enables, SRAM pins and ports reached in the cycle
   depth       most cells in series from a source register to an end
   buffer tree what one driver reaches through buffers and inverters alone
   trees       buffer trees of 16 loads or more in the cone
   buffers     buffers and inverters in those trees
   widest tree the tree with the most loads, by loads, levels, buffers and the
               largest fanout of one of its buffers
   =========== =======================================================================

The period is 941 ps, and 3% of it is 28.2 ps. Every figure through an SRAM
rests on the typical-only Liberty view of ``fakeram_256x64``, which the
constraints derate by 10% each way, and is an estimate. Where the sign-off's
timer gives an endpoint a different slack, its figure is given beside the
router's or in the text.

2 Stall
=======

The stall register is kept as five copies, each placed near the registers it
holds. Synthesis merged each copy's ``stall_q`` with the reset and the local
enables, so a copy drives only a few gates itself and its wide buffer trees
lie behind those gates. The place and cone of each copy are listed below. The
last four columns describe its widest tree.

.. table:: Stall copies at run 007

   =============== ====== ===== ==== ===== ===== ===== ======= ====== ====== ======= ======
   Copy            x      y     Ends Depth Reach Trees Buffers Widest Levels Tree    Fanout
                   (um)   (um)             (um)                loads         buffers
   =============== ====== ===== ==== ===== ===== ===== ======= ====== ====== ======= ======
   ``u_stall_in``  48.22  19.71 134  14    60.3  5     2       31     1      2       15
   ``u_stall_col`` 53.73  35.91 70   7     106.8 2     3       28     1      1       28
   ``u_stall_mem`` 79.92  35.91 273  10    48.8  5     15      129    2      3       64
   ``u_stall_row`` 106.49 35.91 3    3     50.5  0     0       --     --     --      --
   ``u_stall_out`` 51.08  12.69 81   11    195.3 4     6       48     2      3       23
   =============== ====== ===== ==== ===== ===== ===== ======= ====== ====== ======= ======

``u_stall_in`` reaches 132 register inputs, one clock-gate enable and
``coef_ready``. ``u_stall_col`` reaches 70 clock-gate enables and
``u_stall_row`` the three clock gates of the row engine. ``u_stall_mem``
reaches 264 register inputs, one clock-gate enable and the ``ce_in`` and
``we_in`` of all four SRAMs. ``u_stall_out`` reaches 79 register inputs of
the output stage and the register block and two clock-gate enables. The trees
are built mostly of INVx1 to INVx6, BUFx3 and BUFx4, and two BUFx6f lie behind
``u_stall_mem``.

The worst path from each copy is listed below, setup at SS and hold at FF.

.. table:: Worst paths from the stall copies

   =============== ======= =============================================== ======= ===============================
   Copy            Setup,  Setup endpoint                                  Hold,   Hold endpoint
                   SS (ps)                                                 FF (ps)
   =============== ======= =============================================== ======= ===============================
   ``u_stall_in``  234.3   ``coef_ready``                                  43.6    ``u_regs.length_errors_q[0]`` D
   ``u_stall_col`` 304.5   ``u_strip_buf.g_buf[0].g_row[16].u_cg_row`` ENA 129.6   ``u_strip_buf.u_cg`` ENA
   ``u_stall_mem`` 344.4   ``u_tbuf.hold_q[251]`` D                        30.1    SRAM 1 ``we_in``
   ``u_stall_row`` 491.8   ``u_row_eng.u_kgen.u_cg`` ENA                   146.8   ``u_row_eng.u_cg`` ENA
   ``u_stall_out`` 305.9   ``u_out.skid_data_q[19]`` D                     41.8    ``u_regs.stall_cycles_q[1]`` D
   =============== ======= =============================================== ======= ===============================

The sign-off's timer gives the same hold figures within 0.1 ps. Its worst
setup paths to these endpoints start at the core reset synchronizer, or at
``res_ready`` for ``skid_data_q[19]``, with 86.3 ps to 355.2 ps, so it
reports no setup figure of the stall paths themselves.

Lines from the reports::

   SS stall: worst setup slack 234.3 ps, above 3% of the period
   FF stall: worst hold slack 30.1 ps, above 3% of the period

The stall reaches every register and SRAM enable with at least 234.3 ps of
setup slack at SS. It is not a setup risk at this layout and needs no further
copy. Its worst hold slack, 30.1 ps into ``we_in`` of SRAM 1 at FF, lies just
above 3% of the period. That slack is small because the SRAM clock is late
(167.9 ps at the SRAM against 130.1 ps at ``u_stall_mem``), the cause that
section 4 treats.

3 Broadcasts
============

Seven groups of source registers were followed. In the column engine,
``a_x_q`` carries the four coefficients of a strip row to the six rows of
lanes, ``a_mag_q`` the magnitude of each kernel entry to the four lanes of its
row, and ``p_sign_q`` the entry's sign to the four accumulators of that row.
``iss_first_q``, ``iss_lh_q`` and ``iss_kv_q`` select the entry of every
generator. In the row engine, the read words ``u_tbuf.rd_word`` pass the
sample multiplexer to the 24 lanes, and stage 3 of ``dl_sample_q`` and
``dl_p0_q`` selects the sample and each lane's row. The entries of the row
engine belong to one lane each, and each ``p_sign_q`` drives the 27 bits of
its lane's accumulator. Stage 3 of ``dl_first_q``, ``dl_kh_q`` and ``dl_lw_q``
selects the entry of all 24 generators. The structure of each group is listed
below, and the last four columns describe its widest tree. Most of the
buffers are INVx1 to INVx4 with BUFx2 and BUFx3. BUFx4 appear on the
coefficients and lane select of the row engine, and 15 BUFx6f on its entry
control.

.. table:: Broadcast groups at run 007

   ====== ============= ======= ==== ===== ===== ======= ====== ====== ======= ======
   Engine Group         Sources Ends Depth Trees Buffers Widest Levels Tree    Fanout
                                                         loads         buffers
   ====== ============= ======= ==== ===== ===== ======= ====== ====== ======= ======
   column coefficients  64      528  30    64    157     73     2      2       46
   column entries       42      1176 30    87    280     93     2      4       47
   column entry control 6       46   29    27    37      66     4      4       44
   row    coefficients  128     384  8     32    93      43     4      4       24
   row    lane select   10      384  15    61    119     43     3      3       24
   row    entries       168     1176 25    211   279     26     2      2       10
   row    entry control 6       773  27    132   220     256    2      7       43
   ====== ============= ======= ==== ===== ===== ======= ====== ====== ======= ======

The worst setup path of each group at SS is listed below, beside the slack
that the sign-off's timer gives the same endpoint.

.. table:: Worst setup paths of the broadcasts at SS

   ====== ============= ===== =========================== ==========
   Engine Group         Slack Endpoint                    Sign-off
                        (ps)                              (ps)
   ====== ============= ===== =========================== ==========
   column coefficients  36.4  ``u_col_eng.p_prod_q[109]`` 36.5
   column entries       42.6  ``u_col_eng.p_prod_q[482]`` 43.2
   column entry control 39.6  ``u_col_eng.a_mag_q[29]``   44.6
   row    coefficients  410.1 ``u_row_eng.l_x_q[258]``    202.2 [1]_
   row    lane select   210.9 ``u_row_eng.l_x_q[322]``    170.6 [1]_
   row    entries       34.9  ``u_row_eng.p_prod_q[285]`` 35.0
   row    entry control 27.7  ``u_row_eng.l_mag_q[123]``  29.0
   ====== ============= ===== =========================== ==========

.. [1] The endpoint's worst path starts at ``dl_lw_q``, outside the group.

The worst path of the row entry control is the worst setup path of the whole
layout in both timers. Bit 7 of stage 3 of ``dl_lw_q`` passes two AND gates
to an INVx8 with 14 loads and a BUFx6f with 40, and the selected entry then
runs through the carry chain of its generator into ``l_mag_q[123]``::

   6    3.4   35.7   64.1  322.4 v u_row_eng.dl_lw_q[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
   5    4.3   22.6   32.4  354.8 v _062040_/Y (AND2x2_ASAP7_75t_SL)
   4   12.2   24.2   33.7  388.5 v _069576_/Y (AND2x6_ASAP7_75t_SL)
  14   22.6   38.9   19.8  408.3 ^ rebuffer2842/Y (INVx8_ASAP7_75t_SL)
  40   34.8   68.9   46.4  454.7 ^ rebuffer5958/Y (BUFx6f_ASAP7_75t_SL)
                              27.7   slack (MET)

The worst hold path of each group at FF is listed below in the same way.

.. table:: Worst hold paths of the broadcasts at FF

   ====== ============= ===== =================================== ==========
   Engine Group         Slack Endpoint                            Sign-off
                        (ps)                                      (ps)
   ====== ============= ===== =================================== ==========
   column coefficients  37.4  ``u_col_eng.p_prod_q[66]``          37.4
   column entries       38.6  ``u_col_eng.acc_q[432]``            33.2 [2]_
   column entry control 24.8  ``u_col_eng.a_lh_q[1]``             24.8
   row    coefficients  25.9  ``u_row_eng.l_x_q[380]``            32.0
   row    lane select   75.4  ``u_row_eng.l_x_q[380]``            32.0 [2]_
   row    entries       29.9  ``u_row_eng.p_prod_q[352]``         29.2 [2]_
   row    entry control 55.9  ``u_row_eng.u_kgen.phase_q[152]``   38.3 [2]_
   ====== ============= ===== =================================== ==========

.. [2] The endpoint's worst path starts outside the group, at
   ``u_col_eng.p_prod_q[352]``, ``u_tbuf.rd_word[60]``,
   ``u_row_eng.l_x_q[256]`` and ``u_row_eng.u_kgen.step_q[152]`` in the
   order of the rows.

Lines from the reports::

   SS broadcast: worst setup slack 27.7 ps, below 3% of the period
   FF broadcast: worst hold slack 24.8 ps, below 3% of the period

At SS only the row entry control is below 3% of the period, at 27.7 ps, and
the sign-off's timer puts the same path at 29.0 ps, just above. The row
entries (34.9 ps) and the column coefficients (36.4 ps) follow. The next fix
for the entry control is a copy of the stage-3 ``dl_lw_q`` and ``dl_kh_q``
registers for each group of eight entry generators, kept by a keep attribute
as the stall copies are, which cuts the 40-load BUFx6f stage and adds no
cycle.

At FF the worst hold, 24.8 ps, is the plain stage from ``iss_lh_q[1]`` to
``a_lh_q[1]`` in the column engine, which passes no broadcast, and the
sign-off's timer gives it the same. The row coefficients follow at 25.9 ps
into ``l_x_q[380]``, a path that the sign-off's timer puts at 32.0 ps. Both
lie well above the repair margin of 10 ps, so the next fix, should more hold
be wanted there, is a larger hold margin on the endpoints ``a_lh_q`` and
``l_x_q`` alone, which the repair meets with delay cells at those endpoints
and which leaves the broadcast trees as they are.

4 SRAM Read
===========

Each of the four SRAMs is clocked from its own BUFx4 beside its clock pin,
fed from the net above the leaf buffer of the nearest register. Their read
and input figures are listed below, setup at SS and hold at FF. The
clock-to-output is taken from the path, as the launch at ``rd_out`` less the
clock arrival at the macro. Like every SRAM figure, these are estimates.

.. table:: SRAM read and inputs at run 007 (ps)

   ==== ========== ========== ============ ============ ======== ========== ========
   SRAM Clock to   Clock to   Read to hold Read to bank Address  Write data Enables
        output, SS output, FF register, SS mux, SS      hold, FF hold, FF   hold, FF
   ==== ========== ========== ============ ============ ======== ========== ========
   0    239.8      196.2      571.5        510.9        17.9     13.3       26.9
   1    239.8      196.2      572.4        524.4        35.6     28.3       30.1
   2    239.8      196.2      581.8        550.4        17.4     7.1        30.9
   3    239.8      196.2      572.3        560.3        30.2     29.2       30.9
   ==== ========== ========== ============ ============ ======== ========== ========

The clock-to-output is the model's 218.0 ps with the derate of 1.10 at SS and
0.90 at FF. The input figures agree with the sign-off's within 0.3 ps. The
read figures agree within 0.1 ps where the sign-off's worst path to the
endpoint is the same read, and elsewhere its worst path starts at another
register. The worst read path runs from ``rd_out`` of SRAM 0 through the bank
multiplexer, an AO32x1 and an AO221x1, into ``rd_word[51]``::

   1   25.3   84.8   72.7  280.7 ^ sram_clkbuf5763/Y (BUFx4_ASAP7_75t_L)
               63.7    2.7  283.5 ^ u_tbuf.g_sram[0].u_sram.u_mem/clk (fakeram_256x64)
   2    1.5    7.5  239.8  523.3 v u_tbuf.g_sram[0].u_sram.u_mem/rd_out[51] (fakeram_256x64)
   1    2.2   29.8   40.6  563.9 v _067358_/Y (AO32x1_ASAP7_75t_L)
   1    1.6   24.2   44.8  608.7 v _067359_/Y (AO221x1_ASAP7_75t_L)
                            510.9   slack (MET)

The worst slack of each input group over the four SRAMs is listed below, hold
at FF and setup at SS. Every figure is within 0.4 ps of the sign-off's.

.. table:: Worst slack at the SRAM inputs

   ========== ===== ===================== ========================== ====== ===================== =============================
   Group      Hold, Hold endpoint         Launched by                Setup, Setup endpoint        Launched by
              FF                                                     SS
              (ps)                                                   (ps)
   ========== ===== ===================== ========================== ====== ===================== =============================
   address    17.4  SRAM 2 ``addr_in[6]`` ``u_row_eng.rd_addr[6]``   104.5  SRAM 0 ``addr_in[1]``  ``u_col_eng.drain_step_q[1]``
   write data 7.1   SRAM 2 ``wd_in[23]``  ``u_col_eng.wb_q[23]``     88.8   SRAM 1 ``wd_in[62]``   ``u_col_eng.drain_step_q[1]``
   enables    26.9  SRAM 0 ``ce_in``      ``u_row_eng.rd_en[0]``     32.2   SRAM 2 ``ce_in``       ``u_col_eng.drain_step_q[1]``
   ========== ===== ===================== ========================== ====== ===================== =============================

Lines from the reports::

   SS SRAM read: worst setup slack 510.9 ps, above 3% of the period
   SS SRAM inputs: worst setup slack 32.2 ps, above 3% of the period
   FF SRAM read: worst hold slack 194.3 ps, above 3% of the period
   FF SRAM inputs: worst hold slack 7.1 ps, below 3% of the period

The read path has 510.9 ps of setup slack at SS and is not a risk at this
layout. The hold slack at the SRAM inputs is below 3% of the period in every
group, and the write data of SRAM 2 holds the worst hold slack of the layout
in both timers. The SRAM clocks arrive at 163.9 ps to 167.9 ps at FF, 24 ps to
28 ps after the mean arrival of ``core_clk`` (140.1 ps by the sign-off) and
34.2 ps after the clock of ``wb_q[23]``. The BUFx4 at each pin adds 38.4 ps
to 44.2 ps of that. Hold repair has put a buffer at 152 of the 296 SRAM input
pins. Eight BUFx2 stand in series on each of six upper write-data bits of
SRAMs 1 and 3 (``wd_in[51]``, ``wd_in[53]`` and ``wd_in[63:60]``), and five
or six on every ``ce_in``. The worst pin, ``wd_in[23]`` of SRAM 2, carries
none. After global routing its slack stood above 10.3 ps by the flow's
estimate, and it fell to 9.3 ps in the flow's own final report and to 7.1 ps
at sign-off::

   2    1.5   15.4   32.0  161.9 ^ u_col_eng.wb_q[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   2   11.3   37.7   24.5  186.4 ^ _072802_/Y (OA222x2_ASAP7_75t_L)
   1    1.6   12.6   17.1  203.6 v _087642_/Y (OAI22x1_ASAP7_75t_L)
   1    1.1    9.2    6.9  210.5 ^ rebuffer1298/Y (INVx1_ASAP7_75t_L)
   2   11.0   30.6    9.3  219.7 v rebuffer1299/Y (INVx2_ASAP7_75t_L)
               29.9    8.5  228.3 v u_tbuf.g_sram[2].u_sram.u_mem/wd_in[23] (fakeram_256x64)
   1   25.2   40.5   39.0  161.9 ^ sram_clkbuf5765/Y (BUFx4_ASAP7_75t_L)
               30.6    2.2  164.1 ^ u_tbuf.g_sram[2].u_sram.u_mem/clk (fakeram_256x64)
                              7.1   slack (MET)

The input setup slack limits any earlier SRAM clock. The worst, 32.2 ps at
``ce_in`` of SRAM 2, is a long path from ``drain_step_q[1]`` through a carry
chain. Seven hold buffers, placed for shorter paths that share its last
gates, lie on it and take 166.4 ps::

   1    0.5    8.8   23.8  831.6 v hold7552/Y (BUFx2_ASAP7_75t_L)
  11   12.5   63.1   46.4  878.0 v _085037_/Y (AND2x2_ASAP7_75t_L)
   2    1.7   26.0   60.3  938.3 v _088612_/Y (AO32x1_ASAP7_75t_L)
   1    0.6    9.5   26.3  964.6 v hold6712/Y (BUFx2_ASAP7_75t_L)
   ...
   1    5.1   28.0   32.1 1080.9 v hold6717/Y (BUFx2_ASAP7_75t_L)
               21.0    0.5 1081.4 v u_tbuf.g_sram[2].u_sram.u_mem/ce_in (fakeram_256x64)
                             32.2   slack (MET)

The next fix for the SRAM input hold is a hold repair of the routed layout on
extracted parasitics at the 10 ps margin, which reaches ``wd_in[23]`` and the
other pins that lost their margin after global routing at the cost of a few
buffers on write data, whose setup slack is 88.8 ps or more. It restores the
margin of 10 ps but not 3% of the period, which only an earlier SRAM clock
can give, and that is bounded by the 32.2 ps of ``ce_in`` setup.

4.1 Trial of an Earlier SRAM Clock
----------------------------------

An earlier SRAM clock was tried once. The SRAM clock pins were hung two tree
levels above the leaf buffer of the nearest register instead of one, in a
trial layout built from commit ``8ad60b7`` with that change. That commit
differs from run 007's only in documents, the testbench and the Makefile, so
run 007 is its reference. The hold buffers were counted by
``scripts/hold_census.tcl`` in the routed database at FF, and the slacks are
those of the flow's own final report. The trial is compared with run 007
below.

.. table:: Run 007 against the trial of an earlier SRAM clock

   ==================================== ============ ============
   Figure                               Run 007      Trial
   ==================================== ============ ============
   SRAM clock pins hung above the leaf  one level    two levels
   Hold buffers, SRAM inputs            455          313
   Hold buffers, all                    1,389        1,229
   Setup slack, flow's final report     +22.3 ps     +16.4 ps
   Hold slack, flow's final report      +9.1 ps      +7.1 ps
   Sign-off                             PASS         not run
   ==================================== ============ ============

The change removed 142 of the hold buffers on the SRAM inputs, but both
margins of the layout shrank. It was not kept, because one trial cannot tell
the change from the spread of the repair between runs. The sign-off did not
judge it.

5 Split of the Period
=====================

The worst path of each class is split below into its launch clock, the path
from the clock pin to the endpoint, the capture clock, the clock
reconvergence pessimism (CRPR) and the setup or hold time. The share is the
path over the 941 ps period. At setup, the path, the setup time, the 30 ps
uncertainty and the slack add up to the period and the capture clock, less
the launch clock, plus the CRPR. At hold, the launch clock, the path and the
CRPR add up to the capture clock, the hold time, the 10 ps uncertainty and
the slack. The paths from an SRAM include its estimated clock-to-output.

.. table:: Split of the period on the worst path of each class, run 007 (ps)

   =========== ===== ============================================= ====== ===== ===== ======= ===== ======== =====
   Class       Check Path                                          Launch Path  Share Capture CRPR  Setup or Slack
                                                                   clock        (%)   clock         hold
   =========== ===== ============================================= ====== ===== ===== ======= ===== ======== =====
   stall       setup ``u_stall_in`` to ``coef_ready``              256.1  270.7 28.8  219.1   6.1   375.0    234.3
   stall       hold  ``u_stall_mem`` to SRAM 1 ``we_in``           130.1  116.2 12.3  167.9   11.7  50.0     30.1
   broadcasts  setup ``dl_lw_q[7]`` to ``l_mag_q[123]``            258.2  851.6 90.5  215.8   24.1  13.4     27.7
   broadcasts  hold  ``iss_lh_q[1]`` to ``a_lh_q[1]``              135.8  40.9  4.3   150.0   13.6  5.5      24.8
   SRAM read   setup SRAM 0 to ``rd_word[51]``                     283.5  325.5 34.6  216.5   13.9  21.6     510.9
   SRAM read   hold  SRAM 2 to ``rd_word[14]``                     143.1  211.2 22.4  153.9   8.0   4.2      194.3
   SRAM inputs setup ``drain_step_q[1]`` to SRAM 2 ``ce_in``       254.3  827.1 87.9  246.5   6.1   50.0     32.2
   SRAM inputs hold  ``wb_q[23]`` to SRAM 2 ``wd_in[23]``          129.9  98.4  10.5  164.1   3.0   50.0     7.1
   =========== ===== ============================================= ====== ===== ===== ======= ===== ======== =====

For ``coef_ready`` the output delay of 375.0 ps stands in place of the setup
time. The row entry control and the SRAM enables use 90.5% and 87.9% of the
period, the stall 28.8% and the SRAM read 34.6%, of which the clock-to-output
is 239.8 ps. The SRAM clocks at SS, 283.5 ps to 287.0 ps, lie 46 ps to
50 ps after the mean arrival of ``core_clk`` (237.5 ps by the sign-off).

6 Agreement with Sign-off
=========================

The figures above are those of the router's timer. The sign-off's timer read
the same layout, parasitics and constraints in run 007. The worst slack of the
layout by each is given below.

.. table:: Worst slack of the layout by the two timers, run 007

   ========= ====== ========
   Figure    Router Sign-off
             (ps)   (ps)
   ========= ====== ========
   Setup, SS +27.7  +29.0
   Hold, FF  +7.1   +7.1
   ========= ====== ========

The sign-off also gave +16.4 ps of hold at SS, the same hold at FF in the
shift mode, a mean ``core_clk`` arrival of 237.5 ps at SS and 140.1 ps at FF,
and a skew of 26.1 ps. Endpoint by endpoint, the router's slack lies between
1.1 ps above and 19.1 ps below the sign-off's at SS, and between 0.2 ps above
and 15.7 ps below at FF. At the output ports it is 0.3 to 31.9 ps below at SS
and 0.1 to 18.2 ps below at FF. The larger gaps at registers are on paths
that both timers find, from the group accumulators into the output slots at
SS and through the sample multiplexer of the row engine at FF. Their cause
was not traced. Of the figures quoted above whose worst path has the same
start in both timers, three differ by more than 0.6 ps. They are the column
entry control at SS (39.6 ps against 44.6 ps), the row entry control at SS
(27.7 ps against 29.0 ps) and the row coefficients at FF (25.9 ps against
32.0 ps).

By the sign-off's timer no setup path of the layout is below 3% of the
period, so the verdict on the broadcasts at SS holds only by the router's.
The hold of the broadcasts and of the SRAM inputs is below 3% by both.

7 Not Checked
=============

The script read only the functional mode, at SS for setup and at FF for hold.
The shift mode, the TT corner, hold at SS and setup at FF were not read by it.
The setup of the stall paths was not checked by the sign-off's timer, which
reports only the worst path to each endpoint. The structure figures count what
the netlist holds, and the 16-load limit of a broadcast tree is a choice of
the script. The fixes proposed in sections 3 and 4 were not tried. The trial
of section 4.1 was judged by the flow's own report alone and not by the
sign-off, and it was not repeated. Any earlier SRAM clock must also be checked
against the project's core clock skew check and the sign-off's clock checks
before it is taken.

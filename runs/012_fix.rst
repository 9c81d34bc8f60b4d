..
   ==========================================================================
   012_fix.rst
   Run record: release 1.4, the metal-only fix on the compact derivative
   ==========================================================================

=====================================================
Run 012: the metal-only fix on the compact derivative
=====================================================

1 Change
========

Release 1.4, level ``avs3_itx_compact_eco``, is a fix of the compact
derivative (release 1.3, run 011) made in metal only. It changes two things
that the firmware reads (interface document, section 3.6):

* a TU counts a parity mismatch only when neither it nor the TU before it
  counted a length error, through one bit of state that is loaded as a TU's
  last beat is taken, held under stall and cleared by a core reset;
* ``ID`` reads 0x49545832.

The RTL change is ``compact_eco/rtl.patch`` (one register and two terms in
``itx_in.sv``, the identifier in ``itx_regs.sv``), applied by ``make
fix-sources`` after release 1.1's patches to a copy of the sources. The
benches are ``compact_eco/tb.patch`` (top-level bench and its model) and
``compact_eco/regs_tb.patch`` (register block bench); ``rtl/``, ``tb/`` and
release 1.1's patches are unchanged. ``make FIX=1`` builds the level in
``build/avs3_itx_compact_eco``: it brings release 1.3's final database up to
date with release 1.3's own make (which rebuilt it byte for byte, DEF
``80ea93da...``), patches a copy of it and routes the new pieces.

One routed attempt met every target, so no other was made. One trial of
the patch list was routed and not kept (section 3).

2 Gate Patch
============

The patched RTL, synthesized at 941 ps with release 1.1's script, has 51,523
cells (11.8% SLVT) against release 1.1's 51,406; that netlist is sign-off's
reference. On release 1.3's netlist the two points are reached as below
(``compact_eco/gates.tsv``). The input stage's event logic stands at x 40
to 43 um, y 26 to 29 um, in the column region of the spare map, and the
parity count's increment logic just below it (x 40 to 46 um, y 18 um); the
register port's read path is at x 43 to 46 um, y 2 to 9 um.

* Parity: ``_088997_`` (AND2) forms the count's increment from the
  mismatch ``_041308_`` (input A) and the fire and saturation term. Its
  input A moves to mismatch AND ``_030891_`` (NOT ``len_err_q`` AND NOT
  ``len_mismatch``, the raw length condition of this TU) AND the state
  flop's QN. The length count's enable (``_041327_``, with the saturation
  term) is not used.
* State bit: D = AOI21(fire, ``_030891_``, NAND2(OAI21(``_009002_``,
  ``_009007_``, QN), rst_n)) = rst_n AND (fire ? length error : state),
  with fire = NOR2(``_009002_``, ``_009007_``) = ``valid_q`` AND
  ``tu_last_q``, and rst_n a net of the synchronized core reset's buffer
  tree. The flop's clock is the input stage's stall-held gated clock, so it
  holds under stall without a term of its own.
* ``ID`` bit 1: ``_084654_`` (AOI21) input A2 moves from ``_043192_`` to
  ``_043192_`` AND ``_026298_`` (address not 0x00).
* ``ID`` bit 0: ``_084650_`` (AND5) input E moves from ``_026298_`` to the
  net of its input A, ``_034550_``; at address 0x00 every other term is 1,
  so the bit reads 0 there and as before elsewhere. No gate is used.

The spare query (``make fix-patch-list``, ``scripts/fix_spares.py``) gives
each role the free spare of its kind with the least summed distance to the
pins it serves (Manhattan, cell origins; for a base net, its nearest cell;
for a new net, the spare or moved load at its other end once chosen). The
flop is taken among the input region's flops on the input stage's gated
clock. ``compact_eco/patch.tsv`` is the result:

.. list-table:: Spares and moved loads of the patch
   :header-rows: 1
   :widths: 8 18 7 37 10 20

   * - Role
     - Spare or cell
     - Kind
     - Pins and nets
     - Distance (um)
     - Next free one (um)
   * - state
     - ``spare_c0r1_flop``
     - flop
     - D ``fix_state_d``, QN ``spare_c0r1_flop_scan_out`` (its chain net)
     - 99.1
     - ``spare_c0r2_flop``, 161.8
   * - par_a
     - ``spare_c2r1_and2_0``
     - AND2
     - A ``_041308_``, B ``_030891_``, Y ``fix_par_a``
     - 20.2
     - ``spare_c1r1_and2_0``, 23.2
   * - par_en
     - ``spare_c1r1_and2_0``
     - AND2
     - A ``fix_par_a``, B QN, Y ``fix_par_en``
     - 48.8
     - ``spare_c0r1_and2_0``, 68.4
   * - id_bit1
     - ``spare_c2r0_and2_0``
     - AND2
     - A ``_043192_``, B ``_026298_``, Y ``fix_id_bit1``
     - 17.8
     - ``spare_c1r0_and2_0``, 40.3
   * - fire
     - ``spare_c2r1_nor2_0``
     - NOR2
     - A ``_009002_``, B ``_009007_``, Y ``fix_fire``
     - 14.9
     - ``spare_c2r1_nor2_1``, 15.5
   * - hold_n
     - ``spare_c1r1_oai21_0``
     - OAI21
     - A1 ``_009002_``, A2 ``_009007_``, B QN, Y ``fix_hold_n``
     - 43.4
     - ``spare_c2r1_oai21_0``, 55.9
   * - clear
     - ``spare_c1r1_nand2_1``
     - NAND2
     - A ``fix_hold_n``, B ``net1865``, Y ``fix_clear``
     - 15.7
     - ``spare_c2r1_nand2_0``, 16.2
   * - state_d
     - ``spare_c1r1_aoi21_0``
     - AOI21
     - A1 ``fix_fire``, A2 ``_030891_``, B ``fix_clear``, Y ``fix_state_d``
     - 49.0
     - ``spare_c2r1_aoi21_0``, 64.2
   * - move
     - ``_088997_``
     - AND2
     - A: ``_041308_`` to ``fix_par_en``
     - --
     - --
   * - move
     - ``_084650_``
     - AND5
     - E: ``_026298_`` to ``_034550_``
     - --
     - --
   * - move
     - ``_084654_``
     - AOI21
     - A2: ``_043192_`` to ``fix_id_bit1``
     - --
     - --

The layout was first built from a list whose query missed the cells whose
names the netlist escapes (most registers), so they served as no anchor;
with them, the state flop's and ``hold_n``'s distances fall from 101.4 and
45.6 um to 99.1 and 43.4 um, every spare and connection stays the same, and
the rebuilt layout is the same byte for byte.

The nearest flop on the input stage's gated clock is ``spare_c1r1_flop``
(about 10 um from the event logic), which the spare map counts in the
column region; the plan asks for a flop of the input region, so the query
takes ``spare_c0r1_flop``, 29 um west of the logic. Its cost is the wire:
``fix_state_d`` and the flop's QN net each gain about 20 um of M4. The
reset net of ``clear`` is chosen among the buffer tree's nets whose
function is the synchronized core reset; ``net1870``, the nearest, is left
out (section 3).

Eight spares are used: a flop, three AND2, a NOR2, an OAI21, a NAND2 and an
AOI21 from clusters ``c0r1``, ``c1r1``, ``c2r0`` and ``c2r1``. No base
cell is added, removed, moved or resized, and no base gate is left without a
load: each net whose load moved feeds the spare that takes its place.

3 Changed Nets and Their Layers
===============================

``fix_wires.py layers`` listed the nets the patch changes with the layers of
release 1.3's DEF before any layout. Two carry M5: ``_030891_`` (the length
condition, whose route from the input stage to the OR5 of the length count
climbs to M5) and the first reset net that the query chose, ``net1870``
(M2 to M5, 42 pins). ``net1865``, the reset net used, runs on M2 to M4.
Both M5 nets keep every shape; the fix only adds branches to them.

The layout stage (``compact_eco/eco.tcl``) frees the used spares' inputs
from their tie nets, connects the list, and lets the routers route the
changed nets on M2 to M4 with every other net held. The detailed router
kept the existing shapes of the changed nets and took off only the pieces
at the pins that left them (0.2 to 1.4 um from the pin), 5.2 s on 8
threads, 0 violations. ``make FIX=1 check-fix-wires`` compares every net of
the two DEFs:

.. code-block:: text

   fix_wires: pass, 61210 nets unchanged, 20 changed nets with new pieces on M1 to M4 alone

.. list-table:: Changed nets, release 1.3 against the fix (wire in um, vias by layer)
   :header-rows: 1
   :widths: 26 12 12 22 12 16

   * - Net
     - Layers before
     - Removed
     - Added
     - Vias removed
     - Vias added
   * - ``_009002_`` (valid_q QN)
     - M2-M4
     - --
     - M2 3.8, M3 4.5, M4 8.6
     - --
     - V1 2, V2 2, V3 6
   * - ``_009007_`` (tu_last_q QN)
     - M2-M4
     - --
     - M2 0.4, M3 6.5, M4 12.5
     - --
     - V1 2, V2 2, V3 7
   * - ``_026298_`` (address not 0x00)
     - M2-M4
     - a patch on M2
     - M2 0.9, M3 3.1, M4 2.6
     - V1 1
     - V1 1, V2 2, V3 2
   * - ``_030891_`` (no length error)
     - M2-M5
     - --
     - M2 0.7, M3 6.7, M4 7.7
     - --
     - V1 2, V2 4, V3 4
   * - ``_034550_``
     - M2
     - --
     - M2 0.2
     - --
     - V1 1
   * - ``_041308_`` (mismatch)
     - M2-M3
     - M3 0.1
     - M3 4.4, M4 7.2
     - V1 1, V2 1
     - V1 1, V2 1, V3 4
   * - ``_043192_``
     - M2-M3
     - M3 0.2
     - M2 0.1, M3 1.7, M4 3.4
     - V1 1, V2 1
     - V1 1, V2 1, V3 2
   * - ``net1865`` (core reset)
     - M2-M4
     - --
     - M3 0.5, M4 12.1
     - --
     - V1 1, V2 1, V3 4
   * - ``spare_c0r1_flop_scan_out``
     - M2-M3
     - --
     - M2 0.2, M3 1.3, M4 22.0
     - --
     - V1 2, V2 2, V3 7
   * - seven ``fix_*`` nets
     - new
     - --
     - M2 18.2, M3 7.5, M4 47.5
     - --
     - V1 13, V2 20, V3 24
   * - four tie nets
     - M2-M3
     - M2 0.5
     - --
     - V1 16, V2 1
     - --

A first trial took ``net1870`` for the reset input of ``clear``. It routed
with 0 violations, but the router drew two pin-access patches of two of
``net1870``'s other loads anew (M2 and M3, at x 49.69, y 45.70 um, 15 um
from the new branch), and ``check-fix-wires`` failed on it:

.. code-block:: text

   fix_wires: FAIL net net1870: wire removed on M3, but no pin left the net
   fix_wires: FAIL net net1870: wire removed on M2, but no pin left the net

``net1865`` and ``net1852`` were then routed as trials: both kept every
shape, and the query's list leaves ``net1870`` out, with the reason in
``compact_eco/gates.tsv``.

4 Proofs
========

.. list-table:: Equivalence of the fix
   :header-rows: 1
   :widths: 45 20 35

   * - Netlist, against
     - Tool
     - Result
   * - synthesized patched RTL, against the patched RTL (``make eq-synth-fix``)
     - equivalence checker
     - EQUIVALENT, 52 s
   * - layout netlist, against the synthesized patched RTL (patience 4)
     - sign-off ``equiv``
     - PASS: 11,073 registers, 100 outputs, 300 macro inputs, 622 s
   * - layout netlist, against the patched RTL
     - sign-off ``rtl``
     - PASS: 100 outputs, 10,032 of 11,073 registers proved; 1,041 of 33,553 compare points on 64 random runs of 20,000 cycles, no difference
   * - patched netlist before layout, against the patched RTL (``make eq-patch-fix``)
     - equivalence checker
     - undecided (INCONCLUSIVE), see below
   * - patched netlist before layout, against the layout netlist
     - ``make FIX=1 check-fix-netlist``
     - the same 239,551 cells and 238,759 pin connections

The equivalence checker did not decide the patched netlist against the
patched RTL, so the plan's proof before layout is not met by that tool. The
base netlist against release 1.1's RTL, with release 1.1's synthesis stages
as hints, is EQUIVALENT in 54 s. With the patched RTL the hints no longer
match the reference, and the checker finds no relation between the
registers. The tries, each with the job of ``make eq-patch-fix`` but for
the change named:

.. list-table:: Tries of the pre-layout proof
   :header-rows: 1
   :widths: 55 45

   * - Job
     - Verdict
   * - release 1.1's synthesis stages as hints (``make eq-patch-fix``)
     - INCONCLUSIVE after 1,192 s: no relation between the registers found
   * - hints of a synthesis of the patched RTL that follows release 1.1's choices of operators and registers
     - INCONCLUSIVE after 1,327 s, the same
   * - registers paired by name (mode strict, the spare flop under the RTL's register name in a copy)
     - INCONCLUSIVE after 505 s: 403 registers, clock gates among them, without partner
   * - gate against gate: the patched netlist against the synthesized patched RTL
     - INCONCLUSIVE after 310 s: the 40 unused spare flops without partner
   * - the fix's own synthesis stages as hints; no hints; the reset named; mode settled
     - stopped after 6 to 15 minutes without a verdict
   * - the patch of ``ID`` alone against release 1.1's RTL
     - NOT-EQUIVALENT in 297 s at ``reg_rdata[0]``, as it must be

The layout's netlist has the same cells and connections as the patched
netlist (``check-fix-netlist``), and sign-off proved it against the
synthesized patched RTL register by register, which the checker proved
against the patched RTL. That chain stands for the proof before layout;
the checker's own proof stays open (section 10).

5 Timing of the Changed Paths
=============================

``make FIX=1 fix-paths`` times the worst setup and hold path through each
changed net on the hand-off's open extraction, for the fix and for release
1.3 (``compact_eco/paths.tcl``). The worst of each:

.. table:: Worst paths through the changed nets, ps

   ====================================== ======== ======== ======== ========
   Check                                  SS func  FF func  SS shift FF shift
   ====================================== ======== ======== ======== ========
   Setup, fix                             +40.8    +430.5   +2803.5  +2972.4
   Setup, release 1.3, same nets          +74.9    +447.3   +2834.1  +2988.2
   Hold, fix                              +62.2    +26.0    +62.2    +26.0
   Hold, release 1.3, same nets           +41.9    +15.1    +41.9    +15.1
   ====================================== ======== ======== ======== ========

The setup loss is on ``valid_q``'s QN, which gained two branches (about
17 um, to ``fire`` and ``hold_n``): its clock-to-output rose from 72.0 to
97.8 ps at SS, and the path from ``valid_q`` to the row backlog counter
keeps 40.8 ps::

   Startpoint: u_in.valid_q$_SDFF_PP0_
   Endpoint: u_in.row_backlog_q[15]$_SDFF_PP0_
     97.8  357.3 ^ u_in.valid_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     47.8  405.1 v _065146_/Y (INVx1_ASAP7_75t_SL)
   ...
          40.8   slack (MET)

The new parity term keeps +71.2 ps at SS (through ``fix_par_en`` to the
parity count, release 1.3 +169.5 ps through ``_041308_``), the state bit's
input +514.8 ps, the identifier's bit 1 +1,803.5 ps (``cfg_clk``). The
least hold of a new net is +38.0 ps at FF (``fix_id_bit1``); the state
flop's input keeps +47.2 ps at FF and +102.9 ps at SS. No hold buffer was
needed, so no spare buffer is used.

Sign-off's figures of the whole block: setup +19.2 ps at SS (941 ps), hold
+9.4 ps at FF and +28.4 ps at SS in both modes, the same worst paths as
release 1.3's.

6 Frozen Layers and Masks
=========================

Sign-off's ``frozen`` check against release 1.3's final DEF:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
     ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
     layer/M5 ... layer/M9, layer/V4 ... layer/V8: 0 changes
   cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 20

``make FIX=1 check-fix-masks`` compares the two GDS files cell by cell and
layer by layer (the router's via cells counted on the layers they draw):

.. code-block:: text

   gds_layers: 7 of 43 layers changed: M1 drawing(19/0) M2 drawing(20/0) V1 drawing(21/0)
   V2 drawing(25/0) M3 drawing(30/0) V3 drawing(35/0) M4 drawing(40/0)

.. table:: Layers that changed, shapes

   ======= ============ =========== =========== ============= ============
   Layer   GDS          Release 1.3 Fix         Only in 1.3   Only in fix
   ======= ============ =========== =========== ============= ============
   M1      19/0         198,690     198,697     17            24
   V1      21/0         208,110     208,117     17            24
   M2      20/0         681,196     681,248     46            98
   V2      25/0         243,297     243,329     3             35
   M3      30/0         515,948     516,103     8             163
   V3      35/0         80,993      81,059      0             66
   M4      40/0         180,414     180,516     1             103
   ======= ============ =========== =========== ============= ============

M1 changes only by the M1 landings of the V1 vias that the router added or
took off (each via cell draws M1, V1 and M2). Every other layer, the
front-end layers, the pin and label layers, M5 to M9, V4 to V8 and the
fill, is the same shape for shape, and every cell is the same. The fix
re-makes seven masks: M1, V1, M2, V2, M3, V3 and M4.

7 DRC Draws
===========

Sign-off's DRC runs its deck on 42 of the die's 208 windows (16 columns by
13 rows of 9.94 x 9.41 um), drawn from the top name, the seed and the
windows' wire counts. The changed nets cross ten windows (column, row):
(1,3), (2,3), (3,1), (3,2), (3,3), (4,0), (4,1), (4,2), (4,3) and (5,2).
The record run's own draw covered none of them, as the review foresaw.

``scripts/drc_windows.py`` names the windows of a draw from the window files
that the check writes (the centre of their V1 and V2 shapes). 24 seeds were
drawn and their windows read, each run stopped once its window files were
written; seeds 19, 1 and 5 together hold nine of the ten windows, and were
run in full:

.. table:: DRC draws run on the fix's layout

   ====== ========================================== ==================================
   Seed   Windows of the changed nets in the draw    Result
   ====== ========================================== ==================================
   19     (1,3), (3,3), (4,0), (4,2), (4,3)          PASS, 0 violations (21,847 markers in 16 stock rules, not judged)
   1      (2,3), (4,1)                               PASS, 0 violations (19,270 markers in 14 stock rules)
   5      (1,3), (3,1), (3,2)                        PASS, 0 violations (20,449 markers in 15 stock rules)
   ====== ========================================== ==================================

.. list-table:: Windows of the changed nets in each probed draw
   :header-rows: 1
   :widths: 10 90

   * - Seed
     - Windows of the changed nets drawn
   * - 1
     - (2,3), (4,1)
   * - 2
     - (3,1)
   * - 3
     - (2,3), (4,0)
   * - 4
     - (1,3), (2,3), (3,3), (4,0)
   * - 5
     - (1,3), (3,1), (3,2)
   * - 6
     - (1,3), (4,2)
   * - 7
     - (3,3), (4,3)
   * - 8
     - (3,3)
   * - 9
     - (1,3), (4,0)
   * - 10
     - none
   * - 11
     - (3,1), (4,2)
   * - 12
     - (3,1), (3,3), (4,1), (4,3)
   * - 13
     - (1,3), (2,3), (3,1)
   * - 14
     - (1,3), (2,3)
   * - 15
     - (4,2)
   * - 16
     - (3,2), (4,3)
   * - 17
     - (3,1), (4,0)
   * - 18
     - (4,2)
   * - 19
     - (1,3), (3,3), (4,0), (4,2), (4,3)
   * - 20
     - (3,1), (4,0), (4,2)
   * - 21
     - (3,2), (4,0), (4,1), (4,3)
   * - 22
     - (3,1), (3,2), (3,3), (4,0), (4,2)
   * - 23
     - (4,0)
   * - 24
     - (1,3), (3,2), (4,3)

The 42 windows of each full run, as ``drc_windows.py`` read them from its
window files (the same as the probe's):

.. code-block:: text

   seed 19: 1,3 1,4 1,5 2,0 2,1 2,5 3,3 3,4 3,5 3,7 3,8 3,9 3,10 4,0 4,2 4,3 4,5 4,7 4,10 6,0 6,7 6,11 7,0 7,6 7,7 7,9 8,0 10,12 11,0 11,7 11,8 12,0 12,1 12,6 13,1 13,4 13,7 14,1 14,3 14,4 14,7 15,1
   seed 1:  0,3 0,4 0,6 0,11 1,2 1,5 1,6 1,9 1,12 2,3 2,5 2,6 2,8 2,10 2,12 3,11 4,1 4,6 4,10 5,11 7,5 7,7 7,10 7,12 10,3 10,5 11,8 11,9 11,11 12,4 12,6 12,7 12,8 12,9 13,5 13,8 14,0 14,2 14,8 15,1 15,3 15,7
   seed 5:  0,9 0,10 1,2 1,3 1,4 1,8 1,12 2,0 2,4 2,5 2,10 3,1 3,2 3,7 3,8 3,10 4,4 4,5 4,6 4,8 6,11 7,1 7,6 7,7 7,9 7,11 8,11 9,11 10,3 10,7 10,9 10,11 10,12 11,0 11,3 11,4 11,6 12,1 13,8 14,8 15,4 15,7

Window (5,2) was in none of the 24 draws: it holds mostly the west SRAM
bank. The changed nets reach it only with pin-access shapes of the length
count's OR5, which the fix left as they were (``_030891_`` at x 49.761 to
49.784 um, ``_009007_`` to 49.869 um, the window starting at 49.714 um), and
those lie inside the window file of (4,2), which reaches to x 50.148 um, so
seed 19's run checked them.

8 Spare Check
=============

``make FIX=1 check-spares`` reads ``compact_eco/spares_used.tsv`` (each
used spare with the net of every pin), holds the other 607 spares to
release 1.3's inventory, and lowers each tie cell's fanout by the inputs
that the list frees:

.. code-block:: text

   spares: spare_c0r1_tie L=fanout 25 lowered by 1
   spares: spare_c1r1_tie L=fanout 25 lowered by 10
   spares: spare_c2r0_tie L=fanout 25 lowered by 2
   spares: spare_c2r1_tie L=fanout 25 lowered by 4
   spares: pass, 615 spares in 41 clusters as compact/spares.tsv lists them, 8 used as compact_eco/spares_used.tsv lists them

``check-spares-used-fault`` moves the first listed input that is not on a
tie net (the flop's clock) onto its cluster's tie net on a copy, and the
check fails naming it; release 1.3's fault test fails as before on the fix's
layout:

.. code-block:: text

   spares: fault spare_c0r1_flop CLK moved from clknet_leaf_6__011305_ to spare_c0r1_tie_lo
   spares: FAIL spare_c0r1_flop CLK=spare_c0r1_tie_lo, list CLK=clknet_leaf_6__011305_
   spares: fault on spare_c0r1_flop caught
   spares: fault on spare_c0r0_inv_0 caught

The check with release 1.3's one-column list gives the same output as
before the change on release 1.3's layout (both its check and its fault
test, compared line for line).

9 Sign-off
==========

``make FIX=1 signoff-level SIGNOFF_FLAGS=--record`` on the working build
(commit 79875d7, with the first patch list, whose connections and layout
are those of the committed list) passed every project check (scan shift of
16 chains, four-state reset simulation, skew and mean arrival, Vt mix,
layout targets, floorplan and chain check, spare check and both fault
tests, the fix's wire and mask checks; the netlist check came after) and
gave::

   SIGNOFF PASS avs3_itx_compact_eco: 31 passed; not applicable: antenna, levels, record
   figures: ... synth_cells=51523 die_area_um2=19458 ... power_mw=40.372 period_ns=0.941 setup_slack_ns=0.019202 hold_slack_ns=0.009417

and wrote its 17 rows of ``runs/signoff.csv``. ``equiv`` (6 of 6) and
``frozen`` (16 of 16) are in sections 4 and 6; ``faults`` caught all nine
faults (9 of 9); ``mutants`` killed 96.7% (the two survivors of the
verification plan, section 5); coverage read 99.9% of lines and 99.8% of
branches; ``goals`` held the bench figures, power, hold, the die area and
the cells and nets that change (17 of 17).

From a fresh clone of commit 46ff325 with an empty build folder and an
empty ``HOME``, ``make signoff SIGNOFF_FLAGS=--release`` built the five
layouts in 22 minutes and gave, in 147 minutes::

   SIGNOFF PASS avs3_itx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS avs3_itx_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS avs3_itx_1125: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS avs3_itx_compact: 32 passed; not applicable: antenna, levels

with ``own-checks: pass`` on each. Level 1.4 failed there: its own checks
stopped at the four-state reset simulation and the Vt mix, and sign-off's
``design`` check at the patched sources, because the fix's layout chain
makes neither those sources nor their synthesis (they had been made by hand
in the working build). The level was stopped, the dependency added (commit
92631e5) and pulled into the same clone, and ``make FIX=1 signoff-level
SIGNOFF_FLAGS=--release`` gave::

   own-checks: pass
   SIGNOFF PASS avs3_itx_compact_eco: 32 passed; not applicable: antenna, levels

in 37 minutes alone on 14 cores, the record among the checks (19 of 19
figures as ``runs/signoff.csv`` holds them), with nothing open.

The final DEFs of releases 1.0 to 1.3 in that clone equal those of runs 008
to 011 byte for byte (``4f1b5446``, ``60cf6e43``, ``bae1ec6d``,
``80ea93da``), and the fix's (``359fe573``) equals the working build's.

.. table:: Release 1.4 figures (sign-off; power and IR drop are estimates)

   =============================== ===========================================
   Figure                          Result
   =============================== ===========================================
   Setup slack, SS                 +19.2 ps at 941 ps (release 1.3: +19.2)
   Hold slack, FF and SS           +9.4 ps, +28.4 ps, in both modes (the same)
   Changed paths                   setup +40.8 ps SS, hold +26.0 ps FF
   Mean arrival, SS and FF         ``core_clk`` 239.5 and 139.7 ps;
                                   ``cfg_clk`` 94.4 and 53.9 ps (the same)
   Clock skew                      61.6 ps SS, 28.8 ps FF (project check);
                                   33.6 ps sign-off
   Static IR drop per rail         VDD 1.19%, VSS 1.22% (8.56 mV) (estimate)
   Power                           40.37 mW (internal 24.58, switching 9.15,
                                   leakage 0.64) (estimate)
   Cells                           56,517 placed, none added, removed, moved
                                   or resized; 8 of 615 spares used
   Nets rerouted                   20; masks M1, V1, M2, V2, M3, V3, M4
   Wire                            300,330 um (release 1.3: 300,143 um)
   Router and DRC violations       0, 0
   Bench figures                   5,472 / 14 / 27 / 1 cycles
   =============================== ===========================================

Pictures of the patch points, from the fix's DEF (``make FIX=1 fix-crops``):
standard cells grey, the spares used orange, the cells whose input moved
blue, the changed nets' wires that release 1.3 had thin and pale and the
new pieces thick, M2 blue, M3 green, M4 red.

.. image:: fix_crop_parity.png
   :alt: Input stage and parity count, x 8 to 52 um, y 22 to 36 um

.. image:: fix_crop_identifier.png
   :alt: Read path of the register port, x 40 to 50 um, y 4 to 12 um

10 Open and Weak Points
=======================

* The equivalence checker left the patched netlist against the patched RTL
  undecided (section 4); the chain through sign-off's proof stands in.
* Window (5,2) of the DRC grid was not drawn; its only shapes of changed
  nets lie in the margin of window (4,2), which was (section 7).
* The state flop is 29 um from the logic it serves, because the plan takes
  it from the input region; the flop on the same gated clock in the column
  region is about 10 um away.
* ``valid_q``'s path to the row backlog counter lost 34 ps of setup to the
  two new branches (+40.8 ps left at SS).
* The wire check measures a removed piece's distance from the cell origin
  of the pin that left, not from the pin shape.

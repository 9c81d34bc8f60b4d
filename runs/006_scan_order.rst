..
   ==========================================================================
   006_scan_order.rst
   Hold repair traced to the chain order, chains stitched by clock leaf
   ==========================================================================

=========================================
Run 006: Scan Chains in Clock-Leaf Order
=========================================

1 Cause
=======

Run 005 added 6,330 hold buffers in the layout, 5,310 of them on nets into
the SI pins of chain links. That was a tenth of the cells, and each of these
buffers also switches in functional operation, because a flop's QN drives the
next flop's SI in both modes. The census script ``scripts/hold_census.tcl``
counts the repair buffers by the endpoints that they feed and, with the repair
taken out again, the hold slack of each endpoint by where the launch and
capture flops hang on the clock tree. It was run on the cts database of run
005 at the fast corner.

The SI hold check of the library's scan flop has no scan-enable condition, so
the timer holds it in both modes. The func and shift sessions found the same
endpoints and slacks, so every buffer on an SI net is counted once below and
serves the shift path alone.

.. table:: Hold slack before repair by endpoint, run 005 at the tree, FF

   ============================== ======= ======= ========== ========== ==========
   Endpoint                       Count   Failing Worst (ps) Median     Under 5 ps
   ============================== ======= ======= ========== ========== ==========
   SI, same leaf buffer           3,891   0       +8.2       +16.0      0
   SI, same branch                722     0       +6.8       +13.6      0
   SI, different branches         6,403   913     -12.6      +4.9       3,300
   SI, first flop of a chain      16      8       -29.4      +0.7       9
   Functional D pins              11,410  86      -27.7      +59.1      104
   SRAM inputs                    296     135     -32.2      +1.0       195
   Port paths                     116     0       +29.3      +41.9      0
   ============================== ======= ======= ========== ========== ==========

The chains were stitched after global placement, before the tree existed, by
place alone. Neighbours in a chain then sat under different branches of the
tree in 6,403 of the 11,032 links, and every such link took the skew between
two branches on its hold check. Links under one leaf buffer or one branch
passed with room to spare. The flop's SI hold time, the repair margin and the
uncertainty were not the cause, since the same figures left the links under
one leaf at +8.2 ps or more.

2 Fix
=====

The chains are now stitched a second time once the tree stands. The stage
``clock_tree`` builds the tree and the SRAM clock buffers, ``scan_order``
re-stitches each chain, and ``cts`` repairs setup and hold behind it. The new
order runs through the flops of one leaf buffer, then the other leaves of the
same branch, then the next branch, each taken by place. The order is cut into
15 core chains of 718 and 719 flops (0.1% apart) and one cfg_clk chain of
254 flops, as before, and no chain ends on a flop that captures a crossing.
The scan chain description written by ``scan_order`` is the one handed over
with the final netlist. The stitching step reported::

   scan_stitch: core_clk chains 15, lengths 718 to 719
   scan_stitch: links same_leaf 10076
   scan_stitch: links same_branch 531
   scan_stitch: links other_branch 409

.. table:: Hold slack before repair by endpoint, re-stitched chains at the tree, FF

   ============================== ======= ======= ========== ========== ==========
   Endpoint                       Count   Failing Worst (ps) Median     Under 10 ps
   ============================== ======= ======= ========== ========== ==========
   SI, same leaf buffer           10,076  0       +8.4       +15.2      10
   SI, same branch                531     0       +4.2       +16.8      13
   SI, different branches         409     9       -7.4       +15.6      82
   SI, first flop of a chain      16      8       -31.1      +2.1       12
   Functional D pins              11,410  85      -27.7      +59.7      156
   SRAM inputs                    296     128     -31.8      +1.2       215
   ============================== ======= ======= ========== ========== ==========

3 Results
=========

The layout was rebuilt from commit ``3392de3`` with the hold margin of run
005 (5 ps) and judged by ``signoff run --only timing,power,placement``, which
passed every check that it ran. Run 007 then raised the margin to 10 ps, for
the 6 ps of hold that the block must leave to its integration, and is listed
beside it. The buffer counts are from the census of the routed database.

.. table:: Run 005 against the re-stitched chains

   ================================== =========== =========== ===========
   Figure                             Run 005     Run 006     Run 007
   ================================== =========== =========== ===========
   Hold margin of the repair          5 ps        5 ps        10 ps
   Hold buffers, SI nets              5,310       157         195
   Hold buffers, D pins and logic     573         759         739
   Hold buffers, SRAM inputs          447         419         455
   Hold buffers, all                  6,330       1,335       1,389
   Hold buffer area                   494 um2     113 um2     118 um2
   Placed cells                       61,049      55,921      55,975
   Standard-cell area                 9,546 um2   9,149 um2   9,154 um2
   Functional power (estimate)        40.19 mW    40.16 mW    40.16 mW
   Hold slack, FF, func and shift     +3.8 ps     +7.8 ps     +7.1 ps
   Hold slack, SS, func and shift     +16.9 ps    +20.0 ps    +16.4 ps
   Setup slack, SS, func              +24.1 ps    +29.9 ps    +29.0 ps
   ================================== =========== =========== ===========

The functional power barely moved. The removed buffers sat on scan nets,
whose flops switch at the rate of their data, and they drew a small share of
the block's 40 mW, of which the SRAMs take 18 mW and the clock 3.5 mW. The
worst hold path of run 007 at FF runs from ``u_col_eng.wb_q[23]`` into the
write data of SRAM 2, and the worst at SS from ``scan_in[12]`` into the first
flop of its chain. The scan shift simulation, equivalence and the floorplan
and scan check passed on the layout of run 007. Power rests on the
typical-only SRAM model and is an estimate.

..
   ==========================================================================
   001_first_synthesis.rst
   First synthesis at 20 and 24 lanes
   ==========================================================================

============================================
Run 001: First Synthesis at 20 and 24 Lanes
============================================

The full RTL was synthesized at the slow corner with the functional
constraints, once with ``LANES`` = 20 and once with ``LANES`` = 24, to set the
lane count. Both runs used the project's synthesis script with kept
registers, clock gating and the LVT and SLVT libraries.

.. table:: Synthesis at 20 and 24 lanes

   ========================== ========= =========
   Figure                     20 lanes  24 lanes
   ========================== ========= =========
   Cells                      45,921    51,499
   Registers                  10,308    11,036
   Standard-cell area (um2)   7,068     7,856
   Area with SRAMs (um2)      9,820     10,608
   SLVT share                 10.4%     11.2%
   ========================== ========= =========

The cell count by unit, from a run that kept the hierarchy, is listed below.

.. table:: Cells by unit

   ================= ========= =========
   Unit              20 lanes  24 lanes
   ================= ========= =========
   ``itx_row_eng``   16,245    19,142
   ``itx_col_eng``   11,865    14,049
   ``itx_strip_buf`` 6,405     6,409
   ``itx_sec``       3,780     3,826
   ``itx_out``       3,192     3,710
   ``itx_regs``      2,397     2,385
   ``itx_tbuf``      1,922     1,918
   ``itx_in``        741       753
   others            81        80
   total             46,628    52,272
   ================= ========= =========

``LANES`` is set to 24. Its count lies nearer the planned 50,000 cells
(1,499 over, against 4,079 under at 20 lanes), and at 20 lanes five TU sizes
need 1.75 cycles per sample against 1.708 (specification, section 4.2).

The worst paths at synthesis, timed with ideal clocks and unbuffered high
fanout, were the horizontal secondary pass from the input register
(-92 ps), ``res_ready`` into the 64 data enables of the output buffer
(-13 ps), and the 16 by 8 products of both engines (+1 to +4 ps). They are
taken up in the RTL before placement is judged.

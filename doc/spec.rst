..
   ==========================================================================
   spec.rst
   AVS3 inverse transform block specification
   ==========================================================================

=====================================
avs3_itx AVS3 Inverse Transform Block
=====================================

1 Design
========

``avs3_itx`` performs the inverse transform of an AVS3 video decoder. It
takes dequantized coefficients of one transform unit (TU) at a time from the
coefficient decoder and returns the residuals of that TU to reconstruction.
The results are bit-exact against the inverse transform of the AVS3
standard (IEEE Std 1857.10, *Standard for Third Generation Video Coding*,
clause on scaling and transformation), and against the reference model of
this project (``model/``).

The block is one flat ASAP7 hard macro with four ``fakeram_256x64`` SRAM
macros. It supports:

* TU sizes from 4x4 to 64x64, square or rectangular, with each side 4, 8,
  16, 32 or 64,
* DCT-II up to 64 points, with only the low 32 coefficients of a 64-point
  dimension coded,
* DST-VII and DCT-VIII up to 32 points, chosen by implicit selection,
  explicit selection or the position of an inter sub-block,
* the 4x4 inverse secondary transform on the top-left coefficients of intra
  luma TUs,
* 8-bit and 10-bit video.

The ports, the stream formats and the registers are specified in
*avs3_itx Interface*.

The parameter ``LANES`` is the number of multiply lanes in each of the two
1-D engines. It is 24 in this design (section 4.2 derives it). The RTL also
builds with 20 lanes, at which five TU sizes exceed the rate of section 4.2.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other in every mode.

.. table:: Clocks

   ============ ============ ============= ============================================
   Clock        func period  shift period  Logic
   ============ ============ ============= ============================================
   ``core_clk`` 0.941 ns     5.0 ns        data path, stall, kernel logic, counters
   ``cfg_clk``  4.0 ns       5.0 ns        register port and configuration
   ============ ============ ============= ============================================

2.2 Resets
----------

Each domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``.
A reset is asserted asynchronously and released through a two-stage
synchronizer clocked by its own domain. Control registers take the
synchronized reset synchronously. Data-path registers have no reset. Every
clock gate is forced open while its domain is in reset, and ``stall_q`` is
held at 0, so the synchronous reset reaches every control register even when
the sink holds ``res_ready`` low.

The minimum reset lengths are listed below. The length covers the two
synchronizer stages and the one synchronous reset edge that every control
register needs. No handshake needs a longer reset, because each crossing
recovers from its own levels (*avs3_itx Interface*, section 3.4).

.. table:: Minimum reset lengths

   ============== ======================================== ==========================
   Reset          Minimum low time                         Domain out of reset
   ============== ======================================== ==========================
   ``core_rst_n`` 4 ``core_clk`` cycles, ``core_clk`` on   2 cycles after release
   ``cfg_rst_n``  4 ``cfg_clk`` cycles, ``cfg_clk`` on     2 cycles after release
   ============== ======================================== ==========================

A reset of one domain alone has the effects below.

.. table:: Effect of a reset of one domain

   ================= ================================================================
   Reset             Effect
   ================= ================================================================
   ``core_rst_n``    Every TU in the block is discarded. ``res_valid`` and
                     ``coef_ready`` are low from the assertion on. The counters
                     clear. After the release, ``coef_ready`` stays low until
                     the configuration held in the register ``CTRL`` has been
                     transferred again. A register access in
                     progress completes. A write of ``CTRL`` is acknowledged
                     without waiting for the core. A write of ``SNAP`` completes
                     with the counts of one cycle before the reset, with the
                     snapshot registers cleared, or with counts taken after the
                     core reset ended, depending on when the reset meets the
                     transfer. After the release the configuration arrives
                     within about 30 ``cfg_clk`` cycles.
   ``cfg_rst_n``     ``reg_ack`` is low from the assertion on, and an access in
                     progress is dropped. The register master must start it
                     again after the release. ``CTRL`` and the snapshot registers
                     return to their reset values, and the reset value of ``CTRL``
                     is transferred to the core after the release. TUs already
                     accepted keep the configuration they were accepted with.
                     The coefficient and residual ports continue.
   ================= ================================================================

No port accepts or offers a transfer while the logic behind it is in reset.
An access or a beat presented in the first cycle after a reset ends waits
until its domain is out of reset and, for the coefficient port, until the
configuration has arrived.

2.3 Modes
---------

.. table:: Modes

   ========= ================================ ================================
   Mode      Case analysis                    Clocks
   ========= ================================ ================================
   ``func``  ``scan_en`` = 0, ``scan_mode`` = 0 0.941 ns and 4.0 ns
   ``shift`` ``scan_en`` = 1, ``scan_mode`` = 1 both 5.0 ns
   ========= ================================ ================================

In ``scan_mode`` the reset synchronizers are bypassed, so the resets are
controlled from the pins.

3 Transform
===========

3.1 Kernel selection
--------------------

The kernel type of each direction is chosen by the first rule that applies.
``CTRL`` bits are those copied with the TU (*avs3_itx Interface*, section 3.4).

.. table:: Kernel selection

   ===== ============================================== =================== ===================
   Rule  Condition                                      Horizontal          Vertical
   ===== ============================================== =================== ===================
   1     ``chroma`` = 1                                 DCT-II              DCT-II
   2     W = 64 or H = 64                               DCT-II              DCT-II
   3     ``exp`` = 1 and ``EXP_EN``                     ``exp_h``           ``exp_v``
   4     ``pbt`` = 1, ``intra`` = 0 and ``PBT_EN``      DST-VII if pos[0]   DST-VII if pos[1]
                                                        else DCT-VIII       else DCT-VIII
   5     ``intra`` = 1, ``parity`` = 1 and ``IST_EN``   DST-VII             DST-VII
   6     otherwise                                      DCT-II              DCT-II
   ===== ============================================== =================== ===================

Rule 1 holds because the standard applies implicit selection and the
position-based types to luma only.

The secondary transform is applied when ``intra`` = 1, ``chroma`` = 0,
``SEC_EN`` is set and ``sec_h`` or ``sec_v`` is set.

3.2 Arithmetic
--------------

Let ``x[k][c]`` be the coefficients (row ``k``, column ``c``), zero outside
the coded region. ``clip(a, lo, hi)`` limits ``a`` to the range, and ``>>``
is an arithmetic shift.

Secondary transform, on the top-left 4x4 only, with the matrix ``S`` of
section 3.4. When both ``sec_h`` and ``sec_v`` are set, the horizontal pass
runs first::

   horizontal:  y[r][i] = clip((sum_k S[i][k] * x[r][k] + 64) >> 7, -32768, 32767)
   vertical:    y[i][c] = clip((sum_k S[i][k] * x[k][c] + 64) >> 7, -32768, 32767)

Column pass, for each column c < Wc and output row n < H, with the vertical
kernel ``V`` of size H::

   t[n][c] = clip((sum_{k<Hc} V[k][n] * x[k][c] + 16) >> 5, -32768, 32767)

Row pass, for each row n < H and output column m < W, with the horizontal
kernel ``U`` of size W and bit depth ``bd`` (8 or 10)::

   r[n][m] = clip((sum_{k<Wc} U[k][m] * t[n][k] + 2^(19-bd)) >> (20-bd),
                  -2^bd, 2^bd - 1)

Each product is 16 by 8 bits and each sum has at most 32 products, so a
27-bit accumulator is exact.

3.3 Kernels
-----------

Entry ``T[k][n]`` of an N-point kernel is indexed by the frequency ``k`` and
the sample ``n``. Each entry is the nearest integer of the expression below,
rounded half away from zero. The standard lists the same integers.

.. table:: Kernel entries

   ========= ====================================================================
   Kernel    T[k][n]
   ========= ====================================================================
   DCT-II    32 for k = 0, else 32 sqrt(2) cos(pi k (2n+1) / 2N)
   DST-VII   a(N) sin(pi (2k+1)(n+1) / (2N+1)), a(N) = 32 sqrt(2N / (N + 1/2))
   DCT-VIII  a(N) cos(pi (2k+1)(2n+1) / (4N+2))
   ========= ====================================================================

Every DCT-II entry with k > 0 is +-C[i] for one index i of the 65 values
C[i] = 32 sqrt(2) cos(pi i / 128), with i = (k (2n+1) 64/N) folded into 0
to 64. Every DST-VII and DCT-VIII entry of size N is +-S_N[j] for one of the
N + 1 values S_N[j] = a(N) sin(pi j / (2N+1)), j = 0 to N. These values are
typed in from the standard's matrices:

.. table:: Distinct kernel magnitudes

   ======== ===========================================================================
   Table    Values
   ======== ===========================================================================
   C[0:64]  45 45 45 45 45 45 45 45 44 44 44 44 43 43 43 42 42 41 41 40 40 39 39 38 38
            37 36 36 35 34 34 33 32 31 30 30 29 28 27 26 25 24 23 22 21 20 19 18 17 16
            15 14 13 12 11 10 9 8 7 6 4 3 2 1 0
   S_4      0 15 27 37 42
   S_8      0 8 16 23 30 35 39 42 44
   S_16     0 4 8 13 17 20 24 28 31 34 36 39 41 42 43 44 45
   S_32     0 2 4 6 9 11 13 15 17 19 21 23 25 26 28 30 31 33 34 36 37 38 39 40 41 42 43
            43 44 44 45 45 45
   ======== ===========================================================================

3.4 Secondary transform matrix
------------------------------

``S[i][k]``, output index ``i``, input index ``k``, from the standard's
secondary transform matrix:

.. table:: Secondary transform matrix

   ====== ====== ====== ======
   k = 0  k = 1  k = 2  k = 3
   ====== ====== ====== ======
   123    -32    14     8
   -35    -120   25     13
   -8     30     123    19
   -3     10     -22    126
   ====== ====== ====== ======

4 Throughput, Latency and Stall
===============================

4.1 Engines
-----------

The column engine works on one strip at a time. Its lanes form 4 columns by
R = ``LANES``/4 output rows. In each of Hc cycles it broadcasts one strip row
and R kernel entries, so a group of R output rows takes Hc cycles and a strip
takes ceil(H/R) groups. A group never spans two strips.

The row engine assigns its lanes to consecutive outputs of the TU in raster
order, so a group may span two rows. It broadcasts one intermediate of each of
the two rows and ``LANES`` kernel entries in each of Wc cycles. Rows 8 wide
use 16 lanes and rows 4 wide use 8, so a group never spans more than two rows.

4.2 Rate
--------

4K50 4:2:0 at 1.0625 GHz allows 1.708 cycles per sample. The engine cycles
per TU are listed below for ``LANES`` = 24. Both engines work at once on
successive TUs, so the larger of the two sets the rate, and every TU size stays
within 1.5 cycles per sample. At ``LANES`` = 20 the sizes 4x32, 8x32, 16x32,
32x4 and 32x32 take 1.75, which is why ``LANES`` is 24.

.. table:: Engine cycles per TU at 24 lanes

   ========= ====== ===== =================
   TU (WxH)  Column Row   Cycles per sample
   ========= ====== ===== =================
   64x64     2816   5472  1.34
   32x32     1536   1376  1.50
   16x16     192    176   0.75
   8x8       32     32    0.50
   4x4       4      8     0.50
   4x32      192    64    1.50
   32x4      32     192   1.50
   16x64     1408   688   1.38
   64x16     384    1376  1.34
   ========= ====== ===== =================

The figure ``tu64_cycles`` is at most 6,600 and ``tu4_cycles`` at most 27,
both back to back without backpressure. Every other size stays within 1.708
cycles per sample back to back, and a stream that mixes luma and chroma TUs
(such as 32x32, 16x16, 16x16 repeated) stays within 1.708 cycles per sample
over the stream.

4.3 Transpose buffer
--------------------

The transpose buffer is two banks, each of two 256-word SRAMs. A word holds
four 16-bit intermediates of one row, columns 4g to 4g+3. Even rows go to the
first SRAM of a bank and odd rows to the second, at word address
``base + (row / 2) x (Wc / 4) + g``. A TU needs (H/2) x (Wc/4) words in each
SRAM, and a 64x64 TU fills a bank.

The column engine writes TUs into the open bank one after another while they
fit, each at the next free ``base``. The open bank is handed to the row engine
when the row engine is idle at a TU boundary, or when the next TU does not fit.
The column engine then opens the other bank once the row engine has read all
of it. The column engine and the row engine never use one bank at the same
time.

4.4 Latency and admission
-------------------------

From the last coefficient beat of a 4x4 intra TU with the secondary
transform to its first residual beat, at most 32 cycles pass without
backpressure. The input stage accepts the first beat of such a TU only when
the work queued ahead of it will clear in time. It may therefore hold
``coef_ready`` low before that first beat. Other TUs are accepted whenever the
input stage has room.

4.5 Stall
---------

``stall_q`` is set in the cycle after one in which ``res_valid`` is high and
``res_ready`` is low, and is 0 in every other cycle. While it is set, every
pipeline register holds, every SRAM ``ce_in`` and ``we_in`` is low and
``coef_ready`` is low. Two kinds of register complete work that was in flight
when the stall arrived. The two-entry output buffer takes the beat that left
the pipeline in the cycle in which ``res_ready`` fell, and is controlled by
the residual handshake alone. The read-data hold register of each SRAM
captures data that returns in a stalled cycle and is selected in the cycle
after the stall.

The figure ``stall_cycles`` is the largest number of cycles from a cycle with
``res_valid`` high, ``res_ready`` low and ``coef_ready`` high, to the first
cycle with ``coef_ready`` low. It is 1.

5 Memories
==========

The four ``fakeram_256x64`` macros are single-port, one 64-bit word per
cycle, with no write mask. Their Liberty view is typical only, so sign-off
derates them by 10% and every timing or power figure that rests on them is an
estimate. The read data of each SRAM returns in the cycle after the access
and passes through a hold register, because the macro model drives its
outputs unknown after a cycle without ``ce_in``. ``ce_in`` is low whenever the
SRAM is idle or the block is stalled. Each SRAM is taken at 1.5 mW at full
access.

6 Floorplan
===========

The die is a rectangle of 1.3:1, width to height, sized for 54% starting
utilization of the scan-inserted standard cells and the four SRAMs over the
core area less the keep-out. The square at the northeast corner, one fifth of
the die width on a side, holds no cells, routing or power straps. Pins are
placed by interface: coefficients and descriptor on the west edge, residuals on
the east edge, the register port, clocks, resets and test on the south edge,
all outside the keep-out. Signals route on M1 to M7 and power on M8 and M9.
The sizes of the first synthesis and the placed design are recorded in
``runs/``.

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
* for intra luma TUs with ``SEC_EN``, a 4x4 kernel of their own for 4x4
  TUs and the 4x4 inverse secondary transform on the top-left coefficients
  of larger TUs,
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

The minimum reset lengths are listed below. Each length covers the two
synchronizer stages and the one synchronous reset edge that every control
register needs. The configuration reset must also span 4 ``core_clk``
cycles, because the core must answer a request that the reset cut short
before the reset value is sent (*avs3_itx Interface*, section 3.4).

.. table:: Minimum reset lengths

   ============== ============================================================== ==========================
   Reset          Minimum low time                                               Domain out of reset
   ============== ============================================================== ==========================
   ``core_rst_n`` 4 ``core_clk`` cycles, ``core_clk`` on                         2 cycles after release
   ``cfg_rst_n``  4 ``cfg_clk`` cycles and 4 ``core_clk`` cycles, both clocks on 2 cycles after release
   ============== ============================================================== ==========================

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
   1     ``intra`` = 1, ``chroma`` = 0, ``SEC_EN``,     4x4 intra           4x4 intra
         W = 4 and H = 4
   2     ``chroma`` = 1                                 DCT-II              DCT-II
   3     W = 64 or H = 64                               DCT-II              DCT-II
   4     ``exp`` = 1 and ``EXP_EN``                     ``exp_h``           ``exp_v``
   5     ``pbt`` = 1, ``intra`` = 0 and ``PBT_EN``      DST-VII if pos[0]   DST-VII if pos[1]
                                                        else DCT-VIII       else DCT-VIII
   6     ``intra`` = 1, ``parity`` = 1 and ``IST_EN``   DST-VII             DST-VII
   7     otherwise                                      DCT-II              DCT-II
   ===== ============================================== =================== ===================

Rule 1 applies whatever the secondary flags of the TU. Rule 2 holds because
the standard applies implicit selection and the position-based types to luma
only.

The secondary transform is applied when ``intra`` = 1, ``chroma`` = 0,
``SEC_EN`` is set, ``sec_h`` or ``sec_v`` is set and W or H is above 4.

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
kernel ``U`` of size W, bit depth ``bd`` (8 or 10) and shift ``s`` = 20 - bd,
or 22 - bd with the 4x4 intra kernel::

   r[n][m] = clip((sum_{k<Wc} U[k][m] * t[n][k] + 2^(s-1)) >> s,
                  -2^bd, 2^bd - 1)

Each product takes a 16-bit value and a kernel entry of sign and 7-bit
magnitude. A sum has at most 32 products with entries up to 45, or 4 with
the 4x4 intra kernel's entries up to 84, so a 27-bit accumulator is exact.

3.3 Kernels
-----------

Entry ``T[k][n]`` of an N-point kernel is indexed by the frequency ``k`` and
the sample ``n``. Each entry of the first three kernels is the nearest
integer of the expression below, rounded half away from zero. The standard
lists the same integers. The code is the kernel type that the design carries
with each TU.

.. table:: Kernel entries

   ========= ==== ====================================================================
   Kernel    Code T[k][n]
   ========= ==== ====================================================================
   DCT-II    0    32 for k = 0, else 32 sqrt(2) cos(pi k (2n+1) / 2N)
   DST-VII   1    a(N) sin(pi (2k+1)(n+1) / (2N+1)), a(N) = 32 sqrt(2N / (N + 1/2))
   DCT-VIII  2    a(N) cos(pi (2k+1)(2n+1) / (4N+2))
   4x4 intra 3    A[k][n] below, N = 4 only
   ========= ==== ====================================================================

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

The entries of the 4x4 intra kernel are typed in from the standard's matrix:

.. table:: 4x4 intra kernel A[k][n]

   ===== ====== ====== ====== ======
   k     n = 0  n = 1  n = 2  n = 3
   ===== ====== ====== ====== ======
   0     34     58     72     81
   1     77     69     -7     -75
   2     79     -33    -75    58
   3     55     -84    73     -28
   ===== ====== ====== ====== ======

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
per TU are listed below for ``LANES`` = 24, with the cycles per sample back
to back. Both engines work at once on successive TUs, so the larger of the
two sets the rate. A TU whose column figure is the larger takes one more
cycle (1,537 for 32x32), and 8x8, whose figures are equal, takes 33.1 on
average. Every TU size stays within 1.51 cycles per sample. At ``LANES`` = 20
the sizes 4x32, 8x32, 16x32, 32x4 and 32x32 take 1.75, which is why
``LANES`` is 24.

.. table:: Engine cycles per TU at 24 lanes

   ========= ====== ===== =================
   TU (WxH)  Column Row   Cycles per sample
   ========= ====== ===== =================
   64x64     2816   5472  1.34
   32x32     1536   1376  1.50
   16x16     192    176   0.75
   8x8       32     32    0.52
   4x4       4      8     0.50
   4x32      192    64    1.51
   32x4      32     192   1.50
   16x64     1408   688   1.38
   64x16     384    1376  1.34
   ========= ====== ===== =================

The figure ``tu64_cycles`` is at most 6,600 and ``tu4_cycles`` at most 27,
both back to back without backpressure. Every other size stays within 1.708
cycles per sample back to back. A stream of luma TUs, each followed by its two
chroma TUs of half the width and height, stays within 1.421 cycles per sample
for every luma size (32x32, 16x16, 16x16 repeated: 1.24). With 32x64 luma TUs
the column engine sets the rate: the luma TU and its chroma pair take 2,816 +
2 x 768 column cycles, and the stream takes 4,356 cycles a group of 3,072
samples (1.418 cycles per sample), because the next luma TU is written into
its bank while the row pass of the one before still reads it (section 4.3).

4.3 Transpose buffer
--------------------

The transpose buffer is two banks, each of two 256-word SRAMs. A word holds
four 16-bit intermediates of one row, columns 4g to 4g+3. Even rows go to the
first SRAM of a bank and odd rows to the second, at word address
``base + (row / 2) x (Wc / 4) + g``. A TU needs (H/2) x (Wc/4) words in each
SRAM, and a 32x64 or 64x64 TU fills a bank.

The column engine writes TUs into the open bank one after another while they
fit, each at the next free ``base``. The open bank is handed to the row engine
when the row engine is idle at a TU boundary, or when the next TU does not fit.
The column engine then opens the other bank once the row engine has read all
of it.

A TU that fills a bank may also follow a TU that fills it alone while the row
engine still reads that one. Such a TU keeps its words at the natural address
``{row / 2, g}`` rotated right by a rotation of its own, 0 in a bank that was
free, and the next TU written into the same bank under row pass takes the
rotation plus 3 (modulo 8). The column engine writes strip by strip and the
row engine reads row by row, and with this rotation the i-th word that the
column engine writes goes where the row engine reads its i-th word of the TU
before. A group of the column engine's strip g that reaches row pair p issues
only when the row engine has left row pairs 0 to 4g + p / 8 of the TU before.
A read takes an SRAM ahead of a write in the same cycle, and the column engine
repeats that step of its drain in the next cycle. Row reads come at most once
in four cycles, so a drain of three steps takes four cycles at most. The last
groups of strip 7 need the whole row pass of the TU before, so when that row
pass ends the column engine is still inside the new TU, and the bank passes to
it as the open bank. This holds as well for a TU granted in the cycle in which
the row pass ends.

A TU placed behind others in the open bank keeps that bank open until its
column pass ends, which waits for its beats. When the row engine wants the
open bank and the column engine has waited 16 cycles for beats inside such a
TU, the column engine is held, and once its issued groups are written the row
engine reads the complete TUs ahead of it out of the open bank. The column
engine resumes when the row engine has read the last of them. The
residuals of a complete TU therefore never wait for a later TU's beats. The
column engine and the row engine never use one SRAM in the same cycle.

4.4 Latency and admission
-------------------------

From the last coefficient beat of a 4x4 intra luma TU (``chroma`` = 0) with
``SEC_EN`` set, whatever its secondary flags, to its first residual beat, at
most 32 cycles pass without backpressure. A TU whose ``log2_w`` or ``log2_h``
is out of range is not held to this bound. The input stage accepts the first
beat of a bounded TU only when the work queued ahead of it will clear in
time. It may therefore hold ``coef_ready`` low before that first beat. A
waiting first beat is judged by the descriptor on the port and by the
configuration in the core in the cycle in which ``coef_ready`` is decided,
and the TU is transformed with that configuration. A configuration that
reaches the core during a stall holds ``coef_ready`` low for the first cycle
after the stall, so that the decision is taken again with it. Other TUs are
accepted whenever the input stage has room.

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

The layout follows the data flow from west to east. Coefficients enter on the
west edge and pass the input stage, the strip buffers and the column engine.
They are transposed in the SRAM cluster at the centre and leave through the
row engine and the output stage on the east edge. The register port, the
clocks, the resets and the test pins are on the south edge. Signals route on
M2 to M7 and clocks on M4 to M7. The supplies use M1 and M2 for the rails and
M8 and M9 for the straps.

6.1 Die and Core
----------------

The die is sized from the synthesized netlist for 54% starting utilization of
the core less the keep-out, at 1.3:1, width to height. Each ``DFFHQN`` flop is
counted at the area of the ``SDFH`` scan flop that replaces it after the
floorplan. With the core margin m = 1.080 um, the usable area of a die of
width W is (W - 2m)(W/1.3 - 2m) - (W/5 - m)^2. It grows with W, so the width
that gives the needed area is found by bisection, rounded to whole sites of
0.054 um, and the height is rounded to whole rows of 0.270 um. The outline was
frozen at this size with the RTL (run 003), and later netlists keep it.

The sizing of the netlist of run 007 is listed below.

.. table:: Die sizing

   ====================================== ====================================
   Item                                   Run 007
   ====================================== ====================================
   Standard cells of the netlist          51,476 cells, 7,858.9 um2
   Standard-cell area, scan flops counted 8,663.1 um2 (11,032 flops)
   SRAMs                                  4 x 16.720 x 42.000 um, 2,809.0 um2
   Area needed at 54%                     21,244.6 um2
   Core                                   3,164 sites by 485 rows,
                                          170.856 x 130.950 um
   Die                                    173.016 x 133.110 um, 23,030.2 um2,
                                          aspect 1.2998
   Core less keep-out                     21,241.8 um2
   Utilization at the floorplan           54.01%
   Standard-cell area, routed             9,153.9 um2
   ====================================== ====================================

The routed area includes the clock trees, the hold buffers and the buffers
added by timing repair. The netlist of run 017, with the 4x4 kernel, counts,
admission and bank control of sections 3 and 4, has about 8,938 um2 of cells
with the scan flops counted and starts at 55.30% in the frozen outline. The
floorplan check holds the outline to 54% with the cells of run 007 and
reports the current start beside it.

6.2 Keep-out
------------

The northeast corner of the die is reserved for the process and voltage
monitor of the SoC. The keep-out is a square one fifth of the die width on a
side (34.603 um). Its west and south edges are rounded outward onto the site
and row grids of the core, to x = 1.080 + 2,543 x 0.054 = 138.402 um and
y = 1.080 + 360 x 0.270 = 98.280 um. It measures 34.614 x 34.830 um.

The keep-out holds no cell, wire, via, pin or strap of the block. It is a
placement blockage and a routing obstruction on every routing and cut layer.
The rows that reach into it, or whose rail runs along its south edge, end at
its west edge, so that no rail, tap or filler is drawn inside it. The M9
straps that would cross it end at y = 97.280 um, 1 um below it.

6.3 SRAM Cluster
----------------

The four SRAMs stand in two columns of two. The west column is transpose
bank 0 and the east column bank 1, each with its even-row SRAM below
(section 4.3). The macro has all its signal pins on its west edge, on M4,
in R0. The west column is mirrored, so the pins of all four macros face the
15 um channel between the columns. The logic of the transpose buffer is
placed in the channel, where its wires to the pins of both banks stay short,
and each engine reaches the channel from its own side. In run 007 all 580
registers of the transpose buffer, the read-data hold registers among them,
lie in the channel.

The cluster is centred on the window 0.31 to 0.62 of the die width
(80.452 um). The west column is placed at
floor((80.452 - 7.5 - 16.720) / 0.054) x 0.054 = 56.214 um, and the east
column 16.720 + 15 um further east. The lower macros are at 0.08 of the die
height, rounded to the 2.16 um track step, and the upper ones 2.016 um above
the lower macros. Each macro has a halo of 1 um that holds no cell and no
rail. With the halos, the cluster spans 0.319 to 0.611 of the width. The rows
of the channel are 13 um long, shorter than the tap step of 25 um. A row
under 14 um that the tap step leaves without a tap gets one in its middle
(none did in run 007).

The placement of the SRAMs is listed below.

.. table:: SRAM placement

   ============================== ====== =========== ==================== =========
   Instance                       Bank   Orientation Origin (um), run 007 Pins face
   ============================== ====== =========== ==================== =========
   ``u_tbuf.g_sram[0].u_sram``    0 even MY          (56.214, 10.800)     east
   ``u_tbuf.g_sram[1].u_sram``    0 odd  MY          (56.214, 54.816)     east
   ``u_tbuf.g_sram[2].u_sram``    1 even R0          (87.934, 10.800)     west
   ``u_tbuf.g_sram[3].u_sram``    1 odd  R0          (87.934, 54.816)     west
   ============================== ====== =========== ==================== =========

6.4 Units
---------

Each unit is planned along the data flow. The input stage and the strip
buffers lie by the west pins, the secondary transform and the column engine
east of them, the transpose buffer in the SRAM cluster, the row engine east of
the cluster and the output stage by the east pins. The register block lies by
the register pins on the south edge.

The units are not fenced. The placer closes a fenced region to all other
cells, and after flat synthesis only the registers and clock gates carry their
unit's name. The plan is therefore held by the pin edges and the SRAM
cluster, and it is checked after placement by the centroid of each unit's
named instances. The centroids of run 007 against the plan are listed below,
as fractions of the die width and height.

.. table:: Unit centroids after placement

   ======================================= ========= ============ ========= =========
   Unit                                    Instances Planned x    Run 007 x Run 007 y
   ======================================= ========= ============ ========= =========
   Input stage and strip buffers           4,370     0.00 to 0.18 0.13      0.53
   Secondary transform and column engine   2,569     0.14 to 0.31 0.35      0.65
   Transpose buffer, with the SRAMs        585       0.31 to 0.62 0.46      0.29
   Row engine                              2,286     0.62 to 0.92 0.77      0.39
   Output stage                            642       0.80 to 1.00 0.88      0.36
   Register block                          656       0.28 to 0.66 0.35      0.06
   ======================================= ========= ============ ========= =========

Every centroid lies within its plan except that of the column engine, which
the pins of the west bank draw east to 0.35 of the width (run 002 found the
same).

6.5 Pins
--------

The pins are placed by group within the span that the floorplan gives each
group. Within a group the pin placer orders the pins by the place of the
logic that each one connects to, so the bits are not in index order. The LEF gives the
position of every pin. No pin is on the north edge, and none is on the east
edge above y = 97.200 um, level with the keep-out.

The pins of run 007 are listed below, from south to north on the west and
east edges and from west to east on the south edge.

.. table:: Pin placement

   ====== ===== ============================== ==================== ===========================
   Edge   Layer Pins                           Allowed span         Run 007 span (um)
   ====== ===== ============================== ==================== ===========================
   West   M4    coefficient port, 84 pins      whole edge           y = 17.484 to 36.684
   East   M4    ``res_ready``, ``res_valid``,  y = 1.080 to 97.200  y = 22.860 to 23.052
                ``res_last``
   East   M4    ``res_data``, 64 pins          y = 1.080 to 97.200  y = 24.012 to 84.588
   South  M5    register port, 73 pins         0.28 to 0.50 of W    x = 48.492 to 86.412
   South  M5    ``cfg_clk``, ``core_clk``,     0.50 to 0.56 of W    x = 86.508 to 94.572
                ``cfg_rst_n``, ``core_rst_n``
   South  M5    test, 34 pins                  0.60 to 0.85 of W    x = 103.884 to 146.988
   ====== ===== ============================== ==================== ===========================

7 Power Grid
============

7.1 Grid
--------

``VDD`` and ``VSS`` run on M1 and M2 rails along every row. The rails reach
the M9 straps through via stacks at every crossing with a strap of their own
net. M8 carries straps over the SRAMs only, because an M8 strap over the rows
would cut the stacks of the other net. The M9 straps are the block's supply
pins. The layers of the grid are listed below.

.. table:: Supply layers

   ====== ===================== ======== ============= ============================================
   Layer  Shape                 Width    Pitch per net Place
   ====== ===================== ======== ============= ============================================
   M1, M2 rail, east to west    0.018 um 0.540 um      every row edge, ending 1 um from each SRAM
                                                       and at the west edge of the keep-out
   M8     strap, east to west   0.576 um 2.304 um      over each SRAM, 16.624 um long, 18 of each
                                                       net, ``VSS`` at 0.768 um and ``VDD`` at
                                                       1.920 um above the macro's south edge
   M9     strap, south to north 1.200 um 10.800 um     16 of each net, the first ``VSS`` strap
                                                       centred 2.700 um from the core's west edge
                                                       (x = 3.780 um) and each ``VDD`` strap
                                                       5.400 um east of a ``VSS`` strap, from the
                                                       core's south edge to its north edge or to
                                                       y = 97.280 um below the keep-out
   ====== ===================== ======== ============= ============================================

The vias between the layers are listed below. The cuts of each via array
stand 0.114 um apart, because the pitch that the grid generator picks by
itself breaks the spacing rules of V6 and V8.

.. table:: Supply vias

   ============ ============================================== ============================================
   Join         Where                                          Cuts
   ============ ============================================== ============================================
   M1 to M2     along each rail                                one row at a 0.036 um pitch
   M2 to M9     every crossing of a rail and an M9 strap of    two on V2 to V4 and on V6 to V8, one on V5
                its net, 3,302 for ``VDD`` and 3,044 for
                ``VSS`` (run 007)
   M4 to M8     each M8 strap over the M4 supply pin of its    146 on V4 along the pin, one on V5 at the
                net (one pin in three)                         macro's centre, and single cuts on V6 and
                                                               V7 at a 0.128 um pitch along the strap
   M8 to M9     each crossing of an M8 strap and an M9 strap   5 by 11 on V8
                of its net, one ``VDD`` and two ``VSS`` straps
                over each SRAM
   ============ ============================================== ============================================

The V6 and V7 cuts of the SRAM joins are single vias, each with its own
landing 0.032 um wide on M7, because the width rule of M7 allows no landing
wider than 0.64 um across the layer (run 004). Only the centre stack of each
strap has a V5 cut. The M6 landings of the other stacks reach M8 alone, so
the current of each strap passes one V5 cut to the M5 strip above the pin.

7.2 Static Drop
---------------

The static drop of each rail is held to 2% of the 0.7 V supply, 14.0 mV,
counted from the M9 straps held at the supply. In the workload run of run 007
the block takes 40.2 mW at TT, 22.2 mW in the standard cells and 18.0 mW in
the SRAMs. The SRAM figures rest on the typical-only model and are estimates
(section 5).

The strap pitch follows from the share of the budget left to the rows. A
``VDD`` rail draws j = 0.96 uA per um in the mean (31.7 mA over 33,175 um of
rail). M1 and M2 together have r = 27.9 ohm per um with the kit's
resistances. With a stack every L = 10.8 um along the rail, the rail drops
j r L^2 / 8 = 0.39 mV midway between two stacks. Each stack has about 46 ohm
and carries about 10 uA, which adds 0.48 mV. The rows thus take about 0.9 mV
of the 14.0 mV on average, and the rest is left to the SRAM joins and to the
rails fed from one side only.

The drop of run 007 is listed below.

.. table:: Static drop, run 007

   ============================================ ======================= =======================
   Place                                        ``VDD``                 ``VSS``
   ============================================ ======================= =======================
   Mean over all instances                      0.81 mV                 0.86 mV
   Worst SRAM                                   11.07 mV (1.58%),       11.36 mV (1.62%),
                                                ``g_sram[0]`` and [1]   ``g_sram[2]`` and [3]
   Worst standard cell, below the keep-out      11.12 mV (1.59%)        9.17 mV (1.31%)
   Worst standard cell elsewhere                5.94 mV, west edge      6.82 mV, at x = 86 um,
                                                at y = 34 um            y = 97 um
   ============================================ ======================= =======================

The drop at the SRAMs is set by the current of each strap, about 0.36 mA,
which passes its single V5 cut (about 4.2 mV at 11.8 ohm) and spreads from
the macro's centre along the M5 strip and the M4 pin. Below the
keep-out, the seven straps that end at y = 97.280 um leave the three rails at
y = 97.47, 97.74 and 98.01 um without a stack east of x = 128 um (``VDD``) or
133 um (``VSS``), so those rails are fed from the west only. The worst
``VDD`` drop of the block, 11.12 mV at ``u_row_eng.grp_acc[222]``, lies on one
of them. The worst rail, ``VSS``, takes 1.62% of the budget of 2%, which
leaves 0.38% (2.64 mV) to the grid of the level above.

8 Clocks and Resets
===================

8.1 Clock Trees
---------------

Each clock has a tree of its own from its port, built with ``BUFx12``,
``BUFx8`` and ``BUFx4`` buffers, a ``BUFx12`` at the root and a skew bound of
40 ps. The skew of ``core_clk`` over the register and SRAM clock pins is held
to 80 ps at each corner. The trees of run 007 are listed below.

.. table:: Clock trees

   ============================== ================================ ==========================
   Item, run 007                  ``core_clk``                     ``cfg_clk``
   ============================== ================================ ==========================
   Root buffer                    ``BUFx12`` at (84.1, 21.6) um    ``BUFx12`` at (67.3, 1.4) um
   Buffers                        1,107 (441 ``BUFx12``, 214       11
                                  ``BUFx8``, 452 ``BUFx4``)
   Clock gates                    376                              1
   Register clock pins            10,780                           256
   Buffers from port to register  4 to 6 (5 for 10,745 pins)       1 to 2
   Skew, registers and SRAMs      38.4 ps at SS, 22.8 ps at FF     --
   ============================== ================================ ==========================

The arrival of each clock at its register pins is listed below, midway
between the early and the late arrival, with the derates of section 9.1.

.. table:: Clock arrival at the registers, run 007

   ============ ====== ========= ========= =========
   Clock        Corner Earliest  Mean      Latest
   ============ ====== ========= ========= =========
   ``core_clk`` SS     225.6 ps  237.5 ps  251.7 ps
   ``core_clk`` TT     166.5 ps  175.5 ps  187.1 ps
   ``core_clk`` FF     132.4 ps  140.1 ps  150.3 ps
   ``cfg_clk``  SS     83.0 ps   90.3 ps   91.9 ps
   ``cfg_clk``  TT     60.1 ps   66.1 ps   68.1 ps
   ``cfg_clk``  FF     47.2 ps   52.4 ps   54.7 ps
   ============ ====== ========= ========= =========

8.2 SRAM Clocks
---------------

The tree builder would put the macros on a tree of their own, clocked well
ahead of the registers. The SRAM clock pins are therefore taken off before
the tree is built. Each SRAM then gets a ``BUFx4`` of its own in the channel,
2 um from its clock pin, fed from the net above the register leaf nearest to
the pin. The SRAM pin sits five buffers below the port like most register
pins, and no long wire is added to a leaf. Hanging the SRAM pins on register
leaves directly put 26 register clock pins over the slew limit of 60 ps
(run 002).

The SRAM clock buffers of run 007 and the arrival at the SRAM clock pins are
listed below, midway between the early and the late arrival as in
section 8.1.

.. table:: SRAM clocks, run 007

   ========================= =============== =========== ===========
   SRAM                      Buffer (um)     Arrival, SS Arrival, FF
   ========================= =============== =========== ===========
   ``u_tbuf.g_sram[0]``      (75.0, 52.7)    265.0 ps    153.5 ps
   ``u_tbuf.g_sram[1]``      (74.9, 96.7)    269.1 ps    157.5 ps
   ``u_tbuf.g_sram[2]``      (86.0, 52.4)    265.0 ps    153.6 ps
   ``u_tbuf.g_sram[3]``      (86.0, 96.4)    268.6 ps    157.0 ps
   ========================= =============== =========== ===========

The SRAMs are clocked 27.5 to 31.6 ps after the mean register arrival at SS
and 13.4 to 17.4 ps after it at FF. The delay adds to the time of the address
and write data into the SRAM, and takes as much from the read into the hold
registers. The late clock also costs hold at the SRAM inputs, where the
block has its worst hold slack (section 9.3).

8.3 Clock Gates
---------------

Synthesis turns register enables into 300 ``ICGx1`` clock gates and keeps the
77 gates of the RTL, 377 in all, of which one is on ``cfg_clk``. The gates
that synthesis adds have their test enable tied low, and the scan step joins
the test enable of every gate to ``scan_en``. In ``shift`` mode every gate is
therefore open.

8.4 Stall Copies
----------------

``stall_q`` is held in five copies of one register, so that no single
register drives every pipeline and SRAM enable of section 4.5. Each copy
samples ``res_ready`` through one gate and is held, like the port registers,
to the port-register skew limit of sign-off (5% of the period). The copies
are not fenced. Their regions and their places in run 007 are listed below.

.. table:: Stall copies

   ===================== ================================================== =================
   Copy                  Region                                             Run 007 (um)
   ===================== ================================================== =================
   ``u_stall_in``        input stage                                        (48.2, 19.7)
   ``u_stall_col``       secondary transform, strip buffers, column engine  (53.7, 35.9)
   ``u_stall_mem``       transpose buffer and SRAM enables                  (79.9, 35.9)
   ``u_stall_row``       row engine                                         (106.5, 35.9)
   ``u_stall_out``       output stage and the stall counter                 (51.1, 12.7)
   ===================== ================================================== =================

Each copy drives its region through a buffer tree. In run 007 the widest
tree, behind ``u_stall_mem``, has 129 loads, and the copies leave at least
234.3 ps of setup slack at SS and 30.2 ps of hold slack at FF
(*Run 007: Timing of the Stall, Broadcast and SRAM Read Paths*, section 2).

8.5 Reset Synchronizers
-----------------------

Each reset passes a two-stage synchronizer of ``DFFASRHQNx1`` flops in its own
domain (``u_core_rst_sync``, ``u_cfg_rst_sync``). The flops keep their
asynchronous clear, so the reset is asserted at once and released on the
second clock edge. While ``scan_mode`` is 1, a bypass passes the reset pin
instead of the synchronized reset, so that the tester controls the resets.
The bypass is built from kit cells (``INVx1`` and ``AO22``), because a mapped
multiplexer may add a consensus term that joins the raw reset to the output
with ``scan_mode`` held at 0. The four synchronizer flops are the only flops
outside the scan chains. They lie by the reset pins on the south edge, in
run 007 at (90.3, 9.5) and (85.4, 18.9) um for the core and at (92.7, 9.2)
and (92.8, 8.9) um for the configuration domain.

9 Timing Budgets
================

9.1 Ports
---------

Every port budget counts from the mean clock arrival at the block's registers
(section 8.1). The constraints refer each budget to the register whose
arrival lies nearest that mean at every corner. A top that clocks its own
port registers at that arrival thus sees the budgets as given. The inputs are
driven by ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. The setup
uncertainty is 30 ps and the hold uncertainty 10 ps. Cells and wires are
derated by 5% each way, and the SRAMs by 10%.

The share of each interface in ``func`` mode is listed below. The outside
share is the specification's limit. The block's share is the period less the
outside share and the setup uncertainty. The minimum outside delay is 0 on
every port.

.. table:: Port budgets in ``func`` mode

   ================================== ============ ======== ======== ============ ============
   Ports                              Clock        Outside  Block    Setup slack, Hold slack,
                                                                     SS, run 007  FF, run 007
   ================================== ============ ======== ======== ============ ============
   ``coef_valid``, ``coef_data``,     ``core_clk`` 425 ps   486 ps   100.7 ps     17.8 ps
   ``coef_last``, ``coef_desc``
   ``res_ready``                      ``core_clk`` 425 ps   486 ps   56.4 ps      21.0 ps
   ``coef_ready``                     ``core_clk`` 375 ps   536 ps   209.5 ps     80.0 ps
   ``res_valid``, ``res_data``,       ``core_clk`` 375 ps   536 ps   223.3 ps     45.2 ps
   ``res_last``
   ``reg_req``, ``reg_we``,           ``cfg_clk``  1,800 ps 2,170 ps 1,626.8 ps   8.1 ps
   ``reg_addr``, ``reg_wdata``
   ``reg_ack``, ``reg_rdata``         ``cfg_clk``  1,800 ps 2,170 ps 1,926.8 ps   48.2 ps
   ``scan_in`` of chains 0 to 14      ``core_clk`` 425 ps   486 ps   291.3 ps     11.2 ps
   ``scan_out`` of chains 0 to 14     ``core_clk`` 375 ps   536 ps   194.2 ps     65.7 ps
   ``scan_in[15]``                    ``cfg_clk``  1,800 ps 2,170 ps 2,057.4 ps   14.7 ps
   ``scan_out[15]``                   ``cfg_clk``  1,800 ps 2,170 ps 1,987.3 ps   69.2 ps
   ================================== ============ ======== ======== ============ ============

The worst hold of the block in run 007, 7.1 ps at FF in both modes, lies
inside it (section 9.3). At the ports the worst is 8.1 ps, from
``reg_wdata[1]`` into ``u_regs.ctrl_q[1]``. In ``shift`` mode the
scan ports take 2,000 ps each way at the 5 ns period, and every other port
keeps its ``func`` budget.

9.2 Crossings
-------------

The two clocks are asynchronous. Every path between them is a synchronized
level or data held stable under a handshake (*avs3_itx Interface*,
section 3.4). Each is bounded to one ``core_clk`` period of 941 ps, counted
without clock latency. The bound lies far inside the latency of the two-stage
synchronizers, and hold is not checked. The reset pins are bounded to one period of their own
domain. In ``shift`` mode every such bound is 5,000 ps.

The crossings and their bounds in ``func`` mode are listed below. Sign-off
found the 208 crossings of run 007, and every one is listed with its scheme
in the sign-off configuration.

.. table:: Crossings

   ================================================= ============== ===== ======== ================
   Crossing                                          Direction      Paths Bound    Slack, SS,
                                                                                   run 007
   ================================================= ============== ===== ======== ================
   Request, acknowledge and state levels into        both           7     941 ps   788.6 ps
   two-stage synchronizers
   ``CTRL``, held from request to acknowledge        cfg to core    5     941 ps   734.8 ps
   Counter copies, held while the snapshot           core to cfg    192   941 ps   799.8 ps
   acknowledge is high
   ``core_rst_n`` into its synchronizer              pin to core    2     941 ps   930.9 ps
   ``cfg_rst_n`` into its synchronizer               pin to cfg     2     4,000 ps 3,994.3 ps
   ================================================= ============== ===== ======== ================

9.3 Critical Paths
------------------

Three classes of path set the period: the stall reaching every enable in one
cycle (section 4.5), the broadcast of coefficients and kernel entries to the
lanes of each engine (section 4.1), and the SRAM read into the multiplexers of
the transpose banks (section 5). The address, write data and enables into the
SRAMs are judged with them, because the late SRAM clock of section 8.2 cuts
into their hold. The worst path of each class in run 007 is listed below,
setup at SS and hold at FF. The path is the data arrival less the clock
arrival at the launching register or SRAM, and its share is taken of the
941 ps period. The slacks are the sign-off's, except where its worst path to
the endpoint starts elsewhere. Figures through an SRAM rest on its
typical-only model and are estimates.

.. table:: Worst paths of the critical classes, run 007

   =========== ========= ================================================== ======== ====== =============
   Class       Check     Worst path                                         Path     Share  Slack
   =========== ========= ================================================== ======== ====== =============
   Stall       setup, SS ``u_stall_in`` to ``coef_ready``                   270.7 ps 28.8%  234.3 ps [1]_
   Stall       hold, FF  ``u_stall_mem`` to ``we_in`` of SRAM 1             116.2 ps 12.3%  30.2 ps
   Broadcasts  setup, SS ``u_row_eng.dl_lw_q[7]`` to                        851.6 ps 90.5%  29.0 ps
                         ``u_row_eng.l_mag_q[123]``
   Broadcasts  hold, FF  ``u_col_eng.iss_lh_q[1]`` to                       40.9 ps  4.3%   24.8 ps
                         ``u_col_eng.a_lh_q[1]``
   SRAM read   setup, SS ``rd_out[51]`` of SRAM 0 to ``u_tbuf.rd_word[51]`` 325.5 ps 34.6%  510.8 ps
   SRAM read   hold, FF  ``rd_out[14]`` of SRAM 2 to ``u_tbuf.rd_word[14]`` 211.2 ps 22.4%  194.3 ps [1]_
   SRAM inputs setup, SS ``u_col_eng.drain_step_q[1]`` to ``ce_in`` of      827.1 ps 87.9%  32.6 ps
                         SRAM 2
   SRAM inputs hold, FF  ``u_col_eng.wb_q[23]`` to ``wd_in[23]`` of SRAM 2  98.4 ps  10.5%  7.1 ps
   =========== ========= ================================================== ======== ====== =============

.. [1] The router's timer on the sign-off's layout and parasitics, because the
   sign-off's worst path to this endpoint starts at another register.

The paths and shares are read with the router's timer. The stall path ends at
a port, where the output delay of 375 ps stands in place of the setup time.
Of the SRAM read path, 239.8 ps is the SRAM's clock-to-output. The broadcasts
and the SRAM enables take the most of the period, and no setup slack is
below 3% of the period (28.2 ps) by the sign-off. At hold the share is no
measure of the margin, which is set by the lag of the capture clock. The write
data of SRAM 2 leave the least hold of the block, because the SRAM clock
arrives 34.2 ps after that of ``wb_q[23]``. The clocks, pessimism removal and
library times of each path are given in *Run 007: Timing of the Stall,
Broadcast and SRAM Read Paths*, section 5.

10 Scan
=======

The 11,032 flops outside the reset synchronizers are ``SDFH`` scan flops,
swapped in after the floorplan. Chains 0 to 14 hold the 10,778 ``core_clk``
flops, cut into chains of equal length, and chain 15 the 254 ``cfg_clk``
flops. No chain mixes the two clocks. No chain ends on a flop that captures a
crossing, because its output is not settled at capture. The scan enable
reaches every scan flop and every clock gate through a tree of ``BUFx4``
buffers with at most 24 loads each, because it is a constant in both modes and
no timing repair buffers it. Each ``scan_out`` leaves through a buffer.

The chains are stitched twice. After global placement they are stitched by
place, along horizontal bands 5.4 um high, so that placement sees short scan
nets. Once the clock tree is built they are stitched again in the order of
its leaves: the flops of one leaf buffer by place, then the other leaves of
the same branch, then the next branch. A link between flops of different
branches takes the skew between the branches on its hold check, and the
first order left 6,403 of the 11,032 links so and cost 5,310 hold buffers
(run 005). In the final order of run 007, 10,076 links lie under one leaf
buffer, 531 under one branch and 409 across branches. The description of the
final order is handed over with the netlist.

The chains of run 007 are listed below.

.. table:: Scan chains

   ========= ============ ===== ========
   Chain     Clock        Flops Inverts
   ========= ============ ===== ========
   0         ``core_clk`` 718   no
   1         ``core_clk`` 719   yes
   2         ``core_clk`` 718   no
   3         ``core_clk`` 719   yes
   4         ``core_clk`` 718   no
   5         ``core_clk`` 719   yes
   6         ``core_clk`` 718   no
   7         ``core_clk`` 719   yes
   8         ``core_clk`` 718   no
   9         ``core_clk`` 719   yes
   10        ``core_clk`` 718   no
   11        ``core_clk`` 719   yes
   12        ``core_clk`` 718   no
   13        ``core_clk`` 719   yes
   14        ``core_clk`` 719   yes
   15        ``cfg_clk``  254   no
   ========= ============ ===== ========

The scan flop has only an inverted output, so each flop inverts the shifted
data, and a chain of odd length returns the pattern inverted. The chains
shift in ``shift`` mode (``scan_en`` = 1, ``scan_mode`` = 1, both clocks at
5 ns). The library's SI hold check has no scan-enable condition, so hold on
every link is timed in both modes, at the SS and FF corners, and repaired
with the rest of the design to a margin of 12 ps. In run 007 the worst hold on
a link is 9.3 ps at FF, inside the strip buffers, and the worst from a scan
input is 11.2 ps at FF, into the first flop of chain 12.

11 The 1.125 GHz Grade
======================

The block has a second speed grade, ``avs3_itx_1125`` (release 1.2), for an
SoC whose core clock runs at 1.125 GHz. It is release 1.1's RTL and function
built anew for a core clock of 888 ps; the configuration clock, scan, ports
and budgets in time, the outline, keep-out, pins and supply straps are those
of sections 2, 6, 7 and 9, so that either grade fits the same slot.

11.1 Targets
------------

.. table:: Targets of the grade and its results, run 010

   ================================== ========================== ===========================
   Target                             Grade                      Result
   ================================== ========================== ===========================
   ``core_clk``, setup at SS, 5% OCV  888 ps, slack >= 0         +19.3 ps
   Hold, FF and SS, both modes        >= 6 ps                    +8.8 ps FF, +24.3 ps SS
   ``core_clk`` skew                  80 ps                      54.9 ps SS, 32.7 ps FF
   Mean arrival against release 1.1   within 10 ps, SS and FF    ``core_clk`` +6.9 / +2.1 ps,
                                                                 ``cfg_clk`` +0.1 / -0.2 ps
   Static IR drop, worse rail         <= 1.62%                   1.38% (estimate)
   Power at 888 ps                    <= 46 mW                   42.60 mW (estimate)
   SLVT share                         32%                        9.47% (final layout)
   Bench figures                      release 1.1's              5,472 / 14 / 27 / 1 cycles
   Outline, pins, pin order           release 1.1's              equal (frozen check)
   ================================== ========================== ===========================

11.2 Implementation
-------------------

``make GRADE=1125`` builds the grade in ``build/avs3_itx_1125`` with
``CORE_PERIOD_PS`` at 888, which the functional constraints read for the
clock and for the one-period bounds of the crossings and of ``core_rst_n``
(section 9.2). Its stages differ from the release's in four settings
(``flow/grade_1125.tcl``): the pins are copied from release 1.1's final
layout, each SRAM join gets a V5 cut every 0.512 um besides pdngen's middle
one, rows 356 to 358 below the keep-out take no cells east of x = 133.38 um
(their top rails reach no M9 strap there), and the clock tree's sink
clusters span at most 30 um, which keeps the tree at release 1.1's depth
and arrival. Synthesis at 888 ps chooses the SLVT cells itself.

The classes of section 9.3 at 888 ps, with sign-off's layout and parasitics
in the router's timer: broadcasts +22.6 ps setup and +14.7 ps hold, SRAM
inputs +35.4 ps setup and +12.2 ps hold, stall +217.4 ps setup and +26.2 ps
hold, SRAM read +424.5 ps setup. ``res_ready`` to the registers keeps
+45.7 ps. *Run 010: the 1.125 GHz grade* gives every class at both periods.

12 The Compact Derivative
=========================

The compact derivative, level ``avs3_itx_compact`` (release 1.3), is release
1.1's design laid out again for a cost-down SoC whose slot is 15.5% smaller.
RTL, function, clocks, modes, port budgets, test structure and bench figures
are release 1.1's, at the mission's 941 ps. The derivative has its own
locked limits, whose outline goal is the compact slot, and it carries spare
cells so that a later fix to this base can be made in metal only. Release
1.1's outline stays frozen.

12.1 Targets
------------

The table gives the derivative's targets. All others are release 1.1's.

.. table:: Targets of the compact derivative

   ================================== ======================================
   Target                             Derivative
   ================================== ======================================
   Outline                            159.084 x 122.310 um (2,906 sites by
                                      445 rows inside a 1.080 um margin),
                                      1.3007:1, 19,450 to 19,465 um2
   Keep-out, northeast                34.614 x 34.830 um from (124.470,
                                      87.480), release 1.1's size; it holds
                                      the square of one fifth of the width
   Ports, edges, order along each     release 1.1's; positions the
   edge                               derivative's own
   Power on the bench workload        <= 42 mW (release 1.1's 40.16 mW
                                      plus 5%)
   Hold, FF and SS, both modes        >= 6 ps
   Spare cells                        about 1% of the cells (section 12.3)
   ================================== ======================================

12.2 Floorplan
--------------

Release 1.1's netlist (8,669 um2 of cells with the scan flops counted and
2,809 um2 of SRAM) fills 64.8% of the core less the keep-out (17,722.6 um2),
against 54.0% in release 1.1. The SRAMs and the keep-out keep their size, so
the free area for cells falls by 19.6% and the mean density over it rises
from about 51% to 64% at the end of layout. The netlist of run 017, with the
4x4 kernel, counts, admission and bank control of sections 3 and 4, has about
8,962 um2 of cells and fills 66.42%.

The SRAM cluster keeps release 1.1's arrangement (two banks of two macros,
15 um channel, pins facing the channel, 10.8 to 96.8 um in height). It
stands where the free area west of its halo takes the share of the free
area west and east of it, less the keep-out, that release 1.1's final
layout holds in cells west of its cluster (3,637 of 7,189 um2, a share of
0.506). The west bank's edge is then at x = 51.192 um, about 1.4 um east of
the release's width fraction. The units keep their release order from west
to east: input stage and strip buffers, secondary transform and column
engine west of the cluster, transpose logic in the channel, registers and
crossings below the cluster, row engine east of it and the output stage at
the east edge below the keep-out.

Pins keep release 1.1's ports, edges and order, taken from release 1.1's
abstract. West and south positions scale with the die, and the east
positions map release 1.1's edge below its keep-out (1.08 to 97.20 um) onto
the derivative's (1.08 to 86.40 um). Each pin then takes the next track
at least 0.096 um from its neighbour. No pin lies in the keep-out or within
the core margin of it.

The power grid is release 1.1's (M9 straps at a pitch of 10.8 um from 2.7 um
east of the core's west edge, M8 over the SRAMs), with the grade's two
changes below the straps: a V5 cut every 0.512 um on each SRAM join, and no
cells in the rows below the keep-out whose top rails reach no M9 strap (east
of x = 127.98 um from y = 86.40 um).

12.3 Spare Cells
----------------

The spare cells serve later metal-only fixes. They stand in clusters on a
grid of 8 by 6 fields over the core (19.6 x 20.0 um each), one cluster at
each field's centre. A field whose centre lies on the keep-out has none. One
whose centre lies on an SRAM or its halo moves its cluster straight below
or above the cluster within the field, or has none, and a cluster that would
reach a halo from beside it moves 1 um clear of it. There are 41 clusters,
at least one in every unit's region and five in the channel. The clusters
are set down after global placement and before the cells are legalized, and
are not moved afterwards.

.. table:: Cells of one spare cluster

   ======================= ====== =============================================
   Cell                    Count  Connection
   ======================= ====== =============================================
   ``INVx2``               2      inputs on the cluster's tie net, output open
   ``BUFx2``               2      as above
   ``NAND2x1``             2      as above
   ``NOR2x1``              2      as above
   ``AND2x2``              1      as above
   ``OR2x2``               1      as above
   ``AOI21x1``             1      as above
   ``OAI21x1``             1      as above
   ``XOR2x1``              1      as above
   ``SDFHx1``              1      D on the tie net, clock from the nearest
                                  stall-held ``core_clk`` gate, in a scan chain
   ``TIELOx1``             1      drives the tie net
   ======================= ====== =============================================

All are LVT. The gates, the tie cell and the tie net are marked don't-touch.
The spare flop is an ordinary sink of a ``core_clk`` leaf behind one of the
seven gates that the stall alone holds (``u_in``, ``u_strip_buf``,
``u_sec``, ``u_col_eng``, ``u_tbuf``, ``u_row_eng``, ``u_out``), chosen as
the gate whose registers' centroid lies nearest after global placement, so
that a fix can use it as a pipeline register under the stall. It is
stitched into its region's chain and carries no don't-touch, because the
clock tree builder stops at a don't-touch sink. Every flop but the four
reset synchronizer flops stays in a chain, and every register is clocked
and constrained.

Cells are named ``spare_c<column>r<row>_<kind>_<index>`` after the field
(columns 0 to 7 from west to east, rows 0 to 5 from south to north), with
``_tie`` for the tie cell, ``_tie_lo`` for its net and ``_flop`` for the
spare flop. The 41 clusters hold 615 cells (65.8 um2), 1.1% of the cells of
the final layout. ``compact/spares.tsv`` lists every spare of the base
layout with its place, region and connections, and ``make COMPACT=1
check-spares`` fails when a spare is missing, moved, resized or connected
otherwise, unless ``compact/spares_used.tsv`` names it as used by a fix.

13 Release 1.4: the Fix of the Compact Derivative
=================================================

Release 1.4, level ``avs3_itx_compact_eco``, is the compact derivative with a
fix of what the firmware reads, laid out in release 1.3's slot with release
1.3's ports, pins, pin order, outline, keep-out, settings and spare cells.

13.1 Function
-------------

Two changes, both in what the firmware reads (interface document, section
3.6); nothing else of the function, ports, clocks, constraints or bench
figures changes.

1. A TU counts a parity mismatch only when neither it nor the TU before it
   counted a length error (``coef_last`` off its counted last beat, or
   ``log2_w`` or ``log2_h`` outside 2 to 6). One bit of state in the input
   stage, ``after_len_err_q``, holds whether the last TU to end counted a
   length error. It is loaded as a TU's last beat is taken, on the input
   stage's stall-held gated clock, so it holds under stall, and a core reset
   clears it. The length event is the raw one of the input stage, not the
   length count's increment, which carries the saturation term. Kernel
   selection keeps the descriptor's parity, and both counts still saturate
   at 0xFFFF.
2. ``ID`` reads 0x49545832.

The RTL change is a patch (``compact_eco/rtl.patch``) that make applies to
a copy of the sources after release 1.1's patches; ``rtl/`` and the earlier
patches stay as they are.

13.2 Targets
------------

Everything of the compact derivative's locked limits holds, with its die
area goal, and the project's margins: setup at 941 ps at SS, hold of at
least 6 ps at FF and SS in both modes, power of at most 42 mW, and release
1.1's bench figures. Sign-off's frozen check holds release 1.3's final
layout's ports, pins, pin order and outline.

13.3 Implementation
-------------------

The patched RTL is synthesized at 941 ps with release 1.1's script, and
``make FIX=1`` lays the netlist out with the derivative's stages and
settings (``flow/compact.tcl``), pins and spare clusters. The spare check
holds the layout's spares to release 1.3's inventory (section 12.3).

14 Release 1.5: Power Recovery
==============================

Release 1.5, level ``avs3_itx_lp``, is a new implementation of release
1.1's function for release 1.1's slot at 941 ps, with its power recovered.
Ports, registers, cycle behaviour, constraints, clocks, modes, bench and
bench figures are release 1.1's, and its abstract equals release 1.1's
below the title line, so the SoC can take either level in one slot. The
goal is at most 38.0 mW in sustained operation, which is sign-off's power
over a steady-state window of the workload run: from the start of the
second TU's row pass (7,877 ns) to the end of the fifth TU (28,483 ns).

14.1 Where the Power Goes
-------------------------

Over the window release 1.1 draws 41.17 mW at the typical corner: clock
network 3.58, registers 8.65, combinational logic 10.97 and SRAMs
17.97 mW. The SRAM figure rests on the typical-only model plus the limits'
1.5 mW a macro, so it is an estimate, and its clocks, enables and access
pattern stay exactly as release 1.1's. The row engine with its kernel
generator draws 13.3 mW and issues in every window cycle. Of the 3,820
flops clocked in every unstalled cycle, the column engine's broadcast and
product registers are the only group that holds for long: the engine waits
for a bank in 48.5% of the window's cycles.

14.2 Clock Gates
----------------

Two gates are added in the column engine, each through the clock gate
wrapper with ``scan_en`` as its test enable, cascaded below the engine's
stall-held gate ``u_cg``, so that the stall flops gain no load or logic.

.. list-table:: Clock gates of release 1.5
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Window share
   * - ``u_col_eng.u_cg_bc``
     - broadcast: ``a_x_q``, ``a_sign_q``, ``a_mag_q`` and the issue fields behind them
     - 133
     - ``iss_valid_q``, ``bc_written_q``, reset
     - 51.45%
   * - ``u_col_eng.u_cg_pr``
     - product: ``p_prod_q``, ``p_sign_q`` and the fields behind them
     - 561
     - ``pr_en_q``, reset
     - 51.45%

``bc_written_q`` registers the strip buffer's ``rd_written``, which is high
when the row that the issue register reads (``rd_buf``, ``rd_row``) takes a
write: rows 4 to 31 from a beat of that row, rows 0 to 3 from any column
write of that buffer. ``pr_en_q`` registers the broadcast enable, so the
product registers open one cycle behind. Both registers are clocked by the
stall-held gate and load 1 in reset. With the gates, every register holds
exactly the value that it holds in release 1.1: the broadcast registers
change only after an issue or after a write of the row they read, and the
product registers only a cycle after the broadcast registers. The valid
bits ``a_valid_q`` and ``p_valid_q`` stay on the stall-held gate. No
register is removed or retimed, and no other group gains a gate: the
transpose buffer's read-hold registers load only in stalled cycles and the
register block's counters count through stalls, so neither could sit below
a stall-held gate. The change is ``lp/rtl.patch``, applied after release
1.1's patch to a copy of the sources.

14.3 Layout for Power
---------------------

The clock tree is built anew. Its leaves aim at a 55 ps slew instead of
the libraries' 36.5 ps, within sign-off's limit of 60 ps at typical, and
BUFx12 stands only at the root, so that the tree holds 936 buffers against
release 1.1's 1,118. The mean clock arrivals move (section 14.4) and are
published in the integration document. Synthesis is release 1.1's script
at 941 ps; placement and every repair give slack beyond their targets to
power and area, price the power of random inputs, and line registers up by
the gate that clocks them (``lp/settings.tcl``, ``tools/hooks/power.tcl``).
The SLVT share stays within 32%.

14.4 Targets and Results
------------------------

The level holds every limit of release 1.1 and the project's margins:
setup at 941 ps at SS with 5% OCV, hold of at least 6 ps at FF and SS in
both modes, skew within 80 ps, static drop of at most 1.62% on the worse
rail, SLVT at most 32% and release 1.1's bench figures. The results below
are those of run 013, the level's record sign-off; power figures rest on
the typical-only SRAM model and are estimates.

.. table:: Release 1.5 against release 1.1 (window power, sign-off)

   ===============================  ===================  ===================
   Figure                           Release 1.1          Release 1.5
   ===============================  ===================  ===================
   Power over the window            41.17 mW             40.21 mW
   Clock network                    3.58 mW              3.09 mW
   Registers                        8.65 mW              8.30 mW
   Combinational                    10.97 mW             10.85 mW
   SRAM                             17.97 mW             17.97 mW
   Clock buffers                    1,118                936
   Mean arrival core_clk, SS / FF   237.5 ps / 140.1 ps  259.2 ps / 147.3 ps
   Skew core_clk, SS                38.3 ps              54.1 ps
   ===============================  ===================  ===================

The goal of 38.0 mW is not met: the level recovers 0.96 mW of the 3.17 mW
that it asks for, and stands open on it (runs/013).

15 Release 1.6: Derivative with 128x64 Banks
============================================

Release 1.6, level ``avs3_itx_sram8``, is release 1.1's function at 941 ps
in release 1.1's slot, built with the kit's second memory set, which has no
256x64 macro. Ports, programmer-visible registers, cycle behaviour,
constraints, clocks, modes, bench and bench figures are release 1.1's, and
so are the outline, keep-out, pins, pin order and M8/M9 straps; its
abstract equals release 1.1's below the title line, so the SoC can take
either level in the same slot. ``make SRAM8=1`` builds it in
``build/avs3_itx_sram8``.

15.1 Memories
-------------

Each 256-word, 64-bit transpose SRAM is two ``fakeram7_128x64`` macros
split by depth, eight macros in all. The macro is 16.72 x 21.6 um in its
LEF (361.2 um2), single port, with its 138 signal pins and its M4 supply
pins on one 21.6 um edge. Its Liberty is typical only, with the 256x64's
timing (read data 218 ps after the clock, 50 ps setup, 25 fF on the clock
pin) and one energy for every clock edge; each macro is taken at 1.5 mW at
full access, the specification's figure for an SRAM. SRAM timing, power
and drop figures are estimates. The depth split keeps the 64-bit word and
enables one bank an access, so the bank that is not addressed does no
access; a width split would enable and clock both macros on every access.

15.2 Wrapper and Transpose Buffer
---------------------------------

``itx_sram`` keeps its 256x64 interface, with ``scan_en`` as a test enable
besides. Address bit 7 picks the bank. Each bank's ``ce_in`` is the
wrapper's with its bank's address bit, and ``we_in``, the low seven address
bits and the write data go to both banks. A bank select register, loaded
from address bit 7 in every cycle in which ``ce_in`` is high, picks the
read data of the bank read last; ``ce_in`` is low under stall, so the
select holds with the data it picks.

Each bank's clock passes a gate of its own, the clock gate wrapper with its
drive strength parameter at 4 (an ICGx4), enabled by the bank's ``ce_in``,
with ``scan_en`` as its test enable. The gate drives the macro's clock pin
alone. Its enable is the bank's ``ce_in`` inside the wrapper, ahead of any
hold delay that the macro's own ``ce_in`` pin takes in layout.

A bank is clocked only when it is accessed, so its read data hold until its
next access, stall or no stall. The transpose buffer's read-data hold
registers (256 flops), their select and the read-back flag are removed; no
other register of ``itx_tbuf`` changes. The change is ``sram8/rtl.patch``,
applied after release 1.1's patch to a copy of the sources.

15.3 Floorplan and Grid
-----------------------

The cluster stands between the engines, as in release 1.1: transpose bank
0 (SRAMs 0 and 1) in the west column and bank 1 (SRAMs 2 and 3) in the
east, pins facing the channel. Each column holds four macros stacked
2.016 um apart, and the two banks of one SRAM are mirrored about their
common edge, so that their read pins meet. The channel is 20 um wide, set
at global route (run 014, section 3), and the cluster is centred at 0.4445
of the die width, so that the channel's rails reach two straps of each
net; with 1 um halos the cluster spans 0.2842 to 0.6046 of the width, and
the unit regions beside it follow. The floorplan starts at 53.8%
utilization. The M8 and M9 straps are release 1.1's; each macro's M4
supply pins are joined from M8 with a V5 cut every 0.512 um, and the rows
below the keep-out east of x 133.38 um take no cells.

15.4 Clocks
-----------

Each bank gate stands in the channel beside its macro's clock pin, and its
clock comes from the net above a core_clk leaf buffer within 100 um of the
pin, the one whose arrival plus the gate's delay comes nearest the
registers' mean. The SRAM clock pins count in the skew check and are the
latest sinks; their arrivals are published in the integration document.
The hold that the macro's inputs need is met at the macro pins, not by
clocking the gates earlier, since the enable's setup at the gate bounds how
early a gate can be clocked.

15.5 Targets and Results
------------------------

The level holds its locked limits and the project's margins: setup at
941 ps at SS with 5% OCV, hold of at least 6 ps at FF and SS in both modes,
skew within 80 ps with the SRAM clock pins counted, static drop of at most
1.62% on the worse rail, SLVT at most 32%, release 1.1's bench figures and
power of at most 46 mW on the bench workload, the slot's budget since
release 1.2. The results are those of run 014, the level's record
sign-off; power and drop are estimates.

.. table:: Release 1.6 against release 1.1 (sign-off, typical power)

   ===============================  ===================  ===================
   Figure                           Release 1.1          Release 1.6
   ===============================  ===================  ===================
   SRAM macros                      4 x 256x64           8 x 128x64
   Cells after synthesis            51,406               50,684
   Setup slack, SS                  +29.0 ps             +19.6 ps
   Hold slack, FF / SS              +7.1 ps / +17.3 ps   +9.3 ps / +28.7 ps
   Skew core_clk, SS / FF           38.3 ps / 22.8 ps    53.9 ps / 32.9 ps
   Power, whole workload run        40.16 mW             35.80 mW
   Standard cells, whole run        22.19 mW             21.69 mW
   SRAMs (model), whole run         17.97 mW             14.11 mW
   Static drop, worse rail          1.62%                0.93%
   ===============================  ===================  ===================

The SRAM power falls because the macro's model charges every clock edge
and the banks are clocked only on access; a real macro with ``ce_in`` low
draws little, so no saving is claimed on it (run 014).

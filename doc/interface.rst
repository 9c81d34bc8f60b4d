..
   ==========================================================================
   interface.rst
   Ports, streams and registers of avs3_itx
   ==========================================================================

===================
avs3_itx Interface
===================

This document specifies what is seen at the ports and registers of
``avs3_itx``. The transform, its rates and the reset rules are given in
*avs3_itx AVS3 Inverse Transform Block*, the block specification.

1 Ports
=======

All inputs are sampled and all outputs change on the rising edge of the
clock of their interface.

.. table:: Ports

   ================ ====== ===== ========== =========================================
   Port             Dir    Width Clock      Function
   ================ ====== ===== ========== =========================================
   ``core_clk``     in     1     --         core clock
   ``core_rst_n``   in     1     async      core reset, active low
   ``cfg_clk``      in     1     --         configuration clock
   ``cfg_rst_n``    in     1     async      configuration reset, active low
   ``coef_valid``   in     1     core_clk   coefficient beat valid
   ``coef_ready``   out    1     core_clk   coefficient beat accepted
   ``coef_data``    in     64    core_clk   four coefficients, sample 0 in bits 15:0
   ``coef_last``    in     1     core_clk   last beat of a TU
   ``coef_desc``    in     17    core_clk   TU descriptor, sampled with the first beat
   ``res_valid``    out    1     core_clk   residual beat valid
   ``res_ready``    in     1     core_clk   residual beat taken
   ``res_data``     out    64    core_clk   four residuals, sample 0 in bits 15:0
   ``res_last``     out    1     core_clk   last beat of a TU
   ``reg_req``      in     1     cfg_clk    register request
   ``reg_we``       in     1     cfg_clk    write when 1, read when 0
   ``reg_addr``     in     6     cfg_clk    register word address
   ``reg_wdata``    in     32    cfg_clk    write data
   ``reg_ack``      out    1     cfg_clk    register acknowledge
   ``reg_rdata``    out    32    cfg_clk    read data, valid while ``reg_ack`` is high
   ``scan_en``      in     1     --         scan shift enable
   ``scan_mode``    in     1     --         scan test mode
   ``scan_in``      in     16    --         scan chain inputs
   ``scan_out``     out    16    --         scan chain outputs
   ================ ====== ===== ========== =========================================

Chains 0 to 14 are in the ``core_clk`` domain and chain 15 in the
``cfg_clk`` domain. The RTL ties ``scan_out`` low; the chains are stitched
after placement.

2 Coefficient and Residual Streams
==================================

2.1 Handshake
-------------

Both streams transfer a beat in each cycle in which valid and ready are both
high. A source holds valid, data, last and, with a TU's first beat,
``coef_desc`` stable until the beat is taken.
The block never waits for ``res_ready`` before raising ``res_valid``, so a
sink may hold ``res_ready`` low until it sees ``res_valid``.

2.2 Descriptor
--------------

``coef_desc`` is sampled with the first beat of each TU and ignored with the
other beats.

.. table:: Fields of ``coef_desc``

   ====== =============== =====================================================
   Bits   Field           Meaning
   ====== =============== =====================================================
   2:0    ``log2_w``      log2 of the width, 2 to 6
   5:3    ``log2_h``      log2 of the height, 2 to 6
   6      ``intra``       1 for an intra TU
   7      ``chroma``      1 for a chroma TU, 0 for luma
   8      ``sec_h``       secondary transform in the horizontal direction
   9      ``sec_v``       secondary transform in the vertical direction
   10     ``exp``         explicit transform types given in bits 11 and 12
   11     ``exp_h``       horizontal type, 0 DST-VII, 1 DCT-VIII
   12     ``exp_v``       vertical type, 0 DST-VII, 1 DCT-VIII
   13     ``pbt``         inter sub-block with position-based types
   15:14  ``pos``         sub-block position, 0 top-left, 1 top-right,
                          2 bottom-left, 3 bottom-right
   16     ``parity``      parity of the number of nonzero coefficients
   ====== =============== =====================================================

A value of ``log2_w`` or ``log2_h`` outside 2 to 6 is taken as 2 (4 samples)
and counted as a length error.

2.3 Coefficient order
---------------------

The coded region is ``Wc`` = min(W, 32) columns by ``Hc`` = min(H, 32)
rows, because a 64-point dimension codes only its low 32 coefficients. It
arrives in vertical strips four columns wide, strip 0 first. Within a strip
the rows arrive in order, one row of the strip in each beat, and sample ``i``
of a beat is column 4s + i of strip ``s``. A TU therefore has
Wc x Hc / 4 beats.

The block counts the beats of each TU from its descriptor. ``coef_last`` is
compared with the count: a TU whose ``coef_last`` is not on its last beat, or
that sets ``coef_last`` early, increments the length error count once. The count
alone decides where the TU ends.

The block also counts the nonzero coefficients of each TU as they arrive. A
count whose parity differs from ``parity`` increments the parity error count.
Kernel selection uses the descriptor's ``parity`` in either case. From
release 1.4 a parity mismatch counts only where neither the TU nor the TU
before it counted a length error (section 3.6).

2.4 Residual order
------------------

The residuals of a TU leave in raster order, W x H / 4 beats. Beat ``b``
holds row floor(4b / W), columns 4b mod W to 4b mod W + 3, sample 0 in bits
15:0. Each sample is a two's complement residual sign-extended to 16 bits.
``res_last`` is high with the last beat of each TU and low otherwise. TUs
leave in the order in which they arrived.

3 Registers
===========

3.1 Access
----------

The register port is a four-phase handshake in the ``cfg_clk`` domain. The
master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` is high. It then lowers ``reg_req``,
and the block lowers ``reg_ack``. A new request starts only after ``reg_ack``
is low. Read data is valid while ``reg_ack`` is high. A write to a read-only
register or an unused address is acknowledged and ignored, and a read of an
unused address or of ``SNAP`` returns 0.

3.2 Map
-------

.. table:: Registers

   ======= ================ ====== ============ ==================================================
   Address Name             Access Reset        Contents
   ======= ================ ====== ============ ==================================================
   0x00    ``ID``           RO     0x49545832   block identifier (0x49545831 before
                                                release 1.4, section 3.6)
   0x01    ``CTRL``         RW     0x0000001E   [0] ``BD10`` 10-bit video, [1] ``SEC_EN``,
                                                [2] ``IST_EN``, [3] ``EXP_EN``, [4] ``PBT_EN``
   0x02    ``STATUS``       RO     0            [0] configuration transfer in flight,
                                                [1] core domain in reset,
                                                [2] ``IDLE``: no TU in the block (release
                                                1.1, section 3.5)
   0x03    ``SNAP``         WO     --           any write takes a snapshot of the counters
   0x04    ``TU_COUNT``     RO     0            TUs whose first beat was accepted
   0x05    ``BEATS_IN``     RO     0            coefficient beats accepted
   0x06    ``BEATS_OUT``    RO     0            residual beats sent
   0x07    ``STALL_CYCLES`` RO     0            cycles with ``stall_q`` set
   0x08    ``BUSY_CYCLES``  RO     0            cycles with at least one TU in the block
                                                (section 3.5)
   0x09    ``ERRORS``       RO     0            [15:0] parity errors, [31:16] length errors
   ======= ================ ====== ============ ==================================================

Bits of ``CTRL`` above bit 4 and of ``STATUS`` above bit 2 read 0. The
counters live in the ``core_clk`` domain, count modulo 2^32 (the error counts
saturate at 0xFFFF) and clear in a core reset. Registers 0x04 to 0x09 read
the snapshot registers in the ``cfg_clk`` domain, which the last ``SNAP``
write loaded.

3.3 Outcomes of meeting requests
--------------------------------

.. table:: Requests that meet on one resource

   ============================================ =====================================================
   Case                                         Outcome
   ============================================ =====================================================
   ``CTRL`` write while a TU is in the block    The TU finishes with the configuration copied at its
                                                first beat. TUs whose first beat is accepted after
                                                the write's ``reg_ack`` use the new value. A TU whose
                                                first beat is accepted while the write is in flight
                                                uses either value.
   ``CTRL`` write while the core is in reset    Acknowledged at once. The value reaches the core
                                                after the release, before ``coef_ready`` rises.
   ``SNAP`` write against counting              The snapshot holds all counters from one core cycle.
   ``SNAP`` write that meets a core reset       Acknowledged, at once while ``STATUS`` bit 1 reads 1,
                                                and the snapshot registers then read 0. A write
                                                under way as the reset starts leaves the counts of
                                                one core cycle before the reset, zeros, or counts
                                                taken after the release (the order is free).
   Core reset during a ``CTRL`` transfer        The access completes. The core receives ``CTRL``
                                                again after the release.
   Configuration reset during an access         The access is dropped and ``reg_ack`` stays low.
   Beat offered in reset                        Not accepted (``coef_ready`` low).
   ``STATUS`` read meets a TU's first beat      ``IDLE`` reads 0 if the first beat was accepted at
   (release 1.1)                                least 2 ``cfg_clk`` and 3 ``core_clk`` periods before
                                                the ``cfg_clk`` edge that raises ``reg_ack``, and the
                                                TU's last residual beat was taken after the edge 2
                                                ``cfg_clk`` periods before it. A beat accepted later
                                                may or may not be seen.
   ``STATUS`` read meets a TU's last residual   ``IDLE`` reads 0 if the read's ``reg_ack`` rises
   beat (release 1.1)                           within 2 ``cfg_clk`` periods of the ``core_clk`` edge
                                                that took the beat, and reads 1 (with no other TU
                                                and no core reset) if it rises more than 1
                                                ``core_clk`` and 3 ``cfg_clk`` periods after it. In
                                                between it reads either value.
   ============================================ =====================================================

3.4 Configuration transfer
--------------------------

``CTRL`` is held in the ``cfg_clk`` domain and copied to the core through a
four-phase request and acknowledge crossing. A transfer starts after each
write of ``CTRL``, after the configuration reset ends, and whenever the core
reports that it holds no valid configuration, which is the case after every
core reset. The core marks its copy valid when a transfer arrives and holds
``coef_ready`` low until then. The core copies the configuration into each
TU's context when the TU's first beat is accepted, and the TU carries the copy
to the output stage. The core acknowledges a transfer one ``core_clk`` cycle
after it captures it, so that a first beat accepted after ``reg_ack`` was
judged with the new value. A write of ``CTRL`` is acknowledged once its
transfer has arrived, or at once if the core is in reset.

The counter snapshot uses a second four-phase crossing in the other
direction. The core copies all counters into holding registers in one cycle
when it sees the request, and holds them while it acknowledges, so the
``cfg_clk`` domain samples stable data.

3.5 Idle status
---------------

``STATUS`` bit 2, ``IDLE``, is added in release 1.1. Release 1.0 reads it as 0.
It tells the firmware that the block holds no TU, so that the system can stop
``core_clk`` while the decoder is idle.

Definition
   The core domain registers the level

   ``IDLE`` = core out of reset AND configuration valid AND no TU in the block

   at each ``core_clk`` edge. A TU is in the block from the second
   ``core_clk`` cycle after its first beat is accepted through the cycle in
   which its last residual beat is taken. This is the complement of the
   condition that ``BUSY_CYCLES`` counts, with the reset and configuration
   terms added. The level passes to ``cfg_clk`` through a two-stage
   synchronizer, like the other core state levels, and a read returns the
   synchronizer's output.

Reset value
   0. A configuration reset clears the synchronizer and a core reset clears
   the core level.

Lag
   Let *E* be the ``cfg_clk`` edge at which ``reg_ack`` rises for a read of
   ``STATUS``, and *S* = *E* - 2 T\ :sub:`cfg` the ``cfg_clk`` edge at which
   the synchronizer sampled the core level. These hold at any ratio of the
   two clock periods T\ :sub:`cfg` and T\ :sub:`core`:

   - A read of 1 guarantees that every TU whose first beat was accepted
     earlier than *S* - 3 T\ :sub:`core` had its last residual beat taken by
     *S*, and that the core was out of reset and held a valid configuration
     at the last ``core_clk`` edge before *S*. No read returns 1 while a TU that has a
     beat in the block or a residual unsent entered it earlier than that lag.
   - After the last residual beat of the last TU is taken at the ``core_clk``
     edge *B*, with no new beat offered, every read whose ``reg_ack`` rises
     later than *B* + T\ :sub:`core` + 3 T\ :sub:`cfg` returns 1.
   - A 1 does not hold the source back: a beat offered after *S* can enter
     the block before the firmware acts. The system stops ``core_clk`` only
     after it has stopped offering beats and then read ``IDLE`` as 1 with
     ``reg_ack`` rising more than 2 T\ :sub:`cfg` + 3 T\ :sub:`core` after the
     last ``coef_valid``.
   - With ``core_clk`` stopped, a write of ``CTRL`` or ``SNAP`` holds the
     register port until the clock runs again, unless ``STATUS`` bit 1
     reads 1. Firmware restarts ``core_clk`` before such a write.

Lag of bits 1 and 0
   Both bits are formed from core levels that pass two-stage synchronizers
   like ``IDLE``. Bit 1 clears only once the ``cfg_clk`` domain has seen the
   core reset, which sets its longer lag after the release.

   - Bit 1 reads 1 in every read whose ``reg_ack`` rises more than
     2 T\ :sub:`core` + 3 T\ :sub:`cfg` after ``core_rst_n`` falls, until the
     release, and 0 in every read whose ``reg_ack`` rises more than
     6 T\ :sub:`core` + 6 T\ :sub:`cfg` after the release, with no other reset.
   - Bit 0 reads 0 in every read whose ``reg_ack`` rises more than
     4 T\ :sub:`core` + 3 T\ :sub:`cfg` after the ``reg_ack`` of a ``CTRL``
     write made while the core held a valid configuration, with no later
     write or reset.

Resets
   - Core reset: the core level clears at the first ``core_clk`` edge after
     ``core_rst_n`` falls, so every read whose ``reg_ack`` rises later than
     T\ :sub:`core` + 3 T\ :sub:`cfg` after the assertion returns 0 until the
     core holds a valid configuration again. Reads in the lag may return the
     level before the reset. ``core_clk`` runs during the reset, as the
     minimum reset lengths of the block specification require.
   - After the core reset ends, ``IDLE`` stays 0 until the configuration
     transfer that the core reset calls for has been captured by the core,
     and reads 1 from T\ :sub:`core` + 3 T\ :sub:`cfg` after that capture.
     ``STATUS`` bit 0 falls only after the transfer's acknowledge returns, so
     ``IDLE`` can read 1 while bit 0 still reads 1. Bit 1 and ``IDLE`` pass
     separate synchronizers, so a read within the lag of a core reset's
     assertion can show both set. The first beat cannot be accepted before that
     capture.
   - Configuration reset: no access completes during it. The first access
     after it waits until the synchronizer has been loaded twice, so its
     ``IDLE`` is a sample taken after the release, with the lag above.

3.6 Changes of release 1.4
--------------------------

Release 1.4 (level ``avs3_itx_compact_eco``, the compact derivative with
the fix) changes two things that the firmware reads, and nothing else of
the ports, clocks or timing.

Parity errors around a length error
   One framing fault used to show as two or three errors. A TU whose length
   is wrong (``coef_last`` late or early against the counted last beat, or
   ``log2_w`` or ``log2_h`` outside 2 to 6) counts a length error, and its
   nonzero count covers other coefficients than the source's TU, so it most
   often counted a parity error as well. The TU after it is most often
   misframed too: a descriptor that reads 4x4 for a 4x8 TU ends the first TU
   at beat 4 without ``coef_last``, and beats 5 to 8 form a second TU of the
   right length whose parity is that of half a TU. From release 1.4 a TU
   counts a parity mismatch only when neither it nor the TU before it
   counted a length error. The block holds one bit: whether the last TU to
   end counted a length error. It is loaded as a TU's last beat is taken,
   held while the block stalls, and cleared by a core reset, so the first TU
   after a core reset is judged by its own length alone. Length errors count
   as before. Kernel selection keeps using the descriptor's ``parity``, and
   both counts still saturate at 0xFFFF; a length error counts for the rule
   whether or not its count has saturated.

Identifier
   ``ID`` reads 0x49545832. The base (releases 1.0 to 1.3) reads
   0x49545831, so firmware that reads ``ID`` can tell which rule
   ``ERRORS`` follows.

.. table:: What the base and release 1.4 count

   ================================================ ================ ===========
   Sequence                                         Base             Release 1.4
   ================================================ ================ ===========
   TU of the right length with a parity mismatch    1 parity         1 parity
   ``coef_last`` late or early, parity mismatch     1 length,        1 length
                                                    most often
                                                    1 parity
   4x8 TU under a 4x4 descriptor (splits in two)    1 length,        1 length
                                                    0 to 2 parity
   right length and mismatch after a length error   1 parity         none
   the TU after that, with a mismatch               1 parity         1 parity
   a core reset, then a TU with a mismatch          1 parity         1 parity
   ================================================ ================ ===========

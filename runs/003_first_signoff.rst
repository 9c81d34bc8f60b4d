..
   ==========================================================================
   003_first_signoff.rst
   First whole sign-off run and RTL freeze
   ==========================================================================

=========================================
Run 003: First Whole Sign-off, RTL Freeze
=========================================

The routed layout of run 002, rebuilt from the RTL at commit ``c952c0f``,
went through a whole sign-off run in both modes (``func`` and ``shift``) at
the SS, TT and FF corners, with the project's own checks before it. The
project's checks passed. Sign-off failed on four checks::

   FAIL  structure    fail unread_input: 27 unread inputs not listed ...:
                      reg_wdata[10], reg_wdata[11], ... and 22 more
   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer
                      or pad between: scan_out[15], scan_out[1], ...
   FAIL  ir           fail drop/VDD: 2.7119 % (at most 2), 19 mV at
                      u_tbuf.g_sram[1].u_sram.u_mem
                      fail drop/VSS: 2.7744 % (at most 2), 19.4 mV at
                      u_tbuf.g_sram[2].u_sram.u_mem
   ERROR record       runs/signoff.csv has no row for avs3_itx

Every other check passed, the bench, gate-level runs, equivalence, crossings,
slack (setup +29.8 ps at SS, hold +5.2 ps at FF), clocks, routing, DRC and
LVS among them.

None of the failures called for an RTL change:

* ``reg_wdata[31:5]`` has no load, because ``CTRL`` holds five bits. The bits
  are listed as unread inputs with that reason.
* Scan stitching had reconnected each ``scan_out`` port to its chain's last
  flop and dropped the port buffer. The stitch script now drives the port
  buffer from the last flop.
* The static drop peaked only at the four SRAMs. Every other instance stayed
  within 1.64%. The SRAM's supply pins are M4 stripes 0.096 um wide, and they
  reached the M8 straps through stacks two cuts wide, so each macro's current
  flowed sideways along the thin stripes. The joins became full via arrays
  along the macro's width.

The RTL is frozen at this run. The crossings, structure, reset, scan and
timing checks passed, and the three worst setup paths at the routed layout
(+25 to +27 ps) lie inside the engines and the secondary transform with
margin. The outline is fixed from 54% starting utilization:

.. table:: Frozen outline

   ====================== ======================================
   Item                   Value
   ====================== ======================================
   Die                    173.016 x 133.110 um, 23,030.2 um2
   Core                   170.856 x 130.950 um, 22,373.6 um2
   Core margin            1.080 um
   Keep-out               x >= 138.402 um, y >= 98.280 um
                          (34.614 x 34.830 um, width / 5 = 34.603)
   Core less keep-out     21,242 um2
   Utilization            54.01% at the floorplan, 55.7% routed
   ====================== ======================================

The settings of the floorplan now hold the outline as 3,164 sites by 485
rows, and the layout check holds the final DEF to 173.016 x 133.110 um.

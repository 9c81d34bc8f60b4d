..
   ==========================================================================
   004_second_signoff.rst
   Second whole sign-off run: SRAM supply joins
   ==========================================================================

=============================================
Run 004: Second Whole Sign-off, SRAM Supplies
=============================================

The fixes of run 003 were rebuilt and signed off again, this time with
``--record``. Structure, electrical and IR drop passed, the drop falling from
2.77% to 1.66% (11.6 mV). DRC failed on one rule that stock blocks never
break::

   FAIL  drc  fail rule/M7.W.2: 17 of 'Max. horizontal width of M7 : 640nm'
              at (64.57, 95.18), (64.57, 85.97), (64.57, 88.66) and 14 more

All markers lie over the west SRAMs at x = 64.57 um, on the full via arrays
from M4 to M8. A via array spanning the macro's width leaves one M7 landing as
wide as the array. The join now uses single stacks split on M5, M6 and M7 at a
0.384 um pitch, which keeps the spread of the current along each stripe and
gives every stack its own landing, 0.032 um wide on M7. Split pitches of
0.256 and 0.192 um left the stacks unjoined, and the power grid check of the
layout tool reported each SRAM cut off from the grid.

.. table:: Run 003 against run 004

   ====================== =========== ===========
   Figure                 Run 003     Run 004
   ====================== =========== ===========
   IR drop, worst rail    2.77%       1.66%
   Setup slack, SS        +29.8 ps    +23.1 ps
   Hold slack, FF         +5.2 ps     +5.5 ps
   Clock skew             31.4 ps     31.1 ps
   Power (estimate)       40.3 mW     40.3 mW
   DRC markers            0           17
   Failed checks          4           1
   ====================== =========== ===========

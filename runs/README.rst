..
   ==========================================================================
   README.rst
   Table of implementation runs
   ==========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage each run reached and its figures: setup and hold slack at the
slow and fast corners, global-route overflow, DRC markers of the sign-off deck
and the standard-cell area. ``signoff.csv`` holds the figures of the last
sign-off run written with ``--record``.

.. table:: Runs

   ===== ===================================== ================ ========= ======== ======= ========= ===== ============
   Run   Change                                Stage reached    WNS (ps)  TNS (ps) Hold    Overflow  DRC   Area (um2)
   ===== ===================================== ================ ========= ======== ======= ========= ===== ============
   001   first synthesis at 20 and 24 lanes    synthesis        +1 [1]_   0        --      --        --    7,856
   002   first layout of the 24-lane netlist   routed           +24.9     0        +5.3    0         --    9,569
   003   first whole sign-off, RTL freeze      sign-off, FAIL   +29.8     0        +5.2    0         0     9,569
   004   scan-out buffers, SRAM via arrays     sign-off, FAIL   +23.1     0        +5.5    0         17    9,552
   005   SRAM joins split on M7                sign-off, PASS   +24.1     0        +3.8    0         0     9,546
   006   chains re-stitched in clock-leaf      timing, power    +29.9     0        +7.8    --        --    9,149
         order
   007   10 ps hold margin, fresh clone,       sign-off, PASS   +29.0     0        +7.1    1         0     9,154
         outline goal
   008   release 1.0, hand-off views,          release, PASS    +29.0     0        +7.1    1         0     9,154
         fresh clone
   009   release 1.1 ECO, STATUS bit 2         sign-off, PASS   +29.0     0        +7.1    --        0     9,156
         (12 cells added, 3 removed)
   010   1.125 GHz grade at 888 ps, release    sign-off, PASS   +19.3     0        +8.8    1         0     9,260
         1.1's slot (three routed attempts)
   011   compact derivative, 15.5% smaller     sign-off, PASS   +19.2     0        +9.4    0         0     9,237
         slot, 615 spare cells
   012   release 1.4, metal-only fix on run    sign-off, PASS   +19.2     0        +9.4    --        0     9,237
         011's layout, 8 spares, M1 to M4
   013   release 1.5, power recovery of        sign-off, OPEN   +14.0     0        +9.4    --        0     9,101
         release 1.1 (40.21 mW against 38.0)
   014   release 1.6, eight 128x64 banks in    sign-off, PASS   +19.6     0        +9.3    0         0     9,121
         release 1.1's slot, 20 um channel
   015   mends of the shared RTL, all seven    sign-off, PASS   +24.6     0        +11.3   --        0     9,512
         levels laid out anew (release 1.0;    (1.5 OPEN)
         other levels in ``015_mends.rst``)
   016   bank sharing in the transpose         sign-off, PASS   +30.8     0        +9.4    --        0     9,482
         buffer, all seven levels laid out     (1.5 OPEN)
         anew (release 1.0; other levels in
         ``016_bank_sharing.rst``)
   017   bank hand-over in the cycle of a      sign-off, PASS   +30.7     0        +11.3   --        0     9,483
         grant, all seven levels laid out      (1.5 OPEN)
         anew (release 1.0; other levels in
         ``017_handover.rst``)
   ===== ===================================== ================ ========= ======== ======= ========= ===== ============

.. [1] Synthesis's own estimate of wire load, ideal clocks.

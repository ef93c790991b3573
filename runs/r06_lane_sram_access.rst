.. ============================================================================
.. r06_lane_sram_access.rst  Lane SRAM pin access at global route
.. ============================================================================

r06: lane SRAM pin access at global route
=========================================

The lane was rebuilt for the top's 480 by 320 um outline, at a height of
72.36 um and a width of 250.128 um from 53% utilization (``make
jd_lane-place``, 4 threads). Detailed placement met timing at SS with ideal
clocks, at +13.7 ps. The first clock tree followed, and global route stopped
in pin access.

Attempt 1: SRAMs turned and abutted
-----------------------------------

The four SRAMs stood side by side along the south edge, turned R270 so that
their pins faced north into the logic.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_engine.u_tap_sram0.u_macro/rd_out[0] (fakeram_256x64).
   [ERROR DRT-0073] No access point for u_sova.u_decision_sram.u_macro/rd_out[0] (fakeram7_64x256).
   Error: route_global.run.tcl, 1 DRT-0073

The first data pin lies 48 nm from the macro's edge, and the macros
abutted, so a 1.08 um gap was put west of each macro.

Attempt 2: turned, with gaps and pins on tracks
-----------------------------------------------

With gaps the same pin failed on three macros. The router also warned that
no track passed through the centre of many SRAM pins (DRT-0419), since a
turned macro puts its M4 pins across the M4 tracks. Shifting each macro so
that its pin centres met the M5 and M4 tracks cleared the warnings, but in
a scratch session on the clock-tree database two first pins still had no
access point, with the macros turned either way (R270 and MYR90) and with
a 2.16 um gap. The same session with the macros upright (R0) found an
access point for every pin.

Fix
---

The SRAMs now stand upright (R0 and MY) in two pairs whose pin faces meet
across an 18 um channel with rows for the buffers at the pins, each macro
raised by less than a pitch so that its pins sit on the M4 tracks. The
macro grid reaches the SRAMs' M4 supply pins from the M5 straps, since M4
and M6 no longer cross over upright macros (PDN-0232 and PDN-0233 on the
first try).

===========================  ============  ============
Figure                       turned        upright
===========================  ============  ============
die (um)                     250.1 x 72.4  250.1 x 72.4
worst slack at SS (ps)       +13.7         +14.2
placed cells                 -             64,045
SLVT share of cells          -             12.9%
pins without access          2 to 3        0 in the scratch session
===========================  ============  ============

Figures are from detailed placement with ideal clocks. The channels first
held no rows, since 18 um less two 2 um halos left rows just short of the
14 um that a row needs for its taps. With 1 um halos and 20 um channels the
channels hold rows, and the placement that the clock tree and routing
started from (with the RTL of 4aa1b24) met timing at +6.8 ps with 65,413
cells, 10.6% of them SLVT. Global route then found an access point for
every SRAM pin (r09).

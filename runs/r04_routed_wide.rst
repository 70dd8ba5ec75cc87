r04: first routed base, on the wide outline
===========================================

The 46% outline of r02 and r03 did not route. Global routing overflowed on
1,820 gcell edges at the mouths of the path-memory channels: about 2,010 nets
had to leave the area west of x = 170 um over about 1,450 tracks, because the
stacked path memories block M1 to M4 over 67 um of the south-east arm's
84 um. A taller box of 181.44 um passed global routing but left 1,387 shorts
in detailed routing. The arrangement of r01 (box 297.2 x 185.8 um, traceback
pair in the south arm) was therefore routed as the base, at 34.4%
utilization, with the layout scripts of commit a6509be and the RTL of
c8cb5fd.

.. image:: r04_routed_base_wide.png
   :width: 600

Results
-------

=============================== ====================================
figure                          value
=============================== ====================================
setup worst slack, slow         +42.4 ps (extracted, router's own)
hold worst slack, slow/typ/fast +28.6 / +13.8 / +3.8 ps
global route                    no overflow against real capacity
router violations               0
hold buffers                    8,134
logic cells after routing       80,249, SLVT 10.3%
clock spread at the flops       49.1 ps core, 5.4 ps register
=============================== ====================================

Sign-off on this layout (``--only slack,electrical,clocks,routing,placement,
macros,grid``) passed every group but routing, which found two spacing
faults where wires meet the notch's pins:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  routing      4 of 6 items passed
     fail rules/Metal_Spacing/M4: 1 ... net11352 and obstruction: at 148.577 96.252 um
     fail rules/Metal_Spacing/M5: 1 ... u_scl_decoder._10379_ at 149.676 92.850 um
   figures: setup_slack_ns=0.060889 hold_slack_ns=0.003652

The timing ECO stage was first run on this base at 983.04 MHz. It started
at +10.5 ps and added one hold buffer (1 of 80,249 instances), the ECO
netlist was proved equal to the RTL, and its sign-off passed frozen,
electrical, slack (+29.1 ps setup, +12.4 ps hold) and clocks, and failed
routing on the same two faults. On earlier bases of the same outline the
stage touched 158 and 278 instances (0.2 and 0.3%) by threshold swaps and
resizing.

Clocking the macros ahead of the flops cut the hold buffers in front of the
macros from 1,400 (191 slot buffer, 498 queue, 659 path memory, 52
traceback) to 160 in the trial that preceded this run.

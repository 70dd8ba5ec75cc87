r08: the base signed off at 952.32 MHz
======================================

The layout of commit 7b6d8af was built by ``make flow-place flow-back
back-check`` and judged by the whole sign-off run, ``signoff run
signoff/amagasaki_scr.toml --record``, in 23 minutes. It differs from r07 by
the deck's cut pitch on the schedule memory's M6 to M7 vias, the strip that
keeps other wires off the notch blockage's corners while routing, and power
and drop judged at SS. The verdict is SIGNOFF PASS, and the run wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 143 s
   PASS  slack        39 of 39 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  routing      5 of 5 items passed, 555 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  ir           2 of 2 items passed, 875 s
   PASS  clocks       16 of 16 items passed, 1363 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amagasaki_scr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============ ============ ==============
figure                         r06          r08          limit
============================== ============ ============ ==============
setup slack, SS                +55.1 ps     +50.0 ps     0
hold slack, FF                 +12.6 ps     +17.2 ps     0
static drop, worst rail        4.18% (TT)   1.78% (SS)   2%
routing faults at sign-off     2            0            0
placed cells                   80,902       76,166
cell area                      10,414 um2   10,006 um2
utilization                    46.4%        45.5%        46% +- 3
power (SS in r08, TT in r06)   107.1 mW     105.1 mW
hold buffers                   8,154        2,769
============================== ============ ============ ==============

The crossing check's table (``crossings/crossings.tsv``) lists only the
synchronizer flops behind either reset pin, so the kit-cell bypass holds in
the register domain's synchronizer as well as the core's:

.. code-block:: text

   mode  from           clock         to                   clock     entry
   func  rst_n          asynchronous  u_core_reset.u_sync0 core_clk  reset/rst_n
   func  rst_n          asynchronous  u_core_reset.u_sync1 core_clk  reset/rst_n
   func  s_axi_aresetn  asynchronous  u_reg_reset.u_sync0  core_clk  reset/rst_n
   func  s_axi_aresetn  asynchronous  u_reg_reset.u_sync1  core_clk  reset/rst_n

The drop is 7.8 mV on VDD at path memory 1 and 11.2 mV on VSS at the
schedule memory, out of 12.6 mV at 0.63 V:

.. image:: r08_drop.png

The own checks on the same layout passed: SLVT share 8.0%, notch pins in
order, clock slew at every corner and mode, the scan shift pattern through
all eight chains (12,879 flops), and the floorplan check. The clock figures,
from ``make back-clock-tree`` on this layout (function and scan shift are
equal):

============ ======= ======================== ======= ============== ==================
clock        corner  insertion min/mean/max   skew    gated branch   macro lead
============ ======= ======================== ======= ============== ==================
``core_clk`` SS      351.9 / 371.0 / 400.5 ps 48.5 ps 28.2 ps        7.6 to 94.4 ps
``core_clk`` TT      262.0 / 275.4 / 298.1 ps 36.1 ps 22.8 ps        7.0 to 68.1 ps
``core_clk`` FF      210.7 / 221.5 / 240.1 ps 29.4 ps 19.8 ps        6.8 to 53.6 ps
``reg_clk``  SS      220.3 / 222.0 / 223.7 ps 3.4 ps  2.5 ps         no macros
``reg_clk``  TT      160.4 / 164.8 / 166.3 ps 5.9 ps  2.3 ps         no macros
``reg_clk``  FF      126.2 / 132.8 / 134.9 ps 8.7 ps  2.2 ps         no macros
============ ======= ======================== ======= ============== ==================

The sign-off's clocks check agrees: port-register skew 15.4 ps on
``core_clk`` at SS against the 52.5 ps allowed, and clock pin slew at most
29.5 ps at TT against 60 ps. The hold
buffers break down as 1,094 on scan shift, 587 into macros, 542 between the
clocks, 330 at ports and 216 between flops.

Not checked here: the ECO, which run r09 judges on this base.

.. image:: r08_base.png

.. image:: r08_routed.png

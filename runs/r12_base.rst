r12: the base of release 1.1 signed off at 952.32 MHz
=====================================================

The layout of commit 0bc2000, with the register clock delay, the spare
cells and the flow's new extraction, was built by ``make signoff
SIGNOFF_FLAGS=--record`` (flow, own checks, whole sign-off run, then the ECO
of run r13 and the hand-off views, 69 minutes in all). The layout equals
trial t2 of run r11 DEF for DEF. The verdict is SIGNOFF PASS, and the run
renewed the base's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 64 s
   PASS  crossings    3 of 3 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        39 of 39 items passed, 301 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  gatesim      22 of 22 items passed, 813 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  clocks       16 of 16 items passed, 1732 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amagasaki_scr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============ ============ ==============
figure                         r08          r12          limit
============================== ============ ============ ==============
setup slack, SS                +50.0 ps     +76.4 ps     0
hold slack, FF                 +17.2 ps     +17.6 ps     0
static drop, worst rail (SS)   1.78%        1.78%        2%
placed cells                   76,166       76,802
cell area                      10,006 um2   10,120 um2
utilization                    45.5%        45.8%        46% +- 3
SLVT share of logic cells      8.0%         12.5%        25%
power (SS)                     105.1 mW     105.7 mW
hold buffers                   2,769        2,426
spare cells                    0            756
============================== ============ ============ ==============

The spares and their ties passed structure (no constant output, unread input
or undriven net beyond the two listed response bits), equivalence and both
gate-level simulations with no entry of their own. The drop is 7.8 mV on
VDD at path memory 1 and 11.2 mV on VSS at the schedule memory, as in r08:

.. image:: r12_drop.png

Clocks
------

The sign-off's clocks check puts the port registers' mean arrivals at
346.0 and 345.7 ps at SS, 258.6 and 256.6 ps at TT and 209.2 and 205.9 ps at
FF (``core_clk`` and ``reg_clk``). Port-register skew is 23.6 ps on
``core_clk`` at SS against 52.5 ps allowed, and clock pin slew at most
28.9 ps at TT against 60 ps. ``make back-clock-tree`` on this layout:

.. code-block:: text

   clock core_clk corner slow mode func ... insertion min 357.5 mean 371.6 max 397.6 skew 40.2
   clock reg_clk corner slow mode func ... insertion min 367.7 mean 369.4 max 371.7 skew 4.0
   clock core_clk corner fast mode func ... insertion min 213.6 mean 223.9 max 245.7 skew 32.1
   clock reg_clk corner fast mode func ... insertion min 213.3 mean 219.7 max 221.8 skew 8.5

The hold buffers break down as 1,118 on scan shift, 526 into macros, 294 at
ports, 289 between flops of one clock and 199 between the clocks (542 in
r08).

Spare cells
-----------

``make back-check-spares`` passed: 42 groups, 756 cells and 93.1 um2, every
input on its group's tie, every output open, and the farthest row point
23.0 um from a group centre.

.. image:: r12_spares.png

Own checks
----------

The floorplan check (46.7% over the free rows at placement), SLVT share
(12.5%), notch pins and their order against the integration notes, clock slew
at every corner and mode, the clock balance (at most 4.2 ps apart), and the
scan shift pattern through all eight chains (12,879 flops, and 84 spare flops
on none) passed.

Not checked: the 15 ps balance check was written after this run and was run
on trial t2, whose layout is the same. The SLVT share rose from 8.0% because
repair at global routing, on estimated wires, swapped 4,914 cells to reach
setup that the extracted layout then exceeded by 72 ps. That is within the
cap but leaves the ECO fewer cells to swap.

.. image:: r12_base.png

r07: closing the misses of r06
==============================

Run r06 left five misses on the 46% base. This run takes each at its cause
and ends with a whole sign-off run on the layout of commit 28b543e, made
with ``--record``. It took 23 minutes.

Causes and fixes
----------------

- Reset crossing. Synthesis had folded the core reset synchronizer's
  test-mode multiplexer into an OA222 with a consensus term, so ``rst_n``
  reached the path-memory enables in function. The bypass is now built from
  an inverter and two AO22 kit cells inside ``scr_reset_sync``, which
  synthesis keeps, and with ``test_mode`` at 0 the pin's AND term is
  constant. The crossing check on the placed design passed before routing,
  and ``rst_n`` reaches only ``u_core_reset.u_sync0`` and ``u_sync1``.
- M4 spacing at the traceback column. The router's report named the cause:
  abutted, the lower memory's top VDD row stood 48 nm from the upper
  memory's bottom VSS row. The lower memory now stands 0.96 um lower, which
  the floorplan check accepts as a sealed gap inside the halos.
- Static drop. See the power grid section of the specification. The M8 and
  M9 mesh went from 21.6 to 10.8 um, with offsets that give VDD a strap at
  y 82.4 under the notch, and the path memories and the schedule memory got
  straps of their own at 1.08 um.
- Hold buffers. 87% of r05's 8,154 hold buffers sat on scan links between
  flops of different clock gates, whose branches differ by 13.6 ps on
  average at FF. The repair's margins of 10 and 15 ps then buffered links
  that met hold. The stitch now keeps each gate's flops together.
- Routing. The router's last pass left one cell pin without legal access
  (an M2 end-of-line fault), and a rerouted net left 3.9 ps of setup. The
  route stage now rips up and reroutes nets with violations, pads the
  named cell by a site on the second pass, and repairs setup once more on
  extracted wires when the slack is under 20 ps.

Drop trials
-----------

Each trial ran the sign-off's drop check alone on a trial layout, at the
typical corner.

======= ============================================ ========= =========== =============================
trial   grid                                         VDD (mV)  VSS (mV)    worst at
======= ============================================ ========= =========== =============================
r06     mesh at 21.6 um                              19.0      29.2        VSS at the schedule memory
r07a    mesh at 10.8 um                              16.9      18.6        both at the schedule memory
r07b    and the schedule memory's M5 and M6 straps   12.9      13.9        VSS at path memory 7
r07e    and the path memories' M5 straps             7.7       10.0        VSS at the schedule memory
======= ============================================ ========= =========== =============================

.. image:: r06_drop.png

.. image:: r07_drop.png

Both maps were made by ``scripts/drop_map.py`` from the drop check's
results of runs r06 and r07.

Hold buffers
------------

From ``scripts/hold_buffers.tcl`` at the fast corner in function, on the
routed databases:

============================ ============= ==========
path class                   r05 (r06)     r07
============================ ============= ==========
scan shift                   7,091         1,093
into macros                  502           592
between the clocks           353           542
ports                        195           335
flop to flop                 13            218
all                          8,154         2,780
============================ ============= ==========

Scan shift is no longer the largest class by much. The classes that grew
(flop to flop, ports, macros) are buffered for the 15 ps margin at global
and detailed route, not for misses. Between the clocks, reg_clk's tree is
89 ps shorter than core_clk's at FF (132.8 against 221.5 ps), so its paths
into core_clk registers need buffers for real. Balancing the two trees was
not tried.

Sign-off
--------

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 156 s
           fail pending/reset/rst_n: nothing fails under the pending row amagasaki_scr:crossings:reset/rst_n: remove the row
   PASS  slack        39 of 39 items passed, 283 s
   FAIL  ir           2 of 4 items passed, 812 s
           fail pending/drop/VDD: nothing fails under the pending row amagasaki_scr:ir:drop/VDD: remove the row
   FAIL  drc          3 of 4 items passed, 823 s
           fail rule/V6.S.1-2-3: 52 of 'Min. spacing between V6 : 45nm' at (255.07, 78.95) ...
   OPEN  routing      4 of 5 items passed, 902 s
           fail rules/Metal_Spacing/M4: 3 ... net11033 and obstruction ... at 134.754 85.788 um
   figures: ... power_mw=106.85 period_ns=1.0501 setup_slack_ns=0.050032 hold_slack_ns=0.017252
   SIGNOFF FAIL amagasaki_scr (not signed off): 24 passed; failed: crossings, ir, drc, record; open: routing

The crossing, drop and record items failed only because their open rows
were now stale. Two real faults were left:

- DRC: the schedule memory's own M6 to M7 vias were laid at the default cut
  pitch, 34 nm apart. They now take the deck's 78 nm, as the core grid's do.
- Routing: three M4 wires of other nets ended on tracks inside the cut that
  the notch's blockage leaves at each symbol pin, within the spacing of the
  blockage's corner (r06 had one). The router does not count these. A strip
  along the notch's edges, open only at the pins, now keeps such wires off
  while routing.

Both fixes were checked with the sign-off's routing and DRC checks alone on
a trial layout (both passed), and with the drop check at SS (11.2 mV, 1.78%
of 0.63 V). Run r08 judges the result.

.. image:: r07_closure.png

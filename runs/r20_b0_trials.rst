r20: revision B0, calibration and trials
========================================

B0 is A1's RTL synthesized afresh (62,741 cells, 12,884 registers) and laid
out with the base's stages and ``flow/b0/settings.tcl``. Three trials came
before the layout of run r21, each on 4 threads a tool and each in about 20
minutes from synthesis to the own checks.

Tree builds. On a trial placement of the same floorplan, a script built
the tree as A0 does, found two clock gates more than 60 um from their tree
buffer (the beam scheduler's entry gate 77.2 um, the register bank's
configuration gate 69.1 um), and compared the two ways of repeating them.
Added after the tree, as in A0, the repeaters spread the core flops'
arrivals at SS from 14.5 ps to 42.8 ps on placement estimates. With the
repeaters in place and the tree built again, the spread was 19.1 ps and the
repeaters were kept. The rebuilt tree left another gate far out, which is
why the tree stage may build up to four times.

First layout (calibration). Commit 782b4ec's settings with only the tree
builds changed: A0's hold margins, spares and wire values. No gate was left
far out. Setup +22.2 ps at SS, hold +17.6 ps at FF, core clock skew 36.9 ps
at SS. Global routing read 3.4 ps of setup after its repair, against 17.3 ps
at the first extraction after detailed routing, 13.9 ps apart. Its routed
layout gave B0's own wire values for global routing (``make
back-wire-rc``, written to ``flow/b0/wire_rc.tcl``: R x 1.020 and C x
0.914 on the nets of the worst paths).

Second layout. B0's spares, hold margins of 15, 10 and 8 ps and its own
wire values, with no take-back yet. The first tree build left two gates far
out and the second none. Global routing read 29.0 ps after its repair
against 36.7 ps at the first extraction, 7.7 ps apart. One routed round, no
limit pass. Setup +30.0 ps, hold +14.1 ps at FF, skew 36.1 ps at SS, 75,085
instances, cell leakage 0.337 mW at SS and 0.041 mW at TT. A full sign-off
run gave PASS on 28 checks and failed only the record, which had no B0 rows
yet (26.6 minutes, 10.3 GB at most in one process). The timing ECO on it
reached +8.0 ps at 983.04 MHz with 1.91% of instances touched.

Hold gaps of the second layout, each step's estimate against the extraction
of the final layout over the endpoints within 50 ps of the worst hold
(``make back-hold-steps``), in ps:

================= ======================= ======================= ======
step              FF, 99th pct optimism   SS, 99th pct optimism   margin
================= ======================= ======================= ======
after the tree    13.0                    8.7                     15
global routing    6.7                     6.0                     10
routed rounds     0.6                     0.7                     8
================= ======================= ======================= ======

The stage databases' own readings against the final extraction gave 12.7,
8.9 and 0.6 ps at FF. At global routing the clock arrived 23.1 ps later
than extracted at SS (median over 12,164 pins) and 17.2 ps later at FF.

A0 unchanged. With the tree stage's new loop, the shared routing procedures,
the port net in the routed repair and the finish stage's input taken from
make, A0 was built again from synthesis to GDS, and its routed DEF equals
release 1.2's (digest ``933c609e...``). Its placement with the revised spare
script is byte for byte release 1.3's.

Routed repair on a bad input. The detailed routing stage was run on the
global routing database of run r17's bad input, with a slew limit of 1 ps
on ``sym_strobe`` that no repair can meet. Where r17 found no net for the
port's violation, each limit pass now routes the port's net again, and the
stage stops as it should:

.. code-block:: text

   round 6: 2 slew and capacitance violations
   limit pass 1: 2 nets routed again
   limit pass 2: 1 nets routed again
   limit pass 3: 1 nets routed again
   limit pass 3: 1 slew and capacitance violations
   Error: route.tcl, 141 routed repair left 1 slew and capacitance violations and 20.909423 ps of setup slack at SS

Not done here: a global route of the finished layout from scratch reads the
worst setup 40.9 ps under the extraction (``make back-estimate-gap``), far
more than the stage's own incremental routes, which are what the flow
repairs on. That view was not brought within 10 ps.

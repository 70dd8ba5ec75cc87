r17: release 1.2 on the release bars
====================================

Commit 1973fe7 was cloned afresh, with an empty ``build/``, and built with
``make signoff SIGNOFF_FLAGS=--release``: the model checks, the four-state
check, the unit benches, synthesis, the layout to GDS, the project's own
layout checks, the whole sign-off run of the base, the timing ECO at
983.04 MHz with its own checks and equivalence, the whole sign-off run of
the ECO, the hand-off views of both revisions and the hold buffer table. The
target took 101 minutes on 4 threads a tool and exited 0. Both sign-off runs
compared their figures with ``runs/signoff.csv`` as committed in run r16.

A first clone, of commit dda32d4, stopped 15 minutes in, at the project's
pin order check: a sentence on run r16 had been written inside the pin
table that the check compares with the routed DEF. Commit 1973fe7 moves it
out of the table and changes nothing else; the remaining layout checks of
that first build (clocks, scan shift, clock tree, spares) were then run on it
and passed.

Base at 952.32 MHz
------------------

The routed DEF equals run r16's byte for byte, and the GDS differs only in
the date stamps of its library and structure headers, so the picture of
r16 (``r16_base.png``) is this layout's. Excerpt of the sign-off's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        39 of 39 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 373 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  routing      5 of 5 items passed, 688 s
   PASS  gatesim      22 of 22 items passed, 700 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 811 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  clocks       16 of 16 items passed, 2040 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check's one survivor is the result queue's guard against a pop
when empty (``rtl/scr_xt_result_queue.sv`` line 39), listed among the
known weaknesses in the README.

Timing ECO at 983.04 MHz
------------------------

The round is that of commit 18e757f: the same 1,310 cells as in r16, and one
net over a limit after its detailed route, routed again in one pass. The
ECO's DEF equals the one on which r16's electrical check passed alone.

.. code-block:: text

   touched           1310 (1.73 %, limit 2 %)
   nets routed again 404
   router violations 0 (0 in the base)
   slow     setup         -11.7       -296.4          8.1          0.0
   fast     hold           17.3          0.0         12.8          0.0
   limit pass 1: 1 nets over a limit
   limit pass 2: 0 nets over a limit

   PASS  equiv        6 of 6 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 329 s
         slew/func/SS: 0 pins over; worst rebuffer9181/Y 0.304 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 340 s
   PASS  frozen       10 of 10 items passed, 360 s
   PASS  routing      5 of 5 items passed, 647 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  drc          3 of 3 items passed, 882 s
   PASS  clocks       16 of 16 items passed, 2293 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the changed layout with its start: no change to
ports, logic, clock tree, pins, pin order, outline, or M8, M9 and their vias.

.. image:: r17_eco.png

The picture is ``make eco-picture`` (commit 73bc77a) on this build: the
ECO's layout with the 1,310 cells that the round touched in black: 1,120
carry the decoder's names, 28 the rate recovery's and one the DCI
extraction's, and the other 161 are buffers and remapped cells that the
layout added and that carry no unit's name.

Figures
-------

From the sign-off's reports of r17, with the cell leakage from
``make back-leakage`` and ``make eco-leakage`` (commit 4f43f35) on the same
build:

============================== ============ ============ ==============
figure                         base         ECO          limit
============================== ============ ============ ==============
period                         1050.067 ps  1017.253 ps
setup slack, SS                +21.1 ps     +8.7 ps      0
hold slack, FF                 +17.3 ps     +12.8 ps     0
static drop, VDD / VSS (SS)    1.24 / 1.78% 1.27 / 1.83% 2%
power (SS), sign-off           105.1 mW     107.6 mW
cell leakage, SS / TT          0.343 /      0.368 /
                               0.0414 mW    0.0455 mW
SLVT share of logic cells      3.8%         4.3%         25%
placed logic cells             75,876       75,881
port register skew, core_clk   39.7 ps      39.6 ps      52.5 ps
============================== ============ ============ ==============

The ECO's setup slack reads 8.684 ps against the 8.686 ps recorded from
the layout of commit 4cc13e0, and its wire length 738,684 um against
738,685 um: the record's ECO rows come from that layout, one rerouted net
away from this one, and lie within the record check's 2%.

Clock arrivals at the port registers are those of r16 to 0.1 ps in both
revisions (SS 349.4 and 349.5 ps, TT 261.3 and 259.0 ps, FF 211.6 and
207.4 ps for ``clk`` and ``s_axi_aclk``). The hand-off views were written
one corner a session from constraints without the port driver; the fast
view's clock-to-output at ``beam_valid`` reads 310.6 ps at its smallest
load against 568.0 ps in the slow view, so the fast view does not carry
slow delays. Hold buffers: 1,836, of them 378 on scan shift, as in r16
(see the next section for the step that added them).

Hold buffers by the step that added them
----------------------------------------

``make back-hold-buffers`` now reads the step that added each buffer from
the DEFs of the tree, global routing and detailed routing stages, from the
commit that adds this record. Run on this build's base:

.. code-block:: text

   class                     cts    detail_route    global_route
   port                      118             135              11
   inter_clock                99              27              69
   macro                     380             141             136
   scan_shift                 13             323              42
   function                    0             298              44

   class          margin     skew    short
   scan_shift        362       16        0
   function          342        0        0

   class        clocks             buffers   skew_ps   data_ps before_ps   dist_um
   scan_shift   same leaf              181       0.3      31.2      16.6       1.7
   scan_shift   same gate               81       6.8      38.4      16.3       7.9
   scan_shift   other gate             116      17.2      42.2       9.5      13.4

Of the 378 buffers on scan shift, 362 sit on steps that meet hold at FF on
the final layout without them ("margin": their slack less the buffers'
delay is at least zero, 16.6 ps on average between flops of one clock
leaf), and 16 on steps that skew alone takes below zero. 323 of the 378,
and 298 of the 342 on functional paths, were added by the repair rounds
after detailed routing, whose hold margin is 15 ps at FF. Those steps
stood under the margin when the rounds repaired them; at the end, without
their buffers, the steps within one gate's branch stand at 16 to 17 ps on
average, above it. The threshold recovery that follows the rounds slows cells, and the
rounds route nets again, but which of the two moved these steps was not
measured. The remaining scan shift buffers are thus mostly set by the
routed repair's margin. Skew still counts where a step crosses clock gates:
one step in 64 within a leaf is buffered, one in 13 between leaves of one
gate, and about one in three of the 225 steps across gates, which carry 116
of the buffers. Lowering the margin, or taking back the buffers whose paths
stand above it after the recovery, was not tried in this release. B0 takes
such buffers back in a stage after the recovery: 1,000 of its 1,706 hold
buffers went, 130 of the 150 on scan shift among them (run r21).

Routed repair's final check on a bad input
------------------------------------------

The stage of detailed routing was run again on the global routing database
of a second build of commit dda32d4 (same layout), with a copy of the
function constraints that adds ``set_max_delay 20 -from [get_ports
sym_strobe]``, a budget that no repair can meet. Its six rounds left no
slew or capacitance violation, and the stage stopped as it should:

.. code-block:: text

   round 6          slow  setup worst slack   -822.5 ps  WNS   -822.5 ps  TNS   -12149.2 ps
   round 6: 0 slew and capacitance violations
   Error: route.tcl, 327 routed repair left 0 slew and capacitance violations and -822.543945 ps of setup slack at SS

With ``set_max_transition 1 [get_ports sym_strobe]`` added instead, a slew
limit that no repair can meet at the port, the rounds and the three passes
that route offending nets again ended with one violation, and the stage
stopped:

.. code-block:: text

   round 6: 2 slew and capacitance violations
   limit pass 1: 1 nets routed again
   limit pass 3: 1 slew and capacitance violations
   Error: route.tcl, 327 routed repair left 1 slew and capacitance violations and 20.909423 ps of setup slack at SS

The passes route again only nets found through a cell pin: from the second
pass on they found no net for the port's violation, so a port net over a
limit is not routed again, only reported.

Not run here: the wire estimate measurement (``make back-wire-rc``), the
added-cell breakdown and the continuous integration run, which r16 and
commit dda32d4's CI cover for the same layout and scripts.

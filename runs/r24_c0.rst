r24: revision C0 at 983.04 MHz
==============================

C0's layout was built from commit 59da77b's scripts (the later commits add
tests, documents and make targets only), from synthesis at 983.04 MHz to
GDS in ``build/c0``, then signed off twice: a first run that failed only the
record, which had no C0 rows yet (28 checks passed, 29.9 minutes), and a
run with ``--record``, which wrote C0's rows into ``runs/signoff.csv`` and
gave SIGNOFF PASS with 28 checks (34.2 minutes):

.. code-block:: text

   PASS  drop/VDD  1.4354 % (at most 2), 9.04 mV at u_scl_decoder.g_path[2].u_mem.u_macro (206.468, 130.224)
   PASS  drop/VSS  0.88111 % (at most 2), 5.55 mV at u_beam_sched.u_schedule_ram.u_macro (211.693, 73.2)
   figures: bench_candidate_cycles=1867 synth_cells=63482 die_area_um2=34518 cell_area_um2=9882.1
     wire_length_um=6.324e+05 power_mw=106.9 period_ns=1.0172 setup_slack_ns=0.02984 hold_slack_ns=0.008125
   SIGNOFF PASS amagasaki_scr-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence of the routed netlist with A1's RTL (``make c0-equiv``) passed,
as did scan shift through the eight chains and the reset bypass in test
mode on C0's netlist (``make c0-check-reset-bypass``: ``CYCLE 66`` in test
mode against 62 in function, one-edge resets acting). The hand-off views
(``make c0-handoff``) were written, with the LEF at 235.008 by 146.88 um and
the pin order along each edge. The
layout stages from the tree to GDS and the project's own checks took 12.6
minutes on 4 threads a tool.

=================================== =================== ======================
figure                              target              C0
=================================== =================== ======================
setup at SS, sign-off               at least 0          +29.8 ps at 983.04 MHz
hold at SS and FF, sign-off         at least 0          +23.8 / +8.1 ps
core clock skew at SS / FF          at most 40 ps at SS 32.3 / 20.4 ps
mean insertion, reg - core, SS / FF within 15 ps        +1.7 / -4.0 ps
SLVT share                          at most 25%         3.2%
cell leakage at SS / TT                                 0.312 / 0.037 mW
static drop, VDD / VSS              at most 2% a rail   1.44 / 0.88%
power at SS, sign-off workload                          106.9 mW
instances (taps and fill left out)                      73,105
macros                              18                  18
hold buffers, on scan shift                             373, 34
spares, farthest kind               about 25 um         741 in 39 groups, 23.3 um
routing, DRC, LVS                   clean               clean
equivalence with A1's RTL           proved              proved
scan shift, 8 chains                passes              passes
=================================== =================== ======================

The clock figures come from ``make back-clock-tree`` (skew over all 12,138
flops of ``core_clk``), the buffers, leakage and spares from ``make
c0-run-back-hold-buffers``, ``c0-run-back-leakage`` and
``c0-run-back-check-spares``, the rest from the sign-off. No clock gate lay
more than 60 um from its tree buffer after the first build, so the tree was
built once. The drop map is ``r24_c0_drop.png``: VDD's worst is 9.0 mV at
path memory 2 and VSS's 5.6 mV at the schedule memory, at 0.63 V.

Macro clock lead. The tree stage measured each macro's slacks at two trial
leads and set its lead in three passes. The final leads at SS, by the tree
check, run from -13.8 to 84.1 ps (the schedule memory lowest, path memory 0
highest). Hold buffers at macro inputs, by ``make
c0-run-back-hold-buffers`` at FF in function:

.. code-block:: text

   hold_buffers mode func corner fast total 373 port 145 inter_clock 38 macro 154 scan_shift 34 function 2 other 0 untimed 0 wires extracted

Against B0's fixed lead of 40 ps, 154 buffers stand at macro inputs where B0
kept 477. The take-back removed 239 of C0's 393 there.

Hold margins. C0 ran with B0's margins. ``make c0-run-back-hold-steps``
then measured C0's own gaps on its final layout, each repair step's estimate
against the extraction over the endpoints within 50 ps of the worst, as the
99th percentile of the optimistic side: 13.7 ps at FF and 7.2 ps at SS on
placement estimates (margin 15), 4.7 and 4.4 ps at global routing (margin
10). B0's margins therefore cover C0's gaps, with 1.3 ps to spare after the
tree. Of the 373 buffers left, ``make c0-run-back-hold-needed`` finds 267
needed at FF or SS in a mode. It gives a reason for each of the other 106:
44 are within the take-back's 2 ps guard, 35 had their room taken by other
buffers on the same endpoints, and 27 were kept because taking them out
lost setup at SS in the trial (B0: 93, 61 and 9).

Threshold recovery. Routed repair at 983.04 MHz ended at +56.4 ps with 10.3%
SLVT. The recovery moved cells up where more than its 30 ps guard was left,
to +30.0 ps and 3.2% SLVT, and the cell leakage at SS fell from 0.562 to
0.313 mW.

What the L costs
----------------

B0 and C0 have the same RTL, bench, cell libraries, macros, hold margins,
take-back and spares. B0 is timed at 952.32 MHz and its grade, the timing
ECO of B0's routed database, at 983.04 MHz. C0 differs in its outline and
pins, its floorplan along the data flow, and the macro clock lead, so the
hold buffer figures below mix the outline's effect with the lead's.

=================================== ================== ================== ==================
figure                              B0 (r21), 952.32   B0 grade, 983.04   C0, 983.04
=================================== ================== ================== ==================
die area                            45,417 um2 (box)   same               34,518 um2
                                    34,063 um2 (L)
routed signal wire                  710,905 um         710,927 um         632,400 um
wire capacitance, sign-off          122.3 pF           122.3 pF           104.2 pF
global routing: gcell edges over    992, 873           no new global      3, 4
capacity, congestion entries                           route
congestion entries between the      784 (x 140 to      as B0              0
path groups                         270, y 0 to 84)
setup at SS, sign-off               +29.7 ps           +0.9 ps            +29.8 ps
setup at SS before recovery         +36.8 ps           -3.4 ps at the     +56.4 ps
                                                       ECO's start
hold at FF, sign-off                +8.9 ps            +8.9 ps            +8.1 ps
SLVT share                          3.7%               4.3%               3.2%
cell leakage at SS / TT             0.337 / 0.041 mW   0.364 / 0.045 mW   0.312 / 0.037 mW
power at SS, sign-off               105.0 mW           107.5 mW           106.9 mW
instances                           74,085             74,096             73,105
hold buffers, at macro inputs       706, 477           717, 477           373, 154
mean insertion core / reg at SS     385.0 / 388.2 ps   same tree          358.7 / 360.4 ps
mean insertion core / reg at FF     233.8 / 229.9 ps   same tree          217.3 / 213.3 ps
core clock skew at SS / FF          36.1 / 22.3 ps     same tree          32.3 / 20.4 ps
static drop VDD / VSS               1.24 / 1.78%       1.27 / 1.83%       1.44 / 0.88%
=================================== ================== ================== ==================

The ten worst setup endpoints at SS, by class (``scripts/path_classes.py``
on each sign-off run):

============ ============================================================ ==========================
layout       ten worst, by class                                          worst of each class
============ ============================================================ ==========================
B0           survivor select 5, macro write 3, processing elements 2,     processing elements 29.7,
             all 29.7 to 30.2 ps                                          survivor select 29.9,
                                                                          decoder control 33.3
B0 grade     decoder control 8 (``stage[0]`` to the ``curptr`` pointers   decoder control 0.9,
             of paths 1 and 6), survivor select 1, macro write 1,         survivor select 11.6,
             0.9 to 11.8 ps                                               macro write 11.8
C0           partial sums 3, survivor select 3, macro write 3, register   partial sums 29.8,
             bank 1, all 29.8 to 30.3 ps                                  survivor select 30.0,
                                                                          decoder control 31.2
============ ============================================================ ==========================

B0's and C0's worst paths all stand at the recovery's 30 ps guard, which
hides the rest of their margin, so the figures before the recovery and the
grade's say more. At 983.04 MHz the L sets the clock through the decoder's
pointer fanout. In B0 the decoder's stage counter (``stage[0]``) was placed
in the west arm at (82.5, 65.9) um, because the south arm was full, and the
pointer registers of paths 1 and 6 that it feeds stand in the south arm at
x 140 to 156 and y 11 to 27, about 100 to 120 um away. The ECO could bring
those paths only to +0.9 ps with 4.3% SLVT. In C0 the same counter stands at
(139.9, 66.4) um and those registers at x 150 to 173 and y 38 to 55, 25 to
45 um away. On the rectangle the same paths keep 31.2 ps after the
recovery has moved cells up to its guard, and routed repair ended 56.4 ps
inside the period where B0's layout, at the longer period, ended 36.8 ps
inside it. That is about 53 ps of setup at one clock, bought with 11% less
wire and 15% less wire capacitance, and it shows at global routing already,
where the L's south arm held 784 congestion entries and the band between
C0's path groups none.

The notch costs no function, no cycle and little area or power. The
instance count differs by 1.3%, power at 983.04 MHz by 0.6 mW, and both
layouts meet every limit, the drop included. The clock trees of the
rectangle are 25 ps shorter at SS, because the core's registers lie closer
to the tree's root at the south edge. The hold buffer count fell by half,
but most of that fall (477 to 154 at the macro inputs) comes from the lead
from timing, which B0 does not have, not from the outline. VDD's drop rose
from 1.24 to 1.44% because the M9 straps moved 0.7 um west, and VSS's fell
from 1.78 to 0.88% for the same reason.

Not done here: B0 was not laid out again with the lead from timing, so the
lead's share of the hold buffers is not separated from the outline's. C0 has
no speed grade and needs none. C0's own wire values at global routing were
not measured; it uses B0's.

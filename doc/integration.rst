Integration notes
=================

Amagasaki-SCR is delivered as one hardened block, ``amagasaki_scr``, in six
forms. The base (revision A0) runs ``core_clk`` at 952.32 MHz. The timing ECO
runs A0's function at 983.04 MHz and is made on the routed base by resizing
cells, swapping their thresholds and adding a few buffers, so it keeps the
base's outline, pins, macros and power grid. Revision A1 adds
``CTRL.sched_hold`` at 952.32 MHz and is made on the routed base in metal
alone, from the base's spare cells, so it keeps every cell, pin and the power
grid of the base. Revision B0 is the next base: A1's function, laid
out afresh on the same outline with the same pins in the same places and
order, so that it drops into the top in A1's place. Its speed grade at
983.04 MHz is a timing ECO of B0's routed database, as A0's is of A0's.
Revision C0 has A1's function on a rectangle for a top that puts the beam
controller east of the block, laid out at 983.04 MHz (see its own section). In
release 1.1 the base met 983.04 MHz as routed, the ECO changed no cell, and
the two revisions share one layout with their own constraints and timing
models.
These notes list what the repeater's top must provide for the block to work
as specified, and which views it should read for each revision.

Views
-----

``make handoff`` copies and writes the views of every revision into
``build/handoff``, one folder a revision (``make handoff-base``,
``make handoff-eco`` and ``make handoff-a1`` make one of them, and
``make b0-handoff`` makes B0's and its grade's). It reads each revision's final
database and never starts the layout flow, so that database must exist.

========== ========================= ========================== ===============================
revision   ``core_clk``              folder                     Liberty libraries
========== ========================= ========================== ===============================
base       952.32 MHz (1,050.067 ps) ``build/handoff/base``     ``amagasaki_scr_base_slow``,
                                                                ``_typical``, ``_fast``
timing ECO 983.04 MHz (1,017.253 ps) ``build/handoff/eco``      ``amagasaki_scr_eco_slow``,
                                                                ``_typical``, ``_fast``
A1         952.32 MHz (1,050.067 ps) ``build/handoff/a1``       ``amagasaki_scr_a1_slow``,
                                                                ``_typical``, ``_fast``
B0         952.32 MHz (1,050.067 ps) ``build/handoff/b0``       ``amagasaki_scr_b0_slow``,
                                                                ``_typical``, ``_fast``
B0 grade   983.04 MHz (1,017.253 ps) ``build/handoff/b0_eco``   ``amagasaki_scr_b0_eco_slow``,
                                                                ``_typical``, ``_fast``
========== ========================= ========================== ===============================

Each folder holds the routed database, the GDS, the abstract LEF, the
netlist without taps, fillers and decaps, the SPEF, the constraints of both
modes and the three timing models (SS, TT and FF). Its ``README.txt`` names
the files it was made from and gives their checksums. Take all files of a
revision from its own folder, because the ECO's and A1's netlists and
parasitics differ from the base's. A1's LEF equals the base's in every pin
and obstruction, so a top that changes from A0 to A1 needs a new GDS,
netlist, SPEF and timing models, and no new floorplan.

B0 changes nothing that the top's floorplan or firmware sees against A1.
Its LEF has A0's outline, pins, pin shapes and order along every edge, which
``make handoff-check-lef-b0`` and ``make handoff-check-lef-b0_eco`` check
against A0's released abstract (``flow/b0/a0_abstract.lef``), and its
register map, reset values and ``CTRL.sched_hold`` are A1's. Everything
else is new: the GDS, netlist, SPEF, the timing models and their clock
insertion, the scan chains' contents and so the test patterns, and the
spare cells.

Each timing model is written in a session of its own with only its corner
loaded, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models are written
without the ports' driving cell, so the top's own drivers count once. They
model the function mode at the revision's period. The models leave out the
block's reset exceptions, so they show setup and hold checks on ``rst_n``
and ``s_axi_aresetn`` that the block does not need. Time both pins as
asynchronous at the top, as the block's constraints do.

The constraint files are written out resolved at the revision's period, with
no helper script to source. Each port budget is counted from a register
clock pin inside the block (``-reference_pin``), so the files serve flat
timing with the netlist and SPEF. Scan shift is timed that way too, with the
``shift`` constraints.

B0 and its grade meet hold at FF by +6.2 and +10.1 ps in the sign-off (run
r31), against A0's +17.4 ps, because B0's layout takes hold buffers back
down to a margin of 5 ps. C0 and D0 do the same and keep +9.5 and +9.1 ps.
The sign-off tool's notes on closing report that flat timing at a top has
read hold inside a block 4 to 6 ps worse than the block timed alone. No run
of this project measured that, but the margin left is of the same size, so
the top should time B0, its grade, C0 and D0 flat with their netlists and
SPEF.

Clocks
------

``clk`` carries ``core_clk`` and ``s_axi_aclk`` carries ``reg_clk`` at half
that rate. Both come from the repeater's one clock generator at a fixed
phase, each rising edge of ``s_axi_aclk`` on a rising edge of ``clk``. The
block times every path between the two clocks as one core cycle with 25 ps
of extra uncertainty, so the top must deliver the two pins within 25 ps of
each other at every corner, in both revisions. Both pins carry the 100 MHz
shift clock in scan shift.

Inside the block each clock has its own tree, and the register tree carries
a delay at its root that brings its mean arrival at the registers to the
core tree's. In A0 the two means differ by 9.7 ps at SS, 5.6 ps at TT and
2.4 ps at FF (run r31), so the top can treat the block's registers of both clocks as one
clock with one insertion delay. The block's own timing covers the paths
between the clocks, given the 25 ps at the pins, which the top must still
keep.

The port budgets count from the mean clock arrival at the block's registers,
so the top should clock the flops at the other end of each port at about
that time. Any difference comes out of the top's share of the period. The
insertion delay below is the mean clock arrival at the block's port
registers, from the clocks check of the sign-off run named. The timing
models also carry the earliest and latest clock tree paths of each pin.

============== ========== ==================== ==========================
revision       corner     ``clk`` (core_clk)   ``s_axi_aclk`` (reg_clk)
============== ========== ==================== ==========================
base (r31)     SS         375.0 ps             385.9 ps
base (r31)     TT         279.2 ps             285.7 ps
base (r31)     FF         225.4 ps             228.3 ps
ECO (r31)      SS         375.0 ps             385.9 ps
ECO (r31)      TT         279.2 ps             285.7 ps
ECO (r31)      FF         225.5 ps             228.3 ps
B0 (r31)       SS         359.3 ps             352.0 ps
B0 (r31)       TT         267.4 ps             262.5 ps
B0 (r31)       FF         215.7 ps             211.2 ps
B0 grade (r31) SS         359.4 ps             352.0 ps
B0 grade (r31) TT         267.5 ps             262.5 ps
B0 grade (r31) FF         215.8 ps             211.2 ps
C0 (r31)       SS         348.2 ps             364.4 ps
C0 (r31)       TT         259.9 ps             270.8 ps
C0 (r31)       FF         210.1 ps             217.2 ps
D0 (r31)       SS         352.9 ps             367.0 ps
D0 (r31)       TT         263.9 ps             271.7 ps
D0 (r31)       FF         213.9 ps             217.1 ps
============== ========== ==================== ==========================

B0's grade keeps B0's tree, and its arrivals at the port registers equal
B0's to 0.1 ps (run r21). A top that changes from A1 to B0 must take B0's
insertion delays, which are 9 to 14 ps later at SS than A0's and A1's.

The ECO leaves the clock tree's cells and places as they are, so its
arrivals differ from the base's only by the loads of the cells it changed.
Run r16 gave the same arrivals to 0.1 ps.

Release 1.0 (runs r08 and r09) did not balance the trees. Its registers saw
``s_axi_aclk`` about 150 ps earlier than ``clk`` at SS and 89 ps earlier at
FF, so a top built against its views must be balanced again for 1.1.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain.
Both are asynchronous and active low, and each can be asserted alone, in any
order and in any cycle. Each pin clears a two-flop synchronizer of its own
domain directly, whose output gates the domain's handshake outputs and then
passes two more flops before it resets the domain's logic synchronously.
Release is taken up by the synchronizer, so the top needs no timing on it.

The eight handshake outputs (``llr_ready``, ``beam_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid`` and ``irq``) therefore fall when a pin asserts, not on an
edge of their clock. A receiver that the same pin does not reset, such as
the demapper or the beam controller, must allow for that. The top either
resets those receivers from the same pin, or asserts the pin on an edge of
the domain's clock and times the path from the pin through the block, whose
share is in the table below: one period of the clock less the output's
budget. Flat timing with the netlist must let the timer follow clear arcs
(``sta_preset_clear_arcs_enabled``), as the block's constraints do; the
resolved constraint files do not carry that setting.

==================================== ========================== =================
figure                               ``rst_n``                  ``s_axi_aresetn``
==================================== ========================== =================
minimum low time                     8 core cycles              8 register cycles
minimum low time, base               8.40 ns                    16.80 ns
minimum low time, timing ECO         8.14 ns                    16.28 ns
handshake outputs low, base          630 ps (``beam_valid``),   945 ps
                                     683 ps (``llr_ready``)
handshake outputs low, timing ECO    610 ps, 661 ps             916 ps
handshake outputs low, worst layout  580 ps (C0)                447 ps (D0)
logic in reset after the pin falls   3rd edge                   3rd edge
synchronizer released                2nd edge                   2nd edge
logic out of reset                   4th edge                   4th edge
first transfer after the pin rises   5th edge                   5th edge
==================================== ========================== =================

The worst layout row is the longest delay that ``scripts/reset_outputs.tcl``
measured on the seven routed forms of run r31, at SS.

Edges are rising edges of the domain's own clock, counted from the pin's
change. The low time covers the 3 edges to assert, one edge of synchronous
reset, and the 4-stage beam pipeline, which must empty with ``beam_valid``
low. A core reset alone clears all core state and answers core-domain AXI
accesses with SLVERR. A register reset alone returns the configuration to
its reset values and ends the candidate list, while each candidate already
started completes with the configuration that it started with. In ``test_mode`` both
resets bypass the synchronizers and act directly.

Ports and timing
----------------

Each port budget is the share of its clock's period that the block leaves to
the top: the input delay of an input, or the output delay of an output,
counted from the mean clock arrival at the block's registers. The top's own
logic and wires must fit in that share, and the block uses the rest. Every
port also has a minimum delay of 0, so the top closes hold on its side of
each port path from the same reference. The figures below are those of the
resolved constraints of each revision.

============================================== ===== ===== ========= ========
port group                                     clock share base (ps) ECO (ps)
============================================== ===== ===== ========= ========
LLR input (``llr_*`` inputs and ``llr_ready``) core  35%   367.5     356.0
symbol timing (``sym_*``)                      core  45%   472.5     457.8
beam command (``beam_*``)                      core  40%   420.0     406.9
scan ports, idle in function                   core  30%   315.0     305.2
AXI4-Lite (``s_axi_*``) and ``irq``            reg   55%   1,155.1   1,119.0
============================================== ===== ===== ========= ========

A1 and B0 have the base's budgets, and B0's grade the ECO's, since each revision is timed with the same constraints at its own period.
In scan shift every port has 30% of the 10,000 ps shift period (3,000 ps).
The resets are bounded inside the block to one core period from the pin to
the synchronizer flops (1,050.1 ps in the base, 1,017.3 ps in the ECO),
whatever the clock latency. The block's constraints drive each input with a
``BUFx2_ASAP7_75t_R`` and load each port with 4 fF.

Notch pin order
~~~~~~~~~~~~~~~

The symbol timing and beam command pins stand on the two inner edges of the
notch that holds the beam controller, and the beam controller's pins should
follow their order to keep the wires short. The beam command is sampled by
the beam controller exactly 4 core cycles after the strobe. Both revisions
have the same pins.

The pins of later runs are the same where ``make back-check-pin-order``
passes on their routed base; it compares the table below with the DEF.

The pins stand 0.576 um apart from the inner corner, on 48 nm tracks. A pin
whose place falls within 0.2 um of the centre of an M5 supply strap (x =
0.3 + 2.7k um) would break the strap's wide-metal and end-of-line spacing,
so the floorplan moves it east one track at a time until it is clear. The
next pin keeps its own place, so the gap after a moved pin is shorter. Four
beam pins are moved in this way:

================ ============ ========== ========== ===============
port             at the pitch in the DEF moved (um) strap at x (um)
================ ============ ========== ========== ===============
``beam_id[3]``   138.108      138.204    0.096      138.0
``beam_gain[0]`` 143.292      143.628    0.336      143.4
``beam_gain[5]`` 146.172      146.316    0.144      146.1
``beam_tag[6]``  151.356      151.740    0.384      151.5
================ ============ ========== ========== ===============

The strap at x = 151.5 um stops at y = 48.1 um, below path memory 0, which
hangs from the notch's edge there, so ``beam_tag[6]`` moved for a strap that
does not reach the notch. The symbol timing pins are on M4 and all stand on
the pitch. The generated table below gives every pin where the routed DEF
has it, and the routed DEFs of A0, its grade, A1, B0 and B0's grade from
run r25 all pass ``make back-check-pin-order`` against it.

.. pin order begin

Generated by ``scripts/pin_order.py`` from the routed base DEF of run r12.

Symbol timing pins, up the notch's west edge from the inner corner:

===== ================ ===== ======= ====== ================
order port             layer x (um)  y (um) from corner (um)
===== ================ ===== ======= ====== ================
1     ``sym_strobe``   M4    134.684 85.260 1.020
2     ``sym_index[0]`` M4    134.684 85.836 1.596
3     ``sym_index[1]`` M4    134.684 86.412 2.172
4     ``sym_index[2]`` M4    134.684 86.988 2.748
5     ``sym_index[3]`` M4    134.684 87.564 3.324
6     ``sym_slot[0]``  M4    134.684 88.140 3.900
7     ``sym_slot[1]``  M4    134.684 88.716 4.476
8     ``sym_slot[2]``  M4    134.684 89.292 5.052
9     ``sym_slot[3]``  M4    134.684 89.868 5.628
10    ``sym_slot[4]``  M4    134.684 90.444 6.204
11    ``sym_slot[5]``  M4    134.684 91.020 6.780
12    ``sym_slot[6]``  M4    134.684 91.596 7.356
13    ``sym_slot[7]``  M4    134.684 92.172 7.932
===== ================ ===== ======= ====== ================

Beam command pins, east along the notch's south edge from the inner corner:

===== ================ ===== ======= ====== ================
order port             layer x (um)  y (um) from corner (um)
===== ================ ===== ======= ====== ================
1     ``beam_valid``   M5    135.804 84.140 1.020
2     ``beam_id[0]``   M5    136.380 84.140 1.596
3     ``beam_id[1]``   M5    136.956 84.140 2.172
4     ``beam_id[2]``   M5    137.532 84.140 2.748
5     ``beam_id[3]``   M5    138.204 84.140 3.420
6     ``beam_id[4]``   M5    138.684 84.140 3.900
7     ``beam_id[5]``   M5    139.260 84.140 4.476
8     ``beam_id[6]``   M5    139.836 84.140 5.052
9     ``beam_id[7]``   M5    140.412 84.140 5.628
10    ``beam_bh[0]``   M5    140.988 84.140 6.204
11    ``beam_bh[1]``   M5    141.564 84.140 6.780
12    ``beam_bh[2]``   M5    142.140 84.140 7.356
13    ``beam_bh[3]``   M5    142.716 84.140 7.932
14    ``beam_gain[0]`` M5    143.628 84.140 8.844
15    ``beam_gain[1]`` M5    143.868 84.140 9.084
16    ``beam_gain[2]`` M5    144.444 84.140 9.660
17    ``beam_gain[3]`` M5    145.020 84.140 10.236
18    ``beam_gain[4]`` M5    145.596 84.140 10.812
19    ``beam_gain[5]`` M5    146.316 84.140 11.532
20    ``beam_ul``      M5    146.748 84.140 11.964
21    ``beam_fwd``     M5    147.324 84.140 12.540
22    ``beam_tag[0]``  M5    147.900 84.140 13.116
23    ``beam_tag[1]``  M5    148.476 84.140 13.692
24    ``beam_tag[2]``  M5    149.052 84.140 14.268
25    ``beam_tag[3]``  M5    149.628 84.140 14.844
26    ``beam_tag[4]``  M5    150.204 84.140 15.420
27    ``beam_tag[5]``  M5    150.780 84.140 15.996
28    ``beam_tag[6]``  M5    151.740 84.140 16.956
29    ``beam_tag[7]``  M5    151.932 84.140 17.148
===== ================ ===== ======= ====== ================

.. pin order end

Power
-----

The block's supplies, ``VDD`` and ``VSS``, are reached on its M9 straps,
which run north to south, 1.6 um wide and 10.8 um apart for each net, with
the two nets 5.4 um apart. Over the west arm they run the block's full
height, and over the south arm they end at y = 83.24 um, below the notch.
The pin list of the DEF and LEF also holds the ends of the lower rails and
straps where they meet the outline, but the top connects on M9. Every
revision has the same straps (routed base of run r17, and B0 of run r21):

==== ===== ====== ============================================
pin  layer straps lower left x of each strap (um)
==== ===== ====== ============================================
VDD  M9    25     7.2 to 266.4
VSS  M9    25     1.8 to 261.0
==== ===== ====== ============================================

The block may take 2% of the supply per rail as static drop at SS
(12.6 mV at 0.63 V), counted from its M9 pins with an ideal supply along
every strap. The top must meet every strap on M9 for that figure to hold,
and must add its own drop to those pins when it sums the drops of its
levels. The figures below are from the drop check of the sign-off run
named, with the memories' power taken as their Liberty power plus the
fixed figures of the requirements.

========== ======================================= =======================================
revision   ``VDD``                                 ``VSS``
========== ======================================= =======================================
base (r17) 1.24% (7.8 mV), at path memory 1        1.78% (11.2 mV), at the schedule memory
ECO (r17)  1.27% (8.0 mV), at path memory 1        1.83% (11.5 mV), at the schedule memory
B0 (r21)   1.24% (7.8 mV), at path memory 1        1.78% (11.2 mV), at the schedule memory
B0 grade   1.27% (8.0 mV), at path memory 1        1.83% (11.5 mV), at the schedule memory
C0 (r24)   1.44% (9.0 mV), at path memory 2        0.88% (5.6 mV), at the schedule memory
D0 (r28)   0.56% (3.5 mV), at path memory 1's tap  0.38% (2.4 mV), at a queue memory's tap
========== ======================================= =======================================

Spare cells
-----------

A0 carries 42 groups of spare cells (756 cells, named
``spare_NN_<cell>_<count>``) for a fix in metal alone, and every standard-cell
row lies within 25 um of a group. B0 carries 42 groups of 19 cells (798),
among them a clock gate, an asynchronous-reset flop and four larger LVT
cells in every group, and every row lies within 25 um of the nearest cell of
each kind (24.0 um at worst). The specification lists B0's mix. Such a fix keeps the block's outline, pins,
LEF and power grid, so the top needs only the new GDS, netlist, SPEF and
timing models. The spares' inputs are tied and their outputs open, and they
are in neither revision's timing. B0's and C0's spare clock gates have every
input tied, so a fix that uses one adds a gated branch after the tree was
balanced. Such a fix changes the clock insertion of the flops behind it, and
the top must take it from the new timing models.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the shift clock. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``,
seven in the core domain and one in the register domain. Release 1.2 orders
each chain against the clock tree. A chain keeps its flops, but their order
and the chain's inversions differ from 1.1, so test patterns must be
generated again from the release's netlist. ``test_mode`` must be
0 and ``scan_en`` 0 in function.

Revision A1 puts its new flop, the spare ``spare_17_sdfhx1_1`` that holds
``sched_hold``, on the register-domain chain (``scan_in[7]``) just ahead of
``cand_k[9][4]``. That chain has 744 flops in A1 against 743 in A0 and
one more inversion, so that it no longer inverts from end to end
(``make a1-check-scan``). A1 therefore needs its own test patterns,
generated from A1's netlist. The other seven chains are as in A0. In scan capture the new flop
captures only when the configuration clock pulses, and the strobe's gate in
spare group 18 is seen only through the valid flags.

B0 is placed afresh, so every chain has other flops in another order. It
keeps the eight chains, their ports and their clocks (seven on ``core_clk``,
chain 7 on ``reg_clk`` with 744 flops), and needs test patterns generated
from B0's netlist. The grade keeps B0's chains. B0's spare scan flops are on
no chain.

No fault coverage is measured for any revision, because the flow has no
ATPG, and the spare inputs left on their ties cannot be tested. The 18
memories have no built-in self-test and no test access of their own, so the
block comes with no memory test.

Registers
---------

Firmware tells the revisions apart by ``CTRL`` bit 1: it reads back as
written in A1 and always reads 0 in A0. The interface notes give the bit's
effect on the schedule and on a strobe that meets a ``CTRL`` write.

A0's timing ECO keeps A0's function, so the bit reads 0 there too. An A1 at
983.04 MHz would need the timing ECO made again on A1's database, which was
never done. A top that needs the hold at that clock takes B0's grade (run
r21) or C0 (run r24), which have A1's function.

Revision C0
-----------

C0 is the block for a single-panel repeater, whose top puts the beam
controller east of the block. It is a plain rectangle, 235.008 x 146.880 um,
and runs ``core_clk`` at 983.04 MHz (1,017.253 ps) and ``reg_clk`` at half
that, closed there by its own layout. ``make c0-handoff`` writes its views
into ``build/handoff/c0``, with the same files as the other revisions and
the Liberty libraries ``amagasaki_scr_c0_slow``, ``_typical`` and ``_fast``
at 983.04 MHz, each written alone.

What C0 keeps from B0: the function, which is A1's, with the same ports,
register map, reset values and ``CTRL.sched_hold``, the resets and their
figures above, the two clocks and the 25 ps that the top must hold between
their pins, the port budgets as shares of the period (the ECO column of the
table above), and the eight scan chains with their ports and clocks.

What differs: everything the top's floorplan and test program see.

- The outline and the LEF. C0's abstract has nothing in common with A0's or
  B0's L.
- The pin edges. The LLR pins stay on the west edge but stand at a pitch of
  0.48 um, so their places differ from B0's. The beam command and symbol
  timing pins stand on the east edge, and the AXI4-Lite, clock, reset and
  test pins on the south edge as in B0.
- The supply straps. The M9 straps start 0.7 um further west than B0's.
- The GDS, netlist, SPEF, timing models and clock insertion.
- The scan chains' contents, and so the test patterns, which must be
  generated from C0's netlist. Chains 0 to 6 hold 1,733 or 1,734 core flops
  each and chain 7 the 744 register-domain flops.
- The spare cells: 39 groups of B0's mix of 19, every row within 23.3 um of
  the nearest cell of each kind.

============ ===== ======= ========================================== ===================
edge         layer pitch   pins, in order from the south or west end   span (um)
============ ===== ======= ========================================== ===================
west         M4    0.48 um ``llr_valid``, ``llr_ready``,              y 65.100 to 100.620
                           ``llr_last``, ``llr_slot[0..7]``,
                           ``llr_data[0..63]``
east         M4    0.576   ``beam_valid``, ``beam_id[0..7]``,         y 61.644 to 85.260
                   um      ``beam_bh[0..3]``, ``beam_gain[0..5]``,
                           ``beam_ul``, ``beam_fwd``,
                           ``beam_tag[0..7]``, ``sym_strobe``,
                           ``sym_index[0..3]``, ``sym_slot[0..7]``
south        M5    0.576   clocks, resets, test and scan pins, then   x 3.996 to 82.332
                   um      the AXI4-Lite port and ``irq``, as B0
============ ===== ======= ========================================== ===================

The south edge's pins are on M5 and follow the strap rule of the notch's
beam pins (Notch pin order), so 20 of its 137 pins stand 0.048 to 0.432 um
east of their place at the pitch, as in A0 and B0. The east edge is on M4,
and its pins all stand on the pitch. The hand-off's
``amagasaki_scr.pins.txt`` gives every pin's place, checked against the
routed DEF by ``scripts/check_pins.py``. The beam controller samples the
beam command 4 core cycles after the strobe, as before.

C0's M9 straps run the block's full height, 22 a net: ``VDD`` with its lower
left x from 6.5 to 233.3 um and ``VSS`` from 1.1 to 227.9 um, 10.8 um apart.
Its clock insertion and static drop are in the tables of the sections on
clocks and power, from sign-off run r24. Its clock trees are about 25 ps
shorter at SS than B0's, so a top that takes C0 must balance to C0's
figures.

Revision D0
-----------

D0 is C0 at lower power. It takes C0's place in the single-panel repeater's
top with nothing changed in the top's floorplan, wiring or firmware: the
outline, LEF pins and pin order, the M9 supply straps, the ports, the
function, register map and reset values, the clocks and their 25 ps, the
port budgets and the eight scan chains' ports and clocks are C0's. ``make
handoff-check-lef-d0`` holds D0's abstract against C0's, and ``make
d0-handoff`` writes its views into ``build/handoff/d0`` with the Liberty
libraries ``amagasaki_scr_d0_slow``, ``_typical`` and ``_fast`` at
983.04 MHz, each written alone.

What differs, as between any two layouts: the GDS, netlist, SPEF, timing
models and clock insertion (the table in the section on clocks), the scan
chains' contents and so the test patterns, which must be generated from
D0's netlist, and the spare cells' places. D0's hold at FF is +9.1 ps in
the sign-off (run r31), against C0's +9.5 ps, so the advice to time it flat
with its netlist and SPEF holds for D0 too.

Each memory's clock passes through a clock gate whose enable is the
memory's own enable, so a memory is clocked only in the cycles in which it
reads or writes. The gates' test pins are tied low, so in scan shift a
memory's clock follows its enable, driven by the shifting flops, as C0's
memories took every edge. The block still has no memory test.

D0 draws 45.6 mW at SS on the sign-off's workload against C0's 107.3 mW
(run r31), in the same workload time, 57.5% less energy. In run r28, of the
61.3 mW saved, 61.4 mW is at the memories' clock pins, whose timing views charge
each edge the same whether the memory is enabled or not. The top's power
budget should take D0's figure with that caveat: on memories whose own
enable already stops their internal clock, C0 would draw about 45.5 mW too,
and the gates would save only about 0.26 mW. The 26.0 mW of fixed memory
power in both figures are the requirements' own. The static drop fell with
the memories' current, to 0.56% on ``VDD`` and 0.38% on ``VSS``.

Releases
========

This document holds one section per release of ``amagasaki_scr``, newest
last, and each release stays buildable from its own commit as far as its
release run shows, because every release run built that commit from a clean
clone with an empty ``build/``.

======= ============ =========== ================ ====================================== ================
release commit       release run records compared levels                                 verdict
======= ============ =========== ================ ====================================== ================
1.0     ``aab2e90``  r10         r08, r09         A0, A0's grade                         both pass
1.1     ``f71a3c1``  r14         r12, r13         A0, A0's grade                         grade fails
                                                                                         frozen (tool)
1.2     ``1973fe7``  r17         r16              A0, A0's grade                         both pass
1.3     ``3aa2ec0``  r19         r18              A0, A0's grade, A1                     all pass
1.4     ``fed6414``  r22         r21              A0, A0's grade, A1, B0, B0's grade     all pass, one
                                                                                         run repeated
1.5     ``9253a12``  r25         r24              A0, A0's grade, A1, B0, B0's grade, C0 all pass
1.6     ``022da67``  r26         none             no layout built, those of 1.5          CI passes
1.7     ``8b03041``  r29         r28              A0, A0's grade, A1, B0, B0's grade,    all pass
                                                  C0, D0
======= ============ =========== ================ ====================================== ================

Every release from 1.0 to 1.7 except 1.1 passed the release bars at every
level, and 1.6 keeps 1.5's layouts. Only the records of releases 1.1 and
1.6 name a CI run of the release commit. Release 1.2's record points to r16
and the CI of ``dda32d4`` for the same layout and scripts, and the records
of releases 1.0, 1.3, 1.4 and 1.5 name none.

Release 1.0
-----------

Release 1.0 is commit ``aab2e90``. Its release run is r10
(``runs/r10_release.rst``), ``make signoff SIGNOFF_FLAGS=--release`` in 62
minutes, which compared both sign-off runs with the record written by the
recording runs r08 (base) and r09 (ECO).

As the first release it holds the base (A0, ``amagasaki_scr``) at
952.32 MHz and its timing ECO (``amagasaki_scr-eco``) at 983.04 MHz. The
base gave SIGNOFF PASS with 28 checks and the ECO with 29 (r10). The
rebuilt DEF equals the one that r08 judged at +50.0 ps of setup, +17.2 ps
of hold and 1.78% drop (r08). The ECO is one round that touched 26 cells and
reached +29.0 ps at 983.04 MHz (r09).

The lock check was not applicable in the clone, because the locked limits
are kept outside the repository. Runs r08 and r09, made in the working
checkout, passed it. The record names no CI run for this commit.

Release 1.1
-----------

Release 1.1 is commit ``f71a3c1``. Its release run is r14
(``runs/r14_release.rst``), ``make signoff SIGNOFF_FLAGS=--release`` in 78
minutes, compared with the rows of recording runs r12 (base) and r13 (ECO).

The base gained a register clock delay that balances the two clocks, 756
spare cells in 42 groups within 23.0 um of every row point, and the flow's
own extraction. Setup at SS rose from +50.0 to +76.4 ps, SLVT from 8.0% to
12.5%, and hold buffers fell from 2,769 to 2,426 (r12). The ECO found no
endpoint under its 15 ps margin and changed no cell (r13).

The base gave SIGNOFF PASS with 28 checks. The ECO passed 28 checks and
failed the release bars on its open tool item, the frozen check that refuses
a final layout equal to its start, so ``make signoff`` ended non-zero (r14).
The lock check was again not applicable in the clone. CI passed its 8 steps
from a clean clone of the same commit (r14).

Release 1.2
-----------

Release 1.2 is commit ``1973fe7``. Its release run is r17
(``runs/r17_release.rst``), ``make signoff SIGNOFF_FLAGS=--release`` in 101
minutes, compared with the record renewed by recording run r16
(``runs/r16_release.rst``).

The base was rebuilt with measured wire values at global routing, scan
chains stitched again against the clock tree, clock gate repeaters, and a
threshold recovery with a 30 ps guard (r15). Setup at SS fell from +76.4 to
+21.1 ps, SLVT from 12.5% to 3.8%, cell leakage at SS from 0.644 to
0.343 mW and hold buffers from 2,426 to 1,836 (r16). The ECO became a real
round of 1,310 cells (1.73%) at +8.7 ps, and the base gave SIGNOFF PASS with
29 checks and the ECO with 30 (r17).

A first clone, of ``dda32d4``, stopped at the pin order check on a sentence
inside the pin table, which ``1973fe7`` moves out. The run did not measure
the wire values, break down the added cells or run CI, and points to r16 and
the CI of ``dda32d4`` for the same layout and scripts (r17).

Release 1.3
-----------

Release 1.3 is commit ``3aa2ec0``. Its release run is r19
(``runs/r19_release.rst``), ``make signoff SIGNOFF_FLAGS=--release`` in
137.5 minutes, compared with the record as recording run r18
(``runs/r18_a1.rst``) left it. That run added A1's rows and renewed the
ECO's on r17's released layout.

Revision A1 adds ``CTRL.sched_hold`` in metal on the routed base of 1.2. It
uses 11 spare cells of groups 17 and 18, adds, removes, resizes or moves no
cell, and routes the 27 touched nets again (r18). The base's DEF equals
1.2's byte for byte, and the ECO's equals r17's. SIGNOFF PASS was given for
the base (29 checks), the ECO (30) and A1 (30), with A1 at +21.1 ps of
setup and +17.3 ps of hold and its frozen check comparing it with the base
(r19).

The r19 record lists nothing left unchecked, but it names no CI run. In r18
the sign-off's mutant check drew none of its 50 mutants from A1's new lines,
so the ten planted faults of ``make a1-faults`` stand in for them.

Release 1.4
-----------

Release 1.4 is commit ``fed6414``. Its release run is r22
(``runs/r22_release.rst``), in which ``make signoff-a0`` and ``make
signoff-b0`` ran side by side from one clean clone with
``SIGNOFF_FLAGS=--release`` in 169.7 minutes, compared with the record of
recording run r21 (``runs/r21_b0.rst``).

Revision B0 lays A1's function out afresh on A0's outline and pins, with a
timing ECO as its 983.04 MHz grade. Its clock tree is built with the gate
repeaters in place (core skew at SS 36.1 ps against A0's 61.6 ps), and a
take-back stage removes 1,000 of 1,706 hold buffers. B0 reads +29.7 ps of
setup and +8.9 ps of hold, and its grade +0.9 ps with 1.88% of instances
touched (r21). All five levels gave SIGNOFF PASS, and every routed DEF
equals its predecessor's (r22).

With two sign-off runs at full parallelism the memory ran out, and the
grade's run was stopped (``Error 137``). It was run again in the same
checkout at ``-j 4`` and passed (r22). The record names no CI run. Run r21
ran no mutant or bench check of the grade beyond the sign-off's.

Release 1.5
-----------

Release 1.5 is commit ``9253a12``. Its release run is r25
(``runs/r25_release.rst``), in which three parts (``make signoff-a0``,
``signoff-b0`` and ``signoff-c0``) ran side by side from one clean clone with
``SIGNOFF_FLAGS="--release -j 4"`` in 171, 114 and 76 minutes, compared
with the record of recording run r24 (``runs/r24_c0.rst``).

Revision C0 puts A1's function on a 235.008 x 146.88 um rectangle and is
laid out at 983.04 MHz without an ECO round, with each macro's clock lead
taken from its own slacks. It reads +29.8 ps of setup and +8.1 ps of hold
at 3.2% SLVT, with 154 hold buffers at macro inputs where B0 kept 477 (r24).
All six levels gave SIGNOFF PASS, and every routed DEF equals its
predecessor's byte for byte (r25).

No step ran twice. At one sample 39 GB of the machine's 47 GB were in use
(r25). The record names no CI run. Run r24 did not lay B0 out again with the
lead from timing, so the lead's share of the fall in macro hold buffers is
unknown, and C0's own wire values were not measured.

Release 1.6
-----------

Release 1.6 is commit ``022da67``, checked by run r26
(``runs/r26_release.rst``). It builds no layout: ``git diff --stat 9253a12
022da67`` over ``rtl``, ``constraints``, ``flow``, ``design*.json``,
``signoff``, ``Makefile``, ``tools``, ``tests``, ``tb``, ``tb_a1``,
``model``, ``models`` and ``.ci`` prints nothing, and under ``scripts``
only ``scripts/ci.sh`` changed, which ``make signoff`` does not run. The
layouts, sign-off figures and hand-off views are those of release 1.5
(r25).

CI now runs its steps side by side within the machine's cores and took
358, 358 and 361 s in three runs from clean checkouts on 15 cores,
against about 17 minutes with the steps in a row (r26). A planted decoder
fault and a removed settings file made it fail, with each failing step and
the steps after it listed (r26). The README was cut to the block, its
targets and its known limitations. Each weakness that it listed is stated
once in the document where it belongs, and its figures and those of the
integration notes were checked against the run records, with two figures
of the integration notes corrected (r26).

Run r26 ran CI and ``signoff lock`` only. It ran no layout stage, no whole
sign-off run and no routed equivalence, since none of their inputs changed.

Release 1.7
-----------

Release 1.7 is commit ``8b03041``, built and judged by release run r29
(``runs/r29_release.rst``), which compared every sign-off run with the
record as run r28 left it. It adds revision D0 (``amagasaki_scr-d0``): C0
with each memory's clock gated by the memory's own enable, on C0's
rectangle, pins and grid, held to C0's figures and to a power goal of
96.2 mW. D0 gave SIGNOFF PASS with 29 checks at 45.6 mW against C0's
106.9 mW on the same workload entry, in the same workload time with 57.3%
less energy (r28, r29). Every earlier level gave SIGNOFF PASS again, and
every routed DEF, D0's included, equals its predecessor's byte for byte
(r29).

Before D0 came run r27, which split C0's power by group, unit and kind:
68.8 mW of the 106.9 mW is the memories' clock pins, which toggle in every
cycle while the workload enables the memories in 0.2 to 18.8% of them. The
specification's D0 section planned 61.4 mW from the memory clock gates and
took no lever on the paths that set the clock. The design review of that
section (rows Z1 to Z16, and the plan's findings R8 to R12) came before D0's
RTL was committed. The saving lies in the memories' timing views, which
charge each clock edge whether the memory is enabled or not, which the
specification, the README and the integration notes state. D0 brings its
own tests (the gate checks, four planted gate faults, a port comparison
with A1, a four-state run of its netlist, the RTL equivalence with each
gate read as a load enable) and the flow's power figure at each stage. The
points left open by r26 were settled: a candidate takes 1,867 cycles, r18's
27 and 28 rerouted nets count different things, and the four beam pins off
the pitch stand where the strap rule put them.

Commits after ``8b03041`` change documents, run records and the flow's
power figure (``flow/power.mk``, ``scripts/stage_power.tcl``,
``scripts/workload_activity.sh`` and one variable of ``tools/tools.mk``),
which ``make signoff`` does not run: ``git diff --stat 8b03041`` over
``rtl``, ``constraints``, ``design*.json``, ``signoff``, ``Makefile``,
``tests``, ``tb``, ``tb_a1``, ``model``, ``models`` and ``.ci`` prints
nothing.

CI gained D0's placement, early sign-off, bench runs and own tests, 32
steps in all, and took 527, 506 and 486 s in three runs from clean
checkouts of ``f69106d`` on 15 cores, with at most 13.0 GiB in use (r29),
under its 20-minute bound.

Run r29 measured no memory use, and D0's layout was judged once, by r28's
build and its repeat in r29, with no second attempt needed for its power
goal.

# Amagasaki-SCR

Amagasaki-SCR is the side-control receiver and beam scheduler of a 5G
network-controlled repeater, laid out flat in ASAP7 as one block,
`amagasaki_scr`. Once a slot it takes the LLRs of one PDCCH CORESET,
blind-decodes the candidates that firmware lists with a CRC-aided
successive-cancellation list decoder (list of 8, code length up to 512), and
turns each side-control DCI into entries of a per-symbol beam schedule. On
every symbol strobe the block drives the beam command of that slot and
symbol. It has 18 SRAM macros and an AXI4-Lite register port on a half-rate
clock. It comes in six forms. Release 1.3's base (revision A0) runs at
952.32 MHz, with a timing ECO of it at 983.04 MHz and revision A1 at
952.32 MHz, a change of function made in metal alone from A0's spare cells.
Revision B0, the next base, has A1's function laid out afresh on the same
L-shaped outline and pins, at 952.32 MHz, with its own timing ECO at
983.04 MHz. Revision C0 has A1's function on a plain rectangle, for a top
that puts the beam controller east of the block, and is laid out at
983.04 MHz by the flow itself.

![layout of C0: macros by role, cells by unit](runs/r24_c0.png)

The picture is C0's routed layout (run r24). B0's is in `runs/r21_b0.png`,
A0's in `runs/r16_base.png` (r17's routed DEF equals r16's), the ECO of A0
with the cells its round touched in `runs/r17_eco.png`, A1 with its spares
and rewired cells in `runs/r18_a1.png` and `runs/r18_a1_detail.png`, B0's
grade in `runs/r21_b0_eco.png`, and the spare groups and drop of B0 and C0
in `runs/r21_b0_spares.png`, `runs/r24_c0_spares.png` and
`runs/r24_c0_drop.png`.

In release 1.5 all six are **signed off**: A0 and A1 at 952.32 MHz, A0's
timing ECO at 983.04 MHz, B0 at 952.32 MHz, B0's timing ECO at 983.04 MHz,
and C0 at 983.04 MHz. Run r25 built commit 9253a12 from a clean checkout in
three parts side by side, `make signoff-a0`, `make signoff-b0` and `make
signoff-c0` with `SIGNOFF_FLAGS="--release -j 4"`, which rebuilt all six to
GDS, passed the project's own checks and the equivalences, gave SIGNOFF
PASS on the release bars for A0 (29 checks), its grade (30), A1 (30), B0
(29), B0's grade (30) and C0 (29), each compared with the record in
`runs/signoff.csv`, and wrote the hand-off views of all six. Every routed
DEF equals its predecessor's byte for byte: A0's, its grade's and A1's
those of release 1.3, B0's and its grade's those of release 1.4, and C0's
that of run r24. The parts took 171, 114 and 76 minutes. The commits after
9253a12 change documents and run records only. C0's record,
`runs/r24_c0.rst`, measures what the L costs against B0 and B0's grade.

| target | limit | base (A0), 952.32 MHz | ECO of A0, 983.04 MHz | A1, 952.32 MHz | B0, 952.32 MHz | B0 grade, 983.04 MHz | C0, 983.04 MHz |
|---|---|---|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +21.1 ps (r17) | +8.7 ps (r17) | +21.1 ps (r18) | +29.7 ps (r21) | +0.9 ps (r21) | +29.8 ps (r24) |
| hold, SS and FF | 0 | +17.3 ps (r17) | +12.8 ps (r17) | +17.3 ps (r18) | +8.9 ps (r21) | +8.9 ps (r21) | +8.1 ps (r24) |
| candidate cycles, 512-point, K = 164 | at most 2,000 | 1,867 (bench) | 1,867 (RTL unchanged) | 1,867 (A1 bench) | 1,867 (A1 bench) | 1,867 (RTL unchanged) | 1,867 (A1 bench) |
| beam command after its strobe | at most 5 cycles | 4 cycles (bench assertion) | 4 cycles | 4 cycles (A1 bench assertion) | 4 cycles (A1 bench assertion) | 4 cycles | 4 cycles (A1 bench assertion) |
| cells as placed | about 50,000 (corrected estimate 73,000, see the specification) | 75,876 with the tree, buffers and 756 spares (r17) | 75,881, 1,310 touched (1.73%, limit 2%, r17) | 75,876, none added, moved or resized; 11 spares used, 28 nets routed again (r18) | 74,085 with the tree, buffers and 798 spares (r21) | 74,096, 1,392 touched (1.88%, limit 2%, r21) | 73,105 with the tree, buffers and 741 spares (r24) |
| SRAM macros | 18 | 18 | 18 | 18 | 18, in A0's places | 18 | 18, on the rectangle |
| die area (the L's bounding box) | at most 45,417 um2 | 45,417 um2 | same outline | same outline | 45,417 um2, A0's outline and pins | same outline | 34,518 um2, a 235.008 x 146.88 um rectangle |
| SLVT share of cells | at most 25% | 3.8% (r17; 12.5% in r12) | 4.3% (r17) | 3.8%, the base's cells | 3.7% (r21) | 4.3% (r21) | 3.2% (r24) |
| cell leakage, SS / TT (flow's report, memories left out) | none | 0.343 / 0.041 mW (r17; 0.644 / 0.090 mW in r12) | 0.368 / 0.046 mW (r17) | the base's cells | 0.337 / 0.041 mW (r21) | 0.364 / 0.045 mW (r21) | 0.312 / 0.037 mW (r24) |
| hold buffers, of them on scan shift | none | 1,836, 378 (r17; 2,426, 1,118 in r12) | | the base's, none added | 706, 20 (r21) | 717 (11 added) | 373, 34 (r24); 154 at macro inputs against B0's 477 |
| routing, DRC, LVS | clean | clean (r17) | clean (r17) | clean (r18) | clean (r21) | clean (r21) | clean (r24) |
| static IR drop per rail, at SS | at most 2% | 1.78%, VSS at the schedule memory (r17) | 1.83%, VSS at the schedule memory (r17) | 1.78% (r18) | 1.78%, VSS at the schedule memory (r21) | 1.83% (r21) | 1.44%, VDD at path memory 2 (r24) |
| power at SS, sign-off workload | none | 105.1 mW (r17) | 107.6 mW (r17) | 105.1 mW (r18) | 105.0 mW (r21) | 107.5 mW (r21) | 106.9 mW (r24) |
| mean clock insertion, reg_clk against core_clk | within 15 ps at SS and FF | 1.6 ps at SS, 5.2 ps at FF (r17) | same trees | 0.1 ps at SS, 4.2 ps at FF by the sign-off's mean arrivals; one leaf routed again with one more sink (r18) | 3.2 ps at SS, 3.9 ps at FF (r21); core skew 36.1 ps at SS, limit 40 | same trees | 1.7 ps at SS, 4.0 ps at FF (r24); core skew 32.3 ps at SS |
| spare cells within reach of every row | about 25 um | 23.0 um, 42 groups (r17) | unchanged | 661 of 672 logic spares left, in 42 groups | 24.0 um to the nearest of each kind, 42 groups of 19 (r21) | unchanged | 23.3 um to the nearest of each kind, 39 groups of 19 (r24) |

Runs and their commits are in `runs/runs.rst`, with a record of each. The
figures above are those of the sign-off's reports of run r17 for A0 and its
ECO, of run r18 (a recording run on commit 3aa2ec0's layout) for A1, and of
run r21 (recording runs on the layouts of commit 02a0d37's scripts) for B0
and its grade, and of run r24 (a recording run on commit 59da77b's layout
scripts, whose DEF release run r25 reproduced) for C0; run r19, the release of commit 3aa2ec0, gave the same figures
for the first three. The clock, spare, leakage and hold buffer figures are
from the project's own checks and measurements on the same builds
(`make back-leakage` and `make eco-leakage` give the leakage).

In release 1.3 A0, its grade and A1 are **signed off**: run r19 built
commit 3aa2ec0 from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt all three to GDS, passed the
project's own checks and both equivalences, gave SIGNOFF PASS on the release
bars for the base (29 checks), the ECO (30) and A1 (30, its frozen check
comparing it with the base: no cell added, removed, moved or resized), each
compared with the record in `runs/signoff.csv`, and wrote the hand-off views
of all three. The base's DEF equals release 1.2's byte for byte. The base
estimates global routing with wire values measured on an extracted layout,
orders the scan chains against the clock tree, and moves cells to a higher
threshold after routing where more than a 30 ps guard of setup slack is
left. The timing ECO at 983.04 MHz then moves cells down again on the paths
that need it, a real round compared with its start.

## Revisions

| revision | function | made by | sign-off configuration |
|---|---|---|---|
| A0, 952.32 MHz | the specification's, `rtl/` | `make syn flow-place flow-back` | `signoff/amagasaki_scr.toml` |
| A0, 983.04 MHz speed grade | A0's | `make eco`: resizing and threshold swaps on A0's routed database | `signoff/amagasaki_scr_eco.toml` |
| A1, 952.32 MHz | A0's and `CTRL.sched_hold`, `rtl/` with `rtl/a1/` | `make a1`: spare cells rewired in metal on A0's routed database | `signoff/amagasaki_scr_a1.toml` |
| B0, 952.32 MHz | A1's | `make b0`: A1's RTL synthesized and laid out afresh in `build/b0/`, with `flow/b0/settings.tcl` over the base's settings | `signoff/amagasaki_scr_b0.toml` |
| B0, 983.04 MHz speed grade | A1's | `make b0-eco`: A0's timing ECO on B0's routed database | `signoff/amagasaki_scr_b0_eco.toml` |
| C0, 983.04 MHz | A1's | `make c0`: A1's RTL synthesized at 983.04 MHz and laid out on a rectangle in `build/c0/`, with `flow/c0/floorplan.tcl` and `flow/c0/settings.tcl` | `signoff/amagasaki_scr_c0.toml` |

In A1, `CTRL` bit 1 (`sched_hold`) lets a schedule stand: a symbol strobe
applies a valid entry and leaves its flag set. It reads back as written, and
reads 0 in A0, so firmware can tell the revisions apart. The 983.04 MHz
speed grade keeps A0's function. A1 starts from the routed base of release
1.2, whose DEF `make a1` checks byte for byte against a recorded digest, and
`flow/a1.tcl` names each spare it uses, each pin it cuts and each net it
makes. A1's bench in `tb_a1/` runs every locked test of `tb/` on A1, with one
changed expectation, and a run of its own.

B0 takes A1's place in the repeater's top: its outline, pins, pin order and
register map are A1's, which are A0's. Its layout takes up what A0 and A1
showed. The clock tree is built again with repeaters in front of far clock
gates, so the gated branches are balanced with them, and the core clock's
skew at SS is 36.1 ps against A0's 61.6 ps. Each hold repair step's margin
comes from the measured gap between its estimate and the extraction, and
after the threshold recovery a stage takes back every hold buffer whose
endpoints meet hold at 5 ps without it (1,000 of 1,706), so 706 remain, 20
of them on scan shift. The spares add a clock gate, an asynchronous flop and
four larger LVT cells to every group, with at most 8 inputs on a tie, and
every row lies within 25 um of each kind. B0 runs A1's bench with three new
vector scenarios that catch the survivors of A1's second mutant draw.

C0 has B0's function, ports, register map, bench and 18 memories on a
235.008 x 146.88 um rectangle: LLR pins on the west edge, the beam command
and symbol timing on the east edge, and the AXI4-Lite port, clocks, resets
and test pins on the south edge, as in B0. The floorplan follows the data
flow from the slot buffers in the north-west to the path memories in two
groups at the east edge, with the schedule memory by the beam pins. Its
clock trees, hold margins, take-back and spares are B0's, and each macro's
clock lead comes from its own slacks. It closes at 983.04 MHz with +29.8 ps
of setup, where B0's layout reached +0.9 ps only by its ECO round.

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen at c8cb5fd,
with one later change to the reset synchronizer's bypass), the testbench,
coverage and mutants, constraints of both modes, the L floorplan with its
power grid, balanced clock trees, spare cells, routing and GDS, and in
release 1.2 the wire estimates at global routing, the scan chains ordered
against the clock tree, the threshold recovery after routing and a timing
ECO that changes cells. The project's own checks pass on both revisions of
run r17: scan shift through all eight chains, four-state check, floorplan,
SLVT share, notch pins and their order, clock slew, clock tree and balance,
spare groups, unit benches, the frozen layout of the ECO and its
equivalence. Revision A1 is closed in runs r18 and r19: its RTL, model and vectors,
its bench (all 12 runs pass, and ten planted faults of the new logic each
fail a run), the metal change, its equivalence to A1's RTL, the scan shift
with the new flop on the register chain, the frozen layout against the base
and its sign-off. The record's ECO rows were renewed from the released ECO
layout, and A1's rows were added. Revision B0 and its 983.04 MHz grade
are closed in runs r20 and r21: the tree built again with the gate
repeaters in place, hold margins from measured gaps, the hold take-back, the
revised spares, B0's own wire values at global routing, the tests for A1's
second-draw survivors with their planted faults, both equivalences, the LEF
check against A0's abstract, scan shift, and SIGNOFF PASS of both in
recording runs, whose rows are now in the record. `signoff/pending` is
empty.

Revision C0 is closed in runs r23, r24 and the release run r25: its
specification section and its review (rows Y1 to Y14), the rectangle's
floorplan, the lead from timing, the layout at 983.04 MHz, equivalence with
A1's RTL, scan shift, the reset bypass in test mode on its netlist, the own
checks, its hand-off views, and SIGNOFF PASS in a recording run with its
rows in the record. The seven survivors of B0's third mutant draw are
answered: four by new unit benches with planted faults (`make c0-faults`),
three argued equivalent with probes.

Open: no sign-off item. `signoff/pending` is empty.

Weaknesses that are known and not failures:

- The timing ECO touches 1.73% of instances against its 2% limit, because
  the threshold recovery leaves many paths between the 30 ps guard and the
  ECO's aim of 15 ps at 983.04 MHz. A 20 ps guard took it over the limit.
- The guard allows for a metal-only fix that rewires a net through a spare
  at its group's reach. A fix that puts a spare gate in series on a decoder
  path costs about 60 ps, which the decoder's worst paths lack.
- The flow-to-sign-off gap behind the guard was measured on the worst path
  only. The port budgets take their reference arrival before the routed
  parasitics are read.
- A0's wire values are scaled on the nets of the worst paths of run r12. On
  the layouts that followed, global routing read the worst setup 6 to 25 ps
  from the routed figure. B0 uses values measured on its own first layout,
  and its global routing read 29.0 ps against 36.7 ps routed (r21). A
  global route of the finished layout from scratch still reads the worst
  setup 40.6 ps under the extraction, and the clock about 20 ps late at SS,
  so those figures say little about the stage's own incremental routes.
- In A0, of the 378 hold buffers on scan shift, 362 sit on steps that meet hold
  on the final layout without them, and 323 were added by the repair
  rounds after detailed routing, under whose 15 ps hold margin at FF those
  steps then stood; likewise 342 buffers on functional paths (run r17).
  B0 takes such buffers back after the recovery (1,000 of 1,706, r21). It
  keeps 163 that the estimate would let go: 93 within the take-back's 2 ps
  guard, 61 whose room went to other buffers on the same endpoints, and 9
  for setup. The macro inputs keep 477, because the macros are still
  clocked 40 ps ahead of the flops.
- B0's hold at FF is +8.9 ps by the sign-off, against A0's +17.3 ps, since
  the take-back works to a 5 ps margin. Flat timing at the top has read hold
  inside a block 4 to 6 ps worse than the block alone, so the top should
  time B0 flat with its netlist and SPEF.
- B0's grade meets 983.04 MHz by +0.9 ps at SS, with 1.88% of instances
  touched against the 2% limit of a round.
- In A0 the clock gate repeaters, added after the tree is built, make two
  gated branches later than the rest, and the core clock's skew at SS rose
  from 40.2 ps to 61.6 ps. B0 puts them in before the tree is balanced
  (36.1 ps), with 3.9 ps left to the 40 ps target.
- Routed repair needed up to six rounds and a pass that routes the last
  offending nets again, because rebuffered nets can come back routed far
  round the macro channels.
- The flow and the sign-off share one extractor, so nothing cross-checks
  the extraction, and the router's own extractor read 9.4% more capacitance.
- In A0, spare reach is measured to each group's centre. The nearest spare
  asynchronous flop to one row point is 27.1 um away, and every spare is RVT
  at small drive, with no spare clock gate. One tie cell drives about 41
  inputs of its group. A1 met these as follows (run r18). Its two groups lay
  within 13 um of the cells they join, and it needed no asynchronous flop.
  The small drive served: the worst new net slews 126 ps against 320 ps. No
  clock gate was needed, because the new flop hangs on a leaf of the
  register bank's existing configuration clock gate, 0.8 um from that leaf's
  nearest sink. Cutting 25 spare inputs off two tie nets left the rest
  joined (LVS clean). The cost was 231 um of wire on the 27 touched nets
  (197 um to 429 um), and slack on the paths that the change lengthens:
  the strobe's clear of the first 16 flags fell from 591.5 to 488.3 ps at SS,
  of the next 16 from 472.7 to 446.2 ps, and read data bit 1 from 305.3 to
  225.4 ps. Hold on those paths rose. A fix in series on a decoder path
  would still cost the 60 ps noted above.
- B0's spares answer that: a clock gate, an asynchronous flop and four
  larger LVT cells in every group, at most 8 inputs a tie, each kind within
  24.0 um. The spare clock gate has every input tied, so a fix that uses it
  adds a gated branch after the tree was balanced. B0's groups are fixed
  before legalization, so the routed repair's padding pass cannot move them.
- A1 routes each touched net again whole, among them clock leaf 17 of the
  configuration clock (28 sinks), the scan enable `net12405` and the
  register reset `net8980`, because the router joins a new pin only to a net
  without wires. The leaf's latency therefore moves at all its sinks; the
  clock and slack checks pass.
- A1's new flop captures in scan capture only when the configuration clock
  pulses, and the strobe's gate in group 18 is seen only through the valid
  flags. No fault coverage is measured, since the flow has no ATPG, and the
  spare inputs left on ties cannot be tested. Chain 7 grows to 744 flops, so
  A1 needs its own test patterns.
- The sign-off's mutant check on A1 drew no mutant from the new lines, so it
  says nothing about them; the ten planted faults of `make a1-faults` stand
  in, and each fails a run of A1's bench.
- A second draw of the sign-off's mutants on A1 (`--seed 2`, run r18) left
  6 of 30 and 1 of 20 alive, all in A0's logic that both revisions share,
  and under the bar of 26 of 30; the default draw passes with one survivor.
  A1's locked bench stays as it was; B0's bench answers them with three new
  vector scenarios, the extraction unit bench and a queue proof. Two of the
  seven are argued equivalent, one of them (the mask's `loaded`) by argument
  alone. Draws 2 and 3 on B0 pass the bars, and the third leaves 7
  survivors that were not answered (listed in `doc/verification.rst`). The
  queue proof needs SymbiYosys with yices.
- A1's RTL copies three files of A0 (`rtl/a1/`), so a fix to them must be
  made in both.
- The project's equivalence of A1 needs the spare flop renamed to the RTL's
  register in the checker's copy, because the checker pairs registers by
  name. The sign-off's equivalence needs no such hint.
- The 983.04 MHz speed grade keeps A0's function. An A1 at that clock would
  need the timing ECO made again on A1's database.
- The beam scheduler's strobe-to-beam path carries about 260 um of wire
  more than its pins and memory need.
- The result queue's guard against a pop when empty survives the sign-off's
  mutant check, because the top cannot reach it. Its unit bench catches it,
  but the sign-off does not count that bench.
- The scan chains' own check traces the chains and shifts a pattern, but it
  cannot see a functional fault that the re-stitch might make. The
  sign-off's equivalence found the one that a first version made.
- What the L costs, by runs r21 and r24 at 983.04 MHz: on the L the
  decoder's stage counter sits about 100 um from the pointer registers it
  drives, and B0's grade meets the clock by +0.9 ps with 4.3% SLVT after an
  ECO round; on the rectangle the same paths keep 31 ps and the layout
  +29.8 ps with 3.2% SLVT, with 11% less wire and no congestion between the
  path groups (784 entries in B0). Cells, power and function hardly differ.
- C0's macro clock lead is taken from timing, but a tap delivers it only to
  within about 20 ps, so the final leads (-13.8 to 84.1 ps) are those of the
  last of three passes, not the aims. The fall in hold buffers at macro
  inputs (477 to 154) is not split between the lead and the outline, since
  B0 was not laid out again with the lead.
- C0 uses B0's hold margins and B0's wire values at global routing. Its own
  gaps were measured (13.7 ps at FF after the tree against the 15 ps
  margin); its own wire values were not.
- The new unit benches that answer the third draw are not counted by the
  sign-off's mutant check, which runs the bench alone. Survivor 20 (the
  core reset's port bypass) is equivalent only at zero delay: in silicon a
  test-mode reset would then also pass the synchronizer flops' reset, a
  timing matter that no check here measures. The lineage vectors use
  frozen masks that are not a code's own.
- The drop estimate in the specification is not a bound, and the sign-off's
  drop analysis adds the requirements' memory power to the memories'
  Liberty power, so it is more pessimistic than the requirements alone.

## Building

The sign-off command `signoff` must be installed; it is the project's
sign-off and nothing else counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

| command | result |
|---|---|
| `make ci` | the test command: model checks, four-state check, unit benches, bench, mutants and coverage of A0, A1 and B0, C0's bench, synthesis, placement, equivalence, early sign-off of A0, B0 and C0 (`.ci/run` installs what it needs and then runs it) |
| `make cases` | regenerates the vectors in `tests/cases/` from the model |
| `make units` | the unit benches |
| `make syn` | the synthesis netlist in `build/syn/` |
| `make flow-place` | floorplan to detailed placement in `build/flow/`, with the floorplan check and a picture |
| `make flow-back back-check` | clock trees, routing and GDS in `build/flow/`, and the project's own layout checks |
| `make eco eco-equiv eco-signoff` | the timing ECO on the routed base, its own checks, its equivalence and its sign-off |
| `make eco-picture`, `make back-leakage`, `make eco-leakage` | the ECO's layout picture with its touched cells, and the cell leakage and threshold shares of each revision |
| `make a1 a1-equiv a1-check-scan a1-signoff` | revision A1 on the routed base in `build/a1/`: A1's synthesis, the metal change, its start and frozen checks, equivalence, scan shift and sign-off |
| `make a1-bench`, `make a1-faults`, `make a1-picture` | A1's bench runs, its planted faults, and its layout picture with a detail of the change |
| `make b0`, `make b0-equiv`, `make b0-signoff` | revision B0 in `build/b0/`: synthesis of A1's RTL, layout to GDS with the hold take-back, the own checks (with `back-hold-needed` and `back-leakage`), equivalence and sign-off |
| `make b0-eco b0-eco-equiv b0-eco-signoff` | B0's 983.04 MHz grade in `build/b0/eco/` |
| `make b0-faults`, `make b0-early`, `make b0-run-TARGET` | B0's planted faults, its early sign-off, and any base target made for B0 (for example `b0-run-back-hold-steps`) |
| `make back-estimate-gap`, `make back-hold-steps` | wire estimates against the extraction, and each hold repair step's gap |
| `make c0`, `make c0-equiv`, `make c0-signoff`, `make c0-handoff` | revision C0 in `build/c0/`: synthesis at 983.04 MHz, layout to GDS, the own checks, equivalence, sign-off and hand-off views with the pin order along each edge |
| `make c0-faults`, `make c0-check-reset-bypass`, `make c0-early`, `make c0-run-TARGET` | the planted survivors of B0's third draw, the reset bypass in test mode on C0's netlist, C0's early sign-off, and any base target made for C0 |
| `make handoff` | the views of A0, its grade and A1 for the repeater's top in `build/handoff/`; `make b0-handoff` adds B0's and its grade's, and `make handoff-check-lef-b0` compares B0's abstract with A0's |
| `make signoff` | every stage from a clean checkout to GDS for all six, the six sign-off runs, the own checks and the hand-off views; it ends non-zero if any of them failed. Its three parts, `make signoff-a0` (A0, its grade and A1), `make signoff-b0` (B0 and its grade) and `make signoff-c0` (C0), build in separate folders and may run side by side, with `-j 4` in `SIGNOFF_FLAGS` so that the sign-off runs fit in 47 GB |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, units, memories, clocks, resets, timing
  plan, floorplan, power grid and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the repeater's top must provide, the views of
  each revision, the notch pin order and C0's edges
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: bench runs, coverage, mutants and the project's own checks
- `runs/runs.rst`: the table of runs, with a record of each


## Release 1.0

Release 1.0 is commit aab2e90, judged by run r10: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout rebuilt both revisions to
GDS, ran the project's own checks, and gave SIGNOFF PASS on the release
bars for the base (`amagasaki_scr`, 952.32 MHz) and the timing ECO
(`amagasaki_scr-eco`, 983.04 MHz), with every figure within the record of
runs r08 and r09, and wrote the hand-off views of both. Nothing is open in
`signoff/pending`. Later commits change only documents and run records.

## Release 1.1

Release 1.1 is commit f71a3c1, judged by run r14: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout rebuilt both revisions to GDS
with the balanced clock trees and the spare cells, ran the project's own
checks, and wrote the hand-off views of both. The base (`amagasaki_scr`,
952.32 MHz) gave SIGNOFF PASS on the release bars, with every figure within
the record of run r12. The timing ECO (`amagasaki_scr-eco`, 983.04 MHz)
changed no cell and passed 28 of its checks, and failed the release bars on
its one open tool item, the frozen check that refuses a layout equal to its
start. Releases 1.0 and 1.1 stay buildable from their own commits.

## Release 1.2

Release 1.2 is commit 1973fe7, judged by run r17: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout rebuilt both revisions to GDS,
ran the project's own checks and wrote the hand-off views of both. The base
(`amagasaki_scr`, 952.32 MHz) gave SIGNOFF PASS on the release bars: setup
+21.1 ps, hold +17.3 ps, drop 1.78%, SLVT 3.8% and cell leakage at SS
0.343 mW against 0.644 mW in 1.1. The timing ECO (`amagasaki_scr-eco`,
983.04 MHz) gave SIGNOFF PASS on the release bars as a real round of 1,310
cells (1.73%), with its frozen check comparing it with its start: setup
+8.7 ps, hold +12.8 ps, SLVT 4.3% and cell leakage at SS 0.368 mW. Both
runs compared their figures with the record that run r16 wrote. The base
is that of commit 54980c0; the ECO gained two fixes after r16 (commits
4cc13e0 and 18e757f), which keep its rerouted nets off the notch's edges
and within the slew limit. Later commits add the ECO picture, the
leakage targets and the step column of the hold buffer table, and change
documents and run records; none of them changes a layout.

## Release 1.3

Release 1.3 is commit 3aa2ec0, judged by run r19: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout rebuilt the base, its timing
ECO and revision A1 to GDS in 137.5 minutes, ran the project's own checks and
wrote the hand-off views of all three. All three gave SIGNOFF PASS on the
release bars and compared their figures with the record of run r18. Revision
A1 adds `CTRL.sched_hold`, made in metal from 11 spare cells on release
1.2's routed base (setup +21.1 ps, hold +17.3 ps, 28 nets routed again, no
cell touched), and the ECO's record rows now come from the released ECO
layout. Later commits change documents and run records only.

## Release 1.4

Release 1.4 is commit fed6414, judged by run r22: `make signoff-a0` and
`make signoff-b0`, side by side from a clean checkout with
`SIGNOFF_FLAGS=--release`, rebuilt A0, its timing ECO, A1, B0 and B0's
timing ECO to GDS, passed the project's own checks and the equivalences,
gave SIGNOFF PASS on the release bars for A0 (29 checks), its grade (30),
A1 (30), B0 (29) and B0's grade (30), each compared with the record in
`runs/signoff.csv`, and wrote the hand-off views of all five. Every routed
DEF equals its predecessor's byte for byte: A0's, its grade's and A1's
those of release 1.3, and B0's and its grade's those of run r21. B0's
grade's sign-off was run a second time in the same checkout, at `-j 4`,
after the memory ran out with two sign-off runs at full parallelism. The
commits after fed6414 change documents and run records only.

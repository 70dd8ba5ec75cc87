# Amagasaki-SCR

Amagasaki-SCR is the side-control receiver and beam scheduler of a 5G
network-controlled repeater, laid out flat in ASAP7 as one block,
`amagasaki_scr`. Once a slot it takes the LLRs of one PDCCH CORESET,
blind-decodes the candidates that firmware lists with a CRC-aided
successive-cancellation list decoder (list of 8, code length up to 512), and
turns each side-control DCI into entries of a per-symbol beam schedule. On
every symbol strobe the block drives the beam command of that slot and
symbol. It has 18 SRAM macros and an AXI4-Lite register port on a half-rate
clock. It comes in two revisions from one routed database: the base at
952.32 MHz, and a timing ECO of it at 983.04 MHz.

![layout: macros by role, cells by unit](runs/r12_base.png)

In release 1.1 the base is **signed off** at 952.32 MHz: the whole sign-off
run r12 on commit 0bc2000 gave SIGNOFF PASS. Its two clock trees are
balanced to within 4.2 ps of mean insertion at every corner, and it carries
42 groups of spare cells for metal-only fixes. The timing ECO at 983.04 MHz
is **open on one tool item**: the ECO round of run r13 found the base already
met 983.04 MHz and changed no cell. Its whole sign-off run passed 28 checks,
and the frozen-layout check refused a final layout equal to its start (see
below).

| target | limit | base, 952.32 MHz | ECO, 983.04 MHz |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +76.4 ps (r12) | +43.6 ps (r13) |
| hold, SS and FF | 0 | +17.6 ps (r12) | +17.6 ps (r13) |
| candidate cycles, 512-point, K = 164 | at most 2,000 | 1,867 (r12 bench) | 1,867 (RTL unchanged) |
| beam command after its strobe | at most 5 cycles | 4 cycles (bench assertion) | 4 cycles |
| cells as placed | about 50,000 (corrected estimate 73,000, see the specification) | 76,802 with the tree, buffers and 756 spares, 63,509 synthesized (r12) | 76,802, none touched (r13) |
| SRAM macros | 18 | 18 | 18 |
| utilization over the area left by macros and halos | 46% | 45.8% (r12) | 45.8% (r13) |
| die area (the L's bounding box) | at most 45,417 um2 | 45,417 um2 (r12) | same outline |
| SLVT share of cells | at most 25% | 12.5% (r12) | 12.5% (r13) |
| routing, DRC, LVS | clean | clean (r12) | clean (r13) |
| static IR drop per rail, at SS | at most 2% | 1.78%, VSS at the schedule memory (r12) | 1.83%, VSS at the schedule memory (r13) |
| power at SS, sign-off workload | none | 105.7 mW (r12) | 108.2 mW (r13) |
| mean clock insertion, reg_clk against core_clk | within 15 ps at SS and FF | 2.2 ps at SS, 4.2 ps at FF (r12) | same trees |
| spare cells within reach of every row | about 25 um | 23.0 um, 42 groups, 0.98% of instances (r12) | unchanged |

Runs and their commits are in `runs/runs.rst`, with a record of each. The
figures above are those of the sign-off's report of each run named, and the
clock and spare figures are from the project's own checks on the same
layout.

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen at c8cb5fd,
with one later change to the reset synchronizer's bypass that a sign-off
report asked for), the self-checking testbench (11 runs), coverage and
mutants, constraints of both modes, the L floorplan at 46% with its power
grid derived from the current, clock trees balanced between the two clocks,
spare cells, scan chains grouped by clock gate, routing and GDS, and the
sign-off of the base. The project's own checks pass on the base: scan shift
through all eight chains, four-state check, floorplan and utilization, SLVT
share, notch pin order, clock slew, clock tree figures and balance, spare
groups and reach, and the unit benches, the result queue's among them. The
flow's routed timing now reads the sign-off's extraction and agrees with it
within 4 ps at SS.

Open: `signoff/pending` holds one tool item. The ECO's frozen-layout check
stops with "frozen.start is the final layout itself" when the ECO changes
nothing, instead of comparing. The project's own frozen-layout check
(macros, grid below M8, spare cells) and the ECO record (no cell touched)
stand in, and the ECO's equivalence and every other sign-off check pass. The
ECO revision therefore ends SIGNOFF OPEN, and a release run, which allows
nothing open, fails it.

Weaknesses that are known and not failures:

- SLVT is 12.5% of the base's cells, because repair at global routing, on
  estimated wires, swaps more cells than the extracted layout needs.
- The flow and the sign-off share one extractor, so nothing cross-checks
  the extraction, and the flow's own extractor read 9.4% more capacitance.
- Spare reach is measured to each group's centre. The nearest spare
  asynchronous flop to one row point is 27.1 um away, and every spare is RVT
  at small drive, with no spare clock gate. One tie cell drives about 41
  inputs of its group.
- A spare flop taken into use is unscanned unless the fix also wires its
  scan pins.
- The path memories get the least clock lead (none for two of them at FF),
  so their inputs rest on hold buffers.
- The beam scheduler's strobe-to-beam path carries about 260 um of wire
  more than its pins and memory need, with 186 ps of slack or more at every
  stage.
- The result queue's guard against a pop when empty survives the sign-off's
  mutant check, because the top cannot reach it. Its unit bench catches it,
  but the sign-off does not count that bench.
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
| `make ci` | the test command: model checks, four-state check, unit benches, bench, mutants and coverage, synthesis, placement, equivalence, early sign-off (`.ci/run` installs what it needs and then runs it) |
| `make cases` | regenerates the vectors in `tests/cases/` from the model |
| `make units` | the unit benches |
| `make syn` | the synthesis netlist in `build/syn/` |
| `make flow-place` | floorplan to detailed placement in `build/flow/`, with the floorplan check and a picture |
| `make flow-back back-check` | clock trees, routing and GDS in `build/flow/`, and the project's own layout checks |
| `make eco eco-equiv eco-signoff` | the timing ECO on the routed base, its own checks, its equivalence and its sign-off |
| `make handoff` | the views of both revisions for the repeater's top in `build/handoff/` |
| `make signoff` | every stage from a clean checkout to GDS for both revisions, both sign-off runs, the own checks and the hand-off views; it ends non-zero if any of them failed |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, units, memories, clocks, resets, timing
  plan, floorplan, power grid and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the repeater's top must provide, the views of
  each revision and the notch pin order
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
start. Release 1.0 stays buildable from its own commit. Later commits change
only documents and run records.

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

![layout: macros by role, cells by unit](runs/r08_base.png)

The base is **signed off** at 952.32 MHz: the whole sign-off run r08 on
commit 7b6d8af gave SIGNOFF PASS. The timing ECO is **signed off** at
983.04 MHz: the whole sign-off run r09 of its own configuration, on the
routed base of r08, gave SIGNOFF PASS. Both are inside the 25% SLVT cap.

| target | limit | base, 952.32 MHz | ECO, 983.04 MHz |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +50.0 ps (r08) | +29.0 ps (r09) |
| hold, SS and FF | 0 | +17.2 ps (r08) | +14.7 ps (r09) |
| candidate cycles, 512-point, K = 164 | at most 2,000 | 1,867 (r08 bench) | 1,867 (RTL unchanged) |
| beam command after its strobe | at most 5 cycles | 4 cycles (bench assertion) | 4 cycles |
| cells as placed | about 50,000 (corrected estimate 73,000, see the specification) | 76,166 with the tree and buffers, 63,509 synthesized (r08) | 76,166, 26 resized or swapped (r09) |
| SRAM macros | 18 | 18 | 18 |
| utilization over the area left by macros and halos | 46% | 45.5% (r08) | 45.5% (r09) |
| die area (the L's bounding box) | at most 45,417 um2 | 45,417 um2 (r08) | same outline |
| SLVT share of cells | at most 25% | 8.0% (r08) | 8.0% (r09) |
| routing, DRC, LVS | clean | clean (r08) | clean (r09) |
| static IR drop per rail, at SS | at most 2% | 1.78%, VSS at the schedule memory (r08) | 1.83%, VSS at the schedule memory (r09) |
| power at SS, sign-off workload | none | 105.1 mW (r08) | 107.5 mW (r09) |

Runs and their commits are in `runs/runs.rst`, with a record of each. The
figures above are those of the sign-off's report of each run named.

## What is closed and what is open

Closed: the specification and reference model, the RTL (frozen at c8cb5fd,
with one later change to the reset synchronizer's bypass that a sign-off
report asked for), the self-checking testbench (11 runs), coverage and
mutants, constraints of both modes, the L floorplan at 46% with its power
grid derived from the current, clock trees, scan chains grouped by clock
gate, routing and GDS, and the sign-off of the base. The project's own
checks pass on the base: scan shift through all eight chains, four-state
check, floorplan and utilization, SLVT share, notch pin order, clock slew,
and the clock tree figures. The timing ECO closed in one round
of 25 threshold swaps and one resize, proved equal to the RTL, with its
frozen table and the own check of macros and grid passing.

Open: nothing is listed in `signoff/pending`. Weaknesses that are known and
not failures: the two clock trees are not balanced (reg_clk paths into core_clk
registers take 542 hold buffers), the path memories get less clock lead
than the other macros, and the drop estimate in the specification is not a
bound. The sign-off's drop analysis adds the requirements' memory power to
the memories' Liberty power, so it is more pessimistic than the
requirements' figures alone.

## Building

The sign-off command `signoff` must be installed; it is the project's
sign-off and nothing else counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

| command | result |
|---|---|
| `make ci` | the test command: model checks, four-state check, bench, mutants and coverage, synthesis, placement, equivalence, early sign-off (`.ci/run` installs what it needs and then runs it) |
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

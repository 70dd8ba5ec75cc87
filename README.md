# Amagasaki-SCR

Amagasaki-SCR is the side-control receiver and beam scheduler of a 5G
network-controlled repeater, laid out flat in ASAP7 as one block,
`amagasaki_scr`. Once a slot it takes the LLRs of one PDCCH CORESET,
blind-decodes the candidates that firmware lists with a CRC-aided
successive-cancellation list decoder (list of 8, code length up to 512), and
turns each side-control DCI into entries of a per-symbol beam schedule. On
every symbol strobe the block drives the beam command of that slot and
symbol. It has 18 SRAM macros and runs at 952.32 MHz, with an AXI4-Lite
register port on a half-rate clock.

![routed layout](runs/r05_routed_46.png)

The block is **not signed off**. The table gives each target and the run that
measured it; `runs/runs.rst` gives the commit of each run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952.32 MHz | met, setup +55.1 ps at sign-off | r06 |
| hold, SS and FF | no violation | +12.6 ps at sign-off | r06 |
| candidate cycles, 512-point, K = 164 | at most 2,000 | 1,867 | sign-off bench |
| beam command after its strobe | at most 5 cycles | 4 cycles | bench assertion |
| cells as placed | about 50,000 | 71,300 without taps | r05 |
| SRAM macros | 18 | 18 | r05 |
| utilization over the area left by macros and halos | 46% | 46.2% | r05 |
| SLVT share of cells | at most 25% | 8.2% | r05 |
| routing, DRC, LVS | clean | 2 M4 spacing faults; DRC and LVS pass | r06 |
| static IR drop per rail | at most 2% | 2.71% VDD, 4.18% VSS | r06 |
| ECO at 983.04 MHz | signed off | trial on r04's outline only | r04 |

## What is closed and what is open

Closed: the specification and the reference model, the whole RTL at full
size (frozen at commit c8cb5fd), the self-checking testbench (11 runs, all
passing), line and branch coverage over 90%, mutants at both bars,
constraints of both modes, the synthesis and placed netlists proved equal to
the RTL, the L floorplan at 46% with macros, pins, power grid, scan swap and
stitching, the clock trees with the macros clocked ahead of the flops,
routing and GDS with timing met at every corner, and the project's own
layout checks (SLVT share, notch pin order, clock slew, scan shift through
all eight chains).

The first whole sign-off run (r06) passed 24 checks, among them slack at
every corner and mode, clocks, electrical, DRC, LVS, gate simulation,
equivalence, power and mutants.

Open: the items that r06 failed, each in `signoff/pending` with its figure:
the reset crossing seen through a consensus term of the synthesized
test-mode bypass, two M4 spacing faults where the traceback memories meet,
static drop in the south-east corner (2.71% and 4.18% against 2%), and the
sign-off record file. The timing ECO to
983.04 MHz has a scripted stage that was run and proved on the earlier
base of r04 (one hold buffer added, equivalence proved, sign-off passed but
for routing), and has not been run on the 46% base. The block is not signed
off at either clock.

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
| `make flow-back back-check` | clock trees, routing, GDS and views in `build/flow/`, and the project's own layout checks |
| `make eco eco-equiv eco-signoff` | the timing ECO on the routed base, its equivalence and its sign-off |
| `make signoff` | every stage from a clean checkout to GDS, the ECO, the sign-off runs and the project's own checks |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, units, memories, clocks, resets, timing
  plan, floorplan and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the repeater's top must provide
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: bench runs, coverage, mutants and the project's own checks
- `runs/runs.rst`: the table of runs, with a record of each

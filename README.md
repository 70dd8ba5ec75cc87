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

![placed layout](runs/r03_decoder_timing.png)

The block is **not signed off**. The tables below give each target and the
run that measured it, with the commit of each run in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952.32 MHz | -44.3 ps at placement, not routed | r03 |
| candidate cycles, 512-point, K = 164 | at most 2,000 | 1,867 | sign-off bench |
| beam command after its strobe | at most 5 cycles | 4 cycles | bench assertion |
| cells as placed | about 50,000 | 71,300 (no taps) | r03 |
| SRAM macros | 18 | 18 | r03 |
| utilization over the area left by macros and halos | 46% | 46.8% | r03 |
| SLVT share of cells | at most 25% | 0% (synthesis) | r03 |
| static IR drop per rail | at most 2% | not yet measured | |
| hold at FF | no violation | not yet measured | |
| ECO at 983.04 MHz | signed off | not started | |

## What is closed and what is open

Closed: the specification and the reference model, the whole RTL at full
size, the self-checking testbench (11 runs, all passing, throughput figure
1,867), line and branch coverage over 90%, mutants at both bars, constraints of both modes, the
synthesis netlist proved equal to the RTL, the L floorplan at 46%
utilization with macros, pins, power grid, scan swap and stitching, and
placement with its checks.

Open: the clock trees, routing, GDS and the first whole sign-off run, and the
timing ECO to 983.04 MHz. Every open item of the sign-off stands in
`signoff/pending` with its figure.

## Building

The sign-off command `signoff` must be installed; it is the project's
sign-off and nothing else counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

| command | result |
|---|---|
| `bash .ci/run` | the test command: model checks, four-state check, bench, mutants and coverage, synthesis, placement, equivalence, early sign-off |
| `make cases` | regenerates the vectors in `tests/cases/` from the model |
| `make units` | the unit benches |
| `make syn` | the synthesis netlist in `build/syn/` |
| `make flow-place` | floorplan to detailed placement in `build/flow/`, with the floorplan check and a picture |
| `make signoff` | every level from a clean checkout to GDS, the sign-off run and the project's own checks |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, units, memories, clocks, resets, timing
  plan, floorplan and sizes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the repeater's top must provide
- `doc/design_review.rst`: review findings and what covers each
- `doc/verification.rst`: bench runs, coverage, mutants and the project's own checks
- `runs/runs.rst`: the table of runs, with a record of each

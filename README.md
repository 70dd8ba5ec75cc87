# Amagasaki-SCR

Amagasaki-SCR is the side-control receiver and beam scheduler of a 5G
network-controlled repeater, a flat ASAP7 block named `amagasaki_scr`. Once
a slot it takes the LLRs of one PDCCH CORESET, blind-decodes the candidates
that firmware lists with a CRC-aided successive-cancellation list decoder
(list of 8, code length up to 512), and turns each side-control DCI into
entries of a per-symbol beam schedule. On every symbol strobe it drives the
beam command of that slot and symbol. It has 18 SRAM macros and an
AXI4-Lite register port on a half-rate clock.

The block comes in seven forms. A0 is the base on an L-shaped outline at
952.32 MHz, with a timing ECO of it as the 983.04 MHz grade. A1 adds one
register bit (`CTRL.sched_hold`) to A0 in metal alone, from spare cells.
B0 lays A1's function out afresh on A0's outline and pins at 952.32 MHz,
with its own 983.04 MHz grade, and is the form that the repeater's top
takes. C0 has A1's function on a plain rectangle at 983.04 MHz, for a top
that puts the beam controller east of the block. D0 is C0 at lower power:
each memory's clock is gated by its own enable, on C0's outline and pins.

<img src="runs/r30_b0.png" width="520" alt="B0's routed layout: macros by role, cells by unit">

B0's routed layout (run r30). The other pictures are in the run records
that discuss them: A0, A1's change and C0 in `runs/r31_signoff.rst`, D0's
power in `runs/r28_d0.rst`, and earlier layouts in the records before them.

## Targets and results

Each column's figures come from run r31, which laid out and signed off all
seven forms of the RTL and constraints of commit 9aa7453 one by one from the
working checkout (B0's layout is run r30's). Slack is at SS (0.63 V, 100 C)
with 5% OCV.

| target | limit | A0 | A0 grade | A1 | B0 | B0 grade | C0 | D0 |
|---|---|---|---|---|---|---|---|---|
| clock | | 952.32 MHz | 983.04 MHz | 952.32 MHz | 952.32 MHz | 983.04 MHz | 983.04 MHz | 983.04 MHz |
| setup slack | at least 0 | +15.6 ps | +11.5 ps | +15.6 ps | +26.2 ps | +13.8 ps | +26.8 ps | +23.8 ps |
| hold slack, SS and FF | at least 0 | +17.4 ps | +14.9 ps | +17.4 ps | +6.2 ps | +10.1 ps | +9.5 ps | +9.1 ps |
| cycles of a 512-point candidate, K = 164 | at most 2,000 | 1,867 | 1,867 | 1,867 | 1,867 | 1,867 | 1,867 | 1,867 |
| beam command after its strobe | at most 5 cycles | 4 | 4 | 4 | 4 | 4 | 4 | 4 |
| handshake outputs low after a reset pin, worst of eight | one period less the output's budget | 502 ps (630) | 502 ps (610) | 502 ps (630) | 454 ps (630) | 454 ps (610) | 580 ps (610) | 579 ps (610) |
| cells as placed | about 50,000 (73,000 by the specification's corrected estimate) | 78,390 | 78,390 | 78,390 | 75,822 | 75,828 | 73,966 | 73,902 |
| SRAM macros | 18 | 18 | 18 | 18 | 18 | 18 | 18 | 18 |
| die area | at most 45,417 um2 | 45,417 um2 | same | same | same | same | 34,518 um2 | 34,518 um2 |
| cells touched by an ECO round | at most 2% | | 1.12% | none added or moved | | 0.86% | | |
| SLVT share of cells | at most 25% | 6.8% | 7.2% | 6.8% | 6.6% | 6.9% | 3.0% | 3.6% |
| static IR drop per rail | at most 2% | 1.78% | 1.83% | 1.78% | 1.78% | 1.83% | 1.44% | 0.57% |
| routing, DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean |
| mean insertion, `reg_clk` against `core_clk`, SS / FF | within 15 ps | 9.7 / 2.4 ps | A0's trees | A0's trees | 9.6 / 5.5 ps | B0's trees | 14.8 / 6.4 ps | 12.0 / 1.8 ps |
| spare cells within reach of every row | about 25 um | 23.0 um | A0's | 12 used | 24.0 um | B0's | 23.3 um | 23.3 um |
| power at SS, sign-off workload | D0: at most 96.2 mW | 105.4 mW | 107.9 mW | 105.4 mW | 105.7 mW | 108.2 mW | 107.3 mW | 45.6 mW |
| cell leakage, SS / TT | none | 0.484 / 0.063 mW | 0.503 / 0.066 mW | A0's cells | 0.486 / 0.062 mW | 0.500 / 0.065 mW | 0.327 / 0.038 mW | 0.326 / 0.039 mW |

Cycles and latency are measured by the bench on the RTL (A0's bench for A0,
A1's for the rest), and the ECOs and A1's metal change are proved equal to
their RTL. The reset row gives the longest path from a reset pin through its
synchronizer's clear to a handshake output, from `scripts/reset_outputs.tcl`,
with the tightest bound in brackets (`beam_valid`'s). Die area is the
bounding box of the L, or the 235.008 x 146.88 um rectangle of C0 and D0.
D0's power is 57.5% below C0's in the same workload time, and lies in the
memories' timing views (see the limitations). Reach is to the nearest cell
of each kind for B0 and C0, and to a group's centre for A0. Leakage leaves
the memories out. `runs/runs.rst` lists every run with its commit.

## Status

The RTL now carries each candidate's configuration from its start and holds
the late check of a DCI up to its first schedule write, and the constraints
bound the core reset's path to the handshake outputs (commits e1f8567 to
9aa7453). All seven forms were laid out again and signed off in run r31:
SIGNOFF PASS for A0 (28 checks), its grade (29), A1 (29), B0 (28),
B0's grade (29), C0 (28) and D0 (28), each with `--record`, so
`runs/signoff.csv` holds their figures. B0 needed a density cap on its
crossbar hub to route (run r30), and A1's metal change was made again on the
new base by a script that finds its nets by their function. The change as
first made on release 1.2's base stays as `flow/a1_release12.tcl`, outside
the build and CI; it runs on the layout of commit 19b85cc.

Closed: the specification and reference model, the RTL, the testbenches,
coverage and mutants, both modes' constraints, the seven layouts to GDS with
their own checks, equivalences and hand-off views, and D0's own tests.
`signoff/pending` is empty and `signoff lock` passes.

Open: no release run has been made of these commits. Release 1.7 (commit
8b03041, run r29, `doc/releases.rst`) is the last one built from a clean
checkout on the release bars, and has the previous RTL with the faults that
run r31's commits mend. The sign-offs of run r31 ran from a working
checkout without the release bars. The known limitations below are not
failures.

CI (`make ci`) runs its 32 steps side by side and took 691 s from a clean
checkout of fd267ad on 15 cores, and 815 s at 9aa7453 on 10 cores while two
sign-offs ran (verification notes, Continuous integration).

## Known limitations

Each is stated in full, with the run that measured it, where the pointer
says. Layout and timing weaknesses of each form are in the specification's
section on it and in its run records.

- The flow has no ATPG and the memories no self-test or test port, so fault
  coverage is not measured (integration notes, Test).
- A1's chain 7 grows to 744 flops and no longer inverts, so A1, B0, C0 and
  D0 each need test patterns of their own (integration notes, Test).
- The register domain's reset path to its six handshake outputs is held by
  `scripts/reset_outputs.tcl` and not by the constraints, because a bound
  at those ports would exceed the longest `set_max_delay` of the limits
  (specification, Resets). C0 and D0 keep 30 to 32 ps on the core pair's
  bound.
- B0, its grade, C0 and D0 keep 6 to 10 ps of hold at FF, so the top should
  time them flat with netlist and SPEF (integration notes, Views and
  Revision D0).
- B0 routes only with its crossbar hub held to half density while the cells
  are spread; a cap between 27% and 56% of the hub's area was not tried
  (`runs/r30_b0_hub.rst`).
- D0's power saving lies in the memories' timing views, which charge every
  clock edge whether the memory is enabled or not. On memories whose own
  enable stops their internal clock, the gates would save about 0.26 mW
  (specification, Revision D0).
- C0's register clock tree lands 14.8 ps from the core tree's mean insertion
  at SS, within the 15 ps limit (`runs/r31_signoff.rst`).
- D0's read and write clocks of a path memory come through two gates, 1.3 ps
  apart at worst in run r28. The old-word rule for a read and a write of one
  address at one edge has no timing arc to check it (`runs/r28_d0.rst`).
- A metal fix that puts a spare gate in series on a decoder path costs an
  estimated 60 ps, more than those paths keep (specification, Threshold
  recovery).
- A fix with a spare clock gate adds a gated branch after the tree was
  balanced (integration notes, Spare cells).
- A0's 983.04 MHz grade has A0's function. A top that needs `sched_hold` at
  that clock takes B0's grade, C0 or D0 (integration notes, Registers).
- The flow and the sign-off share one extractor, so nothing cross-checks
  the extraction (specification, Timing plan).
- The sign-off's mutant check drew no mutant from A1's new lines. Ten
  planted faults stand in (verification notes, Revision A1).
- A second mutant draw on A1 falls under the bar in A0's shared logic, and
  B0's bench answers it (verification notes, Revision A1 and Revision B0).
- The unit benches that catch the result queue's guard and the survivors
  of B0's third draw are not counted by the sign-off's mutant check
  (verification notes, Coverage and mutants and Revision C0).
- Survivor 20, the core reset's port bypass, is equivalent only at zero
  delay (verification notes, Revision C0).
- The scan chain check cannot see a functional fault that the re-stitch
  might make (verification notes, The project's own checks).
- The candidate queue's proof in `make units` needs SymbiYosys with yices
  (verification notes, Revision B0).
- The bench's sweep of a DCI's target-slot strobe covers entry 0 of one DCI,
  and its register reset test relies on cases that skip no candidate
  (verification notes, Testbench runs).
- Three sign-off runs side by side fit in 47 GB only at `-j 4`
  (`doc/releases.rst`, release 1.4).

## Building

`signoff`, the sign-off command, must be installed. It is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step that
each runs are listed in `tools/README.rst`. `build/` holds every result and
is never committed.

| command | result |
|---|---|---|
| `make ci` | the test command: model checks, four-state check, unit benches, bench, mutants and coverage of A0, A1 and B0, the bench of C0 and D0, D0's gate tests, faults, port comparison and RTL equivalence, and synthesis, placement and early sign-off of A0, B0, C0 and D0 with A0's equivalence, side by side (`.ci/run` installs what it needs first) |
| `make signoff` | every form from a clean checkout to GDS, its own checks, equivalences, sign-off and hand-off views, in four parts that may run side by side: `make signoff-a0` (A0, its grade and A1 in `build/`), `make signoff-b0` (B0 and its grade in `build/b0/`), `make signoff-c0` (C0 in `build/c0/`) and `make signoff-d0` (D0 in `build/d0/`, its LEF held against C0's built one); add `SIGNOFF_FLAGS="--release -j 4"` for the release bars |
| `make syn flow-place flow-back back-check` | A0 from synthesis to GDS with its own layout checks |
| `make eco`, `make a1` | A0's timing ECO and revision A1 on A0's routed database |
| `make b0`, `make b0-eco`, `make c0`, `make d0` | B0, its grade, C0 and D0 |
| `make d0-tests`, `make d0-stage-power`, `make d0-gate-slack` | D0's own tests, the flow's power figure at each stage (also `c0-stage-power`), and the slack at each memory gate enable |
| `make handoff`, `make b0-handoff`, `make c0-handoff`, `make d0-handoff` | the views for the repeater's top in `build/handoff/` |
| `make units`, `make cases` | the unit benches, and the vectors of `tests/cases/` from the model |

Each form's sign-off configuration is in `signoff/`: `amagasaki_scr.toml`
for A0, then `_eco`, `_a1`, `_b0`, `_b0_eco`, `_c0` and `_d0` after the
name for the others. Each form's equivalence and sign-off have targets of their own
(for example `make c0-equiv c0-signoff`), as do planted faults (`make
a1-faults`, `b0-faults`, `c0-faults`) and early sign-off (`make early`,
`b0-early`, `c0-early`). The Makefile and `flow/*.mk` hold the rest.

## Documents

- `doc/specification.rst`: function, units, memories, clocks, resets,
  timing plan, floorplan, power grid and sizes, and the layout of each form
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: what the repeater's top must provide, and the views,
  pins and test of each form
- `doc/verification.rst`: bench runs, coverage, mutants, the project's own
  checks and CI
- `doc/design_review.rst`: review findings and what covers each
- `doc/releases.rst`: each release with its commit, run and what it left
  unchecked
- `runs/runs.rst`: the table of runs, with a record of each

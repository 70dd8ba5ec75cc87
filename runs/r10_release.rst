r10: release 1.0 from a clean checkout
======================================

Commit aab2e90 was cloned into an empty folder, with ``build/`` linked to an
empty folder of its own, and built by ``make signoff
SIGNOFF_FLAGS=--release``. That runs the model checks, the four-state check
and the unit benches, synthesizes, lays out the base to GDS with the own
layout checks, judges the base, runs the ECO with its own checks and
equivalence, judges the ECO, and writes the hand-off views. Both sign-off
runs were release runs (nothing may be open) and compared their figures
with ``runs/signoff.csv``. The whole target took 62 minutes on 4 threads a tool and exited 0.

The layout came out the same as in r08: the final DEF equals the one that
r08 judged, setup slack in the flow was +31.8 ps and the router left no
violation.

.. code-block:: text

   scan shift passed on all 8 chains
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   equiv: PASS: .../build/eco/amagasaki_scr.eco.v equals the RTL of amagasaki_scr
   frozen layout check passed
   PASS  frozen       10 of 10 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   hold_buffers mode func corner fast total 2769 port 330 inter_clock 542 macro 587 scan_shift 1094 function 216 other 0 untimed 0 wires extracted
   handoff base: .../build/handoff/base
   handoff eco: .../build/handoff/eco

Each hand-off folder holds the routed database, GDS, abstract LEF, netlist,
SPEF, the constraints of both modes at the revision's period, and the
timing models at SS, TT and FF (``amagasaki_scr_base_*`` and
``amagasaki_scr_eco_*``). None of them is committed.

The lock check is not applicable in the clone, because the locked limits are
kept outside the repository. Runs r08 and r09, made in the working checkout,
compared the limits with the lock and passed.

Later commits change only documents and run records.

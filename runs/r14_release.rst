r14: release 1.1 from a clean checkout
======================================

A clean clone of commit f71a3c1 ran ``make signoff SIGNOFF_FLAGS=--release``
with an empty ``build/``, in 78 minutes: model checks, the four-state check,
the unit benches, synthesis, both revisions to GDS, the project's layout
checks, the whole sign-off run of each revision on the release bars with
its record compared, and the hand-off views of both. The lock is not
applicable in a clone outside the project's folder, as in run r10.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 13 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL amagasaki_scr-eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: ECO or its sign-off failed

The base signs off on the release bars, with every recorded figure within
2% of runs r12 and r13. The rebuilt final DEF is byte for byte that of run
r12, and so is the ECO's, since its round changed no cell again. The own
checks passed: floorplan, SLVT share, notch pins and their order, clock
slew, clock tree figures and balance (2.2, 3.4 and 4.2 ps at SS, TT and FF),
scan shift through all eight chains, spare groups and reach, the ECO's
frozen-layout check and its equivalence. Hold buffers break down as in r12
(2,426, of which 199 between the clocks).

The ECO revision fails the release bars on its one open tool item, the
frozen check that refuses a final layout equal to its start (run r13). A
release run holds nothing open, so the item counts as a failure here, and
``make signoff`` ends non-zero. Every other check of the ECO passed. The
hand-off views of both revisions were written to ``build/handoff``.

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of the same
commit with an empty ``HOME``: 8 steps, the unit benches among them.

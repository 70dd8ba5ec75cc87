r19: release 1.3 on the release bars
====================================

Commit 3aa2ec0 was cloned afresh, with an empty ``build/``, and built with
``make signoff SIGNOFF_FLAGS=--release``: the model checks, the four-state
check, the unit benches, synthesis, the base to GDS with its own layout
checks and sign-off, the timing ECO at 983.04 MHz with its checks,
equivalence and sign-off, revision A1 with its start, frozen, equivalence and
scan checks and sign-off, the hand-off views of all three and the hold buffer
table. The target took 137.5 minutes on 4 threads a tool and ended with no
failure. Each sign-off run compared its figures with ``runs/signoff.csv`` as
committed in run r18.

================== =========== ======== ======== ====== ======== ==============
level              verdict     setup    hold     drop   power    frozen
================== =========== ======== ======== ====== ======== ==============
base (A0)          PASS, 29    +21.1 ps +17.3 ps 1.78%  105.1 mW not applicable
ECO of A0, 983 MHz PASS, 30    +8.7 ps  +12.8 ps 1.83%  107.6 mW 10 of 10
A1                 PASS, 30    +21.1 ps +17.3 ps 1.78%  105.1 mW 10 of 10
================== =========== ======== ======== ====== ======== ==============

The base's routed DEF equals run r17's byte for byte (digest
``933c609e...``), so ``make a1-check-start`` passed and A1 started from
release 1.2's base. A1's routed DEF equals the one that run r18 recorded,
and the ECO's equals r17's. A1's project checks: the frozen layout with its
11 taken spares passed, the routed netlist was proved equal to A1's RTL, and
the scan shift passed on all eight chains with ``spare_17_sdfhx1_1`` on
chain 7.

Excerpt of A1's sign-off summary:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 303 s
   PASS  slack        39 of 39 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  frozen       10 of 10 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  routing      5 of 5 items passed, 644 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  drc          3 of 3 items passed, 946 s
   PASS  clocks       16 of 16 items passed, 2038 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A1's frozen check kept placement, base layers, ports, pins, pin order and
outline, and M8, M9, V7 and V8: 0 cells added, removed, resized or moved,
and 28 nets routed again. The hand-off views of A1 were written one corner a
session (fast view clock-to-output at ``beam_valid`` 310.9 ps against 568.3
ps slow); its LEF equals the base's.

The layout is that of run r18 (``r18_a1.png`` and ``r18_a1_detail.png``).

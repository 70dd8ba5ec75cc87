r22: release 1.4 on the release bars
====================================

Commit fed6414 was cloned afresh, with an empty ``build/``, and built in two
parts side by side from that one checkout, each on 4 threads a tool:
``make signoff-a0 SIGNOFF_FLAGS=--release`` (the model checks, the four-state
check, the unit benches, A0 to GDS with its own checks and sign-off, A0's
timing ECO, A1, the hand-off views of all three and the LEF checks of A0 and
A1) in ``build/``, and ``make signoff-b0 SIGNOFF_FLAGS=--release`` (B0 to
GDS with the hold take-back and its own checks, B0's planted faults, both
equivalences, B0's sign-off, its timing ECO with its sign-off, the hand-off
views of both and their LEF checks) in ``build/b0/``. Each sign-off run
compared its figures with ``runs/signoff.csv`` as committed in run r21.

================== =========== ======== ======== ====== ======== ==============
level              verdict     setup    hold     drop   power    frozen
================== =========== ======== ======== ====== ======== ==============
A0                 PASS, 29    +21.1 ps +17.3 ps 1.78%  105.1 mW not applicable
A0 grade, 983 MHz  PASS, 30    +8.7 ps  +12.8 ps 1.83%  107.6 mW 10 of 10
A1                 PASS, 30    +21.1 ps +17.3 ps 1.78%  105.1 mW 10 of 10
B0                 PASS, 29    +29.7 ps +8.9 ps  1.78%  105.0 mW not applicable
B0 grade, 983 MHz  PASS, 30    +0.9 ps  +8.9 ps  1.83%  107.5 mW 10 of 10
================== =========== ======== ======== ====== ======== ==============

Each routed DEF equals its predecessor's byte for byte: A0's equals
release 1.2's (digest ``933c609e...``), so ``make a1-check-start`` passed,
and A0's grade's and A1's equal release 1.3's; B0's and its grade's equal
those of run r21 (``4bda579a...`` and ``ccee6fba...``). The own checks
passed in both parts: B0's clock tree (skew 36.1 ps at SS, means 3.2 ps
apart), spares by kind, scan shift on all eight chains, the hold buffer
table (706, 543 needed at FF or SS, the rest with their reasons), the five
planted survivors each caught by a run, and B0's and its grade's LEF equal
to A0's released abstract in outline, pins and order.

One step ran twice. With both parts' sign-off runs at full parallelism on
the 47 GB machine, the memory ran out while A0's sign-off and B0's grade's
ran together, and the kernel stopped the grade's run (``Error 137``) after
its equiv check. Every other step of the B0 part had passed, and its DEF and
GDS were the ones made in this checkout. The grade's sign-off was then run
again in the same checkout with ``make b0-eco-signoff SIGNOFF_FLAGS="--release
-j 4"``, beside the rest of the A0 part. Side by side, the sign-off runs
should therefore be held to ``-j 4`` each.

The A0 part took 169.7 minutes (10:20 to 13:10 by the machine's clock) and
ended with no failure. The B0 part took 84.3 minutes to the stopped run,
and the grade's second sign-off run 64.6 minutes, ending at 12:51, so the
release took 169.7 minutes of wall time for all five levels. The sign-off
runs took 41 to 57 minutes each, side by side, against 26 to 35 minutes
alone.

Excerpts of B0's and its grade's sign-off summaries:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 194 s
   PASS  slack        39 of 39 items passed, 337 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1408 s
   PASS  mutants      2 of 2 items passed, 1509 s
   PASS  clocks       16 of 16 items passed, 2927 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr-b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 683 s
   PASS  slack        39 of 39 items passed, 1341 s
   PASS  clocks       16 of 16 items passed, 3411 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS amagasaki_scr-b0-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

That is the grade's run made again at ``-j 4``.

The layouts are those of runs r17 (A0, its grade), r18 (A1) and r21 (B0,
its grade), whose pictures stand with those records.

r25: release 1.5 on the release bars
====================================

Commit 9253a12 was cloned afresh, with an empty ``build/``, and built in
three parts side by side from that one checkout, each on 4 threads a tool
and with ``SIGNOFF_FLAGS="--release -j 4"``, so that three sign-off runs fit
in the machine's memory:

- ``make signoff-a0`` (the model checks, the four-state check, the unit
  benches, A0 to GDS with its own checks and sign-off, A0's timing ECO, A1,
  the hand-off views of all three and the LEF checks of A0 and A1) in
  ``build/``,
- ``make signoff-b0`` (B0 to GDS with its own checks, B0's planted faults,
  both equivalences, B0's and its grade's sign-off, their hand-off views and
  LEF checks) in ``build/b0/``,
- ``make signoff-c0`` (C0 synthesized at 983.04 MHz and laid out to GDS with
  its own checks, the planted survivors of B0's third draw, the reset bypass
  in test mode on C0's netlist, equivalence, sign-off and hand-off views) in
  ``build/c0/``.

Each sign-off run compared its figures with ``runs/signoff.csv`` as
committed in run r24.

================== =========== ======== ======== ====== ======== ==============
level              verdict     setup    hold     drop   power    frozen
================== =========== ======== ======== ====== ======== ==============
A0                 PASS, 29    +21.1 ps +17.3 ps 1.78%  105.1 mW not applicable
A0 grade, 983 MHz  PASS, 30    +8.7 ps  +12.8 ps 1.83%  107.6 mW 10 of 10
A1                 PASS, 30    +21.1 ps +17.3 ps 1.78%  105.1 mW 10 of 10
B0                 PASS, 29    +29.7 ps +8.9 ps  1.78%  105.0 mW not applicable
B0 grade, 983 MHz  PASS, 30    +0.9 ps  +8.9 ps  1.83%  107.5 mW 10 of 10
C0, 983 MHz        PASS, 29    +29.8 ps +8.1 ps  1.44%  106.9 mW not applicable
================== =========== ======== ======== ====== ======== ==============

Each routed DEF equals its predecessor's byte for byte: A0's, its grade's
and A1's those of releases 1.2 and 1.3 (A0's digest ``933c609e...``), B0's
and its grade's those of release 1.4 (``4bda579a...`` and ``ccee6fba...``),
and C0's that of run r24 (``b0e3830c...``). The own checks passed in all
three parts. C0's five planted faults each failed exactly their unit bench,
its reset bypass check passed on its netlist, and its routed netlist was
proved equal to A1's RTL.

============ ========================================= ==========
part         levels                                    wall time
============ ========================================= ==========
signoff-a0   A0, A0's grade, A1                        171 min
signoff-b0   B0, B0's grade                            114 min
signoff-c0   C0                                        76 min
============ ========================================= ==========

The three sign-off runs of the first hour ran together, and at one sample
the machine had 39 GB of its 47 GB in use and 7 GB available, so three
parts side by side need ``-j 4``. No step ran twice. The release run took
171 minutes in all, set by the A0 part's three sign-off runs in a row.

r29: release 1.7 on the release bars
====================================

Commit 8b03041 was cloned afresh, with an empty ``build/``, and built in
three parts side by side from that one checkout, each on 4 threads a tool
and with ``SIGNOFF_FLAGS="--release -j 4"``. D0's part ran after C0's in the
third, so that no more than three sign-off runs shared the machine's memory:

- ``make signoff-a0`` (the model checks, the four-state check, the unit
  benches, A0 to GDS with its own checks and sign-off, A0's timing ECO, A1,
  the hand-off views of all three and the LEF checks of A0 and A1) in
  ``build/``,
- ``make signoff-b0`` (B0 to GDS with its own checks, B0's planted faults,
  both equivalences, B0's and its grade's sign-off, their hand-off views and
  LEF checks) in ``build/b0/``,
- ``make signoff-c0`` (C0 to GDS with its own checks, its planted survivors,
  the reset bypass in test mode, equivalence, sign-off and hand-off views)
  in ``build/c0/``, then ``make signoff-d0`` (D0 to GDS with its own checks,
  ``make d0-tests``, equivalence of the routed netlist with D0's RTL,
  sign-off, hand-off views and its LEF held against C0's) in ``build/d0/``.

Each sign-off run compared its figures with ``runs/signoff.csv`` as
committed after run r28.

================== =========== ======== ======== ====== ======== ==============
level              verdict     setup    hold     drop   power    frozen
================== =========== ======== ======== ====== ======== ==============
A0                 PASS, 29    +21.1 ps +17.3 ps 1.78%  105.1 mW not applicable
A0 grade, 983 MHz  PASS, 30    +8.7 ps  +12.8 ps 1.83%  107.6 mW 10 of 10
A1                 PASS, 30    +21.1 ps +17.3 ps 1.78%  105.1 mW 10 of 10
B0                 PASS, 29    +29.7 ps +8.9 ps  1.78%  105.0 mW not applicable
B0 grade, 983 MHz  PASS, 30    +0.9 ps  +8.9 ps  1.83%  107.5 mW 10 of 10
C0, 983 MHz        PASS, 29    +29.8 ps +8.1 ps  1.44%  106.9 mW not applicable
D0, 983 MHz        PASS, 29    +29.6 ps +7.3 ps  0.56%  45.6 mW  not applicable
================== =========== ======== ======== ====== ======== ==============

Every record check passed, so every figure lies within its bar of the
record. D0's sign-off gave ``goals/power_mw 45.593 (at most 96.2)`` and
``workload_ns`` 33,391.771 against C0's 33,391.771, with
``workload_energy_nj`` 1,522.4 against C0's 3,569.5, 57.3% lower.

Each routed DEF equals its predecessor's byte for byte. A0's, its grade's,
A1's, B0's, its grade's and C0's equal release 1.5's (run r25; A0's digest
``933c609e...``, C0's ``b0e3830c...``), so D0's settings in the shared tree
and routing scripts moved none of them. D0's equals the one that run r28
signed off with its record (``ecf8ed63...``).

D0's part passed every test of its own: each of the four planted gate
faults was caught by the tests named for it, the port comparison passed on
all twelve bench runs from reset and from three random starts and failed on
its planted difference at ``clk`` edge 67, the four-state run of the routed
netlist passed and failed on its stuck-X netlist, and the RTL equivalence
with the gates read as load enables passed. Its routed netlist was proved
equal to D0's RTL, and its abstract has C0's outline, pins and pin order.
C0's five planted faults each failed exactly their unit bench, and its reset
bypass check passed.

=================== ========================================= ==========
part                levels                                    wall time
=================== ========================================= ==========
signoff-a0          A0, A0's grade, A1                        156 min
signoff-b0          B0, B0's grade                            101 min
signoff-c0, then d0 C0, then D0                               64 + 58 min
=================== ========================================= ==========

No step ran twice. The release run took 157 minutes in all, from 22:03 to
00:40 UTC, set by the A0 part's three sign-off runs in a row.

CI ran separately, after the release run, three times from fresh clones
of ``f69106d`` with an empty ``HOME`` (that commit's CI steps and make
targets are 8b03041's): 527, 506 and 486 s on 15 cores, each with all 32
steps passing, with at most 13.0 GiB of the 47 GiB in use.

.. code-block:: text

   PASS    function                     368 s
   PASS    a1-function                  375 s
   PASS    b0-function                  381 s
   PASS    d0-placement                  67 s
   PASS    d0-early                     103 s
   PASS    d0-function                   43 s
   PASS    d0-compare                   107 s
   PASS    d0-rtl-equiv                 128 s
   ci: 15 cores, 527 s
   32 passed, 0 failed

Left unchecked. The release run measured no memory use.

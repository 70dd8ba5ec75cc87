r31: all seven forms laid out and signed off after the carried configuration
============================================================================

Commits e1f8567 to 9aa7453 change the RTL that every form shares: a DCI's
late check now holds up to the grant of its first schedule write, and each
candidate carries ``CCE_MAP``, ``NUM_CCE`` and ``CRC_RNTI`` from its
launch. The ``func`` constraints now follow the synchronizers' clear arcs
and bound ``rst_n`` to ``llr_ready`` and ``beam_valid``. So every form was
synthesized and laid out again from this checkout at 4 threads a tool
(B0's layout is run r30's), A0's and B0's timing ECOs were run again on the
new bases, A1's metal change was made again on A0's new base by the new
``flow/a1.tcl``, and each form was signed off once with ``--record`` at
``-j 4``. This is not a release run: the working checkout was used, not a
clean one, and the release bars were not set.

.. code-block:: text

   SIGNOFF PASS amagasaki_scr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-b0-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amagasaki_scr-d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layouts' own checks, the equivalences, A1's checks, bench and planted
faults, C0's faults and reset bypass check, D0's tests, the hand-off views
of all seven with their abstract checks, and ``scripts/reset_outputs.tcl``
on all seven passed. CI passed from a clean clone of 9aa7453 (32 steps,
815 s on 10 cores while two sign-offs ran).

Figures
-------

From the sign-off reports, with run r29's (release 1.7, the previous RTL)
beside them:

=================== =========== =========== =========== =========== =========== =========== ===========
figure              A0          A0 grade    A1          B0          B0 grade    C0          D0
=================== =========== =========== =========== =========== =========== =========== ===========
setup at SS, ps     +15.6       +11.5       +15.6       +26.2       +13.8       +26.8       +23.8
  r29               +21.1       +8.7        +21.1       +29.7       +0.9        +29.8       +29.6
hold, ps            +17.4       +14.9       +17.4       +6.2        +10.1       +9.5        +9.1
  r29               +17.3       +12.8       +17.3       +8.9        +8.9        +8.1        +7.3
cells as placed     78,390      78,390      78,390      75,822      75,828      73,966      73,902
  r29               75,876      75,881      75,876      74,085      74,096      73,105      73,297
power at SS, mW     105.4       107.9       105.4       105.7       108.2       107.3       45.6
IR drop, %          1.78        1.83        1.78        1.78        1.83        1.44        0.57
ECO touched, %                  1.12                                0.86
  r29                           1.73                                1.88
SLVT, %             6.8         7.2         6.8         6.6         6.9         3.0         3.6
=================== =========== =========== =========== =========== =========== =========== ===========

The new logic adds about 340 flops (the copy of the CCE map and
``NUM_CCE`` in the gather, and the RNTI in each queue slot, the decoder and
traceback) and 605 (D0) to 2,514 (A0) placed cells with the repair around
them, and
the threshold recovery then kept more LVT and SLVT than before (SLVT 6.8%
against 3.8% in A0). The sign-off's worst setup path in A0 runs within the
decoder, from a partial-sum flop to a path memory's write data. Both grades met 983.04 MHz in one round,
with fewer cells touched than in release 1.7.

Reset path to the handshake outputs
-----------------------------------

``scripts/reset_outputs.tcl`` on each layout, worst output of each domain,
against one period of the clock less the output's budget:

============ ===================== ====================== =============================
form         ``rst_n``, worst      bound                  ``s_axi_aresetn``, worst
============ ===================== ====================== =============================
A0           502 ps (beam_valid)   630 ps                 398 ps (irq), bound 945 ps
A0 grade     502 ps                610 ps                 398 ps, bound 916 ps
A1           502 ps                630 ps                 398 ps, bound 945 ps
B0           454 ps                630 ps                 369 ps, bound 945 ps
B0 grade     454 ps                610 ps                 369 ps, bound 916 ps
C0           580 ps                610 ps                 379 ps, bound 916 ps
D0           579 ps                610 ps                 447 ps, bound 916 ps
============ ===================== ====================== =============================

The sign-off times the core pair through the constraints' bound and agrees
to 0.2 ps (C0: ``output_setup/func/SS 0.030444 ns, rst_n to beam_valid``).
On C0 and D0 the bound keeps only 30 to 32 ps, because ``rst_n`` enters at
the south-west corner and ``beam_valid`` leaves on the east edge, 235 um
away.

Layouts
-------

A0's new layout, and C0's:

.. image:: r31_a0.png
   :width: 640
   :alt: A0's routed layout, macros by role and cells by unit

.. image:: r31_c0.png
   :width: 640
   :alt: C0's routed layout on the rectangle

A1's change on A0's new base. It takes 8 spares of group 17 beside the
register bank, the OR into the read data from group 9 beside that register,
and 3 spares of group 18 beside the beam scheduler; the red wires are the
nets that the change made:

.. image:: r31_a1_detail.png
   :width: 520
   :alt: A1's spares and new nets on A0's new base

Not checked
-----------

No clean-checkout release run was made of these commits, and the sign-offs
were not run with the release bars, so no record was compared. Whether a
rebuild from a clean checkout reproduces each routed DEF byte for byte was
not checked in this run. A0's, C0's and D0's layouts were built before the
hub cap entered ``flow/global_place.tcl``; the cap's code runs only where
the settings give ``hub_max_density``, which only B0's do, so they were not
built again.

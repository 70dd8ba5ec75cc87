r13: the timing ECO at 983.04 MHz on the base of r12
====================================================

The ECO script of run r09 ran unchanged in its rules on the routed base of
run r12 (commit 0bc2000), inside the same ``make signoff`` run: one round,
2% of instances at most, SLVT under the cap, the clock tree and spares
kept, equivalence, and the ECO's own whole sign-off run.

At 1017.253 ps the base has no endpoint under the round's 15 ps setup
margin. Its worst setup slack is +39.7 ps at SS by the flow's extracted
timing, so the round found nothing to repair:

.. code-block:: text

   period            1017.253 ps
   logic instances   76802
   touched           0 (0.00 %, limit 2 %)
   nets routed again 0
   router violations 0 (0 in the base)

   corner   check  worst before   TNS before  worst after    TNS after
   slow     setup          39.7          0.0         39.7          0.0
   slow     hold           41.4          0.0         41.4          0.0
   fast     hold           17.6          0.0         17.6          0.0

   SLVT share 12.5 % (limit 25.0 %)

The base of release 1.0 read -1.0 ps at this period in the flow. The gain
comes from the flow's extraction (the r08 base itself read +17.2 ps with
the sign-off's extraction, run r11) and from the setup that the balanced
clocks and the repair at global routing left (+76.4 ps at 952.32 MHz
against +50.0 ps in r08).

The ECO layout is therefore the base byte for byte. Equivalence of its
netlist against the RTL passed, and ``scripts/check_frozen_layout.py``
compared its 18 macros, 756 spare cells (1,890 pins on 84 nets) and the grid
below M8 with the base and found them equal. The sign-off passed every
check but one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        39 of 39 items passed, 269 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  clocks       16 of 16 items passed, 1712 s
   ERROR frozen       0 of 1 items passed, 12 s
         error run: frozen.start is the final layout itself
   SIGNOFF FAIL amagasaki_scr-eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

============================== ============ ============ ==============
figure                         r09          r13          limit
============================== ============ ============ ==============
setup slack, SS                +29.0 ps     +43.6 ps     0
hold slack, FF                 +14.7 ps     +17.6 ps     0
static drop, worst rail (SS)   1.83%        1.83%        2%
power (SS)                     107.5 mW     108.2 mW
cells touched by the ECO       26           0            2% (1,536)
============================== ============ ============ ==============

The frozen check refuses a final layout that equals its start rather than
comparing the two, although every kept item is then unchanged by
definition. The ``[frozen]`` table stays in the ECO's configuration for any
later round that changes cells, and ``signoff/pending`` holds the item as a
tool item, so the same run now ends SIGNOFF OPEN:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 14 s
         error run: frozen.start is the final layout itself [open: tool: ...]

A release run holds nothing open, so the ECO revision does not pass the
release bars until the sign-off compares equal layouts or a round changes
cells.

.. image:: r13_drop.png

r30: B0 routed again after the carried configuration, and its crossbar hub
==========================================================================

The RTL of commit e1f8567 carries ``CCE_MAP``, ``NUM_CCE`` and ``CRC_RNTI``
with each candidate and repeats the late check up to the first schedule
write. A0, C0 and D0 routed with it at the first attempt. B0 did not.

First layout
------------

B0's first layout (``build/b0_try1``, flow scripts of commit 9fb23d4)
placed cleanly, but global routing left 2,491 congested gcells with 4,811
tracks of overflow, where A0's new layout on the same outline left 2,052
with 2,591. Both crowd the same place: the hub west of the south-east path
memories and south of the other four, x 180 to 220 um and y 0 to 80 um,
which carries the crossbar's wires between the eight memories and the
processing elements. Detailed routing never came clean there. Its passes
hovered between 80 and 300 violations, almost all on M6 at the west edge of
path memory 4 (x 204 to 206 um, y 10 to 80 um), and the stage was stopped by
its one-hour limit:

.. code-block:: text

   routed           slow  setup worst slack    -22.0 ps  WNS    -22.0 ps  TNS     -101.9 ps
   [INFO GRT-0752] Incremental routing of 125 nets left an overflow of 58.
   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        1      5      0     16      0      9      0     84      0      1
   stage 8_detail_route failed, see build/b0/flow/8_detail_route.log

The hub's free area (outside macros and halos, 1,248 um2) held 56% cells in
B0 against 54% in A0. Both are close to the placer's density of 60%, and the
2 points were the difference between a clean route and none.

Second attempt
--------------

A partial placement blockage capped the hub at 50%, created with the halos
at the floorplan. Global placement took it, but legalization counts the 355
taps and row-end cells that stand under it as faults, and the stage
stopped:

.. code-block:: text

   [WARNING DPL-9532] 355 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1_1_Right_1273.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Third attempt
-------------

The cap now stands only while the cells are spread: ``flow/global_place.tcl``
finds the hub from the path memories (east edge at the westmost memory on
the south edge, north edge at the memories' top, 24 um wide), creates the
capped blockage when the settings give ``hub_max_density``, and removes it
after global placement. Only B0's settings set it, so the other forms run
the same commands as before. The hub's cells went from 56% to 27% of its free area, global
routing left 1,288 congested gcells with 1,891 tracks of overflow, and
detailed routing came clean in its first pass, as A0's does.

================================ ============== ============== ==============
figure                           A0             B0, first      B0, third
================================ ============== ============== ==============
hub cells, share of free area    54%            56%            27%
congested gcells at global route 2,052          2,491          1,288
overflow at global route         2,591          4,811          1,891
router violations after routing  0              128, stopped   0
setup at SS, flow's extraction   +15.5 ps       not reached    +26.2 ps
hold at FF, flow's extraction    +17.4 ps       not reached    +6.1 ps
================================ ============== ============== ==============

The lighter band between path memories 3 and 4 in B0's layout is the hub:

.. image:: r30_b0.png
   :width: 640
   :alt: B0's routed layout, the hub between path memories 3 and 4 less dense

Not checked: whether a cap between 27% and 56% would also route clean. The
figures of B0's sign-off are in run r31.

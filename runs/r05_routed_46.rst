r05: routed at 46% utilization
==============================

The congestion map of r04's failed 46% outline showed a wall of overflow on
the first path-memory column and in the 17 um band above it. The path
memories were therefore laid one macro high instead of stacked: four hang
from the notch's south edge as back-to-back pairs around an 18 um channel,
and four stand in the south-east corner as two facing pairs with 16 um
channels. No north-south cut through the south arm then meets more than one
memory, and every cut keeps about 50 um open on M2 to M4. The schedule
memory moved to the east edge under the notch. The run is ``make syn
flow-place flow-back back-check`` at commit 3f028dc.

.. image:: r05_routed_46.png
   :width: 600

Results
-------

=============================== ============== ==============
figure                          r04 (34.4%)    r05 (46%)
=============================== ============== ==============
outline (um)                    297.2 x 185.8  269.6 x 168.5
utilization at placement        34.4%          46.2%
placed setup worst slack        +30.4 ps       +6.0 ps
setup worst slack, slow, final  +42.4 ps       +39.5 ps
hold worst slack, fast, final   +3.8 ps        +16.6 ps
global route overflow           none           none
router violations               0              2
hold buffers                    8,134          8,154
SLVT share                      10.3%          8.2%
=============================== ============== ==============

The back-end checks passed: SLVT share, notch pin order, clock slew at every
corner and mode, and the scan shift through all eight chains (seven of
1,733 to 1,734 flops and one of 743).

The two router violations are M4 spacing faults where the two traceback
memories meet end to end in their column (the supply shapes of their edges,
and one signal against a pin). Turning the upper memory by 180 degrees left
75 of its pins without an access point, so the abutted column stays and the
two faults are open. A gap of 14 um does not fit in the arm's 84.24 um.

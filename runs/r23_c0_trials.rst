r23: revision C0, placement and global routing against B0
==========================================================

C0 is A1's RTL synthesized at 983.04 MHz (63,500 cells, 12,884 registers,
18,280.6 um2 with the macros, against 62,741 cells and 18,234.8 um2 for B0
at 952.32 MHz) and placed on the rectangle of ``flow/c0/floorplan.tcl``.
The synthesis estimate named the path from the core reset synchronizer to
``beam_valid`` as its worst, 19 ps over at 983.04 MHz. Each trial ran on 4
threads a tool, from the tree stage to global routing in about 6 minutes.

Placement. The placed cells take 9,738.2 um2 of the 21,369.0 um2 that the
macros and halos leave, 45.6% (``scripts/check_floorplan.py``). The same
check failed, as it should, on the floorplan stage's DEF with no cells
placed (0.7%) and on a pin list whose first two LLR pins were swapped. At
SS on placement estimates, with ideal clocks:

=============================== ================= ==================
figure                          B0 (r21), 952.32  C0, 983.04 MHz
=============================== ================= ==================
worst setup slack               -6.0 ps           +71.6 ps
endpoints failing               1                 0
worst hold slack                +23.2 ps          +25.0 ps
core reset to ``beam_valid``    not among the 20  +109.3 ps
=============================== ================= ==================

B0's 20 worst placed paths were the survivor select, from the stage 2 and 1
lanes into the sorter's comparison flops. C0's are the path memories'
write data (``wdata_*``) from the stage 5 and 4 lanes, and one rate
recovery path, all 71 ps or more inside the shorter period. The decoder has
the east half to itself, so its lanes, sorter and partial sums sit between
the two path groups rather than spread along the L's south arm.

Clock tree and global routing. The first trial set each macro's lead where
its setup slacks in and out were equal and raised it for hold only where the
hold slack at a 40 ps lead was short. That left a path memory at -25 ps of
input hold and the mask memory at -8 ps, because most macros were given 0 ps
and the tap chosen for a lead misses it by up to 25 ps. A second version
raised every macro to its hold target and fitted all three slopes from the
two trials, taken at the nominal 40 and 80 ps. The taps had given 24 to 58
and 69 to 99 ps, so the slopes were off, and the leads swung by up to 55 ps
between passes (the mask memory from -1 to 56 ps and back to 9 ps). It was
stopped in global routing. The third version, the one kept, takes setup at
SS as moving one for one with the lead, fits only hold's share of it from
the leads that the trials measured (0.40 to 0.75), and takes out half of
each miss in three passes, as the specification describes. The figures, at
SS:

=============================== ============== ============== ==============
figure                          B0 (r21)       C0 trial 1     C0 trial 3
=============================== ============== ============== ==============
after the tree, before repair   -41.1 ps       -21.7 ps       -18.6 ps
after the tree's repair         +3.5 ps        -0.9 ps        +13.2 ps
global routing, after repair    +29.0 ps       +18.2 ps       +50.8 ps
hold at FF, global routing      +13.5 ps       +13.4 ps       +13.3 ps
gcell edges over capacity       992            4              3
congestion report entries       873            4              4
entries in the decoder's region 784            0              0
=============================== ============== ============== ==============

B0's slacks are at 952.32 MHz, 32.8 ps longer. Every over-capacity edge
had free tracks, so neither layout overflowed. In B0, 784 of the 873
congestion entries lay in the south arm east of x 140, where the crossbar
and both path groups share 84 um of height, most at x 202 to 204 between
the groups. In C0 none lie in the band between the groups: two are at the
mouth of the south group's west channel (x 169 to 178, y 2 to 5) and two
in the candidate queue's channel (x 100, y 39 to 43), each one track over.

No floorplan change followed from these figures. The crossbar band showed
no congestion and the decoder's worst placed paths met the period with
71 ps to spare, so trial 3 went on to detailed routing (run r24). The one
change made before placement came from the review (Y10): the M9 straps
start at x 1.9, so that both supplies cross the path memories at the east
edge.

A0 and B0 unchanged. With the new floorplan rule, the settings, the
routing procedures' test of the outline and the tree stage's lead code in
place, A0 and B0 were each run from synthesis to global routing in a clean
clone, and their ``7_global_route.def`` equal release 1.4's byte for byte.

Picture: ``r23_c0_placed.png``, the placed cells by unit.

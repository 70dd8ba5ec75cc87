r11: clock balance, spare cells and the flow's own timing
=========================================================

Release 1.0 was rebuilt from its commit with the flow as it stood (the
"base" column below, equal to run r08 cell for cell). Two trial layouts then
decided the changes of release 1.1. Trial t1 added the spare cells and the
register clock delay. Trial t2 is the flow of commit 307c654, which adds the
sign-off's extraction to the flow's routed timing and the reach margin for
the spare groups. The base of run r12 is t2 again, DEF for DEF.

Register clock
--------------

The register tree reached its flops about 150 ps before the core tree
(r08: 222.0 against 371.0 ps at SS). The flow now inserts a chain of
``BUFx4`` LVT cells at the ``s_axi_aclk`` root after the trees are built, one
stage at a time until the mean register arrivals meet at SS, with wires
estimated from placement. In t1 the first estimate gave a gap of 112.4 ps
and five stages closed it to -11.1 ps. In t2 the tree came out differently
(157.9 ps) and took six stages. Routing moved both trees by about the same
amount, so the placement estimate is a good enough aim.

.. code-block:: text

   register clock: 157.9 ps behind the core clock
   register clock delay stage 0: 136.6 ps behind
   ...
   register clock delay stage 5: 8.9 ps behind
   register clock delay stage 6: -16.6 ps behind
   register clock delay: 6 stages, core clock 382.4 ps, register clock 374.9 ps

============================ ================ ================ ================
figure                       base (r08)       t1               t2
============================ ================ ================ ================
mean insertion SS, core/reg  371.0 / 222.0    363.5 / 373.2    371.6 / 369.4
mean insertion TT, core/reg  275.4 / 164.8    272.2 / 277.6    277.3 / 273.9
mean insertion FF, core/reg  221.5 / 132.8    221.0 / 223.5    223.9 / 219.7
hold buffers, all            2,769            3,077            2,426
hold buffers between clocks  542              190              199
hold buffers at ports        330              384              294
hold buffers before macros   587              590              526
hold buffers on scan shift   1,094            1,303            1,118
hold buffers, other function 216              610              289
============================ ================ ================ ================

Hold buffers are counted at FF by ``make back-hold-buffers``. In t1, 425 of
the 610 function-path buffers sat between entries of the result queue,
whose clock gates came out of the tree up to 18 ps apart. That is a matter of
where the tree builder put the gates' branches, and t2 did not repeat it.
The setup slack of the tree stage before its repair is not a steady gain:
t1 started at -12.3 ps against -122.7 ps on the base, and t2 at -142.2 ps.

Spare cells
-----------

t1 placed 41 groups on the 30 um grid, and the flow's own sampling found
every row within 22.5 um of a group before legalization. The routed map
(``scripts/spare_map.py``) measured 24.6 um, because legalization spreads a
group by a few um. The flow now aims at 3 um inside the reach, which added
one group on the west edge in t2 (42 groups, 756 cells, 93.1 um2), and the
routed map reads 23.0 um.

.. image:: r11_spares_t2.png
   :width: 100%

A sign-off run of t1 passed structure, crossings,
equivalence and gate-level simulation with the spares in place, once the
instance and net names no longer clashed (the first netlist named a tie cell
and its net alike, which the netlist reader refused). The scan shift check
counted the 84 spare flops as scan flops missing from the chains and now
counts them apart.

Flow against sign-off
---------------------

On the rebuilt base the flow's final report read +31.8 ps of setup at SS
where the sign-off reads +50.0 ps. On the worst path, the same endpoint in
both, the clock arrivals, uncertainty (31.5 ps), CRPR (48.0 ps) and setup
time agree to 0.2 ps. All of the 18.3 ps is cell delay: each net carried
0.1 to 0.3 fF more in the flow. Over the design the flow's extraction read
137.3 against 125.5 (9.4% more wire capacitance), also on the sign-off's own
DEF, and none of its options closed that. Reading the SPEF once or once a
corner made no difference here. The flow now has OpenROAD's extractor, set
up as the sign-off sets it, write the SPEF that its timing reads.

====== =================== ===================== ==========
corner flow before (ps)    flow with the change  sign-off
====== =================== ===================== ==========
SS     +31.8 / +39.6       +50.0 / +38.4         +50.0 / +38.4
TT     +285.1 / +26.3      +292.4 / +25.3        +295.2 / +25.3
FF     +345.1 / +17.7      +351.2 / +17.2        +352.9 / +17.2
====== =================== ===================== ==========

Setup and hold slack of the rebuilt r08 base. The 2 to 3 ps left at TT and
FF setup are on the ``sym_strobe`` input path. The flow times all three
corners in one session, so its port budget counts from a slightly different
mean register arrival (276.1 against 273.7 ps at TT) than the sign-off's
one-corner sessions do.

With the flow reading 14 to 18 ps too little, the ECO of run r09 repaired a
base that, at 983.04 MHz, read -1.0 ps in the flow and +17.2 ps by the
sign-off's extraction.

Cells added after synthesis
---------------------------

``make back-added-cells`` (``scripts/added_cells.tcl``) classes every
instance of every stage by the step that added it.

======================================= ============ ============
class, at the final stage               base (r08)   t2
======================================= ============ ============
buffering inside timing-driven          5,674        5,975
global placement
setup repair, buffers                   2,016        2,202
setup repair, rebuilt logic             3,189        894
hold buffers                            2,769        2,426
clock tree buffers and macro taps       1,414        1,454
register clock delay                    0            6
tie cells                               521          521
port buffers                            248          248
electrical repair                       158          210
spare cells and their ties              0            756
all added after synthesis               15,989       14,692
======================================= ============ ============

The largest class comes from the global placer's own timing-driven repair,
which keeps its buffers (7,947 at placement). The setup repair after the
tree removes about 2,000 of them. Placing a copy without that buffering and
repairing afterwards left 3,067 nets over the libraries' 320 ps slew limit
and 198 over capacitance, which took 3,209 buffers: that much the design
needs. The rest is a choice of the flow, and three placements without it were
tried from the same floorplan.

=============================== ====== ========== ========== ==========
variant                         cells  setup, CTS setup, GR   overflow
=============================== ====== ========== ========== ==========
as the flow stands              74,241 +3.9       +15.2      917
no buffering kept               69,605 +0.1       -123.4     3,535
no buffering kept, density 0.56 70,229 +8.3       -47.2      1,607
no buffering kept, density 0.52 70,398 +6.2       -27.2      1,362
=============================== ====== ========== ========== ==========

Cells are counted after the clock tree stage, setup (ps, SS) after that
stage's repair and after the repair at global route, and overflow as
over-capacity edges at global route.

Each saves 3,800 to 4,600 cells but misses setup after global routing by 27
to 123 ps and crowds the channels at the path memories, and the first left
116 violations after 17 minutes of detailed routing. The flow keeps the
buffering. The picture's grey class, 15,507 cells in r08, is every cell
that the layout added, rebuilt logic and macro taps included, and is now
labelled so.

Beam scheduler placement
------------------------

Most of the scheduler's 583 cells lie around (59, 77) um, between the
register bank and extraction. The strobe registers, valid flags and address
logic sit there, while the entry and beam registers already lie near the
notch's inner corner (x 126 um). The placer balances about 118 nets to the
bridge, extraction and decoder against about 106 to the pins and the schedule
memory. On the routed base at SS:

=============================== =========== ========== ==========
stage                           worst slack wire       distance
=============================== =========== ========== ==========
``sym_*`` to first registers    186.0 ps    88.9 um    79 um
registers to memory address     263.8 ps    271.5 um   211 um
memory read data to registers   545.4 ps    288.8 um   191 um
entry to beam registers         747.2 ps               3 um
beam registers to ``beam_*``    238.2 ps    58.3 um    19 um
=============================== =========== ========== ==========

A strobe takes about 500 um of wire there and back, against about 240 um
for the corner-to-memory distance twice. Every stage keeps at least 186 ps,
and the four-cycle latency is set by registers. A region around the inner
corner for all scheduler cells but the firmware holding registers shortened
the strobe path but lengthened the scheduler's wire by 15 to 19%, pushed 956
decoder cells out of the box and took the decoder's placement slack from
+29 ps to -15 to -18 ps, averaged over three seeds. No guide was added. The remaining distance is set by
the schedule memory's place under the notch's east end, which release 1.1
keeps.

Not checked
-----------

The trials were not taken through a whole sign-off run, only structure,
crossings, equivalence and gate-level simulation on t1 and slack and
electrical checks on t2. The guided placements were judged at placement and
not routed.

r16: release 1.2, the recovered base and its timing ECO
=======================================================

Commit 54980c0 was cloned afresh and built with ``make signoff``: the model
checks, the four-state check, the unit benches, synthesis, the layout to
GDS, the project's own layout checks, the timing ECO at 983.04 MHz with its
checks and equivalence, and the hand-off views of both revisions. The
sign-off command refuses to write its record in a release run ("CI and
releases compare figures with the record"), so both whole sign-off runs of
the make run ended in that error. They were made again on the same build
with ``--record``, one at a time, and the renewed ``runs/signoff.csv`` was
committed. The runs with ``--release`` that compare it were not made.

Base at 952.32 MHz
------------------

The whole sign-off run of the base, with ``--record``, took 35 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        39 of 39 items passed, 356 s
   PASS  routing      5 of 5 items passed, 528 s
   PASS  gatesim      22 of 22 items passed, 738 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  drc          3 of 3 items passed, 881 s
   PASS  clocks       16 of 16 items passed, 2107 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amagasaki_scr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check read no locked files there, because the clone did not yet
sit beside them. ``signoff lock`` in the clone passed afterwards. Port
register skew on ``core_clk`` is 39.7 ps at SS against 52.5 ps allowed,
set by the beam scheduler's entry registers behind the repeated clock gate
(389.1 ps against a mean of 349.4 ps).

============================== ============ ============ ==============
figure                         r12          r16          limit
============================== ============ ============ ==============
setup slack, SS                +76.4 ps     +21.1 ps     0
hold slack, FF                 +17.6 ps     +17.3 ps     0
static drop, worst rail (SS)   1.78%        1.78%        2%
placed cells                   76,802       75,876
SLVT share of logic cells      12.5%        3.8%         25%
cell leakage, SS               0.644 mW     0.343 mW
cell leakage, TT               0.090 mW     0.041 mW
power (SS), sign-off           105.7 mW     105.1 mW
hold buffers                   2,426        1,836
hold buffers on scan shift     1,118        378
============================== ============ ============ ==============

Cell leakage is the flow's power report without the memories, whose
typical-only views give the same 2.32 mW at every corner.

Wire estimates. Global routing's repair ended at +11.4 ps on the measured
wire values and the first detailed route read +1.3 ps on the extraction,
10.1 ps lower. In r12 the repair ended at +9.1 ps on the rules' forecast and
the routed layout read +72.5 ps, 63 ps higher. Measured afterwards on r12's
own layout, the values read its worst 1,000 endpoints 1.6 ps under the
extraction on average (the forecast 30.5 ps), and its worst endpoint 30 ps
under (the forecast 73 ps). On the recovered layout of r15's trials, where
many paths sit at the guard, the same values read the worst endpoint 60 ps
under the extraction and the mean 6.6 ps under, so the global router's
detours on long nets still set the worst figure.

Repair at global routing resized 77 cells (31 to a lower threshold), added
42 buffers and 302 hold buffers, where r12's had resized 7,918 cells, 4,914
of them to a lower threshold. Cells added
after synthesis, from ``make back-added-cells``:

================================== ====== ======
class                              r12    r16
================================== ====== ======
repair in timing-driven placement  5,975  6,265
setup repair, buffers              2,202  1,459
setup repair, rebuilt logic        894    1,538
hold buffers                       2,426  1,836
clock tree, taps and delay chain   1,460  1,462
clock gate repeaters               0      2
spare cells and their ties         756    756
all added after synthesis          14,692 14,300
================================== ====== ======

Threshold recovery. The stage moved 10,474 cells up at 60 ps of headroom
and fewer at each later pass, took one pass back whole for setup, and
ended at +21.1 ps in the flow, under the guard only where routing had left
it so:

.. code-block:: text

   start    setup   20.9 ps  hold (fast)   17.4 ps  cell leakage SS 0.480 mW  TT 0.0624 mW  SLVT 7.9 %
   end      setup   21.1 ps  hold (fast)   17.3 ps  cell leakage SS 0.343 mW  TT 0.0414 mW  SLVT 3.8 %

Scan shift. The re-stitch cut the steps between clock leaves from 4,393 to
1,285, and the hold buffers on shift paths fell from 1,118 to 378. Steps between
sibling leaves remain, and the derates on the tree below their fork still
take about 8 ps of a step's 23 ps of hold slack, but the remaining buffers
were not classed by step in this run.

Clocks. The two clock gate repeaters make their gated branches later, and
the core clock's skew at SS rose from 40.2 to 61.6 ps. The mean insertions
of the two clocks stay within 5.2 ps of each other at every corner:

.. code-block:: text

   clock core_clk corner slow ... insertion min 358.4 mean 375.2 max 420.0 skew 61.6
   clock reg_clk corner slow ... insertion min 338.0 mean 373.6 max 380.7 skew 42.7
   clock core_clk corner fast ... insertion min 214.5 mean 226.5 max 251.7 skew 37.2
   clock reg_clk corner fast ... insertion min 197.2 mean 221.3 max 226.7 skew 29.5

.. image:: r16_base.png

Timing ECO at 983.04 MHz
------------------------

The ECO script of r09 and r13 ran with its rules unchanged, on the recovered
base. At 1017.253 ps the base failed by 11.7 ps at SS, and one round
repaired it. The record below is the round made again with the notch's
edges kept clear (see the end of this section); it touched the same cells
as the first:

.. code-block:: text

   period            1017.253 ps
   logic instances   75876
   added             5
   resized           70
   threshold swaps   1235
   moved             2
   touched           1310 (1.73 %, limit 2 %)
   nets routed again 404
   router violations 0 (0 in the base)

   corner   check  worst before   TNS before  worst after    TNS after
   slow     setup         -11.7       -296.4          8.1          0.0
   slow     hold           39.9          0.0         32.0          0.0
   fast     hold           17.3          0.0         12.8          0.0

   SLVT share 4.3 % (limit 25.0 %)

The faster grade costs cell leakage of 0.368 mW at SS and 0.046 mW at TT,
against the base's 0.343 and 0.041 mW. The routed netlist was proved equal
to the RTL, and the frozen-layout check found the macros, the spares and
the grid below M8 as in the base.

The first whole sign-off run of the ECO failed only its routing check: one
of the 404 nets that the round routed again ran on M4 along the notch's
west edge, within the spacing of the outline (three markers at x 134.754).
The ECO's detailed routing had kept only the macros' pin columns clear, not
the notch's edges, which the base's routing keeps. Commit 4cc13e0 gives the
ECO the same strips, and the round was made again on the same base:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 254 s
   FAIL  electrical   11 of 13 items passed, 294 s
         fail slew/func/SS: 3 pins over; worst u_scl_decoder._53021_/A 0.3242 ns (at most 0.32),
         u_scl_decoder.wdata_lo[2][5]$_DFF_P_/SI 0.3232 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 308 s
   PASS  frozen       10 of 10 items passed, 334 s
   PASS  routing      5 of 5 items passed, 576 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  clocks       16 of 16 items passed, 2073 s
   SIGNOFF FAIL amagasaki_scr-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

============================== ============ ============ ==============
figure                         r13          r16          limit
============================== ============ ============ ==============
setup slack, SS                +43.6 ps     +8.7 ps      0
hold slack, FF                 +17.6 ps     +12.8 ps     0
static drop, worst rail (SS)   1.83%        1.83%        2%
power (SS)                     108.2 mW     107.6 mW
cells touched by the ECO       0            1,310        2% (1,517)
============================== ============ ============ ==============

The frozen check now compares a changed layout with its start and passes,
so the tool item of release 1.1 is gone from ``signoff/pending``. The slew
faults sit on nets that the round routed again: the first run of the round
had routed them within the limit, and the strips along the notch moved
them. The round repairs timing but not the limits of the nets it routes
again, which the base's routing does in rounds and then by routing the last
offenders again. Commit 18e757f gives the ECO that step. Made again on the
same base, the round touched the same 1,310 cells, found one net over a
limit after its detailed route and cleared it in one pass (+8.1 ps at SS in
the flow). The sign-off's electrical check alone then passed on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 301 s
   SIGNOFF PARTIAL amagasaki_scr-eco (not signed off): 1 passed; not run: lock, design, bench, ...

The ECO's other checks were not run again on that layout, and neither
revision was run on the release bars.

Not checked here: the flow's own extraction gap was not measured again at
TT and FF on this layout, and clock arrivals and hold at global routing
were not compared with the extraction.

r28: revision D0, C0 with its memory clocks gated
=================================================

D0's layout was built from the flow scripts of commit 777b1c3 (later
commits add tests, make targets and scripts outside the layout flow), from
synthesis at 983.04 MHz to GDS in ``build/d0``, and signed off once with
``--record``, which wrote D0's rows into ``runs/signoff.csv`` and gave
SIGNOFF PASS with 28 checks in 38.5 minutes at ``-j 4``:

.. code-block:: text

   PASS  goals/power_mw  45.593 (at most 96.2)
   PASS  power/total  45.59 mW on the run test=workload, mode func, corner SS
   PASS  drop/VDD  0.56032 % (at most 2), 3.53 mV at macro_clock_buffer_10 (191.322, 144.99)
   PASS  drop/VSS  0.37873 % (at most 2), 2.39 mV at macro_clock_buffer_4 (101.466, 59.94)
   PASS  setup/func/SS  0.029629 ns (at least 0), u_scl_decoder.g_path[7].lane_dec2[1]$_DFF_P_/QN to u_scl_decoder.wdata_hi[2][12]$_DFF_P_/D
   PASS  slew/func/TT  29.896 ps (at most 60), u_scl_decoder.u_sorter.not_above_q[21]$_DFF_P_/CLK; 0 of 12884 pins over
   figures: bench_candidate_cycles=1867 synth_cells=63418 die_area_um2=34518 cell_area_um2=9925.2
     wire_length_um=6.6207e+05 power_mw=45.593 period_ns=1.0172 setup_slack_ns=0.029629 hold_slack_ns=0.007313
   SIGNOFF PASS amagasaki_scr-d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's own checks (``make d0``) passed, and so did D0's own tests
(``make d0-tests``): the gate checks and the four planted faults, the port
comparison with A1 on all 12 bench runs from reset and from three random
starts, the four-state run of the routed netlist and the RTL equivalence
with the gates read as load enables. From global routing to GDS the stages
took 6 minutes, and the layout's checks 8 more, on 4 threads a tool.

.. image:: r28_d0.png
   :width: 640
   :alt: D0's routed layout, C0's floorplan with cells by unit

Power
-----

Workload time is the same and the energy is 57.3% lower, from the sign-off
reports of both:

==================== ============ ============ ===========
figure               C0 (r25)     D0           D0 less C0
==================== ============ ============ ===========
``power_mw``         106.898      45.593       -61.305
``workload_ns``      33,391.771   33,391.771   0
``workload_energy``  3,569.5 nJ   1,522.4 nJ   -57.3%
internal             74.661       13.467       -61.194
switching            3.569        3.445        -0.124
leakage              2.668        2.681        +0.013
clock                3.342        3.497        +0.155
sequential           3.914        3.937        +0.023
combinational        2.466        2.361        -0.105
memories, Liberty    71.176       9.799        -61.377
memories, fixed      26.000       26.000       0
==================== ============ ============ ===========

By unit, from ``scripts/power_breakdown.py`` on both sign-off folders (C0's
is release run r25's). The logic of each unit moves by less than 0.1 mW,
and the memories take the saving:

=================================== ======= ======= ========
unit                                C0 mW   D0 mW   change
=================================== ======= ======= ========
decoder logic                       4.310   4.232   -0.078
rate recovery logic                 0.584   0.599   +0.015
DCI extraction                      0.368   0.375   +0.007
core bridge, beam, registers        0.366   0.370   +0.004
clock tree buffers                  3.192   3.284   +0.092
other cells added by the layout     0.905   0.936   +0.031
path memories (8)                   43.419  7.086   -36.333
slot buffers (4)                    11.103  1.099   -10.004
candidate queue (2)                 5.553   0.449   -5.104
traceback (2)                       5.552   0.896   -4.656
mask                                2.774   0.134   -2.640
schedule                            2.774   0.134   -2.640
memories, fixed figure              26.000  26.000  0
total                               106.898 45.593  -61.305
=================================== ======= ======= ========

The 26 gates draw 0.063 mW (clock gates went from 0.150 to 0.213 mW over
106 and 132 cells), and the tree buffers 0.092 mW more. The sign-off's
activity on the routed netlist gives each group of memory clock pins
exactly the edges that ``tests/unit/d0_gates`` counts on the RTL (path
memories 49,408 read and 24,832 write edges, slot buffers 7,148, traceback
7,872, queue 2,304, schedule 65, mask 64), so the power check reads the
gated clocks as they run.

Levers, planned against measured:

=========================== ============ ==================================
lever                       planned      measured
=========================== ============ ==================================
memory clock gates          61.4 mW      61.38 mW at the memories, 61.23 mW
                                         net of the gates and tree buffers
downsizing to the guard     under 2.5 mW 0.04 mW (flow's figure, below)
=========================== ============ ==================================

The flow's power figure (``make c0-stage-power``, ``d0-stage-power``) reads
each stage's database with that stage's parasitics and one activity, the
simulator's VCD of the workload on the revision's placed netlist. Totals
include the 26.0 mW fixed figure; C0's stages are those of release run
r25's build. A first version took the activity from a Verilator SAIF of the
same run, and every stage of both revisions agreed with it within 0.07 mW.

=========================== ======== ======== ========== ===========================
stage                       C0 mW    D0 mW    D0 dynamic step
=========================== ======== ======== ========== ===========================
detailed placement          104.78   43.30    14.29      gates: -61.48
clock tree                  107.53   45.95    17.11      tree +2.65 (C0 +2.75)
global route, repaired      107.47   45.91    17.07
global route, downsized              45.87    17.05      downsizing -0.04
detailed route              107.45   45.86    17.03
threshold recovery          106.88   45.58    16.90      -0.28 (C0 -0.57), mostly
                                                         leakage
hold take-back, final       106.88   45.58    16.90
=========================== ======== ======== ========== ===========================

Dynamic power is the internal and switching power, the memories' clock
pins included, without leakage and the fixed figure.

C0's final stage gives 106.88 mW against its sign-off's 106.90, and D0's
45.58 against 45.59. Downsizing resized 2,912 cells at global routing, 1,251
down and 1,661 up to bring the paths under the 50 ps guard to it, and cut
the area of all instances by 2 um2. It takes so little because the resizer
sized up where it had sized down, and because the combinational group is 2.6
mW in all. Recovery then moved 12,283 cells up a threshold (SLVT 7.4% to
3.6%).

Timing against C0
-----------------

Worst sign-off endpoint by class (``scripts/path_classes.py``), in ps:

=================== ====== ====== ====== ======
class               setup at SS   hold at FF
------------------- ------------- -------------
\                   C0     D0     C0     D0
=================== ====== ====== ====== ======
macro write         30.1   29.6   14.1   9.7
decoder control     31.2   30.1   8.4    10.6
survivor select     30.0   30.2   8.1    14.1
partial sums        29.8   30.6   15.3   14.2
processing elements 30.5   30.7   10.0   10.3
rate recovery       31.0   31.3   9.5    7.3
reset synchronizer  175.7  31.3   20.9   15.7
extraction          32.8   32.9   12.4   11.8
memory gate enable         33.1          95.0
register bank       30.1   39.3   13.5   17.8
port                34.9   41.5   12.0   12.9
beam schedule       69.5   151.9  14.5   13.3
macro read          665.8  641.5  134.8  136.4
=================== ====== ====== ====== ======

The paths that set the clock (survivor select, partial sums, processing
elements) hold C0's 30 ps. The reset synchronizer's worst path fell from
175.7 to 31.3 ps, a path from the core synchronizer to a far flop that the
new placement put at the guard.

Slack at every gate enable (``make d0-gate-slack``, routed, SS setup and
FF hold). The traceback memories' chip enables, 42.6 and 61.5 ps in C0,
are the tightest, as the specification expected:

.. code-block:: text

   gate u_dci_extract.g_bank\[0\].u_traceback_ram.u_clock_gate.u_icg   setup SS    33.0 ps  hold FF   165.3 ps
   gate u_rate_recovery.u_queue.g_macro\[1\].u_sram.u_clock_gate.u_icg setup SS    53.1 ps  hold FF   190.5 ps
   gate u_rate_recovery.u_queue.g_macro\[0\].u_sram.u_clock_gate.u_icg setup SS    70.1 ps  hold FF   183.6 ps
   gate u_dci_extract.g_bank\[1\].u_traceback_ram.u_clock_gate.u_icg   setup SS    71.2 ps  hold FF   116.5 ps
   gates 26, worst enable setup at SS 33.0 ps, worst enable hold at FF 94.9 ps

The read and write clock pins of each path memory stand within 1.3 ps of
each other (path memory 4; the others within 0.4 ps).

C0's figures held
-----------------

=================================== =================== =============== ================
figure                              target              C0 (r24)        D0
=================================== =================== =============== ================
setup at SS, sign-off               at least 0          +29.8 ps        +29.6 ps
hold at SS and FF, sign-off         at least 0          +23.8 / +8.1 ps +27.7 / +7.3 ps
core clock skew at SS / FF          at most 40 ps at SS 32.3 / 20.4 ps  31.3 / 17.7 ps
mean insertion, reg - core, SS / FF within 15 ps        +1.7 / -4.0 ps  -12.1 / -12.9 ps
SLVT share                          at most 25%         3.2%            3.6%
static drop, VDD / VSS              at most 2% a rail   1.44 / 0.88%    0.56 / 0.38%
utilization by the floorplan check  46% within 3 points 45.7%           45.7%
cycles of a candidate               at most 2,000       1,867           1,867
beam command after its strobe       at most 5 cycles    4               4
hold buffers (at macro inputs)                          373 (154)       388 (156)
worst clock slew at TT              at most 60 ps       35.6 ps         34.5 ps
instances (taps and fill left out)                      73,105          73,297
routing, DRC, LVS                   clean               clean           clean
=================================== =================== =============== ================

The register clock's delay chain lands 12 ps early against the core
clock's mean insertion, where C0's landed within 4 ps: its five stages step
by about 25 ps, and the core clock came out at 392.0 ps at the tree stage
against C0's. The 15 ps limit holds. Hold at FF is 0.8 ps lower than C0's
and 15 more hold buffers were added, 26 of them between the clocks. The
drop fell with the memories' current. The worst clock slew at TT is at a
traceback memory's clock pin, driven by its gate.

Memory leads at SS by the tree check run from -14.0 to 92.6 ps, against
C0's -13.8 to 84.1 ps; the branch model with the gates is 83.5 ps plus
0.36 ps a um, against C0's 46.5 ps plus 0.47.

Left unchecked
--------------

- The saving lies in the memories' timing views, which charge every clock
  edge the same whether the memory is enabled or not (specification,
  Revision D0). On a memory whose own enable already stops its internal
  clock the gates would save about 0.26 mW.
- A read and a write of one path memory address at one edge return the old
  word only if the two clock pins stay close. They stand within 1.3 ps, and
  no view has an arc to check it.
- Downsizing took 0.04 mW; the step is kept for the order that it sets.

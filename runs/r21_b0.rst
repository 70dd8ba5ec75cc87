r21: revision B0 and its 983.04 MHz grade
=========================================

B0's layout was built from commit 02a0d37's scripts (the later commits up to
this record change tests, documents and make targets only), with the hold
take-back as a stage of its own after the threshold recovery. Its grade is
the timing ECO of that routed database at 983.04 MHz. Both were then signed
off with ``--record``, which wrote their rows into ``runs/signoff.csv``.

=================================== ================ ================ ================
figure                              A0 (r17)         B0               B0 grade
=================================== ================ ================ ================
setup at SS, sign-off               +21.1 ps         +29.7 ps         +0.9 ps
hold at SS and FF, sign-off         +17.3 ps         +8.9 ps          +8.9 ps
core clock skew at SS / FF          61.6 / 37.2 ps   36.1 / 22.3 ps   same tree
mean insertion core_clk, SS / FF    375.2 / 226.5 ps 385.0 / 233.8 ps same tree
mean insertion reg_clk, SS / FF     373.6 / 221.3 ps 388.2 / 229.9 ps same tree
mean insertion, reg - core, SS / FF -1.6 / -5.2 ps   3.2 / -3.9 ps    same tree
reg_clk skew at SS / FF             42.7 / 29.5 ps   3.7 / 7.5 ps     same tree
hold buffers, on scan shift         1,836, 378       706, 20          717
instances (taps and fill left out)  75,876           74,085           74,096
cell leakage at SS / TT             0.343 / 0.041 mW 0.337 / 0.041 mW 0.364 / 0.045 mW
SLVT share                          3.8%             3.7%             4.3%
static drop, VDD / VSS              1.24 / 1.78%     1.24 / 1.78%     1.27 / 1.83%
power at SS, sign-off workload      105.1 mW         105.0 mW         107.5 mW
spares, farthest kind               756, 27.1 um     798, 24.0 um     unchanged
=================================== ================ ================ ================

The clock figures come from ``make back-clock-tree`` on the routed layout
(skew is the spread over all 12,138 flops of ``core_clk``), the buffer and
leakage figures from ``make back-hold-buffers`` and ``make back-leakage``,
the rest from the sign-off runs.

Clock trees. The first tree build left the gate of the decoder's stage-5
group 0 (60.3 um) and the register bank's configuration gate (63.7 um)
more than 60 um from their tree buffers. Both got a repeater
halfway and the tree was built again, which left no gate far out, so no
repeater was added after balancing. The skew at SS is 36.1 ps against the
40 ps target, and the widest gated branch spreads 17.8 ps.

Hold. Routed repair at 8 ps left 1,706 hold buffers and +14.1 ps at FF. The
take-back kept every endpoint at 5 ps in both modes at FF and SS:

.. code-block:: text

   class          before  removed repaired    after
   port              207       67        0      140
   inter_clock       281      223        0       58
   macro             781      304        0      477
   scan_shift        150      130        0       20
   function          287      276        0       11
   all              1706     1000        0      706

   worst slack, ps      before      after
   hold func FF           14.1        6.2
   hold func SS           34.7       25.5
   hold shift FF          14.1        6.2
   hold shift SS          34.7       25.5
   setup func SS          30.0       29.4

The flow reads hold at FF 2.7 ps below the sign-off's +8.9 ps. Of the 706
buffers left, ``make back-hold-needed`` finds 543 needed at FF or SS in a
mode. It keeps 93 because removing them would leave their endpoint inside
the 2 ps guard that the stage adds to the margin, 61 because the room at FF
went to other buffers on the same endpoints, and 9 because the trial's
setup at SS fell below the stage's start of 30.0 ps. The macro inputs keep
the most (477), because the macros are still clocked a fixed 40 ps ahead of
the flops, as in A0. C0's lead from timing leaves 154 there (run r24).

Estimates. Global routing read 29.0 ps of setup after its repair against
36.7 ps at the first extraction after detailed routing, 7.7 ps apart. Each step's hold
estimate, timed on the final netlist, was within its margin at FF: 10.2 ps
after the tree (margin 15), 6.6 ps at global routing (10), 0 on extraction
(8), at the 99th percentile of the optimistic side. The clock arrived about
20 ps later at global routing than extracted at SS.

Grade. The ECO touched 1,392 instances (1.88%, limit 2%): 1,337 threshold
swaps, 44 resized, 11 hold buffers added, 2 moved, 325 nets routed again,
no router violation. It took setup at SS from -3.4 ps to +0.8 ps on the
flow's extraction and hold at FF from 6.2 to 10.1 ps. Its frozen table
(ports, logic, clock tree, pins, pin order, outline, M8, M9 and their vias)
passed, and so did the project's frozen check of macros, spares and the grid
below M8.

Checks. Equivalence of B0's routed netlist and of the grade's with A1's RTL
passed (``make b0-equiv``, ``make b0-eco-equiv``). B0's and the grade's LEF
equal A0's released abstract in outline, pins and pin order. Scan shift
passed on all eight chains (12,880 scan flops, 42 spare flops on none). The
macros stand where A0's do, instance for instance.

Sign-off excerpt, B0 and the grade:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  slack        39 of 39 items passed, 536 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  clocks       16 of 16 items passed, 2411 s
   SIGNOFF PASS amagasaki_scr-b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 228 s
   SIGNOFF PASS amagasaki_scr-b0-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The two recording runs ran side by side on 7 threads each and took 40
minutes. The grade's setup margin of +0.9 ps at 983.04 MHz is thin: the ECO
aims at 15 ps on the flow's estimates and stops at its 2% limit.

Pictures: ``r21_b0.png`` (the layout), ``r21_b0_spares.png`` (the spare
groups and their reach) and ``r21_b0_eco.png`` (the grade, with the cells
its round touched).

Not done here: the grade's own mutant and bench checks beyond the sign-off's,
and any attempt to take back hold buffers at the macro inputs by clocking
the macros differently.

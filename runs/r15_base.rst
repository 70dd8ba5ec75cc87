r15: the recovered base of release 1.2
======================================

The base of release 1.1 (run r12) carried +76.4 ps of setup at SS with
12.5% SLVT. Repair at global routing had read the worst path 73 ps under
the extraction and swapped 4,914 cells to a lower threshold. This run
rebuilds the base with four changes to the flow, each found in one of the
trials below, and signs it off. The RTL, outline, macros, pins, grid, the
clock tree's method, the spare plan and the limits are those of 1.1.

Trials
------

The trials started from the placement of r12, which the changes leave as
it was, and ran the back end in a folder of their own.

===== ============================ ====== ====== ====== ===== ================================================
trial change                       GR     routed final  SLVT  result
===== ============================ ====== ====== ====== ===== ================================================
t1    measured wire values at      +54.5  +68.9  -51.1  10.9% repair at global routing still resized 6,765
      global routing                                          cells, 4,310 to a lower threshold, and a slew
                                                              buffer routed to 38.8 fF in the second routed
                                                              round
t2    and -few_cells on that       +25.0  +23.1  +24.1  9.3%  37 cells resized at global routing
      repair
t3    and the scan re-stitch,      +18.4  +27.0  +20.1  3.3%  the ECO needed 2,013 cells (2.65%), over its
      guard 20 ps                                             limit
t3b   guard 30 ps                                +22.3  3.5%  ECO 1,431 cells (1.88%); a clock gate's pin at
                                                              63.5 ps at TT; equivalence of the ECO netlist
                                                              not settled
t4    three macro branches a tree  +29.7  +41.1  +25.6  3.6%  the gate still at 63.1 ps at TT
      net
t6    a repeater beside far clock  +19.2  +24.1  +25.3  3.4%  every clock pin passes; 1,873 hold buffers, 289
      gates                                                   on scan shift
t7    re-stitch after the tree's   +25.6  +20.0  +19.8  4.2%  404 cones rebuilt instead of 2,053; ECO 1,446
      setup repair                                            cells (1.90%), equivalence still not settled
t8    the re-stitch's tail mended  +13.1  +37.6  failed       tree stage proved equal to the RTL; routed
                                                              repair left 4 slew violations after three rounds
t9    the forecast for nets        +13.1  +19.1  +24.2  4.0%  two rounds; ECO 979 cells (1.29%), +11.4 ps at
      rerouted after detailed                                 983.04 MHz, proved equal to the RTL
      routing
t10   repeater halfway; six        +11.4  +1.3   +21.1  3.8%  one pass mended the last slew fault; clock pins
      rounds, then a routing pass                             at most 49.2 ps at TT; ECO 1,310 cells (1.73%),
      for the last limit faults                               +9.8 ps at 983.04 MHz, proved equal to the RTL
===== ============================ ====== ====== ====== ===== ================================================

Figures are the flow's, in ps at SS: the worst setup slack after global
routing's repair (GR), after the first detailed route, and at the end. A first
whole run of trial t7's flow failed the sign-off's equivalence: 645
registers' next states differed from the synthesis netlist, and the
workload bench stopped on its watchdog. The re-stitch had moved the buffer
in front of each scan output to the new last flop, and on one chain that
buffer, made by repair, also drove logic (``u_rate_recovery.u_gold.x1_q[22]``
then read ``u_dci_extract.u_post.payload[9]`` in place of ``x1_q[30]``).
The chain trace and the scan shift pattern cannot see such a fault. A
second whole run, on trial t9's flow, failed the sign-off's routing check
on two M2 wires 7 nm from the notch's west edge, where the M2 blockage
steps back for the rails, and detailed routing now keeps a strip there. A
third one stopped at the project's clock slew check: the other clock gate on
the leaf whose far gate had got a repeater read 60.0 ps at TT, because the
repeater stood beside the far gate and left the long wire on the leaf. The
repeater now stands halfway. In trial t10 on that flow, detailed
routing's repair did not converge in three rounds: each round's new buffers
brought one to three nets back over a limit, one of them 26 um long on
45 fF of wire round a macro channel. The rounds now go on up to six, and
the nets still over a limit are then routed again from global routing,
which mended the last one in a single pass. Run r16 is the release run of
that flow. B0's second trial layout needed one routed round and no limit
pass (run r20).

r18: revision A1 in metal on the released base
================================================

Revision A1 adds ``CTRL.sched_hold``, which lets a symbol strobe apply a
valid schedule entry and leave its flag set. It was made on the routed
database of release 1.2's base (run r17's DEF, checked against its digest)
with 11 of the base's spare cells and no other cell: ``flow/a1.tcl`` takes
25 spare inputs off their ties, connects the 11 spare outputs, moves 6 pins
of existing cells, makes 11 nets, and routes the 27 touched nets again. The register bank's spare group
17 gives the ``sched_hold`` flop and its next state, ORs the read-back into
``s_axi_rdata[1]``, and stitches the flop into the register chain. Group 18,
beside the beam scheduler, gates the strobe at the four predecoders of
``strobe_addr[5:4]`` that reach the 64 valid flags, so the macro's address
and enable keep the ungated strobe.

The nets came from the base's netlist. The CTRL write select and the reset
are those of ``cfg_enable``, whose next state has the same form. The read
decode was found by matching the function of every register-bank net over
random read addresses: ``u_regbank._0900_`` is index 1 of bits 5 to 2,
``u_regbank._0912_`` bits 7 and 6 at 0, and ``net5484`` a read of the low page.
A read that the core answers never meets a local read in one cycle, and bit
1 of a ``CTRL`` read was 0, so an OR at the register's input is exact. The
flop is clocked from the configuration clock's leaf 17, whose nearest sink is
0.8 um from it, as the RTL puts the register behind that gate.

Edits, as the stage writes them (``build/a1/a1_edits.txt``):

.. code-block:: text

   net made    a1_sched_hold_n
   net made    a1_ctrl_write_n
   net made    a1_ctrl_write
   net made    a1_sched_hold_mux
   net made    a1_sched_hold_next
   net made    a1_ctrl_read_n
   net made    a1_ctrl_read_hold
   net made    a1_rdata1_next
   net made    a1_clear_n
   net made    a1_clear
   net made    a1_clear_upper
   spare used  spare_17_sdfhx1_1 (SDFHx1_ASAP7_75t_R)
   pin cut     spare_17_sdfhx1_1/QN                     from (open)                               to a1_sched_hold_n
   pin cut     spare_17_sdfhx1_1/CLK                    from spare_17_tie_low                     to clknet_leaf_17_u_regbank__0742_
   pin cut     spare_17_sdfhx1_1/D                      from spare_17_tie_low                     to a1_sched_hold_next
   spare used  spare_17_nand2xp5_1 (NAND2xp5_ASAP7_75t_R)
   pin cut     spare_17_nand2xp5_1/A                    from spare_17_tie_low                     to net3889
   pin cut     spare_17_nand2xp5_1/B                    from spare_17_tie_low                     to net2896
   pin cut     spare_17_nand2xp5_1/Y                    from (open)                               to a1_ctrl_write_n
   spare used  spare_17_invx1_1 (INVx1_ASAP7_75t_R)
   pin cut     spare_17_invx1_1/A                       from spare_17_tie_low                     to a1_ctrl_write_n
   pin cut     spare_17_invx1_1/Y                       from (open)                               to a1_ctrl_write
   spare used  spare_17_oai22xp5_1 (OAI22xp5_ASAP7_75t_R)
   pin cut     spare_17_oai22xp5_1/A1                   from spare_17_tie_low                     to a1_ctrl_write_n
   pin cut     spare_17_oai22xp5_1/A2                   from spare_17_tie_low                     to net1961
   pin cut     spare_17_oai22xp5_1/B1                   from spare_17_tie_low                     to a1_ctrl_write
   pin cut     spare_17_oai22xp5_1/B2                   from spare_17_tie_low                     to a1_sched_hold_n
   pin cut     spare_17_oai22xp5_1/Y                    from (open)                               to a1_sched_hold_mux
   spare used  spare_17_oa21x2_1 (OA21x2_ASAP7_75t_R)
   pin cut     spare_17_oa21x2_1/A1                     from spare_17_tie_low                     to a1_sched_hold_mux
   pin cut     spare_17_oa21x2_1/B                      from spare_17_tie_low                     to net8980
   pin cut     spare_17_oa21x2_1/Y                      from (open)                               to a1_sched_hold_next
   pin cut     spare_17_sdfhx1_1/SI                     from spare_17_tie_low                     to u_regbank._0345_
   pin cut     spare_17_sdfhx1_1/SE                     from spare_17_tie_low                     to net12405
   pin cut     u_regbank.cce_map[20][1]$_SDFFE_PP0P_/SI from u_regbank._0345_                     to a1_sched_hold_n
   spare used  spare_17_nand2xp5_2 (NAND2xp5_ASAP7_75t_R)
   pin cut     spare_17_nand2xp5_2/A                    from spare_17_tie_low                     to u_regbank._0900_
   pin cut     spare_17_nand2xp5_2/B                    from spare_17_tie_low                     to u_regbank._0912_
   pin cut     spare_17_nand2xp5_2/Y                    from (open)                               to a1_ctrl_read_n
   spare used  spare_17_nor2xp33_1 (NOR2xp33_ASAP7_75t_R)
   pin cut     spare_17_nor2xp33_1/A                    from spare_17_tie_low                     to a1_ctrl_read_n
   pin cut     spare_17_nor2xp33_1/B                    from spare_17_tie_low                     to a1_sched_hold_n
   pin cut     spare_17_nor2xp33_1/Y                    from (open)                               to a1_ctrl_read_hold
   spare used  spare_17_ao21x1_1 (AO21x1_ASAP7_75t_R)
   pin cut     spare_17_ao21x1_1/A1                     from spare_17_tie_low                     to a1_ctrl_read_hold
   pin cut     spare_17_ao21x1_1/A2                     from spare_17_tie_low                     to net5484
   pin cut     spare_17_ao21x1_1/B                      from spare_17_tie_low                     to u_regbank._2321_
   pin cut     spare_17_ao21x1_1/Y                      from (open)                               to a1_rdata1_next
   pin cut     u_regbank.s_axi_rdata[1]$_DFFE_PP_/D     from u_regbank._2321_                     to a1_rdata1_next
   spare used  spare_18_nand2xp5_1 (NAND2xp5_ASAP7_75t_R)
   pin cut     spare_18_nand2xp5_1/A                    from spare_18_tie_low                     to net919
   pin cut     spare_18_nand2xp5_1/B                    from spare_18_tie_low                     to a1_sched_hold_n
   pin cut     spare_18_nand2xp5_1/Y                    from (open)                               to a1_clear_n
   spare used  spare_18_invx1_1 (INVx1_ASAP7_75t_R)
   pin cut     spare_18_invx1_1/A                       from spare_18_tie_low                     to a1_clear_n
   pin cut     spare_18_invx1_1/Y                       from (open)                               to a1_clear
   spare used  spare_18_nor2xp33_1 (NOR2xp33_ASAP7_75t_R)
   pin cut     spare_18_nor2xp33_1/A                    from spare_18_tie_low                     to a1_clear_n
   pin cut     spare_18_nor2xp33_1/B                    from spare_18_tie_low                     to u_beam_sched._0041_
   pin cut     spare_18_nor2xp33_1/Y                    from (open)                               to a1_clear_upper
   pin cut     u_beam_sched._0728_/B                    from net919                               to a1_clear
   pin cut     u_beam_sched._0783_/B                    from net919                               to a1_clear
   pin cut     u_beam_sched._0766_/B                    from u_beam_sched._0248_                  to a1_clear_upper
   pin cut     u_beam_sched._0800_/B                    from u_beam_sched._0248_                  to a1_clear_upper

Routed length of the touched nets, and slack of the new paths and of the
paths that the change lengthens (``a1_wire.rpt``, ``a1_paths.rpt``):

.. code-block:: text

   net                                     base um      A1 um
   a1_clear                                    0.0       20.2
   a1_clear_n                                  0.0        1.4
   a1_clear_upper                              0.0       17.5
   a1_ctrl_read_hold                           0.0        0.3
   a1_ctrl_read_n                              0.0        0.1
   a1_ctrl_write                               0.0        2.7
   a1_ctrl_write_n                             0.0        2.6
   a1_rdata1_next                              0.0       13.4
   a1_sched_hold_mux                           0.0        0.9
   a1_sched_hold_n                             0.0       30.5
   a1_sched_hold_next                          0.0        2.5
   clknet_leaf_17_u_regbank__0742_            28.5       30.4
   net12405                                   31.2       32.1
   net1961                                    32.0       34.1
   net2896                                     0.7       18.2
   net3889                                    18.6       23.2
   net5484                                    10.2       21.2
   net8980                                    15.5       22.2
   net919                                      3.7       19.6
   spare_17_tie_low                           10.1        9.7
   spare_18_tie_low                            9.7        9.8
   u_beam_sched._0041_                        13.0       29.1
   u_beam_sched._0248_                         2.8        0.7
   u_regbank._0345_                            7.8        6.8
   u_regbank._0900_                           12.6       24.7
   u_regbank._0912_                            0.1       41.1
   u_regbank._2321_                            0.7       13.7
   all 27 nets                               197.1      428.5

   write data to sched_hold               slow  max    1333.8 ps
   write data to sched_hold               fast  min      66.5 ps
   write data to sched_hold               slow  min     159.3 ps
   sched_hold to the read data            slow  max    1720.7 ps
   sched_hold to the read data            fast  min      96.7 ps
   sched_hold to the read data            slow  min     201.5 ps
   sched_hold to the valid flags          slow  max     347.5 ps
   sched_hold to the valid flags          fast  min      86.5 ps
   sched_hold to the valid flags          slow  min     230.1 ps
   strobe's clear through the new gate    slow  max     441.2 ps
   strobe's clear through the new gate    fast  min     121.6 ps
   strobe's clear through the new gate    slow  min     278.3 ps

   path the change lengthens              corner    base ps      A1 ps
   strobe's clear of flags 0 to 15        slow       591.5      488.3
   strobe's clear of flags 0 to 15        fast        86.0      121.6
   strobe's clear of flags 16 to 31       slow       472.7      446.2
   strobe's clear of flags 16 to 31       fast       113.4      130.2
   read data bit 1                        slow       305.3      225.4
   read data bit 1                        fast        41.7       75.9

Every new path met setup and hold with room, and no new net came near a
slew or capacitance limit, so no spare buffer was needed for hold or slew.

The router joins a new pin only to a net that has no wires, so the stage
routes each touched net again whole. Among them are leaf 17 of the
configuration clock (28 sinks with the new flop), the scan enable
``net12405`` and the register reset ``net8980``. The leaf's latency
therefore moves at all of its sinks. The sign-off's clocks and slack checks
pass on it.

The first trial had no base slack in its report. Reading the base's
parasitics first, for those figures, moved a few wires of the change in the
routing, and the stage then gave the same DEF in two more runs; the layout
above is that stage's, and the record was written from it.

Checks on this layout: ``make a1-check-start`` and ``a1-check-frozen``
passed, the project's equivalence proved A1's routed netlist equal to A1's
RTL, the scan shift passed on all eight chains with ``spare_17_sdfhx1_1`` on
chain 7 (744 flops), A1's bench passed its 12 runs, ``make a1-faults``
caught all ten planted faults, and the hand-off views of A1 were written (its
LEF equals the base's; fast view clock-to-output 310.9 ps against 568.3 ps
slow). The sign-off ran with ``--record``, outside the release bars:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  crossings    3 of 3 items passed, 170 s
   PASS  macros       23 of 23 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  frozen       10 of 10 items passed, 372 s
   PASS  slack        39 of 39 items passed, 373 s
   PASS  corners      11 of 11 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  routing      5 of 5 items passed, 605 s
   PASS  rtl          6 of 6 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 886 s
   PASS  power        4 of 4 items passed, 899 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  exceptions   3 of 3 items passed, 1914 s
   PASS  clocks       16 of 16 items passed, 1914 s
   PASS  constrained  19 of 19 items passed, 1914 s
   PASS  sdc          23 of 23 items passed, 1914 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amagasaki_scr-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared A1 with the base's DEF: placement, base layers
(cells and fill), ports, pins, pin order and outline are unchanged, and M8,
M9, V7 and V8 keep their shapes. Its figures: 0 cells added, removed,
resized or moved, 28 nets routed again. The clock tree is not in the
frozen list, because it gains the new flop as a sink.

The two counts of rerouted nets differ by one net, and both are right. The
stage's 27 are the nets that gained or lost a pin, whose wires it deletes
before routing (``nets routed again: 27`` in ``build/a1/9_a1.log``, and the
wire table above). The frozen check counts every net whose wires differ from
the base's (``nets_rerouted`` 28 in the sign-off's ``report.json``), and so
also counts ``_0481_``, which gained no pin. The detailed router moved it
while clearing the 5 M2 faults that its first pass left around spare group
17. Its M2 run at y = 74.67 um, from x = 16.39 to 18.28 um, now drops to
y = 74.57 um at x = 16.8 to 17.1 um and 17.9 to 18.3 um, to pass the new M2
wires of ``u_regbank._2321_`` and ``net1961``. The frozen check's own DEFs
(``frozen/start.def`` and ``frozen/final.def`` in the sign-off's output)
differ in the wires of exactly these 28 nets, of which 16 also gained or lost
a pin and 11 are new.

The mutant check drew none of its 50 mutants from A1's new lines, so the
planted faults stand in for them (``doc/verification.rst``). A first run of
the project's equivalence ended INCONCLUSIVE, because the checker pairs
registers by name and the spare flop had no partner; the job now renames it
in its copy of the netlist. A first run of the sign-off stopped at the lock
check, because the notes in ``tests/cases`` had been edited; they were
restored to their locked text.

.. image:: r18_a1.png

.. image:: r18_a1_detail.png

The detail shows the die from x = 5 to 70 um and y = 55 to 100 um: the
register bank on the left, the beam scheduler on the right, the spares used
and the cells rewired in black and the 11 new nets in red.

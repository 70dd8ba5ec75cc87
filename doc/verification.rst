Verification
============

The Python model in ``model/`` follows the specification bit for bit and
writes the vectors in ``tests/cases/`` (``make cases``). The self-checking
testbench in ``tb/`` was written from the specification and drives only the
block's ports. The sign-off command runs it in Verilator, and the project's
simulator runs it too, in four states.

Testbench runs
--------------

================================================ ==================================================
run                                              what it checks
================================================ ==================================================
``+test=workload``                               16 back-to-back 512-point candidates with
                                                 ``K = 164``, prints ``FIGURE candidate_cycles``
                                                 and gives the activity for power
``+test=vectors`` with ``levels,lengths,modes``  every aggregation level, N from 32 to 512,
                                                 repetition, puncturing and shortening
``+test=vectors`` with ``noisy,crc_fail,rnti,``  low SNR, CRC failure of every path, the RNTI
``side,side,rescue``                             mask, side-control DCIs across the slot wrap,
                                                 late DCIs, list rescues at ranks 1 to 7
``+test=vectors`` with ``skip,interleaved,``     ill-formed candidates, an interleaved CCE map,
``drop,punctured``                               dropped CORESETs, heavy puncturing
``+test=registers``                              every register, byte strobes, every SLVERR case,
                                                 the windows
``+test=schedule``                               valid flags, wrap of the table, strobe meeting
                                                 a firmware or an extraction write, strobe in
                                                 the first cycle after reset, the first strobe
                                                 of a DCI's target slot in each of 33 cycles
                                                 around its posting
``+test=collisions``                             the cases of "Requests that meet" in the
                                                 interface, and the result queue held full
                                                 across its wrap with random pops
``+test=reset_core``, ``reset_reg``,             each reset alone and both together in
``reset_both``                                   mid-traffic, at the minimum length, with an
                                                 access in the first cycle after each; a
                                                 register reset with candidates in flight,
                                                 every later record and counter compared
``+test=crossings``                              every core-domain access and interrupt event
                                                 launched in both core phases
================================================ ==================================================

Records are compared word by word against the model (all but ``RQ_TIME``),
with the counters and the schedule. A concurrent assertion holds the beam
command to the 4th edge after its strobe. Every port is checked in each
cycle of each reset's assertion and release.

The sweep of a target slot's first strobe replays record 0 of ``side``
(first symbol 3, six entries), so it covers entry 0 of one DCI. Later
entries are checked only through the strobes that follow. The register
reset with candidates in flight takes ``DONE_COUNT`` as the number of
candidates started, which holds because its cases (``lengths`` and
``b0_wrap``) skip none. Which stage each candidate was in when the reset
asserted cannot be seen at the ports, and the interrupt bits after the reset
are not checked.

Coverage and mutants
--------------------

All runs together reach over 90% of the RTL's lines and branches. The
mutant bars are 26 of 30 drawn over all modules and 14 of 20 in control
logic, and both are met. One mutant of the draw survives (run r17). It holds
the result queue's guard ``count != 3'd0`` at 1, so that a pop on an empty
queue wraps the count to 7. The ports cannot reach it, because the bridge
asserts ``rq_pop`` only when it saw the queue non-empty, and nothing else
pops. The sign-off's proof of that does not finish within its minute.

The unit bench of the result queue (``tests/unit/result_queue``, in
``make units``) sees the mutant. It drives the queue's own ports with random
pushes and pops, about 3,000 of the pops on an empty queue, and checks the
count, ``full`` and the head record against its own model in every cycle.
With the guard stuck at 1 it fails at the first empty pop after reset
(``rq_count 7, expected 0``). The sign-off cannot count it: tried as an
extra bench, it ran, but the mutant check mutates only its own flattened copy
of the top, so the queue under the unit bench was never mutated and the
survivor stayed. Extra benches also do not count at a release. The survivor
therefore stands in the sign-off's figures (29 of 30), within the bar.

A second survivor, an inverted slot
compare of result-queue entry 2, was answered by a run that holds the queue
full across its wrap while firmware pops at random, which catches that fault
at every entry. The ``punctured`` and
``rescue`` scenarios were added to catch earlier survivors in the
processing elements, the survivor select and a path memory's write data.

The unit bench never pushes into a full queue, because extraction waits
while the queue is full, so a push and a pop together at full is not tested.

The project's own checks
------------------------

Each check below was run once on a bad input and failed, as listed.

====================================== ============================================== =============================================
check                                  what it holds                                  seen to fail on
====================================== ============================================== =============================================
model self-checks                      CRC check values, round trips, tie order,      three broken copies of the model (reversed
(``make model-test``)                  saturation order, vector files                 tie order, late saturation, wrong CRC)
four-state check (``make xcheck``)     no control output unknown after reset          a stub that drives ``irq`` unknown
floorplan check                        utilization, halos, pin edges and order,       a moved pin, swapped pins, a turned macro,
(``scripts/check_floorplan.py``)       macro orientation and channels, layers         a cell in a halo, a macro gap of 7 um,
                                                                                      layers up to M8
placement stop checks                  unconstrained endpoints, constraints that      a misspelled port in the constraints, a
(``flow/checks.tcl``)                  match nothing, illegal macros, unconnected     removed output delay, a turned macro, a
                                       supplies, broken scan chains                   disconnected macro supply pin
equivalence (``make place-equiv``)     placed netlist equal to the RTL                an XOR changed to XNOR, an older netlist
unit benches (``make units``)          each unit against the model's unit vectors     corrupted expected words, planted RTL faults
CI (``scripts/ci.sh``)                 every step's result in CI's verdict, a step    a planted decoder fault and a removed
                                       after a failed one reported as not run         settings file, a ``units`` line that is not
                                                                                      a bench (run r26)
scan shift                             a pattern through all eight chains of the      a chain of a trial netlist whose count of
(``make back-check-scan``)             routed netlist, with the chains' inversions    inversions was wrong (902 of 1,806 bits)
SLVT share (``scripts/check_vt.py``)   SLVT at most 25% of logic cells                a limit of 5% against the 8.0% measured
notch pins (``scripts/check_pins.py``) symbol and beam pins on the notch edges        ``beam_id[0]`` and ``beam_id[1]`` swapped
                                       in order
clock slew                             slew at every clock pin at each corner and     the placed design before its clock tree
(``scripts/clock_slew.tcl``)           mode against the constraints' limit            (``CLOCK_STAGE=5_detail_place``, 30 ns)
clock tree figures                     insertion, skew and macro lead of each         a clock with its tree cut (no sinks), a
(``scripts/clock_tree.tcl``)           clock, fails when one cannot be measured       clock with ideal latency
frozen layout of the ECO               macros, spares and the grid below M8 as in     a macro moved 0.54 um, an M5 strap
(``scripts/check_frozen_layout.py``)   the base                                       shortened, a truncated DEF
pin order (``scripts/pin_order.py``)   the notch pin table of the integration         a pin off its edge, a renamed pin, a
                                       notes equals the routed DEF's                  changed coordinate in the notes
``make signoff``                       ends non-zero when a level fails               a sign-off command that fails
result queue unit bench                count, ``full`` and head record of the         the queue with its pop guard stuck at 1
(``tests/unit/result_queue``)          queue against a model, empty pops included     (``RESULT_QUEUE_RTL`` names the copy)
spare cells                            every group's 16 spares and two ties, inputs   a group with an open input, a spare output
(``scripts/spare_map.py``,             on the right tie, outputs open, every row      on a logic net, a missing group (reach
``make back-check-spares``)            point within 25 um of a group                  26.1 um), a resized spare, SETN on the
                                                                                      low tie, an unplaced spare
spare cells in the ECO                 spares keep master, place, orientation and     a spare resized, one moved 0.216 um, one
(``scripts/check_frozen_layout.py``)   connections of the base                        input moved onto a logic net
cells added after synthesis            every instance of every stage in a class,      a missing stage database, three foreign
(``scripts/added_cells.tcl``)          the stage logs' counts against the names       cells (reported as unclassified)
clock balance                          mean insertion of ``reg_clk`` within 15 ps of  a limit of 3 ps against the 3.4 ps at TT
(``make back-clock-tree``)             ``core_clk``'s at every corner and mode
scan chains and spare flops            spare flops with tied clocks on no chain,      a copy with one spare flop's clock on
(``tests/scan/prepare.py``)            every other scan flop on exactly one           ``clk``
wire estimates                         every routed net extracted, every estimate     an extracted SPEF cut short (55,496
(``make back-wire-rc``)                covering the signal nets, every endpoint       routed nets without parasitics)
                                       timed in each kind of estimate
threshold recovery                     each pair of flavours shares size and pin      ``BUFx2`` against ``BUFx3`` and ``NAND2xp5``
(``flow/recover.tcl``)                 shapes, setup at SS stays over the guard,      against ``NAND2xp33`` (no common footprint),
                                       no new slew or capacitance violation           a trial path 0.1 ps under a 20 ps guard
scan re-stitch                         every chain runs from ``scan_in[i]`` to        a copy with ``scan_out[3]`` disconnected
(``flow/scan_restitch.tcl``)           ``scan_out[i]`` and holds the same flops
                                       before and after
routed repair (``flow/route.tcl``)     no slew or capacitance violation and no        the function constraints with a 20 ps
                                       negative setup at SS after its rounds          budget from ``sym_strobe`` added: stopped
                                                                                      after six rounds at -822.5 ps at SS; a
                                                                                      1 ps slew limit on ``sym_strobe``: stopped
                                                                                      with 1 violation after three limit passes
                                                                                      (both run r17)
A1's start                             the base's routed DEF equals the one that      a copy of the DEF with one space added to a
(``make a1-check-start``)              A1's script was made on (digest in             line
                                       ``flow/a1_start.sha256``)
A1's frozen layout                     as for the ECO, with the spares that A1 takes  A1's layout checked without the list of
(``make a1-check-frozen``)             allowed new connections                        taken spares (pins of 11 spares reported)
A1's scan flop                         the spare flop that A1 clocks is on a chain    a spare flop with a wired clock and no chain
(``make a1-check-scan``)               and shifts with it                             (the check above)
A1's equivalence                       A1's routed netlist equal to A1's RTL, the     a rename of a spare that the netlist lacks;
(``make a1-equiv``)                    spare flop named as the RTL's register         without the rename the proof was
                                                                                      inconclusive (no partner for the flop)
A1's planted faults                    each of ten faults of the new logic fails a    a patch that changes only a comment
(``make a1-faults``)                   run of A1's bench                              (every run passed, reported as FAIL)
reset path to the handshake outputs    each reset pin through its synchronizer's      every bound halved, on A0's layout (two
(``scripts/reset_outputs.tcl``)        clear to the domain's eight handshake          outputs over, 187 ps at worst)
                                       outputs at SS, within a period less the
                                       output's budget, on every routed form
net wires in pictures                  every listed net is in the DEF and routed      a list with one unknown net
(``scripts/layout_picture.py``)
hold take-back (B0,                     the routed wires match the SPEF, every         a DEF with one wire moved 54 nm, a SPEF
``flow/hold_takeback.tcl``)            endpoint meets the margin at FF and SS in      without one routed net, the settings without
                                       both modes after the removal, no setup,        the margins, an estimate guard of -15 ps
                                       slew, capacitance or router violation          (7 endpoints under the margin after routing,
                                                                                      repaired back with 9 buffers), all on
                                                                                      release 1.3's base
hold buffers needed                    each remaining hold buffer is needed at FF     a missing SPEF, the settings without the
(``make back-hold-needed``)            or SS in a mode, or its reason is given        margins
estimate gaps                          every kind of wire times every endpoint and    a missing file, an empty file, an unparsed
(``scripts/estimate_gap.py``)          clock pin of the extraction                    line, one endpoint removed
abstract pins                          B0's LEF has A0's outline, pins, shapes and    a pin moved one track, a renamed pin, a
(``scripts/check_lef_pins.py``)        order along every edge                         changed SIZE, two neighbours swapped, a
                                                                                      truncated file
spare cells by kind (B0,               each kind of spare within 25 um of every row   the clock gates of four groups removed
``scripts/spare_map.py``)              point, at most 8 inputs on a tie               (65.9 um), a ninth input on a tie
candidate queue proof                  no commit on a valid slot, by k-induction      the queue with slot 7 left valid by a pop
(``tests/unit/queue_proof``)                                                          (counterexample at step 18)
B0's planted faults                    each of five planted survivors fails a run     the table in the section on revision B0
(``make b0-faults``)                   of B0's bench or the extraction unit bench
C0's planted faults                    each of five planted faults fails exactly its  an equivalent patch named for
(``make c0-faults``)                   unit bench, and no run of the bench            ``decoder_lineage`` (reported as not failing)
reset bypass in test mode              the handshakes follow the pin in test mode and B0's routed netlist with the core logic
(``make c0-check-reset-bypass``)       a one-edge reset acts, on a routed netlist     bypass's select tied high (``CYCLE 138``)
floorplan of a rectangle               C0's outline, macros, halos, utilization and   the floorplan stage's DEF with no cells
(``scripts/check_floorplan.py``)       pins on the west, south and east edges         (0.7%), two LLR pins swapped in the settings
pins along each edge                   every pin of a rectangle on its edge, layer    two LLR pins swapped in the settings
(``scripts/check_pins.py``)            and order, and in a pin group
path classes and wire                  the worst endpoints of a sign-off run by       a folder without the timing tables, a DEF
(``scripts/path_classes.py``,          class, the routed wire of a DEF by layer       with no routed net
``scripts/wire_length.py``)
power breakdown                        a sign-off run's power by type, group, unit    a truncated ``instances.tsv``, a netlist
(``scripts/power_breakdown.py``)       and kind, each adding up within 0.05 mW        with 236 instances left out of the table,
                                                                                      a missing folder
flow's power figure                    each stage's power on one workload activity,   a missing stage database, a VCD naming 4
(``make d0-stage-power``)              at least 80% of pins annotated, the bench      nets, a latch without a model, a slot
                                       passing                                        buffer's write enable tied low
gate enable slack                      setup at SS and hold at FF at every memory     C0's layout, which has no memory gate
(``make d0-gate-slack``)               gate's enable
D0's gate tests, faults, comparison,   see Revision D0                                see Revision D0
four-state run and RTL equivalence
(``make d0-tests``)
====================================== ============================================== =============================================

The re-stitch check holds the chains, not the function. A first version of
the re-stitch moved the buffer in front of each scan output to the new last
flop, and on one chain that buffer also drove logic. The chains traced
correctly and the scan shift pattern passed, but the sign-off's equivalence
found 645 registers whose next state differed from the synthesis netlist,
and the workload bench stopped on its watchdog (run r15). The project's
equivalence of the ECO netlist ended without a proof on the same fault. The
re-stitch now moves only buffers that lead to the port alone, and the
netlist of the tree stage was then proved equal to the RTL.

Revision A1
-----------

A1's bench (``tb_a1/``) is a copy of the locked bench in ``tb/`` that runs on
A1's RTL, with one run more. It keeps every locked run and changes one
expectation: in ``+test=registers``, ``CTRL``'s writable bits are ``0x3``,
where A0 has ``0x1``. Its schedule shadow leaves a flag set while the hold
is 1, and treats a flag as unknown while a ``CTRL`` write is in flight. No
locked run strobes with the hold set, so no other result moves. The locked
bench run on A1 fails exactly in ``registers`` ("read of 0004 gave
00000003"), and A1's bench run on A0 fails ``registers`` and ``hold``.

=================== ===========================================================
run                 what it checks
=================== ===========================================================
the 11 locked runs  as above, on A1, with the changed ``CTRL`` expectation
``+test=hold``      read-back of both ``CTRL`` bits in all four combinations and
                    with byte strobes; entries applied over three cycles of
                    slots with the hold on, then once more and no further with
                    it off; a strobe on a held invalid entry; the ``CTRL``
                    write swept from 4 edges before to 6 edges after the
                    strobe's sampling edge, both ways and in both register
                    phases (the new value applies at 0 and the old one at -1);
                    a ``SCHED`` write and a ``SCHED`` read each meeting a held
                    strobe; each reset and both together with the hold set;
                    the model's step scripts ``a1_hold`` and ``a1_mixed``
=================== ===========================================================

The step scripts in ``tests/cases/a1_*.hex`` come from the model
(``make cases``) and start from a reset of both domains. After the count,
each line is one step: bits 47 to 44 give the kind (1 ``SCHED`` write, 2
``CTRL`` write, 3 strobe, 4 ``SCHED`` read, 5 ``CTRL`` read), bits 43 to 40
the byte strobes of a write or ``sym_index`` of a strobe, bits 39 to 32 the
entry or ``sym_slot``, and bits 31 to 0 the data written or read. For a
strobe, bit 31 says whether a command is expected and bits 27 to 0 give its
fields. ``a1_hold`` applies entries over several slots with the hold on and
then off, and ``a1_mixed`` draws 185 steps at random from a fixed seed.

The sign-off's mutant check on A1's RTL with A1's bench drew no mutant from
the new lines (the draw depends on each expression's text), so it says
nothing about them. Ten planted faults of the new logic stand in, in
``tests/faults/a1_*.patch``, and ``make a1-faults`` applies each to a copy of
the sources and runs A1's bench on it. Every one fails at least one run:

===================== ============================================= =================
fault                 change                                        first failing run
===================== ============================================= =================
hold_reset_lost       ``sched_hold`` not cleared by the reset       ``registers``
clear_ungated         the flag cleared whatever the hold            ``hold``
gate_inverted         the clear gated by ``sched_hold`` inverted    ``vectors``
readback_zero         bit 1 reads 0                                 ``registers``
readback_enable       bit 1 reads ``enable``                        ``hold``
bit1_from_bit0        ``sched_hold`` written from data bit 0        ``vectors``
bit1_no_strobe        the write ignores byte strobe 0               ``registers``
hold_sets_invalid     a held strobe sets an invalid entry valid     ``hold``
hold_late             the strobe takes the hold a cycle late        ``hold``
hold_blocks_write     a write under the hold leaves the flag clear  ``hold``
===================== ============================================= =================

A second draw of the mutant check on A1 (``--seed 2``, run r18), which the
sign-off offers for a review, drew no mutant from the new lines either. It
left 6 of its 30 mutants over all modules and 1 of its 20 in control logic
alive, so that draw falls under the bar of 26 of 30. All seven are in A0's
logic, which both revisions share: a state bit of the post-processing
controller while the queue is full, the queue's clear of a slot's valid flag,
one bit of ``K`` in the well-formed test, the mask's ``loaded`` reset value, a
lane clock gate's clock pin, one bit of a path's child LLRs and one stage
compare of the decoder's pointer. They were not answered with new tests: the
locked bench can't change, and A1's bench was not extended for A0's logic.
The default draw on A1 passes both bars (run r18). B0's bench answers the
seven, as the section on revision B0 describes.

The project's equivalence of A1 (``make a1-equiv``) renames the spare flop to
the RTL's register in the checker's copy of the netlist, because the checker
pairs registers by name. Without that hint the first attempt, in run r18,
ended inconclusive. The sign-off's equivalence needs no such hint and passed on
A1's netlist as routed (run r18).

Not tested: an extraction write meeting a held strobe, a strobe during a
register reset with the hold set (the shadow takes that flag as unknown),
and a fault that takes the hold a cycle early (the sweep checks that case,
but no patch plants it). A1's bench runs on the RTL; the sign-off runs it on
A1's synthesis and routed netlists too (gatesim).

Revision B0
-----------

B0 has A1's RTL and runs A1's bench, twelve runs, with three new vector
scenarios added to the fourth run (``+test=vectors
+cases=skip,interleaved,drop,punctured,b0_wrap,b0_bounds,b0_lineage``). The
second mutant draw on A1 (``--seed 2``) had left seven mutants of A0's
shared logic alive. Four of them are now caught by the new scenarios, one by
the extraction unit bench, and two are equivalent. The new scenarios take
0.4 s in Verilator. The sign-off allows at most twelve runs, so they join an
existing run rather than adding one.

The scenarios come from ``model/gen_cases.py`` like the others.

=============== ==============================================================
scenario        contents
=============== ==============================================================
``b0_wrap``     Fifteen 32-point candidates in one CORESET, all passing. The
                queue of eight slots wraps once, and after the last pop its
                head stands at slot 7, which was used once before.
``b0_bounds``   ``K = N`` for N of 32, 64 and 128, decoded and passing, and
                13 candidates with ``K`` from ``N + 1`` to ``N + 16``, skipped.
``b0_lineage``  Eight 512-point shortened DCIs (``L = 2``, ``K = 100``) at
                -3 dB, and four 64-point DCIs (``K = 32``) at -1 dB on a mask
                whose information positions are the even ones, so that every
                information leaf is followed by a frozen leaf. Each DCI
                passes, and one of two storage faults of the decoder changes
                its record.
=============== ==============================================================

The noise seeds of ``b0_lineage`` were found by ``model/decoder_faults.py``,
which emulates the two faults on the model's decoder and tries seeds until
the record changes. ``make cases`` checks that each seed still does, and
stops with a request to search again when a change of the model has moved
one. For the 64-point mask the model's transmitter takes a frozen set of its
own.

Survivors of A1's second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== =================================== ====================================== ==============================
no.  mutant                              why no run saw it                      answer
==== =================================== ====================================== ==============================
9    a posting that meets a full result  no run posts while the queue is full   ``tests/unit/extract``,
     queue goes to ``FAIL``                                                     full-queue stall
13   a pop leaves the valid flag of      no run ends a wrapped queue with its   ``b0_wrap``
     candidate queue slot 7 set          head at slot 7
16   bit 2 of ``K`` read as 0 in the     no skipped candidate had ``K = N + 4`` ``b0_bounds``
     test of ``K`` against ``N``
17   ``loaded`` of the mask memory       equivalent                             argument below
     inverted
21   slot 7's last-flag clock gate on    equivalent                             argument below,
     the inverted clock                                                         ``tests/unit/queue_proof``
29   path 6 taken from child 1 loses     the LLR only changes a penalty, and    ``b0_lineage``, 64-point DCIs
     bit 5 of its right-leaf LLR         no record depended on it
96   path 3's pointer to the stage 7     with the usual frozen sets at N = 512  ``b0_lineage``, 512-point
     sums returns to its own memory at   the first 128 bits are frozen, so      DCIs
     every stage-1 op                    every path holds the same sums
==== =================================== ====================================== ==============================

No new vectors let the locked bench reach survivor 9. A 32-point candidate
takes 225 core cycles in the decoder, while the vectors reader takes 130 to
175 cycles a record, so there the result queue never holds more than one
record. The held reader of ``+test=collisions`` runs only the 512-point
``workload`` and ``rescue`` scenarios, which post a record every 1,900
cycles. It keeps the queue full only while it reads the head, and its random
waits of up to 1,200 cycles are shorter than the time between postings, so a
posting never meets a full queue. With seeds 1 to 9 that run passed on the
mutant. The extraction unit bench holds eight postings behind a full queue
and fails on it (``ERROR: job 55 case 0 fail 1, expected 0``).

Survivor 17 is equivalent. With ``loaded`` inverted, ``ready`` returns two
cycles after every mask load instead of one cycle after the mask register
has taken the new word. The decoder reads ``ready`` only in the leaf phase.
After the load at the start of a candidate, the mask register takes the
word at most 4 cycles later (a firmware access can delay it), while the
first descent, stages ``n - 1`` to 1, takes at least 10 cycles at 4
processing elements (7 at 8). The second load of a 512-point candidate, at
leaf 255, is followed by the 64 beats of the stage 8 op before leaf 256. A
probe in the decoder unit bench saw these figures over all 36 loads of its
vectors. The reset value alone, as the draw names it, is covered by the
same argument.

Survivor 21 is equivalent. The inverted clock makes the gate pulse at the
falling edge of the commit cycle, so slot 7's last flag takes the same value
half a cycle early. The decoder reads ``cq_last`` only when it starts on a
valid head, and a slot is never valid in its own commit cycle.
``tests/unit/queue_proof`` proves the latter by induction on
``scr_rr_queue``, with rate recovery's launch and commit rules as
assumptions. It fails on a queue whose pop leaves slot 7 valid, with a
counterexample at step 18. The proof runs in SymbiYosys with the yices
solver, so ``make units`` needs both installed.

Planted faults
~~~~~~~~~~~~~~

Each survivor is planted in ``tests/faults/b0_*.patch``. ``make b0-faults``
applies the five that a test must catch, one at a time, to a copy of the
sources, and runs B0's bench and the extraction unit bench on each
(``scripts/bench_faults.sh`` with ``FAULT_UNITS``). Each fails exactly one
run.

=================== ====================== ==========================================
fault               failing run            first failure
=================== ====================== ==========================================
post_full_fail      ``tests/unit/extract`` ``job 55 case 0 fail 1, expected 0``
queue_slot7_valid   fourth vectors run     watchdog after 400,000 core cycles
well_formed_k2      fourth vectors run     ``b0_bounds counter 0100 moved by 6,
                                           expected 3``
right_llr_bit5      fourth vectors run     ``b0_lineage record 8 word 0 is 00470049,
                                           expected 00470038``
stage7_pointer      fourth vectors run     ``b0_lineage record 0 word 0 is 00470052,
                                           expected 00470000``
=================== ====================== ==========================================

The two equivalent faults, ``b0_mask_loaded_inverted`` and
``b0_last_gate_clock``, pass every run and the unit bench. The fault of the
queue is caught by the watchdog because the stale decode leaves the
candidate count at 15, so the queue reads as full and ``STATUS.busy`` never
falls.

Mutant draws on B0
~~~~~~~~~~~~~~~~~~

Both further draws pass the bars of 26 of 30 over all modules and 14 of 20
in control logic.

============= ============== ============== ===========================
draw          all modules    control logic  survivors
============= ============== ============== ===========================
``--seed 2``  27 of 30       20 of 20       9, 17 and 21, as above
``--seed 3``  26 of 30       17 of 20       5, 20, 24, 30, 92, 97, 102
============= ============== ============== ===========================

Both draws were made with the new scenarios as a run of their own, before
they joined the fourth run. In the third draw they were the first to catch
9 mutants. Its survivors are answered in the next section.

===== ========================================== ===============================================
no.   mutant                                     cause
===== ========================================== ===============================================
5     bit 3 of ``b_minus`` inverted in the lane  not analysed; a negative start offset in rate
      count ``b_ra`` of the sequencer            recovery smaller than one lane step
20    ``test_mode_n`` stuck at 1 in the core     shows only with ``test_mode`` at 1, which the
      reset's port bypass                        bench holds at 0
24    write enable of path memory 7 stuck at 1   not analysed; the idle writes repeat held data
30    path 1 reads the right-leaf LLR of parent  of the same kind as survivor 29, seen only
      ``q + 4`` for one child                    through a path's lineage
92    ``loaded`` set after an idle cycle         equivalent by the argument of survivor 17
      instead of after a decoder read
97    ``last`` of post-processing taken while    not analysed; the hand-off fields hold their
      ``hand_start`` is low                      value until the next hand-off
102   reset value of the decoder's ``beat``      equivalent, every start clears ``beat``
===== ========================================== ===============================================

Revision C0
-----------

C0 has A1's RTL and runs B0's bench, the same twelve runs on the same
vectors, at the 983.04 MHz period (``design_c0.json``), so its bench,
coverage and mutant figures are B0's: 1,867 cycles for a 512-point
candidate, and the default draw at 29 of 30 and 20 of 20 (run r24). The
answers to B0's third draw below serve both revisions. C0's layout adds one
check of its own, the reset bypass in test mode on its routed netlist.

Survivors of B0's third draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third draw (``--seed 3``) left seven mutants alive on B0. C0 has the same
RTL (``rtl/`` with ``rtl/a1/``) and the same twelve runs, and the same draw
on C0's configuration leaves the same seven. All of them lie in logic that
A0, A1, B0 and C0 share. Four are caught by unit benches, one of which
existed already, and three are equivalent.

==== ======================================== ========================================= ===============================
no.  mutant                                   why no run saw it                         answer
==== ======================================== ========================================= ===============================
5    bit 3 of ``b_minus`` inverted where it   no candidate punctures one CCE into       ``tests/unit/rr_lanes``
     gives the sequencer's lane count         N = 256 or 512, the only shapes whose
     ``b_ra``                                 first segment starts part of a lane step
                                              before E
20   ``test_mode_n`` stuck at 1 at pin ``B1`` equivalent                                argument below,
     of the core reset's port bypass                                                    ``tests/unit/reset_bypass``,
                                                                                        ``make c0-check-reset-bypass``
24   write enable of path memory 7 stuck at   the stale word reaches only paths that    ``tests/unit/decoder_lineage``,
     1                                        descend from path 7 as it stood at leaf   masks with every information
                                              256, and no record came from one          leaf below 256
30   path 1, taken from child 4, reads the    with a code's own frozen set, new path 1  ``tests/unit/decoder_lineage``,
     right-leaf LLR of parent 6               comes from parent 0 or 1 only             masks of random positions
92   ``loaded`` of the mask memory set after  equivalent                                argument below,
     an idle port cycle instead of after a                                              ``tests/unit/mask_ready``
     decoder read
97   ``last`` of post-processing taken while  the bench reads ``IRQ_STATUS.slot_done``  ``tests/unit/extract``
     ``hand_start`` is low                    as a sticky bit per scenario, so a slot
                                              end reported at a neighbouring posting
                                              leaves it set as expected
102  reset value of the decoder's ``beat``    equivalent                                argument below
     read as 2
==== ======================================== ========================================= ===============================

Survivor 5 needs a punctured candidate of one CCE (``E = 108``) at ``N =
256`` or 512. There ``N - E`` is 148 or 404, 4 more than a multiple of the
8-lane step, so one segment starts at E position -4. ``b_minus`` is then 4,
below the lane step, and ``b_ra`` takes ``b_minus[3:0]``, which the mutant
turns into 12. Every other punctured shape has ``N - E`` a whole number of
lane steps, and no candidate of the bench punctures one CCE into N = 256 or
512. The script ``tests/unit/rr_lanes/gen_vectors.py`` writes seven cases
from the model, five such punctured ones (``K`` from 30 to 47 at N = 256 and
512), one shortened at ``K = 48`` and one of two CCEs for comparison, and
``tests/unit/rr_lanes`` runs the rate recovery unit bench on them with three
seeds. The mutant fails case 0 at queue word 9.

Survivor 24 writes path memory 7 in every cycle. Between ops the write
address is 0 and the write data holds the last word written, so at N = 512
the word that holds stage 8 LLRs 0 to 3 and 128 to 131 in memory 7 is
overwritten. It is read again by the stage 7 ops at leaves 128 and 384,
through pointers that follow each path's lineage. At leaf 128 no pointer
names memory 7, and at leaf 384 only paths that descend from path 7 as it
stood after the stage 8 op at leaf 256 read it. A record shows the chosen
path alone, so the fault shows only where that path has such a lineage and
the stale LLRs change its decisions, which no run of the bench met. The
decoder unit bench compares the metrics of all eight paths. The lineage
vectors (``tests/unit/decoder_lineage/gen_vectors.py``) add four 512-point
cases whose information leaves all lie below 256, so that no survivor
selection falls after leaf 256, every path reads its own memory at leaf 384,
and the frozen leaves from 384 on add each path's penalties to its final
metric. All four fail on the mutant, the first with ``run 25 case 25 metric 7
is 4546, expected 4517``.

Survivor 30 needs new path 1 to come from parent 2. New paths are numbered in
order of metric, so that happens only when frozen leaves since the last
selection have moved path 2's metric below path 1's. With a code's own frozen
set they never did: over 20 noisy 512-point candidates of the model at -3 dB,
all 800 information leaves on the left of a pair took new path 1 from parent
0 or 1. Masks whose information positions are drawn at random mix the leaf
kinds, and the decoder still runs on them. ``gen_vectors.py --search``
emulates the fault on the model's decoder and lists the noise seeds under
which a trace word or a metric changes. Five such cases, from N = 64 to 512,
are in the lineage vectors. The mutant fails the first at ``run 20 case 20
word 3 is edc32198, expected fedc3298``. The lineage vectors of survivors 24
and 30 therefore run on frozen masks that are not a code's own. The bench
builds the decoder at 8 and at 4 processing elements a path, and both pass
on the RTL.

Survivor 97 takes ``last`` in every cycle but the hand-off, so that it
follows traceback's flag of the next job once traceback has taken it. That
happens when a decoded candidate waits while the previous one is posted, and
the slot-done event then moves to another posting. The extraction unit bench
checks ``ev_slot_done`` at every posting and fails on it (``job 20 case 1
slot_done 1``).

Survivor 20 is equivalent. ``port_rst_n`` feeds only ``core_open =
core_port_rst_n & core_rst_n``, which gates the handshake outputs. In
function ``test_mode_n`` is 1, so the stuck pin changes nothing. In test mode
the logic bypass gives ``core_rst_n = rst_n``, and the mutant gives
``core_port_rst_n = rst_n | sync_rst_n``, so ``core_open = rst_n & (rst_n |
sync_rst_n) = rst_n`` as before, whatever the synchronizer holds. The port
reset itself does not change either, because the synchronizer's flops are
cleared by the same pin and ``sync_rst_n`` is 0 whenever ``rst_n`` is 0. The
sign-off's proof cuts out the kit cells of the bypass and could not see this.
``tests/faults/c0_port_bypass_select.patch`` plants the mutant (in both
domains, since the module is shared), and the reset bypass unit bench passes
on it. The netlist check passes on B0's routed netlist with the core port
bypass's ``B1`` tied high. The mutant is equivalent only at zero delay. In
silicon a test-mode reset would then also pass through the synchronizer
flops' reset, a timing matter that no check here measures.

Survivor 92 is equivalent by the argument of survivor 17. The decoder reads
``ready`` only in its leaf phase. The mutant sets ``loaded`` after every idle
port cycle, so its ``ready`` returns two or three cycles after a load instead
of one cycle after the mask register took the new word. Both are cleared only
by a load, so the mutant's ``ready`` is never 0 where the original's is 1.
The original is 1 in every leaf-phase cycle, because the mask register takes
the word at most 4 cycles after a load and the first leaf comes later.
``tests/unit/mask_ready`` binds a probe into the decoder under its unit bench
and the lineage vectors. Over 87 loads and 17,600 leaf-phase cycles at each
of 8 and 4 processing elements, ``ready`` was 1 in every leaf-phase cycle,
came at most 4 cycles after a load, and the first leaf came at least 6 cycles
after a load (9 at 4 processing elements, the block's figure). The decoder
receives the same ``ready`` in every cycle where it looks, so it runs the
same. The mask register's gate and the firmware answer do not depend on
``loaded``. The probe fails on a mask whose ``loaded`` comes eight cycles
late (``23 of 7063 leaf-phase cycles with the mask not ready``). Both decoder
unit benches pass on ``tests/faults/c0_mask_loaded_idle.patch``.

Survivor 102 is equivalent. The reset puts the decoder in ``PH_IDLE``, and
the only way out of it, a start, clears ``beat``. In ``PH_IDLE`` the beat
counter is read only by ``first_beat``, ``beat_now`` and ``psum_on``, which
all require another phase, and by the register ``psum_word``, whose two
readers (the write address and the stage 7 sums) take it only while
``psum_on`` is 1, which needs a cycle in ``PH_PSUM`` before it. Both decoder
unit benches pass on ``tests/faults/c0_beat_reset_value.patch``.

Reset bypass in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~

No run of the bench raises ``test_mode``, and the scan shift, which does,
holds both reset pins high, so nothing tested the bypass of the two reset
synchronizers. Two checks now cover it.

The unit bench ``tests/unit/reset_bypass`` drives ``scr_reset_sync`` with the
kit cells' models. In function it holds the port reset low from the pin's
fall to the 2nd edge after its rise, and the logic reset from the 2nd edge
after the fall to the 4th after the rise. In test mode it moves the pin 400
times at random, with pulses shorter than a cycle and the clock stopped at
times, and requires both outputs to equal the pin at every sample. With the
logic bypass's select tied high (``c0_logic_bypass_select``) it fails at the
first fall of the pin (``in test mode the pin is 0, port reset 0, logic reset
1``).

On a routed netlist, ``scripts/reset_bypass.sh NETLIST WORK_DIR`` (``make
c0-check-reset-bypass``, with ``C0_RESET_NETLIST`` for another netlist) runs
``tests/scan/reset_bypass_tb.sv`` in Verilator with the scan bench's cell
models, after ``tests/scan/prepare.py`` has traced the chains. With
``scan_en`` at 0 it resets each domain in function and in test mode and
checks:

- every handshake output of the domain (with ``irq`` for the registers) low
  in the cycle the pin falls,
- the handshakes back on the 4th edge after the pin rises in function, and
  before the next edge in test mode,
- ``CYCLE``, read a fixed time after the pin rose, 4 higher in test mode than
  in function, and equal after a core reset of one edge and of ten, so that
  the core's logic leaves reset at the last edge with the pin low,
- ``IRQ_ENABLE`` cleared by a register reset of one edge in test mode.

A bypass whose select is tied high still releases with the pin, since the AND
term passes it, but asserts only two edges later, so a reset of one edge is
lost. Building the netlist takes about 13 minutes at two threads.

=========================================== ======== =====================================================
routed netlist                              result   printed
=========================================== ======== =====================================================
B0's, as released (release 1.4)             passed   ``test mode, core: ready 0 edges after rst_n rose,
                                                     CYCLE 66``, 62 in function
B0's, core logic bypass's ``B1`` tied high  failed   ``test mode, core, one edge low: ready 0 edges after
                                                     rst_n rose, CYCLE 138``
B0's, core port bypass's ``B1`` tied high   passed   the figures of the netlist as released
C0's (runs r24 and r25)                     passed   ``test mode, core: ready 0 edges after rst_n rose,
                                                     CYCLE 66``, 62 in function; the register domain
                                                     ``ready 0 edges`` in test mode, 4 in function
=========================================== ======== =====================================================

The second row is ``make c0-check-reset-bypass-fault``, and the third is
survivor 20 planted with ``scripts/netlist_tie.py``. The fourth is ``make
c0-check-reset-bypass`` on ``build/c0/flow/9_final.v``, which took 7.5
minutes at four threads in run r24 and ran again in the release run r25.
The fault rows were run on B0's netlist only.

Planted faults of C0
~~~~~~~~~~~~~~~~~~~~

The survivors that a test catches, and the select fault of the bypass bench,
are planted in ``tests/faults/c0_*.patch``. ``make c0-faults`` applies each
to a copy of the sources and runs the twelve runs of the bench and four unit
benches on it (``scripts/bench_faults.sh`` with ``FAULT_UNITS``), and fails
unless each patch fails exactly its unit bench. Given an equivalent patch
(``C0_FAULTS=beat_reset_value:decoder_lineage``) it ends with
``c0_beat_reset_value did not fail exactly tests/unit/decoder_lineage``.
Every run of the bench passes on every patch. The copies hold no model, so
the unit benches that generate their vectors take it from the project
(``MODEL_DIR``).

=================== =============================== ==================================================
fault               failing run                     first failure
=================== =============================== ==================================================
lane_count_bit3     ``tests/unit/rr_lanes``         ``queue word 9 of vector line 1``, lanes 8 to 15
                                                    read as 0
path7_write_enable  ``tests/unit/decoder_lineage``  ``run 25 case 25 metric 7 is 4546, expected 4517``
path1_child4_llr    ``tests/unit/decoder_lineage``  ``run 20 case 20 word 3 is edc32198, expected
                                                    fedc3298``
post_last_enable    ``tests/unit/extract``          ``job 20 case 1 slot_done 1``
logic_bypass_select ``tests/unit/reset_bypass``     ``in test mode the pin is 0, port reset 0, logic
                                                    reset 1``
=================== =============================== ==================================================

The three equivalent faults, ``c0_port_bypass_select``,
``c0_mask_loaded_idle`` and ``c0_beat_reset_value``, stay out of ``make
c0-faults``.

Mutant draws on C0
~~~~~~~~~~~~~~~~~~

All three draws on C0's configuration pass both bars. They run the twelve
runs of the bench alone: the unit benches are not part of the sign-off, whose
mutant check mutates only its own copy of the top, so the scores below
measure the bench and do not count the answers above.

============= ============== ============== ==================================
draw          all modules    control logic  survivors
============= ============== ============== ==================================
default       29 of 30       20 of 20       11
``--seed 2``  27 of 30       20 of 20       9, 17, 21
``--seed 3``  26 of 30       17 of 20       5, 20, 24, 30, 92, 97, 102
============= ============== ============== ==================================

The default draw's survivor is the result queue's guard ``count != 3'd0``
stuck at 1, which the result queue unit bench catches. The second draw's are
survivors 9, 17 and 21 of A1's second draw, answered above. Each draw set
aside some mutants by the sign-off's rule (default 18, 101 and 104; the
second 93; the third 0), and the second proved one mutant of control logic
equivalent. Each draw took 12 to 18 minutes.

Revision D0
-----------

D0 has A1's RTL with the memory wrappers of ``rtl/d0``, and runs B0's bench
unchanged, the same twelve runs on the same vectors at the 983.04 MHz period
(``design_d0.json``). Its sign-off (run r28) gave 1,867 cycles for a
512-point candidate, lines at 99.9% and branches at 99.1%, and the default
mutant draw at 29 of 30 and 20 of 20. The draw's one survivor is C0's, the
result queue's guard ``count != 3'd0`` stuck at 1, which the result queue
unit bench catches. The draw put five mutants into the wrappers of
``rtl/d0`` (a gated clock inverted or stuck at 0, a write data bit stuck),
and the bench caught each of them. It set aside mutants 16, 101 and 104.

The memory gates change no function, so the bench cannot see a gate that
opens too often: the memory models act only at edges with their enable.
D0 therefore has tests of its own (``make d0-tests``):

=============================== ================================================ ================
test                            what it holds                                    time
=============================== ================================================ ================
``tests/unit/d0_gates``         a monitor bound into A1's bench watches the 26   about 2 s
(``make d0-gates``)             gated clocks at the macro pins on the workload
                                run and the core reset run: (a) each gated
                                clock rises once in each cycle whose enable is
                                high and never in another, (b) none rises in
                                the idle cycles after a core reset (no LLR
                                beat, strobe or AXI4-Lite transfer), (c) each
                                group's edges on the workload stay at or under
                                C0's enabled cycles times 1.01, plus 2
planted gate faults             four patches in ``tests/faults/d0_*.patch``,     27 s
(``make d0-faults``)            each on a copy that the clean copy must pass
                                first, and each caught by the tests named for
                                it
port comparison                 A1 and D0 side by side on every bench run from   97 s
(``make d0-compare``)           reset, every output compared at every edge of
                                both clocks, then each alone from three random
                                two-state starts with its output traces
                                compared
four-state run of the netlist   from all-X, through four resets (both, core,     28 s on the
(``make d0-xcheck``)            register, both), every register and window       routed netlist
                                word read after each and all 64 schedule
                                entries written and strobed, control outputs
                                never X
RTL equivalence                 D0's RTL, each memory gate read as a load        64 s
(``make d0-rtl-equiv``)         enable, against A1's (specification, Revision
                                D0)
=============================== ================================================ ================

=============== ============================================ ======================================================
fault           change                                       caught by
=============== ============================================ ======================================================
``gate_open``   the traceback gate's enable tied high        gates (a), (b), (c): ``traceback: 65668 gated edges,
                                                             limit 7953``; the bench passes
``gate_shut``   a path memory's write gate tied low          bench (watchdog) and gates (a)
``gate_late``   the 64x256 gates' enable through a flop      bench (watchdog) and gates (a)
``ce_forced``   the schedule memory's chip enable tied high  gates (b), (c): ``schedule: 32834 gated edges,
                at the gate and the macro                    limit 68``; the bench and (a) pass
=============== ============================================ ======================================================

On the clean RTL each group's edge count equals C0's enabled cycles
exactly, and the sign-off's activity on D0's routed netlist gives the same
counts (run r28). The port comparison fails at ``clk`` edge 67
(``beam_id`` A1 ``a5`` against D0 ``xx``) on a copy whose schedule memory
gate takes the write enable, and the four-state run fails with 37 errors on
a netlist whose schedule entry 37 valid flag is stuck at X, which the locked
four-state bench passes. The equivalence finds the 256x32 gate on the write
enable unequal at the macro's chip enable in 3 s.

What these tests do not reach:

- They run without delays, so the gates' timing is left to the sign-off,
  and the monitor's names do not resolve on a flat netlist.
- Scan shift is not run, so the gates with their test pins tied low are not
  exercised in shift.
- Check (a) compares a gate with its own memory's enable. A fault that
  changes both alike passes it, and only (b) and (c) see it. Check (b)
  covers only the short idle windows after a core reset, and (c) bounds the
  count from above, so extra edges under 1% of a group pass.
- The comparison sees internal state only where it reaches a port, counts
  an X in both forms as equal, and compares at rising edges only. Its random
  start is the simulator's two-state start, on three seeds, and D0's gate
  latches draw values of their own.
- The four-state run has no LLR traffic, so the decoder and rate recovery
  are checked only while idle.
- The equivalence assumes that a memory does nothing and holds its read
  data at an edge with its enable low, as the models in ``models/`` do, and
  that the gate latches its enable in time. Shift mode is not covered, and
  the proof is a pair of one-way checks through synthesized netlists.

Pictures
--------

``scripts/layout_picture.py`` draws the macros by role and the cells by unit
from a DEF, and ``scripts/drop_map.py`` draws both rails' static drop from the
sign-off's results. Each fails on a truncated or empty input rather than
drawing a partial picture.

Continuous integration
----------------------

``make ci`` runs ``scripts/ci.sh``, and ``.ci/run`` installs what that
needs and calls it. The script runs 32 steps side by side within the
machine's cores (``nproc``, or ``CI_CORES`` where set). Each step counts
the cores that it used on average at its pinned thread count in trial runs
(run r26), and starts once that many are free and the step that it waits for
has passed. The three function runs are the longest steps, so they start
first, and the chains of synthesis, placement and early sign-off fill the
cores beside them.

============================================== =================================== ===== ===============
step                                           what it runs                        cores waits for
============================================== =================================== ===== ===============
``function``, ``a1-function``, ``b0-function`` the sign-off's lock, design, bench, 3
                                               mutants and coverage of A0, A1 and
                                               B0, each at ``-j 4``
``c0-function``, ``d0-function``               lock, design and bench of C0 and D0 3
``synthesis``                                  ``make syn`` (4 threads)            2
``placement``                                  ``make flow-place``                 2     ``synthesis``
``equivalence``                                ``make place-equiv``                2     ``placement``
``early``                                      ``make early``                      3     ``equivalence``
``b0-placement``, ``c0-placement``,            ``make b0-place``, ``c0-place``,    2
``d0-placement``                               ``d0-place``
``b0-early``, ``c0-early``, ``d0-early``       ``make b0-early``, ``c0-early``,    3     its placement
                                               ``d0-early``
``d0-gates``, ``d0-faults``, ``d0-compare``    D0's gate tests, planted gate       4
                                               faults and port comparison
``d0-rtl-equiv``                               D0's RTL against A1's               3
``unit-NAME``                                  each bench that ``make units``      3
                                               lists, one step each
``model``, ``xcheck``                          ``make model-test``, ``xcheck``     1
============================================== =================================== ===== ===============

A step whose predecessor failed is reported as not run and counts as
failed. The summary gives one line per step with its time, then the last
25 lines of each failing step's log, and CI fails when any step failed or
did not run.

The machine has 15 cores (``nproc``) and 48,330 MiB of memory. With D0's
seven steps, three runs of ``.ci/run`` at commit f69106d, each from a fresh
clone with an empty ``HOME``, took 527, 506 and 486 s, with at most 13.0 GiB in use
(run r29). The three function runs of A0, A1 and B0
still set the time, at 368 to 381 s each beside the other steps, and D0's
steps take about 5 CPU minutes more. Before D0's steps, three runs at
release 1.6's commit 022da67 took 358, 358 and 361 s, and the same steps one
after another take about 17 minutes. A copy with one of B0's planted decoder
faults and B0's settings file removed failed CI, with the failing steps, the
two early sign-off steps reported as not run and the tails of the failing
logs (run r26).

After the RTL change of run r31, one run of ``.ci/run`` from a fresh clone
of commit 9aa7453 with an empty ``HOME``, limited to 10 cores
(``CI_CORES=10``) while two sign-offs ran beside it, passed all 32 steps in
815 s. The function runs of A0, A1 and B0 set the time (426 to 438 s), the
``schedule`` run being longer with its new sweep. A second run, from a fresh
clone of commit fd267ad on all 15 cores with nothing beside it, passed in
691 s.

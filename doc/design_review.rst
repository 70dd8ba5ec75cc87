Design review
=============

The architecture was reviewed before design work from the requirements and the
plan alone, and again later from the plan and the requirements alone. Each
finding below holds a case that fails on the plan as it stood. The table gives
the fix that the specification now carries and the test or run that covers it.
Findings R1 to R7 come from the first review and S1 to S5 from the second. T1
to T12 come from the review of the floorplan and grid change that closed the
routing and drop misses of run r06 (traceback gap, M8 and M9 mesh at 10.8 um,
dense straps over the path and schedule memories). U1 to U16 come from a
review of release 1.1 (register clock delay, spare cells, the flow's
extraction and the beam scheduler left unguided), made from the requirements,
the plan and the changes, and the trial layouts of run r11. V1 to V17 come
from a review of release 1.2 (wire estimates at global routing, threshold
recovery and its guard, the scan re-stitch, the clock gate repeaters), made
from the requirements and the changed plan and scripts, before the trials'
later steps and the release run r16. W1 to W13 come from a review of revision
A1 (the metal-only change of function), made from the requirements and the
plan of the change, with the change's files and the outputs of its first
trial, in run r18. X1 to X16 come from a review of revision B0 (the new base
with A1's function), made from the requirements, the plan and B0's plan of
changes alone, before B0's first layout (run r20). Y1 to Y14 come from a
review of revision C0 (the rectangle at 983.04 MHz), made from the
requirements, the plan and C0's section of the specification alone, before
C0's first placement (run r23). Z1 to Z16 come from a review of revision D0
(the memory clock gates and downsizing to the guard), made from the
requirements, the plan, D0's plan and D0's section of the specification alone,
before D0's RTL was committed (its memory wrappers and a first trial layout
existed, and the review did not read them), and R8 to R12 are the findings of
the review of D0's plan, each with the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The north-west arm (128 x 80 um) cannot hold the four slot buffers and
       the two queue macros. Two stacked macros need 88 um and one band of all
       six needs 153 um. Queue macros at the inner corner could not face the
       decoder, because pins face only east or west.
     - high
     - Slot buffers as two facing pairs in the arm's north band, queue pair
       and mask macro in the west block's south band, all from LEF
       footprints.
     - floorplan script, floorplan check in CI (orientation, pin side, gaps),
       first placed run and its picture
   * - R2
     - The eight path macros (8.36 x 33.6 um, pins on one long side) cannot
       stand in two facing rows of four. As columns they need 146 um of height,
       and as rows their pins face a neighbour's back across 4 um.
     - high
     - Two groups of four in the south-east arm, each two facing columns of
       two (71 um) around four paths' processing elements.
     - as R1, and the crossbar wire delay in the placed timing report
   * - R3
     - Hold buffers at the 2,360 macro inputs (50 ps hold at every corner,
       flop clock-to-output 30 to 45 ps at FF) were in no cell or area budget:
       4,700 to 11,800 cells.
     - medium
     - About 6,000 budgeted inside the 50,000 cells as placed, with room at
       each macro's pin side. The clock arrival at the macros is set by S5.
     - placed and clock-tree runs record hold buffers per macro group
   * - R4
     - With plain-flop synchronizers, ``llr_ready``, the AXI valid and ready
       outputs and the beam command stay active 2 to 3 cycles after the reset
       pin falls, so beats and AXI responses are accepted by logic that is
       about to reset.
     - medium
     - ``DFFASRHQNx1`` synchronizers that clear with the pin gate each
       domain's handshake outputs. SLVERR is decided from the core's clocked
       reset. Latencies and minimum lengths are in the specification.
     - bench runs ``resets`` and ``crossings``, which check every port in
       each cycle of assertion and release, each reset alone and both, in
       mid-traffic
   * - R5
     - The core cannot tell which of its edges the register clock shares. A
       one-cycle event launched on a shared edge is never seen by the register
       domain (an AXI read hangs), and a register-domain request is seen twice
       by the core (one result-queue read pops two entries).
     - medium
     - A register-domain toggle flop gives the core its phase. Requests are
       toggles taken once, and events are held over a shared edge.
     - bench run ``crossings`` (every access and event launched in both core
       phases), unit bench of the bridge
   * - R6
     - The two clock pins can arrive skewed at the top, and the block's
       Liberty has no arcs between them, so a crossing closed with 10 ps of
       hold slack fails silently with 20 ps of pin skew.
     - medium
     - 25 ps extra uncertainty, setup and hold, on every path between
       ``core_clk`` and ``reg_clk``. The integration notes require the pins
       balanced within 25 ps.
     - ``func`` constraints and sign-off slack, integration notes
   * - R7
     - The schedule macro is not reset, so the first strobe after power-up or
       a core reset reads random contents and drives a random beam.
     - high
     - One valid flag per entry, cleared by the core reset and set by a write.
       An invalid entry drives no beam command.
     - bench strobe in the first cycle after each reset, four-state check of
       the control outputs after reset
   * - S1
     - A used schedule entry stays valid and drives its old beam again when
       the table wraps: a DCI for slot 2 symbol 5 sets entry 37, and the
       strobe of slot 6 symbol 5 reads the same entry four slots later.
     - high
     - Every strobe clears the flag of the entry it reads. A write that meets
       the strobe lands after the read, so the new entry stays valid.
     - bench run ``schedule`` (strobes four slots apart on one entry, strobe
       meeting a write)
   * - S2
     - Nothing recorded the slot that carried a DCI. A DCI finished 14 us
       after its CORESET would address its beams from the current slot, one
       slot late.
     - medium
     - ``llr_slot`` on the LLR port, stored with the slot buffer and carried
       with every candidate. Target slots count from it, and a DCI whose
       target is not 1 to 3 slots ahead of the current slot is posted but not
       written (late).
     - bench run ``schedule`` (late DCI and offsets), model vectors
   * - S3
     - Resets asserted asynchronously into running logic: an AXI write waiting
       for the core, with ``rst_n`` falling just before a register edge, could
       end in the state flop but not in the response flop, and the bus hangs.
     - medium
     - The asynchronous synchronizer output gates only the handshake outputs.
       Logic in both domains, and the SLVERR decision, use a version passed
       through two more flops, so assertion and release fall on clock edges.
       The minimum reset length covers the extra edges.
     - bench run ``resets`` (reset launched in each cycle of a crossing, both
       phases), sign-off crossings check
   * - S4
     - After a core reset in mid-CORESET the rest of the beats were taken as a
       new CORESET, and words left from an earlier slot could decode an old
       DCI again.
     - medium
     - Beats are counted up to ``llr_last`` and a CORESET whose count differs
       from ``NUM_CCE`` is dropped.
     - bench run ``resets`` (core reset after half a CORESET), ``DROP_COUNT``
   * - S5
     - Clocking the macros from a later branch raises the hold shortage at
       their inputs from 28 to 78 ps, which pushes the hold buffers towards
       11,800 instead of 6,000.
     - medium
     - The macros are clocked about 40 ps ahead of the flops, from the
       ungated tree. This costs setup at macro inputs, where paths are short,
       and gives time to macro read data.
     - runs r04 and r05: the macros lead the flop mean by 26 to 54 ps, and
       the hold buffers in front of the macros fell from 1,400 to 160

   * - T1
     - The grid table claimed both nets within 2 um of the south arm's
       edges. With the nets alternating 5.4 um apart no offset can do that,
       so the document did not describe the grid that was built.
     - medium
     - The table now gives each net's strap centres (VSS at y 1.4 + 10.8 k,
       VDD 5.4 um above) and which net lies near which edge.
     - specification, power grid section, read against the routed DEF's
       special nets of run r08
   * - T2
     - The layer estimate was called a bound, yet it gives 5.2 mV for the
       schedule memory where the sign-off measures 10.0 mV, and it does not
       say where the measured worst points are.
     - medium
     - The estimate is now called an estimate that ranks causes, its strap
       counts are stated (1 a net at 5.4 um, 7 at 1.08 um over a path
       memory), and the measured worst point of each rail is given.
     - run r07 drop maps, ``scripts/grid_estimate.py``
   * - T3
     - The drop is judged at the typical corner and 0.7 V, while every
       target holds at SS and 0.63 V, where 2% is 12.6 mV.
     - high
     - The drop check was run at SS as well (run r08 record). The repeater
       top must add its own drop to the block's, which the integration
       notes state.
     - run r08, drop check at SS
   * - T4
     - The M9 mesh at 10.8 um doubles the supply pins (about 50 against 25),
       which the repeater top must meet on M9, and the block's drop assumes
       each M9 strap ideal along its length.
     - medium
     - The integration notes list the supply pins of the routed base and
       say that the figure holds with the top's M9 on every strap.
     - ``doc/integration.rst``, LEF of the hand-off
   * - T5
     - No trial separates the M8 offset from the pitch change, so the
       doubled pins are not shown to be needed.
     - low
     - Not tried. The estimate gives the pitch change 5 mV at a path memory
       (M8 2.5 to 0.3, M7 3.7 to 0.9), which the budget could not spare
       before the memories had their own straps.
     - open
   * - T6
     - The 0.96 um gap between the traceback memories can be routed
       through and joins the pin channel to the area west of the column.
     - low
     - Wires in the gap are legal, and the halos keep cells out of it.
     - sign-off routing and DRC of run r08
   * - T7
     - Dense M5 straps take about half the M5 tracks over each path memory,
       and must not reach into the pin channels.
     - medium
     - The straps are a macro grid and stay within the memories' outlines.
       The routed runs r07 and r08 have no overflow and no router
       violation, and setup slack did not fall at the path memories.
     - runs r07 and r08
   * - T8
     - M6 at 1.08 um nearly closes M6 over the schedule memory, and the
       floorplan text said every macro has its pins on a long side, which
       is not so for the schedule memory (14.63 by 6 um).
     - low
     - The text now says the pins are on the west side, the short side for
       the schedule memory. No signal needs to cross it on M6, since it
       stands in the corner.
     - specification, floorplan section, run r08 routing
   * - T9
     - The schedule memory stands about 110 um from the beam scheduler's
       cells, and the floorplan cannot move in the ECO.
     - low
     - The beam command has 4 registered cycles against a limit of 5, and
       no schedule path is among the 112 endpoints under 30 ps at 1017 ps.
     - ECO run r09, path list before the first round
   * - T10
     - The straps now come within 1 to 2 um of the notch and east edges,
       where the beam controller abuts.
     - low
     - The block's LEF carries every shape, and the top checks its own
       spacing to it.
     - hand-off LEF
   * - T11
     - VSS stays 30% above VDD after the change (10.0 against 7.7 mV).
     - low
     - VSS's nearest M8 strap lies 7.2 um below the notch edge against
       VDD's 1.8 um, so the schedule memory's VSS current crosses more M6
       and M7. Both rails are within the limit.
     - run r07 drop maps
   * - T12
     - The memory power behind the drop is the Liberty power plus the
       requirements' figure, several times the figure alone.
     - note
     - The sign-off's limits add the figure to the Liberty power, so the
       analysis is more pessimistic than the requirements' figures alone.
       The block meets 2% either way.
     - run r07 power report
   * - U1
     - The integration notes gave ``s_axi_aclk`` an insertion of 206.6 ps at SS (release 1.0), while the balanced tree reaches its port registers at 345.7 ps. A top built to the old table would drive the AXI4-Lite inputs 140 ps early and eat the block's input hold.
     - fault
     - The arrival table, pin order, straps and drop are taken from runs r12 and r13, and the notes say that a top built for 1.0 must be balanced again.
     - integration notes, runs r12 and r13
   * - U2
     - Nothing enforced the 15 ps aim. The chain is sized once at SS on estimated wires in steps of about 25 ps, and trial t1 came out 9.7 ps apart.
     - risk
     - ``make back-clock-tree`` fails when the mean insertions differ by more than 15 ps at any corner or mode. It was seen to fail with a limit of 3 ps.
     - back-check in run r14
   * - U3
     - Balancing by the mean moves hold exposure between the clocks rather than removing it. The trees share no path, so the chain's 147 ps (SS) is derated on one side only, and 89 register-bank endpoints now need hold buffers.
     - note
     - No change. Hold between the clocks took 199 buffers against 542, and the derate covers the unshared chain.
     - run r12 hold-buffer breakdown
   * - U4
     - The commit that added the chain quotes a tree-stage setup of -12 ps, which came from trial t1. Trial t2 and the base start at -142 ps.
     - note
     - The record of run r11 gives both trials. The commit text stands as written.
     - run r11
   * - U5
     - SLVT rose from 8.0% to 12.5%, because repair at global routing, on estimated wires, swapped 4,914 cells for setup that the extracted layout then exceeded by 72 ps. The ECO then had nothing left to repair.
     - risk
     - Within the 25% cap. Listed as a weakness. Calibrating the estimates before routing to the extraction was not tried.
     - runs r12 and r13
   * - U6
     - The flow and the sign-off now share one extractor, so no second extraction cross-checks it, and the 9.4% gap between the two extractors is not explained.
     - risk
     - Listed as a weakness. The flow's own extraction is not kept as a shadow figure.
     - run r11
   * - U7
     - Reach is measured to a group's centre. Legalization spreads two groups by 13 um, and the nearest ``DFFASRHQNx1`` to one row point is 27.1 um away.
     - risk
     - Listed as a weakness. The reach to each kind of spare is not checked.
     - run r12 spare map
   * - U8
     - Every spare is RVT at the smallest drive, every group is alike whatever the density around it, and there is no spare clock gate. At 983.04 MHz the decoder keeps about 40 ps, which a spare on its paths may not meet.
     - risk
     - Listed as a weakness. No trial metal-only fix was made.
     - none
   * - U9
     - One tie cell drives about 41 inputs of its group, and nothing limits its fanout. A fix must cut one pin off that net without opening the rest.
     - risk
     - Listed as a weakness. The router connects each pin at its own access point, so a cut of the pin's via leaves the rest joined, but that was not checked net by net.
     - none
   * - U10
     - Antenna rules are not checked on the tie nets, which reach M6.
     - note
     - The kit's technology LEF has no antenna rules, so the sign-off marks antenna not applicable. DRC is clean.
     - run r12 DRC
   * - U11
     - The scan check exempted every scan flop named ``spare_*``, so a spare taken into use without scan would pass.
     - risk
     - Only spare flops whose clock is still on a tie net are exempt. A copy with one spare clock wired to ``clk`` failed.
     - scan shift in run r14
   * - U12
     - The choice of no placement guide rests on placements that were not routed, and the path's length is set by the schedule memory's place under the notch's east end.
     - note
     - No change, because the release keeps the macros and their places. Every stage of the path keeps at least 186 ps at SS.
     - run r11
   * - U13
     - The result queue's unit bench was not in CI, and push at full and reset during a push are not exercised.
     - note
     - CI runs ``make units``. The gaps are listed in the verification notes.
     - CI
   * - U14
     - The renewed ``runs/signoff.csv`` and the README still carried release 1.0 while the layout had changed.
     - risk
     - Both are committed with runs r12 and r13, and the README names the runs.
     - run r14 record check
   * - U15
     - Path memories 4 and 5 get no clock lead at FF, so their input hold rests on hold buffers.
     - note
     - Hold passes with 526 buffers in front of macros. Listed as a weakness.
     - run r12
   * - U16
     - The targets were checked again with the changes in place: utilization, SLVT share, hold and drop.
     - note
     - All met (45.8%, 12.5%, +17.6 ps, 1.78%).
     - run r12
   * - V1
     - The 30 ps guard turns part of the recovery into work for the 983.04 MHz ECO, which then touches close to its 2% limit. On ``reg_clk`` the period falls by 65.6 ps, so one guard for both clocks spends more there.
     - high
     - The guard is the base's margin, as the release's scope sets it, and the ECO met 983.04 MHz within its rules on the recovered base. A 20 ps guard took it over the limit (2,013 cells), so the margin to the limit is listed as a weakness. The project counts threshold swaps against the 2%, which the requirements do not ask.
     - runs r15, r16
   * - V2
     - 25 ps for a metal-only fix is the mean of the two edges of a ``BUFx2``, and a spare gate put in series costs its whole delay, about 60 ps.
     - medium
     - The guard covers a net rewired through a spare at its group's reach. A fix that puts a gate in series on a decoder path needs slack that the decoder's worst paths (about 20 ps) lack anyway. Listed as a weakness.
     - specification, Threshold recovery
   * - V3
     - The flow-to-sign-off gap rests on one worst-path figure, and the port budgets take their reference arrival before the routed parasitics are read.
     - medium
     - On the base of run r16 the flow's worst setup slack at SS equals the sign-off's (+21.1 ps). TT and FF were not compared again, and reading the constraints after the parasitics was not tried. Listed as a weakness.
     - run r16
   * - V4
     - The recovery judges hold at FF in function mode only and on the worst endpoint, and a capture flop at a higher threshold has a larger hold requirement on ``SI``.
     - medium
     - ``SI`` hold arcs are unconditional, so function mode at FF times the shift steps too, and no endpoint may fall under 15 ps. Hold at SS and in shift is left to the sign-off, which passed both. The specification says so.
     - run r16
   * - V5
     - A limit violation that a moved load causes stops the stage instead of being undone.
     - low
     - The specification now says that drivers go back and the stage stops otherwise.
     - specification
   * - V6
     - The kept set rests on the clock nets' type, which nothing checks.
     - low
     - No change. The clock slew, balance and tree checks of r16 pass, which they would not with a gate at another threshold on a mistyped net.
     - run r16
   * - V7
     - The count of matching flavours was given as 424 SLVT cells, where the kit has 212.
     - low
     - Corrected to 212 cells, each against both twins.
     - specification
   * - V8
     - The clock gate repeater adds a buffer's delay to the gated branch after the tree is balanced, and the text said two gates take one.
     - high
     - The repeater stays, now halfway between the tree buffer and the gate: without it the gate's pin failed the slew limit at TT. The core clock's skew at SS rose from 40.2 to 61.6 ps, and the port registers behind the beam scheduler's entry gate set a port register skew of 39.7 ps against 52.5 ps allowed. The balance and the sign-off's clocks check pass. Listed as a weakness.
     - run r16
   * - V9
     - A macro tap can land on a repeater's feed net.
     - medium
     - Taps now skip the repeaters' feeds. None had landed there.
     - run r16
   * - V10
     - The scale of the layer values is fitted and judged on the same nets of one layout, and it applies to clock nets and hold repair too.
     - medium
     - The trials of r15 and run r16 are other layouts. Their worst setup after global routing's repair came within 5 to 11 ps of the first routed figure in five of them, and 25 ps in one. Clock arrivals and hold at global routing were not compared. Listed as a weakness.
     - runs r15, r16
   * - V11
     - ``flow/wire_rc.tcl`` names run r12, but the make target had no way to write that.
     - low
     - ``WIRE_RC_SOURCE`` names the run in the header.
     - make back-wire-rc
   * - V12
     - The routed repair stopped after its rounds without an error when faults were left.
     - medium
     - It now stops with an error on any slew or capacitance violation or negative setup at SS. Before that, up to six rounds run, and the nets still over a limit are routed again.
     - runs r15, r16
   * - V13
     - The re-stitch adds ``SI`` loads after the tree's setup repair, with no figure for the chains' wire.
     - medium
     - Global routing repairs setup after it. The chains' wire fell from 60.9 to 55.6 mm in a trial of the tree stage.
     - run r16
   * - V14
     - The re-stitch's chain-end rule passed silently where every flop matched the synchronizer names.
     - low
     - It now fails as the first stitch does.
     - code
   * - V15
     - Trial figures had no run record.
     - medium
     - The record of run r15 lists its trials and their figures.
     - run r15
   * - V16
     - The flow called the place-and-route tool's own commands outside ``tools/``.
     - medium
     - They moved into the hook file as ``use_extraction_rules``, ``trial_begin`` and ``trial_undo``, with defaults for plain OpenROAD.
     - code
   * - V17
     - A comment in the tree stage gave a wrong reason for where the re-stitch runs.
     - low
     - Reworded.
     - code
   * - W1
     - The new flop's next state is ``rst_n & (ctrl_write ? w_data[1] : sched_hold)``, from the select and the reset that ``cfg_enable`` uses and ``w_data[1]``'s inverted copy restored by the OAI22.
     - note
     - None needed.
     - sign-off equiv and rtl, ``make a1-equiv`` (run r18)
   * - W2
     - The project's own equivalence of A1 had not run since its rename was mended; the run before the rename ended without a proof, because the spare flop had no partner in the RTL.
     - risk
     - Run again after the fix: the routed netlist was proved equal to A1's RTL.
     - ``make a1-equiv`` (run r18)
   * - W3
     - The scan check of the first trial failed on a chain listing written by an older ``prepare.py``, although the shift itself passed.
     - risk
     - Run again on the final layout with the listing that names spare flops on chains.
     - ``make a1-check-scan`` (run r18)
   * - W4
     - The flop is stitched correctly: SI from ``cce_map[7][2]``, SE as ``cce_map[20][1]``, QN to ``cce_map[20][1]``, all on clock leaf 17, so no lockup is needed. Chain 7 has 744 flops and no longer inverts. The new scan hops are not in the stage's path report.
     - note
     - Test patterns for A1 are generated from A1's netlist, as the integration notes say. Shift timing is the sign-off's.
     - scan shift check, sign-off slack in mode shift
   * - W5
     - The crossing is one bit launched on an edge that both clocks share, so no flag sees a half-written value. Setup +348 ps at SS and hold +86 ps at FF. The configuration clock reaches the flop 64 ps after the core clock reaches the flags at SS, which costs setup only.
     - note
     - None needed.
     - ``a1_paths.rpt``, sign-off slack and crossings
   * - W6
     - The 64 flag clears match the RTL: with the hold off A1 equals A0, and with it on a strobe leaves the flag while a write still sets it. The macro's address and enable keep the ungated strobe.
     - note
     - None needed.
     - ``+test=hold``, sign-off gatesim and equiv
   * - W7
     - A strobe uses the hold left by its sampling edge, and a ``CTRL`` write lands at the edge at which ``bvalid`` rises, as the interface states.
     - note
     - None needed.
     - ``+test=hold`` sweep
   * - W8
     - The read-back term is set only on a local read of exactly ``0x0004``, so it cannot leak into an error response or a held value.
     - note
     - None needed.
     - ``+test=registers``, sign-off equiv
   * - W9
     - A register reset clears the hold and keeps the flags, a core reset clears the flags and keeps the hold, and the flop's reset is synchronous, as in the RTL.
     - note
     - None needed.
     - ``+test=hold``, ``reset_reg``, ``reset_core``, ``reset_both``
   * - W10
     - In the first trial the small spares drove their nets with room: the flop's QN carries 6.2 fF (4.3 fF of wire) at 88 ps of slew at SS, and the worst new net 126 ps, against 320 ps.
     - note
     - None needed.
     - sign-off electrical
   * - W11
     - Every touched net is routed again whole, among them clock leaf 17 (28 sinks), the scan enable ``net12405`` and the register reset ``net8980``, so the leaf's latency moves at all its sinks.
     - risk
     - The router connects a new pin only on a net without wires. Listed as a weakness; the clock check and slack pass.
     - sign-off clocks, slack and frozen
   * - W12
     - No fault coverage of the new logic is measured. The flop captures only when the configuration clock pulses, and the gates in group 18 are seen only through the flags. Spare inputs left on ties cannot be tested.
     - note
     - No ATPG in the flow. Listed as a weakness.
     - none
   * - W13
     - The stage's path report covers the four functional groups only.
     - note
     - The sign-off times both modes.
     - sign-off slack
   * - X1
     - After the second tree build nothing checked that every clock gate lies within reach of the driver that the build gave it, and the plan added no repeater after balancing, so a far gate found then had no repair. A gate more than twice the reach away stays far from a halfway repeater.
     - fault
     - The tree stage checks the gates after every build (up to four). A gate still far out after the last build gets its repeater after balancing, and the log counts it. On B0 the first build left two gates far out and the second none.
     - ``6_cts.log`` of runs r20 and r21; ``make back-clock-tree``
   * - X2
     - Whether the tree builder balances through a repeater that is in place before the build, or takes its input as a plain sink, was not shown.
     - risk
     - A trial (run r20) on a placement of the same floorplan rebuilt the tree with two repeaters in place: the spread of flop arrivals fell from 42.8 ps, with the repeaters added after the tree, to 19.1 ps on placement estimates. The final skew counts every flop behind the repeated gates.
     - ``make back-clock-tree`` (36.1 ps at SS, run r21)
   * - X3
     - The 40 ps target had no margin against A0's 40.2 ps before its repeaters, and it is set at SS only. Whether macro pins and spare flops count was not said.
     - risk
     - Skew is the spread over all flops of ``core_clk`` (12,138), macro pins reported apart as macro lead, spare flops off the tree (clock pins tied). Reported at SS, TT and FF: 36.1, 26.3 and 22.3 ps on B0.
     - ``make back-clock-tree``, run r21
   * - X4
     - The macro taps are added after the tree is balanced and clock the macros 40 ps ahead of the flops, against the plan's later macro clock. A tap also loads its tree net.
     - risk
     - Kept from A0 with the reason in the specification's clock tree section (hold at the macro inputs). The taps are balanced against the mean flop arrival by their own fitted delay model; their lead is reported.
     - ``make back-clock-tree`` (macro lead 21.6 to 63.3 ps at SS), sign-off slack and hold
   * - X5
     - The register clock's delay chain must be derived again from B0's tree, and matching the means bounds no single register flop.
     - risk
     - The chain is built by the timer from B0's own tree (four stages). Paths between the clocks carry 25 ps more uncertainty and are timed at SS and FF by the sign-off.
     - ``make back-clock-tree`` (means 3.2 ps apart at SS, 3.9 at FF), sign-off slack
   * - X6
     - The hold margins and global routing's wire values are taken from a layout that those values then change.
     - fault
     - Run r20's first B0 layout supplied the wire values (``flow/b0/wire_rc.tcl``); the margins came from release 1.3's base. The second and third runs used them unchanged, and their gap report shows each step inside its margin.
     - ``make back-hold-steps`` on runs r20 and r21
   * - X7
     - Buffers judged removable one at a time and removed in one batch can fail together, in a chain or on branches into one endpoint.
     - fault
     - Each buffer is charged with the delays of those already taken towards every endpoint behind it, the batch is tried on estimated wires, and after routing every endpoint is checked at the margin in both modes and corners and repaired back if it misses.
     - ``8_takeback.rpt`` (1,000 removed, 0 repaired back, run r21)
   * - X8
     - The take-back margin had no value and no list of what it must cover.
     - fault
     - 5 ps at FF and SS. The take-back checks on the flow's extraction, which equals the sign-off's, with the constraints' uncertainties and derates; the margin covers the sign-off timer reading up to 0.8 ps (FF) and 3.0 ps (SS) less.
     - sign-off slack, both modes (run r21)
   * - X9
     - Scan shift hold is shown only by timing, since the shift simulation has no delays.
     - risk
     - The take-back and the sign-off time shift hold at FF and SS on extraction. The shift simulation proves the chains' order and inversions only. No chain crosses between the clocks.
     - sign-off slack in shift, ``make back-check-scan``
   * - X10
     - A removal lengthens a driver's net, and nothing after the take-back repairs slew or capacitance.
     - risk
     - The stage takes back in the trial any buffer whose removal breaks a limit or setup, and ends only with no slew, capacitance, setup or router violation.
     - ``8_takeback.rpt``, sign-off electrical
   * - X11
     - A 30 um grid cannot reach 25 um everywhere if distance is counted along x and y, and the metric was not named.
     - risk
     - Reach is measured in a straight line from every sampled row point to the nearest cell of each kind; the worst is 24.0 um. Along x and y a point can lie farther, which a metal fix pays in wire.
     - ``scripts/spare_map.py`` on B0's final DEF
   * - X12
     - The spare clock gate has every input tied low, so a fix that uses it adds a branch after the tree is balanced.
     - risk
     - Accepted, as for A1's spare flop. The gate is off every clock and scan check until used.
     - listed as a weakness
   * - X13
     - Spare flops are not clock sinks and not on chains, and the asynchronous-reset spare is no scan flop.
     - note
     - Their clock pins are tied low, so they are off the trees and the skew. The scan check lists them as spares on no chain, and equivalence treats them as constant.
     - ``make back-check-scan``, sign-off equiv
   * - X14
     - B0's abstract is compared with A0's only, though B0 takes A1's place.
     - note
     - A1's abstract equals A0's (``scripts/check_lef_pins.py``), so the comparison with A0's covers both; B0's grade is compared too. A port net routed again keeps its pin.
     - ``make handoff-check-lef-b0`` and ``-b0_eco``
   * - X15
     - The plan let the speed grade add buffers, where the architecture allows resizing and threshold changes only.
     - fault
     - The grade's ECO script is A0's: it resizes and swaps thresholds, and its hold repair may add buffers, as A0's grade did (5). On B0 it added 11 hold buffers. Kept, with this reason: hold at FF after the take-back has less room.
     - ``eco_record.txt`` (run r21)
   * - X16
     - The plan kept the macros and then let a report move them, and the grade's frozen table left out macros and grid.
     - fault
     - The macros are A0's, instance for instance. The grade's macros and the grid below M8 are held by the project's frozen check beside the sign-off's table.
     - ``make eco-check-frozen`` for B0's grade
   * - Y1
     - Each path group is 4 x 8.36 + 2 x 16 = 65.44 um wide, so a group that starts at x 169.6 ends at x 235.04, 0.032 um past the 235.008 um east edge.
     - fault
     - The script starts the groups at the box width less the group width, x 169.568, so that the east memories abut the east edge. The section now gives that figure.
     - ``scripts/check_floorplan.py`` on C0's placement (run r23)
   * - Y2
     - Spares on a fixed 30 um grid cannot reach the closed ends of the channels at the north and south edges: over every grid origin a row is left up to 47.3 um from the nearest group.
     - fault
     - The groups start from the grid, and groups are added where a row point lies farther than 24 um from the nearest cell of some kind, as in B0. Reach is the straight-line distance to each kind.
     - ``scripts/spare_map.py`` on C0's final DEF
   * - Y3
     - A macro with 20 ps of input setup slack and -26 ps of input hold at FF: the rule as first written gave 0 ps of setup slack before routing and still -15 ps of hold, because the lead is set at SS and shrinks to about half at FF.
     - fault
     - The lead keeps 50 ps of input setup slack, and hold's slope is fitted from the two trials over every corner, so it carries the shrinking at FF. Where both cannot be met, setup wins and hold repair buffers the inputs. Three passes correct the miss of the tap choice.
     - tree stage log of each macro's slacks and lead; ``make c0-run-back-hold-buffers``
   * - Y4
     - The plan has C0's trees follow B0, where every macro is clocked a fixed 40 ps ahead, and the section changed that without a recorded reason.
     - fault
     - Recorded here: B0's fixed lead left 477 hold buffers at macro inputs, while the macros differ widely in input hold, input setup and read slack (in C0's first tree from 4 to 99 ps of hold at a 40 ps lead). The lead from timing is C0's change.
     - C0's tree log and hold buffer count against B0's 477 (run r24)
   * - Y5
     - A macro with 400 ps of input and 100 ps of output setup slack would take a lead of 150 ps, over the 40 ps skew limit if that counted macro clock pins.
     - risk
     - The range is 0 to 100 ps. The skew limit covers the flops, as in A0 and B0, and the macros' arrivals are reported beside it.
     - ``make back-clock-tree`` for C0, sign-off clocks
   * - Y6
     - The register clock's delay chain is matched at SS, and wire delay does not scale with the cells at FF, so the balance at FF could drift past 15 ps with 32 ps more wire delay in the core tree.
     - note
     - None to the chain, as in B0. Both corners are measured against the 15 ps limit.
     - ``make back-clock-tree`` at SS and FF for C0
   * - Y7
     - The worst crossbar read is not bounded by the 113 um between group centres: from a north memory's pins to the south group's far channel it is up to 196 um, about 150 ps at SS.
     - risk
     - The section gives the bound. The crossbar's two register stages are fixed in the RTL, and the placed and routed timing show whether they hold it.
     - placed and routed timing at SS (runs r23 and r24)
   * - Y8
     - About 1,200 crossbar, flop-read and pointer wires cross the band between the groups, against about 6,100 vertical tracks.
     - note
     - None: the counts show no overflow.
     - global routing congestion of C0 against B0 (run r23)
   * - Y9
     - The core reset synchronizer gates both ``llr_ready`` on the west edge and ``beam_valid`` on the east edge, at least 235 um apart, and the beam leg has 578.9 ps against B0's 598.5 ps.
     - risk
     - None before placement. The placed timing at SS gives the path from the synchronizer to ``beam_valid`` 109.3 ps of slack.
     - placed timing (run r23), sign-off port budgets
   * - Y10
     - B0's sign-off measured 1.78% (11.2 mV at 0.63 V) on VSS, where the section quoted the 9.0 mV estimate, and the east path memories lay beyond the last M9 VDD strap at x 224.0.
     - risk
     - The M9 straps start 0.7 um further west, so that VSS (x 228.7) and VDD (x 234.1) both cross the east column. The drop is measured by the sign-off.
     - sign-off drop check and drop map of C0
   * - Y11
     - The expected cells fill 45.96% of the free area, 9 um2 under 46%, and setup repair at the faster clock adds cells.
     - risk
     - 46% is the sizing target, held within 3 points by the floorplan check. C0 placed at 45.7%.
     - ``scripts/check_floorplan.py`` (run r23)
   * - Y12
     - Several figures did not match the placement: a line at y 20 meets seven macros, the band is 79.68 um, the LLR band 44.06 um between macros.
     - note
     - Figures corrected in the section.
     - the section
   * - Y13
     - The section kept 31.5 and 63 ps of setup uncertainty, more than 3% of the faster periods, without saying so, and did not state OCV and the macro derate.
     - note
     - The section states both, with the reason: one constraints file serves every revision.
     - the section, sign-off timing
   * - Y14
     - Traceback and extraction sit west of the decoder, so a DCI result travels 65 to 100 um back east to the schedule memory.
     - note
     - None to the layout; the section gives the reason (the traceback pair backs onto the slot buffers). Those paths have hundreds of ps to spare.
     - placed timing (run r23)
   * - Z1
     - The 61.4 mW is the memories' Liberty charge of 1.345 pJ per clock
       edge, which a real memory with its enable low does not spend. One idle
       pin is charged 2.645 mW, more than the requirements' 2.0 mW for a whole
       256x64 memory. In a real memory the gates save only the pin and its
       wire, about 10 uW a pin (25 fF at 0.63 V), 0.25 mW for all 26. The
       groups outside the memories come to 9.7 mW, under the 10.7 mW needed,
       so no real 10% cut exists while the memories' figures are fixed.
     - high
     - The section says that the saving lies in the memories' timing views,
       which the sign-off judges with, and gives C0's figure with each memory
       clock pin charged on enabled edges alone (about 45.5 mW), on which D0
       would save only the pin charge. The README says the same. The gates
       stay, because they are cheap and keep the function.
     - run record's table of D0 against C0 by group and by unit, with both
       figures
   * - Z2
     - The gated memory clocks are clock nets for timing. A power tool that
       gives each net of a clock network the clock's activity charges
       them at every edge whatever the gate-level run shows, and D0's figure
       then stays near C0's. The flow's figure at placement has no activity
       for the new gated nets at all.
     - risk
     - None to the section. C0's sign-off activity already counts the clock
       pins behind its flop clock gates at their own rate (0.26 edges a core
       cycle on average, run r27). The record compares the sign-off's toggle
       rate at each memory clock pin with the edge counts of
       ``tests/unit/d0_gates``.
     - sign-off power activity of C0 (run r27) and of D0 beside the edge
       counts (D0's run record)
   * - Z3
     - The traceback chip enables had 42.6 and 61.5 ps of slack at SS in C0.
       The gate's 45 ps leaves about -2.4 and 16.5 ps, before any difference
       between the gate's setup and the memory's. The lead fit counts only
       the memory's pins, so it can raise the lead and take more from the
       enable.
     - medium
     - The lead fit is left as in C0, and setup repair takes the gate
       enables like any other path. The section says that the macro's own
       enable pins stay driven, so both the gate and the memory pin are
       endpoints.
     - tree stage log of each memory's slacks and lead, record of the slack
       at every gate enable pin, routed timing at SS
   * - Z4
     - The crossbar read sets the clock and is now launched through the read
       gate, against the plan's rule that launch and capture share a gate or
       stay ungated. The lead fit places the mean launch, but the gate and the
       tree above a tap one gate delay earlier are not common with the
       capture flops, so OCV takes about 2 to 7 ps more at SS.
     - medium
     - None to the design. The memories' read paths set no clock: C0's
       routed timing gives the path memories' read data 689 to 741 ps of
       setup slack at SS, and every memory's read 187 ps or more, against
       about 30 ps on the paths that set the clock. The section says so.
     - record's worst paths by class against C0's (crossbar read, survivor
       loop, beam command)
   * - Z5
     - ``tests/unit/d0_gates`` compares each gated clock with the enable at
       its gate. A memory enable forced on in busy cycles rather than
       idle ones passes it, and passes the bench and the port comparison,
       because an extra read changes no port. The section names no cycle but
       idle after reset in which an enable must be off, and gives no value
       for the group limits.
     - medium
     - The section gives the idle cycles in which every memory clock is off
       and each group's limit on the workload, C0's enabled cycles times
       1.01, plus 2. A forced-on enable in busy cycles passes (a) and is
       caught by the count where it adds over 1% to its group.
     - ``tests/unit/d0_gates``, planted fault ``d0_ce_forced``
   * - Z6
     - A read and a write of one address of a path memory at one edge return
       the old word. With two gates the two clock pins no longer share a net,
       and no Liberty arc between them checks their skew. In simulation the
       result depends on how the model orders two clock events in one time
       step.
     - risk
     - Both gates of a path memory stand side by side on one tap with one
       master, and the record gives the skew between the two pins. The old
       word with the two clocks apart is not checked: the views have no arc
       for it, and the model's two clocks rise in one time step.
     - D0's run record (skew between each path memory's clock pins)
   * - Z7
     - The memories section says that a read presents its data on the edge
       after the one that takes the address. Such a read needs a second edge,
       which a gate closed in the next cycle withholds. A model that clears
       ``rdata`` or makes it X on an edge without enable also differs from
       D0, where ``rdata`` then holds.
     - risk
     - The memories section states one read timing: address and enable taken
       at one edge, data out after it and held until the next enabled edge,
       which D0's gates keep. The memory clock pins are the only internal
       values that differ from A1's.
     - locked bench on D0's RTL and netlists, equivalence of D0's RTL with
       A1's, port comparison
   * - Z8
     - ``ICGx8DC`` gives 53 ps of slew at SS on the bare 25 fF pin, 7 ps under
       the 60 ps limit on clock slew. The section does not say where the gate
       stands. A gate left beside a tap 20 um from its memory adds about
       3.5 fF of wire, which brings the slew to about 60 ps.
     - risk
     - The gates stand at their memories' clock pins (3 to 15 um in D0's
       first placement), and downsizing holds them. The section gives the
       slew.
     - sign-off clock slew at TT, ``make d0-run-back-clock-tree``
   * - Z9
     - A memory's tap must now stand a gate delay further up the tree than in
       C0. Path memory 0, at a lead of 84.1 ps, needs a tap about 129 ps
       ahead of the mean flop arrival at SS, about a third of the base's
       371.6 ps insertion, where the buffers stand far from the memory. A tree
       net takes at most three macro branches, and a path memory now brings
       two gates.
     - risk
     - None to the section. The tree stage fits each memory's branch with its
       gates in it, and a memory's gates hang on its one tap buffer, so a
       path memory is still one branch of a tree net.
     - tree stage log (tap, gate distance, lead aimed and reached), hold
       buffers at macro inputs against C0's 154
   * - Z10
     - Downsizing as written may take any cell, so it can take a memory's
       ``ICGx8DC`` to ``ICGx1`` (385 ps of slew at the pin) or touch tree
       cells, the delay chain and spares. Each cell is judged alone, so two
       cells on one path at 55 ps can together end under 50 ps. The 20 ps for
       the estimate covers the 18.8 ps rms spread but not the worst endpoint,
       49.6 ps under the extraction.
     - medium
     - Downsizing holds the clock trees with their gates, the delay chain and
       the spares, and repairs limits and hold after the step. The routed
       repair takes any endpoint that the estimate misses by more than the
       allowance.
     - downsizing step's log, clock slew check, routed timing at SS
   * - Z11
     - An enable that comes from a flop without reset stays X after a reset
       in a four-state run, and so does its gated clock. A 0 to X clock counts
       as a rising edge to a model, which can then put X into ``rdata`` or the
       array, so the four-state run can fail on D0 where it passed on C0.
     - risk
     - None to the section. The four-state run of D0's netlist from all-X
       shows whether a memory clock pin stays X after a reset.
     - four-state run of D0's netlist from all-X, checking each memory clock
       pin for X after each reset
   * - Z12
     - The modes section says that every clock gate is enabled through its
       test pin in shift, and the memory gates are not. In shift, scan data
       on the enables clocks the memories with random writes at 100 MHz, as
       C0 did at every edge, so shift is no worse. Nothing says what drives
       the gates' test pins or checks it.
     - note
     - The modes section takes the exception: the memory gates' test pins are
       tied low.
     - the section; the scan checks of the sign-off and ``make
       d0-run-back-check-scan``
   * - Z13
     - The enables come from combinational logic and change while the gate's
       clock is high.
     - note
     - None: the gate's latch is closed while its clock is high, so the
       gated clock cannot glitch while the enable meets setup and hold at the
       gate, which the timer checks as a clock gating check. Hold there has
       the lead and the gate delay in hand. Even the schedule memory, at a
       lead of -13.8 ps, keeps its gate's clock about 31 ps ahead of the
       flops at SS.
     - sign-off setup and hold at SS and FF, record of the slack at every
       gate enable pin
   * - Z14
     - 26 clock pins at 2.645 mW make 68.8 mW, not the 71.2 mW of the first
       table, so 2.4 mW of that row is not on the clock pins. The estimate
       leaves out the gates' clock pins, which switch at every edge. The
       split by unit and the count of enables against real accesses that
       D0's plan asks for are missing.
     - note
     - The first table places the 2.4 mW (memory leakage and other pins).
       The split by unit and the enables against accesses are in run r27.
       The gates' own power is measured in D0's run record.
     - ``scripts/power_breakdown.py`` on C0 and D0, run record
   * - Z15
     - D0 gates no register, so reading gates as load enables changes nothing
       in the proof. The one change, each memory clock pin driven by a gate
       in place of the clock, lies at black-box inputs, where the proof
       either fails or leaves the pins out, and then no proof covers the
       gates.
     - medium
     - For the proof, each gate and its memory are read as one memory whose
       enables are ANDed with its gates' enables and whose clock is the
       ungated one. A planted wrong gate enable must fail the proof once.
     - equivalence of D0's RTL with A1's, planted faults
   * - Z16
     - The section holds D0 to C0's other targets without naming them, and
       the decoder section still gives 1,866 cycles where the plan gives
       1,867.
     - note
     - The section names the C0 figures that D0 is held to (setup and hold
       at SS and FF, SLVT share, drop, 46% utilization, 1,867 cycles, the
       beam command at 4 cycles, skew and hold buffers), and the cycle count
       is corrected.
     - run record of D0 against C0
   * - R8
     - A gated register that misses its reset keeps its old value through a
       reset.
     - medium
     - D0 gates no register, so the rule that every gate enable includes its
       domain's reset has nothing to apply to. The memory gates take no
       reset, because the memories hold no reset value (Z11). A register gated
       later takes the rule.
     - four-state run from all-X with reads of every register after each
       reset, reset test of ``tests/unit/d0_gates``, port comparison from
       reset and from a random start
   * - R9
     - A power figure falls with no real saving.
     - high
     - C0 and D0 are judged by the same sign-off power check on C0's workload
       entry, with the same test, arguments and count of candidates, and the
       record gives ``workload_ns`` and ``workload_energy_nj`` for both. The
       section and the README say that the memory gates' saving lies in the
       memory model (Z1).
     - sign-off power goal of 96.2 mW and workload entry, run record
   * - R10
     - A lever on the paths that set the clock costs the period.
     - medium
     - No register gating, isolation or cheaper clock network is taken, and
       no gate stands in the survivor loop or the crossbar's data path. The
       crossbar read's launch through the read gate is settled as in Z4.
     - run record's slack at every new gate enable pin and worst paths by
       class against C0's
   * - R11
     - Power logic that nothing checks can fail unseen, because a gate left
       open changes no function.
     - medium
     - ``tests/unit/d0_gates`` with the off cycles and limits of Z5. The
       planted faults (a gate forced open, a gate that never opens, an enable
       a cycle late, a memory enable forced on) each fail a test. The
       equivalence with gates read as load enables is set up as in Z15, and
       the port comparison is seen to fail once on a planted difference.
     - ``tests/unit/d0_gates``, planted faults, equivalence, port comparison
   * - R12
     - Threshold recovery takes the slack before smaller cells can use it.
     - risk
     - Downsizing to the 50 ps guard runs at global routing before recovery,
       with the limits of Z10, and the database before the step is kept.
     - the flow's power figure at each step on one activity (D0's run
       record)

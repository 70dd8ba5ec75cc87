Design review
=============

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the requirements
alone. Each finding below holds a case that fails on the plan as it stood. The
table gives the fix that the specification now carries and the test or run
that covers it. Findings R1 to R7 come from the first review and S1 to S5 from
the second.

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

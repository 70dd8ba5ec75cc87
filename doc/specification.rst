Amagasaki-SCR specification
===========================

Amagasaki-SCR is the side-control receiver and beam scheduler of a 5G
network-controlled repeater. Once a slot, the demapper streams the LLRs of one
PDCCH CORESET into the block. The block blind-decodes the candidates that
firmware has configured with a CRC-aided successive-cancellation list decoder
(list size 8, code length up to 512), posts every DCI that passes its CRC to a
result queue, and writes the beam entries of side-control DCIs into a schedule
table. On each symbol strobe the table entry of that slot and symbol is
applied, and the block drives a beam command to the repeater's beam
controller.

The block is one hardened level, ``amagasaki_scr``, laid out flat in ASAP7.
Ports and registers are specified in ``doc/interface.rst``. This document
gives the function bit-exactly, the units and their memories, clocks and
resets, and the physical plan. The Python model in ``model/`` follows this
document and is the reference for the testbench.

Background for the coding chain is 3GPP TS 38.212, sections 5.3.1 (polar
coding), 5.4.1 (rate matching for polar codes) and 7.3 (downlink control
information), and 3GPP TS 38.211, section 7.3.2.3 (PDCCH scrambling). Where
this document differs from them, this document rules.

Revisions
---------

The function has two revisions, and the layout seven forms. Revision A1 is a
late change of function made in metal on A0's routed database, with the
spare cells that the base carries for such a change. Revision B0 is the next
base: A1's function synthesized and laid out afresh on A0's outline, with
A0's pins in the same places, so that it takes A1's place in the repeater's
top.

================ ============================== =========== ===============================
revision         function                       core clock  layout
================ ============================== =========== ===============================
A0               as this document, A0 parts     952.32 MHz  routed from the RTL in ``rtl/``
A0, speed grade  A0's                           983.04 MHz  timing ECO of A0's database
A1               A0's and ``CTRL.sched_hold``   952.32 MHz  metal change of A0's database
B0               A1's                           952.32 MHz  routed from A1's RTL
B0, speed grade  A1's                           983.04 MHz  timing ECO of B0's database
C0               A1's                           983.04 MHz  routed from A1's RTL on a
                                                            rectangle
D0               A1's                           983.04 MHz  C0's rectangle, with the
                                                            memory clocks gated
================ ============================== =========== ===============================

A1's RTL is that of A0 with ``rtl/a1/`` in place of the top, the register
bank and the beam scheduler. Those three files are copies of A0's with A1's
change in them, so a fix to any of them must be made in both places. B0 has
exactly that RTL and A1's testbench. Its layout runs the base's stages with
the settings of ``flow/b0/settings.tcl`` read over ``flow/settings.tcl``,
and differs from A0's in the clock tree,
hold repair, spares and wire estimates, as the section on revision B0's
layout describes.
C0 has the same RTL and testbench on a rectangle, for a top that puts the
beam controller east of the block, and is laid out at 983.04 MHz, as its
own section describes. D0 is C0 at lower power: A1's RTL with the memory
wrappers of ``rtl/d0/`` in place of the base's, which gate each memory's
clock with its own enable, laid out on C0's rectangle, as its section at the
end of this document describes.

Data flow
---------

A slot passes through the block as follows.

1. Ingest. Beats of eight LLRs are written into one of two slot buffers. The
   beat with ``llr_last`` closes the CORESET. The slot number on ``llr_slot``
   is stored with the buffer.
2. Rate recovery. For each configured candidate, the candidate's CCEs are
   gathered from the slot buffer, descrambled, combined or filled to N LLRs
   and sub-block deinterleaved. The N LLRs are written into the candidate
   queue in pair order.
3. Decoding. The list decoder takes candidates from the queue in order. It
   writes one traceback word per information bit and hands the candidate's
   final path metrics to DCI extraction.
4. Extraction. All 8 paths are traced back, the information bits are
   deinterleaved, and each path's CRC is checked in metric order. The first
   path that passes gives the DCI. It is posted to the result queue and, if
   it is a side-control DCI, its beam entries are written into the schedule.
5. Application. On each ``sym_strobe`` the entry of that slot and symbol is
   read. A valid entry drives one beam command and is then cleared, unless
   revision A1's ``sched_hold`` is set.

Numbers and conventions
-----------------------

LLRs are 8-bit two's complement. A positive LLR favours bit 0. The range used
everywhere is -127 to +127, and ``sat(x)`` clamps to that range. An input LLR
of -128 is taken as -127 at ingest. The hard decision of an LLR ``l`` is
``hd(l) = 1`` if ``l < 0`` and 0 otherwise.

Bit sequences are written with index 0 first. A field taken from a bit
sequence has its most significant bit first.

Ingest and slot buffers
-----------------------

The two slot buffers each hold 512 words of eight LLRs (4,096 LLRs). Beat
``b`` of a CORESET is written to word ``b``, lane ``i`` holding LLR ``8b + i``
of the CORESET. The CORESET holds ``NUM_CCE`` CCEs (1 to 32) of 108 LLRs each,
so its length is ``beats = ceil(108 * NUM_CCE / 8)`` beats. When the beat with
``llr_last`` arrives, the beat count is compared with ``beats``. If they are
equal the buffer is closed and becomes ready for rate recovery, with the slot
number sampled from ``llr_slot`` on the last beat. Otherwise the CORESET is
discarded: the buffer stays free, ``SLOT_DROP`` is raised and ``DROP_COUNT``
counts it. A CORESET that reaches 512 beats without ``llr_last`` is discarded
at its 512th beat, which raises ``SLOT_DROP`` and counts once in
``DROP_COUNT``. The beats that follow, up to and including the next
``llr_last``, are discarded with it.

The buffers are filled and emptied in turn. ``llr_ready`` is high while the
buffer that takes the next beat is free. A buffer is freed when rate recovery
has read all candidates of its CORESET.

Candidates
----------

Firmware lists up to 16 candidates (``CAND0`` to ``CAND15``, of which the
first ``NUM_CAND`` are used). Each has

========== ====== =====================================================
field      bits   meaning
========== ====== =====================================================
``agg``    3      aggregation level ``L = 2^agg``, 0 to 4 (1 to 16 CCEs)
``cce``    5      first logical CCE
``mask``   5      frozen-set mask index, 0 to 31
``logn``   4      ``n``, 5 to 9, code length ``N = 2^n``
``k``      8      ``K``, information bits including the 24 CRC bits
========== ====== =====================================================

``E = 108 L``. A candidate is decoded only if it is well formed:
``cce + L <= NUM_CCE``, ``5 <= n <= 9``, ``agg <= 4``, ``25 <= K <= min(N,
164)`` and ``K <= E``. Rate recovery skips a candidate that is not, counts it
in ``SKIP_COUNT``, and posts nothing for it. The frozen mask named by ``mask``
must contain exactly ``N - K`` frozen positions among its first ``N``; if it
does not, the decoder still runs and the CRC decides.

The candidates of a CORESET are processed in list order, and each candidate
carries its list index, its CORESET's slot number, ``n``, ``K`` and ``mask``
through the queue and the decoder to extraction.

Rate recovery
-------------

The function below defines the N LLRs ``d[0..N-1]`` of a candidate. Its
implementation is free as long as the result is the same.

*CCE gather.* Logical CCE ``j`` of the CORESET is physical CCE
``CCE_MAP[j]`` (0 to 31), whose 108 LLRs start at LLR ``108 * CCE_MAP[j]``
of the slot buffer. The candidate's input ``r[0..E-1]`` is the concatenation
of logical CCEs ``cce`` to ``cce + L - 1`` in that order. The map stands for
the CORESET's REG-bundle interleaving at a bundle size of 6 REGs. Firmware
computes it, and an identity map describes a non-interleaved CORESET.

*Descrambling.* ``e[k] = -r[k]`` if ``c(k) = 1``, else ``r[k]``, for ``k = 0
.. E-1``. ``c`` is the length-31 Gold sequence of TS 38.211 section 5.2.1,
``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2``, with ``x1`` started at 1
followed by 30 zeros and ``x2`` started at ``c_init = (SCR_RNTI * 2^16 +
SCR_ID) mod 2^31`` (bit ``i`` of ``c_init`` is ``x2(i)``). The sequence starts
afresh for every candidate.

*Bit selection inverse.* A buffer ``y[0..N-1]`` is formed.

- Repetition, if ``E >= N``: ``y[m] = 0`` for all ``m``, then for ``k = 0 ..
  E-1`` in ascending order ``y[k mod N] = sat(y[k mod N] + e[k])``.
- Puncturing, if ``E < N`` and ``16 K <= 7 E``: ``y[m] = 0`` for ``m < N -
  E``, and ``y[N - E + k] = e[k]``.
- Shortening, if ``E < N`` and ``16 K > 7 E``: ``y[k] = e[k]`` for ``k < E``,
  and ``y[m] = +127`` for ``m >= E``.

Note that the saturation in repetition is applied after every addition, in
ascending ``k``, so the order matters when sums reach the limits.

*Sub-block deinterleave.* With ``B = N / 32`` and the sub-block pattern ``P``
of TS 38.212 Table 5.4.1.1-1,

``P = 0 1 2 4 3 5 6 7 8 16 9 17 10 18 11 19 12 20 13 21 14 22 15 23 24 25 26
28 27 29 30 31``,

``J(m) = P[m div B] * B + (m mod B)`` and ``d[J(m)] = y[m]`` for every ``m``.

*Candidate queue word.* The queue holds up to 8 candidates of up to 16 words
of 256 bits. Word ``w`` (0 to ``N/32 - 1``) of a candidate holds 16 pairs.
Bits ``16i + 7 .. 16i`` hold ``d[16w + i]`` and bits ``16i + 15 .. 16i + 8``
hold ``d[16w + i + N/2]``, for ``i = 0 .. 15``.

List decoder
------------

The decoder is a successive-cancellation list decoder with list size 8 and
min-sum updates on saturated 8-bit LLRs. The code is ``x = u G_N`` with ``G_N``
the ``n``-fold Kronecker power of ``[[1, 0], [1, 1]]`` (no bit reversal), and
``u[i]`` is frozen to 0 where bit ``i`` of the frozen mask is 1.

*Updates.* For LLRs ``a`` and ``b`` and a partial-sum bit ``s``,

- ``f(a, b) = sign(a) sign(b) min(|a|, |b|)`` (0 if either is 0),
- ``g(a, b, s) = sat(b + a)`` if ``s = 0``, ``sat(b - a)`` if ``s = 1``.

*Decoding order.* The recursion for a node of length ``M`` with input LLRs
``v[0..M-1]`` is: the left child gets ``f(v[i], v[i + M/2])``, ``i < M/2``;
once its partial sums ``sl`` are known, the right child gets ``g(v[i], v[i +
M/2], sl[i])``; the node's partial sums are ``(sl[i] xor sr[i], sr[i])``. At
length 1 the node is leaf ``u[i]`` with LLR ``l``. The root takes ``d``.

*Path metrics.* Each path has a 16-bit unsigned metric. At a frozen leaf every
path takes ``u = 0`` and adds ``|l|`` if ``hd(l) = 1``. At an information leaf
path ``p`` gives two children ``c = 2p + u`` for ``u = 0, 1``, whose metric is
the path's metric plus ``|l|`` if ``u != hd(l)``. Metrics never exceed 65,024
for an active path.

*Start.* Path 0 starts active with metric 0. Paths 1 to 7 start inactive
with metric 65,535, their additions saturate at 65,535, and they carry the
same LLRs as path 0. The inactive metric ranks them below every active child.

*Survivor selection.* At each information leaf the 16 children are ranked:
``rank(c)`` is the number of children ``c'`` with ``m(c') < m(c)``, or with
``m(c') = m(c)`` and ``c' < c``. The children of rank 0 to 7 survive, and the
child of rank ``r`` becomes path ``r``, with the parent's LLRs and partial
sums, the bit ``u``, and the metric ``m(c)``. After an information leaf,
path 0 therefore has the smallest metric.

*Traceback word.* Information leaf ``j`` (the ``j``-th information position,
counted from 0 in increasing ``i``) writes word ``j`` of the traceback memory.
Bits ``4r + 2 .. 4r`` hold the parent path of new path ``r`` and bit ``4r +
3`` holds its bit ``u``, for ``r = 0 .. 7``.

*Result.* After leaf ``N - 1`` the decoder hands the final metrics of the 8
paths and the number of information leaves to extraction.

*Cycle budget.* Each path has ``PE_PER_PATH`` processing elements (4 to 8).
A 512-point candidate with ``K = 164`` takes at most 2,000 core cycles from
the start of one candidate to the start of the next in a back-to-back run
(the bench's ``FIGURE candidate_cycles``).

*Organisation.* Each path has its own two-port memory, which holds stages 8,
7 and 6 of its LLRs in pair order and the partial sums that leaf 255 needs.
Every path reads those stages through an 8 x 8 crossbar of 64-bit words at
the memory that its pointer for the stage names, and writes only its own
memory (lazy copy). A 64-bit word carries four pairs, so these stages run at
four outputs a cycle. Stages 5 to 1 are flops read through the same
pointers, and the partial sums of stages 0 to 6 are copied from the parent
at each survivor selection. A frozen leaf takes one cycle and an information
leaf two: the first forms the 16 child metrics and their comparisons, the
second ranks and selects. A 512-point candidate with ``K = 164`` takes 1,867
cycles at 4 processing elements per path and 1,739 at 8. Each figure includes
the third cycle of the partial-sum write into the path memories, which a
512-point candidate makes once and which run r03 added to shorten the
decoder's paths.

Traceback, CRC and DCI extraction
---------------------------------

*Order of paths.* The final paths are ranked by (metric, path index),
ascending, exactly as children are ranked. Paths are checked in that order,
and the first that passes is taken. A path whose metric is 65,535 is never
taken.

*Traceback.* For path ``p``, bit ``c'[K-1]`` is bit 3 of group ``p`` of word
``K - 1``, and the path continues at the parent given there. Repeating down
to word 0 gives ``c'[0..K-1]``, the information bits in decoding order.

*Information-bit deinterleave.* The bits in decoding order are interleaved
as in TS 38.212 section 5.3.1.1 with ``I_IL = 1``: ``c'[k] = c[PI(k)]``,
where ``PI`` takes, in order, the entries ``v`` of the 164-entry pattern
``PI_max`` (TS 38.212 Table 5.3.1.1-1) with ``v >= 164 - K``, each less
``164 - K``. The table is in the model and in the RTL.

*CRC.* ``c[0..K-1]`` is the payload ``a[0..A-1]`` with ``A = K - 24``,
followed by 24 parity bits. The check computes CRC24C, generator
``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D +
1``, over 24 ones followed by ``a``, from an all-zero register. The
path passes if the result equals the received parity with its last 16 bits
XORed with ``CRC_RNTI``, its most significant bit on parity bit 8.

*False detections.* The list can flip the last parity bits at a small
metric cost, so a DCI whose CRC was masked with an RNTI one bit away from
``CRC_RNTI`` can pass on a path of rank 1 or more. The CRC-aided list therefore
rejects a wrong identity about as well as a CRC of 21 bits, which is the usual
price of a list of 8. The model's ``rnti`` case shows it.

*Side-control DCI.* A passing DCI is side-control if ``a[0..1] = 1, 0``. Its
fields are

============ =============== ===============================================
field        bits of ``a``   meaning
============ =============== ===============================================
identifier   0 to 1          ``10`` for side-control
offset       2 to 3          slot offset ``o``
first symbol 4 to 7          ``s0``
entry ``m``  ``8 + 20m`` on  beam id (8), backhaul beam (4), gain (6),
                             uplink (1), forward (1)
============ =============== ===============================================

with ``M = floor((A - 8) / 20)`` entries (none if ``A < 28``). Entry ``m``
applies to symbol ``s0 + m`` of target slot ``t = (rx_slot + 1 + o) mod
256``, where ``rx_slot`` is the slot number stored with the CORESET. Entries
whose symbol exceeds 13 are ignored. A DCI with ``A < 2`` is never
side-control. Field bits at or beyond ``A`` are taken as 0.

*Writing the schedule.* The DCI's entries are written only if ``1 <= (t -
cur_slot) mod 256 <= 3``, where ``cur_slot`` is the slot number of the latest
``sym_strobe`` (0 after a core reset). Otherwise no entry is written, the DCI
counts as late (``LATE_COUNT``, ``DCI_LATE``), and it is still posted.
Entries are written in order of ``m``. The schedule entry is ``{tag,
forward, uplink, gain, backhaul, beam id}`` (bits 27 to 0), at address ``{t
mod 4, symbol}``, and its valid flag is set. ``tag`` is the number of
side-control DCIs posted since the core reset, modulo 256, before this one.

The check is made once the DCI's fields are known, and made again in every
cycle in which the write of entry 0 waits for the schedule memory, up to the
cycle in which that write is granted. If a strobe of slot ``t`` has been
sampled by then, the write is withdrawn and the DCI is late. The later
entries then land before their own strobes: each takes three cycles, or four
when a strobe holds the memory, and strobes are at least 8 cycles apart. So
every entry of a DCI posted in time is applied in slot ``t``. For example, a
DCI with ``t = 83`` and ``s0 = 0`` whose first write lands at or before the
edge that samples the strobe of slot 83, symbol 0 is applied by that strobe,
and one whose first write is still waiting at that edge is late and writes
nothing.

*Posting.* Each candidate ends in one of two ways. If no path passes,
``FAIL_COUNT`` counts it and ``CRC_FAIL`` is raised. Otherwise a record is
posted to the 4-deep result queue. If the queue is full, extraction waits. The
record and the order of effects are given in ``doc/interface.rst``.

Beam schedule
-------------

The schedule has 64 entries of 28 bits, addressed by ``{slot mod 4, symbol}``,
and one valid flag per entry. A core reset clears every flag. A write, from
extraction or firmware, sets the flag of its entry. On ``sym_strobe`` with
``sym_slot`` and ``sym_index``, the entry ``{sym_slot mod 4, sym_index}`` is
read and its flag cleared. If the flag was set, one beam command carries the
entry's fields. The command is sampled by the beam controller exactly 4 core
cycles after the strobe (the limit is 5).

The strobe's read has priority over every write. A write that meets a
strobe on the same entry lands after the read, so the strobe applies the old
entry and the new one stays valid for the next use of that address. Entries
are never applied twice, because every application clears the flag.

Revision A1 lets a schedule stand. A repeater whose beams repeat every four
slots would otherwise rewrite all 64 entries once a cycle of slots. With
``CTRL.sched_hold`` at 1, the strobe reads and applies its entry as above but
leaves the flag as it was. The flag clear is gated in the cycle after the
strobe is sampled, and the macro's read, the priority over writes and the
command pipeline are unchanged. ``sched_hold`` is a register-domain flop that
the core reads directly, as it reads the other configuration registers: it
changes only on a ``reg_clk`` edge, which is also a ``core_clk`` edge, and the
path is timed as one core cycle. A strobe therefore uses the value written by
any ``CTRL`` write performed at or before the edge that samples it. Firmware
that turns the hold on after writing a full schedule, and off before
rewriting it, needs no other care. Entries written while the hold is on are
held as well.

Register bank and crossings
---------------------------

The register bank is an AXI4-Lite slave on ``s_axi_aclk`` (``reg_clk``). It
holds configuration and interrupt state. Counters, the result queue, the mask
memory and the schedule live in the core domain. ``reg_clk`` is
``core_clk`` divided by two in the repeater's clock generator, with its rising
edges on every other rising edge of ``core_clk``. Paths between the domains
are timed as one core cycle.

Every crossing follows three rules.

- A register-domain flop toggles on every ``reg_clk`` edge. The core samples
  it, so the core knows which of its edges are shared with ``reg_clk``.
- A request from the register domain is a toggle. The core acts on a change
  of the toggle once and answers with a toggle of its own. Data that travels
  with a request or answer is held until the other side has taken it.
- An event from the core (interrupt causes, counter updates) is held until a
  shared edge has passed, so the register domain sees it exactly once.

Configuration registers are read by the core directly, but no candidate
reads them after its start. Rate recovery takes a candidate's ``CANDj``
fields, ``CCE_MAP``, ``NUM_CCE`` and ``CRC_RNTI`` when it launches the
candidate into the gather, and the RNTI travels with the candidate through
the candidate queue, the decoder and traceback. The scrambling identities
are taken when the CORESET's scrambling sequence is generated, before its
first candidate. ``CTRL.enable`` and ``NUM_CAND`` are read as the list is
walked, and ingest reads ``NUM_CCE`` for each CORESET's length. Firmware
changes the candidate list, ``CCE_MAP``, ``NUM_CCE`` and the scrambling and
CRC identities only while ``STATUS.busy`` is 0.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain.
Both are asynchronous, active low, and may be asserted in any cycle.

Each reset pin feeds a two-flop synchronizer of ``DFFASRHQNx1`` cells in its
own domain, cleared asynchronously by the pin and released two edges after
the pin rises. Its output drops with the pin, not on a clock edge, and is
used only to gate the handshake outputs of its domain (``llr_ready``,
``beam_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready``, ``s_axi_rvalid`` and ``irq``). It then passes through two
more flops of the domain, so that the domain's logic, and anything in the
other domain that looks at the reset, sees assertion and release on clock
edges. Logic reset is synchronous. In ``test_mode`` both outputs follow the
pin.

=================================== ========================== =================
figure                              ``rst_n``                  ``s_axi_aresetn``
=================================== ========================== =================
minimum low time                    8 core cycles              8 register cycles
handshake outputs low after the pin 630 ps (``beam_valid``),   945 ps
                                    683 ps (``llr_ready``)
logic in reset after the pin falls  3 edges                    3 edges
first transfer after the pin rises  5th edge                   5th edge
=================================== ========================== =================

Each handshake output falls within one period of its clock, less its output
budget, of the pin, so a top that asserts a pin on an edge of the domain's
clock sees the outputs low at the next edge. The figures are at 952.32 MHz;
at 983.04 MHz they are 610, 661 and 916 ps. The constraints bound the two
core outputs. A bound at the register domain's outputs would exceed the
longest ``set_max_delay`` of the limits (one core period), because the timer
takes the outputs' 1,155 ps budget off it, so ``scripts/reset_outputs.tcl``
holds those six on every routed form instead.

The minimum low time covers the 3 edges to assert, one edge of synchronous
reset, and the 4-stage beam pipeline that must empty with ``beam_valid`` low.

*Core reset alone.* All core state is cleared: both slot buffers are free, the
queue and the result queue are empty, the decoder is idle, every schedule
flag and counter is 0. Macro contents are kept but unused. An AXI access to a
core-domain address while the core's logic reset is asserted, or one in
flight when it asserts, ends with SLVERR and no effect. The core ignores
register-domain request toggles while in reset and takes their current value
when it leaves reset, so no request is acted on late. A CORESET cut by the
reset is discarded by the beat count when its remaining beats arrive.

*Register reset alone.* Configuration, interrupt enables and status return to
their reset values, so ``CTRL.enable`` is 0 and rate recovery starts no new
candidate. ``NUM_CAND`` reads 0, so the list being walked ends there: its
candidates not yet launched are never run or counted, the candidate in the
gather is queued as the CORESET's last, and the buffer is freed. A closed
CORESET that waits in the other buffer is freed as one with no candidates.
Every candidate already launched completes with the configuration that it
started with, so its record or failure is the one that it would have given
without the reset. Results stay in the result queue, and beam commands
continue from the schedule. In revision A1 ``sched_hold``
returns to 0, so strobes clear flags again; the flags themselves are core
state and keep their values. A core reset clears the flags and leaves
``sched_hold`` as it is. The core ignores request toggles
while the register domain is in reset.

Clocks and modes
----------------

============ ============== ============ ======================================
clock        port           period       use
============ ============== ============ ======================================
``core_clk`` ``clk``        1,050.067 ps everything but the register bank
``reg_clk``  ``s_axi_aclk`` 2,100.134 ps register bank and AXI4-Lite
============ ============== ============ ======================================

``core_clk`` is 31/4 of the 122.88 MHz NR base rate (952.32 MHz). The two
clock pins must reach the block within 25 ps of each other, and every path
between the clocks carries 25 ps of extra uncertainty for setup and hold.

The ``func`` mode is the main mode. In ``shift``, ``test_mode`` is 1,
``scan_en`` is 1, both clock ports carry a 100 MHz shift clock, the reset
synchronizers are bypassed, and every clock gate is enabled through its test
pin. Revision D0's memory clock gates are the exception: their test pins are
tied low, so a memory's clock follows its enable in shift too. Every flop but the four ``DFFASRHQNx1`` synchronizer flops is a scan flop.
Eight chains (seven in the core domain, one in the register domain) run from
``scan_in[i]`` to ``scan_out[i]``.

Units
-----

=================== ===================== ==================================================
unit                module                contents
=================== ===================== ==================================================
rate recovery       ``scr_rate_recovery`` ingest, slot buffers, gather, descrambling,
                                          combining and fill, deinterleave, candidate queue
list decoder        ``scr_scl_decoder``   8 paths of ``PE_PER_PATH`` processing elements,
                                          path memories, crossbar, metrics, survivor select,
                                          frozen-mask memory, control
extraction          ``scr_dci_extract``   traceback memories, traceback, deinterleave, CRC,
                                          field extraction, result queue
beam schedule       ``scr_beam_sched``    schedule memory, valid flags, applicator
register bank       ``scr_regbank``       AXI4-Lite slave, configuration, interrupts
core bridge         ``scr_core_bridge``   core side of the register requests, counters
top                 ``amagasaki_scr``     reset synchronizers, port gating, units
wrappers            ``scr_sram_*``,       one per macro type, the clock gate and the
                    ``scr_clock_gate``,   synchronizer
                    ``scr_reset_sync``
=================== ===================== ==================================================

Memories
--------

==================== ======================== ===== ====================================
use                  ASAP7 macro              count owner
==================== ======================== ===== ====================================
slot buffers         ``fakeram_256x64``       4     rate recovery, two per slot
candidate queue      ``fakeram7_64x256``      2     rate recovery writes, decoder reads
path memories        ``fakeregfile_128x64``   8     decoder, one per path
frozen masks         ``fakeram7_64x256``      1     decoder reads, firmware writes
traceback            ``fakeram7_256x32``      2     decoder writes, extraction reads
schedule             ``fakeram7_64x28``       1     beam schedule
==================== ======================== ===== ====================================

Every macro is clocked by ``core_clk`` and sits behind its wrapper. A read
takes the address and enable at one clock edge, presents its data after that
edge, and holds it until the next edge with the read enabled. A
write replaces the whole word. Contents are not reset. The kit ships no usable
simulation model for ``fakeram7_64x256``, ``fakeram7_64x28`` and
``fakeregfile_128x64``, and its models of the others OR a write into the old
word, so ``models/`` holds a model of each macro that behaves as stated here.
Their timing views are typical only, so paths through them carry a 10%
derate and their figures are estimates.

Unit boundaries
---------------

Signals between units are named here so that each unit can be built and
tested alone. All are in the core domain unless marked. A pulse is high for
one core cycle. Every unit takes ``clk``, the core logic reset ``rst_n``
(active low, synchronous) and ``scan_en`` for its clock gates.

*Configuration*, from ``scr_regbank`` (register-domain flops, read directly):
``cfg_enable``, ``cfg_num_cce[5:0]``, ``cfg_num_cand[4:0]``,
``cfg_cce_map[159:0]`` (entry ``j`` in bits ``5j + 4 .. 5j``),
``cfg_cand[511:0]`` (``CANDj`` as written, in bits ``32j + 31 .. 32j``),
``cfg_scr_id[15:0]``, ``cfg_scr_rnti[15:0]``, ``cfg_crc_rnti[15:0]``, and
``reg_rst_n``, the register domain's clocked logic reset.

*Candidate queue*, from ``scr_rate_recovery`` to ``scr_scl_decoder``:

===================== === ============================================
signal                dir meaning
===================== === ============================================
``cq_valid``          out the head candidate is complete in the queue
``cq_logn[3:0]``      out head: ``n``
``cq_k[7:0]``         out head: ``K``
``cq_mask[4:0]``      out head: mask index
``cq_cand[3:0]``      out head: list index
``cq_slot[7:0]``      out head: slot number of its CORESET
``cq_crc_rnti[15:0]`` out head: ``CRC_RNTI`` as it was at the launch
``cq_last``           out head: last candidate queued from its CORESET
``cq_rd_en``          in  read word ``cq_rd_addr`` of the head
``cq_rd_addr[3:0]``   in
``cq_rd_data[255:0]`` out data, at the edge after the read
``cq_pop``            in  pulse, the head is no longer needed
===================== === ============================================

*Mask port*, from ``scr_core_bridge`` to ``scr_scl_decoder``: ``mk_req``
(pulse), ``mk_we``, ``mk_addr[8:0]`` (``{word, lane}``), ``mk_wdata[31:0]``,
and back ``mk_ack`` (pulse, a few cycles later) with ``mk_rdata[31:0]``.

*Traceback and hand-off*, from ``scr_scl_decoder`` to ``scr_dci_extract``:

====================== === =======================================================
signal                 dir meaning
====================== === =======================================================
``tb_we``              out write traceback word
``tb_bank``            out memory 0 or 1
``tb_addr[7:0]``       out information-bit index ``j``
``tb_wdata[31:0]``     out the word
``tb_bank_busy[1:0]``  in  bank held by extraction; the decoder starts a
                           candidate only on a free bank, and uses 0 and 1 in turn
``dec_done``           out pulse, the candidate is decoded into ``dec_bank``
``dec_bank``           out
``dec_metric[127:0]``  out final metric of path ``p`` in bits ``16p + 15 .. 16p``
``dec_k[7:0]``         out from the queue entry
``dec_cand[3:0]``      out from the queue entry
``dec_slot[7:0]``      out from the queue entry
``dec_crc_rnti[15:0]`` out from the queue entry
``dec_last``           out from the queue entry
``dec_busy``           out a candidate is being decoded
====================== === =======================================================

Extraction marks the bank busy on ``dec_done`` and frees it once traceback
has read it. ``dec_*`` hold their values until the next ``dec_done``.

*Schedule writes*, from ``scr_dci_extract`` to ``scr_beam_sched``:
``sw_req`` (held until ``sw_ack``, except that the request for entry 0 is
withdrawn when the late check fails while it waits), ``sw_addr[5:0]``,
``sw_data[27:0]``, and back ``sw_ack`` (pulse, the write has landed, given
only while ``sw_req`` is high) and ``cur_slot[7:0]``.

*Firmware schedule port*, from ``scr_core_bridge`` to ``scr_beam_sched``:
``sf_req`` (pulse), ``sf_we``, ``sf_addr[5:0]``, ``sf_wdata[27:0]``, and back
``sf_ack`` (pulse) with ``sf_rdata[31:0]``.

*Result queue*, from ``scr_dci_extract`` to ``scr_core_bridge``:
``rq_count[2:0]``, the head record as ``rq_info[31:0]``, ``rq_metric[31:0]``,
``rq_time[31:0]`` and ``rq_pay[159:0]`` (``RQ_PAYj`` in bits ``32j + 31 ..
32j``), and ``rq_pop`` (pulse). Extraction takes ``cycle[31:0]``, the
``CYCLE`` counter, from the bridge for the time stamp.

*Events* (pulses to the bridge, which counts them and raises the interrupt
causes): ``ev_drop`` and ``ev_skip`` from rate recovery, ``ev_done``,
``ev_fail``, ``ev_late`` and ``ev_slot_done`` from extraction, and
``ev_slot_empty`` from rate recovery when it frees a CORESET from which no
candidate was queued (the bridge raises ``slot_done`` for it too). Busy
flags ``rr_busy``, ``dec_busy`` and ``xt_busy`` make ``STATUS.busy``.

*Bridge and register bank.* In the register domain ``scr_regbank`` keeps a
flop ``reg_phase`` that toggles on every ``reg_clk`` edge, and one request
channel: ``req_tgl`` with ``req_we``, ``req_addr[15:0]``, ``req_wdata[31:0]``
held until answered. ``scr_core_bridge`` answers with ``ack_tgl``,
``ack_err`` and ``ack_rdata[31:0]``, held until the next answer. Interrupt
causes cross as ``evt_irq[4:1]``, each high for exactly the core cycle that
ends on a shared edge, so the register domain samples each event once. The
bank also reads ``core_rst_n`` (the core's clocked logic reset), ``busy`` and
``rq_count`` directly.

Wrappers
--------

=================== =============================== =============================================================
wrapper             macro                           ports
=================== =============================== =============================================================
``scr_sram_256x64`` ``fakeram_256x64``              ``clk ce we addr[7:0] wdata[63:0] rdata[63:0]``
``scr_sram_64x256`` ``fakeram7_64x256``             ``clk ce we addr[5:0] wdata[255:0] rdata[255:0]``
``scr_sram_128x64`` ``fakeregfile_128x64``          ``clk ren raddr[6:0] rdata[63:0] wen waddr[6:0] wdata[63:0]``
``scr_sram_256x32`` ``fakeram7_256x32``             ``clk ce we addr[7:0] wdata[31:0] rdata[31:0]``
``scr_sram_64x28``  ``fakeram7_64x28``              ``clk ce we addr[5:0] wdata[27:0] rdata[27:0]``
``scr_clock_gate``  ``ICGx1_ASAP7_75t_R``           ``clk en test_en gclk``
``scr_reset_sync``  two ``DFFASRHQNx1_ASAP7_75t_R`` ``clk rst_pin_n test_mode port_rst_n logic_rst_n``
=================== =============================== =============================================================

``rdata`` is valid only in the cycle after a read (``ce`` 1 and ``we`` 0, or
``ren`` 1). A write in the same cycle as a read of the same address of the
two-port memory returns the old word.

Timing plan
-----------

Closure is judged at SS, 0.63 V, 100 C with 5% OCV, early and late, on cells
and nets, and 10% on the macros, whose views are typical only. Hold is also
judged at FF. Uncertainty is 3% of the period for setup (31.5 ps on
``core_clk``, 63 ps on ``reg_clk``) and 8 ps for hold, and 25 ps more on
every path between the clocks.

The flow times its routed layouts with parasitics from the same extractor
and rules as the sign-off. Its own extraction had read 9.4% more wire
capacitance and 18 ps less setup slack at SS, so it repaired paths that
passed (run r11). Since the flow and the sign-off share one extractor,
nothing cross-checks the extraction, and the 9.4% between the two
extractors was never explained. On the base of run r12 the flow's worst
setup slack is 3.9 ps under the sign-off's at SS and 8 to 10 ps under it at
TT and FF, and its hold slack equals the sign-off's at every corner. The
rest lies on input paths, whose budgets the flow counts from mean register
arrivals taken with all three corners loaded, where the sign-off loads one
at a time.

Before routing, the flow repairs on estimated wires, so the estimates must
aim at what the extraction will show. At placement and during the clock
tree they come from the platform's signal values (0.173 fF and 32 ohm per
um of Steiner length). At global routing they come from the routed layers,
with resistance and capacitance per um of each layer in
``flow/wire_rc.tcl``. Both were measured on the routed, extracted base of
run r12 by ``make back-wire-rc``, which compares every estimate with the
extraction on the same layout.

The measurement fits each signal net's extracted capacitance and resistance
to its routed length on each layer and its via count (46,079 nets). The fit
gives these values per um:

===== ========== ======= ==========
layer wire share C (fF)  R (ohm)
===== ========== ======= ==========
M2    11.6%      0.163   31.1
M3    23.6%      0.135   32.9
M4    21.9%      0.194   17.2
M5    18.5%      0.173   17.8
M6    17.4%      0.180   10.0
M7    7.1%       0.157   10.6
===== ========== ======= ==========

A via adds 16.8 ohm, close to the platform's 17.2 ohm on V1 to V3. With these
values the global routes still read the nets of the worst 1,000 setup paths
(2,842 nets) 10% high in capacitance and 7% low in resistance, mostly long
decoder nets on M6 and M7 that the global router leads round crowded
regions (a 137 um net estimated at 31.6 fF, extracted at 22.8 fF). Those
nets set the slack, so the layer values are scaled by their ratios (C by
0.903, R by 1.075). The result, on the same layout at SS:

============================== ============ ============= ============== ==========
estimate                       worst setup  mean to the   rms to the     worst
                               slack        extraction    extraction     endpoint
============================== ============ ============= ============== ==========
extraction                     +72.5 ps
placement (platform values)    +41.8 ps     +2.5 ps       23.1 ps        -57.5 ps
global routes, rules' forecast -0.2 ps      -30.5 ps      37.4 ps        -90.3 ps
global routes, measured values +42.9 ps     -1.6 ps       18.8 ps        -49.6 ps
============================== ============ ============= ============== ==========

The differences are taken endpoint by endpoint over the worst 1,000. The
placement estimate is centred on those endpoints already, so it keeps the
platform's values. The forecast from the rules read the worst endpoint
73 ps under the extraction, so repair at global routing had mended paths
that the routed layout met. The measured values leave the worst endpoint
30 ps under it, because the long nets above vary more than one scale can
follow, while the mean is within 2 ps.

The scale was fitted on the nets of run r12's worst paths and serves every
later layout of A0. On those layouts global routing's repair ended 2 to
25 ps from the setup that the first extraction after detailed routing read
(the trials of run r15, and 10.1 ps in run r16). B0 measures values of its
own, as the section on its layout describes.

=================== ===== ==========================================
port group          share outside delay
=================== ===== ==========================================
LLR input           35%   367.5 ps of the core period
symbol timing       45%   472.5 ps of the core period
beam command        40%   420.0 ps of the core period
AXI4-Lite, ``irq``  55%   1,155.1 ps of the register period
asynchronous resets       ``set_max_delay`` of one core period
=================== ===== ==========================================

Every output is driven from a flop through at most its reset gate, whose
path from the reset pin is bounded as the section on resets gives. Inputs go
to flops directly or through a few gates (the AXI valid and ready inputs, and
the LLR handshake), so each port path is short inside the block.

The paths that set the clock are fixed in the RTL, so that the placed design
comes within about 5% of the period before the flow is tuned:

- The crossbar. A path memory's read data (about 240 ps after the edge with
  the derate) is registered at the crossbar, selected by the reading path's
  pointer, and registered again before the processing elements.
- The survivor loop. The first cycle of an information bit forms the 16 child
  metrics and the 120 pairwise comparisons, the second counts ranks and
  selects. Each decision feeds the next bit, so the loop cannot be
  pipelined further.
- The beam command. The strobe is registered, the schedule entry is read and
  registered, and the outputs are registered, 4 cycles in all against the
  limit of 5.

Flops and clock buffers are RVT or LVT. SLVT is held well under the 25% cap
in the base, so that the 983.04 MHz timing ECO has cells to swap, and the
threshold recovery after routing moves cells up where slack allows.

Clock tree
----------

Each clock has its own tree. A macro's inputs need 50 ps of hold at every
corner, against a flop clock-to-output of 30 to 45 ps at FF. With the macros
clocked as late as the flops, each input is short by about 28 ps and needs a
hold buffer. The macros are therefore clocked about 40 ps ahead of the flops
that drive them. This costs 40 ps of setup on the short paths into the
macros and gives 40 ps to the read data, which comes out of the macro late.
``scan_en`` has a buffer tree of its own.

The tree builder can leave a clock gate far out on another cluster's net.
In run r15's trials the beam scheduler's entry gate stood 77 um from its
buffer and routed to 63 ps at TT, over the limit of 60 ps, though its
estimate was 52 ps at SS. A clock gate more than 60 um (twice the leaf
diameter) from its tree buffer therefore gets a ``BUFx4`` LVT repeater
halfway between, and two gates take one each. Placed beside the gate, the
repeater had left the long wire on the tree net, and another gate on that
leaf reached 60.0 ps. For the same reason a tree net takes at most
three of the macros' clock branches, where one leaf had taken six.

The register tree is far smaller than the core tree (745 sinks and 7
levels against 12,138 sinks and 11 levels), so on its own it reaches its
registers about 150 ps earlier at SS. The two clocks come from one generator
at a fixed phase, so the top treats them as one clock, and inside the block
they are balanced too. Once both trees are built, the flow puts a chain of
``BUFx4`` LVT cells, the smallest of the trees' own buffers, between
``s_axi_aclk`` and the root of the register tree. It adds one stage at a time
until the mean arrival at the register flops reaches the core clock's, with
wires estimated from the placement at SS. A stage adds about 25 ps, and the
last one stays only if it overshoots by less than it closed. On the base it
took six stages. The tree builder has no setting that aims one tree at
another's latency, so the delay is added after it, where it can be measured.

The chain tracks the trees across corners because it is built from the same
cells, driving the same kind of load, as the trees' own levels. The core
tree's mean insertion falls by a factor of 1.66 from SS to FF and the
register tree's, chain included, by 1.68, so the two stay within 5 ps at
every corner. Both modes use the same trees, so scan shift is balanced the
same way.

With the clocks balanced, a path between them sees only the skew of the two
trees' leaves, and hold between the clocks took 199 buffers instead of 542.
The port budgets count from the mean register arrival of each clock, so the
AXI4-Lite budgets moved with the register tree by themselves. The chain's six
cells switch at the register clock's rate and cost no measurable power.

The figures below are measured on the routed base of run r12 by
``scripts/clock_tree.tcl`` (``make back-clock-tree``), from the clock pin to
each register's clock pin, with extracted wires. Function and scan shift
give the same figures, since both modes use the same trees. Skew is the
spread over all registers of the clock, and the gated figure is the worst
spread inside one clock gate's branch (102 branches on ``core_clk``).

============ ======= ======================== ======= ============== ==================
clock        corner  insertion min/mean/max   skew    gated branch   macro lead
============ ======= ======================== ======= ============== ==================
``core_clk`` SS      357.5 / 371.6 / 397.6 ps 40.2 ps 25.2 ps        5.1 to 60.7 ps
``core_clk`` TT      265.6 / 277.3 / 300.1 ps 34.6 ps 20.7 ps        2.0 to 46.0 ps
``core_clk`` FF      213.6 / 223.9 / 245.7 ps 32.1 ps 18.0 ps        0.0 to 38.4 ps
``reg_clk``  SS      367.7 / 369.4 / 371.7 ps 4.0 ps  2.0 ps         no macros
``reg_clk``  TT      270.4 / 273.9 / 276.1 ps 5.7 ps  2.2 ps         no macros
``reg_clk``  FF      213.3 / 219.7 / 221.8 ps 8.5 ps  2.6 ps         no macros
============ ======= ======================== ======= ============== ==================

The mean insertions differ by 2.2 ps at SS, 3.4 ps at TT and 4.2 ps at FF,
against the aim of 15 ps. Before the chain (run r08) they differed by
149.0 ps at SS, 110.6 ps at TT and 88.7 ps at FF.

The macro lead is the mean flop arrival minus a macro's clock arrival. The
path memories get the least of it, because the tree builder's delay model
misses their short clock branch, so their input paths took most of the 526
hold buffers that sit in front of macros.

Scan chains
-----------

The chains are first stitched by location after global placement, and
once the clock tree is built ``flow/scan_restitch.tcl`` orders each chain
again against the tree. A chain keeps its flops and its ports but takes its
flops leaf by leaf, the leaves depth first along the tree and the later
branch first at each fork, and within a leaf each next flop is the nearest.
The chain still never ends on a synchronizer flop, and no chain changes
clock, so no lockup latch is needed.

The reason is hold at FF. Two flops on different leaves see the early and
late derates on all of the tree below their fork, about 8 ps at FF, though
their mean arrivals differ by less than 1 ps. A shift step from ``QN`` to
``SI`` has about 23 ps of hold slack before skew, so a step between leaves
came out near the routed repair's 15 ps margin. In run r12, 963 of the
1,039 shift steps that took hold buffers crossed leaves, and the shift
paths took 1,118 of the 2,426 hold buffers. Steps between leaves fell from
4,393 to 1,285 with the new order.

Threshold recovery
------------------

Repair before routing aims at estimates, and the sizing it does is not
taken back once the routed layout shows more slack. After routing,
``flow/recover.tcl`` therefore moves cells one threshold up (SLVT to LVT,
LVT to RVT) where their setup slack allows. A swap keeps the wires, because
every flavour of a cell shares its size and pin shapes, which the stage
checks in the LEF for each pair it uses. All 212 SLVT cells of the kit
match their LVT and RVT twins in size and pin shapes. Clock tree cells,
clock gates, the register clock's delay chain, the spares and their ties
stay as they are.

A cell moves up when its worst setup slack, over its data pins and all
corners, stands above the guard by the pass's headroom (60 ps down to
2 ps in seven passes). After each pass, any moved cell whose slack fell
under the guard goes back and stays. So does a cell that loads a path
that fell under the guard, and the driver of any net that broke a slew or
capacitance limit, and the stage stops if a limit fails where no moved cell
drives. A pass after which the worst hold slack at FF falls under 15 ps, or
under the start where that was lower, is taken back whole. So is a pass
that leaves setup at SS more than 0.5 ps under the guard, or under its start
where that was lower, once every cell traced back has gone back. The timer
carries a swap's slew and load a little further than the cells that the
stage traces, which is what the 0.5 ps allows for. Hold at SS and in the
shift mode is left to the sign-off, which checks both. The stage ends in an
error if setup at SS still ends under that mark.

The guard is 30 ps at SS, from two parts:

- The flow's timing differs from the sign-off's. On the base of run r12 its
  worst setup slack was 3.9 ps under the sign-off's at SS, and on that of
  run r16 the two agree. The guard allows 5 ps either way. The gap is known
  on the worst path only, and on the recovered base only at SS, because run
  r16 did not compare TT and FF again. The port budgets also take their
  reference arrival before the routed parasitics are read.
- A later fix in metal alone on a decoder path takes a spare from the
  nearest group, up to 23 um away, so one net of the path gains up to
  46 um of wire, about 8 fF. The group's ``BUFx2`` RVT slows by 25 ps at SS
  for 8.6 fF more load (2.88 to 11.52 fF at 20 ps input slew), and that is
  taken as what the fix needs. The guard therefore covers a net rewired
  through a spare at its group's reach. A fix that puts a spare gate in
  series on a decoder path costs the gate's whole delay, estimated at about
  60 ps and not measured in any run, which the decoder's worst paths do not
  have (the base's worst setup slack is +21.1 ps at SS in run r17).

The guard is a margin for the 952.32 MHz base. It is not headroom for
983.04 MHz, which the timing ECO finds by moving cells down again. The
recovery leaves many paths just above the 30 ps guard, and at 983.04 MHz
the period is 32.8 ps shorter, so those paths fall under the 15 ps that the
ECO aims at and its round comes close to its limit of 2% of instances. With
a guard of 20 ps the recovered base of trial t3 in run r15 left the ECO
2,013 cells to touch (2.65%), over the limit. With 30 ps the release base
left it 1,310 (1.73%, runs r16 and r17).

RTL freeze
----------

The RTL is frozen at commit c8cb5fd, after the placed and routed runs r03 to
r05 judged it. The outline was then derived from the placed cell area, as
the floorplan section gives. A later RTL change needs a reason from a
report, a review or a failing test.

Size
----

``PE_PER_PATH`` sets the processing elements of each path and is the
design's size lever, from 4 to 8. It was first synthesized at 8, which gave
78,200 cells, 60,700 of them in the decoder. Stage 6 then moved from flops
into the path memories, which removed 4,088 flops and about 9,700 cells for
80 more cycles a candidate at 8 elements. With the lever at 4, the design
synthesizes to 64,600 cells (12,200 registers) and places to 73,100
instances without taps. The lever is set to 4 because it comes nearest the
planned 50,000 cells, and a 512-point candidate then takes 1,867 cycles,
under the limit of 2,000.

=================== ======== ======== =========
unit                estimate placed   at 8 PEs
=================== ======== ======== =========
list decoder        28,000   47,600   55,600
rate recovery       5,000    6,000
extraction          4,500    6,000
register bank,      4,000    4,000
bridge
beam schedule       1,500    600
=================== ======== ======== =========

The decoder is larger than the plan's estimate because its flop stages 5 to
1, the partial-sum copies at each survivor selection and the crossbar read
ports hold about 7,900 registers and their multiplexers. This is the
function the plan chose, so the corrected estimate for the design as placed
is 73,000 instances before the clock tree and hold buffers. Counts are from
run r02.

Floorplan
---------

The outline is an L: a box 1.6 times as wide as it is tall with the north-east
quarter missing for the beam controller. The box is 269.57 x 168.48 um, so
each arm is 84.24 um high and the L holds 34,062.6 um2. Heights move in
4.32 um steps, so that rows, M4 tracks and the notch's edges line up. The 18
macros with their 2 um halos take 12,999.7 um2, less than their sum because
abutted macros share halos.

Every macro has its signal pins on its west side on M4, the long side of
all but the schedule memory (14.63 by 6 um), and its orientation (N or FN)
turns that side east or west. Macros therefore stand in facing
pairs around a pin channel, or back to back. A channel is 16 to 20 um wide,
so that the rows between the 2 um halos are at least 12 um long and take a
tap cap at each end. All positions below are south-west corners in um, with
x east and y north.

================== ================================ =========================================
macros             place                            reason
================== ================================ =========================================
slot buffers       north band of the west arm, two  next to the LLR pins and rate recovery
                   facing pairs, 20 um channels
traceback          one column of two at x 106.9,    pins face east into a 19.5 um channel
                   backed onto the last slot buffer along the notch, next to extraction;
                   0.96 um apart end to end         abutted, one memory's VSS row stood
                                                    48 nm from the other's VDD row on M4
mask, queue        band at y 14.0 in the south arm, queue's east end toward the decoder
                   mask at the west end
path memories 0-3  hanging from the notch's south   one macro high, so the south arm keeps
                   edge at x 151.8, back-to-back    about 50 um open on M2 to M4 at every
                   pairs around an 18 um channel    north-south cut
path memories 4-7  south-east corner at x 204.1,    crossbar and processing elements in the
                   two facing pairs, 16 um channels open diagonal between the two groups
schedule           east edge under the notch        above the second path group
================== ================================ =========================================

The first arrangement stacked the path memories two high in the south-east
arm. They blocked M1 to M4 over 67 um of the arm's 84 um, and global routing
overflowed where about 2,000 nets had to cross into that arm (runs r04 and
r05). The placed cells of run r05 (9,704.9 um2 with taps) fill 46.2% of the
area left by the macros and halos.

The LLR pins stand on the west edge between the mask memory and the slot
buffers. The symbol pins run up the notch's west edge from the inner corner,
and the beam pins run east along the notch's south edge from the inner
corner. Clocks, resets, test pins and the AXI4-Lite port stand on the south
edge, test and clocks to the west. Signals use M2 to M7.

Spare cells
-----------

A late functional fix must be possible in metal alone, so the layout carries
groups of spare cells. A group holds what such a fix in this design needs:

- two ``INVx1`` and a ``BUFx2``, to invert or repower a signal,
- two ``NAND2xp5`` and two ``NOR2xp33``, for enables and qualifiers,
- ``AO21x1``, ``OA21x2``, ``AOI22xp5`` and ``OAI22xp5``, the and-or forms
  that synthesis uses most here,
- ``AO22x1``, which with one of the inverters makes a 2:1 multiplexer, since
  the kit has no multiplexer cell,
- ``XOR2xp5``, for a parity or compare bit,
- two ``SDFHx1``, the design's own register cell, and one ``DFFASRHQNx1`` as
  in the reset synchronizers,
- a ``TIELOx1`` and a ``TIEHIx1`` of its own.

That is 16 spares and two ties, 18 instances and 2.2 um2, all RVT.

Groups stand on a 30 um grid. A row point inside a grid square is at most
30/sqrt(2) = 21.2 um from one of its corners, which leaves about 4 um of the
25 um reach for moving a grid point onto the nearest row and for
legalization, which spreads a group over a few um. Grid points more than
15 um from every row lie deep inside a macro and are dropped. Groups are
then added at the farthest row point until every row point is within 22 um
of a group before legalization. On this floorplan 41 grid points lie on rows
and one group is added, on the west edge at y 121.6 um, so the
block has 42 groups, 756 cells and 93.1 um2. That is 0.98% of the
instances and 0.92% of the standard-cell area (taps and fill left out). After
routing, the farthest row point is 23.0 um from a group (run r12).

============== ====== ================ ===========
unit           groups spare cells      farthest
                      (share of unit)  cell
============== ====== ================ ===========
list decoder   29     522 (1.12%)      20.9 um
rate recovery  6      108 (1.77%)      22.0 um
extraction     4      72 (1.20%)       21.8 um
register bank  1      18 (0.59%)       19.2 um
beam schedule  0      0                17.8 um
bridge         0      0                18.5 um
none           2      36               no cells
============== ====== ================ ===========

A group serves the unit with the most cells within 25 um of it, and the
farthest cell is the distance from a unit's farthest cell to any group. The
beam schedule and the bridge have no group of their own but lie within reach
of their neighbours' groups. The two groups that serve no unit stand in the
empty strip west of the notch, which the reach rule covers.

Each spare's inputs go to its group's ties. The asynchronous flop's set and
reset go to the high tie and every other input, the flops' clock and scan
pins included, to the low tie. A fix cuts a pin from its tie net and wires
it. Outputs are left open. The spare flops hang on no clock leaf, because a
leaf would carry them as load and skew and clock them for nothing, and a fix
that uses one wires its clock pin to the nearest leaf net of its unit. They
are on no scan chain either, since a flop with a tied clock cannot shift. A
spare flop taken into use therefore stays unscanned unless the fix also
wires its ``SI`` and ``SE``.

The spares are made after global placement and named
``spare_NN_<cell>_<count>``, which later scripts match. They are marked
``dont_touch``, so no repair resizes, moves or removes them, and the timing
ECO leaves them as the base placed them. ``scripts/spare_map.py`` checks each
group's members, ties and open outputs and the reach on the routed DEF, and
draws the map.

The plan has limits that a fix must work around. Reach is measured to each
group's centre (run r12), and a group spreads in legalization, so some kinds
lie farther from a row point than the centre does. Measured to the nearest
cell of each kind, as B0's check measures it, the nearest asynchronous flop
to one row point is 27.1 um away (run r21). Every spare is RVT at small
drive, and there is no spare clock gate. Each group's low tie drives 41
inputs, all of the group's inputs but the asynchronous flop's set and reset.

Revision A1 is such a fix. On the base of run r31 it uses 8 spares of group
17, beside the register bank, 1 of group 9, beside the read data register,
and 3 of group 18, beside the beam scheduler: one ``SDFHx1`` for
``sched_hold``, clocked from a leaf of the register bank's configuration
clock and stitched into the register chain, and ``NAND2xp5``, ``NOR2xp33``,
``INVx1``, ``BUFx2``, ``OAI22xp5``, ``OA21x2`` and ``AO21x1`` for its next
state, its read-back and the gated clear. ``flow/a1.tcl`` finds every net
that it joins by the logic function that the net carries, from registers,
ports and spares named in the RTL and the flow (``CTRL.enable``'s register,
the address, strobe and data registers, the strobe's register and the valid
flags), and stops where a query finds nothing or more than it expects. So
the same script serves a later layout of the base. The change as first made,
on release 1.2's base, is ``flow/a1_release12.tcl``, which names that base's
nets and runs on the layout of commit 19b85cc.

A1 met the limits above as follows (run r31). It needed no asynchronous
flop and no clock gate: the new flop hangs on the leaf of the register
bank's configuration clock nearest to group 17. The read-back's NOR drives
61 um to the read data register, which at the small drive gave 341 ps of
slew at SS against the 320 ps limit, so a spare ``BUFx2`` of group 17 drives
it. No other new net came near a limit. The cost was 340 um of wire on the
29 touched nets (247 um before, 587 um after), and setup slack at SS on the
paths that the change lengthens:

=================================== ============ ============
path                                base         A1
=================================== ============ ============
strobe's clear of flags 0 to 15     545.6 ps     465.4 ps
strobe's clear of flags 16 to 31    516.7 ps     347.6 ps
strobe's clear of flags 32 to 47    609.6 ps     448.8 ps
strobe's clear of flags 48 to 63    529.9 ps     362.6 ps
read data bit 1                     396.3 ps     331.8 ps
=================================== ============ ============

Hold on those paths rose. A fix in series on a decoder path would still
cost the 60 ps that the section on threshold recovery gives. B0's spares
answer these limits, as the section on its layout describes.

Revision B0's layout
--------------------

B0 runs the base's stages on A1's synthesis with the settings of
``flow/b0/settings.tcl`` read over ``flow/settings.tcl``. The outline, the
macros, the pins and the power grid come from the same scripts as A0's, so
B0's abstract equals A0's in outline, pins and pin order, and
``scripts/check_lef_pins.py`` checks that against A0's released abstract
(``flow/b0/a0_abstract.lef``). The macro placement is A0's instance for
instance. Six things differ.

Clock gate repeaters. A0 added the repeaters of far clock gates after the
tree was balanced, which made their two gated branches about 30 ps later
than the rest and raised the core clock's skew at SS from 40.2 to 61.6 ps
(run r16). In B0 the tree stage builds the tree, looks for gates more than
60 um from their tree buffer, puts a ``BUFx4`` repeater halfway for each,
and builds the tree again with the repeaters in place, so that the tree
builder balances the gated branches through them. It may build up to four
times. A gate still far out after the last build gets its repeater
afterwards, and the log counts it. On B0's layout the first build left two
gates far out and the second none, and the core clock's skew at SS is
36.1 ps, 3.9 ps inside the 40 ps target (run r21). The register clock's
delay chain and the macro taps are made as in A0, after the last build.

Hold margins. Each repair step's margin covers how optimistic its wire
estimate is about hold, measured against the extraction of the finished
layout over the endpoints within 50 ps of the worst
(``make back-hold-steps``). The 99th percentile of the optimistic side sets
the margin.

============================= ================ ================ ==========
repair step                   optimism at FF   optimism at SS   margin
============================= ================ ================ ==========
after the tree (placement)    13.0 ps          8.7 ps           15 ps
global routing                6.7 ps           6.0 ps           10 ps
routed rounds (extraction)    0.6 ps           0.7 ps           8 ps
take-back (extraction)        0.8 ps           3.0 ps           5 ps
============================= ================ ================ ==========

The routed margin also covers the nets that the last round routes again,
which are timed on estimates until the next extraction (global routing's
6.7 ps). The take-back's figures are the sign-off timer's reading below the
flow's on the same parasitics, measured on release 1.3's base, since the
flow's extraction and the sign-off's are the same.

Hold take-back. After threshold recovery, ``flow/hold_takeback.tcl`` looks at
every hold buffer in function and scan shift at FF and SS. Taking the
buffers of least delay first, a buffer goes if every endpoint behind it
still meets the take-back margin, with a guard of 2 ps, after its delay and
the delay of the buffers already taken towards that endpoint, so that part
of a chain can go. The batch is tried on estimated wires and taken back where
setup at SS would fall below the stage's start or a limit would break. The
rest are removed together, their merged nets are routed again and
extracted, and every mode and corner is checked at the margin. An endpoint
that misses is repaired back, and the stage ends with no setup, hold, slew,
capacitance or router violation, or stops. ``scripts/hold_needed.tcl``
(``make back-hold-needed``) then says of each remaining buffer whether its
path misses the margin without it at FF or SS in either mode, or why it is
kept.

Wire values at global routing. The per-layer values that global routing's
estimates use are measured on B0's own first routed layout
(``flow/b0/wire_rc.tcl``, written by ``make back-wire-rc``), as A0's were on
its own. With them global routing read 29.0 ps of setup after its repair
against 36.7 ps at the first extraction (run r21). A global route of the
finished layout from scratch (``make back-estimate-gap``) still reads the
worst setup 40.9 ps under the extraction (run r20), far more than the
stage's own incremental routes, on which the flow repairs, so that figure
says little about them. At global routing the clock also arrives about
20 ps later at SS than the extraction shows (run r21).

Spares. A group holds 14 spares and five ties, 19 cells:

================ ========= ============================================
cell             per group reason
================ ========= ============================================
``TIELOx1``      4         eight inputs a tie, so a tie net spans a few neighbouring cells
``TIEHIx1``      1         set and reset of the asynchronous flop
``DFFASRHQNx1``  1         an asynchronous-reset flop within reach of every row
``SDFHx1``       1         the design's register cell, as A1 used
``ICGx1``        1         a clock gate, every input low so that it passes no clock
``NAND2xp5``     1         enables and qualifiers, as A1 used
``NOR2xp33``     1         as A1 used
``AO21x1``       1         as A1 used
``OA21x2``       1         as A1 used
``OAI22xp5``     1         as A1 used; with an inverter it makes a 2:1 multiplexer
``INVx1``        1         as A1 used
``XOR2xp5``      1         a parity or compare bit
``NAND2x1`` LVT  1         larger drive, about a fifth faster than RVT at SS
``NOR2x1`` LVT   1         larger drive
``INVx4`` LVT    1         larger drive, and a second inverter
``BUFx4f`` LVT   1         a long net, slew or hold, in place of A0's ``BUFx2``
================ ========= ============================================

A fix like A1 takes 8 cells from one group and the rest from a neighbour.
Each group is laid whole on free sites near its grid point and fixed before
legalization, so that the logic moves around it. The routing stage's
second clean-up pass, which pads and legalizes the cells at a router
violation, therefore cannot move a spare. Groups are added where a row
point lies farther than 24 um from the nearest cell of some kind. Reach
is measured to the nearest cell of each kind, not to a group's centre:
``scripts/spare_map.py`` samples every row and fails when a kind lies
farther than 25 um. On B0's layout 42 groups give 798 cells (1.06% of the
instances), the farthest kind is ``BUFx4f`` at 24.0 um, and no tie drives
more than 8 inputs (run r21). The spare clock gate has every input tied, so
a fix that uses it adds a gated branch after the tree was balanced. The
four LVT spares add about 1.3 uW of leakage at SS.

Crossbar hub. The cells west of the south-east path memories and south of
the other four carry the crossbar's wires between the eight memories and
the processing elements. There B0's placement of the carried-configuration
RTL filled 56% of the free area, and its detailed routing stopped with 128
violations on M6 (run r30). While the cells are spread, B0 holds a band 24
um wide west of the south-east memories, up to the top of the others, to
50% density (``hub_max_density``). The band is found from the memories, and
the cap is taken off before legalization, which would count the taps under
it as faults. The band's cells fell to 27% of its free area, global
routing's overflow from 4,811 to 1,891 tracks, and B0 routed clean.

Power grid
----------

The M1 and M2 rails join straps on M5 to M7 and an M8 and M9 mesh whose M9
straps are the block's supply pins. The static drop is judged at 0.7 V from
ideal supplies on those pins, and each rail may lose 2%, which is 14 mV.

Most of the current is drawn by the memories. The sign-off's workload gives
107 mW in all (run r06), of which 95 mW is in the memories once the limits'
fixed power is added to their Liberty power. A path memory draws 6.5 mW, or
9.2 mA, on 281 um2, against 0.7 uA/um2 for the standard cells. The regions
that matter are these, from ``scripts/grid_estimate.py`` on the power and
layout of run r06:

================== ======== ======== ======== ==========
region             area     memories cells    density
================== ======== ======== ======== ==========
south-east arm     5,515    41.4 mA  2.1 mA   7.9 uA/um2
upper path group   2,034    37.0 mA  0.7 mA   18.5 uA/um2
west arm           22,708   57.5 mA  10.6 mA  3.0 uA/um2
================== ======== ======== ======== ==========

The memories' power is their Liberty power at the typical corner plus the
fixed figure that the requirements give for each kind (1.2 mW for a path
memory, 0.4 mW for the schedule memory), because the sign-off's limits add
that figure rather than replace the Liberty power. The drop is therefore
worked from currents several times those of the requirements' figures
alone. The regions are boxes: the south-east arm is the strip east of x
204.1 that holds path memories 4 to 7 and the schedule memory, and the
upper path group is the box of path memories 0 to 3 with their channel.

The sheet resistances are taken from the kit's per-micron figures at minimum
width: 0.49 ohm/sq on M4, 0.46 on M5, 0.38 on M6 and 0.40 on M7 (M8 and M9
taken as M7). A cut is 11.8 ohm on V4 and V5, 8.2 on V6 and V7, and 6.3 on
V8. A memory is reached through its M4 supply rows (45 a net on a path
memory, 0.096 um wide), the M5 straps that cross them, the M6 straps that
cross those, and M7 to M9 above. The estimate counts the straps of one net
that cross the memory (1 at 5.4 um and 7 at 1.08 um over a path memory),
takes each layer with simple feed-point formulas and adds the layers. It
ranks the causes but is not a bound: it gives 5.2 mV for the schedule
memory, where the sign-off measured 10.0 mV.

=========================== ==== ==== ==== ==== ==== ==== ==== ==== ======
drop to one memory (mV)     M8   M7   V6   M6   V5   M5   V4   M4   sum
=========================== ==== ==== ==== ==== ==== ==== ==== ==== ======
path memory, grid of r06    2.5  3.7  0.2  5.5  9.1  3.9  1.2  4.4  30.4
path memory, grid now       0.3  0.9  0.2  5.5  1.3  0.6  0.2  0.0  9.0
schedule, grid of r06       2.5  3.7  0.6  15.7 13.0 5.2  1.4  0.6  42.7
schedule, grid now          0.3  0.9  0.1  3.1  0.4  0.0  0.2  0.0  5.2
=========================== ==== ==== ==== ==== ==== ==== ==== ==== ======

The path memory shows where the drop of r06 came from. Only one or two M5
straps a net at 5.4 um cross its 8.36 um width, so its 9.2 mA passes
through a few M5 to M6 vias and along M4 rows up to 8 um long. The mesh at
21.6 um adds 6 mV, because M7 and M8 then carry the arm's current 10.8 um
sideways. The schedule memory, 14.63 by 6 um in the corner under the notch,
has only one M6 strap a net across it, so all of its 4.4 mA passes along
that strap to the nearest M7 strap.

VSS dropped half again as much as VDD at the schedule memory in r06 (29.2
against 19.0 mV) because of one missing strap. The M8 straps were laid from
the die's south edge at 21.6 um, so VDD had a strap at y 79.6, over the
memory, while VSS had its nearest at y 68.8. Its next one, at y 90.4, lies
in the notch and was cut away, so the memory's VSS current came 12 um up an
M7 strap (8.8 ohm). More straps everywhere would not have mended that.

The grid is therefore:

===== ======== ========= ====================================================
layer width    pitch     where
===== ======== ========= ====================================================
M5    0.12 um  5.4 um    everywhere, and 1.08 um over the path memories and
                         the schedule memory
M6    0.288 um 5.4 um    everywhere, and 1.08 um over the schedule memory
M7    0.544 um 10.8 um   everywhere
M8    1.6 um   10.8 um   VSS centred at y 1.4 + 10.8 k and VDD 5.4 um above,
                         so that VDD's last strap in the south arm lies at
                         y 82.4 under the notch and VSS's first at y 1.4
M9    1.6 um   10.8 um   the supply pins, VSS at x 2.6 + 10.8 k and VDD
                         5.4 um east, VDD's last at x 267.2 by the east edge
===== ======== ========= ====================================================

The pitches are those of the net. The two nets alternate, so a strap of the
other net lies halfway between, and no offset can put both nets near the
same edge. Near the notch edge VDD is 1.8 um away and VSS 7.2 um, which the
schedule memory's own M6 straps bridge. The estimate above puts both
memories near 10 mV or under. The sign-off's drop check, run on trial layouts, gave 18.6 mV with
the denser mesh alone (VSS at the schedule memory), 13.9 mV with the
schedule memory's straps added (VSS at path memory 7), and 10.0 mV on VSS
and 7.7 mV on VDD with the path memories' straps as well (run r07 gives
each trial). M6 keeps its pitch over the path memories because the
estimate leaves 5.5 mV there, within the budget, and the signals that cross
the path groups east to west run on M6.

Revision C0
-----------

C0 is a derivative for a single-panel repeater, whose top puts the beam
controller east of the block. The block is therefore a plain rectangle. C0
has A1's RTL and function, the same ports, register map and 18 memories,
and A1's testbench with B0's vectors. It runs at 983.04 MHz (register clock
491.52 MHz) from its first synthesis and is closed at that clock by the
flow, with no ECO round. Its layout runs the base's stages with
``flow/c0/settings.tcl`` read over ``flow/settings.tcl`` (that file reads
B0's settings first) and its own floorplan script, ``flow/c0/floorplan.tcl``.

Outline
~~~~~~~

The rectangle is 235.008 x 146.880 um (34 steps of 4.32 um in height, 1.6
times as wide), 34,518 um2. The macros with their halos take 13,149 um2 of
it, and 21,369 um2 is left for cells. B0's placed cells came to 9,773 um2
with taps and spares, and synthesis at 983.04 MHz gives 0.6% more standard
cell area than at 952.32 MHz (7,767 against 7,720 um2), so the placed cells
are expected to fill 46% of that area. One step lower (142.56 um) would
leave about 19,500 um2 and 50%. The 46% is the sizing target, held within 3
points by the floorplan check. The die area is 76% of the locked goal of
45,417 um2, which is the L's bounding box.

Floorplan
~~~~~~~~~

Data enters at the west edge and the beam command leaves at the east edge,
so the macros are laid along that flow. The slot buffers, rate recovery and
the candidate queue hold the west half, and the decoder with its path
memories holds the east half. Positions are south-west corners in um, x
east and y north.

================== ================================ =========================================
macros             place                            reason
================== ================================ =========================================
slot buffers       north edge at the west end, two  next to the LLR pins and rate recovery,
                   facing pairs, 20 um channels     as in B0, channels open to the south
                   (x 0 to 106.88, y 104.88)
mask, queue        band at y 14.016, mask at x 0,   as in B0; the queue pair's channel opens
                   queue pair at x 51.25 and 104.5  north to rate recovery, its east end
                                                    faces the decoder
traceback          facing pair on the north edge,   the decoder writes one word per
                   the first backed onto the last   information bit from the east, and
                   slot buffer (x 106.88 and        extraction reads from the channel's
                   131.24), 16 um channel           open south end
path memories 0-3  north-east corner at x 169.568,  each group holds the processing elements
                   two facing pairs, 16 um channels of its four paths in its channels
path memories 4-7  south-east corner, the same      the crossbar and survivor logic fill the
                                                    79.68 um band between the groups
schedule           x 204.378, y 70.464, pins east   the applicator sits in the channel next
                   into a 16 um channel at the east to the beam and symbol pins
                   edge
================== ================================ =========================================

Traceback and extraction sit between the slot buffers and the decoder,
west of the decoder rather than beyond it, because the north edge east of
the slot buffers is the one place where the traceback pair can back onto
another macro and keep the north band packed. A DCI result therefore
travels 65 to 100 um east to the schedule memory, on paths that have
hundreds of ps to spare.

In B0 the upper path group hung from the notch's edge and the lower group
stood in the south-east corner, about 59 um east and 50 um south of it.
Here both groups stand at the east edge, one above the other, 79.68 um apart
(75.68 um between halos), with only the 6 um high schedule memory in that
band. The band is open on M1 to M4 from the traceback pair to the east
edge, where B0's crossbar shared the south arm's 84 um of height with both
groups. The group centres are 113 um apart (110 um in B0), but a crossbar
read can run from the pin side of a north memory to the far channel of the
south group, up to 196 um. At about 0.75 ps per um for a buffered M5 wire at
SS that is up to 150 ps, which the crossbar's two register stages must
absorb. A north-south cut through the decoder half meets two path memories
(67.2 um of 146.88 um).

The reset synchronizers drive every flop's synchronous reset and the
handshake outputs' reset gates, so the core synchronizer reaches both
``llr_ready`` on the west edge and ``beam_valid`` on the east edge, at
least 235 um apart, where B0's pins were about 135 um apart. The beam leg
also has 20 ps less room than in B0 (578.9 against 598.5 ps after the
budget and uncertainty). The synthesis estimate names this path as its
worst. The placement repairs it like any other path, and the placed timing
shows whether it holds.

Pins
~~~~

The 75 LLR pins stand on the west edge between the mask memory and the slot
buffers, on M4 at a pitch of 0.48 um (y 65.1 to 100.62), ten tracks apart
because the band between the halos is 40.06 um high. The beam command and
symbol timing pins stand on the east edge on M4 at 0.576 um, south to north
in that order, centred on the schedule memory (y 61.64 to 85.26). The
clocks, resets, test pins and the AXI4-Lite port stand on the south edge on
M5 at 0.576 um from x 4.0, as in B0, except 20 of them, which the floorplan
moves up to 0.432 um east to clear the M5 supply straps (integration notes,
Notch pin order). The floorplan stage writes the pin order to
``1_floorplan.pins.tsv``, and ``scripts/check_pins.py`` checks edge, layer
and order on the routed DEF and writes the table of the hand-off.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is B0's, laid from the same script over the rectangle, with one
change. B0's M9 offset would put VDD's last strap at x 224.0, 2.6 um short
of the path memories at the east edge (x 226.6 to 235.0). The M9 straps
therefore start 0.7 um further west, at x 1.9 for VSS and 7.3 for VDD, so
that both rails have a strap over that column (VSS at 228.7, VDD at 234.1).
Each path group draws about 37 mA on 2,200 um2 (16.7 uA/um2), close to
B0's upper group (18.5 uA/um2), and the schedule memory has straps on every
side. The estimate of the drop to one memory is therefore B0's, 9.0 mV at a
path memory and 5.2 mV at the schedule memory, at 0.7 V. The estimate runs
low: B0's sign-off measured 1.24% (7.8 mV) on VDD and 1.78% (11.2 mV) on VSS
at 0.63 V, against 2% a rail, with the memories' Liberty power plus the
requirements' fixed figures. C0's drop is measured by the same check.

Clocks and budgets at 983.04 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core period is 1,017.253 ps and the register period 2,034.506 ps.
Closure is judged as for the other revisions, at SS with 5% OCV and 10% on
the macros, whose views are typical only. The setup uncertainty stays at
the base's 31.5 and 63 ps, 1 and 2 ps more than 3% of the faster periods,
because one constraints file serves every revision. Hold is judged with
8 ps at SS and FF, with 25 ps more between the clocks. The port budgets keep
their shares:

=================== ===== ==========================================
port group          share outside delay at 983.04 MHz
=================== ===== ==========================================
LLR input           35%   356.0 ps of the core period
symbol timing       45%   457.8 ps of the core period
beam command        40%   406.9 ps of the core period
AXI4-Lite, ``irq``  55%   1,119.0 ps of the register period
=================== ===== ==========================================

The beam command still leaves 4 core cycles after its strobe, now 4.07 ns.
The trees are built as in B0, with repeaters for far clock gates ahead of
each of up to four builds, the register clock's delay chain matching its
mean insertion at SS to the core clock's (``make back-clock-tree`` measures
both at SS and FF against the 15 ps limit), and the macros on taps of their
own. Synthesis maps for the faster clock with the same cell libraries, and
the flow repairs setup at SS within the same SLVT cap of 25%.

Macro clock lead. In A0 and B0 every macro is clocked a fixed 40 ps at SS
ahead of the flops. A macro's inputs need the lead for hold, its read data
gains from it, and the paths into it lose it, and the macros differ in
each. In C0 the lead of each macro therefore comes from timing. The tree
stage hangs the macros at leads of 40 and 80 ps and reads at each the worst
hold slack at the macro's inputs over every corner (FF for these paths),
and the worst setup slack at its inputs and at its outputs at SS. Each
slack is taken as linear in the lead, with a slope of its own, so hold's
slope carries the shrinking of the tree's delays at FF. A macro then takes:

- the lead at which its input and output setup slacks are equal,
- raised to the lead at which its input hold slack reaches the tree's hold
  margin (15 ps),
- but no further than leaves 50 ps (about 5% of the period) of input setup
  slack, and within 0 to 100 ps.

Where hold and setup cannot both be met, setup wins, and hold repair adds
buffers at those inputs, which the 50 ps left can carry. The stage's log
lists each macro's trial slacks and lead, and ``make c0-run-back-hold-buffers``
counts the hold buffers at macro inputs against B0's 477. The skew limit of
40 ps covers the flops, as in B0, and the macros' arrivals are reported
beside it.

The tap chosen for a lead can miss it by up to 25 ps (run r23), so the
stage takes out half of each miss over three passes, and the final leads
are those of the last pass, not the aims. On C0's layout they run
from -13.8 ps (the schedule memory) to 84.1 ps (path memory 0) at SS, the
lowest below the range that the rule allows. Hold buffers at macro inputs
fell from B0's 477 to 154 (run r24). That fall is not split between the
lead and the outline, since B0 was not laid out again with the lead.

Hold margins and spares. The margins of each repair step are B0's (15, 10,
8 and 5 ps), from the gaps measured on B0, and the take-back runs as in B0.
``make c0-run-back-hold-steps`` measures C0's own gaps on its routed layout.
The spare groups are B0's mix of 19 cells. They start from the same 30 um
grid, and groups are added where a row point lies farther than 24 um from
the nearest cell of some kind, which puts groups into the closed ends of
the macro channels. Reach is the straight-line distance from every sampled
row point to the nearest cell of each kind, at most 25 um, checked by
``scripts/spare_map.py``.

Revision D0
-----------

D0 is C0 at lower power, for the same single-panel repeater. It keeps C0's
rectangle (235.008 x 146.88 um), pins, register map, 18 memories, clocks
(``core_clk`` at 983.04 MHz, ``reg_clk`` at 491.52 MHz), modes and A1's
function, and must hold every other target of C0. Its power at SS on the
bench's sustained workload (the run ``+test=workload``, the entry that the
sign-off takes for C0) must be at most 96.2 mW, 10% below C0's 106.9 mW
(run r24). D0 is held to C0's other figures: setup and hold at SS and FF,
the SLVT share under 25%, the static drop, 46% utilization by the floorplan
check, 1,867 cycles a candidate, the beam command at 4 cycles after its
strobe, the clock skew and the hold buffers.

Where C0's power goes
~~~~~~~~~~~~~~~~~~~~~

Run r27 splits C0's sign-off figure by group, by unit and by kind of cell
(``scripts/power_breakdown.py`` on the sign-off's power and activity
folders). The memories take 97.2 mW of the 106.9 mW:

===================================== ========= ==============================
part                                  mW        on the workload
===================================== ========= ==============================
memories, per-instance figure         26.0      fixed by the requirements
                                                (``[power.macro_mw]``)
memories, clock pins (Liberty)        68.8      every edge, enabled or not
memories, leakage and other pins      2.4
clock network (trees, gates)          3.3
flops                                 3.9
combinational cells                   2.5
total                                 106.9     of which 2.7 mW leakage
===================================== ========= ==============================

Each memory clock pin costs 1.345 pJ at each edge whatever its enable, so
2.645 mW at 983.04 MHz, and the register file has two. The workload enables
the memories in a small share of cycles (duty of the enable pins in C0's
sign-off activity):

================== ===== ==================== ============= ===============
memory             count clock pins, mW each  enabled       clock mW spent
                                                            without access
================== ===== ==================== ============= ===============
path memories      8     2 x 2.65             read 18.8%,   36.3
                                              write 9.5%
slot buffers       4     2.65                 5.4%          10.0
candidate queue    2     2.65                 3.5%          5.1
traceback          2     2.65                 12.0%         4.7
mask               1     2.65                 0.2%          2.6
schedule           1     2.65                 0.2%          2.6
total              18                                       61.4
================== ===== ==================== ============= ===============

The clock itself is fixed (983.04 MHz on ``core_clk``), as are the 26.0 mW
of per-instance memory power.

The saving that this table offers lies in the memories' timing views, which
charge each clock edge the same whether the memory is enabled or not. The
sign-off judges power with those views, and by them a memory's clock costs
as much in an idle cycle as in an access. A memory whose own enable already
stops its internal clock would spend only the charge of its clock pin in an
idle cycle, about 10 uW a pin (25 fF at 0.63 V and 983.04 MHz), 0.26 mW for
all 26 pins. With the memory clock pins charged on enabled edges alone, C0
would come to about 45.5 mW and D0 would save only that pin charge. The
standard cells take 9.7 mW in all, under the 10.7 mW that 10% needs, so no
lever outside the memories could reach the target on such memories.

Levers
~~~~~~

Each lever's saving is estimated from run r27's tables, and all but the
first are upper bounds. Downsizing's bound is the whole combinational group,
of which it can take only what the guard leaves. The memory clock gates
alone take out 61.4 mW against the 10.7 mW that is needed, so the levers
that would touch the paths that set the clock are left out.

======================== ============ ====== =================================
lever                    estimate     taken  reason
======================== ============ ====== =================================
memory clock gates       61.4 mW      yes    The memories' clock pins toggle
                                             in every cycle and are used in
                                             0.2% to 18.8% of them.
downsizing to the guard  under 2.5 mW yes    A step of the flow ahead of
                                             threshold recovery, so that
                                             recovery cannot take the slack
                                             first.
register gating          under 3.3 mW no     Bounded by the flops' internal
                                             power at edges that load no
                                             new value. The decoder's flops
                                             that hold sit on the survivor
                                             loop and crossbar, which set
                                             the clock.
operand isolation        under 1.6 mW no     Bounded by the crossbar's and
                                             the processing elements' own
                                             power. No isolation cell may
                                             enter the crossbar or the
                                             survivor loop.
cheaper clock network    under 3.2 mW no     Bounded by the tree buffers'
                                             power. The trees carry the
                                             skew and hold margins.
======================== ============ ====== =================================

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory port's clock passes through a clock gate in the memory's
wrapper (``rtl/d0/``), whose enable is that port's own enable: the chip
enable of a single-port memory, and the read and write enables of a path
memory for its read and write clocks. A memory therefore sees a clock edge
in exactly the cycles in which it reads or writes, and an edge that a gate
takes out is one at which the memory would have done nothing, so the
function and every flop are A1's. The gates have no test override: the
memories are in no scan chain, and in shift a memory's clock follows its
enable as in function. D0 gates no register, so no gate enable needs the
reset that a gated register would: a memory has no reset value, and its
contents after a reset are undefined in every revision. The macro's own
enable pins stay driven by the same enables, so a memory's read data holds
between enabled edges as before, and the memory clock pins are the only
internal values that differ from A1's.

The tree stage hangs each memory's gates, not the memory, on the memory's
tap buffer, and sizes each gate to ``ICGx8DC``, because the gate drives the
memory's clock pin of about 25 fF (ICGx1 gives 385 ps of slew there at SS,
ICGx8DC 53 ps). The lead is then fitted through the gate as in C0. The
costs of the gates:

- Setup. The gate opens on the clock at its own pin, one gate delay (about
  45 ps at SS) ahead of the memory's, so each enable path has that much
  less time than C0's path to the memory's enable pin. The tightest of those
  in C0 are the traceback memories' chip enables, at 42.6 and 61.5 ps of
  slack at SS. Every other memory enable had 267 ps or more. The lead fit
  reads only the memory's own pins, so setup repair takes the gate enables
  like any other path, and the run record gives the slack at every gate
  enable.
- The paths that set the clock. No gate stands in the survivor loop or the
  crossbar's data path. A crossbar read is launched by the path memory's
  read clock, which now comes through the read gate, and the lead fit
  measures the branch with the gate in it. The memories' read paths set no
  clock: in C0 the path memories' read data had 689 to 741 ps of setup slack
  at SS and the other memories' 187 ps or more, against about 30 ps on the
  paths that set the clock. A few ps of variation on the gate, which the
  capture flops do not share, therefore cost nothing.
- The path memories' two gates. A read and a write of one address at one
  edge return the old word. The read and write clocks now come through two
  gates of one size on one tap buffer, so their skew is a few ps, which the
  memory's views have no arc to check. The run record gives it.
- Hold at FF. The enables are launched by flops that the tree clocks after
  the gate, so hold at a gate enable has about the lead and the gate delay
  in hand. Hold at the memory inputs is set by the lead as in C0.
- Skew. The memories stand outside the flops' skew figure, as in C0. A gate
  adds its delay to the memory's branch, which the tap choice takes out. The
  gates stand at the memories' clock pins, so the slew there is the gate's
  own (53 ps at SS for a bare 25 fF pin, against the 60 ps limit at TT).
- Scan shift. No flop, chain or scan path changes.

Downsizing to the guard
~~~~~~~~~~~~~~~~~~~~~~~

At global routing, after setup and hold repair, D0's flow sizes cells down
where setup slack at SS stays above 50 ps, with no change of threshold
(``downsize_guard``). The guard is the threshold recovery's 30 ps plus 20 ps
for the global routes' estimate, whose spread against extraction is 18.8 ps
(section on the timing plan). The resizer's power recovery does the step,
and also sizes up cells on paths under the guard to bring them to it. The
clock trees with their gates and the delay chain, and the spares, are held
as they are. Threshold recovery then runs after routing as
in C0, within the 25% SLVT cap. Downsizing comes first so that smaller cells
get the slack before recovery takes it. The stage keeps its database from
before the step, and ``make d0-stage-power`` gives the power figure of each
stage on one workload activity, so that each step's saving can be read.

Layout and checks
~~~~~~~~~~~~~~~~~

D0 runs C0's floorplan script, pins and grid, with ``flow/d0/settings.tcl``
(which reads C0's settings first) over ``flow/settings.tcl``. The gates on
the taps (``macro_gate_taps``, ``macro_gate_master``) and the downsizing
step are D0 settings, so no earlier level's layout moves. Its sign-off
configuration adds the power goal of 96.2 mW to the locked limits and takes
the workload entry of C0's unchanged.

The gates are checked as follows:

- The locked bench and vectors run on D0's RTL and netlists, with
  coverage and mutants at the bars.
- ``tests/unit/d0_gates`` checks on the workload and a reset test that a
  gated memory clock rises only in a cycle whose enable is high and in each
  such cycle, that no memory clock runs while the block is idle after a
  reset (no LLR beat, strobe or AXI4-Lite transfer), and that each group's
  count of clock edges on the workload stays at or under C0's enabled
  cycles of that group times 1.01, plus 2.
- Planted faults (a gate forced open, a gate that never opens, an enable a
  cycle late, a memory enable forced on) each fail a test.
- D0's RTL is proved equal to A1's with each gate read as a load enable:
  each memory and its gates are read as one memory whose enables are ANDed
  with its gates' enables and whose clock is the ungated one. Its ports are
  compared with A1's cycle by cycle on the bench's runs.

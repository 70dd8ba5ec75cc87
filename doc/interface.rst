Amagasaki-SCR interface
=======================

This document specifies what is seen at the ports and registers of
``amagasaki_scr``. The function behind them is in ``doc/specification.rst``.
Times are in cycles of the clock that the port belongs to, and an edge is a
rising edge of that clock.

The block has two functional revisions with the same ports. Revision A0 is
the released base and its 983.04 MHz speed grade. Revision A1 adds
``CTRL.sched_hold``, and the text marks what only A1 does.

Ports
-----

================== ===== === ============== ======================================================
port               width dir clock          function
================== ===== === ============== ======================================================
``clk``            1     in  --             core clock, 952.32 MHz
``rst_n``          1     in  async          core reset, active low
``s_axi_aclk``     1     in  --             register clock, ``clk`` divided by 2
``s_axi_aresetn``  1     in  async          register reset, active low
``llr_valid``      1     in  ``clk``        a beat is offered
``llr_ready``      1     out ``clk``        the beat is taken at this edge if ``llr_valid`` is 1
``llr_data``       64    in  ``clk``        eight LLRs, LLR ``i`` in bits ``8i + 7 .. 8i``
``llr_last``       1     in  ``clk``        last beat of the CORESET
``llr_slot``       8     in  ``clk``        slot number of the CORESET, sampled on the last beat
``sym_strobe``     1     in  ``clk``        start of a symbol, one cycle high
``sym_index``      4     in  ``clk``        symbol of the slot, 0 to 13
``sym_slot``       8     in  ``clk``        slot number, modulo 256
``beam_valid``     1     out ``clk``        one cycle high for each beam command
``beam_id``        8     out ``clk``        access-link beam
``beam_bh``        4     out ``clk``        backhaul-link beam
``beam_gain``      6     out ``clk``        forwarding gain step
``beam_ul``        1     out ``clk``        1 for uplink forwarding, 0 for downlink
``beam_fwd``       1     out ``clk``        1 to forward, 0 to switch the forwarding off
``beam_tag``       8     out ``clk``        tag of the DCI or firmware write that set the entry
``s_axi_awvalid``  1     in  ``s_axi_aclk`` AXI4-Lite write address channel
``s_axi_awready``  1     out ``s_axi_aclk``
``s_axi_awaddr``   16    in  ``s_axi_aclk`` byte address
``s_axi_wvalid``   1     in  ``s_axi_aclk`` write data channel
``s_axi_wready``   1     out ``s_axi_aclk``
``s_axi_wdata``    32    in  ``s_axi_aclk``
``s_axi_wstrb``    4     in  ``s_axi_aclk``
``s_axi_bvalid``   1     out ``s_axi_aclk`` write response channel
``s_axi_bready``   1     in  ``s_axi_aclk``
``s_axi_bresp``    2     out ``s_axi_aclk`` ``00`` OKAY or ``10`` SLVERR
``s_axi_arvalid``  1     in  ``s_axi_aclk`` read address channel
``s_axi_arready``  1     out ``s_axi_aclk``
``s_axi_araddr``   16    in  ``s_axi_aclk``
``s_axi_rvalid``   1     out ``s_axi_aclk`` read data channel
``s_axi_rready``   1     in  ``s_axi_aclk``
``s_axi_rdata``    32    out ``s_axi_aclk``
``s_axi_rresp``    2     out ``s_axi_aclk`` ``00`` OKAY or ``10`` SLVERR
``irq``            1     out ``s_axi_aclk`` interrupt, level, active high
``scan_en``        1     in  --             scan shift enable, 0 in function
``test_mode``      1     in  --             test mode, 0 in function
``scan_in``        8     in  --             scan chain inputs
``scan_out``       8     out --             scan chain outputs
================== ===== === ============== ======================================================

All outputs but ``scan_out`` come from flops, gated only by the reset
synchronizer of their domain. Port budgets are given as a share of the
period of the port's clock: LLR input 35%, symbol timing 45%, beam command
40%, AXI4-Lite and ``irq`` 55%, counted from the mean clock arrival at the
block's registers.

LLR input
---------

A beat is transferred at an edge where ``llr_valid`` and ``llr_ready`` are
both 1. ``llr_valid`` may rise without waiting for ``llr_ready``, and once
high must stay high with the beat unchanged until the transfer. ``llr_ready``
is 1 whenever the slot buffer that takes the next beat is free, and may stay
1 with no beat offered. It falls in the cycle after a closing beat if the
other buffer is still in use.

A CORESET is the beats from the first after reset or after an ``llr_last``
beat up to the next ``llr_last`` beat. It is kept if its beat count equals
``ceil(108 * NUM_CCE / 8)`` and dropped otherwise (``DROP_COUNT``,
``SLOT_DROP``). ``llr_slot`` is sampled with the ``llr_last`` beat.

Symbol timing and beam command
------------------------------

``sym_strobe`` is high for one cycle at the start of each symbol, with
``sym_index`` and ``sym_slot`` valid in that cycle. Strobes are at least 8
cycles apart. If the schedule entry ``{sym_slot mod 4, sym_index}`` is valid,
``beam_valid`` is high for one cycle and is sampled high at the 4th edge after
the edge that sampled the strobe, with the entry's fields on ``beam_id``,
``beam_bh``, ``beam_gain``, ``beam_ul``, ``beam_fwd`` and ``beam_tag``. The
fields hold their values until the next command. If the entry is not valid,
``beam_valid`` stays 0. Either way the entry's valid flag is cleared, unless
``CTRL.sched_hold`` is 1 (revision A1): the strobe then applies a valid entry
in the same way and leaves its flag set, so the entry applies again at the
next strobe of the same slot and symbol, and an entry that is not valid stays
not valid.

A strobe uses ``sched_hold`` as it stands at the core edge that samples
``sym_strobe``. A ``CTRL`` write is performed at the register edge at which
its ``s_axi_bvalid`` rises, so a write whose response rises at or before that
core edge counts for the strobe, and one whose response rises at any later
edge does not. For example, with the strobe sampled at core edge 10, a write
answered at edge 10 holds the entry and one answered at edge 12 does not.

AXI4-Lite
---------

The slave accepts one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are raised independently, so address and data can arrive in
either order. A write is performed once both have been taken, and its
response follows. Every register-domain write is performed at the register
edge at which its ``s_axi_bvalid`` rises. A read is performed once its address has been taken. When
a write and a read are both ready in the same register cycle, the write is
performed first. Accesses to core-domain addresses (0x0100 and above) pass
into the core one at a time and take a few core cycles more.

The response is SLVERR, with no effect, for

- an address whose bits 1 and 0 are not 0,
- an address that is not in the map below,
- a write to an address that has no writable field, or a read of ``RQ_POP``,
- a write to a window with ``s_axi_wstrb`` other than ``1111``,
- a core-domain access while the core's logic is in reset, and one in flight
  when the core's reset asserts,
- ``RQ_POP`` on an empty result queue.

All other accesses give OKAY. A register write changes only the bytes whose
strobe is 1. Fields that are not listed read as 0 and ignore writes.

Register map
------------

Register-domain registers, cleared by ``s_axi_aresetn``:

======= ============== ==== ======================================================
address name           type fields
======= ============== ==== ======================================================
0x0000  ``ID``         RO   0x53430001
0x0004  ``CTRL``       RW   bit 0 ``enable``: rate recovery may start candidates;
                            while it is 0, rate recovery neither starts nor skips
                            candidates, and a closed CORESET waits in its buffer;
                            one with ``NUM_CAND`` = 0 is freed at once and raises
                            ``slot_done``,
                            bit 1 ``sched_hold``: strobes leave schedule entries
                            valid (revision A1; reads 0 and ignores writes in A0)
0x0008  ``STATUS``     RO   bit 0 ``busy``, bit 1 ``core_reset``, bits 6..4 result count
0x000C  ``IRQ_STATUS`` W1C  bit 0 ``result`` (RO level: result queue not empty),
                            bit 1 ``slot_drop``, bit 2 ``dci_late``, bit 3 ``crc_fail``,
                            bit 4 ``slot_done``
0x0010  ``IRQ_ENABLE`` RW   bits 4..0, one per ``IRQ_STATUS`` bit
0x0014  ``NUM_CCE``    RW   bits 5..0, CCEs in the CORESET, 1 to 32
0x0018  ``NUM_CAND``   RW   bits 4..0, candidates in the list, 0 to 16
0x001C  ``SCR_ID``     RW   bits 15..0, scrambling identity ``n_ID``
0x0020  ``SCR_RNTI``   RW   bits 15..0, scrambling RNTI ``n_RNTI``
0x0024  ``CRC_RNTI``   RW   bits 15..0, RNTI that masks the CRC
0x0040  ``CCE_MAP0``   RW   entries 0 to 3, entry ``q`` in bits ``8q + 4 .. 8q``
 ...    ...                 ``CCE_MAPj`` at ``0x0040 + 4j`` holds entries ``4j`` to ``4j + 3``
0x005C  ``CCE_MAP7``   RW   entries 28 to 31
0x0080  ``CAND0``      RW   bits 2..0 ``agg``, 7..3 ``cce``, 12..8 ``mask``,
                            19..16 ``logn``, 31..24 ``k``
 ...    ...                 ``CANDj`` at ``0x0080 + 4j``
0x00BC  ``CAND15``     RW
======= ============== ==== ======================================================

``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0. Writing 1 to bits 1
to 4 of ``IRQ_STATUS`` clears them. If the event of a bit arrives in the same
register cycle as its clear, the bit stays set. A core event sets its
``IRQ_STATUS`` bit at the first register edge after the core edge at which
the event is counted. ``irq`` changes only at register edges: at the edge at
which bits 1 to 4 or ``IRQ_ENABLE`` change, and, for bit 0, at the first
register edge after the result queue becomes empty or not empty. ``busy`` is 1 while a slot
buffer holds a closed CORESET, the candidate queue is not empty, or the
decoder or extraction is working. ``core_reset`` is 1 while the core's logic
is in reset.

Core-domain registers, cleared by ``rst_n``:

======= ============== ==== ======================================================
address name           type fields
======= ============== ==== ======================================================
0x0100  ``DONE_COUNT`` RO   bits 15..0, candidates ended, passed or failed
0x0104  ``FAIL_COUNT`` RO   bits 15..0, candidates with no passing path
0x0108  ``LATE_COUNT`` RO   bits 15..0, side-control DCIs too late to write
0x010C  ``DROP_COUNT`` RO   bits 15..0, CORESETs dropped at ingest
0x0110  ``SKIP_COUNT`` RO   bits 15..0, candidates skipped as not well formed
0x0114  ``CYCLE``      RO   bits 31..0, core cycles since the core reset: 0 after
                            the 4th core edge after ``rst_n`` rises, and one more
                            at every core edge after that
0x0120  ``RQ_INFO``    RO   head record: bits 3..0 candidate, 6..4 rank of the path
                            taken, 7 side-control, 8 late, 23..16 slot, 31..24 tag
0x0124  ``RQ_METRIC``  RO   head record: bits 15..0 path metric, 23..16 ``K``
0x0128  ``RQ_TIME``    RO   head record: ``CYCLE`` when the record was posted
0x012C  ``RQ_PAY0``    RO   head record: payload bits ``a[0..31]``, ``a[0]`` in bit 31
 ...    ...                 ``RQ_PAYj`` at ``0x012C + 4j`` holds ``a[32j .. 32j + 31]``
0x013C  ``RQ_PAY4``    RO   ``a[128..159]``; bits at and beyond ``A`` read 0
0x0140  ``RQ_POP``     WO   any write, whatever its byte strobes, removes the head
                            record
0x0800  ``SCHED``      RW   window of 64 entries, entry ``e`` at ``0x0800 + 4e``
0x1000  ``MASK``       RW   window of 64 words of 256 bits, bits ``32q + 31 .. 32q``
                            of word ``w`` at ``0x1000 + 32w + 4q``
======= ============== ==== ======================================================

Counters wrap. ``RQ_*`` read 0 while the result queue is empty.

A ``SCHED`` write stores bits 27..0 as the entry (``beam_tag`` in 27..20,
``beam_fwd`` 19, ``beam_ul`` 18, ``beam_gain`` 17..12, ``beam_bh`` 11..8,
``beam_id`` 7..0) and sets its valid flag. A read returns the entry in bits
27..0 and the valid flag in bit 31.

Mask ``m`` is held in words ``2m`` and ``2m + 1``: bit ``i`` of the mask is
bit ``i mod 256`` of word ``2m + (i div 256)``, and 1 marks a frozen position.

Requests that meet
------------------

================================== ==================================================================
case                               outcome
================================== ==================================================================
strobe and a write, same entry     the strobe reads first and applies the old entry if valid, and
                                   clears the flag; the write then lands and leaves the entry valid
extraction and firmware writes     extraction's write lands first, so firmware's value stays
to one entry, waiting together
firmware read of ``SCHED`` and a   the strobe goes first; the read returns the flag as the strobe
strobe                             left it
strobe and a ``CTRL`` write (A1)   the strobe uses ``sched_hold`` as written if the write's
                                   ``s_axi_bvalid`` rises at or before the edge that samples the
                                   strobe, and the old value otherwise
strobe and a write, same entry,    the strobe reads first and applies the old entry if valid, and
under ``sched_hold`` (A1)          leaves the flag; the write then lands and leaves the entry valid
firmware read of ``SCHED`` and a   the strobe goes first; the read returns the flag unchanged, 1 for
strobe under ``sched_hold`` (A1)   an entry that the strobe applied
firmware and decoder on the mask   the decoder's read goes first and the firmware access waits; a
memory                             candidate uses word ``2m`` as it is when the candidate starts and
                                   word ``2m + 1`` as it is before leaf 256, so firmware must not
                                   change a mask while ``busy`` is 1 if any listed candidate uses it
posting and ``RQ_POP`` in one      both take effect
cycle
event and clear of an              the bit stays set
``IRQ_STATUS`` bit in one cycle
write and read pending together    the write is performed first
AXI access during a core reset     SLVERR and no effect, decided from the core's clocked reset;
                                   an access whose answer the core gave in the last cycle before
                                   its reset asserted has taken effect and may still end with SLVERR;
                                   after ``rst_n`` rises, an access whose last AXI handshake is at
                                   or after the 3rd core edge is performed, and one before that
                                   ends with SLVERR
configuration write while busy     not allowed; a candidate takes its ``CANDj`` fields, ``CCE_MAP``,
                                   ``NUM_CCE`` and ``CRC_RNTI`` when rate recovery launches it, and
                                   its CORESET takes the scrambling identities before its first
                                   candidate, so a write while busy reaches only later candidates
                                   and CORESETs
register reset during a list       the list ends; candidates already launched complete with the
                                   configuration that they started with, and the others never run
strobe of a DCI's target slot and  the late check is made again in each cycle in which the write of
the DCI's schedule writes          entry 0 waits; a strobe of slot ``t`` sampled before that write
                                   is granted makes the DCI late with no entry written, and once
                                   entry 0 is written the later entries land before their strobes
================================== ==================================================================

When a side-control DCI passes, its schedule entries are written before its
record is posted, so firmware that sees the record also sees the entries.
``DONE_COUNT`` and the counter of the outcome change in the cycle of posting
or failing, and ``slot_done`` rises when the last candidate of a CORESET has
ended.

Crossings between the clocks
----------------------------

The two clocks come from one generator. Every path between them is timed as
one core cycle with 25 ps more uncertainty, and the clock pins must arrive
within 25 ps of each other. An access may be launched in either core phase.
Each register-domain request reaches the core exactly once, each core
answer or event reaches the register domain exactly once, and data that
crosses is held until the other side has taken it.

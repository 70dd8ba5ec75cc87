r09: the timing ECO at 983.04 MHz on the base of r08
=====================================================

The ECO ran on the routed database of run r08 (commit 7b6d8af), by
``make eco eco-equiv`` and then ``make eco-signoff SIGNOFF_FLAGS=--record``,
which judges ``signoff/amagasaki_scr_eco.toml`` with its own design
description (clock targets 1.017253 and 2.034506 ns). It is one round.

Paths before the round
----------------------

At 1017.253 ps the base of r08 has 108 endpoints under 30 ps and one that
fails (-1.0 ps). By start and end register, from a timing run on the routed
base at the slow corner with its extracted parasitics:

=========================================================== ========== ===========
class                                                       endpoints  worst (ps)
=========================================================== ========== ===========
rate recovery control (``index_q`` to ``well_formed_q``)    1          -1.0
rate recovery sequencer (``d_cce`` to ``e_edge`` and more)  3          7.6
sorter comparisons (lane metrics and LLRs to ``not_above``) 36         8.2
partial sums into the processing elements (``g_psum`` to    36         12.3
``g_lam*``)
path-memory write data (lanes to ``wdata_lo``/``wdata_hi``) 28         12.7
rate recovery scrambler (``u_gold``)                        1          19.9
sorter decisions into the partial sums                      3          21.9
=========================================================== ========== ===========

None is a path into or out of the schedule memory. The base kept 50 ps of
setup at 952.32 MHz, so the 32.8 ps that the shorter period takes leaves
every class within reach of threshold swaps. The round repairs to a margin
of 15 ps rather than to zero, so that each class above is taken where the
repair can reach it, not only the endpoint that fails.

The round
---------

.. code-block:: text

   period            1017.253 ps
   logic instances   76166
   added             0
   resized           1
   threshold swaps   25
   moved             1
   touched           26 (0.03 %, limit 2 %)
   nets routed again 2
   router violations 0 (0 in the base)

   corner   check  worst before   TNS before  worst after    TNS after
   slow     setup          -1.0         -1.0         15.3          0.0
   slow     hold           39.6          0.0         35.2          0.0
   typical  setup         267.0          0.0        267.0          0.0
   typical  hold           26.3          0.0         22.5          0.0
   fast     setup         327.1          0.0        327.1          0.0
   fast     hold           17.7          0.0         15.2          0.0

   SLVT share 8.0 % (limit 25.0 %)

The swaps went to flops and gates of the classes above (for example
``u_rate_recovery.u_control.index_q[1]`` and ``u_scl_decoder.metric[3][0]``
to a lower threshold), and one slew buffer grew from ``BUFx2`` to
``BUFx12f``, which the legalizer moved. The frozen-layout check found the 18
macros and every special wire on M1 to M7 as in the base. The routed
netlist was proved equal to the RTL (``EQUIVALENT (exit 0)``, 18 memories
compared at their pins, ``scan_en`` held at 0).

Sign-off
--------

The whole sign-off run of the ECO configuration took 28 minutes, beside
other work, and gave SIGNOFF PASS. Its ``sdc`` check shows that the period
and target checked are the ECO's, and ``frozen`` that nothing it holds moved.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 365 s
   PASS  frozen       10 of 10 items passed, 374 s
   PASS  routing      5 of 5 items passed, 822 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1099 s
   PASS  sdc          23 of 23 items passed, 1680 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amagasaki_scr-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its ``report.json``: ``target/clk`` "1.0172 ns (at most 1.0172), the
shortest period of any mode, against the design's target_ns", and
``target/s_axi_aclk`` "2.0345 ns (at most 2.0345)"; ``period_ns`` 1.01725;
``frozen`` items ports, logic, clock_tree, pins, pin_order, outline and the
layers M8, M9, V7 and V8 each with 0 changes; ``cells_resized`` 26,
``cells_moved`` 1, ``cells_added`` 0.

============ ====== ============ ============
slack (ps)   corner function     scan shift
============ ====== ============ ============
setup        SS     +29.0        +6,241.8
setup        TT     +276.5       +6,391.8
setup        FF     +335.1       +6,470.8
hold         SS     +34.3        +34.3
hold         TT     +21.7        +21.7
hold         FF     +14.7        +14.7
============ ====== ============ ============

The sign-off reads 13.7 ps more setup than the round's own timing (+15.3),
as it did on the base. The drop is 8.0 mV on VDD and 11.5 mV on VSS at SS
(1.83%), a little above the base's because the swapped cells draw more:

.. image:: r09_drop.png

One round was enough, so no second attempt was made. The ECO's hand-off
views are written by ``make handoff``.

r03: decoder paths shortened in the RTL
=======================================

r02 missed the clock by 69 ps at placement, all in the decoder. Two rounds of
RTL changes followed, each judged by a placed run. The run recorded here is
``make syn flow-place`` at commit c8cb5fd, with ``PE_PER_PATH`` at 4 on the
46% outline of r02.

.. image:: r03_decoder_timing.png
   :width: 600

Changes
-------

- The one-hot stage decodes and the current-path pointers have a copy in
  each lane of each path, loaded from a decode made one stage earlier, so no
  single register fans out to every path's multiplexers.
- Each path has its own two g units for the leaf, fed from its stage-1 flops,
  so the processing elements no longer sit on the leaf path.
- The partial sums of stages 5 to 7 are formed as short per-stage selects
  while the beat is in the read stage, and the stage-7 sums that go to the
  path memory are built in a third beat.
- The survivor's LLR is chosen by a one-hot child select from the sorter, and
  the leaf adds its magnitude to the metric beside the compare.

The decoder needs one more cycle a candidate (1,867 at 4 elements).

Results
-------

============================== ========= ============ =========
figure                         r02       intermediate r03
============================== ========= ============ =========
setup WNS, SS, placement wires -69.3 ps  -130.4 ps    -44.3 ps
setup TNS                      -840.0 ps -1,072.6 ps  -225.0 ps
failing endpoints              42        26           13
hold worst slack               13.1 ps   9.4 ps       18.1 ps
synthesized cells              64,611    63,358       63,151
placed instances, no taps      73,085    71,720       71,300
decoder after placement        47,571    46,720       46,587
utilization                    46.5%     46.8%        46.8%
============================== ========= ============ =========

The intermediate run is the first round of changes on the tree as it then
stood, where weak cells on the shared pointer logic cost 130 ps.

.. code-block:: text

     slack  startpoint                                 endpoint
     -44.3  u_scl_decoder.g_path[6].lane_dec1[0]       u_scl_decoder.wdata_hi[7][2]
     -43.8  u_scl_decoder.g_path[6].lane_dec1[0]       u_scl_decoder.wdata_lo[7][2]
     -12.9  u_scl_decoder.u_sorter.not_above_q[109]    u_scl_decoder.g_psum[5].g_path[3].q[15]

WNS is 4.2% of the period, inside the 5% that the plan allows before the
flow is tuned. The remaining path runs from a lane's stage-1 select through
the read port, the crossbar and a processing element to another path's
write-data register. Beats that write a path memory never read the flop
stages, so the path is never exercised, but it is structural and is left to
timing repair. No exception is written for it.

Not checked: hold (no clock tree), routing, equivalence of this placed
netlist.

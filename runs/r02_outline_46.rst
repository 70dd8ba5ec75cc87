r02: stage 6 in the path memories, four processing elements, outline at 46%
===========================================================================

Three changes followed r01. Stage 6 of the decoder moved from flops into the
path memories, as the plan allows when the cell count comes out high.
``PE_PER_PATH`` was set to 4, which comes nearest the planned 50,000 cells.
The outline was then derived from the placed cell area at 46% utilization
over the area left by macros and halos. The run is ``make syn flow-place`` at
commit 001c193 with the top's ``PE_PER_PATH`` of 8f540e7.

.. image:: r02_outline_46.png
   :width: 600

Size
----

========================= =========== =========== ===========
figure                    r01         r02, P = 4  decoder alone, P = 8
========================= =========== =========== ===========
synthesized cells         78,194      64,611      55,588
registers                 16,370      12,214      7,916
placed instances, no taps 94,334      73,085
decoder after placement   60,696      47,571
repair buffers            16,677      8,448
cycles, 512-point         1,658       1,866       1,738
========================= =========== =========== ===========

The design is still about 1.45 times the planned 50,000 cells with the lever
at its low end. Most of the excess is in the decoder (47,600 against 28,000),
whose flop stages 5 to 1, partial-sum copies and crossbar read ports are the
function that the plan chose; nothing is padded or cut. The corrected
estimate for the design as placed is 73,000 instances without taps, before
the clock tree and hold buffers.

Outline
-------

The box is 269.57 x 168.48 um, 1.6 to 1, with the north-east quarter missing,
so each arm is 84.24 um high. The L holds 34,062.6 um2, macros with their
2 um halos take 13,318.8 um2, and the placed cells (9,659.2 um2 with taps)
fill 46.5% of the 20,781.7 um2 left. To fit the smaller box, the traceback
pair moved out of the south arm into one column backed onto the last slot
buffer, and the schedule memory moved under the notch next to the beam pins.

Timing
------

=============================== =========== ===========
figure                          r01         r02
=============================== =========== ===========
setup WNS, SS, placement wires  -26.7 ps    -69.3 ps
setup TNS                       -44.1 ps    -840.0 ps
failing endpoints               2           42
=============================== =========== ===========

.. code-block:: text

     slack  startpoint                             endpoint
     -69.3  u_scl_decoder.dec3[1]                  u_scl_decoder.wdata_hi[2][10]
     -63.8  u_scl_decoder.g_psum[0].g_path[7].q    u_scl_decoder.wdata_hi[7][18]
     -45.5  u_scl_decoder.dec3[1]                  u_scl_decoder.llr[7][1]
     -41.6  u_scl_decoder.curptr[3][5]             u_scl_decoder.llr[3][4]
     -35.8  u_scl_decoder.u_sorter.not_above_q[92] u_scl_decoder.llr[5][3]

The smaller die lengthens the decoder's wires between its control in the
inner corner and the path memories in the south-east arm. The misses are the
one-hot stage decodes and partial sums that fan out to every path's
write-data multiplexers, the pointer-driven crossbar into the processing
elements, and the survivor select into them. WNS is 6.6% of the period,
beyond the 5% that the plan allows before flow tuning, so these paths are
being shortened in the RTL (local copies of the stage decodes, registered
partial-sum selection) before the next placement.

Not checked: hold, routing, and equivalence of the placed netlist.

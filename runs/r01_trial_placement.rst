r01: trial netlist placed on the L floorplan
============================================

The whole design, with all 18 macros and ``PE_PER_PATH`` at 8, was
synthesized at 1,050 ps and placed on the first L outline (box 297.2 x
185.8 um, arms 92.9 um high). Every flop but the four synchronizer flops was
swapped for its scan twin after the floorplan, and eight chains were stitched
by location after global placement. The run is ``make flow-place`` at commit
c6ef114.

.. image:: r01_trial_placement.png
   :width: 600

Results
-------

================================= ===================
figure                            value
================================= ===================
synthesized cells                 78,194 (16,370 flops)
placed instances                  100,311
of them taps and end caps         5,977
of them repair buffers            16,677
hold buffers                      0 (no hold repair yet)
utilization over free area        44.9%
setup WNS, SS, placement wires    -26.7 ps
setup TNS                         -44.1 ps (2 endpoints)
================================= ===================

Cells by unit after placement:

=================== ======= ==========
unit                cells   area (um2)
=================== ======= ==========
``u_scl_decoder``   60,696  8,653.3
``u_rate_recovery`` 5,996   960.5
``u_dci_extract``   5,994   930.5
``u_regbank``       3,041   439.8
``u_core_bridge``   983     140.0
``u_beam_sched``    595     96.3
top and resets      106     11.5
=================== ======= ==========

The worst paths start at the decoder's stage decode registers and end at the
write-data registers of the path memories:

.. code-block:: text

     slack  startpoint                           endpoint
     -26.7  u_scl_decoder.dec2$_DFF_P_/QN        u_scl_decoder.wdata_lo[2][26]$_DFF_P_/D
     -17.4  u_scl_decoder.dec2$_DFF_P_/QN        u_scl_decoder.wdata_hi[2][26]$_DFF_P_/D
       4.2  u_scl_decoder.dec7[5]$_DFF_P_/QN     u_scl_decoder.wdata_hi[0][7]$_DFF_P_/D

Diagnosis
---------

Timing is within 3% of the period, inside the 5% that the plan allows
before flow tuning. The misses are a stage decode that fans out to the
multiplexers in front of every path's write-data register.

The size is the open item. The decoder alone is 60,700 cells, against 28,000
in the plan's estimate, and the design is 94,000 instances without taps
against about 50,000. Most of the decoder is the flop storage of stages 6 to
1 (about 12,000 flops with their pointer read multiplexers and partial-sum
copies). The plan's own lever for this case is to move stage 6 into the path
memories, which removes 4,096 flops and their multiplexers for about 64 more
cycles a candidate. That is the next change. ``PE_PER_PATH`` is then set
from the new counts.

Not checked in this run: hold (no clock tree), routing, and equivalence of
the placed netlist.

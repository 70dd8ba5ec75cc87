Run r27: where C0's power goes
==============================

C0 signs off at 106.9 mW at SS (0.63 V, 100 C) on the sustained workload
(``+test=workload``, 32,833 core cycles at 1.017 ns). The figures below are
from C0's sign-off of release 1.5, the clean-checkout build of commit
9253a12 in release run r25, which reproduced run r24's routed DEF byte for
byte. Nothing was rebuilt for this record. The tables were written by
``scripts/power_breakdown.py`` from that sign-off folder and
``signoff/amagasaki_scr.limits.toml``::

   scripts/power_breakdown.py build/signoff/c0 signoff/amagasaki_scr.limits.toml

Two parts of the figure are fixed. The locked limits add a fixed power to
every memory instance (4 x 2.0 mW for fakeram_256x64, 3 x 2.0 mW for
fakeram7_64x256, 8 x 1.2 mW for fakeregfile_128x64, 2 x 1.0 mW for
fakeram7_256x32 and 0.4 mW for fakeram7_64x28), 26.0 mW in all, which no
change to the design can move. The clock is fixed at 983.04 MHz, and the
workload is the locked bench's. The sign-off's four groups come to 97.18 mW
of memories, 3.91 mW sequential, 3.34 mW clock and 2.47 mW combinational.
Its three types (internal 74.66, switching 3.57 and leakage 2.67 mW) leave
out the fixed 26.0 mW, which is added only to the total.

Where it goes
-------------

The memories' Liberty part is 71.18 mW, and 68.77 mW of it is clock pin
energy. Every clock pin of the five macros costs 1.345 pJ at each edge
whatever its enables, so each pin draws 2.645 mW at 983.3 M cycles/s
(1.345 pJ x 1.967 G edges/s). The 128x64 register files have two clock
pins, so the eight path memories of the decoder alone draw 42.3 mW of clock
pin power. Their leakage is 2.32 mW (0.129 mW each) and their other pins and
output nets 0.08 mW.

The rest of the block is 9.72 mW. Flops take 3.91 mW and the clock tree
buffers 3.19 mW, of which 2.23 mW is the 261 buffers of the two ungated
trees, 0.49 mW the subtrees behind the units' clock gates and 0.46 mW the
macro clock buffers and repeaters. The decoder's crossbar and processing
elements take 0.65 and 1.00 mW, and the timing repair buffers and remapped
gates at the top level 0.89 mW. Cell leakage is 0.35 mW.

The enables of the memories are low most of the time. The path memories
read in 18.8% of cycles and write in 9.5%, the slot buffers are enabled in
5.4%, the traceback memories in 12.0%, the candidate queue in 3.5%, and the
schedule and mask memories in 0.2%. The flops take a new value at 5.5% of
the edges at their own clock pins, which already arrive at only 0.26 per
core cycle on average because of the existing clock gates. The decoder's
stage registers (``g_lam*``) load at 32 to 45% of their gated edges, while
the decoder's own control and path registers load at under 6% of theirs.

Each memory's enable is driven only by a read or write request in the RTL
(the queue's ``read || write``, the traceback's ``write || read``, the
schedule memory's strobe read and register grants, the mask's decoder and
firmware issues, the slot buffers' ingest, read and write-back phases, and
the path memories' registered read and write enables), so every enabled
cycle is an access. The duties above therefore count accesses as well as
enables. Whether each read's data is then used, for example when both
parities of a slot buffer are read, was not measured.

Levers
------

Each figure is a saving on this workload at SS, from the tables below.
They are estimates, and (b) to (e) are upper bounds.

(a) Gating each memory's clock with its own enables, as revision D0 does.
    Per clock pin the saving is its clock power times the fraction of
    cycles its enable is low:

    - path memories: 8 x (2.645 x (1 - 0.1881) + 2.645 x (1 - 0.0945))
      = 8 x (2.147 + 2.395) = 36.34 mW
    - slot buffers: 4 x 2.645 x (1 - 0.0545) = 10.00 mW
    - traceback memories: 2 x 2.645 x (1 - 0.1199) = 4.66 mW
    - candidate queue: 2 x 2.645 x (1 - 0.0351) = 5.10 mW
    - schedule memory and mask memory: 2 x 2.645 x (1 - 0.002) = 5.28 mW

    In all 61.4 mW of the 68.8 mW, which would bring the total from
    106.9 mW to about 45.5 mW before the 26 clock gates' own power is
    added (their clock pins are not counted here).

(b) Gating registers that hold. Each flop's internal power times the
    fraction of its clock edges without a new value gives at most 3.31 mW
    of the flops' 3.69 mW internal power, 1.29 mW of it in the decoder's own
    registers and 0.56 mW in its path registers. The enable logic and
    gates that it needs are not deducted, and most registers cannot be
    gated one by one, so the real saving is well below this.

(c) Operand isolation of the crossbar and the processing elements. Their
    internal and switching power is 0.152 + 0.467 + 0.304 + 0.632 =
    1.56 mW, which bounds the saving. How much of their input toggling
    falls in cycles whose result is not used was not measured.

(d) A cheaper clock network. The clock tree buffers draw 3.19 mW, so that
    is the bound. The ungated trees are 2.23 mW of it, the gated subtrees
    0.49 mW and the macro clock buffers 0.46 mW.

(e) Less drive off the critical paths. The combinational group is
    2.47 mW, the bound for resizing. It holds the crossbar and the
    processing elements of (c), so (c) and (e) are not to be added.

Left unchecked
--------------

The activity comes from the simulator without cell delays, so glitch power
is not in these figures, and the memories' power is only what their
Liberty and the limits state. The crossbar and processing elements are
found from the netlist's connections, not from names, because synthesis
flattened them into the decoder's own logic. Their split depends on where
synthesis merged the channel select and the partial sums into the last
crossbar level, so it is approximate. The cycle-by-cycle count of toggles
at their inputs while the consuming stage is idle was not measured, for
lack of time, and needs a probe on the RTL with the workload run. The
enables' duty stands for the fraction of cycles enabled. The timing repair
buffers and remapped gates carry no unit in their names, so the unit table
shows them at the top level.

Tables
------

Power by type
~~~~~~~~~~~~~

======================================  =======  =====
type                                         mW      %
======================================  =======  =====
internal                                 74.661   69.8
switching                                 3.569    3.3
leakage                                   2.668    2.5
memories, fixed addition of the limits   26.000   24.3
total                                   106.898  100.0
======================================  =======  =====

Power by group
~~~~~~~~~~~~~~

======================================  =======  =====
group                                        mW      %
======================================  =======  =====
clock                                     3.342    3.1
sequential                                3.914    3.7
combinational                             2.466    2.3
memories, Liberty                        71.176   66.6
memories, fixed addition of the limits   26.000   24.3
total                                   106.898  100.0
======================================  =======  =====

Power by unit
~~~~~~~~~~~~~

=====================================================================  =========  =======  ======
unit                                                                   instances       mW       %
=====================================================================  =========  =======  ======
reset synchronizers                                                           18    0.006    0.01
u_beam_sched                                                                 590    0.085    0.08
u_core_bridge                                                                998    0.209    0.20
u_dci_extract                                                               5929    0.368    0.34
u_rate_recovery (own logic)                                                 4258    0.041    0.04
u_rate_recovery.u_control                                                     37    0.035    0.03
u_rate_recovery.u_gather                                                     802    0.115    0.11
u_rate_recovery.u_gold                                                        70    0.009    0.01
u_rate_recovery.u_ingest                                                     120    0.094    0.09
u_rate_recovery.u_queue                                                      282    0.042    0.04
u_rate_recovery.u_sequencer                                                  313    0.248    0.23
u_regbank                                                                   3066    0.066    0.06
u_scl_decoder (own logic)                                                  38991    2.958    2.77
u_scl_decoder.g_lam21[*]                                                     384    0.085    0.08
u_scl_decoder.g_lam3[*]                                                      514    0.067    0.06
u_scl_decoder.g_lam4[*]                                                     1028    0.114    0.11
u_scl_decoder.g_lam5[*]                                                     2056    0.206    0.19
u_scl_decoder.g_path[*]                                                     1079    0.642    0.60
u_scl_decoder.g_psum[*]                                                     1023    0.106    0.10
u_scl_decoder.u_hi_gate                                                        1    0.001    0.00
u_scl_decoder.u_lam1_gate                                                      1    0.001    0.00
u_scl_decoder.u_lam2_gate                                                      1    0.001    0.00
u_scl_decoder.u_lo_gate                                                        1    0.001    0.00
u_scl_decoder.u_mask                                                         311    0.054    0.05
u_scl_decoder.u_raw_gate                                                       1    0.004    0.00
u_scl_decoder.u_sorter                                                       377    0.070    0.07
top level: clock tree buffers                                               1324    3.192    2.99
top level: fill, tap and decap cells                                       95432    0.000    0.00
top level: hold buffers                                                      373    0.007    0.01
top level: port buffers                                                      246    0.002    0.00
top level: repair buffers and remapped gates                                8146    0.893    0.84
top level: scan and test mode buffers                                          2    0.000    0.00
top level: spare cells                                                       741    0.003    0.00
top level: top-level logic and ties                                           22    0.000    0.00
memories, fixed addition of the limits                                        18   26.000   24.32
memory: u_beam_sched.u_schedule_ram                                            1    2.774    2.59
memory: u_dci_extract.g_bank[*].u_traceback_ram                                2    5.552    5.19
memory: u_rate_recovery.u_queue.g_macro[*].u_sram                              2    5.553    5.20
memory: u_rate_recovery.u_slot_buffers.g_buffer[*].g_parity[*].u_sram          4   11.103   10.39
memory: u_scl_decoder.g_path[*].u_mem                                          8   43.419   40.62
memory: u_scl_decoder.u_mask.u_mem                                             1    2.774    2.60
total                                                                     168573  106.898  100.00
=====================================================================  =========  =======  ======

Power by kind of cell
~~~~~~~~~~~~~~~~~~~~~

======================================  ======  ========  =========  =======  ========  ======
kind                                     cells  internal  switching  leakage  total mW       %
======================================  ======  ========  =========  =======  ========  ======
memories (Liberty)                          18    68.798      0.057    2.320    71.176   66.58
clock gates                                106     0.095      0.027    0.028     0.150    0.14
clock tree buffers                        1324     1.453      1.669    0.069     3.192    2.99
flops                                    12884     3.685      0.141    0.087     3.913    3.66
hold buffers                               373     0.002      0.005    0.000     0.007    0.01
spare cells                                741     0.000      0.000    0.003     0.003    0.00
crossbar                                  6044     0.152      0.467    0.025     0.645    0.60
processing elements                       6074     0.304      0.632    0.061     0.997    0.93
memory input logic                        2279     0.004      0.047    0.001     0.053    0.05
other combinational                      43280     0.168      0.522    0.072     0.762    0.71
fill, tap and decap cells                95432     0.000      0.000    0.000     0.000    0.00
memories, fixed addition of the limits      18    26.000      0.000    0.000    26.000   24.32
total                                   168573   100.661      3.569    2.668   106.898  100.00
======================================  ======  ========  =========  =======  ========  ======

Kinds are taken in the order of the table. Clock gates are ICG cells, spares
excepted. Clock tree buffers are the tree builder's clkbuf_* cells and the
flow's macro_clock_buffer_*, macro_clock_repeater_*, clock_gate_repeater*
and reg_clock_delay_* buffers. Hold buffers are the hold<n> cells that the
take-back kept. The crossbar is every combinational cell whose register
sources are the select registers (curptr) and the operand registers alone,
with the port selects that feed it. The processing elements are every
other cell downstream of the select registers up to the next register, so
they include the input muxes of the stage and write-data registers, while
the two leaf elements of each path count as other combinational. Memory
input logic is the combinational cells within two levels before a memory's
data, address and enable pins. Every cell is placed by its connections,
whatever its name, so repair buffers fall in the kind around them.

Memories: clock edges against enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================================  =====  =========  ======  ======  ==========  ========  ===============
memory                                                         clock  M edges/s  enable    duty  we_in duty  clock mW  gated saving mW
=============================================================  =====  =========  ======  ======  ==========  ========  ===============
u_beam_sched.u_schedule_ram                                      clk      983.3   ce_in  0.0020      0.0000     2.645            2.640
u_dci_extract.g_bank[0].u_traceback_ram                          clk      983.3   ce_in  0.1199      0.0400     2.645            2.328
u_dci_extract.g_bank[1].u_traceback_ram                          clk      983.3   ce_in  0.1199      0.0400     2.645            2.328
u_rate_recovery.u_queue.g_macro[0].u_sram                        clk      983.3   ce_in  0.0351      0.0039     2.645            2.552
u_rate_recovery.u_queue.g_macro[1].u_sram                        clk      983.3   ce_in  0.0351      0.0039     2.645            2.552
u_rate_recovery.u_slot_buffers.g_buffer[0].g_parity[0].u_sram    clk      983.3   ce_in  0.0545      0.7983     2.645            2.501
u_rate_recovery.u_slot_buffers.g_buffer[0].g_parity[1].u_sram    clk      983.3   ce_in  0.0544      0.7983     2.645            2.501
u_rate_recovery.u_slot_buffers.g_buffer[1].g_parity[0].u_sram    clk      983.3   ce_in  0.0545      0.5841     2.645            2.501
u_rate_recovery.u_slot_buffers.g_buffer[1].g_parity[1].u_sram    clk      983.3   ce_in  0.0544      0.5841     2.645            2.501
u_scl_decoder.g_path[0].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[0].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[1].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[1].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[2].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[2].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[3].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[3].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[4].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[4].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[5].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[5].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[6].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[6].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.g_path[7].u_mem                                   rclk      983.3  ren_in  0.1881                 2.645            2.147
u_scl_decoder.g_path[7].u_mem                                   wclk      983.3  wen_in  0.0945                 2.645            2.395
u_scl_decoder.u_mask.u_mem                                       clk      983.3   ce_in  0.0019      0.0005     2.645            2.640
total                                                                                                          68.771           61.384
=============================================================  =====  =========  ======  ======  ==========  ========  ===============

Rates are per second over the workload, with the core clock at 983.3 M
cycles/s. A clock pin costs its Liberty energy at every edge, whatever the
enables, and the gated saving is the clock pins' power times the fraction
of time that the pin's own enable is low (ce_in for a single-port memory,
ren_in and wen_in for a register file). The duty of an enable stands for
the fraction of cycles it is asserted because the workload changes it only
after a clock edge. The gating cells' own power is not deducted.

Flops: new values against clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  =====  =====  =====================  ====================  ====================
flops of                     flops     mW  clock edges per cycle  loads per clock edge  hold-gating bound mW
===========================  =====  =====  =====================  ====================  ====================
u_scl_decoder (own logic)     2296  1.474                  0.617                 0.057                 1.294
u_scl_decoder.g_path[*]        568  0.642                  1.000                 0.058                 0.557
u_dci_extract                 1652  0.331                  0.202                 0.027                 0.307
u_rate_recovery.u_sequencer    303  0.217                  0.747                 0.012                 0.211
u_core_bridge                  209  0.201                  1.000                 0.017                 0.193
u_scl_decoder.g_lam5[*]       2048  0.199                  0.008                 0.448                 0.103
u_scl_decoder.g_lam4[*]       1024  0.110                  0.016                 0.403                 0.061
u_scl_decoder.g_psum[*]       1016  0.094                  0.084                 0.071                 0.077
u_rate_recovery.u_ingest       117  0.087                  0.753                 0.020                 0.082
u_scl_decoder.g_lam21[*]       384  0.085                  0.083                 0.321                 0.048
u_beam_sched                   178  0.083                  0.489                 0.000                 0.082
u_rate_recovery.u_gather       765  0.073                  0.060                 0.282                 0.041
u_scl_decoder.u_sorter         376  0.068                  0.080                 0.096                 0.034
u_scl_decoder.g_lam3[*]        512  0.065                  0.031                 0.369                 0.038
u_regbank                      742  0.057                  0.075                 0.018                 0.052
u_scl_decoder.u_mask           310  0.053                  0.175                 0.002                 0.051
u_rate_recovery.u_control       37  0.035                  1.000                 0.000                 0.034
u_rate_recovery.u_queue        266  0.024                  0.098                 0.001                 0.023
u_rate_recovery.u_gold          69  0.008                  0.107                 0.026                 0.007
reset synchronizers              8  0.006                  0.750                 0.000                 0.006
u_rate_recovery (own logic)      4  0.004                  1.000                 0.000                 0.004
total                        12884  3.913                  0.261                 0.055                 3.305
===========================  =====  =====  =====================  ====================  ====================

Clock edges per cycle are rising edges at the flops' own clock pins per
core cycle, so flops behind a clock gate show less than 1 and those on
reg_clk about 0.5. Loads per clock edge are output toggles over rising clock
edges, the fraction of edges at which a flop takes a new value. The bound
is each flop's internal power times the fraction of its edges without a new
value. It leaves out the clock tree that would also stop, and the power of
the gate and its enable logic that would be added.

Crossbar and processing element inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =============================================  ====  =========================  ===========
into                                                          from  nets  toggles per net per cycle  G toggles/s
===================  =============================================  ====  =========================  ===========
crossbar             operand registers (raw, g_lam*, lane selects)  4624                     0.0170       77.330
crossbar                                 select registers (curptr)   256                     0.0140        3.516
processing elements                              channel registers     1                     0.0311        0.031
processing elements                                       crossbar   621                     0.1985      121.181
processing elements                            other combinational  1088                     0.0891       95.343
processing elements                        other decoder registers    38                     0.1372        5.125
processing elements                      select registers (curptr)   206                     0.0121        2.460
===================  =============================================  ====  =========================  ===========

Toggles are those of the driver pin of each net into the kind, per net and
per core cycle. The activity file holds one rate and one duty for each pin
over the whole run, so it cannot tell whether a toggle fell in a cycle
whose result is used or in one where the stage that consumes it is idle.
That takes a cycle-by-cycle correlation of the inputs with the consuming
stage's enables in simulation.

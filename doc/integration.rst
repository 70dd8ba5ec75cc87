Integration notes
=================

Amagasaki-SCR is delivered as one hardened block, ``amagasaki_scr``, with its
GDS, LEF, Liberty views for the slow and fast corners, netlist, SPEF and the
constraints of both modes. These notes list what the repeater's top must
provide for the block to work as specified.

Clocks
------

``clk`` carries ``core_clk`` at 952.32 MHz (1,050.067 ps). ``s_axi_aclk``
carries ``reg_clk`` at half that rate from the same clock generator, with each
rising edge on a rising edge of ``clk``. The block times every path between
the two clocks as one core cycle with 25 ps of extra uncertainty, so the top
must deliver the two pins within 25 ps of each other at every corner. Both
pins carry the 100 MHz shift clock in scan shift.

The ECO revision runs ``core_clk`` at 983.04 MHz (1,017.253 ps) and
``reg_clk`` at half of it, with the same 25 ps rule.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low. Each must be
held low for at least 8 cycles of its own clock. They can be asserted alone,
in any order, in any cycle. The handshake outputs of a domain drop in the same
cycle as its reset pin, and the first transfer after release is taken at the
5th edge after the pin rises.

Ports and timing
----------------

The block's pin budgets are shares of the clock period, counted from the mean
clock arrival at its registers: LLR input 35%, symbol timing 45%, beam command
40%, AXI4-Lite and ``irq`` 55%. The top's own logic and wires must fit in the
rest of each period. Each port is characterized with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load.

The symbol timing and beam command pins stand on the two inner edges of the
notch that holds the beam controller. The pin order of each notch edge is
recorded with the layout (``runs/``), and the beam controller's pins should
follow it to keep the wires short. The beam command is sampled by the beam
controller exactly 4 core cycles after the strobe.

Power
-----

The block's supplies, ``VDD`` and ``VSS``, are reached on M9. The block's own
static drop is held within its share of the 2% limit, which the top must
allow for when it sums the drops of its levels.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the shift clock. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``,
seven in the core domain and one in the register domain. ``test_mode`` must be
0 and ``scan_en`` 0 in function.

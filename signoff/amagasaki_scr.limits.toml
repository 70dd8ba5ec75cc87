# Amagasaki-SCR sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is twice that, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# macro power for the static drop analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 1.2
fakeram7_256x32 = 1.0
fakeram7_64x28 = 0.4

[timing]
# asynchronous reset inputs, bounded to one core period
max_delay_ns = 1.05007

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# core clock, 952.32 MHz
[[timing.clock]]
name = ["clk", "core_clk"]
modes = ["func"]
period_ns = 1.05007
uncertainty_ns = [0.008, 0.0315]

# register clock, half the core clock
[[timing.clock]]
name = ["s_axi_aclk", "reg_clk"]
modes = ["func"]
period_ns = 2.10014
uncertainty_ns = [0.008, 0.063]

# LLR input
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# symbol timing
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_pct = [0.0, 45.0]

# beam command
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

# AXI4-Lite and interrupt, on the register clock
[[timing.port]]
name = ["s_axi_aw*", "s_axi_w*", "s_axi_b*", "s_axi_ar*", "s_axi_r*", "irq"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# every port and clock, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# decoder throughput, 512-point candidates back to back
[[goal]]
figure = "bench_candidate_cycles"
max = 2000

# outline at RTL freeze: the L's bounding box, 269.568 x 168.48 um, from 46%
# utilization over the area left by macros and halos
[[goal]]
figure = "die_area_um2"
max = 45417

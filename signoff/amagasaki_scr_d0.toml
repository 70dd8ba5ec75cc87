# Revision D0: C0 with each memory's clock gated by its own enable, closed at 983.04 MHz by the flow
include = "signoff/amagasaki_scr.limits.toml"
name = "amagasaki_scr-d0"
design = "design_d0.json"
patience = 3

related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/d0/syn/amagasaki_scr.synth.v"
def = "build/d0/flow/final.def"
gds = "build/d0/flow/final.gds"

# Power and static drop at SS, 0.63 V, where every target of the block holds
[power]
corner = "SS"

# modes, with the core clock at 8 times the NR base rate
[[mode]]
name = "func"
sdc = ["constraints/amagasaki_scr.func.sdc"]
vars = { CORE_PERIOD_PS = "1017.253" }

[[mode]]
name = "shift"
sdc = ["constraints/amagasaki_scr.shift.sdc"]

# The clock targets are the design description's (1.017253 and 2.034506 ns).
# The locked limits' clock entries bind first and stay as they are: their
# period is the longest allowed and their uncertainty the least.

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["llr_*", "sym_*", "beam_*", "s_axi_*", "irq", "scan_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# AXI4-Lite responses are OKAY or SLVERR only, so bit 0 of both is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), as the interface specifies"

# D0's aim: power at SS on the workload at least 10% below C0's 106.9 mW
# (run r24), from the same workload entry as C0's
[[goal]]
figure = "power_mw"
max = 96.2

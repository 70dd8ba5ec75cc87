# Revision B0: A1's function in the base layers, laid out afresh on A0's outline and pins
include = "signoff/amagasaki_scr.limits.toml"
name = "amagasaki_scr-b0"
design = "design_b0.json"
patience = 3

related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/b0/syn/amagasaki_scr.synth.v"
def = "build/b0/flow/final.def"
gds = "build/b0/flow/final.gds"

# Power and static drop at SS, 0.63 V, where every target of the block holds
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["constraints/amagasaki_scr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amagasaki_scr.shift.sdc"]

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

include = "signoff/marshfield_dfe.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/marshfield_dfe.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES

[[mode]]
name = "w"
sdc = ["constraints/w.sdc"]

[[mode]]
name = "n"
sdc = ["constraints/n.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# PORT ENVIRONMENT
# Clocks come from the BUFx8 that ends the modem's clock spine, data from a BUFx4 of the
# neighbouring block; every output sees a BUFx4 input and about 50 um of wire.

[[timing.port]]
name = ["clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In shift every port is timed against scan_clk with 2 ns outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

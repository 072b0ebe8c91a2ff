# Sassuolo-SD sign-off configuration

include = "signoff/sassuolo_sd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sassuolo_sd/1_synth.v"
odb = "build/sassuolo_sd/6_final.odb"
gds = "build/sassuolo_sd/6_final.gds"

# Register files and profile table
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; functional mode holds scan_en low"

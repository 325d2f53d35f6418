# Lambent-BRP sign-off configuration
include = "signoff/brp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/brp/1_synth.v"
odb = "build/brp/final.odb"
gds = "build/brp/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/brp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/brp_shift.sdc"]

# SRAM macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

include = "signoff/larches_bfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/larches_bfe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/larches_bfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larches_bfe_shift.sdc"]

# memories, with the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched by location after global placement"

# scan ports in functional mode, held to the sample-bus budget so that the chain ends stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

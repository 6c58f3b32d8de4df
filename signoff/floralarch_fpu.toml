include = "signoff/floralarch_fpu.limits.toml"
design = "design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu/1_synth.v"
def = "build/floralarch_fpu/final.def"
gds = "build/floralarch_fpu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[rebuilt]]
committed = "views/floralarch_fpu.lef"
built = "build/floralarch_fpu/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/floralarch_fpu_*.lib"
built = "build/floralarch_fpu/handoff/floralarch_fpu_*.lib"

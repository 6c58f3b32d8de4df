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
sdc = ["constraints/scaled_macro/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaled_macro/shift.sdc"]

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

# The upset bench's port-only form: rollbacks over entries of both threads, and checkpoint words
# upset through the macro model's own hook, so that the ECC decoders' compares are tested.
[[extra_bench]]
top = "upset_tb"
files = ["tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset",
            "+test=rollback",
            "+test=ecc +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

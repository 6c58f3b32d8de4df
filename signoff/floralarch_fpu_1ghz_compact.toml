# Release 1.5, the compact build: release 1.4's function laid out anew at 1 GHz in an outline of
# 140.508 x 93.69 um, with spares designed in
include = "signoff/floralarch_fpu_1ghz_compact.limits.toml"
name = "floralarch_fpu_1ghz_compact"
design = "build/floralarch_fpu_1ghz_compact/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_1ghz_compact/1_synth.v"
def = "build/floralarch_fpu_1ghz_compact/final.def"
gds = "build/floralarch_fpu_1ghz_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["build/floralarch_fpu_1ghz_compact/src/tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, the spare flops with them"

[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_1ghz_compact/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset +period_ns=1",
            "+test=rollback +period_ns=1",
            "+test=write +period_ns=1",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

[[rebuilt]]
committed = "views/release_1_5/floralarch_fpu.lef"
built = "build/floralarch_fpu_1ghz_compact/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_5/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_1ghz_compact/handoff/floralarch_fpu_*.lib"

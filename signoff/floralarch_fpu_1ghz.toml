# Release 1.2: the 1 GHz grade of release 1.1, a new layout from synthesis of the patched sources in
# release 1.0's outline, pins and pin order, with SLVT cells beside the RVT and LVT ones
include = "signoff/floralarch_fpu_1ghz.limits.toml"
name = "floralarch_fpu_1ghz"
design = "build/floralarch_fpu_1ghz/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_1ghz/1_synth.v"
def = "build/floralarch_fpu_1ghz/final.def"
gds = "build/floralarch_fpu_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The grade takes the core's slot of release 1.0: the same outline, ports, pins and pin order. Its cells,
# wires and clock tree are a new layout, which only these four are held to.
[frozen]
start = "build/floralarch_fpu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a faster grade for the same slot in the core: the core's wiring to the block does not change"

# The upset bench's port-only form, with the write-back case of release 1.1, at the grade's period
[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_1ghz/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset +period_ns=1",
            "+test=rollback +period_ns=1",
            "+test=write +period_ns=1",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

[[rebuilt]]
committed = "views/release_1_2/floralarch_fpu.lef"
built = "build/floralarch_fpu_1ghz/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_2/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_1ghz/handoff/floralarch_fpu_*.lib"

# Release 1.3: the low-power build of the 1 GHz grade, a new layout from synthesis of the grade's sources
# with the macros' clock gates, in release 1.0's outline, pins and pin order
include = "signoff/floralarch_fpu_1ghz_lp.limits.toml"
name = "floralarch_fpu_1ghz_lp"
design = "build/floralarch_fpu_1ghz_lp/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_1ghz_lp/1_synth.v"
def = "build/floralarch_fpu_1ghz_lp/final.def"
gds = "build/floralarch_fpu_1ghz_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["build/floralarch_fpu_1ghz_lp/src/tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The low-power build takes the core's slot of release 1.0: the same outline, ports, pins and pin order.
# Its cells, wires and clock tree are a new layout, which only these four are held to.
[frozen]
start = "build/floralarch_fpu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a low-power build of the 1 GHz grade for the same slot in the core: the core's wiring to the block does not change"

# The upset bench's port-only form, with the write-back case of release 1.1, at the grade's period
[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_1ghz_lp/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset +period_ns=1",
            "+test=rollback +period_ns=1",
            "+test=write +period_ns=1",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

[[rebuilt]]
committed = "views/release_1_3/floralarch_fpu.lef"
built = "build/floralarch_fpu_1ghz_lp/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_3/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_1ghz_lp/handoff/floralarch_fpu_*.lib"

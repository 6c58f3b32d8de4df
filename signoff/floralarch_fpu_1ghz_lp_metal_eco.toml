# Release 1.4, metal-only ECO: the spare-cell base with spares connected in metal and vias, so that a retire
# dropped under a masked checker 10 frees the entry of a failed transfer
include = "signoff/floralarch_fpu_1ghz_lp_metal_eco.limits.toml"
name = "floralarch_fpu_1ghz_lp_metal_eco"
design = "build/floralarch_fpu_1ghz_lp_metal_eco/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_1ghz_lp_metal_eco/1_synth.v"
def = "build/floralarch_fpu_1ghz_lp_metal_eco/final.def"
gds = "build/floralarch_fpu_1ghz_lp_metal_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["build/floralarch_fpu_1ghz_lp_metal_eco/src/tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the spare flops join the chains in the base"

# Only wires and vias change: no cell is added, removed, moved or resized, fill included, and the block
# keeps its outline, pins and pin order.
[frozen]
start = "build/floralarch_fpu_1ghz_lp_spares/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on the spare-cell base: spares and existing pins are reconnected and only the changed nets are routed again"

[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_1ghz_lp_metal_eco/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset +period_ns=1",
            "+test=rollback +period_ns=1",
            "+test=write +period_ns=1",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +period_ns=1 +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

[[rebuilt]]
committed = "views/release_1_4/floralarch_fpu.lef"
built = "build/floralarch_fpu_1ghz_lp_metal_eco/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_4/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_1ghz_lp_metal_eco/handoff/floralarch_fpu_*.lib"

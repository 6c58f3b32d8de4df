# Release 1.4, spare-cell base: release 1.3's routed layout with spare cells placed on free sites before
# fill, routed incrementally and filled again
include = "signoff/floralarch_fpu_1ghz_lp_spares.limits.toml"
name = "floralarch_fpu_1ghz_lp_spares"
design = "build/floralarch_fpu_1ghz_lp/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_1ghz_lp/1_synth.v"
def = "build/floralarch_fpu_1ghz_lp_spares/final.def"
gds = "build/floralarch_fpu_1ghz_lp_spares/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the spare flops join the chains"

# Every cell of release 1.3 keeps its place. The spares, their tie cells and any hold buffer of their scan
# links are added on free sites, and the block keeps release 1.3's outline, pins and pin order.
[frozen]
start = "build/floralarch_fpu_1ghz_lp/5_3_eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "spare cells are added to release 1.3's routed layout before fill, so that its timing stands and a later change needs metal only"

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

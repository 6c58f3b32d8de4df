# Release 1.0.1: release 1.0 with the reset and injection mends, two ECOs on the routed database of release
# 1.0, timed with the checkpoint macros scaled to each corner
include = "signoff/floralarch_fpu.limits.toml"
name = "floralarch_fpu_reset_eco"
design = "build/floralarch_fpu_reset_eco_inject/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_reset_eco_inject/1_synth.v"
def = "build/floralarch_fpu_reset_eco_inject/final.def"
gds = "build/floralarch_fpu_reset_eco_inject/final.gds"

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

# The injection mend starts from the routed database of the reset mend, itself an ECO on release 1.0's.
# Fill and decap cells are taken out to make room and put back, which the placement comparison does not
# count.
[frozen]
start = "build/floralarch_fpu_reset_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: cells are only added, every cell of the reset mend's layout keeps its place, and the block keeps its pins"

[[rebuilt]]
committed = "views/release_1_0_1/floralarch_fpu.lef"
built = "build/floralarch_fpu_reset_eco_inject/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_0_1/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_reset_eco_inject/handoff/floralarch_fpu_*.lib"

# The injection mend's nine gates, the parity tree of ck_norm_parity[0] copied whole from the patched
# synthesis (140 cells), and the buffers that repair may add
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 400

# The upset bench of release 1.0, on the patched sources
[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_reset_eco_inject/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset",
            "+test=rollback",
            "+test=ecc +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

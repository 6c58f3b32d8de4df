# Release 1.1: the patched RTL and its ECO on the routed database of release 1.0
include = "signoff/floralarch_fpu.limits.toml"
name = "floralarch_fpu_eco"
design = "build/floralarch_fpu_eco/src/design.json"
patience = 3

[timing]
max_slew_ns = 0.12
max_fanout = 32

[files]
synth = "build/floralarch_fpu_eco/1_synth.v"
def = "build/floralarch_fpu_eco/final.def"
gds = "build/floralarch_fpu_eco/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the ECO's flops join the chains"

# The ECO starts from the routed database of release 1.0. Fill and decap cells are taken out to make
# room and put back, which the placement comparison does not count, and the new flops hang on the clock
# tree of their registers' clock gate, which only the clock-tree comparison (not kept) would see.
[frozen]
start = "build/floralarch_fpu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: cells are only added, every 1.0 cell keeps its place, and the block keeps its pins"

[[rebuilt]]
committed = "views/release_1_1/floralarch_fpu.lef"
built = "build/floralarch_fpu_eco/handoff/floralarch_fpu.lef"

[[rebuilt]]
committed = "views/release_1_1/floralarch_fpu_*.lib"
built = "build/floralarch_fpu_eco/handoff/floralarch_fpu_*.lib"

# The cells and nets that the change may touch, from the specification (Release 1.1, Size of the change)
[[goal]]
figure = "cells_added"
max = 7000

[[goal]]
figure = "nets_rerouted"
max = 14500

[[extra_bench]]
top = "upset_tb"
files = ["build/floralarch_fpu_eco/src/tb/upset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=upset",
            "+test=rollback",
            "+test=write",
            "+test=ecc +fakeram_flip_bits=1 +fakeram_flip_addr=0 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=100000 +fakeram_flip_addr=15 +fakeram_flip_cycle=120 +fakeram_flip_every=160 +fakeram_flip_count=46",
            "+test=ecc +fakeram_flip_bits=800000010 +fakeram_flip_addr=11 +fakeram_flip_cycle=120"]

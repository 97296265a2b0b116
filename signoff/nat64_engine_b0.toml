# Engine top level sign-off, revision B0
include = ["signoff/nat64_engine.limits.toml", "signoff/nat64_engine.bumps.toml", "signoff/nat64_engine.common.toml"]
design = "signoff/designs/nat64_engine.json"

[files]
synth = "build/nat64_engine/synth/nat64_engine.v"
def = "build/nat64_engine/eco/nat64_engine.def"
gds = "build/nat64_engine/eco/nat64_engine.gds"

# Hardened slice after its own ECO, judged by its B0 run
[[macro]]
name = "nat64_slice"
lef = "build/nat64_slice/views_b0/nat64_slice.lef"
gds = "build/nat64_slice/eco/nat64_slice.gds"
lib = { slow = "build/nat64_slice/views_b0/nat64_slice_slow.lib", typical = "build/nat64_slice/views_b0/nat64_slice_typical.lib", fast = "build/nat64_slice/views_b0/nat64_slice_fast.lib" }
model = ["rtl/slice/nat64_slice.sv"]
report = "build/signoff/nat64_slice_b0/report.json"

# Modes, with the B0 hold uncertainty and data slew limit
[[mode]]
name = "func"
sdc = ["constraints/nat64_engine.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_engine.shift.b0.sdc"]

# The ECO starts from the A0 routed database, and keeps everything but the
# sizes and places of the cells that repair hold and slew
[frozen]
start = "build/nat64_engine/final/nat64_engine.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]

# The ECO's budget against the 52,125 cells placed in the A0 database with
# its 688 spare cells (taps, fill, decap, macros and slices not counted):
# 2% added is 1,042 cells and 3% moved is 1,563
[[goal]]
figure = "cells_added"
max = 1042

[[goal]]
figure = "cells_moved"
max = 1563

# Engine top level sign-off, revision B1
include = ["signoff/nat64_engine.limits.toml", "signoff/nat64_engine.bumps.toml", "signoff/nat64_engine.common.toml"]
design = "signoff/designs/nat64_engine_b1.json"

[files]
synth = "build/nat64_engine/synth_b1/nat64_engine.v"
def = "build/nat64_engine/b1/nat64_engine.def"
gds = "build/nat64_engine/b1/nat64_engine.gds"

# Hardened slice at B0, judged by its B0 run
[[macro]]
name = "nat64_slice"
lef = "build/nat64_slice/views_b0/nat64_slice.lef"
gds = "build/nat64_slice/eco/nat64_slice.gds"
lib = { slow = "build/nat64_slice/views_b0/nat64_slice_slow.lib", typical = "build/nat64_slice/views_b0/nat64_slice_typical.lib", fast = "build/nat64_slice/views_b0/nat64_slice_fast.lib" }
model = ["rtl/slice/nat64_slice.sv"]
report = "build/signoff/nat64_slice_b0/report.json"

# Modes, with B0's constraints
[[mode]]
name = "func"
sdc = ["constraints/nat64_engine.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_engine.shift.b0.sdc"]

# The ECO starts from the B0 routed database and only connects spare cells
# that the layout already carries: no cell is added or moved, and only the
# nets whose pins the patch changes, with the held nets that cross its
# spares, are routed again
[frozen]
start = "build/nat64_engine/eco/nat64_engine.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch routes 167 nets again: the 30 nets that its spare gates drive,
# 5 tap nets from spare buffers, the 13 tie nets whose spares it takes, 46
# existing nets that gain a spare input or lose a register's data pin, and
# 73 held nets whose M1 or M2 wiring crosses a taken spare (runs/eco_b1_4)
[[goal]]
figure = "nets_rerouted"
max = 167

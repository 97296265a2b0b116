# Session slice sign-off, revision B0
include = ["signoff/nat64_slice.limits.toml", "signoff/nat64_slice.common.toml"]
design = "signoff/designs/nat64_slice.json"

[files]
synth = "build/nat64_slice/synth/nat64_slice.v"
def = "build/nat64_slice/eco/nat64_slice.def"
gds = "build/nat64_slice/eco/nat64_slice.gds"

# Modes, with the B0 hold uncertainty and data slew limit
[[mode]]
name = "func"
sdc = ["constraints/nat64_slice.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_slice.shift.b0.sdc"]

# The ECO starts from the A0 routed database, and keeps everything but the
# sizes and places of the cells that repair hold and slew
[frozen]
start = "build/nat64_slice/final/nat64_slice.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "ports"]

# The ECO's budget against the 30,291 cells placed in the A0 database with
# its 416 spare cells (taps, fill, decap and macros not counted): 2% added
# is 605 cells and 3% moved is 908
[[goal]]
figure = "cells_added"
max = 605

[[goal]]
figure = "cells_moved"
max = 908

# Engine top level sign-off, revision A0
include = ["signoff/nat64_engine.limits.toml", "signoff/nat64_engine.bumps.toml", "signoff/nat64_engine.common.toml"]
design = "signoff/designs/nat64_engine.json"

# Layout stage under judgement: final, or place for the placed checks
[vars]
layout = "final"

[files]
synth = "build/nat64_engine/synth/nat64_engine.v"
def = "build/nat64_engine/$layout/nat64_engine.def"
gds = "build/nat64_engine/$layout/nat64_engine.gds"

# Hardened slice, from its own build
[[macro]]
name = "nat64_slice"
lef = "build/nat64_slice/views/nat64_slice.lef"
gds = "build/nat64_slice/final/nat64_slice.gds"
lib = { slow = "build/nat64_slice/views/nat64_slice_slow.lib", typical = "build/nat64_slice/views/nat64_slice_typical.lib", fast = "build/nat64_slice/views/nat64_slice_fast.lib" }
model = ["rtl/slice/nat64_slice.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nat64_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_engine.shift.sdc"]

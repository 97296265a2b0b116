# Session slice sign-off, revision A0
include = ["signoff/nat64_slice.limits.toml", "signoff/nat64_slice.common.toml"]
design = "signoff/designs/nat64_slice.json"

# Layout stage under judgement: final, or place for the placed checks
[vars]
layout = "final"

[files]
synth = "build/nat64_slice/synth/nat64_slice.v"
def = "build/nat64_slice/$layout/nat64_slice.def"
gds = "build/nat64_slice/$layout/nat64_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nat64_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_slice.shift.sdc"]

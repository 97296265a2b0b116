# Engine top level sign-off
include = ["signoff/nat64_engine.limits.toml", "signoff/nat64_engine.bumps.toml"]
design = "signoff/designs/nat64_engine.json"

# Layout stage under judgement: final, or place for the placed checks
[vars]
layout = "final"

[files]
synth = "build/nat64_engine/synth/nat64_engine.v"
def = "build/nat64_engine/$layout/nat64_engine.def"
gds = "build/nat64_engine/$layout/nat64_engine.gds"

# Kit macros with the project's models, the slice's two included
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Hardened slice, from its own build
[[macro]]
name = "nat64_slice"
lef = "build/nat64_slice/views/nat64_slice.lef"
gds = "build/nat64_slice/final/nat64_slice.gds"
lib = { slow = "build/nat64_slice/views/nat64_slice_slow.lib", typical = "build/nat64_slice/views/nat64_slice_typical.lib", fast = "build/nat64_slice/views/nat64_slice_fast.lib" }
model = ["rtl/slice/nat64_slice.sv"]

# Scan chain ends in functional use, which carry no data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nat64_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nat64_engine.shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by two-flop synchronizers of its own clock, and the core reset also by one on the fabric clock"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.request", "u_register_access.acknowledge", "u_register_access.core_ready"]
reason = "four-phase request and acknowledge, each bit through a two-flop synchronizer"

# Register access data
[[crossing]]
scheme = "qualified"
from = ["u_register_access.hold_write", "u_register_access.hold_address", "u_register_access.hold_write_data", "u_engine_registers.access_read_data", "u_engine_registers.access_error"]
reason = "held address and write data, loaded only while the request is low, and the core's answer, which holds still while the acknowledge that qualifies it is high"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Activity from the sustained workload
[power]
workload = "test=workload"

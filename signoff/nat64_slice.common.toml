# Session slice, sign-off settings of both revisions

# Kit macros with the project's models, the top's two for the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Port budgets from the top's floorplan, as derived in the functional SDC
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.025, 0.70]
output_ns = [-0.025, 0.70]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.025, 3.5]
output_ns = [-0.025, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Activity from the slice's own workload run, up to the cycle at which the
# engine's workload run ends
[power]
workload = "test=workload"
to_ns = "workload_end_ns"

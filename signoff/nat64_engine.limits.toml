# Bayou-NAT engine, top level: the specification's limits for revision A0
kind = "block"
kit = "asap7"

# planned size of the top's own logic (16,000 cells), doubled as a ceiling
cells = 32000

# share of the 3% static drop budget; the slices take the rest
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# data nets, A0
[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# ready signals take the opposite direction's figure of their stream
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# tester timing at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# macro power for the drop analysis (estimates)
[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# sustained headers per 1,000 cycles: 950 at a tracking depth of 7 to 12, 900 at 6
[[goal]]
figure = "throughput_margin_per_kcycle"
value = "bench_headers_per_kcycle - 950 + 50 * max(0, 7 - bench_tracking_depth)"
min = 0

[[goal]]
figure = "bench_tracking_depth"
min = 6
max = 12

# outline at RTL freeze: the slices, the three 12 um channels and the 1.6:1
# ratio set it at 392.7 x 245.4 um; at 52% the top's own cells would need an
# outline smaller than the cluster of slices, so the utilization cannot set it
[[goal]]
figure = "die_area_um2"
max = 96400

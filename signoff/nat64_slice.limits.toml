# Bayou-NAT session slice partition: the specification's limits for revision A0
kind = "block"
kit = "asap7"

# planned size of one slice (21,000 cells), doubled as a ceiling
cells = 42000

# share of the 3% static drop budget; the top takes the rest
[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# data nets, A0
[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# macro power for the drop analysis (estimates)
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

# outline at RTL freeze: the 53% starting utilization gives about 15,770 um2
# for the cells measured beside 8,708 um2 of macros; the rest is row and site grid
[[goal]]
figure = "die_area_um2"
max = 15900

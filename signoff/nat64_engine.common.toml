# Engine top level, sign-off settings of both revisions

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

# Scan chain ends in functional use, which carry no data
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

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

# Egress flag bits 7 to 2, reason bits 7 to 4 and bytes 54 to 63 are zero
[[allow]]
what = "constant_output"
names = [
  "out_tdata[418]", "out_tdata[419]", "out_tdata[420]", "out_tdata[421]", "out_tdata[422]", "out_tdata[423]", "out_tdata[428]", "out_tdata[429]",
  "out_tdata[430]", "out_tdata[431]", "out_tdata[432]", "out_tdata[433]", "out_tdata[434]", "out_tdata[435]", "out_tdata[436]", "out_tdata[437]",
  "out_tdata[438]", "out_tdata[439]", "out_tdata[440]", "out_tdata[441]", "out_tdata[442]", "out_tdata[443]", "out_tdata[444]", "out_tdata[445]",
  "out_tdata[446]", "out_tdata[447]", "out_tdata[448]", "out_tdata[449]", "out_tdata[450]", "out_tdata[451]", "out_tdata[452]", "out_tdata[453]",
  "out_tdata[454]", "out_tdata[455]", "out_tdata[456]", "out_tdata[457]", "out_tdata[458]", "out_tdata[459]", "out_tdata[460]", "out_tdata[461]",
  "out_tdata[462]", "out_tdata[463]", "out_tdata[464]", "out_tdata[465]", "out_tdata[466]", "out_tdata[467]", "out_tdata[468]", "out_tdata[469]",
  "out_tdata[470]", "out_tdata[471]", "out_tdata[472]", "out_tdata[473]", "out_tdata[474]", "out_tdata[475]", "out_tdata[476]", "out_tdata[477]",
  "out_tdata[478]", "out_tdata[479]", "out_tdata[480]", "out_tdata[481]", "out_tdata[482]", "out_tdata[483]", "out_tdata[484]", "out_tdata[485]",
  "out_tdata[486]", "out_tdata[487]", "out_tdata[488]", "out_tdata[489]", "out_tdata[490]", "out_tdata[491]", "out_tdata[492]", "out_tdata[493]",
  "out_tdata[494]", "out_tdata[495]", "out_tdata[496]", "out_tdata[497]", "out_tdata[498]", "out_tdata[499]", "out_tdata[500]", "out_tdata[501]",
  "out_tdata[502]", "out_tdata[503]", "out_tdata[504]", "out_tdata[505]", "out_tdata[506]", "out_tdata[507]", "out_tdata[508]", "out_tdata[509]",
  "out_tdata[510]", "out_tdata[511]",
]
reason = "the egress beat's flag bits 7 to 2 (byte 52), the high nibble of the reason byte (byte 53) and bytes 54 to 63 are zero by the specification"

# Ignored ingress and bus inputs
[[allow]]
what = "unread_input"
names = [
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "in_tdata[421]", "in_tdata[422]", "in_tdata[423]", "in_tdata[424]", "in_tdata[425]",
  "in_tdata[426]", "in_tdata[427]", "in_tdata[428]", "in_tdata[429]", "in_tdata[430]", "in_tdata[431]", "in_tdata[432]", "in_tdata[433]",
  "in_tdata[434]", "in_tdata[435]", "in_tdata[436]", "in_tdata[437]", "in_tdata[438]", "in_tdata[439]", "in_tdata[440]", "in_tdata[441]",
  "in_tdata[442]", "in_tdata[443]", "in_tdata[444]", "in_tdata[445]", "in_tdata[446]", "in_tdata[447]", "in_tdata[448]", "in_tdata[449]",
  "in_tdata[450]", "in_tdata[451]", "in_tdata[452]", "in_tdata[453]", "in_tdata[454]", "in_tdata[455]", "in_tdata[456]", "in_tdata[457]",
  "in_tdata[458]", "in_tdata[459]", "in_tdata[460]", "in_tdata[461]", "in_tdata[462]", "in_tdata[463]", "in_tdata[464]", "in_tdata[465]",
  "in_tdata[466]", "in_tdata[467]", "in_tdata[468]", "in_tdata[469]", "in_tdata[470]", "in_tdata[471]", "in_tdata[472]", "in_tdata[473]",
  "in_tdata[474]", "in_tdata[475]", "in_tdata[476]", "in_tdata[477]", "in_tdata[478]", "in_tdata[479]", "in_tdata[480]", "in_tdata[481]",
  "in_tdata[482]", "in_tdata[483]", "in_tdata[484]", "in_tdata[485]", "in_tdata[486]", "in_tdata[487]", "in_tdata[488]", "in_tdata[489]",
  "in_tdata[490]", "in_tdata[491]", "in_tdata[492]", "in_tdata[493]", "in_tdata[494]", "in_tdata[495]", "in_tdata[496]", "in_tdata[497]",
  "in_tdata[498]", "in_tdata[499]", "in_tdata[500]", "in_tdata[501]", "in_tdata[502]", "in_tdata[503]", "in_tdata[504]", "in_tdata[505]",
  "in_tdata[506]", "in_tdata[507]", "in_tdata[508]", "in_tdata[509]", "in_tdata[510]", "in_tdata[511]",
]
reason = "the specification ignores ingress flag bits 7 to 5 (byte 52) and bytes 53 to 63, hburst and hprot, and handles each beat of a burst as a single transfer, so htrans[0] (sequential or not) is not read"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Activity from the sustained workload
[power]
workload = "test=workload"

{
  "top": "nat64_slice",
  "files": [
    "rtl/common/nat64_pkg.sv",
    "rtl/slice/slice_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1rw_256x128.sv",
    "rtl/common/regfile_1r1w_128x64.sv",
    "rtl/slice/slice_age_select.sv",
    "rtl/slice/slice_entry.sv",
    "rtl/slice/slice_table.sv",
    "rtl/slice/slice_request.sv",
    "rtl/slice/slice_bucket_data.sv",
    "rtl/slice/slice_decide.sv",
    "rtl/slice/slice_update.sv",
    "rtl/slice/slice_writer.sv",
    "rtl/slice/slice_commit.sv",
    "rtl/slice/slice_port_buffer.sv",
    "rtl/slice/slice_aging.sv",
    "rtl/slice/slice_sweep.sv",
    "rtl/slice/slice_response.sv",
    "rtl/slice/slice_pipeline.sv",
    "rtl/slice/nat64_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_slice_ports",
    "files": [
      "tb/unit/slice/tb_slice_ports.sv"
    ],
    "inc": [
      "tb/unit/slice"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nat64_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nat64_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 6146",
      "RFC 6052",
      "RFC 7915",
      "RFC 1624"
    ]
  }
}

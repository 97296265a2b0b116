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
    "top": "nat64_engine_tb",
    "files": [
      "rtl/engine/checksum_pkg.sv",
      "rtl/engine/engine_pkg.sv",
      "rtl/common/sync_bit.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_1rw_256x256.sv",
      "rtl/common/regfile_1r1w_64x64.sv",
      "rtl/engine/skid_buffer.sv",
      "rtl/engine/register_fifo.sv",
      "rtl/engine/tag_allocator.sv",
      "rtl/engine/header_park.sv",
      "rtl/engine/slice_hash.sv",
      "rtl/engine/pool_match.sv",
      "rtl/engine/ingress_classify.sv",
      "rtl/engine/shift_queue.sv",
      "rtl/engine/reverse_map.sv",
      "rtl/engine/order_hold.sv",
      "rtl/engine/dispatch.sv",
      "rtl/engine/response_merge.sv",
      "rtl/engine/header_rebuild.sv",
      "rtl/engine/port_allocator.sv",
      "rtl/engine/engine_control.sv",
      "rtl/engine/register_access.sv",
      "rtl/engine/engine_registers.sv",
      "rtl/engine/tick_counter.sv",
      "rtl/engine/nat64_engine.sv",
      "tb/nat64_report_pkg.sv",
      "tb/nat64_tb_pkg.sv",
      "tb/nat64_stream_source.sv",
      "tb/nat64_stream_sink.sv",
      "tb/nat64_ahb_master.sv",
      "tb/nat64_scoreboard.sv",
      "tb/nat64_assertions.sv",
      "tb/nat64_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=inbound_heavy",
      "+test=translate",
      "+test=latency",
      "+test=pool",
      "+test=aging",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=mixed +seed=2",
      "+test=churn"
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

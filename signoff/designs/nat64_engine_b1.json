{
  "top": "nat64_engine",
  "files": [
    "build/b1/source/rtl/common/nat64_pkg.sv",
    "build/b1/source/rtl/slice/slice_pkg.sv",
    "build/b1/source/rtl/engine/checksum_pkg.sv",
    "build/b1/source/rtl/engine/engine_pkg.sv",
    "build/b1/source/rtl/common/clock_gate.sv",
    "build/b1/source/rtl/common/sram_1rw_256x128.sv",
    "build/b1/source/rtl/common/regfile_1r1w_128x64.sv",
    "build/b1/source/rtl/slice/slice_age_select.sv",
    "build/b1/source/rtl/slice/slice_entry.sv",
    "build/b1/source/rtl/slice/slice_table.sv",
    "build/b1/source/rtl/slice/slice_request.sv",
    "build/b1/source/rtl/slice/slice_bucket_data.sv",
    "build/b1/source/rtl/slice/slice_decide.sv",
    "build/b1/source/rtl/slice/slice_update.sv",
    "build/b1/source/rtl/slice/slice_writer.sv",
    "build/b1/source/rtl/slice/slice_commit.sv",
    "build/b1/source/rtl/slice/slice_port_buffer.sv",
    "build/b1/source/rtl/slice/slice_aging.sv",
    "build/b1/source/rtl/slice/slice_sweep.sv",
    "build/b1/source/rtl/slice/slice_response.sv",
    "build/b1/source/rtl/slice/slice_pipeline.sv",
    "build/b1/source/rtl/slice/nat64_slice.sv",
    "build/b1/source/rtl/common/sync_bit.sv",
    "build/b1/source/rtl/common/reset_sync.sv",
    "build/b1/source/rtl/common/sram_1rw_256x256.sv",
    "build/b1/source/rtl/common/regfile_1r1w_64x64.sv",
    "build/b1/source/rtl/engine/skid_buffer.sv",
    "build/b1/source/rtl/engine/register_fifo.sv",
    "build/b1/source/rtl/engine/tag_allocator.sv",
    "build/b1/source/rtl/engine/header_park.sv",
    "build/b1/source/rtl/engine/slice_hash.sv",
    "build/b1/source/rtl/engine/pool_match.sv",
    "build/b1/source/rtl/engine/ingress_classify.sv",
    "build/b1/source/rtl/engine/shift_queue.sv",
    "build/b1/source/rtl/engine/reverse_map.sv",
    "build/b1/source/rtl/engine/order_hold.sv",
    "build/b1/source/rtl/engine/dispatch.sv",
    "build/b1/source/rtl/engine/response_merge.sv",
    "build/b1/source/rtl/engine/header_rebuild.sv",
    "build/b1/source/rtl/engine/port_allocator.sv",
    "build/b1/source/rtl/engine/engine_control.sv",
    "build/b1/source/rtl/engine/register_access.sv",
    "build/b1/source/rtl/engine/engine_registers.sv",
    "build/b1/source/rtl/engine/tick_counter.sv",
    "build/b1/source/rtl/engine/nat64_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nat64_engine_tb",
    "files": [
      "build/b1/source/tb/nat64_report_pkg.sv",
      "build/b1/source/tb/nat64_tb_pkg.sv",
      "build/b1/source/tb/nat64_stream_source.sv",
      "build/b1/source/tb/nat64_stream_sink.sv",
      "build/b1/source/tb/nat64_ahb_master.sv",
      "build/b1/source/tb/nat64_scoreboard.sv",
      "build/b1/source/tb/nat64_assertions.sv",
      "build/b1/source/tb/nat64_engine_tb.sv"
    ],
    "inc": [
      "build/b1/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/b1/source/model/nat64_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "nat64_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nat64_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin_per_kcycle",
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

{
  "top": "hjp_slice",
  "files": [
    "rtl/common/hjp_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/filter_ram_wrap.sv",
    "rtl/common/regfile_128x64_wrap.sv",
    "rtl/common/regfile_64x64_wrap.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/slice/compare.sv",
    "rtl/slice/entry_limit.sv",
    "rtl/slice/hjp_slice.sv",
    "rtl/slice/issue.sv",
    "rtl/slice/match_queue.sv",
    "rtl/slice/mbist_slice.sv",
    "rtl/slice/probe_queue.sv",
    "rtl/slice/reissue_queue.sv",
    "rtl/slice/result_fifo.sv",
    "rtl/slice/scoreboard.sv",
    "rtl/slice/slice_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hjp_engine_tb",
    "files": [
      "rtl/engine/hjp_engine.sv",
      "rtl/engine/jtag_tap.sv",
      "rtl/engine/mbist_top.sv",
      "rtl/engine/mem_port.sv",
      "rtl/engine/probe_filter.sv",
      "rtl/engine/probe_hash.sv",
      "rtl/engine/probe_in.sv",
      "rtl/engine/probe_steer.sv",
      "rtl/engine/result_merge.sv",
      "rtl/engine/skid_buffer.sv",
      "rtl/engine/top_regs.sv",
      "rtl/engine/tuple_delay.sv",
      "tb/hjp_tb_pkg.sv",
      "tb/hjp_tb_memory.sv",
      "tb/hjp_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_slice0",
    "data": [
      "tests/cases/crc32c_vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=chains",
      "+test=replay",
      "+test=filter",
      "+test=one_slice +then=gates_open",
      "+test=idle",
      "+test=core_reset",
      "+test=ring",
      "+test=mbist",
      "+test=mbist +mbist_stuck",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hjp_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hjp_slice/config.mk",
    "sdc": [
      "constraints/hjp_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "hjp_slice",
  "files": [
    "build/relayout/src/rtl/common/hjp_pkg.sv",
    "build/relayout/src/rtl/common/cdc_sync.sv",
    "build/relayout/src/rtl/common/clock_gate.sv",
    "build/relayout/src/rtl/common/filter_ram_wrap.sv",
    "build/relayout/src/rtl/common/regfile_128x64_wrap.sv",
    "build/relayout/src/rtl/common/regfile_64x64_wrap.sv",
    "build/relayout/src/rtl/common/reset_sync.sv",
    "build/relayout/src/rtl/common/ring_node.sv",
    "build/relayout/src/rtl/slice/compare.sv",
    "build/relayout/src/rtl/slice/entry_limit.sv",
    "build/relayout/src/rtl/slice/hjp_slice.sv",
    "build/relayout/src/rtl/slice/issue.sv",
    "build/relayout/src/rtl/slice/match_queue.sv",
    "build/relayout/src/rtl/slice/mbist_slice.sv",
    "build/relayout/src/rtl/slice/probe_queue.sv",
    "build/relayout/src/rtl/slice/reissue_queue.sv",
    "build/relayout/src/rtl/slice/result_fifo.sv",
    "build/relayout/src/rtl/slice/scoreboard.sv",
    "build/relayout/src/rtl/slice/slice_regs.sv"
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
      "build/relayout/src/rtl/engine/hjp_engine.sv",
      "build/relayout/src/rtl/engine/jtag_tap.sv",
      "build/relayout/src/rtl/engine/mbist_top.sv",
      "build/relayout/src/rtl/engine/mem_port.sv",
      "build/relayout/src/rtl/engine/probe_filter.sv",
      "build/relayout/src/rtl/engine/probe_hash.sv",
      "build/relayout/src/rtl/engine/probe_in.sv",
      "build/relayout/src/rtl/engine/probe_steer.sv",
      "build/relayout/src/rtl/engine/result_merge.sv",
      "build/relayout/src/rtl/engine/skid_buffer.sv",
      "build/relayout/src/rtl/engine/top_regs.sv",
      "build/relayout/src/rtl/engine/tuple_delay.sv",
      "build/relayout/src/tb/hjp_tb_pkg.sv",
      "build/relayout/src/tb/hjp_tb_memory.sv",
      "build/relayout/src/tb/hjp_engine_tb.sv"
    ],
    "inc": [
      "build/relayout/src/tb"
    ],
    "instance": "dut.u_slice0",
    "data": [
      "tests/cases/crc32c_vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +then=entry_waits",
      "+test=chains +then=entry_chains",
      "+test=replay +then=entry_busy,replay_bound",
      "+test=filter +then=entry_idle,bypass_write",
      "+test=one_slice +then=gates_open",
      "+test=idle +then=entry_stall",
      "+test=core_reset +then=entry_resets",
      "+test=ring +then=slice_id",
      "+test=mbist +then=entry_bist",
      "+test=mbist +mbist_stuck",
      "+test=resets +then=bist_lock,reset_order"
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

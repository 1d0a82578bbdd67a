{
  "top": "rxbb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/ram_1p_512x64.sv",
    "rtl/ram_1p_256x48.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/register_file.sv",
    "rtl/memory_bridge.sv",
    "rtl/receive_sequencer.sv",
    "rtl/profile_bank_adder.sv",
    "rtl/profile_accumulator.sv",
    "rtl/timing_loop.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_column_buffer.sv",
    "rtl/correlator_schedule.sv",
    "rtl/correlator_control.sv",
    "rtl/correlator_bank.sv",
    "rtl/first_path.sv",
    "rtl/slicer.sv",
    "rtl/responder.sv",
    "rtl/report_stream.sv",
    "rtl/rxbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxbb_tb",
    "files": [
      "tb/rxbb_tb_pkg.sv",
      "tb/rxbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=detect_offsets",
      "+test=clock_offset",
      "+test=zero_sum_code",
      "+test=first_path_wrap",
      "+test=reset_isolation",
      "+test=report_backpressure",
      "+test=registers",
      "+test=payload",
      "+test=abort",
      "+test=profile_range",
      "+test=drift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbb_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxbb_func.sdc"
    ]
  },
  "goal": {
    "figure": "search_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

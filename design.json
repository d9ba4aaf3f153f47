{
  "top": "armyworm_me",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/fill_port.sv",
    "rtl/source_buffer.sv",
    "rtl/search_sequencer.sv",
    "rtl/row_aligner.sv",
    "rtl/sad_array.sv",
    "rtl/cost_select.sv",
    "rtl/search_partition.sv",
    "rtl/fill_stage.sv",
    "rtl/source_stage.sv",
    "rtl/result_stage.sv",
    "rtl/axil_regs.sv",
    "rtl/gm_predictor.sv",
    "rtl/window_mapper.sv",
    "rtl/fetch_engine.sv",
    "rtl/dispatcher.sv",
    "rtl/result_collector.sv",
    "rtl/armyworm_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "axil_clk",
      "period_ns": 1.6834,
      "target_ns": 1.6834
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "armyworm_me_tb",
    "files": [
      "tb/axi_memory_model.sv",
      "tb/axi_lite_master.sv",
      "tb/top_source_driver.sv",
      "tb/top_result_checker.sv",
      "tb/top_request_checker.sv",
      "tb/top_handshake_monitor.sv",
      "tb/top_scan_monitor.sv",
      "tb/top_watchdog.sv",
      "tb/armyworm_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=normal",
      "+test=backpressure",
      "+test=edges",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=source_stall",
      "+test=commit_timing",
      "+test=short_frame",
      "+test=register_race",
      "+test=virus",
      "+test=search_time",
      "+test=reset_take"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "search_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/armyworm_me/config.mk",
    "sdc": [
      "constraints/armyworm_me.func.sdc",
      "constraints/armyworm_me.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

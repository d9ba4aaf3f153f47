{
  "top": "search_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/fill_port.sv",
    "rtl/source_buffer.sv",
    "rtl/search_sequencer.sv",
    "rtl/row_aligner.sv",
    "rtl/sad_array.sv",
    "rtl/cost_select.sv",
    "rtl/search_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "search_partition_tb",
    "files": ["tb/search_partition_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=normal",
      "+test=backpressure",
      "+test=edges",
      "+test=reset",
      "+test=source_stall",
      "+test=virus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/search.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/search_partition/config.mk",
    "sdc": ["constraints/search_partition.func.sdc", "constraints/search_partition.scan.sdc"]
  },
  "goal": {"figure": "bench_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "dfm",
  "files": [
    "rtl/dfm_pkg.sv",
    "rtl/dfm_clock_gate.sv",
    "rtl/dfm_sync.sv",
    "rtl/dfm_reset_sync.sv",
    "rtl/dfm_bcd_*.sv",
    "rtl/dfm_dpd_*.sv",
    "rtl/dfm_feeder*.sv",
    "rtl/dfm_head*.sv",
    "rtl/dfm_front.sv",
    "rtl/dfm_tile*.sv",
    "rtl/dfm_tail*.sv",
    "rtl/dfm_byte_parity.sv",
    "rtl/dfm_error_report.sv",
    "rtl/dfm_sram.sv",
    "rtl/dfm_operand_buffer.sv",
    "rtl/dfm_result_buffer.sv",
    "rtl/dfm_ring_node.sv",
    "rtl/dfm_reset_ctrl.sv",
    "rtl/dfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfm_tb",
    "files": [
      "tb/dfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=special",
      "+test=random",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=parity",
      "+test=gate_override",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dfm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfm/setup.tcl",
    "sdc": [
      "flow/sdc/dfm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

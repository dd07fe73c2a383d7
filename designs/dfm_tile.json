{
  "top": "dfm_tile",
  "files": [
    "rtl/dfm_pkg.sv",
    "rtl/dfm_clock_gate.sv",
    "rtl/dfm_bcd_*.sv",
    "rtl/dfm_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dfm_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/dfm_sync.sv",
      "rtl/dfm_reset_sync.sv",
      "rtl/dfm_dpd_*.sv",
      "rtl/dfm_feeder*.sv",
      "rtl/dfm_head*.sv",
      "rtl/dfm_front.sv",
      "rtl/dfm_tail*.sv",
      "rtl/dfm_byte_parity.sv",
      "rtl/dfm_error_report.sv",
      "rtl/dfm_sram.sv",
      "rtl/dfm_operand_buffer.sv",
      "rtl/dfm_result_buffer.sv",
      "rtl/dfm_ring_node.sv",
      "rtl/dfm_reset_ctrl.sv",
      "rtl/dfm.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfm_tile/setup.tcl",
    "sdc": [
      "flow/sdc/dfm_tile_func.sdc"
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

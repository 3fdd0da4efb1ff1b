{
  "top": "sf_top",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sram_64x256.sv",
    "rtl/sf_slice_input.sv",
    "rtl/sf_entry_check.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_compare_stage.sv",
    "rtl/sf_pub.sv",
    "rtl/sf_port_control.sv",
    "rtl/sf_result.sv",
    "rtl/sf_result_queue.sv",
    "rtl/sf_clear.sv",
    "rtl/sf_status.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset.sv",
    "rtl/sf_req_queue.sv",
    "rtl/sf_arbiter.sv",
    "rtl/sf_crossbar.sv",
    "rtl/sf_regfile.sv",
    "rtl/sf_cfg_port.sv",
    "rtl/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_top_tb",
    "files": [
      "tb/sf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.vec"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sameset",
      "+test=evict",
      "+test=burst",
      "+test=backpressure",
      "+test=registers",
      "+test=counter",
      "+test=reset",
      "+test=random",
      "+test=directed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sf_model.py",
  "macros": [
    "fakeram7_64x256",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_top/config.mk",
    "sdc": [
      "constraints/sf_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

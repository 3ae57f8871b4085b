{
  "top": "faaborg_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/rob_sram.sv",
    "rtl/port_ingress.sv",
    "rtl/port_rob.sv",
    "rtl/ring_stop.sv",
    "rtl/local_xbar.sv",
    "rtl/slice_if.sv",
    "rtl/reg_block.sv",
    "rtl/faaborg_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faaborg_xbar_tb",
    "files": [
      "tb/faaborg_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lone_read",
      "+test=latency",
      "+test=lone_write",
      "+test=ordering",
      "+test=backpressure",
      "+test=registers",
      "+test=reset",
      "+test=reg_reset",
      "+test=design_review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/faaborg_xbar_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_all_port_read_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 51mW 1.6GHz On-Chip Network for Low Power Heterogeneous SoC Platform",
      "An 800MHz Star-Connected On-Chip Network for Application to Systems on a Chip"
    ]
  }
}

{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_clock_gate.v",
    "rtl/mxu_fp8_decode.v",
    "rtl/mxu_carry_save.v",
    "rtl/mxu_leading_zeros.v",
    "rtl/mxu_lane_normalize.v",
    "rtl/mxu_lane.v",
    "rtl/mxu_tile.v",
    "rtl/mxu_sync.v",
    "rtl/mxu_reset_pipe.v",
    "rtl/mxu_ring_node.v",
    "rtl/mxu_config_receiver.v",
    "rtl/mxu_ingress_control.v",
    "rtl/mxu_ingress_slice.v",
    "rtl/mxu_control_launch.v",
    "rtl/mxu_sequencer.v",
    "rtl/mxu_drain.v",
    "rtl/mxu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalled",
      "+test=small_k",
      "+test=long_k",
      "+test=formats",
      "+test=mixed +seed=7",
      "+test=specials",
      "+test=cases",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config_traffic",
      "+test=credit_cap,consumer_reset,revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mxu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
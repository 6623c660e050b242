{
  "top": "adm",
  "files": [
    "build/adm_bridge/src/rtl/adm_sync.v",
    "build/adm_bridge/src/rtl/adm_reset_sync.v",
    "build/adm_bridge/src/rtl/adm_clock_mux.v",
    "build/adm_bridge/src/rtl/adm_clock_gate.v",
    "build/adm_bridge/src/rtl/adm_sram_flow.v",
    "build/adm_bridge/src/rtl/adm_sram_queue.v",
    "build/adm_bridge/src/rtl/adm_lane.v",
    "build/adm_bridge/src/rtl/adm_issue.v",
    "build/adm_bridge/src/rtl/adm_epoch.v",
    "build/adm_bridge/src/rtl/adm_xbar_flow.v",
    "build/adm_bridge/src/rtl/adm_flow_bank.v",
    "build/adm_bridge/src/rtl/adm_xbar_queue.v",
    "build/adm_bridge/src/rtl/adm_queue_bank.v",
    "build/adm_bridge/src/rtl/adm_xbar_return.v",
    "build/adm_bridge/src/rtl/adm_decide.v",
    "build/adm_bridge/src/rtl/adm_apb.v",
    "build/adm_bridge/src/rtl/adm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "adm_tb",
    "files": [
      "build/adm_bridge/src/tb/adm_model.sv",
      "build/adm_bridge/src/tb/adm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=hot_queue",
      "+test=two_hot_queues",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=epoch",
      "+test=bank",
      "+test=threshold",
      "+test=mixed",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/adm_bridge/src/tb/adm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/adm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "adm",
  "files": [
    "rtl/adm_sync.v",
    "rtl/adm_reset_sync.v",
    "rtl/adm_clock_mux.v",
    "rtl/adm_clock_gate.v",
    "rtl/adm_sram_flow.v",
    "rtl/adm_sram_queue.v",
    "rtl/adm_lane.v",
    "rtl/adm_issue.v",
    "rtl/adm_epoch.v",
    "rtl/adm_xbar_flow.v",
    "rtl/adm_flow_bank.v",
    "rtl/adm_xbar_queue.v",
    "rtl/adm_queue_bank.v",
    "rtl/adm_xbar_return.v",
    "rtl/adm_decide.v",
    "rtl/adm_apb.v",
    "rtl/adm.v"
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
      "tb/adm_model.sv",
      "tb/adm_tb.sv"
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
  "spec": "doc/plan.rst",
  "model": "tb/adm_model.sv",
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

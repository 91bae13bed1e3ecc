{
  "top": "dpoa_top",
  "files": [
    "rtl/dpoa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/adapter_ingress.sv",
    "rtl/adapter_config.sv",
    "rtl/stream_buffer.sv",
    "rtl/fill_control.sv",
    "rtl/slot_mapper.sv",
    "rtl/lane_control.sv",
    "rtl/lane_encoder.sv",
    "rtl/dpoa_adapter.sv",
    "rtl/core_reset.sv",
    "rtl/apb_reset.sv",
    "rtl/link_ingress.sv",
    "rtl/spine_station.sv",
    "rtl/credit_return.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_engine.sv",
    "rtl/dpoa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "top": "dpoa_top_tb",
    "files": [
      "tb/lane_receiver.sv",
      "tb/dpoa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reconfig",
      "+test=errors",
      "+test=full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpoa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "dpoa_adapter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_1250/dpoa_top/setup.tcl",
    "sdc": [
      "flow/grade_1250/dpoa_top/func.sdc",
      "flow/grade_1250/dpoa_top/constraints.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

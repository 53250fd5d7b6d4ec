{
  "top": "tcx",
  "files": [
    "rtl/lib/*.v",
    "rtl/ch/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcx_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/tcx_model.sv",
      "tb/tcx_decoder.sv",
      "tb/tcx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=dictionary",
      "+test=overflow +seed=3",
      "+test=burst",
      "+test=latency",
      "+test=time_wrap",
      "+test=capture +seed=4",
      "+test=reset_alone +seed=5",
      "+test=reset_min +seed=6",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tcx_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "tcx_ch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

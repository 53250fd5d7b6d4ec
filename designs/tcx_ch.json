{
  "top": "tcx_ch",
  "files": [
    "rtl/lib/*.v",
    "rtl/ch/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcx_tb",
    "files": [
      "rtl/top/*.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/tcx_model.sv",
      "tb/tcx_decoder.sv",
      "tb/tcx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_ch0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tcx_ch.func.sdc"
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

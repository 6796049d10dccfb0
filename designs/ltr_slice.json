{
  "top": "ltr_slice",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ltr_tb",
    "files": [
      "tb/ltr_ref_model.sv",
      "tb/ltr_engine_model.sv",
      "tb/ltr_ring_master.sv",
      "tb/ltr_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/ltr_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ltr_slice.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

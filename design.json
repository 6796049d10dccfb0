{
  "top": "ltr_top",
  "files": [
    "rtl/ltr_top.v",
    "rtl/ltr_ingress.v",
    "rtl/ltr_alloc.v",
    "rtl/ltr_xbar.v",
    "rtl/ltr_mig_route.v",
    "rtl/ltr_ring_node.v",
    "rtl/ltr_reg_bus.v",
    "rtl/ltr_top_regs.v",
    "rtl/ltr_sync.v",
    "rtl/ltr_reset_sync.v",
    "rtl/ltr_slice.v",
    "rtl/ltr_slice_fifo.v",
    "rtl/ltr_dir_port.v",
    "rtl/ltr_dir_lookup.v",
    "rtl/ltr_dir_update.v",
    "rtl/ltr_secded_enc.v",
    "rtl/ltr_secded_dec.v",
    "rtl/ltr_queue.v",
    "rtl/ltr_dispatch.v",
    "rtl/ltr_slice_regs.v",
    "rtl/ltr_sram_256x64.v",
    "rtl/ltr_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "plusargs": [
      "+test=workload +min_slots_per_kcycle=7950",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=migration",
      "+test=capacity",
      "+test=ecc",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=3 +verilator+rand+reset+2"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ltr_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "ltr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ltr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tasks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

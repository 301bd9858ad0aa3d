{
  "top": "nqe",
  "files": [
    "rtl/nqe_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/nqe_rx.sv",
    "rtl/nqe_sq_state.sv",
    "rtl/nqe_fetch.sv",
    "rtl/nqe_arbiter.sv",
    "rtl/nqe_prefetch.sv",
    "rtl/nqe_dispatch.sv",
    "rtl/nqe_be_link.sv",
    "rtl/nqe_poster.sv",
    "rtl/nqe_cq_state.sv",
    "rtl/nqe_coalescer.sv",
    "rtl/nqe_context.sv",
    "rtl/nqe_config.sv",
    "rtl/nqe_tx.sv",
    "rtl/nqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nqe_tb",
    "files": [
      "tb/nqe_tb_pkg.sv",
      "tb/nqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=wrap",
      "+test=arbitration",
      "+test=interrupts",
      "+test=reset",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=aer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nqe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nqe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_command",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NVM Express Base Specification 2.4, queue model and completion queue entry",
      "NVMe over PCIe Transport Specification 1.4, sections 3.1.2 and 3.4"
    ]
  }
}

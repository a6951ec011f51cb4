{
  "top": "pmem",
  "files": [
    "rtl/pmem_pkg.sv",
    "rtl/pmem_clock_gate.sv",
    "rtl/pmem_sram.sv",
    "rtl/pmem_bank_addr.sv",
    "rtl/pmem_bank_negate.sv",
    "rtl/pmem_bank_pair.sv",
    "rtl/pmem_bank.sv",
    "rtl/pmem_sync.sv",
    "rtl/pmem_reset_sync.sv",
    "rtl/pmem_apb.sv",
    "rtl/pmem_regs.sv",
    "rtl/pmem_cmd.sv",
    "rtl/pmem_auto_sched.sv",
    "rtl/pmem_seq.sv",
    "rtl/pmem_rd_xbar.sv",
    "rtl/pmem_wr_xbar.sv",
    "rtl/pmem_fill.sv",
    "rtl/pmem_drain.sv",
    "rtl/pmem.sv"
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
    "top": "pmem_tb",
    "files": [
      "tb/pmem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=automorphism",
      "+test=latency",
      "+test=errors,error_cmd,access_error",
      "+test=backpressure",
      "+test=ordering,fill_pacing",
      "+test=resets,reset_ports",
      "+test=reset_ntt",
      "+test=reset_sweep",
      "+test=power_up,apb_request_reset,reset_ntt +seed=2 +verilator+rand+reset+2 +verilator+seed+86",
      "+test=workload +bf_latency=0 +seed=3",
      "+test=workload +bf_latency=24 +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmem_model.py",
  "macros": [
    "fakeram_256x64",
    "pmem_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmem/config.mk",
    "sdc": [
      "constraints/pmem.func.sdc"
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
{
  "top": "pmem_bank",
  "files": [
    "rtl/pmem_pkg.sv",
    "rtl/pmem_clock_gate.sv",
    "rtl/pmem_sram.sv",
    "rtl/pmem_bank_addr.sv",
    "rtl/pmem_bank_negate.sv",
    "rtl/pmem_bank_pair.sv",
    "rtl/pmem_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pmem_bank_tb",
    "files": [
      "tb/bank/pmem_bank_tb.sv"
    ],
    "inc": [
      "tb/bank"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +bank_id=2",
      "+test=workload +bank_id=6 +bf_latency=17 +direction=inverse +galois=17 +seed=2",
      "+test=pairing",
      "+test=full",
      "+test=age",
      "+test=idle",
      "+test=kinds +bank_id=5",
      "+test=reset +bank_id=3",
      "+test=random +seed=1 +bank_id=1",
      "+test=random +seed=2 +bank_id=7",
      "+test=random +seed=3 +bank_id=4 +resets=1",
      "+test=random +seed=4 +resets=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmem_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pmem_bank/config.mk",
    "sdc": [
      "constraints/pmem_bank.func.sdc"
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
{
  "top": "amu",
  "files": [
    "rtl/amu_pkg.sv",
    "rtl/amu_sync.sv",
    "rtl/amu_reset_sync.sv",
    "rtl/amu_clock_gate.sv",
    "rtl/amu_csr.sv",
    "rtl/amu_lane.sv",
    "rtl/amu_exec.sv",
    "rtl/amu_data_bank.sv",
    "rtl/amu_tag.sv",
    "rtl/amu_req_store.sv",
    "rtl/amu_line_table.sv",
    "rtl/amu_sched.sv",
    "rtl/amu_ingress.sv",
    "rtl/amu_resp.sv",
    "rtl/amu_dram.sv",
    "rtl/amu_flush.sv",
    "rtl/amu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "csr_clk",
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
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amu_tb",
    "files": [
      "tb/amu_ref_pkg.sv",
      "tb/amu_tb_pkg.sv",
      "tb/amu_dram_model.sv",
      "tb/amu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=evict",
      "+test=full",
      "+test=errors",
      "+test=csr",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=fill_stream",
      "+test=bypass"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/amu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/amu_func.sdc"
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

{
  "top": "spondee_scu",
  "files": [
    "rtl/common/scu_pkg.sv",
    "rtl/common/scu_sync.sv",
    "rtl/common/scu_reset_sync.sv",
    "rtl/common/scu_clock_gate.sv",
    "rtl/bank/scu_bank.sv",
    "rtl/bank/scu_bank_alloc.sv",
    "rtl/bank/scu_bank_drain.sv",
    "rtl/bank/scu_bank_encode.sv",
    "rtl/bank/scu_bank_entries.sv",
    "rtl/bank/scu_bank_find_first.sv",
    "rtl/bank/scu_bank_insert.sv",
    "rtl/bank/scu_bank_pick.sv",
    "rtl/bank/scu_bank_probe.sv",
    "rtl/bank/scu_bank_retire.sv",
    "rtl/bank/rf64/scu_sram_1r1w_128x64.sv",
    "rtl/dist/scu_dist.sv",
    "rtl/dist/scu_dist_credit.sv",
    "rtl/dist/scu_dist_lane.sv",
    "rtl/dist/scu_dist_probe.sv",
    "rtl/dist/scu_dist_queue.sv",
    "rtl/dist/scu_dist_xbar.sv",
    "rtl/top/scu_axi_slave.sv",
    "rtl/top/scu_clock_divider.sv",
    "rtl/top/scu_csr.sv",
    "rtl/top/scu_ring_entry.sv",
    "rtl/top/scu_ring_exit.sv",
    "rtl/top/scu_ring_stop.sv",
    "rtl/top/spondee_scu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spondee_scu_tb",
    "files": [
      "model/ref/scu_ref_pkg.sv",
      "tb/spondee_scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=full",
      "+test=alias",
      "+test=probe",
      "+test=wrap",
      "+test=order",
      "+test=axi",
      "+test=murphi",
      "+test=random +seed=1"
    ],
    "defines": [
      "SCU_STEPPING_B",
      "SCU_RF64"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/scu_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "scu_bank",
    "scu_dist"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eco/spondee_scu.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "SCU_STEPPING_B",
    "SCU_RF64"
  ]
}

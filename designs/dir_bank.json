{
  "top": "dir_bank",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_sram_256x128.sv",
    "rtl/dir_multicast.sv",
    "rtl/dir_pending_table.sv",
    "rtl/dir_tag_array.sv",
    "rtl/dir_sharer_array.sv",
    "rtl/dir_bank_pipe.sv",
    "rtl/dir_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "rtl/dir_reset.sv",
      "rtl/dir_csr.sv",
      "rtl/dir_ingress.sv",
      "rtl/dir_egress.sv",
      "rtl/dir_slice.sv",
      "tb/dir_ref_model.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=protocol",
      "+test=hazards",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=tables",
      "+test=races",
      "+test=holds",
      "+test=parking"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dir_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_bank/config.mk",
    "sdc": [
      "constraints/dir_bank/func.sdc",
      "constraints/dir_bank/shift.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tmb_xlat",
  "files": [
    "rtl/tmb_pkg.sv",
    "rtl/tmb_xlat.sv",
    "rtl/tmb_xlat_core.sv",
    "rtl/tmb_xlat_fifo.sv",
    "rtl/tmb_xlat_link.sv",
    "rtl/tmb_xlat_pcie.sv",
    "rtl/tmb_xlat_tags.sv",
    "rtl/tmb_sync.sv",
    "rtl/tmb_clock_gate.sv",
    "rtl/tmb_reset_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "clk_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tmb_tb",
    "files": [
      "rtl/tmb_bank.sv",
      "rtl/tmb_bank_egress.sv",
      "rtl/tmb_bank_ingress.sv",
      "rtl/tmb_bank_lookup.sv",
      "rtl/tmb_bank_master.sv",
      "rtl/tmb_bank_slots.sv",
      "rtl/tmb_payload_ram.sv",
      "rtl/tmb_record_ram.sv",
      "rtl/tmb_reset_sync.sv",
      "rtl/tmb_top.sv",
      "rtl/tmb_top_buffer.sv",
      "rtl/tmb_top_final_merge.sv",
      "rtl/tmb_top_ingress.sv",
      "rtl/tmb_top_merge.sv",
      "rtl/tmb_top_skid.sv",
      "rtl/tmb_top_tracker.sv",
      "tb/tmb_tb_pkg.sv",
      "tb/tmb_model_pkg.sv",
      "tb/tmb_source.sv",
      "tb/tmb_sink.sv",
      "tb/tmb_host.sv",
      "tb/tmb_model.sv",
      "tb/tmb_cycle_model.sv",
      "tb/tmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_xlat",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=drain",
      "+test=invalidate",
      "+test=faults +seed=3",
      "+test=capacity",
      "+test=steer",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=reset_core",
      "+test=reset_pcie",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tmb_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmb_xlat/config.mk",
    "sdc": [
      "constraints/tmb_xlat.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

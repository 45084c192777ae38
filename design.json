{
  "top": "fillet_bcc",
  "files": [
    "rtl/bcc_tables_pkg.sv",
    "rtl/bcc_sync2.sv",
    "rtl/bcc_rst_sync.sv",
    "rtl/bcc_icg.sv",
    "rtl/bcc_sram_256x64.sv",
    "rtl/bcc_sram_256x128.sv",
    "rtl/bcc_rf_64x64.sv",
    "rtl/bcc_xrst.sv",
    "rtl/bcc_smp_in.sv",
    "rtl/bcc_probe_gen.sv",
    "rtl/bcc_corr.sv",
    "rtl/bcc_peak.sv",
    "rtl/bcc_beam_cdc.sv",
    "rtl/bcc_cfg_cdc.sv",
    "rtl/bcc_weight.sv",
    "rtl/bcc_rsqrt.sv",
    "rtl/bcc_phase_lut.sv",
    "rtl/bcc_mac.sv",
    "rtl/bcc_lane.sv",
    "rtl/bcc_xbar.sv",
    "rtl/bcc_gram_bank.sv",
    "rtl/bcc_solve_ctl.sv",
    "rtl/bcc_lane_array.sv",
    "rtl/bcc_codebook.sv",
    "rtl/bcc_pkt_rx.sv",
    "rtl/bcc_pkt_tx.sv",
    "rtl/bcc_regs.sv",
    "rtl/bcc_seq.sv",
    "rtl/fillet_bcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "smp_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fillet_bcc_tb",
    "files": [
      "tb/fillet_bcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=solve_refusal",
      "+test=framing",
      "+test=sram",
      "+test=sweep_id",
      "+test=resets",
      "+test=reset_min",
      "+test=sweep_wrap",
      "+test=overrun +period_ns=500",
      "+test=drain",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_cycles",
    "claimed": 536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ipoh_txf",
  "files": [
    "rtl/ipoh_txf.sv",
    "rtl/txf_async_fifo.sv",
    "rtl/txf_b1.sv",
    "rtl/txf_b2_array.sv",
    "rtl/txf_cmd.sv",
    "rtl/txf_frame_timer.sv",
    "rtl/txf_inserter.sv",
    "rtl/txf_ohp_rx.sv",
    "rtl/txf_regs.sv",
    "rtl/txf_reset_sync.sv",
    "rtl/txf_scrambler.sv",
    "rtl/txf_spe_in.sv",
    "rtl/txf_sync.sv",
    "rtl/txf_template_ctl.sv",
    "rtl/ihp/txf_clock_gate.sv",
    "rtl/ihp/txf_template_mem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "ohp_clk",
      "period_ns": 16,
      "target_ns": 16
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ohp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipoh_txf_tb",
    "files": [
      "tb/txf_tb_pkg.sv",
      "tb/ipoh_txf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_tx",
      "+test=reset_ohp",
      "+test=reset_min",
      "+test=masks",
      "+test=sources",
      "+test=pages",
      "+test=noscramble",
      "+test=underrun",
      "+test=packets",
      "+test=backpressure",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ipoh_txf_2_1.mk",
    "sdc": [
      "constraints/func.sdc"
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

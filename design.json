{
  "top": "srio_exerciser",
  "files": [
    "rtl/srio_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/sram_256x64.sv",
    "rtl/async_fifo.sv",
    "rtl/ring_config_sender.sv",
    "rtl/ring_config_receiver.sv",
    "rtl/reg_ring.sv",
    "rtl/prbs31_word.sv",
    "rtl/script_store.sv",
    "rtl/script_engine.sv",
    "rtl/host_if.sv",
    "rtl/tid_table.sv",
    "rtl/packet_checker.sv",
    "rtl/capture_store.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/pcs_tx.sv",
    "rtl/pcs_rx.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/retry_store.sv",
    "rtl/srio_exerciser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_link",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srio_exerciser_tb",
    "files": [
      "tb/code_8b10b_pkg.sv",
      "model/srio_model_pkg.sv",
      "model/exerciser_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/partner_pkg.sv",
      "tb/partner_pcs.sv",
      "tb/link_partner.sv",
      "tb/host_port.sv",
      "tb/ring_master.sv",
      "tb/scoreboard.sv",
      "tb/srio_exerciser_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recovery",
      "+test=timeouts",
      "+test=flood",
      "+test=outstanding",
      "+test=link_reset",
      "+test=errors",
      "+test=capture",
      "+test=resets",
      "+test=config_after_reset",
      "+test=config_order",
      "+test=timeout_restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/exerciser_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
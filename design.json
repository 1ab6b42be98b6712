{
  "top": "almonte_tpg",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_clock_gate.sv",
    "rtl/tpg_reset_sync.sv",
    "rtl/tpg_sram_2p_256x32.sv",
    "rtl/tpg_config_word.sv",
    "rtl/tpg_config.sv",
    "rtl/tpg_front.sv",
    "rtl/tpg_exchange_rx.sv",
    "rtl/tpg_coupled.sv",
    "rtl/tpg_regularizer.sv",
    "rtl/tpg_hit_finder.sv",
    "rtl/tpg_hit_queue.sv",
    "rtl/tpg_partition.sv",
    "rtl/tpg_clock_mux.sv",
    "rtl/tpg_sram_1p_512x64.sv",
    "rtl/tpg_axi_slave.sv",
    "rtl/tpg_regfile.sv",
    "rtl/tpg_distributor.sv",
    "rtl/tpg_exchange.sv",
    "rtl/tpg_passthrough.sv",
    "rtl/tpg_merge_input.sv",
    "rtl/tpg_merge_bank.sv",
    "rtl/tpg_merge_store.sv",
    "rtl/tpg_merge_output.sv",
    "rtl/tpg_merge.sv",
    "rtl/almonte_tpg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5333,
      "target_ns": 8.5333
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.0667,
      "target_ns": 17.0667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "almonte_tpg_tb",
    "files": [
      "model/tpg_model_pkg.sv",
      "tb/tpg_scoreboard_pkg.sv",
      "tb/almonte_tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_mid +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=config +seed=5",
      "+test=burst +seed=6",
      "+test=restart +seed=7",
      "+test=lanes +seed=8",
      "+test=stall +seed=9",
      "+test=test_mode +seed=10",
      "+test=dense +seed=11",
      "+test=queue_boundary +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "tpg_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/almonte_tpg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tpg_partition",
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
    "rtl/tpg_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5333,
      "target_ns": 8.5333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "almonte_tpg_tb",
    "files": [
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
      "rtl/almonte_tpg.sv",
      "model/tpg_model_pkg.sv",
      "tb/tpg_scoreboard_pkg.sv",
      "tb/almonte_tpg_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpg_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

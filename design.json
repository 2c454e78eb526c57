{
  "top": "revelry_sce",
  "files": [
    "rtl/sce_break.sv",
    "rtl/sce_cfg_bridge.sv",
    "rtl/sce_copy_seq.sv",
    "rtl/sce_copy_table.sv",
    "rtl/sce_count_bank.sv",
    "rtl/sce_count_side.sv",
    "rtl/sce_free_list.sv",
    "rtl/sce_fwd.sv",
    "rtl/sce_intake.sv",
    "rtl/sce_meta_arb.sv",
    "rtl/sce_regs.sv",
    "rtl/sce_remap_table.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_skid.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_64x256.sv",
    "rtl/sce_upd_intake.sv",
    "rtl/sce_upd_rsp.sv",
    "rtl/sce_zero_merge.sv",
    "rtl/revelry_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "revelry_sce_tb",
    "files": [
      "tb/sce_tb_model_pkg.sv",
      "tb/revelry_sce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=break",
      "+test=full_set+interval+exempt",
      "+test=count",
      "+test=reset_core +seed=3 +verilator+rand+reset+2",
      "+test=reset_cfg +seed=4 +verilator+rand+reset+2",
      "+test=reset_both +seed=5 +verilator+rand+reset+2",
      "+test=registers",
      "+test=corners",
      "+test=reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sce_tb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_ops_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

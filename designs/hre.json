{
  "top": "hre",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/hre_sync.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_sram_256x64.sv",
    "rtl/hre_sram_256x128.sv",
    "rtl/hre_sram_64x256.sv",
    "rtl/key_hash.sv",
    "rtl/cuckoo_table.sv",
    "rtl/host_records.sv",
    "rtl/insert_engine.sv",
    "rtl/lookup_ctx.sv",
    "rtl/rx_parser.sv",
    "rtl/reply_rewrite.sv",
    "rtl/mgmt_regs.sv",
    "rtl/hre_slice.sv",
    "rtl/hre_reset_sync.sv",
    "rtl/hre_reset_pipeline.sv",
    "rtl/hre_reg_cdc.sv",
    "rtl/hre_core_regs.sv",
    "rtl/hre_mgmt_path.sv",
    "rtl/hre_rx_stage.sv",
    "rtl/hre_rx_path.sv",
    "rtl/hre_tx_skid.sv",
    "rtl/hre_tx_buffer.sv",
    "rtl/hre_tx_output.sv",
    "rtl/hre_tx_path.sv",
    "rtl/hre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_tb_pkg.sv",
      "tb/hre_tb_reg_port.sv",
      "tb/hre_tb_rx_driver.sv",
      "tb/hre_tb_tx_monitor.sv",
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tready_late +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_core +seed=6",
      "+test=reset_reg +seed=5",
      "+test=reset_reg +seed=7",
      "+test=table",
      "+test=alias",
      "+test=dhcp",
      "+test=frames"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "hre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_reply",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "hre_slice",
  "files": [
    "build/eco/echo_ttl/src/rtl/hre_pkg.sv",
    "build/eco/echo_ttl/src/rtl/hre_sync.sv",
    "build/eco/echo_ttl/src/rtl/hre_clock_gate.sv",
    "build/eco/echo_ttl/src/rtl/hre_sram_256x64.sv",
    "build/eco/echo_ttl/src/rtl/hre_sram_256x128.sv",
    "build/eco/echo_ttl/src/rtl/hre_sram_64x256.sv",
    "build/eco/echo_ttl/src/rtl/key_hash.sv",
    "build/eco/echo_ttl/src/rtl/cuckoo_table.sv",
    "build/eco/echo_ttl/src/rtl/host_records.sv",
    "build/eco/echo_ttl/src/rtl/insert_engine.sv",
    "build/eco/echo_ttl/src/rtl/lookup_ctx.sv",
    "build/eco/echo_ttl/src/rtl/rx_parser.sv",
    "build/eco/echo_ttl/src/rtl/reply_rewrite.sv",
    "build/eco/echo_ttl/src/rtl/mgmt_regs.sv",
    "build/eco/echo_ttl/src/rtl/hre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hre_tb",
    "files": [
      "build/eco/echo_ttl/src/rtl/hre_pkg.sv",
      "build/eco/echo_ttl/src/rtl/hre_reset_sync.sv",
      "build/eco/echo_ttl/src/rtl/hre_reset_pipeline.sv",
      "build/eco/echo_ttl/src/rtl/hre_reg_cdc.sv",
      "build/eco/echo_ttl/src/rtl/hre_core_regs.sv",
      "build/eco/echo_ttl/src/rtl/hre_mgmt_path.sv",
      "build/eco/echo_ttl/src/rtl/hre_rx_stage.sv",
      "build/eco/echo_ttl/src/rtl/hre_rx_path.sv",
      "build/eco/echo_ttl/src/rtl/hre_tx_skid.sv",
      "build/eco/echo_ttl/src/rtl/hre_tx_buffer.sv",
      "build/eco/echo_ttl/src/rtl/hre_tx_output.sv",
      "build/eco/echo_ttl/src/rtl/hre_tx_path.sv",
      "build/eco/echo_ttl/src/rtl/hre.sv",
      "build/eco/echo_ttl/src/tb/hre_tb_pkg.sv",
      "build/eco/echo_ttl/src/tb/hre_tb_reg_port.sv",
      "build/eco/echo_ttl/src/tb/hre_tb_rx_driver.sv",
      "build/eco/echo_ttl/src/tb/hre_tb_tx_monitor.sv",
      "build/eco/echo_ttl/src/tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/echo_ttl/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=tready_late +seed=3 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=reset_core +seed=4 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=reset_core +seed=6 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=reset_reg +seed=5 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=reset_reg +seed=7 +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=table +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=alias +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=dhcp +cases=build/eco/echo_ttl/src/tests/cases",
      "+test=frames +cases=build/eco/echo_ttl/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/echo_ttl/src/model/hre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hre_slice.sdc"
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

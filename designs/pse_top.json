{
  "top": "pse_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "pse_top_tb",
    "files": [
      "tb/gcm_pkg.sv",
      "tb/axi_mem_model.sv",
      "tb/gcm_fixture_check.sv",
      "tb/pse_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/fixtures/fips197_aes256.hex",
      "tests/fixtures/gcm_aes256.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=order_pass",
      "+test=replay",
      "+test=errors +then=stray_ids",
      "+test=keys",
      "+test=regs +then=tree_key_order",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7 +then=reset_drain",
      "+test=reset_reg +then=test_entry",
      "+test=free_after_writeback",
      "+test=page_write_fails_twice",
      "+test=frame_reuse",
      "+test=table_full +then=key_queue_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "pse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pse_top/config.mk",
    "sdc": [
      "flow/constraints/pse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_swap_mbps",
    "claimed": 4400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

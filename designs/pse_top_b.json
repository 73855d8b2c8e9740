{
  "top": "pse_top",
  "files": [
    "build/stepb/rtl/common/*.sv",
    "build/stepb/rtl/lane/*.sv",
    "build/stepb/rtl/top/*.sv"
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
      "build/stepb/tb/gcm_pkg.sv",
      "build/stepb/tb/axi_mem_model.sv",
      "build/stepb/tb/gcm_fixture_check.sv",
      "build/stepb/tb/pse_top_tb.sv"
    ],
    "inc": [
      "build/stepb/tb"
    ],
    "defines": [
      "STEPPING_B"
    ],
    "data": [
      "tests/fixtures/fips197_aes256.hex",
      "tests/fixtures/gcm_aes256.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=order_pass +then=workload_meet",
      "+test=replay",
      "+test=errors +then=stray_ids",
      "+test=keys +then=stepb",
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
  "model": "build/stepb/model/top.py",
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

{
  "top": "puku_rng",
  "files": [
    "rtl/puku_pkg.sv",
    "rtl/puku_acq.sv",
    "rtl/puku_acq_bank.sv",
    "rtl/puku_ahb.sv",
    "rtl/puku_chan_aid.sv",
    "rtl/puku_chan_corr.sv",
    "rtl/puku_chan_lock.sv",
    "rtl/puku_chan_loop.sv",
    "rtl/puku_chan_nco.sv",
    "rtl/puku_chan_reg.sv",
    "rtl/puku_chan_regs.sv",
    "rtl/puku_chan_scale.sv",
    "rtl/puku_chan_slip.sv",
    "rtl/puku_chan_wipe.sv",
    "rtl/puku_channel.sv",
    "rtl/puku_clock_gate.sv",
    "rtl/puku_coast.sv",
    "rtl/puku_code_gen.sv",
    "rtl/puku_deskew.sv",
    "rtl/puku_deskew_lane.sv",
    "rtl/puku_lane_rx.sv",
    "rtl/puku_reg_bridge.sv",
    "rtl/puku_reg_bus.sv",
    "rtl/puku_reg_slice.sv",
    "rtl/puku_reset_branch.sv",
    "rtl/puku_reset_sync.sv",
    "rtl/puku_router.sv",
    "rtl/puku_sram_256x32.sv",
    "rtl/puku_sram_256x48.sv",
    "rtl/puku_sram_512x64.sv",
    "rtl/puku_sync.sv",
    "rtl/puku_ta_out.sv",
    "rtl/puku_tap_select.sv",
    "rtl/puku_rng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rclk0",
      "period_ns": 33.323,
      "target_ns": 33.323
    },
    {
      "port": "rclk1",
      "period_ns": 33.323,
      "target_ns": 33.323
    },
    {
      "port": "rclk2",
      "period_ns": 33.323,
      "target_ns": 33.323
    },
    {
      "port": "rclk3",
      "period_ns": 33.323,
      "target_ns": 33.323
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puku_tb",
    "files": [
      "tb/puku_tb_pkg.sv",
      "tb/puku_tb_regs.sv",
      "tb/puku_tb_code.sv",
      "tb/puku_tb_lane.sv",
      "tb/puku_tb_ahb.sv",
      "tb/puku_tb_east.sv",
      "tb/puku_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_ops.hex",
      "tests/cases/model_pins.hex",
      "tests/cases/model_phases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=resets +seed=3",
      "+test=minreset +seed=4",
      "+test=lanes +seed=5",
      "+test=acquire +seed=6",
      "+test=memories +seed=7",
      "+test=track +seed=8",
      "+test=coast +seed=9",
      "+test=model +seed=10",
      "+test=registers +seed=11",
      "+test=coast +seeds=1,6,7"
    ]
  },
  "spec": "doc/index.rst",
  "model": "model/puku_model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "puku_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/puku_rng_func.sdc"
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

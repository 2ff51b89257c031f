{
  "top": "dunstable",
  "files": [
    "rtl/sync2.sv",
    "rtl/sync2_fall.sv",
    "rtl/reset_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_lane_gate.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/revision_bit.sv",
    "rtl/csr.sv",
    "rtl/wave_player.sv",
    "rtl/linearizer.sv",
    "rtl/fir.sv",
    "rtl/dac_fifo.sv",
    "rtl/monitor.sv",
    "rtl/bias_tracker.sv",
    "rtl/lms.sv",
    "rtl/dunstable_core.sv",
    "rtl/dunstable.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "dco",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "mon_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dunstable_tb",
    "files": [
      "tb/dunstable_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=spi,reset_write",
      "+test=resets,first_shot",
      "+test=min_resets,release_edge +seed=3",
      "+test=min_resets +seed=7",
      "+test=commit,test_mode",
      "+test=lms,dco_capture +light_record",
      "+test=bias,bank_write,lockin_repeat,windows_off",
      "+test=lanes +seed=2",
      "+test=spread,light_resets +light_record",
      "+test=spread +mon_duty=45 +light_record"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dunstable_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drive_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

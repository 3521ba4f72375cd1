{
  "top": "bbm_chip",
  "files": [
    "rtl/bbm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/compressor_4to2.sv",
    "rtl/booth_mul.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/run_control.sv",
    "rtl/deconv.sv",
    "rtl/snapshot.sv",
    "rtl/correlator.sv",
    "rtl/divider.sv",
    "rtl/peak_fit.sv",
    "rtl/accumulator.sv",
    "rtl/spi_frame_block.sv",
    "rtl/spi_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/regfile.sv",
    "rtl/stream_tx.sv",
    "rtl/bbm_core.sv",
    "rtl/bbm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.505,
      "target_ns": 7.505
    },
    {
      "port": "dig_dco",
      "period_ns": 10.007,
      "target_ns": 10.007
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bbm_tb",
    "files": [
      "tb/bbm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=faults",
      "+test=spi_reset",
      "+test=access",
      "+test=spi_drain",
      "+test=markers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bbm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bucket_rate_mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "greylock_dbe",
  "files": [
    "build/greylock_dbe_eco2/src/rtl/accumulator.sv",
    "build/greylock_dbe_eco2/src/rtl/acquisition_control.sv",
    "build/greylock_dbe_eco2/src/rtl/band.sv",
    "build/greylock_dbe_eco2/src/rtl/clock_gate.sv",
    "build/greylock_dbe_eco2/src/rtl/clock_mux.sv",
    "build/greylock_dbe_eco2/src/rtl/command_fifo.sv",
    "build/greylock_dbe_eco2/src/rtl/command_parser.sv",
    "build/greylock_dbe_eco2/src/rtl/crossing_reset.sv",
    "build/greylock_dbe_eco2/src/rtl/fft.sv",
    "build/greylock_dbe_eco2/src/rtl/fft_booth_product.sv",
    "build/greylock_dbe_eco2/src/rtl/fft_butterfly.sv",
    "build/greylock_dbe_eco2/src/rtl/fft_memory_delay.sv",
    "build/greylock_dbe_eco2/src/rtl/fft_twiddle.sv",
    "build/greylock_dbe_eco2/src/rtl/filterbank.sv",
    "build/greylock_dbe_eco2/src/rtl/link_bridge.sv",
    "build/greylock_dbe_eco2/src/rtl/median_select.sv",
    "build/greylock_dbe_eco2/src/rtl/power.sv",
    "build/greylock_dbe_eco2/src/rtl/power_encode.sv",
    "build/greylock_dbe_eco2/src/rtl/ranking.sv",
    "build/greylock_dbe_eco2/src/rtl/readout_crossing.sv",
    "build/greylock_dbe_eco2/src/rtl/reorder.sv",
    "build/greylock_dbe_eco2/src/rtl/reset_sync.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_1p_256x16.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_1p_256x32.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_1p_256x48.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_1p_256x64.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_1p_64x64.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_2p_256x16.sv",
    "build/greylock_dbe_eco2/src/rtl/sram_2p_256x32.sv",
    "build/greylock_dbe_eco2/src/rtl/synchronizer.sv",
    "build/greylock_dbe_eco2/src/rtl/telemetry_builder.sv",
    "build/greylock_dbe_eco2/src/rtl/telemetry_link.sv",
    "build/greylock_dbe_eco2/src/rtl/test_clock_control.sv",
    "build/greylock_dbe_eco2/src/rtl/threshold_compare.sv",
    "build/greylock_dbe_eco2/src/rtl/unscramble.sv",
    "build/greylock_dbe_eco2/src/rtl/greylock_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link_clk",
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "greylock_dbe_tb",
    "files": [
      "build/greylock_dbe_eco2/src/tb/greylock_dbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco1",
      "tests/cases/eco2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tones",
      "+test=gaps",
      "+test=drain",
      "+test=resets",
      "+test=restart",
      "+test=backpressure",
      "+test=history",
      "+test=commands",
      "+test=link_reset",
      "+test=table_packets",
      "+test=calibration"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/greylock_dbe_eco2/src/model/greylock_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/greylock_dbe/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dump_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 1.5GS/s 4096-Point Digital Spectrum Analyzer for Space-Borne Applications"
    ]
  }
}

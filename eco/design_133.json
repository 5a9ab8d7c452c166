{
  "top": "kauri_trn",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/clock_reset.v",
    "build/eco/src/rtl/correlator.v",
    "build/eco/src/rtl/harris.v",
    "build/eco/src/rtl/kauri_core.v",
    "build/eco/src/rtl/kauri_trn.v",
    "build/eco/src/rtl/landmark_queue.v",
    "build/eco/src/rtl/line_buffer.v",
    "build/eco/src/rtl/map_store.v",
    "build/eco/src/rtl/monitor_ctl.v",
    "build/eco/src/rtl/normalizer.v",
    "build/eco/src/rtl/patch_capture.v",
    "build/eco/src/rtl/pixel_rx.v",
    "build/eco/src/rtl/regfile.v",
    "build/eco/src/rtl/result_tx.v",
    "build/eco/src/rtl/scan_out_mux.v",
    "build/eco/src/rtl/spi_slave.v",
    "build/eco/src/rtl/sram_1p_256x32.v",
    "build/eco/src/rtl/sram_1p_512x64.v",
    "build/eco/src/rtl/sram_2p_512x32.v",
    "build/eco/src/rtl/sync_cell.v",
    "build/eco/src/rtl/template_store.v",
    "build/eco/src/rtl/warp.v",
    "build/eco/src/rtl/window_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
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
    "top": "kauri_tb",
    "files": [
      "build/eco/src/tb/kauri_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=collisions",
      "+test=spi",
      "+test=monitor",
      "+test=limits",
      "+test=monitor_single"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kauri_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "analog_monitor",
    "sg13g2_IOPadAnalog"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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

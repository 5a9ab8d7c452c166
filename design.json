{
  "top": "kauri_trn",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/correlator.v",
    "rtl/harris.v",
    "rtl/kauri_core.v",
    "rtl/kauri_trn.v",
    "rtl/landmark_queue.v",
    "rtl/line_buffer.v",
    "rtl/map_store.v",
    "rtl/monitor_ctl.v",
    "rtl/normalizer.v",
    "rtl/patch_capture.v",
    "rtl/pixel_rx.v",
    "rtl/regfile.v",
    "rtl/result_tx.v",
    "rtl/scan_out_mux.v",
    "rtl/spi_slave.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sync_cell.v",
    "rtl/template_store.v",
    "rtl/warp.v",
    "rtl/window_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "tb/kauri_tb.sv"
    ],
    "inc": [
      "tb"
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
{
  "top": "baotou",
  "files": [
    "rtl/regress_pkg.sv",
    "rtl/regress_tables_pkg.sv",
    "rtl/isp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/ddr_merge.sv",
    "rtl/scan_tap.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/gray_counter.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/sensor_rx.sv",
    "rtl/pixel_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/out_port.sv",
    "rtl/frame_ctrl.sv",
    "rtl/line_store.sv",
    "rtl/guide_box.sv",
    "rtl/color_sums.sv",
    "rtl/regress_lane.sv",
    "rtl/color_store.sv",
    "rtl/angle_sums.sv",
    "rtl/stokes.sv",
    "rtl/isp_core.sv",
    "rtl/baotou_core.sv",
    "rtl/baotou_pll.sv",
    "rtl/baotou.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "REFCLK", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "PCLK", "period_ns": 55.556, "target_ns": 55.556},
    {"port": "SCLK", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "RST_N", "active": "low", "sync": false},
  "bench": {
    "top": "baotou_tb",
    "files": [
      "tb/pll_control_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/sensor_port.sv",
      "tb/spi_host.sv",
      "tb/output_monitor.sv",
      "tb/baotou_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=fifo",
      "+test=spi",
      "+test=settings",
      "+test=edges",
      "+test=short",
      "+test=drop",
      "+test=window",
      "+test=cuts",
      "+test=scan",
      "+test=pll_guard"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/baotou_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "baotou_pll"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "rangiroa",
  "files": [
    "rtl/corr_coeff_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv",
    "rtl/bist_collar.sv",
    "rtl/corr_hist.sv",
    "rtl/corr_rotator.sv",
    "rtl/tap_lane.sv",
    "rtl/adder_tree.sv",
    "rtl/corr_accum.sv",
    "rtl/corr_detect.sv",
    "rtl/corr_slot_ctrl.sv",
    "rtl/corr.sv",
    "rtl/clk_rst.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/channelizer.sv",
    "rtl/sample_router.sv",
    "rtl/spectrum.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_streamer.sv",
    "rtl/bist_ctrl.sv",
    "rtl/spi_target.sv",
    "rtl/regfile.sv",
    "rtl/irq_ctrl.sv",
    "rtl/rangiroa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5117, "target_ns": 7.5117},
    {"port": "adc_clk", "period_ns": 100, "target_ns": 100},
    {"port": "spi_sclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "spi_cs_n", "active": "high", "sync": false}
  ],
  "bench": {
    "top": "rangiroa_tb",
    "files": ["tb/spi_host.sv", "tb/adc_source.sv", "tb/stream_monitor.sv", "tb/rangiroa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=bist",
      "+test=spi",
      "+test=detect",
      "+test=resets",
      "+test=streams",
      "+test=workload",
      "+test=collide",
      "+test=window",
      "+test=specwindow",
      "+test=fault +fault_macro=3 +stuck_bit=21",
      "+test=fault +fault_macro=10 +stuck_bit=50 +stuck_value=0 +fault_until_ns=140000",
      "+test=fault +fault_macro=2 +stuck_bit=1 +bridge_bit=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "corr"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rangiroa/config.mk", "sdc": ["constraints/rangiroa_func.sdc"]},
  "goal": {"figure": "bench_bist_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "corr",
  "files": [
    "rtl/corr_coeff_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/bist_collar.sv",
    "rtl/corr_hist.sv",
    "rtl/corr_slot_ctrl.sv",
    "rtl/corr_rotator.sv",
    "rtl/tap_lane.sv",
    "rtl/adder_tree.sv",
    "rtl/corr_accum.sv",
    "rtl/corr_detect.sv",
    "rtl/corr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.5117, "target_ns": 7.5117}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "corr_tb",
    "files": ["tb/corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": ["+test=align", "+test=wrap", "+test=power", "+test=levels", "+test=thresh", "+test=bist", "+test=workload", "+test=flip"]
  },
  "spec": "doc/spec.rst",
  "model": "model/corr.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/corr/config.mk", "sdc": ["constraints/corr_func.sdc"]},
  "goal": {"figure": "bench_corr_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

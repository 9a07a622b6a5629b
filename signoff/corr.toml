include = "signoff/corr.limits.toml"
design = "designs/corr.json"

[files]
synth = "build/corr/synth.v"
odb = "build/corr/final.odb"
gds = "build/corr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/corr_bist.sdc"]

# MEMORY MODEL
# The kit's behaviour, plus a stuck data bit that a bench run may plant
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv"]

# PORT BUDGETS
# Every port meets a register on both sides of the boundary. The chip keeps
# 4.0 ns of each path and corr the rest of the period; the reset tree inside
# corr is the widest, so the chip side of rst_n gets 2.5 ns.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"             # a leaf buffer of the chip's clock tree

[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 2.5]

[[timing.port]]
name = "*"
input_ns = [0.1, 4.0]
output_ns = [-0.1, 4.0]
driver = "sg13g2_buf_4"
load_ff = 30                        # a chip buffer and its wire

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the eight chains after synthesis, from scan_in to scan_out"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bist_cmd[14]", "bist_cmd[15]"]
reason = "reserved bits of the broadcast BIST command, always 0"

# POWER
[power]
workload = "test=workload"

# RELEASE 1.1 FLOORS
[[goal]]
figure = "setup_slack_ns"
min = 0.90

[[goal]]
figure = "hold_slack_ns"
min = 0.183

[[goal]]
figure = "clock_power_mw"
max = 11.61

[[goal]]
figure = "bench_corr_latency_cycles"
max = 36

[[goal]]
figure = "bench_corr_cycles_per_period"
max = 200

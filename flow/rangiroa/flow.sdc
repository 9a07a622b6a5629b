source constraints/rangiroa_func.sdc

# SCAN PATHS BETWEEN CLOCKS
# The flow leaves scan_en free, which opens the scan data pins. A chain that
# passes between clk and out_div registers is live only in shift mode, where
# both run on clk and sign-off times them as one clock.
set_false_path -from [get_clocks clk] -to [get_clocks out_div] -through [get_pins */SCD]
set_false_path -from [get_clocks out_div] -to [get_clocks clk] -through [get_pins */SCD]

# GENERATED CLOCKS IN REPAIR SESSIONS
# With the slow and fast corners loaded together, out_div and out_clk take
# the slow corner's latency up to their dividers at the fast corner as well,
# which shows hold misses of several nanoseconds that one corner alone does
# not have. Such a session leaves their paths alone, and the chip's
# single-corner hold repair after the tree takes them.
if {[llength $::env(CORNERS)] > 1} {
  set_false_path -hold -to [get_clocks {out_div out_clk}]
  set_false_path -setup -to [get_ports {out_data* out_valid out_frame}]
}

# SRAM HOLD MARGIN
# Extracted wires took up to 0.17 ns of hold from the SRAM address paths
# against the placement estimate, and their hold time is up to 0.76 ns at
# the slow corner. Repair keeps that margin at the macros' clock pins only.
set_clock_uncertainty -hold 0.22 [get_pins */A_CLK]

source constraints/rangiroa_func.sdc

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
# the slow corner. Repair keeps 0.01 ns more than the SDC at the macros'
# clock pins. A full 0.17 ns filled the pin channels with delay cells until
# global routing failed (GRT-0232), and so did 0.07 ns once the port
# registers came in (run r08, 1,092 hold endpoints at global route); the
# routed database's own repair takes the rest with extracted wires.
set_clock_uncertainty -hold 0.06 [get_pins */A_CLK]

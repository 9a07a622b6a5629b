source constraints/rangiroa_func.sdc

# GENERATED CLOCKS IN REPAIR SESSIONS
# With both corners loaded, the paths to out_div and out_clk are left alone,
# and the chip's single-corner hold repair after the tree takes them. These
# generated clocks take the slow corner's latency up to their dividers at the
# fast corner as well, which shows false hold misses of several nanoseconds.
if {[llength $::env(CORNERS)] > 1} {
  set_false_path -hold -to [get_clocks {out_div out_clk}]
  set_false_path -setup -to [get_ports {out_data* out_valid out_frame}]
}

# SRAM HOLD MARGIN
# Repair keeps 0.01 ns more than the SDC at the macros' clock pins, since
# extracted wires take hold slack from the SRAM address paths that the
# placement estimate misses. A larger margin fills the pin channels with
# delay cells until global routing fails (GRT-0232), and the routed
# database's own repair takes the rest with extracted wires.
set_clock_uncertainty -hold 0.06 [get_pins */A_CLK]

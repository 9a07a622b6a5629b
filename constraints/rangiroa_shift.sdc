# CLOCK
# Test mode puts every register on clk through the test clock muxes
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST STRAPS
# Test mode selects clk at every clock mux and the rst_n pin at every reset
# mux. scan_en stays free so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# TESTER
# The tester changes inputs 5 to 20 ns after the clk edge at the pin and
# strobes outputs 20 ns before the next one, in shift and capture alike.
set_input_delay -clock clk -max 20.0 [all_inputs -no_clocks]
set_input_delay -clock clk -min 5.0 [all_inputs -no_clocks]
set_output_delay -clock clk -max 20.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

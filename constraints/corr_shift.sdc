# CLOCK
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST STRAPS
# Test mode opens the clock gates; scan_en stays free so that shift and
# capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.03 [all_outputs]

# PORT BUDGETS
# The functional split holds in shift too, so the chip's side of every
# path is the same.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {smp_valid smp_chan* smp_i* smp_q* cfg_* bist_en bist_cmd* test_mode scan_en scan_in*}]
set_input_delay -max 4.0 {*}$outside $inputs
set_input_delay -min 0.1 {*}$outside $inputs
set_input_delay -max 2.5 {*}$outside [get_ports rst_n]
set_input_delay -min 0.1 {*}$outside [get_ports rst_n]

set_output_delay -max 4.0 {*}$outside [all_outputs]
set_output_delay -min -0.1 {*}$outside [all_outputs]

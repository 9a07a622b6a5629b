# CLOCK
create_clock -name clk -period 7.5117 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST STRAPS
# Functional mode keeps the scan muxes and the clock gates' test enable off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVE AND LOAD
# Timing views are written without the clock driver, which write_timing_model
# would otherwise add to every arc of the view
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.03 [all_outputs]

# PORT BUDGETS
# Every corr port meets one register on each side of the boundary. The chip
# takes 4.0 ns of each path (its launch register or capture logic and the
# wire to the pin), which leaves corr 3.29 ns after uncertainty for its
# buffer, wire and boundary register. The reset tree inside corr is the
# widest, so the chip side of rst_n gets only 2.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {smp_valid smp_chan* smp_i* smp_q* cfg_* bist_en bist_cmd* test_mode scan_en scan_in*}]
set_input_delay -max 4.0 {*}$outside $inputs
set_input_delay -min 0.1 {*}$outside $inputs
set_input_delay -max 2.5 {*}$outside [get_ports rst_n]
set_input_delay -min 0.1 {*}$outside [get_ports rst_n]

set_output_delay -max 4.0 {*}$outside [all_outputs]
set_output_delay -min -0.1 {*}$outside [all_outputs]

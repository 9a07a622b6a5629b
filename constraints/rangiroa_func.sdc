# CLOCKS
create_clock -name clk -period 7.5117 [get_ports clk]
create_clock -name adc_clk -period 100.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# OUTPUT PORT CLOCKS
# out_clk toggles on every falling edge of clk and leaves through its own pad.
create_generated_clock -name out_clk -source [get_ports clk] -edges {2 4 6} [get_ports out_clk]

# The output registers' clock is created on the test clock mux behind its
# divider register, since the tree builder fails on a clock created on a
# register's own output. Both dividers leave reset on one clk rising edge, so
# out_div rises a clk period after the reference edge, half a clk period
# after out_clk.
create_generated_clock -name out_div -source [get_ports clk] -edges {3 5 7} [get_pins u_clk_rst.u_out_div_mux.u_cell/X]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST STRAPS
# Functional mode selects the functional clocks and resets at the test muxes
# and turns the scan muxes off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ADC PORT
set_input_delay -clock adc_clk -max 45.0 [get_ports {adc_i* adc_q*}]
set_input_delay -clock adc_clk -min 5.0 [get_ports {adc_i* adc_q*}]

# OUTPUT PORT
# Data is timed against the forwarded clock at its pin. The output registers
# launch a quarter of the out_clk period after its rise, so the window needs
# no multicycle path.
set_output_delay -clock out_clk -max 6.8 [get_ports {out_data* out_valid out_frame}]
set_output_delay -clock out_clk -min -1.5 [get_ports {out_data* out_valid out_frame}]

# SPI PORT
set_input_delay -clock spi_sclk -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# STATUS OUTPUTS
# irq, bist_done and bist_fail are levels that the host reads without a
# clock, so they are bounded to two core cycles from the clk pin
set_max_delay 15.0 -to [get_ports {irq bist_done bist_fail}]

# RESET
# rst_n is asynchronous and reaches only the core reset synchronizer. Its
# bound keeps the assertion within one core cycle; release is synchronized.
set_max_delay 7.5117 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# adc_clk and clk are asynchronous. The Gray pointers, the overflow flag and
# the ADC reset cross through synchronizers and the FIFO words behind them,
# so every path is held to one core period and hold is not checked.
set_max_delay 7.5117 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.5117 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# spi_sclk and clk are asynchronous. The request and acknowledge toggles
# cross through synchronizers, the held request and read data behind them,
# and the SPI reset is released while spi_sclk is stopped. Every path is
# held to one core period and hold is not checked.
set_max_delay 7.5117 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.5117 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# spi_cs_n also reaches the core's synchronizer. Its bound counts from the
# pin, after the 18 ns input delay, so it gets one core period on top.
set_max_delay 25.5117 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

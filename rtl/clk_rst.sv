// Clock muxes, reset synchronizers and output clock dividers of the chip.
module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic adc_clk,
  input  logic spi_sclk,
  input  logic adc_reset,        // CONTROL.adc_reset
  input  logic datapath_start,   // level, high from the end of BIST on
  output logic core_rst_n,
  output logic adc_clk_muxed,
  output logic adc_rst_n,
  output logic fifo_rst_n,
  output logic spi_sclk_muxed,
  output logic out_clk,
  output logic out_div_clk
);

  // TEST CLOCK MUXES
  logic clk_inverted;
  logic out_clk_source;
  logic out_clk_q;
  logic out_div_q;

  assign clk_inverted = ~clk;

  clock_mux u_adc_clk_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk_muxed)
  );

  clock_mux u_spi_sclk_mux (
    .clk0    (spi_sclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sclk_muxed)
  );

  clock_mux u_out_clk_mux (
    .clk0    (clk_inverted),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (out_clk_source)
  );

  clock_mux u_out_div_mux (
    .clk0    (out_div_q),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (out_div_clk)
  );

  // CORE RESET
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // OUTPUT CLOCK DIVIDERS
  // Both dividers leave reset on the same clk rising edge, so out_clk rises on
  // the next falling edge and out_div half a clk period later. The output
  // registers then launch a quarter of the out_clk period after its rise.
  always_ff @(posedge out_clk_source or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_clk_q <= 1'b0;
    end else begin
      out_clk_q <= ~out_clk_q;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_div_q <= 1'b0;
    end else begin
      out_div_q <= ~out_div_q;
    end
  end

  assign out_clk = out_clk_q;

  // ADC DOMAIN AND FIFO RESET
  logic adc_enable_q;
  logic adc_source_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_enable_q <= 1'b0;
    end else begin
      adc_enable_q <= datapath_start & ~adc_reset;
    end
  end

  // The pad reset takes over in test mode because adc_enable_q is itself a scan
  // flop and would pulse the ADC-domain resets during shift.
  assign adc_source_rst_n = test_mode ? rst_n : adc_enable_q;

  // One source resets both FIFO sides at once, and each side leaves reset
  // on its own clock.
  reset_sync u_adc_reset (
    .clk       (adc_clk_muxed),
    .rst_n_in  (adc_source_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  reset_sync u_fifo_reset (
    .clk       (clk),
    .rst_n_in  (adc_source_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

endmodule

// ADC input registers on the rising edge of the ADC clock.
module adc_capture (
  input  logic        clk,       // ADC clock after the test mux
  input  logic        rst_n,     // ADC-domain reset
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  // The first edge after reset release captures the first sample, which is
  // offered to the FIFO from the following edge on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i     <= '0;
      sample_q     <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_i     <= adc_i;
      sample_q     <= adc_q;
    end
  end

endmodule

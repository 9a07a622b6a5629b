// Reset synchronizer with asynchronous assertion and a test bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic release_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage     <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_q <= stage;
    end
  end

  // Scan drives the reset straight from the pad
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule

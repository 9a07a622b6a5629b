// Two-stage sample rotator between the history read registers and the tap lanes.
module corr_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [4:0]   in_number,
  input  logic [3:0]   in_rotate,
  input  logic [255:0] in_row,       // sample k at [16k+15:16k]
  output logic         out_valid,
  output logic [4:0]   out_number,
  output logic [3:0]   out_rotate,
  output logic [255:0] out_row       // lane j holds sample (j + rotate) mod 16
);

  // COARSE STEP, FOUR SAMPLES
  logic [255:0] coarse;
  logic [255:0] coarse_q;
  logic         mid_valid;
  logic [4:0]   mid_number;
  logic [3:0]   mid_rotate;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      coarse[16*lane +: 16] = in_row[16*((lane + 4*int'(in_rotate[3:2])) % 16) +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_q   <= '0;
      mid_valid  <= 1'b0;
      mid_number <= '0;
      mid_rotate <= '0;
    end else begin
      coarse_q   <= coarse;
      mid_valid  <= in_valid;
      mid_number <= in_number;
      mid_rotate <= in_rotate;
    end
  end

  // FINE STEP, ONE SAMPLE
  logic [255:0] fine;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      fine[16*lane +: 16] = coarse_q[16*((lane + int'(mid_rotate[1:0])) % 16) +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row    <= '0;
      out_valid  <= 1'b0;
      out_number <= '0;
      out_rotate <= '0;
    end else begin
      out_row    <= fine;
      out_valid  <= mid_valid;
      out_number <= mid_number;
      out_rotate <= mid_rotate;
    end
  end

endmodule

// Two-stage complex adder tree over the sixteen tap lanes.
module adder_tree (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [16*13-1:0]   in_re,      // lane j at [13j+12:13j]
  input  logic [16*13-1:0]   in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // GROUPS OF FOUR LANES
  logic signed [14:0] group_re [4];
  logic signed [14:0] group_im [4];
  logic signed [14:0] group_re_q [4];
  logic signed [14:0] group_im_q [4];
  logic               mid_valid;
  logic               mid_first;
  logic               mid_last;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_re[group] = '0;
      group_im[group] = '0;
      for (int lane = 4 * group; lane < 4 * group + 4; lane++) begin
        group_re[group] = group_re[group] + 15'(signed'(in_re[13*lane +: 13]));
        group_im[group] = group_im[group] + 15'(signed'(in_im[13*lane +: 13]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < 4; group++) begin
        group_re_q[group] <= '0;
        group_im_q[group] <= '0;
      end
      mid_valid <= 1'b0;
      mid_first <= 1'b0;
      mid_last  <= 1'b0;
    end else begin
      group_re_q <= group_re;
      group_im_q <= group_im;
      mid_valid  <= in_valid;
      mid_first  <= in_first;
      mid_last   <= in_last;
    end
  end

  // TOTAL
  logic signed [16:0] total_re;
  logic signed [16:0] total_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int group = 0; group < 4; group++) begin
      total_re = total_re + 17'(group_re_q[group]);
      total_im = total_im + 17'(group_im_q[group]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re    <= '0;
      out_im    <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_re    <= total_re;
      out_im    <= total_im;
      out_valid <= mid_valid;
      out_first <= mid_first;
      out_last  <= mid_last;
    end
  end

endmodule

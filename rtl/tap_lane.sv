// One tap lane of the correlator, a complex sample times a 4-bit coefficient.
module tap_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         row,        // coefficient row t, a cycle ahead of sample
  input  logic [4:0]         row_behind, // (t - 1) mod 24
  input  logic               behind,     // lane at or past 16 - rotate
  input  logic [15:0]        sample,     // {i, q}
  output logic signed [12:0] out_re,
  output logic signed [12:0] out_im
);

  // COEFFICIENT TABLE
  typedef logic [7:0] table_t [24];

  function automatic table_t build_table();
    table_t result;
    for (int m = 0; m < 24; m++) begin
      int index;
      index = 16 * m + LANE - 9;
      result[m] = (index < 0) ? 8'h00 : corr_coeff_pkg::COEFF[index];
    end
    return result;
  endfunction

  localparam table_t TABLE = build_table();

  // The coefficient is looked up a cycle ahead of its sample
  logic [7:0] coeff;
  logic [3:0] cr_mag;
  logic [3:0] ci_mag;
  logic       cr_neg;
  logic       ci_neg;

  assign coeff = behind ? TABLE[row_behind] : TABLE[row];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_mag <= '0;
      ci_mag <= '0;
      cr_neg <= 1'b0;
      ci_neg <= 1'b0;
    end else begin
      cr_mag <= coeff[7] ? 4'(-coeff[7:4]) : coeff[7:4];
      ci_mag <= coeff[3] ? 4'(-coeff[3:0]) : coeff[3:0];
      cr_neg <= coeff[7];
      ci_neg <= coeff[3];
    end
  end

  // MULTIPLES
  logic signed [7:0]  xi;
  logic signed [7:0]  xq;
  logic signed [11:0] xi_times [9];
  logic signed [11:0] xq_times [9];

  assign xi = sample[15:8];
  assign xq = sample[7:0];

  always_comb begin
    xi_times[0] = '0;
    xi_times[1] = 12'(xi);
    xi_times[2] = 12'(xi) <<< 1;
    xi_times[4] = 12'(xi) <<< 2;
    xi_times[8] = 12'(xi) <<< 3;
    xi_times[3] = xi_times[2] + xi_times[1];
    xi_times[5] = xi_times[4] + xi_times[1];
    xi_times[6] = xi_times[3] <<< 1;
    xi_times[7] = xi_times[8] - xi_times[1];
    xq_times[0] = '0;
    xq_times[1] = 12'(xq);
    xq_times[2] = 12'(xq) <<< 1;
    xq_times[4] = 12'(xq) <<< 2;
    xq_times[8] = 12'(xq) <<< 3;
    xq_times[3] = xq_times[2] + xq_times[1];
    xq_times[5] = xq_times[4] + xq_times[1];
    xq_times[6] = xq_times[3] <<< 1;
    xq_times[7] = xq_times[8] - xq_times[1];
  end

  // SELECT BY COEFFICIENT MAGNITUDE
  logic signed [11:0] xi_cr;
  logic signed [11:0] xq_ci;
  logic signed [11:0] xq_cr;
  logic signed [11:0] xi_ci;
  logic               re_a_neg;
  logic               re_b_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_cr    <= '0;
      xq_ci    <= '0;
      xq_cr    <= '0;
      xi_ci    <= '0;
      re_a_neg <= 1'b0;
      re_b_neg <= 1'b0;
    end else begin
      xi_cr    <= xi_times[cr_mag];
      xq_ci    <= xq_times[ci_mag];
      xq_cr    <= xq_times[cr_mag];
      xi_ci    <= xi_times[ci_mag];
      re_a_neg <= cr_neg;
      re_b_neg <= ci_neg;
    end
  end

  // SIGNED SUMS
  // re = xi*cr + xq*ci, im = xq*cr - xi*ci
  logic signed [12:0] term_re_a;
  logic signed [12:0] term_re_b;
  logic signed [12:0] term_im_a;
  logic signed [12:0] term_im_b;

  assign term_re_a = re_a_neg ? -13'(xi_cr) : 13'(xi_cr);
  assign term_re_b = re_b_neg ? -13'(xq_ci) : 13'(xq_ci);
  assign term_im_a = re_a_neg ? -13'(xq_cr) : 13'(xq_cr);
  assign term_im_b = re_b_neg ? 13'(xi_ci) : -13'(xi_ci);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= term_re_a + term_re_b;
      out_im <= term_im_a + term_im_b;
    end
  end

endmodule

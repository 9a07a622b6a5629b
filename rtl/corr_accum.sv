// Correlation accumulator over the 24 reads of a slot.
module corr_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic               done,       // abs_re and abs_im hold the result
  output logic [21:0]        abs_re,
  output logic [21:0]        abs_im
);

  // The last read leaves the absolute values of the sums, which the
  // magnitude needs first, in the accumulator. The negated sum is formed
  // beside the sum as ~acc + ~in + 2, so that only a select follows the add.
  logic signed [21:0] acc_re;
  logic signed [21:0] acc_im;
  logic signed [21:0] base_re;
  logic signed [21:0] base_im;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic signed [21:0] negated_re;
  logic signed [21:0] negated_im;

  assign base_re    = in_first ? 22'd0 : acc_re;
  assign base_im    = in_first ? 22'd0 : acc_im;
  assign sum_re     = base_re + 22'(in_re);
  assign sum_im     = base_im + 22'(in_im);
  assign negated_re = ~base_re + ~22'(in_re) + 22'd2;
  assign negated_im = ~base_im + ~22'(in_im) + 22'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      done   <= 1'b0;
    end else begin
      done <= in_valid && in_last;
      if (in_valid && in_last) begin
        acc_re <= sum_re[21] ? negated_re : sum_re;
        acc_im <= sum_im[21] ? negated_im : sum_im;
      end else if (in_valid) begin
        acc_re <= sum_re;
        acc_im <= sum_im;
      end
    end
  end

  assign abs_re = acc_re;
  assign abs_im = acc_im;

endmodule

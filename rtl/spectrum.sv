// Per-channel power and pulse count over a programmable window.
module spectrum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [2:0]   in_chan,
  input  logic [7:0]   in_i,
  input  logic [7:0]   in_q,
  input  logic [3:0]   spec_window,    // SPEC_WINDOW, 4..15
  input  logic [15:0]  pulse_thresh,   // PULSE_THRESH
  output logic [127:0] spec_power,     // channel c in bits [16c+15:16c]
  output logic [127:0] spec_pulses
);

  localparam int CHANNELS = 8;

  // WINDOW POSITION
  // Every channel gets one sample per period, so one period count serves all
  // eight. A window ends where the low SPEC_WINDOW bits of the count are all ones.
  logic [14:0] period_count;
  logic [14:0] window_mask;
  logic        window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
    end else if (in_valid && in_chan == 3'd7) begin
      period_count <= period_count + 1'b1;
    end
  end

  assign window_mask = ~(15'h7fff << spec_window);
  assign window_last = &(period_count | ~window_mask);

  // SAMPLE POWER
  // The shift that ends a window is taken with its end flag and travels with
  // it to the result, so a window is divided by the size that ended it.
  logic        power_valid;
  logic [2:0]  power_chan;
  logic        power_last;
  logic [3:0]  power_shift;
  logic [15:0] power;

  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  assign sample_i = $signed(in_i);
  assign sample_q = $signed(in_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_chan  <= '0;
      power_last  <= 1'b0;
      power_shift <= '0;
      power       <= '0;
    end else begin
      power_valid <= in_valid;
      power_chan  <= in_chan;
      power_last  <= window_last;
      power_shift <= spec_window;
      power       <= 16'(sample_i * sample_i) + 16'(sample_q * sample_q);
    end
  end

  // ACCUMULATION
  // Samples arrive in channel order 0 to 7, so the per-channel sums form a
  // ring that rotates once per sample on a gated clock, with the sample's
  // channel always in entry 0. The sum is at most 2^15 samples of 2^15, so 31
  // bits never wrap, and the pulse count never exceeds 2^15.
  logic        ring_clk;
  logic [30:0] power_sum [CHANNELS];
  logic [15:0] pulse_count [CHANNELS];
  logic [30:0] sum_next;
  logic [15:0] count_next;

  assign sum_next = power_sum[0] + 31'(power);
  assign count_next = pulse_count[0] + 16'(power > pulse_thresh);

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (test_mode),
    .gclk        (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        power_sum[entry]   <= '0;
        pulse_count[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        power_sum[entry]   <= power_sum[entry + 1];
        pulse_count[entry] <= pulse_count[entry + 1];
      end
      power_sum[CHANNELS - 1]   <= power_last ? '0 : sum_next;
      pulse_count[CHANNELS - 1] <= power_last ? '0 : count_next;
    end
  end

  logic        total_valid;
  logic [2:0]  total_chan;
  logic [30:0] total_sum;
  logic [15:0] total_count;
  logic [3:0]  total_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_chan  <= '0;
      total_sum   <= '0;
      total_count <= '0;
      total_shift <= '0;
    end else begin
      total_valid <= power_valid & power_last;
      total_chan  <= power_chan;
      total_sum   <= sum_next;
      total_count <= count_next;
      total_shift <= power_shift;
    end
  end

  // RESULTS
  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_result
    logic        result_clk;
    logic [15:0] power_result;
    logic [15:0] pulse_result;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (total_valid && total_chan == 3'(chan)),
      .test_enable (test_mode),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_result <= '0;
        pulse_result <= '0;
      end else begin
        power_result <= 16'(total_sum >> total_shift);
        pulse_result <= total_count;
      end
    end

    assign spec_power[16*chan +: 16] = power_result;
    assign spec_pulses[16*chan +: 16] = pulse_result;
  end

endmodule

// Eight-channel mixer and CIC decimator, one channel per cycle.
module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [4:0]  scale_shift,   // SCALE
  output logic        out_valid,
  output logic [2:0]  out_chan,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q
);

  localparam int CHANNELS = 8;
  localparam int CIC_WIDTH = 25;

  // SEQUENCER
  logic        active;
  logic [2:0]  serve_chan;
  logic        serve_last;
  logic        accept;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [3:0]  sample_count;
  logic        sample_decimate;   // comb runs for this input sample

  assign serve_last = (serve_chan == 3'd7);
  assign in_ready = ~active | serve_last;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      serve_chan      <= '0;
      sample_i        <= '0;
      sample_q        <= '0;
      sample_count    <= '0;
      sample_decimate <= 1'b0;
    end else begin
      if (accept) begin
        active          <= 1'b1;
        sample_i        <= in_i;
        sample_q        <= in_q;
        sample_count    <= sample_count + 1'b1;
        sample_decimate <= (sample_count == 4'd15);
      end else if (serve_last) begin
        active <= 1'b0;
      end

      if (active) begin
        serve_chan <= serve_chan + 1'b1;
      end
    end
  end

  // PHASE PER CHANNEL
  // Channel k steps by (2k - 7) modulo 20, applied after its use. The phases
  // form a ring like the filter state below.
  logic       phase_clk;
  logic [4:0] phase [CHANNELS];
  logic [4:0] phase_step;
  logic [4:0] phase_now;
  logic [5:0] phase_sum;
  logic [4:0] phase_next;

  always_comb begin
    case (serve_chan)
      3'd0:    phase_step = 5'd13;
      3'd1:    phase_step = 5'd15;
      3'd2:    phase_step = 5'd17;
      3'd3:    phase_step = 5'd19;
      3'd4:    phase_step = 5'd1;
      3'd5:    phase_step = 5'd3;
      3'd6:    phase_step = 5'd5;
      default: phase_step = 5'd7;
    endcase
  end

  assign phase_now = phase[0];
  assign phase_sum = {1'b0, phase_now} + {1'b0, phase_step};
  assign phase_next = (phase_sum >= 6'd20) ? 5'(phase_sum - 6'd20) : phase_sum[4:0];

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_mode),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        phase[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        phase[entry] <= phase[entry + 1];
      end
      phase[CHANNELS - 1] <= phase_next;
    end
  end

  // OSCILLATOR TABLE
  // round(511 cos(2 pi m / 20)) and round(511 sin(2 pi m / 20))
  logic signed [9:0] table_cos;
  logic signed [9:0] table_sin;

  always_comb begin
    case (phase_now)
      5'd0:    begin table_cos =  10'sd511; table_sin =  10'sd0;   end
      5'd1:    begin table_cos =  10'sd486; table_sin =  10'sd158; end
      5'd2:    begin table_cos =  10'sd413; table_sin =  10'sd300; end
      5'd3:    begin table_cos =  10'sd300; table_sin =  10'sd413; end
      5'd4:    begin table_cos =  10'sd158; table_sin =  10'sd486; end
      5'd5:    begin table_cos =  10'sd0;   table_sin =  10'sd511; end
      5'd6:    begin table_cos = -10'sd158; table_sin =  10'sd486; end
      5'd7:    begin table_cos = -10'sd300; table_sin =  10'sd413; end
      5'd8:    begin table_cos = -10'sd413; table_sin =  10'sd300; end
      5'd9:    begin table_cos = -10'sd486; table_sin =  10'sd158; end
      5'd10:   begin table_cos = -10'sd511; table_sin =  10'sd0;   end
      5'd11:   begin table_cos = -10'sd486; table_sin = -10'sd158; end
      5'd12:   begin table_cos = -10'sd413; table_sin = -10'sd300; end
      5'd13:   begin table_cos = -10'sd300; table_sin = -10'sd413; end
      5'd14:   begin table_cos = -10'sd158; table_sin = -10'sd486; end
      5'd15:   begin table_cos =  10'sd0;   table_sin = -10'sd511; end
      5'd16:   begin table_cos =  10'sd158; table_sin = -10'sd486; end
      5'd17:   begin table_cos =  10'sd300; table_sin = -10'sd413; end
      5'd18:   begin table_cos =  10'sd413; table_sin = -10'sd300; end
      default: begin table_cos =  10'sd486; table_sin = -10'sd158; end
    endcase
  end

  // MIXER OPERANDS
  logic               operand_valid;
  logic               operand_decimate;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [9:0]  operand_cos;
  logic signed [9:0]  operand_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_decimate <= 1'b0;
      operand_i        <= '0;
      operand_q        <= '0;
      operand_cos      <= '0;
      operand_sin      <= '0;
    end else begin
      operand_valid    <= active;
      operand_decimate <= sample_decimate;
      operand_i        <= sample_i;
      operand_q        <= sample_q;
      operand_cos      <= table_cos;
      operand_sin      <= table_sin;
    end
  end

  // PARTIAL PRODUCTS
  // Each 12 x 10 product is split at bit 5 of the table value to fit the
  // cycle: a signed upper five bits and an unsigned lower five bits.
  logic               product_valid;
  logic               product_decimate;
  logic signed [16:0] i_cos_high;
  logic signed [17:0] i_cos_low;
  logic signed [16:0] q_sin_high;
  logic signed [17:0] q_sin_low;
  logic signed [16:0] q_cos_high;
  logic signed [17:0] q_cos_low;
  logic signed [16:0] i_sin_high;
  logic signed [17:0] i_sin_low;

  logic signed [5:0] cos_low;
  logic signed [5:0] sin_low;

  assign cos_low = $signed({1'b0, operand_cos[4:0]});
  assign sin_low = $signed({1'b0, operand_sin[4:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_decimate <= 1'b0;
      i_cos_high       <= '0;
      i_cos_low        <= '0;
      q_sin_high       <= '0;
      q_sin_low        <= '0;
      q_cos_high       <= '0;
      q_cos_low        <= '0;
      i_sin_high       <= '0;
      i_sin_low        <= '0;
    end else begin
      product_valid    <= operand_valid;
      product_decimate <= operand_decimate;
      i_cos_high       <= operand_i * $signed(operand_cos[9:5]);
      i_cos_low        <= operand_i * cos_low;
      q_sin_high       <= operand_q * $signed(operand_sin[9:5]);
      q_sin_low        <= operand_q * sin_low;
      q_cos_high       <= operand_q * $signed(operand_cos[9:5]);
      q_cos_low        <= operand_q * cos_low;
      i_sin_high       <= operand_i * $signed(operand_sin[9:5]);
      i_sin_low        <= operand_i * sin_low;
    end
  end

  // MIX DOWN
  logic signed [22:0] mixed_i_full;
  logic signed [22:0] mixed_q_full;
  logic               mixed_valid;
  logic               mixed_decimate;
  logic signed [12:0] mixed_i;
  logic signed [12:0] mixed_q;

  assign mixed_i_full = (23'(i_cos_high) <<< 5) + 23'(i_cos_low) + (23'(q_sin_high) <<< 5) + 23'(q_sin_low);
  assign mixed_q_full = (23'(q_cos_high) <<< 5) + 23'(q_cos_low) - (23'(i_sin_high) <<< 5) - 23'(i_sin_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_valid    <= 1'b0;
      mixed_decimate <= 1'b0;
      mixed_i        <= '0;
      mixed_q        <= '0;
    end else begin
      mixed_valid    <= product_valid;
      mixed_decimate <= product_decimate;
      mixed_i        <= 13'(mixed_i_full >>> 9);
      mixed_q        <= 13'(mixed_q_full >>> 9);
    end
  end

  // STATE RINGS
  // Channels are served in order 0 to 7 and always as a full group, so each
  // per-channel state is kept in an eight-entry ring that rotates by one each
  // time its stage serves a channel. Entry 0 then always holds the state of the
  // channel in the stage, and the ring needs no address decoding. Each ring
  // runs on a clock gated by its stage valid.
  logic integrator1_clk;
  logic integrator2_clk;
  logic integrator3_clk;
  logic delay1_clk;
  logic delay2_clk;
  logic delay3_clk;

  logic                 stage1_valid;
  logic                 stage1_decimate;
  logic [CIC_WIDTH-1:0] stage1_i;
  logic [CIC_WIDTH-1:0] stage1_q;
  logic                 stage2_valid;
  logic                 stage2_decimate;
  logic [CIC_WIDTH-1:0] stage2_i;
  logic [CIC_WIDTH-1:0] stage2_q;
  logic                 stage3_valid;
  logic [CIC_WIDTH-1:0] stage3_i;
  logic [CIC_WIDTH-1:0] stage3_q;
  logic                 comb1_valid;
  logic [CIC_WIDTH-1:0] comb1_i;
  logic [CIC_WIDTH-1:0] comb1_q;
  logic                 comb2_valid;
  logic [CIC_WIDTH-1:0] comb2_i;
  logic [CIC_WIDTH-1:0] comb2_q;
  logic                 comb3_valid;
  logic [CIC_WIDTH-1:0] comb3_i;
  logic [CIC_WIDTH-1:0] comb3_q;

  clock_gate u_integrator1_gate (
    .clk         (clk),
    .enable      (mixed_valid),
    .test_enable (test_mode),
    .gclk        (integrator1_clk)
  );

  clock_gate u_integrator2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_mode),
    .gclk        (integrator2_clk)
  );

  clock_gate u_integrator3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_mode),
    .gclk        (integrator3_clk)
  );

  clock_gate u_delay1_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_mode),
    .gclk        (delay1_clk)
  );

  clock_gate u_delay2_gate (
    .clk         (clk),
    .enable      (comb1_valid),
    .test_enable (test_mode),
    .gclk        (delay2_clk)
  );

  clock_gate u_delay3_gate (
    .clk         (clk),
    .enable      (comb2_valid),
    .test_enable (test_mode),
    .gclk        (delay3_clk)
  );

  // INTEGRATORS
  logic [CIC_WIDTH-1:0] integrator1_i [CHANNELS];
  logic [CIC_WIDTH-1:0] integrator1_q [CHANNELS];
  logic [CIC_WIDTH-1:0] integrator2_i [CHANNELS];
  logic [CIC_WIDTH-1:0] integrator2_q [CHANNELS];
  logic [CIC_WIDTH-1:0] integrator3_i [CHANNELS];
  logic [CIC_WIDTH-1:0] integrator3_q [CHANNELS];

  logic [CIC_WIDTH-1:0] sum1_i;
  logic [CIC_WIDTH-1:0] sum1_q;
  logic [CIC_WIDTH-1:0] sum2_i;
  logic [CIC_WIDTH-1:0] sum2_q;
  logic [CIC_WIDTH-1:0] sum3_i;
  logic [CIC_WIDTH-1:0] sum3_q;

  assign sum1_i = integrator1_i[0] + CIC_WIDTH'(mixed_i);
  assign sum1_q = integrator1_q[0] + CIC_WIDTH'(mixed_q);
  assign sum2_i = integrator2_i[0] + stage1_i;
  assign sum2_q = integrator2_q[0] + stage1_q;
  assign sum3_i = integrator3_i[0] + stage2_i;
  assign sum3_q = integrator3_q[0] + stage2_q;

  always_ff @(posedge integrator1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        integrator1_i[entry] <= '0;
        integrator1_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        integrator1_i[entry] <= integrator1_i[entry + 1];
        integrator1_q[entry] <= integrator1_q[entry + 1];
      end
      integrator1_i[CHANNELS - 1] <= sum1_i;
      integrator1_q[CHANNELS - 1] <= sum1_q;
    end
  end

  always_ff @(posedge integrator2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        integrator2_i[entry] <= '0;
        integrator2_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        integrator2_i[entry] <= integrator2_i[entry + 1];
        integrator2_q[entry] <= integrator2_q[entry + 1];
      end
      integrator2_i[CHANNELS - 1] <= sum2_i;
      integrator2_q[CHANNELS - 1] <= sum2_q;
    end
  end

  always_ff @(posedge integrator3_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        integrator3_i[entry] <= '0;
        integrator3_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        integrator3_i[entry] <= integrator3_i[entry + 1];
        integrator3_q[entry] <= integrator3_q[entry + 1];
      end
      integrator3_i[CHANNELS - 1] <= sum3_i;
      integrator3_q[CHANNELS - 1] <= sum3_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_decimate <= 1'b0;
      stage1_i        <= '0;
      stage1_q        <= '0;
      stage2_valid    <= 1'b0;
      stage2_decimate <= 1'b0;
      stage2_i        <= '0;
      stage2_q        <= '0;
      stage3_valid    <= 1'b0;
      stage3_i        <= '0;
      stage3_q        <= '0;
    end else begin
      stage1_valid    <= mixed_valid;
      stage1_decimate <= mixed_decimate;
      stage1_i        <= sum1_i;
      stage1_q        <= sum1_q;
      stage2_valid    <= stage1_valid;
      stage2_decimate <= stage1_decimate;
      stage2_i        <= sum2_i;
      stage2_q        <= sum2_q;
      stage3_valid    <= stage2_valid & stage2_decimate;
      stage3_i        <= sum3_i;
      stage3_q        <= sum3_q;
    end
  end

  // COMBS
  logic [CIC_WIDTH-1:0] delay1_i [CHANNELS];
  logic [CIC_WIDTH-1:0] delay1_q [CHANNELS];
  logic [CIC_WIDTH-1:0] delay2_i [CHANNELS];
  logic [CIC_WIDTH-1:0] delay2_q [CHANNELS];
  logic [CIC_WIDTH-1:0] delay3_i [CHANNELS];
  logic [CIC_WIDTH-1:0] delay3_q [CHANNELS];

  always_ff @(posedge delay1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        delay1_i[entry] <= '0;
        delay1_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        delay1_i[entry] <= delay1_i[entry + 1];
        delay1_q[entry] <= delay1_q[entry + 1];
      end
      delay1_i[CHANNELS - 1] <= stage3_i;
      delay1_q[CHANNELS - 1] <= stage3_q;
    end
  end

  always_ff @(posedge delay2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        delay2_i[entry] <= '0;
        delay2_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        delay2_i[entry] <= delay2_i[entry + 1];
        delay2_q[entry] <= delay2_q[entry + 1];
      end
      delay2_i[CHANNELS - 1] <= comb1_i;
      delay2_q[CHANNELS - 1] <= comb1_q;
    end
  end

  always_ff @(posedge delay3_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CHANNELS; entry++) begin
        delay3_i[entry] <= '0;
        delay3_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < CHANNELS - 1; entry++) begin
        delay3_i[entry] <= delay3_i[entry + 1];
        delay3_q[entry] <= delay3_q[entry + 1];
      end
      delay3_i[CHANNELS - 1] <= comb2_i;
      delay3_q[CHANNELS - 1] <= comb2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_valid <= 1'b0;
      comb1_i     <= '0;
      comb1_q     <= '0;
      comb2_valid <= 1'b0;
      comb2_i     <= '0;
      comb2_q     <= '0;
      comb3_valid <= 1'b0;
      comb3_i     <= '0;
      comb3_q     <= '0;
    end else begin
      comb1_valid <= stage3_valid;
      comb1_i     <= stage3_i - delay1_i[0];
      comb1_q     <= stage3_q - delay1_q[0];
      comb2_valid <= comb1_valid;
      comb2_i     <= comb1_i - delay2_i[0];
      comb2_q     <= comb1_q - delay2_q[0];
      comb3_valid <= comb2_valid;
      comb3_i     <= comb2_i - delay3_i[0];
      comb3_q     <= comb2_q - delay3_q[0];
    end
  end

  // SCALING AND SATURATION
  logic signed [CIC_WIDTH-1:0] shifted_i;
  logic signed [CIC_WIDTH-1:0] shifted_q;
  logic [7:0]                  saturated_i;
  logic [7:0]                  saturated_q;

  assign shifted_i = $signed(comb3_i) >>> scale_shift;
  assign shifted_q = $signed(comb3_q) >>> scale_shift;

  always_comb begin
    if (shifted_i > 25'sd127) begin
      saturated_i = 8'h7f;
    end else if (shifted_i < -25'sd128) begin
      saturated_i = 8'h80;
    end else begin
      saturated_i = shifted_i[7:0];
    end

    if (shifted_q > 25'sd127) begin
      saturated_q = 8'h7f;
    end else if (shifted_q < -25'sd128) begin
      saturated_q = 8'h80;
    end else begin
      saturated_q = shifted_q[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_chan  <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= comb3_valid;
      if (out_valid) begin
        out_chan <= out_chan + 1'b1;
      end
      out_i <= saturated_i;
      out_q <= saturated_q;
    end
  end

endmodule

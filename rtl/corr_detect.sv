// Detection stage of the correlator: magnitude, window power, threshold and peak tracking.
module corr_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        thresh,         // K, 4 fractional bits
  input  logic [7:0]         chan_en,
  // slot parameters
  input  logic               slot_start,
  input  logic [2:0]         slot_chan,
  input  logic [15:0]        slot_index,
  input  logic [15:0]        slot_sample,
  input  logic               slot_subtract,
  input  logic               slot_full,
  // rotated rows, lane 8 carries the sample that leaves the window
  input  logic               row_valid,
  input  logic [4:0]         row_number,
  input  logic [3:0]         row_rotate,
  input  logic [15:0]        row_lane8,
  // correlation
  input  logic               corr_done,
  input  logic [21:0]        corr_abs_re,
  input  logic [21:0]        corr_abs_im,
  // decision
  output logic               det_valid,
  output logic               det_hit,
  output logic [2:0]         det_chan,
  output logic [15:0]        det_index,
  output logic [21:0]        det_peak,
  output logic [23:0]        det_power
);

  localparam int HOLDOFF = 16;

  // BIT-SERIAL SQUARES
  // Unit 0 squares the new sample on top of the channel's window power, unit
  // 1 squares the sample leaving the window.
  // Offset 8 from the oldest sample reaches lane 8 at read 0, or at read 1
  // once the rotation reaches 8.
  logic [23:0] power [8];
  logic        leave_capture;
  logic        square_load [2];
  logic [15:0] square_value [2];
  logic [7:0]  mult_i [2];
  logic [7:0]  mult_q [2];
  logic [15:0] cand_i [2];
  logic [15:0] cand_q [2];
  logic [23:0] energy [2];
  logic [23:0] square_start [2];
  logic [3:0]  square_count [2];
  logic        square_done [2];

  assign leave_capture   = row_valid && (row_rotate[3] ? (row_number == 5'd1) : (row_number == 5'd0));
  assign square_load[0]  = slot_start;
  assign square_value[0] = slot_sample;
  assign square_load[1]  = leave_capture;
  assign square_value[1] = row_lane8;
  assign square_start[0] = power[slot_chan];
  assign square_start[1] = '0;

  for (genvar unit = 0; unit < 2; unit++) begin : g_square
    logic [7:0] mag_i;
    logic [7:0] mag_q;

    assign mag_i = square_value[unit][15] ? 8'(-square_value[unit][15:8]) : square_value[unit][15:8];
    assign mag_q = square_value[unit][7] ? 8'(-square_value[unit][7:0]) : square_value[unit][7:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mult_i[unit]       <= '0;
        mult_q[unit]       <= '0;
        cand_i[unit]       <= '0;
        cand_q[unit]       <= '0;
        energy[unit]       <= '0;
        square_count[unit] <= '0;
        square_done[unit]  <= 1'b0;
      end else begin
        square_done[unit] <= square_count[unit] == 4'd1;
        if (square_load[unit]) begin
          mult_i[unit]       <= mag_i;
          mult_q[unit]       <= mag_q;
          cand_i[unit]       <= 16'(mag_i);
          cand_q[unit]       <= 16'(mag_q);
          energy[unit]       <= square_start[unit];
          square_count[unit] <= 4'd8;
        end else if (square_count[unit] != '0) begin
          energy[unit]       <= energy[unit]
                                + (mult_i[unit][0] ? 24'(cand_i[unit]) : 24'd0)
                                + (mult_q[unit][0] ? 24'(cand_q[unit]) : 24'd0);
          mult_i[unit]       <= mult_i[unit] >> 1;
          mult_q[unit]       <= mult_q[unit] >> 1;
          cand_i[unit]       <= cand_i[unit] << 1;
          cand_q[unit]       <= cand_q[unit] << 1;
          square_count[unit] <= square_count[unit] - 4'd1;
        end
      end
    end
  end

  // WINDOW POWER
  // Updated when the leaving sample's square is done, which is always after
  // the new sample's square.
  logic        power_update;
  logic [23:0] power_next;
  logic [2:0]  decide_chan;
  logic [15:0] decide_index;
  logic        decide_full;
  logic [11:0] decide_thresh;

  // SLOT CONFIGURATION
  // K and the channel's enable are taken once, in the slot's transfer cycle,
  // as one value: K, or 0 for a disabled channel, which starts no track. It
  // goes on with the slot to the product and the decision, which fall after
  // the next slot's transfer.
  logic [11:0] slot_thresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_thresh <= '0;
    end else if (slot_start) begin
      slot_thresh <= chan_en[slot_chan] ? thresh : '0;
    end
  end

  assign power_update = square_done[1];
  assign power_next   = energy[0] - (slot_subtract ? energy[1] : 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 8; chan++) begin
        power[chan] <= '0;
      end
    end else if (power_update) begin
      power[slot_chan] <= power_next;
    end
  end

  logic [23:0] slot_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_power    <= '0;
      decide_chan   <= '0;
      decide_index  <= '0;
      decide_full   <= 1'b0;
      decide_thresh <= '0;
    end else if (power_update) begin
      slot_power    <= power_next;
      decide_chan   <= slot_chan;
      decide_index  <= slot_index;
      decide_full   <= slot_full;
      decide_thresh <= slot_thresh;
    end
  end

  // SQUARE ROOT AND THRESHOLD
  // The root is found one bit a cycle from the top, and K times the root is
  // accumulated from the top one cycle behind it.
  logic [23:0] radicand;
  logic [12:0] remainder;
  logic [11:0] root;
  logic [3:0]  root_count;
  logic [14:0] remainder_shifted;
  logic [14:0] trial;
  logic        root_bit;
  logic        product_step;
  logic        product_bit;
  logic [23:0] product;

  assign remainder_shifted = {remainder, radicand[23:22]};
  assign trial             = {1'b0, root, 2'b01};
  assign root_bit          = remainder_shifted >= trial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand     <= '0;
      remainder    <= '0;
      root         <= '0;
      root_count   <= '0;
      product_step <= 1'b0;
      product_bit  <= 1'b0;
      product      <= '0;
    end else begin
      product_step <= root_count != '0;
      product_bit  <= root_bit;
      if (power_update) begin
        radicand   <= power_next;
        remainder  <= '0;
        root       <= '0;
        root_count <= 4'd12;
        product    <= '0;
      end else begin
        if (root_count != '0) begin
          radicand   <= radicand << 2;
          remainder  <= root_bit ? 13'(remainder_shifted - trial) : 13'(remainder_shifted);
          root       <= {root[10:0], root_bit};
          root_count <= root_count - 4'd1;
        end
        if (product_step) begin
          product <= (product << 1) + (product_bit ? 24'(decide_thresh) : 24'd0);
        end
      end
    end
  end

  // MAGNITUDE
  // Both orderings are summed while the larger part is found
  logic [21:0] sum_re_larger;
  logic [21:0] sum_im_larger;
  logic [21:0] magnitude;
  logic        mag_valid;

  assign sum_re_larger = corr_abs_re + (corr_abs_im >> 2) + (corr_abs_im >> 3);
  assign sum_im_larger = corr_abs_im + (corr_abs_re >> 2) + (corr_abs_re >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= corr_done;
      if (corr_done) begin
        magnitude <= (corr_abs_re >= corr_abs_im) ? sum_re_larger : sum_im_larger;
      end
    end
  end

  // PEAK TRACKING STATE
  // The channel's state is fetched with the first magnitude stage and
  // written back a cycle after the decision, to keep the array write off the
  // decision path. The channel's next decision is at least a slot later.
  logic        tracking [8];
  logic [21:0] peak [8];
  logic [15:0] peak_index [8];
  logic [3:0]  age [8];
  logic        cur_tracking;
  logic [21:0] cur_peak;
  logic [15:0] cur_peak_index;
  logic [3:0]  cur_age;
  logic        write_back;
  logic        new_tracking;
  logic [21:0] new_peak;
  logic [15:0] new_peak_index;
  logic [3:0]  new_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_tracking   <= 1'b0;
      cur_peak       <= '0;
      cur_peak_index <= '0;
      cur_age        <= '0;
      write_back     <= 1'b0;
    end else begin
      write_back <= mag_valid;
      if (corr_done) begin
        cur_tracking   <= tracking[decide_chan];
        cur_peak       <= peak[decide_chan];
        cur_peak_index <= peak_index[decide_chan];
        cur_age        <= age[decide_chan];
      end else if (mag_valid) begin
        cur_tracking   <= new_tracking;
        cur_peak       <= new_peak;
        cur_peak_index <= new_peak_index;
        cur_age        <= new_age;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 8; chan++) begin
        tracking[chan]   <= 1'b0;
        peak[chan]       <= '0;
        peak_index[chan] <= '0;
        age[chan]        <= '0;
      end
    end else if (write_back) begin
      tracking[decide_chan]   <= cur_tracking;
      peak[decide_chan]       <= cur_peak;
      peak_index[decide_chan] <= cur_peak_index;
      age[decide_chan]        <= cur_age;
    end
  end

  // DECISION
  logic above;
  logic raise;
  logic report;

  assign above  = (magnitude >= 22'(product[23:4])) && decide_full && (decide_thresh != '0);
  assign raise  = magnitude > cur_peak;
  assign report = cur_tracking && !raise && (cur_age == 4'(HOLDOFF - 1));

  always_comb begin
    new_tracking   = cur_tracking;
    new_peak       = cur_peak;
    new_peak_index = cur_peak_index;
    new_age        = cur_age;
    if (!cur_tracking) begin
      if (above) begin
        new_tracking   = 1'b1;
        new_peak       = magnitude;
        new_peak_index = decide_index;
        new_age        = '0;
      end
    end else if (raise) begin
      new_peak       = magnitude;
      new_peak_index = decide_index;
      new_age        = '0;
    end else if (report) begin
      new_tracking = 1'b0;
    end else begin
      new_age = cur_age + 4'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_hit   <= 1'b0;
      det_chan  <= '0;
      det_index <= '0;
      det_peak  <= '0;
      det_power <= '0;
    end else begin
      det_valid <= mag_valid;
      if (mag_valid) begin
        det_hit   <= report;
        det_chan  <= decide_chan;
        det_index <= report ? cur_peak_index : decide_index;
        det_peak  <= report ? cur_peak : magnitude;
        det_power <= slot_power;
      end
    end
  end

endmodule

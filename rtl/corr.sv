// Correlator partition: history, sixteen tap lanes and detection for eight channels.
module corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // sample input
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [2:0]  smp_chan,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic [15:0] smp_index,
  // static configuration
  input  logic        cfg_run,
  input  logic [11:0] cfg_thresh,
  input  logic [7:0]  cfg_chan_en,
  // decisions, one per slot
  output logic        det_valid,
  output logic        det_hit,
  output logic [2:0]  det_chan,
  output logic [15:0] det_index,
  output logic [21:0] det_peak,
  output logic [23:0] det_power,
  // BIST
  input  logic        bist_en,
  input  logic [15:0] bist_cmd,
  output logic [3:0]  bist_fail
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        sample_valid;
  logic [2:0]  sample_chan;
  logic [15:0] sample_data;
  logic [15:0] sample_index;
  logic        run;
  logic [11:0] thresh;
  logic [7:0]  chan_en;
  logic        bist_en_q;
  logic [15:0] bist_cmd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_chan  <= '0;
      sample_data  <= '0;
      sample_index <= '0;
      run          <= 1'b0;
      thresh       <= '0;
      chan_en      <= '0;
      bist_en_q    <= 1'b0;
      bist_cmd_q   <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_chan  <= smp_chan;
      sample_data  <= {smp_i, smp_q};
      sample_index <= smp_index;
      run          <= cfg_run;
      thresh       <= cfg_thresh;
      chan_en      <= cfg_chan_en;
      bist_en_q    <= bist_en;
      bist_cmd_q   <= bist_cmd;
    end
  end

  // SLOT SCHEDULER
  logic        write;
  logic [7:0]  write_addr;
  logic [1:0]  write_bank;
  logic [1:0]  write_lane;
  logic        read;
  logic [7:0]  read_addr;
  logic        row_valid;
  logic [4:0]  row_number;
  logic [3:0]  row_rotate;
  logic        slot_start;
  logic [2:0]  slot_chan;
  logic [15:0] slot_index;
  logic [15:0] slot_sample;
  logic        slot_subtract;
  logic        slot_full;

  corr_slot_ctrl u_slot_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .bist_en       (bist_en_q),
    .sample_valid  (sample_valid),
    .sample_chan   (sample_chan),
    .sample_data   (sample_data),
    .sample_index  (sample_index),
    .smp_ready     (smp_ready),
    .write         (write),
    .write_addr    (write_addr),
    .write_bank    (write_bank),
    .write_lane    (write_lane),
    .read          (read),
    .read_addr     (read_addr),
    .row_valid     (row_valid),
    .row_number    (row_number),
    .row_rotate    (row_rotate),
    .slot_start    (slot_start),
    .slot_chan     (slot_chan),
    .slot_index    (slot_index),
    .slot_sample   (slot_sample),
    .slot_subtract (slot_subtract),
    .slot_full     (slot_full)
  );

  // HISTORY
  logic [255:0] row;

  corr_hist u_hist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write        (write),
    .write_addr   (write_addr),
    .write_bank   (write_bank),
    .write_lane   (write_lane),
    .write_sample (sample_data),
    .read         (read),
    .read_addr    (read_addr),
    .read_data    (row),
    .bist_en      (bist_en_q),
    .bist_cmd     (bist_cmd_q),
    .bist_fail    (bist_fail)
  );

  // ROTATOR
  logic         lane_valid;
  logic [4:0]   lane_number;
  logic [3:0]   lane_rotate;
  logic [255:0] lane_sample;

  corr_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (row_valid),
    .in_number    (row_number),
    .in_rotate    (row_rotate),
    .in_row       (row),
    .out_valid    (lane_valid),
    .out_number   (lane_number),
    .out_rotate   (lane_rotate),
    .out_row      (lane_sample)
  );

  // COEFFICIENT ROWS
  // Decoded from the read tags while the rotator works, so that every lane
  // looks up its coefficient a cycle ahead of its sample. Lanes at or past
  // 16 - rotate see the row one read behind.
  logic [4:0]  coeff_row;
  logic [4:0]  coeff_row_behind;
  logic [15:0] coeff_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_row        <= '0;
      coeff_row_behind <= '0;
      coeff_behind     <= '0;
    end else begin
      coeff_row        <= row_number;
      coeff_row_behind <= (row_number == 5'd0) ? 5'd23 : row_number - 5'd1;
      for (int lane = 0; lane < 16; lane++) begin
        coeff_behind[lane] <= 5'(row_rotate) + 5'(lane) >= 5'd16;
      end
    end
  end

  // TAP LANES
  logic [16*13-1:0] lane_re;
  logic [16*13-1:0] lane_im;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    tap_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .row        (coeff_row),
      .row_behind (coeff_row_behind),
      .behind     (coeff_behind[lane]),
      .sample     (lane_sample[16*lane +: 16]),
      .out_re     (lane_re[13*lane +: 13]),
      .out_im     (lane_im[13*lane +: 13])
    );
  end

  // Read tags through the two lane stages
  logic [1:0] tag_valid;
  logic [1:0] tag_first;
  logic [1:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[0], lane_valid};
      tag_first <= {tag_first[0], lane_number == 5'd0};
      tag_last  <= {tag_last[0], lane_number == 5'd23};
    end
  end

  // ADDER TREE AND ACCUMULATOR
  logic               tree_valid;
  logic               tree_first;
  logic               tree_last;
  logic signed [16:0] tree_re;
  logic signed [16:0] tree_im;

  adder_tree u_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tag_valid[1]),
    .in_first  (tag_first[1]),
    .in_last   (tag_last[1]),
    .in_re     (lane_re),
    .in_im     (lane_im),
    .out_valid (tree_valid),
    .out_first (tree_first),
    .out_last  (tree_last),
    .out_re    (tree_re),
    .out_im    (tree_im)
  );

  logic        corr_done;
  logic [21:0] corr_abs_re;
  logic [21:0] corr_abs_im;

  corr_accum u_accum (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (tree_valid),
    .in_first (tree_first),
    .in_last  (tree_last),
    .in_re    (tree_re),
    .in_im    (tree_im),
    .done     (corr_done),
    .abs_re   (corr_abs_re),
    .abs_im   (corr_abs_im)
  );

  // DETECTION
  corr_detect u_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .thresh        (thresh),
    .chan_en       (chan_en),
    .slot_start    (slot_start),
    .slot_chan     (slot_chan),
    .slot_index    (slot_index),
    .slot_sample   (slot_sample),
    .slot_subtract (slot_subtract),
    .slot_full     (slot_full),
    .row_valid     (lane_valid),
    .row_number    (lane_number),
    .row_rotate    (lane_rotate),
    .row_lane8     (lane_sample[16*8 +: 16]),
    .corr_done     (corr_done),
    .corr_abs_re   (corr_abs_re),
    .corr_abs_im   (corr_abs_im),
    .det_valid     (det_valid),
    .det_hit       (det_hit),
    .det_chan      (det_chan),
    .det_index     (det_index),
    .det_peak      (det_peak),
    .det_power     (det_power)
  );

  // ASSERTIONS
  logic       transfer;
  logic [4:0] guard;

  assign transfer = smp_valid && smp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (transfer) begin
      guard <= 5'd24;
    end else if (guard != '0) begin
      guard <= guard - 5'd1;
    end
  end

  // Gate-level runs may start with guard at any value, so the check waits
  // for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  one_transfer_per_slot: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) !transfer || (guard == '0)
  );

endmodule

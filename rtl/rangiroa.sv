// Chip top of Rangiroa-SYNC: pad ring signals, core units and the correlator partition.
module rangiroa (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        adc_clk,
  input  wire [11:0] adc_i,
  input  wire [11:0] adc_q,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        out_clk,
  output wire [15:0] out_data,
  output wire        out_valid,
  output wire        out_frame,
  output wire        irq,
  output wire        bist_done,
  output wire        bist_fail
);

  // PAD NETS
  logic        clk_pad;
  logic        rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        adc_clk_pad;
  logic [11:0] adc_i_pad;
  logic [11:0] adc_q_pad;
  logic        spi_sclk_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_core;
  logic        out_clk_core;
  logic [15:0] out_data_core;
  logic        out_valid_core;
  logic        out_frame_core;
  logic        irq_core;
  logic        bist_done_core;
  logic        bist_fail_core;

  // INPUT PADS
  // The kit pad models declare pad as inout, which Verilator reports as a write
  // to an input port. Supply pins are left open here and joined by the flow.
  /* verilator lint_off ASSIGNIN */
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_pad));
  sg13g2_IOPadIn u_pad_adc_i_0 (.pad(adc_i[0]), .p2c(adc_i_pad[0]));
  sg13g2_IOPadIn u_pad_adc_i_1 (.pad(adc_i[1]), .p2c(adc_i_pad[1]));
  sg13g2_IOPadIn u_pad_adc_i_2 (.pad(adc_i[2]), .p2c(adc_i_pad[2]));
  sg13g2_IOPadIn u_pad_adc_i_3 (.pad(adc_i[3]), .p2c(adc_i_pad[3]));
  sg13g2_IOPadIn u_pad_adc_i_4 (.pad(adc_i[4]), .p2c(adc_i_pad[4]));
  sg13g2_IOPadIn u_pad_adc_i_5 (.pad(adc_i[5]), .p2c(adc_i_pad[5]));
  sg13g2_IOPadIn u_pad_adc_i_6 (.pad(adc_i[6]), .p2c(adc_i_pad[6]));
  sg13g2_IOPadIn u_pad_adc_i_7 (.pad(adc_i[7]), .p2c(adc_i_pad[7]));
  sg13g2_IOPadIn u_pad_adc_i_8 (.pad(adc_i[8]), .p2c(adc_i_pad[8]));
  sg13g2_IOPadIn u_pad_adc_i_9 (.pad(adc_i[9]), .p2c(adc_i_pad[9]));
  sg13g2_IOPadIn u_pad_adc_i_10 (.pad(adc_i[10]), .p2c(adc_i_pad[10]));
  sg13g2_IOPadIn u_pad_adc_i_11 (.pad(adc_i[11]), .p2c(adc_i_pad[11]));
  sg13g2_IOPadIn u_pad_adc_q_0 (.pad(adc_q[0]), .p2c(adc_q_pad[0]));
  sg13g2_IOPadIn u_pad_adc_q_1 (.pad(adc_q[1]), .p2c(adc_q_pad[1]));
  sg13g2_IOPadIn u_pad_adc_q_2 (.pad(adc_q[2]), .p2c(adc_q_pad[2]));
  sg13g2_IOPadIn u_pad_adc_q_3 (.pad(adc_q[3]), .p2c(adc_q_pad[3]));
  sg13g2_IOPadIn u_pad_adc_q_4 (.pad(adc_q[4]), .p2c(adc_q_pad[4]));
  sg13g2_IOPadIn u_pad_adc_q_5 (.pad(adc_q[5]), .p2c(adc_q_pad[5]));
  sg13g2_IOPadIn u_pad_adc_q_6 (.pad(adc_q[6]), .p2c(adc_q_pad[6]));
  sg13g2_IOPadIn u_pad_adc_q_7 (.pad(adc_q[7]), .p2c(adc_q_pad[7]));
  sg13g2_IOPadIn u_pad_adc_q_8 (.pad(adc_q[8]), .p2c(adc_q_pad[8]));
  sg13g2_IOPadIn u_pad_adc_q_9 (.pad(adc_q[9]), .p2c(adc_q_pad[9]));
  sg13g2_IOPadIn u_pad_adc_q_10 (.pad(adc_q[10]), .p2c(adc_q_pad[10]));
  sg13g2_IOPadIn u_pad_adc_q_11 (.pad(adc_q[11]), .p2c(adc_q_pad[11]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));

  // OUTPUT PADS
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut30mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_core[8]));
  sg13g2_IOPadOut30mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_core[9]));
  sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_core[10]));
  sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_core[11]));
  sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_core[12]));
  sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_core[13]));
  sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_core[14]));
  sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_core[15]));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut30mA u_pad_out_frame (.pad(out_frame), .c2p(out_frame_core));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut30mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut30mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
  /* verilator lint_on PINMISSING */
  /* verilator lint_on ASSIGNIN */

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic adc_clk_muxed;
  logic adc_rst_n;
  logic fifo_rst_n;
  logic spi_sclk_muxed;
  logic out_div_clk;
  logic control_adc_reset;

  clk_rst u_clk_rst (
    .clk            (clk_pad),
    .rst_n          (rst_n_pad),
    .test_mode      (test_mode_pad),
    .adc_clk        (adc_clk_pad),
    .spi_sclk       (spi_sclk_pad),
    .adc_reset      (control_adc_reset),
    .datapath_start (bist_done_core),
    .core_rst_n     (core_rst_n),
    .adc_clk_muxed  (adc_clk_muxed),
    .adc_rst_n      (adc_rst_n),
    .fifo_rst_n     (fifo_rst_n),
    .spi_sclk_muxed (spi_sclk_muxed),
    .out_clk        (out_clk_core),
    .out_div_clk    (out_div_clk)
  );

  // ADC CAPTURE AND FIFO
  logic        capture_valid;
  logic [11:0] capture_i;
  logic [11:0] capture_q;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [11:0] fifo_i;
  logic [11:0] fifo_q;
  logic        fifo_overflow;

  adc_capture u_adc_capture (
    .clk          (adc_clk_muxed),
    .rst_n        (adc_rst_n),
    .adc_i        (adc_i_pad),
    .adc_q        (adc_q_pad),
    .sample_valid (capture_valid),
    .sample_i     (capture_i),
    .sample_q     (capture_q)
  );

  adc_fifo u_adc_fifo (
    .wr_clk   (adc_clk_muxed),
    .wr_rst_n (adc_rst_n),
    .wr_valid (capture_valid),
    .wr_i     (capture_i),
    .wr_q     (capture_q),
    .clk      (clk_pad),
    .rst_n    (fifo_rst_n),
    .test_mode(test_mode_pad),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_i     (fifo_i),
    .rd_q     (fifo_q),
    .overflow (fifo_overflow)
  );

  // CHANNELIZER
  logic [4:0] scale;
  logic       channel_valid;
  logic [2:0] channel_chan;
  logic [7:0] channel_i;
  logic [7:0] channel_q;

  channelizer u_channelizer (
    .clk         (clk_pad),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode_pad),
    .in_valid    (fifo_valid),
    .in_ready    (fifo_ready),
    .in_i        (fifo_i),
    .in_q        (fifo_q),
    .scale_shift (scale),
    .out_valid   (channel_valid),
    .out_chan    (channel_chan),
    .out_i       (channel_i),
    .out_q       (channel_q)
  );

  // SAMPLE ROUTER
  logic        smp_valid;
  logic        smp_ready;
  logic [2:0]  smp_chan;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [15:0] smp_index;
  logic        wr_valid;
  logic [2:0]  wr_chan;
  logic [7:0]  wr_i;
  logic [7:0]  wr_q;
  logic [15:0] wr_index;                   // unused, the frame buffers keep their own count

  sample_router u_sample_router (
    .clk       (clk_pad),
    .rst_n     (core_rst_n),
    .test_mode (test_mode_pad),
    .in_valid  (channel_valid),
    .in_chan   (channel_chan),
    .in_i      (channel_i),
    .in_q      (channel_q),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_chan  (smp_chan),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_index (smp_index),
    .wr_valid  (wr_valid),
    .wr_chan   (wr_chan),
    .wr_i      (wr_i),
    .wr_q      (wr_q),
    .wr_index  (wr_index)
  );

  // SPECTRUM SENSOR
  logic [3:0]   spec_window;
  logic [15:0]  pulse_thresh;
  logic [127:0] spec_power;
  logic [127:0] spec_pulses;

  spectrum u_spectrum (
    .clk          (clk_pad),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode_pad),
    .in_valid     (wr_valid),
    .in_chan      (wr_chan),
    .in_i         (wr_i),
    .in_q         (wr_q),
    .spec_window  (spec_window),
    .pulse_thresh (pulse_thresh),
    .spec_power   (spec_power),
    .spec_pulses  (spec_pulses)
  );

  // CORRELATOR PARTITION
  // The scan inputs are gated by test_mode so that no ADC pad path reaches a
  // core register in functional mode.
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        corr_run;
  logic [11:0] thresh;
  logic [7:0]  chan_en;
  logic        det_valid;
  logic        det_hit;
  logic [2:0]  det_chan;
  logic [15:0] det_index;
  logic [21:0] det_peak;
  logic [23:0] det_power;
  logic        bist_en;
  logic [15:0] bist_cmd;
  logic [3:0]  history_fail;

  assign scan_in = adc_i_pad[7:0] & {8{test_mode_pad}};

  corr u_corr (
    .clk         (clk_pad),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_chan    (smp_chan),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_index   (smp_index),
    .cfg_run     (corr_run),
    .cfg_thresh  (thresh),
    .cfg_chan_en (chan_en),
    .det_valid   (det_valid),
    .det_hit     (det_hit),
    .det_chan    (det_chan),
    .det_index   (det_index),
    .det_peak    (det_peak),
    .det_power   (det_power),
    .bist_en     (bist_en),
    .bist_cmd    (bist_cmd),
    .bist_fail   (history_fail)
  );

  // FRAME BUFFERS
  logic [7:0]   fb_read_valid;
  logic [9:0]   fb_read_position;
  logic [127:0] fb_write_count;
  logic [127:0] fb_read_sample;
  logic [7:0]   frame_fail;

  // Each buffer keeps its own BIST and pointer registers. Flattened, the
  // eight identical sets merge into one that reaches across the die.
  for (genvar c = 0; c < 8; c++) begin : gen_frame
    (* keep_hierarchy *)
    frame_buffer u_frame_buffer (
      .clk           (clk_pad),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode_pad),
      .write_valid   (wr_valid && wr_chan == 3'(c)),
      .write_sample  ({wr_i, wr_q}),
      .write_count   (fb_write_count[16*c +: 16]),
      .read_valid    (fb_read_valid[c]),
      .read_position (fb_read_position),
      .read_sample   (fb_read_sample[16*c +: 16]),
      .bist_en       (bist_en),
      .bist_cmd      (bist_cmd),
      .bist_fail     (frame_fail[c])
    );
  end

  // FRAME STREAMER
  logic [9:0]  stream_len;
  logic        report_pop;
  logic [3:0]  report_count;
  logic [2:0]  report_chan;
  logic [15:0] report_index;
  logic [21:0] report_peak;
  logic        report_push;
  logic        report_drop;
  logic        report_overflow;
  logic        stream_busy;
  logic [15:0] out_data_q;

  frame_streamer u_frame_streamer (
    .clk              (clk_pad),
    .rst_n            (core_rst_n),
    .out_div_clk      (out_div_clk),
    .det_valid        (det_valid),
    .det_hit          (det_hit),
    .det_chan         (det_chan),
    .det_index        (det_index),
    .det_peak         (det_peak),
    .stream_len       (stream_len),
    .report_pop       (report_pop),
    .report_count     (report_count),
    .report_chan      (report_chan),
    .report_index     (report_index),
    .report_peak      (report_peak),
    .report_push      (report_push),
    .report_drop      (report_drop),
    .report_overflow  (report_overflow),
    .stream_busy      (stream_busy),
    .fb_read_valid    (fb_read_valid),
    .fb_read_position (fb_read_position),
    .fb_write_count   (fb_write_count),
    .fb_read_sample   (fb_read_sample),
    .out_data         (out_data_q),
    .out_valid        (out_valid_core),
    .out_frame        (out_frame_core)
  );

  // SCAN OUTPUT MUXES
  assign out_data_core[7:0]  = test_mode_pad ? scan_out : out_data_q[7:0];
  assign out_data_core[15:8] = out_data_q[15:8];

  // BIST
  logic [11:0] bist_map;

  bist_ctrl u_bist_ctrl (
    .clk          (clk_pad),
    .rst_n        (core_rst_n),
    .bist_en      (bist_en),
    .bist_cmd     (bist_cmd),
    .frame_fail   (frame_fail),
    .history_fail (history_fail),
    .bist_done    (bist_done_core),
    .bist_fail    (bist_fail_core),
    .bist_map     (bist_map)
  );

  // SPI AND REGISTERS
  logic        spi_rst_n;
  logic        req_toggle;
  logic        req_read;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] ack_rdata;
  logic [3:0]  irq_mask;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status;

  spi_target u_spi_target (
    .spi_sclk   (spi_sclk_muxed),
    .spi_rst_n  (spi_rst_n),
    .test_mode  (test_mode_pad),
    .spi_cs_n   (spi_cs_n_pad),
    .spi_mosi   (spi_mosi_pad),
    .spi_miso   (spi_miso_core),
    .req_toggle (req_toggle),
    .req_read   (req_read),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  regfile u_regfile (
    .clk               (clk_pad),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode_pad),
    .spi_cs_n          (spi_cs_n_pad),
    .spi_rst_n         (spi_rst_n),
    .req_toggle        (req_toggle),
    .req_read          (req_read),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .ack_rdata         (ack_rdata),
    .corr_run          (corr_run),
    .control_adc_reset (control_adc_reset),
    .irq_mask          (irq_mask),
    .irq_clear         (irq_clear),
    .scale             (scale),
    .thresh            (thresh),
    .stream_len        (stream_len),
    .spec_window       (spec_window),
    .pulse_thresh      (pulse_thresh),
    .chan_en           (chan_en),
    .report_pop        (report_pop),
    .bist_done         (bist_done_core),
    .bist_fail         (bist_fail_core),
    .bist_map          (bist_map),
    .fifo_overflow     (fifo_overflow),
    .report_overflow   (report_overflow),
    .report_count      (report_count),
    .stream_busy       (stream_busy),
    .irq_status        (irq_status),
    .report_chan       (report_chan),
    .report_index      (report_index),
    .report_peak       (report_peak),
    .spec_power        (spec_power),
    .spec_pulses       (spec_pulses)
  );

  irq_ctrl u_irq_ctrl (
    .clk           (clk_pad),
    .rst_n         (core_rst_n),
    .report_push   (report_push),
    .fifo_overflow (fifo_overflow),
    .bist_done     (bist_done_core),
    .bist_fail     (bist_fail_core),
    .report_drop   (report_drop),
    .irq_clear     (irq_clear),
    .irq_mask      (irq_mask),
    .irq_status    (irq_status),
    .irq           (irq_core)
  );

endmodule

// Ring of the last 1,024 samples of one channel in one SRAM macro.
module frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // write port, from the sample router
  input  logic        write_valid,
  input  logic [15:0] write_sample,      // {i, q}
  output logic [15:0] write_count,       // samples written, one cycle after the count advances

  // read port, from the streamer
  input  logic        read_valid,        // never in two consecutive cycles
  input  logic [9:0]  read_position,
  output logic [15:0] read_sample,       // valid five cycles after read_valid

  // BIST
  input  logic        bist_en,
  input  logic [15:0] bist_cmd,
  output logic        bist_fail
);

  // PORT REGISTERS
  // Every signal to or from the rest of the chip has a register here, placed
  // at the mouth of the pin channel, so that no path runs both along the
  // channel and across the chip. A write waits in its port register while a
  // read takes the macro; reads come at most every other cycle, so a write
  // waits at most one.
  logic        port_bist_en;
  logic [15:0] port_bist_cmd;
  logic        port_write_valid;
  logic [15:0] port_write_sample;
  logic        port_read_valid;
  logic [9:0]  port_read_position;
  logic [15:0] count;
  logic        fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bist_en       <= 1'b0;
      port_bist_cmd      <= 16'd0;
      port_write_valid   <= 1'b0;
      port_write_sample  <= 16'd0;
      port_read_valid    <= 1'b0;
      port_read_position <= 10'd0;
      write_count        <= 16'd0;
      bist_fail          <= 1'b0;
    end else begin
      port_bist_en       <= bist_en;
      port_bist_cmd      <= bist_cmd;
      port_write_valid   <= write_valid | (port_write_valid & port_read_valid);
      port_read_valid    <= read_valid;
      port_read_position <= read_position;
      write_count        <= count;
      bist_fail          <= fail;
      if (write_valid) begin
        port_write_sample <= write_sample;
      end
    end
  end

  // MACRO INPUT REGISTERS
  // The count advances with the write that enters these registers, so a read
  // sent on the new count always meets the written word.
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [15:0] din_q;
  logic [3:0]  lane_mask_q;
  logic [1:0]  read_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
      addr_q      <= 8'd0;
      din_q       <= 16'd0;
      lane_mask_q <= 4'd0;
      read_lane_q <= 2'd0;
      count       <= 16'd0;
    end else if (port_read_valid) begin
      men_q       <= 1'b1;
      wen_q       <= 1'b0;
      ren_q       <= 1'b1;
      addr_q      <= port_read_position[9:2];
      read_lane_q <= port_read_position[1:0];
    end else if (port_write_valid) begin
      men_q       <= 1'b1;
      wen_q       <= 1'b1;
      ren_q       <= 1'b0;
      addr_q      <= count[9:2];
      din_q       <= port_write_sample;
      lane_mask_q <= 4'b0001 << count[1:0];
      count       <= count + 16'd1;
    end else begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end
  end

  // BIST COLLAR
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;
  logic [63:0] sram_bist_bm;
  logic        func_block;
  logic [63:0] read_data_q;

  bist_collar u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (port_bist_en),
    .bist_cmd       (port_bist_cmd),
    .read_data      (read_data_q),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .func_block     (func_block),
    .fail           (fail)
  );

  // MACRO
  logic        sram_men;
  logic        sram_clk;
  logic [63:0] sram_din;
  logic [63:0] sram_bm;
  logic [63:0] sram_dout;

  assign sram_men = men_q & ~func_block;
  assign sram_din = {4{din_q}};
  assign sram_bm  = {{16{lane_mask_q[3]}}, {16{lane_mask_q[2]}}, {16{lane_mask_q[1]}}, {16{lane_mask_q[0]}}};

  clock_gate u_sram_clock_gate (
    .clk         (clk),
    .enable      (sram_men | sram_bist_men),
    .test_enable (test_mode),
    .gclk        (sram_clk)
  );

  sram_256x64 u_sram (
    .clk       (sram_clk),
    .men       (sram_men),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (sram_din),
    .bm        (sram_bm),
    .dout      (sram_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  // READ REGISTER AND LANE SELECT
  // The read register is the only load on the macro outputs, placed at its pins.
  logic [1:0] lane_macro;
  logic [1:0] lane_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 64'd0;
      lane_macro  <= 2'd0;
      lane_read   <= 2'd0;
      read_sample <= 16'd0;
    end else begin
      read_data_q <= sram_dout;
      lane_macro  <= read_lane_q;
      lane_read   <= lane_macro;
      read_sample <= read_data_q[16*lane_read +: 16];
    end
  end

  // PORT CHECKS
  no_write_lost: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && port_write_valid && port_read_valid));

  reads_spaced: assert property (@(posedge clk) disable iff (!rst_n)
    !(port_read_valid && ren_q && men_q));

endmodule

// SPI target frame logic on the serial clock.
module spi_target (
  input  logic        spi_sclk,      // serial clock, clk in test mode
  input  logic        spi_rst_n,     // held request reset, released by the core
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_read,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,    // core clock domain
  input  logic [15:0] ack_rdata      // core register, stable once ack_toggle is seen
);

  // FRAME RESET
  // spi_cs_n high clears the frame logic and its falling edge releases it.
  // The held request below stays outside this reset.
  logic frame_rst_n;

  assign frame_rst_n = test_mode ? spi_rst_n : (spi_rst_n & ~spi_cs_n);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  logic request_idle;

  assign request_idle = (ack_sync == req_toggle);

  // BIT COUNTER AND SHIFT REGISTER
  logic [5:0]  bit_count;            // rising edges seen in this frame, saturates at 32
  logic [14:0] shift_in;
  logic [7:0]  command;
  logic        read_requested;

  logic command_edge;
  logic dummy_end_edge;
  logic write_edge;

  assign command_edge   = (bit_count == 6'd7);
  assign dummy_end_edge = (bit_count == 6'd15);
  assign write_edge     = (bit_count == 6'd23);

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= 15'd0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command        <= 8'd0;
      read_requested <= 1'b0;
    end else if (command_edge) begin
      command        <= {shift_in[6:0], spi_mosi};
      read_requested <= shift_in[6] & request_idle;
    end
  end

  // HELD REQUEST
  // A read is requested after the command byte, a write after its 16 data bits.
  logic request_read;
  logic request_write;

  assign request_read  = command_edge & shift_in[6] & request_idle;
  assign request_write = write_edge & ~command[7] & request_idle;

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      req_read   <= 1'b0;
      req_addr   <= 7'd0;
      req_wdata  <= 16'd0;
    end else if (request_read) begin
      req_toggle <= ~req_toggle;
      req_read   <= 1'b1;
      req_addr   <= {shift_in[5:0], spi_mosi};
    end else if (request_write) begin
      req_toggle <= ~req_toggle;
      req_read   <= 1'b0;
      req_addr   <= command[6:0];
      req_wdata  <= {shift_in, spi_mosi};
    end
  end

  // READ DATA
  // MISO is launched on the rising edge: bit 15 appears after the 16th edge.
  logic [15:0] shift_out;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 16'd0;
    end else if (dummy_end_edge) begin
      shift_out <= (read_requested & request_idle) ? ack_rdata : 16'd0;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

endmodule

// Register file behind the SPI target, on the core clock.
module regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SPI crossing
  input  logic         spi_cs_n,          // pad, asynchronous
  output logic         spi_rst_n,
  input  logic         req_toggle,        // spi_sclk domain
  input  logic         req_read,
  input  logic [6:0]   req_addr,
  input  logic [15:0]  req_wdata,
  output logic         ack_toggle,
  output logic [15:0]  ack_rdata,

  // configuration
  output logic         corr_run,          // CONTROL.run once BIST is done
  output logic         control_adc_reset,
  output logic [3:0]   irq_mask,
  output logic [3:0]   irq_clear,         // one-cycle write-one-to-clear strobes
  output logic [4:0]   scale,
  output logic [11:0]  thresh,
  output logic [9:0]   stream_len,
  output logic [3:0]   spec_window,
  output logic [15:0]  pulse_thresh,
  output logic [7:0]   chan_en,
  output logic         report_pop,

  // status
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [11:0]  bist_map,
  input  logic         fifo_overflow,
  input  logic         report_overflow,
  input  logic [3:0]   report_count,
  input  logic         stream_busy,
  input  logic [3:0]   irq_status,
  input  logic [2:0]   report_chan,
  input  logic [15:0]  report_index,
  input  logic [21:0]  report_peak,
  input  logic [127:0] spec_power,        // channel c in bits [16c+15:16c]
  input  logic [127:0] spec_pulses
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_CONTROL        = 7'h01;
  localparam logic [6:0] ADDR_STATUS         = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS     = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK       = 7'h04;
  localparam logic [6:0] ADDR_BIST_MAP       = 7'h05;
  localparam logic [6:0] ADDR_SCALE          = 7'h06;
  localparam logic [6:0] ADDR_THRESH         = 7'h07;
  localparam logic [6:0] ADDR_STREAM_LEN     = 7'h08;
  localparam logic [6:0] ADDR_SPEC_WINDOW    = 7'h09;
  localparam logic [6:0] ADDR_PULSE_THRESH   = 7'h0A;
  localparam logic [6:0] ADDR_CHAN_EN        = 7'h0B;
  localparam logic [6:0] ADDR_REPORT_CHAN    = 7'h10;
  localparam logic [6:0] ADDR_REPORT_INDEX   = 7'h11;
  localparam logic [6:0] ADDR_REPORT_PEAK_HI = 7'h12;
  localparam logic [6:0] ADDR_REPORT_PEAK_LO = 7'h13;
  localparam logic [6:0] ADDR_REPORT_POP     = 7'h14;

  localparam logic [15:0] CHIP_ID = 16'h5259;

  // SPI RESET RELEASE
  // The SPI logic leaves reset only once the core has seen spi_cs_n high, so
  // a frame already running at reset release is never decoded.
  logic cs_high_sync;
  logic spi_release;

  sync_2ff u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_release <= 1'b0;
    end else if (cs_high_sync) begin
      spi_release <= 1'b1;
    end
  end

  assign spi_rst_n = test_mode ? rst_n : spi_release;

  // REQUEST CAPTURE
  logic        req_sync;
  logic        req_seen;
  logic        execute_valid;
  logic        execute_read;
  logic [6:0]  execute_addr;
  logic [15:0] execute_wdata;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen      <= 1'b0;
      execute_valid <= 1'b0;
      execute_read  <= 1'b0;
      execute_addr  <= 7'd0;
      execute_wdata <= 16'd0;
    end else begin
      execute_valid <= (req_sync != req_seen);
      if (req_sync != req_seen) begin
        req_seen      <= req_sync;
        execute_read  <= req_read;
        execute_addr  <= req_addr;
        execute_wdata <= req_wdata;
      end
    end
  end

  logic write_strobe;

  assign write_strobe = execute_valid & ~execute_read;

  // CLAMPED WRITE VALUES
  logic [9:0] stream_len_write;
  logic [3:0] spec_window_write;

  always_comb begin
    if (execute_wdata[9:0] == 10'd0) begin
      stream_len_write = 10'd1;
    end else if (execute_wdata[9:0] > 10'd960) begin
      stream_len_write = 10'd960;
    end else begin
      stream_len_write = execute_wdata[9:0];
    end
  end

  always_comb begin
    if (execute_wdata[3:0] < 4'd4) begin
      spec_window_write = 4'd4;
    end else begin
      spec_window_write = execute_wdata[3:0];
    end
  end

  // CONFIGURATION REGISTERS
  logic control_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run       <= 1'b1;
      control_adc_reset <= 1'b0;
      irq_mask          <= 4'h0;
      scale             <= 5'd14;
      thresh            <= 12'h0C0;
      stream_len        <= 10'd960;
      spec_window       <= 4'd10;
      pulse_thresh      <= 16'h4000;
      chan_en           <= 8'hFF;
    end else if (write_strobe) begin
      case (execute_addr)
        ADDR_CONTROL: begin
          control_run       <= execute_wdata[0];
          control_adc_reset <= execute_wdata[1];
        end
        ADDR_IRQ_MASK:     irq_mask     <= execute_wdata[3:0];
        ADDR_SCALE:        scale        <= execute_wdata[4:0];
        ADDR_THRESH:       thresh       <= execute_wdata[11:0];
        ADDR_STREAM_LEN:   stream_len   <= stream_len_write;
        ADDR_SPEC_WINDOW:  spec_window  <= spec_window_write;
        ADDR_PULSE_THRESH: pulse_thresh <= execute_wdata;
        ADDR_CHAN_EN:      chan_en      <= execute_wdata[7:0];
        default: ;
      endcase
    end
  end

  // CORRELATOR RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_run <= 1'b0;
    end else begin
      corr_run <= bist_done & control_run;
    end
  end

  // WRITE STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_clear  <= 4'h0;
      report_pop <= 1'b0;
    end else begin
      irq_clear  <= (write_strobe && execute_addr == ADDR_IRQ_STATUS) ? execute_wdata[3:0] : 4'h0;
      report_pop <= write_strobe && execute_addr == ADDR_REPORT_POP;
    end
  end

  // READ MULTIPLEXER
  logic        report_valid;
  logic [15:0] read_value;

  assign report_valid = (report_count != 4'd0);

  always_comb begin
    read_value = 16'd0;
    case (execute_addr)
      ADDR_ID:             read_value = CHIP_ID;
      ADDR_CONTROL:        read_value = {14'd0, control_adc_reset, control_run};
      ADDR_STATUS:         read_value = {7'd0, stream_busy, report_count, report_overflow, fifo_overflow, bist_fail, bist_done};
      ADDR_IRQ_STATUS:     read_value = {12'd0, irq_status};
      ADDR_IRQ_MASK:       read_value = {12'd0, irq_mask};
      ADDR_BIST_MAP:       read_value = {4'd0, bist_map};
      ADDR_SCALE:          read_value = {11'd0, scale};
      ADDR_THRESH:         read_value = {4'd0, thresh};
      ADDR_STREAM_LEN:     read_value = {6'd0, stream_len};
      ADDR_SPEC_WINDOW:    read_value = {12'd0, spec_window};
      ADDR_PULSE_THRESH:   read_value = pulse_thresh;
      ADDR_CHAN_EN:        read_value = {8'd0, chan_en};
      ADDR_REPORT_CHAN:    read_value = report_valid ? {1'b1, 12'd0, report_chan} : 16'd0;
      ADDR_REPORT_INDEX:   read_value = report_valid ? report_index : 16'd0;
      ADDR_REPORT_PEAK_HI: read_value = report_valid ? {10'd0, report_peak[21:16]} : 16'd0;
      ADDR_REPORT_PEAK_LO: read_value = report_valid ? report_peak[15:0] : 16'd0;
      default: begin
        if (execute_addr[6:4] == 3'b010) begin
          read_value = execute_addr[3] ? spec_pulses[16*execute_addr[2:0] +: 16] : spec_power[16*execute_addr[2:0] +: 16];
        end
      end
    endcase
  end

  // ACKNOWLEDGE
  // Read data and the acknowledge toggle change together. The SPI side
  // samples the data only after two synchronizer stages have seen the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata  <= 16'd0;
      ack_toggle <= 1'b0;
    end else if (execute_valid) begin
      ack_toggle <= req_seen;
      if (execute_read) begin
        ack_rdata <= read_value;
      end
    end
  end

  // PROTOCOL CHECKS
  one_execute_per_toggle: assert property (@(posedge clk) disable iff (!rst_n)
    !(execute_valid && (req_sync != req_seen)));

  acknowledge_follows_request: assert property (@(posedge clk) disable iff (!rst_n)
    !(execute_valid && (ack_toggle == req_seen)));

endmodule

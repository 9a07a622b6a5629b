// Asynchronous sample FIFO from the ADC clock into the core clock.
module adc_fifo (
  // write side, ADC clock
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        test_mode,
  input  logic        wr_valid,
  input  logic [11:0] wr_i,
  input  logic [11:0] wr_q,
  // read side, core clock
  input  logic        clk,
  input  logic        rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [11:0] rd_i,
  output logic [11:0] rd_q,
  output logic        overflow
);

  localparam int DEPTH = 8;
  localparam int ADDR_WIDTH = 3;

  logic [23:0]         storage [DEPTH];
  logic [ADDR_WIDTH:0] wr_binary;
  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] rd_binary;
  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] rd_gray_at_wr;   // read pointer seen by the write side
  logic [ADDR_WIDTH:0] wr_gray_at_rd;   // write pointer seen by the read side
  logic                full;
  logic                empty;
  logic                wr_advance;
  logic                rd_advance;
  logic                overflow_wr;

  // WRITE SIDE
  assign full = (wr_gray == {~rd_gray_at_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_at_wr[ADDR_WIDTH-2:0]});
  assign wr_advance = wr_valid & ~full;

  logic [ADDR_WIDTH:0] wr_binary_next;

  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_advance) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (wr_advance && wr_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= {wr_i, wr_q};
      end
    end

    assign storage[entry] = entry_data;
  end

  // A write into a full FIFO drops the sample and sets the flag until the
  // next FIFO reset.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_wr <= 1'b0;
    end else if (wr_valid & full) begin
      overflow_wr <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // READ SIDE
  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_wr_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_wr),
    .q     (overflow)
  );

  assign empty = (rd_gray == wr_gray_at_rd);
  assign rd_advance = ~empty & (~rd_valid | rd_ready);

  logic [ADDR_WIDTH:0] rd_binary_next;

  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_advance) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_i     <= '0;
      rd_q     <= '0;
    end else if (rd_advance) begin
      rd_valid <= 1'b1;
      {rd_i, rd_q} <= storage[rd_binary[ADDR_WIDTH-1:0]];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // PROTOCOL CHECKS
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    $countones(wr_gray ^ $past(wr_gray)) <= 1);

  assert property (@(posedge clk) disable iff (!rst_n)
    $countones(rd_gray ^ $past(rd_gray)) <= 1);

  assert property (@(posedge clk) disable iff (!rst_n)
    !rd_advance || !empty);

  assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    !wr_advance || !full);

endmodule

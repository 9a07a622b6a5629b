// Sample queue between the channelizer and the correlator, frame buffers and spectrum.
module sample_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // channelizer
  input  logic        in_valid,
  input  logic [2:0]  in_chan,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  // correlator
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic [2:0]  smp_chan,
  output logic [7:0]  smp_i,
  output logic [7:0]  smp_q,
  output logic [15:0] smp_index,
  // frame buffers and spectrum
  output logic        wr_valid,
  output logic [2:0]  wr_chan,
  output logic [7:0]  wr_i,
  output logic [7:0]  wr_q,
  output logic [15:0] wr_index
);

  localparam int DEPTH = 16;
  localparam int PERIOD = 8;

  // SAMPLE INDEX
  logic [15:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (in_valid && in_chan == 3'd7) begin
      index <= index + 1'b1;
    end
  end

  // FRAME BUFFER AND SPECTRUM FEED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_chan  <= '0;
      wr_i     <= '0;
      wr_q     <= '0;
      wr_index <= '0;
    end else begin
      wr_valid <= in_valid;
      wr_chan  <= in_chan;
      wr_i     <= in_i;
      wr_q     <= in_q;
      wr_index <= index;
    end
  end

  // QUEUE WRITE
  // A period enters the queue whole or not at all, decided at channel 0, so
  // the correlator never sees part of a period. Periods are dropped only
  // while the correlator is held idle.
  logic [15:0] storage [DEPTH];
  logic [15:0] period_index [2];
  logic        write_period;
  logic        period_accepted;
  logic        push;
  logic        pop;
  logic [4:0]  count;
  logic [3:0]  read_pointer;
  logic        transfer;

  assign push = in_valid & ((in_chan == 3'd0) ? (count <= 5'(PERIOD)) : period_accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_accepted <= 1'b0;
      write_period    <= 1'b0;
    end else if (in_valid) begin
      if (in_chan == 3'd0) begin
        period_accepted <= push;
      end
      if (push && in_chan == 3'd7) begin
        write_period <= ~write_period;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && {write_period, in_chan} == 4'(entry)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= {in_i, in_q};
      end
    end

    assign storage[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_index[0] <= '0;
      period_index[1] <= '0;
    end else if (push && in_chan == 3'd0) begin
      period_index[write_period] <= index;
    end
  end

  // QUEUE READ
  assign transfer = smp_valid & smp_ready;
  assign pop = (count != '0) & (~smp_valid | transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + 5'(push) - 5'(pop);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // CORRELATOR PORT
  // smp_valid stays high until the correlator grants it, and the next entry
  // is loaded in the grant cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_chan  <= '0;
      smp_i     <= '0;
      smp_q     <= '0;
      smp_index <= '0;
    end else if (pop) begin
      smp_valid      <= 1'b1;
      smp_chan       <= read_pointer[2:0];
      {smp_i, smp_q} <= storage[read_pointer];
      smp_index      <= period_index[read_pointer[3]];
    end else if (transfer) begin
      smp_valid <= 1'b0;
    end
  end

  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(smp_valid & ~smp_ready) || (smp_valid && {smp_chan, smp_i, smp_q, smp_index} == $past({smp_chan, smp_i, smp_q, smp_index})));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && in_chan != 3'd0) || ($past(in_valid) && in_chan == $past(in_chan) + 3'd1));

  assert property (@(posedge clk) disable iff (!rst_n)
    count <= 5'(DEPTH));

endmodule

// Detection queue and frame streaming onto the output port.
module frame_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_div_clk,       // clocks the port registers

  // decisions
  input  logic         det_valid,
  input  logic         det_hit,
  input  logic [2:0]   det_chan,
  input  logic [15:0]  det_index,
  input  logic [21:0]  det_peak,

  // configuration and report side
  input  logic [9:0]   stream_len,
  input  logic         report_pop,
  output logic [3:0]   report_count,
  output logic [2:0]   report_chan,
  output logic [15:0]  report_index,
  output logic [21:0]  report_peak,
  output logic         report_push,       // one-cycle pulse
  output logic         report_drop,       // one-cycle pulse
  output logic         report_overflow,   // sticky
  output logic         stream_busy,

  // frame buffers
  output logic [7:0]   fb_read_valid,     // one-hot by channel
  output logic [9:0]   fb_read_position,
  input  logic [127:0] fb_write_count,    // channel c in bits [16c+15:16c]
  input  logic [127:0] fb_read_sample,

  // port
  output logic [15:0]  out_data,
  output logic         out_valid,
  output logic         out_frame
);

  localparam int          QUEUE_DEPTH     = 8;
  localparam int          FIFO_DEPTH      = 8;
  localparam logic [15:0] PREAMBLE_OFFSET = 16'd374;

  // DETECTION QUEUE
  // One storage with two readers: the streamer and the host. An entry is
  // freed once both have passed it.
  logic [2:0]  queue_chan  [QUEUE_DEPTH];
  logic [15:0] queue_index [QUEUE_DEPTH];
  logic [21:0] queue_peak  [QUEUE_DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  stream_ptr;
  logic [3:0]  report_ptr;
  logic [3:0]  stream_pending;
  logic [3:0]  occupancy;
  logic        queue_full;
  logic        push;
  logic        accept;
  logic        stream_take;

  assign stream_pending = write_ptr - stream_ptr;
  assign report_count   = write_ptr - report_ptr;
  assign occupancy      = (stream_pending > report_count) ? stream_pending : report_count;
  assign queue_full     = (occupancy == 4'd8);
  assign push           = det_valid & det_hit;
  assign accept         = push & ~queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        queue_chan[k]  <= 3'd0;
        queue_index[k] <= 16'd0;
        queue_peak[k]  <= 22'd0;
      end
    end else if (accept) begin
      queue_chan[write_ptr[2:0]]  <= det_chan;
      queue_index[write_ptr[2:0]] <= det_index;
      queue_peak[write_ptr[2:0]]  <= det_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr       <= 4'd0;
      report_ptr      <= 4'd0;
      report_push     <= 1'b0;
      report_drop     <= 1'b0;
      report_overflow <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (report_pop && report_count != 4'd0) begin
        report_ptr <= report_ptr + 4'd1;
      end
      report_push <= accept;
      report_drop <= push & queue_full;
      if (push && queue_full) begin
        report_overflow <= 1'b1;
      end
    end
  end

  assign report_chan  = queue_chan[report_ptr[2:0]];
  assign report_index = queue_index[report_ptr[2:0]];
  assign report_peak  = queue_peak[report_ptr[2:0]];

  // STREAM READ ENGINE
  logic        active;
  logic [2:0]  stream_chan;
  logic [15:0] read_index;
  logic [9:0]  reads_left;
  logic        first_pending;
  logic        count_ready;
  logic [15:0] written_count;
  logic [3:0]  reserved;
  logic        read_sent;
  logic        sample_pop;

  assign stream_take = ~active & (stream_pending != 4'd0);

  // The written count is two cycles old, which only delays a read. After a
  // channel change it is not used until it belongs to the new channel.
  logic [15:0] ahead;
  logic        sample_written;
  logic        read_start;

  assign ahead          = written_count - read_index;
  assign sample_written = ~ahead[15] & (ahead != 16'd0);
  assign read_start     = active & count_ready & sample_written & ~read_sent & (reserved != 4'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= 16'd0;
      count_ready   <= 1'b0;
    end else begin
      written_count <= fb_write_count[16*stream_chan +: 16];
      count_ready   <= active & ~stream_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      stream_chan   <= 3'd0;
      read_index    <= 16'd0;
      reads_left    <= 10'd0;
      first_pending <= 1'b0;
      stream_ptr    <= 4'd0;
    end else if (stream_take) begin
      active        <= 1'b1;
      stream_chan   <= queue_chan[stream_ptr[2:0]];
      read_index    <= queue_index[stream_ptr[2:0]] - PREAMBLE_OFFSET;
      reads_left    <= stream_len;
      first_pending <= 1'b1;
      stream_ptr    <= stream_ptr + 4'd1;
    end else if (read_start) begin
      read_index    <= read_index + 16'd1;
      reads_left    <= reads_left - 10'd1;
      first_pending <= 1'b0;
      if (reads_left == 10'd1) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_read_valid    <= 8'd0;
      fb_read_position <= 10'd0;
      read_sent        <= 1'b0;
    end else begin
      fb_read_valid <= read_start ? (8'd1 << stream_chan) : 8'd0;
      read_sent     <= read_start;
      if (read_start) begin
        fb_read_position <= read_index[9:0];
      end
    end
  end

  // FIFO SLOTS
  // A slot is held from the read until the sample leaves for the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, read_start} - {3'd0, sample_pop};
    end
  end

  // RETURN PIPELINE
  // fb_read_sample is valid five cycles after fb_read_valid, which follows
  // read_start by one.
  localparam int RETURN_STAGES = 6;

  logic [RETURN_STAGES-1:0] return_valid;
  logic [2:0]               return_chan  [RETURN_STAGES];
  logic [RETURN_STAGES-1:0] return_first;
  logic                     return_last;

  assign return_last = return_valid[RETURN_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_first <= '0;
      for (int k = 0; k < RETURN_STAGES; k++) begin
        return_chan[k] <= 3'd0;
      end
    end else begin
      return_valid   <= {return_valid[RETURN_STAGES-2:0], read_start};
      return_first   <= {return_first[RETURN_STAGES-2:0], read_start & first_pending};
      return_chan[0] <= stream_chan;
      for (int k = 1; k < RETURN_STAGES; k++) begin
        return_chan[k] <= return_chan[k-1];
      end
    end
  end

  // SAMPLE FIFO
  logic [15:0] fifo_data  [FIFO_DEPTH];
  logic        fifo_first [FIFO_DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FIFO_DEPTH; k++) begin
        fifo_data[k]  <= 16'd0;
        fifo_first[k] <= 1'b0;
      end
    end else if (return_last) begin
      fifo_data[fifo_write_ptr]  <= fb_read_sample[16*return_chan[RETURN_STAGES-1] +: 16];
      fifo_first[fifo_write_ptr] <= return_first[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 3'd0;
      fifo_read_ptr  <= 3'd0;
      fifo_count     <= 4'd0;
    end else begin
      if (return_last) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (sample_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, return_last} - {3'd0, sample_pop};
    end
  end

  // DIVIDER PHASE COPY
  // Same reset and toggle as the out_div divider, so a low phase marks the
  // clk edge on which out_div rises.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // PORT STAGING
  // Updated on the out_div edge and held for the whole out_div period.
  logic        stage_valid;
  logic        stage_frame;
  logic [15:0] stage_data;

  assign sample_pop = ~phase & (fifo_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_frame <= 1'b0;
      stage_data  <= 16'd0;
    end else if (!phase) begin
      stage_valid <= sample_pop;
      stage_frame <= sample_pop & fifo_first[fifo_read_ptr];
      if (sample_pop) begin
        stage_data <= fifo_data[fifo_read_ptr];
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge out_div_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= 16'd0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= stage_data;
      out_valid <= stage_valid;
      out_frame <= stage_frame;
    end
  end

  assign stream_busy = active | (reserved != 4'd0);

  // QUEUE AND FIFO CHECKS
  queue_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    (stream_pending <= 4'd8) && (report_count <= 4'd8));

  fifo_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    (reserved <= 4'd8) && (fifo_count <= reserved));

  no_fifo_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(return_last && fifo_count == 4'd8 && !sample_pop));

endmodule

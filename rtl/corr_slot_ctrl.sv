// Slot scheduler of the correlator: sample grant, ring positions and history addresses.
module corr_slot_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,            // registered cfg_run
  input  logic        bist_en,        // registered bist_en
  input  logic        sample_valid,   // registered smp_valid
  input  logic [2:0]  sample_chan,
  input  logic [15:0] sample_data,    // {i, q}
  input  logic [15:0] sample_index,
  output logic        smp_ready,
  // history access
  output logic        write,
  output logic [7:0]  write_addr,
  output logic [1:0]  write_bank,
  output logic [1:0]  write_lane,
  output logic        read,
  output logic [7:0]  read_addr,
  // tags aligned with the history read registers
  output logic        row_valid,
  output logic [4:0]  row_number,
  output logic [3:0]  row_rotate,
  // slot parameters, valid from the cycle of slot_start
  output logic        slot_start,
  output logic [2:0]  slot_chan,
  output logic [15:0] slot_index,
  output logic [15:0] slot_sample,
  output logic        slot_subtract,  // window was full before this sample
  output logic        slot_full       // window is full after this sample
);

  localparam int ROWS   = 24;
  localparam int WINDOW = 375;

  // GRANT
  // smp_ready is a one-cycle grant. Whether it was taken is only known a cycle
  // later from the boundary register, so an idle grant repeats every other cycle.
  logic       granted;
  logic       take;
  logic [4:0] wait_count;
  logic [2:0] bist_recent;
  logic       quiet;

  assign take  = sample_valid && granted;
  assign quiet = !bist_en && (bist_recent == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready   <= 1'b0;
      granted     <= 1'b0;
      wait_count  <= '0;
      bist_recent <= '0;
    end else begin
      smp_ready   <= run && quiet && !smp_ready && !take && (wait_count == '0);
      granted     <= smp_ready;
      bist_recent <= {bist_recent[1:0], bist_en};
      if (take) begin
        wait_count <= 5'd22;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 5'd1;
      end
    end
  end

  // RING POSITIONS
  // Each channel keeps its next write position as a row and a sample within
  // the row. The position after reset is row 0, sample 0.
  logic [4:0] position_row [8];
  logic [3:0] position_sub [8];
  logic [8:0] fill [8];

  logic [7:0] base_addr;
  logic [4:0] current_row;
  logic [3:0] current_sub;
  logic [8:0] current_fill;
  logic [4:0] next_row;
  logic [3:0] next_sub;
  logic       was_full;

  assign base_addr    = 8'(ROWS) * {5'd0, sample_chan};
  assign current_row  = position_row[sample_chan];
  assign current_sub  = position_sub[sample_chan];
  assign current_fill = fill[sample_chan];
  assign was_full     = current_fill == 9'(WINDOW);
  assign next_sub     = current_sub + 4'd1;

  always_comb begin
    next_row = current_row;
    if (current_sub == 4'd15) begin
      next_row = (current_row == 5'(ROWS - 1)) ? 5'd0 : current_row + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < 8; chan++) begin
        position_row[chan] <= '0;
        position_sub[chan] <= '0;
        fill[chan]         <= '0;
      end
    end else if (take) begin
      position_row[sample_chan] <= next_row;
      position_sub[sample_chan] <= next_sub;
      if (!was_full) begin
        fill[sample_chan] <= current_fill + 9'd1;
      end
    end
  end

  // WRITE
  assign write      = take;
  assign write_addr = base_addr + {3'd0, current_row};
  assign write_bank = current_sub[3:2];
  assign write_lane = current_sub[1:0];

  // READS
  // The first read is the row of the oldest sample, which is the position
  // after the one just written.
  logic [7:0] read_base;
  logic [7:0] read_last;
  logic [4:0] read_number;
  logic [3:0] read_rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read        <= 1'b0;
      read_addr   <= '0;
      read_base   <= '0;
      read_last   <= '0;
      read_number <= '0;
      read_rotate <= '0;
    end else if (take) begin
      read        <= 1'b1;
      read_addr   <= base_addr + {3'd0, next_row};
      read_base   <= base_addr;
      read_last   <= base_addr + 8'(ROWS - 1);
      read_number <= '0;
      read_rotate <= next_sub;
    end else if (read) begin
      read        <= read_number != 5'(ROWS - 1);
      read_addr   <= (read_addr == read_last) ? read_base : read_addr + 8'd1;
      read_number <= read_number + 5'd1;
    end
  end

  // ROW TAGS
  logic       tag_valid [2];
  logic [4:0] tag_number [2];
  logic [3:0] tag_rotate [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        tag_valid[stage]  <= 1'b0;
        tag_number[stage] <= '0;
        tag_rotate[stage] <= '0;
      end
    end else begin
      tag_valid[0]  <= read;
      tag_number[0] <= read_number;
      tag_rotate[0] <= read_rotate;
      tag_valid[1]  <= tag_valid[0];
      tag_number[1] <= tag_number[0];
      tag_rotate[1] <= tag_rotate[0];
    end
  end

  assign row_valid  = tag_valid[1];
  assign row_number = tag_number[1];
  assign row_rotate = tag_rotate[1];

  // SLOT PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start    <= 1'b0;
      slot_chan     <= '0;
      slot_index    <= '0;
      slot_sample   <= '0;
      slot_subtract <= 1'b0;
      slot_full     <= 1'b0;
    end else begin
      slot_start <= take;
      if (take) begin
        slot_chan     <= sample_chan;
        slot_index    <= sample_index;
        slot_sample   <= sample_data;
        slot_subtract <= was_full;
        slot_full     <= current_fill >= 9'(WINDOW - 1);
      end
    end
  end

endmodule

// March C- sequencer broadcasting to the twelve memory collars.
module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  output logic        bist_en,           // level: the collars own the macros
  output logic [15:0] bist_cmd,
  input  logic [7:0]  frame_fail,        // sticky, one per frame buffer
  input  logic [3:0]  history_fail,      // sticky, one per correlator bank
  output logic        bist_done,
  output logic        bist_fail,
  output logic [11:0] bist_map
);

  // STATES
  typedef enum logic [2:0] {
    STATE_ENTER,
    STATE_RUN,
    STATE_DRAIN,
    STATE_EXIT,
    STATE_DONE
  } state_t;

  // Four idle cycles around every A_BIST_EN change cover the two
  // distribution stages and the idle cycle the macro needs on each side.
  localparam logic [4:0] ENTER_CYCLES = 5'd4;
  localparam logic [4:0] EXIT_CYCLES  = 5'd4;
  // Last read command to sticky fail bit back here, with margin.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  state_t     state;
  logic [4:0] wait_count;
  logic [1:0] background;
  logic [2:0] element;
  logic [7:0] step;
  logic       second_op;

  // MARCH ELEMENT DECODE
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic two_ops;
  logic op_read;
  logic op_write;
  logic op_data;
  logic [7:0] op_addr;
  logic last_step;

  assign two_ops  = (element != 3'd0) && (element != 3'd5);
  assign op_read  = (two_ops && !second_op) || (element == 3'd5);
  assign op_write = (element == 3'd0) || (two_ops && second_op);
  assign op_data  = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign op_addr  = (element == 3'd3 || element == 3'd4) ? ~step : step;
  assign last_step = (step == 8'hFF) && !(two_ops && !second_op);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_ENTER;
      wait_count <= 5'd0;
      background <= 2'd0;
      element    <= 3'd0;
      step       <= 8'd0;
      second_op  <= 1'b0;
    end else begin
      case (state)
        STATE_ENTER: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == ENTER_CYCLES - 5'd1) begin
            wait_count <= 5'd0;
            state      <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          second_op <= two_ops && !second_op;
          if (last_step) begin
            step <= 8'd0;
            if (element == 3'd5) begin
              element    <= 3'd0;
              background <= background + 2'd1;
              if (background == 2'd3) begin
                state <= STATE_DRAIN;
              end
            end else begin
              element <= element + 3'd1;
            end
          end else if (!(two_ops && !second_op)) begin
            step <= step + 8'd1;
          end
        end

        STATE_DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == DRAIN_CYCLES - 5'd1) begin
            wait_count <= 5'd0;
            state      <= STATE_EXIT;
          end
        end

        STATE_EXIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == EXIT_CYCLES - 5'd1) begin
            wait_count <= 5'd0;
            state      <= STATE_DONE;
          end
        end

        default: ;
      endcase
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd <= 16'd0;
      bist_en  <= 1'b0;
    end else begin
      bist_en <= (state == STATE_ENTER) || (state == STATE_RUN) || (state == STATE_DRAIN);
      if (state == STATE_RUN) begin
        bist_cmd <= {2'b00, op_read, background, op_data, op_write, op_read, op_addr};
      end else begin
        bist_cmd <= 16'd0;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_map  <= 12'd0;
    end else if (state == STATE_DONE && !bist_done) begin
      bist_done <= 1'b1;
      bist_fail <= |{history_fail, frame_fail};
      bist_map  <= {history_fail, frame_fail};
    end
  end

  // SEQUENCE CHECKS
  single_access_per_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !(bist_cmd[8] && bist_cmd[9]));

  command_only_while_enabled: assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_cmd[8] || bist_cmd[9]) && !bist_en));

endmodule

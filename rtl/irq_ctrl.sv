// Interrupt status, mask and level output.
module irq_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       report_push,       // one-cycle pulse
  input  logic       fifo_overflow,     // sticky level, core clock domain
  input  logic       bist_done,
  input  logic       bist_fail,
  input  logic       report_drop,       // one-cycle pulse
  input  logic [3:0] irq_clear,
  input  logic [3:0] irq_mask,
  output logic [3:0] irq_status,
  output logic       irq
);

  // EVENT EDGES
  logic fifo_overflow_seen;
  logic bist_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow_seen <= 1'b0;
      bist_done_seen     <= 1'b0;
    end else begin
      fifo_overflow_seen <= fifo_overflow;
      bist_done_seen     <= bist_done;
    end
  end

  logic [3:0] irq_event;

  assign irq_event[0] = report_push;
  assign irq_event[1] = fifo_overflow & ~fifo_overflow_seen;
  assign irq_event[2] = bist_done & ~bist_done_seen & bist_fail;
  assign irq_event[3] = report_drop;

  // STATUS AND OUTPUT
  // An event in the cycle of a clear wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'h0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq        <= |(irq_status & irq_mask);
    end
  end

endmodule

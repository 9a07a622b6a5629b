// March test collar of one SRAM macro.
module bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,          // level, BIST owns the macro
  input  logic [15:0] bist_cmd,         // broadcast command
  input  logic [63:0] read_data,        // owner's read register at the macro pins
  output logic        sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [7:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  output logic [63:0] sram_bist_bm,
  output logic        func_block,       // owner holds its functional men low
  output logic        fail              // sticky
);

  // COMMAND REGISTER
  logic [15:0] command;
  logic        enable_early;
  logic        enable_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command      <= '0;
      enable_early <= 1'b0;
      sram_bist_en <= 1'b0;
      enable_late  <= 1'b0;
    end else begin
      command      <= bist_cmd;
      enable_early <= bist_en;
      sram_bist_en <= enable_early;
      enable_late  <= sram_bist_en;
    end
  end

  // QUIET CYCLES AROUND A_BIST_EN
  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes, so both ports are held idle for those two cycles.
  assign func_block = (enable_early ^ sram_bist_en) | (sram_bist_en ^ enable_late);

  logic access;
  assign access = sram_bist_en & ~func_block & (command[8] | command[9]);

  // MACRO PINS
  logic [7:0] pattern;

  always_comb begin
    case (command[12:11])
      2'd0:    pattern = 8'h55;
      2'd1:    pattern = 8'h33;
      2'd2:    pattern = 8'h0f;
      default: pattern = 8'h00;
    endcase
  end

  assign sram_bist_men  = access;
  assign sram_bist_wen  = command[9];
  assign sram_bist_ren  = command[8];
  assign sram_bist_addr = command[7:0];
  assign sram_bist_din  = {8{pattern ^ {8{command[10]}}}};
  assign sram_bist_bm   = '1;

  // EXPECTED DATA PIPELINE
  logic       check_macro;
  logic       check_read;
  logic [7:0] expect_macro;
  logic [7:0] expect_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro  <= 1'b0;
      check_read   <= 1'b0;
      expect_macro <= '0;
      expect_read  <= '0;
    end else begin
      check_macro  <= access & command[8] & command[13];
      check_read   <= check_macro;
      expect_macro <= sram_bist_din[7:0];
      expect_read  <= expect_macro;
    end
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (check_read && (read_data != {8{expect_read}})) begin
      fail <= 1'b1;
    end
  end

endmodule

// History banks of the correlator with their read registers and BIST collars.
module corr_hist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write,          // write cycle
  input  logic [7:0]   write_addr,
  input  logic [1:0]   write_bank,
  input  logic [1:0]   write_lane,
  input  logic [15:0]  write_sample,
  input  logic         read,           // read cycle, all four banks
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data,      // sample k at [16k+15:16k]
  input  logic         bist_en,
  input  logic [15:0]  bist_cmd,
  output logic [3:0]   bist_fail
);

  logic [7:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;

  assign addr = write ? write_addr : read_addr;
  assign din  = {4{write_sample}};

  // Write mask, one net per lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bm[16*lane +: 16] = {16{write_lane == lane[1:0]}};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        men;
    logic        gclk;
    logic [63:0] dout;
    logic [63:0] read_q;
    logic        block;
    logic        bist_en_pin;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;

    assign men = ((write && write_bank == bank[1:0]) || read) && !block;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (men | bist_men),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    sram_256x64 u_sram (
      .clk       (gclk),
      .men       (men),
      .wen       (write),
      .ren       (read),
      .addr      (addr),
      .din       (din),
      .bm        (bm),
      .dout      (dout),
      .bist_en   (bist_en_pin),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );

    // The read register is the only load on the macro outputs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= '0;
      end else begin
        read_q <= dout;
      end
    end

    assign read_data[64*bank +: 64] = read_q;

    bist_collar u_collar (
      .clk            (clk),
      .rst_n          (rst_n),
      .bist_en        (bist_en),
      .bist_cmd       (bist_cmd),
      .read_data      (read_q),
      .sram_bist_en   (bist_en_pin),
      .sram_bist_men  (bist_men),
      .sram_bist_wen  (bist_wen),
      .sram_bist_ren  (bist_ren),
      .sram_bist_addr (bist_addr),
      .sram_bist_din  (bist_din),
      .sram_bist_bm   (bist_bm),
      .func_block     (block),
      .fail           (bist_fail[bank])
    );

    // No access in the cycle before or after A_BIST_EN changes
    quiet_around_bist_en: assert property (
      @(posedge clk) disable iff (!rst_n)
      (bist_en_pin == $past(bist_en_pin)) || !(men || bist_men || $past(men) || $past(bist_men))
    );
  end

endmodule

`timescale 1ns / 1ps

module scan_top_tb;

  // SHIFT MODE, EVERY CLOCK AT 25 MHZ
  logic        clk = 1'b0;
  logic [18:0] scan_in = 19'd0;
  wire  [18:0] scan_out;

  always #20 clk = ~clk;

  prx_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .tdm_clk       (clk),
    .tdm_rst_n     (1'b1),
    .tdm_valid     (1'b0),
    .tdm_code      (8'd0),
    .tdm_slot      (8'd0),
    .tdm_mframe    (5'd0),
    .ahb_hclk      (clk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .egr_valid     (),
    .egr_data      (),
    .egr_call      (),
    .egr_last      (),
    .egr_ready     (1'b0),
    .jtag_tck      (clk),
    .jtag_trst_n   (1'b1),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each line gives the bits that the next rising edge takes in and the
  // outputs left by the edge before it.
  longint unsigned state = 64'h9E3779B97F4A7C15;
  longint unsigned seed = 0;
  int cycles = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state ^= seed * 64'hD1B54A32D192ED03;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      $display("SHIFT %0d %b %b", cycle, state[18:0], scan_out);
      scan_in = state[18:0];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule

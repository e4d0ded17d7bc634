`timescale 1ns / 1ps

module scan_part_tb;

  // SHIFT MODE AT 25 MHZ
  logic       core_clk = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire  [3:0] scan_out;

  always #20 core_clk = ~core_clk;

  prx_part dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .cw_valid   (1'b0),
    .cw_ready   (),
    .cw_code    (8'd0),
    .cw_slot    (6'd0),
    .cw_seq     (4'd0),
    .cw_mframe  (5'd0),
    .dec_valid  (),
    .dec_ready  (1'b0),
    .dec_octet  (),
    .dec_slot   (),
    .dec_seq    (),
    .dec_count  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
      @(negedge core_clk);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      $display("SHIFT %0d %b %b", cycle, state[3:0], scan_out);
      scan_in = state[3:0];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule

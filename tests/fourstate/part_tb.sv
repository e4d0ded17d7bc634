`timescale 1ns / 1ps

module fourstate_part_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  always #4.235 core_clk = ~core_clk;

  // IDLE INPUTS
  logic        cw_valid = 1'b0;
  logic [7:0]  cw_code = 8'd0;
  logic [5:0]  cw_slot = 6'd0;
  logic [3:0]  cw_seq = 4'd0;
  logic [4:0]  cw_mframe = 5'd0;
  logic        dec_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        bist_start = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;

  wire        cw_ready;
  wire        dec_valid;
  wire [7:0]  dec_octet;
  wire [5:0]  dec_slot;
  wire [3:0]  dec_seq;
  wire [3:0]  dec_count;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        bist_done;
  wire [3:0]  bist_fail;
  wire [3:0]  scan_out;

  prx_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cw_valid   (cw_valid),
    .cw_ready   (cw_ready),
    .cw_code    (cw_code),
    .cw_slot    (cw_slot),
    .cw_seq     (cw_seq),
    .cw_mframe  (cw_mframe),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_octet  (dec_octet),
    .dec_slot   (dec_slot),
    .dec_seq    (dec_seq),
    .dec_count  (dec_count),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECK WINDOW
  int cycles = 1000;
  bit checking = 1'b0;
  int unknown_count = 0;
  int samples = 0;

  task automatic check(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10000) begin
        $display("FOURSTATE X %s %b %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("cw_ready", cw_ready);
      check("dec_valid", dec_valid);
      check("reg_ack", reg_ack);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    #5 core_rst_n = 1'b0;
    #100.3 core_rst_n = 1'b1;

    checking = 1'b1;
    wait (samples >= cycles);
    checking = 1'b0;

    $display("FOURSTATE %0d core cycles after release, %0d unknown samples", samples, unknown_count);
    if (unknown_count == 0 && samples >= cycles) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

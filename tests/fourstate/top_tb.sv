`timescale 1ns / 1ps

module fourstate_top_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tdm_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic jtag_tck = 1'b0;

  always #4.235 core_clk = ~core_clk;
  always #30.515 tdm_clk = ~tdm_clk;
  always #7.575 ahb_hclk = ~ahb_hclk;
  always #20.0 jtag_tck = ~jtag_tck;

  // RESETS
  logic core_rst_n = 1'b1;
  logic tdm_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic jtag_trst_n = 1'b1;

  // IDLE INPUTS
  logic        tdm_valid = 1'b0;
  logic [7:0]  tdm_code = 8'd0;
  logic [7:0]  tdm_slot = 8'd0;
  logic [4:0]  tdm_mframe = 5'd0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic        egr_ready = 1'b1;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in = 19'd0;

  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        ahb_irq;
  wire        egr_valid;
  wire [31:0] egr_data;
  wire [7:0]  egr_call;
  wire        egr_last;
  wire        jtag_tdo;
  wire [18:0] scan_out;

  prx_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tdm_clk       (tdm_clk),
    .tdm_rst_n     (tdm_rst_n),
    .tdm_valid     (tdm_valid),
    .tdm_code      (tdm_code),
    .tdm_slot      (tdm_slot),
    .tdm_mframe    (tdm_mframe),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_call      (egr_call),
    .egr_last      (egr_last),
    .egr_ready     (egr_ready),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECK WINDOW
  int  cycles = 1000;
  bit  checking = 1'b0;
  int  unknown_count = 0;
  int  samples = 0;

  task automatic check(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 10000) begin
        $display("FOURSTATE X %s %b %0t", name, value, $realtime);
      end
    end
  endtask

  // PORTS BY CLOCK
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("egr_valid", egr_valid);
      check("egr_last", egr_last);
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      check("ahb_irq", ahb_irq);
    end
  end

  // jtag_tdo changes on the falling edge of jtag_tck
  always @(posedge jtag_tck) begin
    if (checking) begin
      check("jtag_tdo", jtag_tdo);
    end
  end

  // PARTITION HANDSHAKES
  // Probed at the partition ports, whose names hold in RTL and netlists.
  `define PROBE_PARTITION(PATH, NAME) \
    always @(negedge core_clk) begin \
      if (checking) begin \
        check({NAME, ".cw_ready"}, PATH.cw_ready); \
        check({NAME, ".dec_valid"}, PATH.dec_valid); \
        check({NAME, ".reg_ack"}, PATH.reg_ack); \
        check({NAME, ".bist_done"}, PATH.bist_done); \
        check({NAME, ".bist_fail"}, PATH.bist_fail); \
        check({NAME, ".cw_valid"}, PATH.cw_valid); \
        check({NAME, ".dec_ready"}, PATH.dec_ready); \
        check({NAME, ".reg_req"}, PATH.reg_req); \
        check({NAME, ".bist_start"}, PATH.bist_start); \
      end \
    end

  `PROBE_PARTITION(dut.u_part0, "u_part0")
  `PROBE_PARTITION(dut.u_part1, "u_part1")
  `PROBE_PARTITION(dut.u_part2, "u_part2")
  `PROBE_PARTITION(dut.u_part3, "u_part3")

  // SEQUENCE
  // Every reset is asserted with the clocks running and released at a time
  // unrelated to any edge, the slowest domain last.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    #5;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    tdm_rst_n = 1'b0;
    jtag_trst_n = 1'b0;

    #1000.3 core_rst_n = 1'b1;
    #97.1 ahb_hresetn = 1'b1;
    #113.7 jtag_trst_n = 1'b1;
    #131.9 tdm_rst_n = 1'b1;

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

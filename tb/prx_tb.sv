`timescale 1ns / 1ps

module prx_tb;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;

  logic        tdm_clk;
  logic        tdm_rst_n;
  logic        tdm_valid;
  logic [7:0]  tdm_code;
  logic [7:0]  tdm_slot;
  logic [4:0]  tdm_mframe;

  logic        ahb_hclk;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        egr_valid;
  logic [31:0] egr_data;
  logic [7:0]  egr_call;
  logic        egr_last;
  logic        egr_ready;

  logic        jtag_tck;
  logic        jtag_trst_n;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;

  logic        test_mode;
  logic        scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  // DESIGN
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

  // One slave on the bus, so its ready is the bus's ready.
  assign ahb_hready = ahb_hreadyout;

  // RUN CONTROL
  string test_name;
  string case_dir;
  int    error_count;
  bit    reset_applied;   // outputs are judged only from the first reset on

  // The first failure ends the run. The calling process then waits for good,
  // because $finish takes effect only at the end of the time step.
  event never;

  task automatic fail(string message);
    if (error_count == 0) begin
      $display("%t ERROR %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
    error_count++;
    @(never);
  endtask

  // CLOCKS
  real core_period_ns;
  real hclk_period_ns;
  real tdm_period_ns;
  real tck_period_ns;

  initial begin
    core_period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    hclk_period_ns = 15.15;
    tdm_period_ns = 61.035;
    tck_period_ns = 40.0;
  end

  initial begin
    core_clk = 1'b0;
    #1.3;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    #2.9;
    forever #(hclk_period_ns / 2.0) ahb_hclk = ~ahb_hclk;
  end

  initial begin
    tdm_clk = 1'b0;
    #5.7;
    forever #(tdm_period_ns / 2.0) tdm_clk = ~tdm_clk;
  end

  // A stopped tck stays low from its next falling edge, as a TAP left in
  // Run-Test/Idle by a host that has gone away.
  bit tck_stopped;

  initial tck_stopped = 1'b0;

  initial begin
    jtag_tck = 1'b0;
    #11.1;
    forever begin
      #(tck_period_ns / 2.0);
      if (jtag_tck || !tck_stopped) jtag_tck = ~jtag_tck;
    end
  end

  // CYCLE COUNT
  longint core_cycle;

  initial core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  `include "prx_tb_vectors.svh"
  `include "prx_tb_ahb.svh"
  `include "prx_tb_egress.svh"
  `include "prx_tb_tap.svh"
  `include "prx_tb_highway.svh"
  `include "prx_tb_steps.svh"
  `include "prx_tb_directed.svh"
  `include "prx_tb_runs.svh"

  // WATCHDOG
  // The limit comes from the run's action file, so every run has its own.
  initial begin
    wait (vectors_loaded);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
  end

  // MAIN SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    reset_applied = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    tdm_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    case_dir = {"tests/cases/", test_name == "counts" ? "workload" : test_name};
    load_vectors();
    $display("%t run %s: %0d highway entries, %0d actions, %0d egress words", $realtime, test_name,
             highway_length, action_length, expected_length);

    // The resets fall once the clocks run, so that every reset synchronizer's output
    // falls too and an asynchronous reset acts even behind a gated clock that starts
    // closed. They are released one domain at a time on their own clocks.
    #100;
    core_rst_n = 1'b0;
    tdm_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    ahb_hresetn = 1'b0;
    reset_applied = 1'b1;
    #100;
    @(posedge tdm_clk);
    tdm_rst_n <= 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    ahb_release_request = 1'b1;
    wait (ahb_hresetn);
    tap_reset_to_idle();

    run_actions(0);
    highway_start = 1'b1;
    wait (highway_finished);

    egress_final_check();

    // The power-virus workload is specified as a run of at most 20,000 core cycles.
    if (test_name == "workload") begin
      $display("FIGURE workload_cycles %0d", int'($realtime / core_period_ns));
      if ($realtime > 20000.0 * core_period_ns) begin
        fail($sformatf("the workload ran %0.0f core cycles, over 20,000", $realtime / core_period_ns));
      end
    end

    $display("%t run %s: %0d egress words in %0d packets, %0d optional packets sent and %0d missing, %0d AHB transfers",
             $realtime, test_name, egress_words_seen, egress_packets_seen, egress_optional_seen,
             egress_optional_skipped, ahb_completed);
    $display("BENCH PASS");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module prx_part_tb;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;

  logic        cw_valid;
  logic        cw_ready;
  logic [7:0]  cw_code;
  logic [5:0]  cw_slot;
  logic [3:0]  cw_seq;
  logic [4:0]  cw_mframe;

  logic        dec_valid;
  logic        dec_ready;
  logic [7:0]  dec_octet;
  logic [5:0]  dec_slot;
  logic [3:0]  dec_seq;
  logic [3:0]  dec_count;

  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        bist_start;
  logic        bist_done;
  logic [3:0]  bist_fail;

  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  // DESIGN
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

  // RUN CONTROL
  string test_name;
  int    error_count;
  bit    reset_seen;   // outputs are judged only from the first reset on
  bit    quiet;        // no line for each BIST run and ready edge
  event  never;

  // An error of the kind that leaves the rest of the run meaningful is
  // reported at once and judged at the end, so the later checks still run.
  int late_errors;

  function automatic void fail_later(string message);
    if (late_errors == 0) $display("%t ERROR %s", $realtime, message);
    late_errors++;
  endfunction

  task automatic fail(string message);
    if (error_count == 0) begin
      $display("%t ERROR %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
    error_count++;
    @(never);
  endtask

  // CLOCK
  // Inputs change and outputs are judged at the falling edge, half a period
  // away from the edge at which the partition samples and updates its ports.
  real    period_ns;
  longint edge_count;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    core_clk = 1'b0;
    #1.3;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial edge_count = 0;

  always @(posedge core_clk) edge_count++;

  // REGISTER ADDRESSES
  localparam logic [9:0] REG_PASS_MAX = 10'h200;
  localparam logic [9:0] REG_LAT_MAX  = 10'h201;
  localparam logic [9:0] REG_BIST     = 10'h202;
  localparam logic [9:0] REG_PASSES   = 10'h203;
  localparam logic [9:0] REG_INFO     = 10'h205;

  localparam logic [9:0] UNLISTED [11] = '{10'h204, 10'h206, 10'h207, 10'h20F, 10'h210, 10'h240, 10'h280,
                                           10'h2AA, 10'h300, 10'h355, 10'h3FF};

  localparam int WORD_CONTROL   = 0;
  localparam int WORD_STEP      = 1;
  localparam int WORD_HISTORY   = 2;
  localparam int WORD_DECISIONS = 4;
  localparam int WORD_DETECTOR  = 5;
  localparam int WORD_COUNT     = 6;
  localparam int WORD_SPARE     = 7;

  function automatic logic [9:0] state_address(int slot, int word);
    return 10'((slot << 3) | word);
  endfunction

  // TIMING FIGURES
  localparam int SWEEP_CYCLES = 512;
  localparam int MARCH_CYCLES = 10 * 512;   // March C- makes ten accesses to each word
  localparam int ACK_LIMIT    = 64;

  // cycle table at four lanes
  localparam int PASS_LENGTH  = 39;
  localparam int LATENCY      = 27;

  // The port rises between two edges. The synchronizer's second stage follows it
  // at the second rising edge, and the sweep needs one edge for each of its 512
  // words after that, so cw_ready cannot be seen high before edge 514.
  localparam int READY_EDGES  = 2 + SWEEP_CYCLES;

  // A sweep that has not ended after four times its length has hung.
  localparam int READY_TIMEOUT = 4 * SWEEP_CYCLES;

  // RESET VALUES
  // scan_out is left out because it shows the last flop of each chain, which
  // the stitching after placement decides.
  task automatic check_reset_values(string when);
    string wrong;
    wrong = "";
    if (cw_ready !== 1'b0) wrong = {wrong, $sformatf(" cw_ready=%b", cw_ready)};
    if (dec_valid !== 1'b0) wrong = {wrong, $sformatf(" dec_valid=%b", dec_valid)};
    if (dec_octet !== 8'd0) wrong = {wrong, $sformatf(" dec_octet=0x%02h", dec_octet)};
    if (dec_slot !== 6'd0) wrong = {wrong, $sformatf(" dec_slot=%0d", dec_slot)};
    if (dec_seq !== 4'd0) wrong = {wrong, $sformatf(" dec_seq=%0d", dec_seq)};
    if (dec_count !== 4'd0) wrong = {wrong, $sformatf(" dec_count=%0d", dec_count)};
    if (reg_ack !== 1'b0) wrong = {wrong, $sformatf(" reg_ack=%b", reg_ack)};
    if (reg_rdata !== 32'd0) wrong = {wrong, $sformatf(" reg_rdata=0x%08h", reg_rdata)};
    if (bist_done !== 1'b0) wrong = {wrong, $sformatf(" bist_done=%b", bist_done)};
    if (bist_fail !== 4'd0) wrong = {wrong, $sformatf(" bist_fail=%b", bist_fail)};
    if (wrong != "") fail($sformatf("outputs not at their reset values %s:%s", when, wrong));
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) check_reset_values("while core_rst_n is low");
  end

  // DECISIONS
  // dec_ready follows a pattern chosen per phase of the run. Its value of each
  // cycle is set here, after the check of that cycle's dec_valid.
  typedef struct packed {
    logic [5:0] slot;
    logic [3:0] seq;
    logic [7:0] octet;
    logic [3:0] count;
  } decision_t;

  decision_t decisions [$];
  longint    decision_edges [$];
  int        ready_mode;      // 0 always high, 1 random with short gaps, 2 low for 96 of every 128 cycles
  bit        ready_last;      // dec_ready of the cycle before
  bit        ready_before;    // dec_ready two cycles before
  bit        valid_last;      // dec_valid of the cycle before

  initial begin
    ready_mode = 0;
    ready_last = 1'b0;
    ready_before = 1'b0;
    valid_last = 1'b0;
  end

  always @(negedge core_clk) begin
    if (dec_valid && reset_seen) begin
      if (!ready_before) fail("dec_valid two cycles after a cycle with dec_ready low");
      if (valid_last) fail("dec_valid in two cycles in a row");
      decisions.push_back('{slot: dec_slot, seq: dec_seq, octet: dec_octet, count: dec_count});
      decision_edges.push_back(edge_count);
    end
    valid_last = dec_valid;
    ready_before = ready_last;
    case (ready_mode)
      0: dec_ready = 1'b1;
      1: dec_ready = ($urandom_range(3) != 0);
      default: dec_ready = (edge_count % 128) >= 96;
    endcase
    ready_last = dec_ready;
  end

  // REGISTER PORT
  bit reg_open;

  initial reg_open = 1'b0;

  always @(negedge core_clk) begin
    if (reg_ack && !reg_open && reset_seen) fail("reg_ack with no request open");
  end

  task automatic reg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge core_clk);
    reg_open = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = 32'd0;
    waited = 1;
    while (!reg_ack) begin
      if (waited >= ACK_LIMIT) begin
        fail($sformatf("no reg_ack %0d cycles after the request to 0x%03h", waited, address));
      end
      @(negedge core_clk);
      waited++;
    end
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'd0) begin
      fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write to 0x%03h", reg_rdata, address));
    end
    @(negedge core_clk);
    if (reg_ack) fail($sformatf("reg_ack high for two cycles after the request to 0x%03h", address));
    reg_open = 1'b0;
  endtask

  task automatic reg_set(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                     expected, mask));
    end
  endtask

  // OCTET COUNTS
  // dec_count is the slot's octet count since its clear, less one, saturating
  // at 15. Every slot that this bench enables is cleared by its next pass.
  int octets [64];

  initial foreach (octets[i]) octets[i] = 0;

  function automatic logic [3:0] next_count(int slot);
    octets[slot]++;
    return octets[slot] >= 16 ? 4'd15 : 4'(octets[slot] - 1);
  endfunction

  // CODEWORDS
  int codewords_sent;

  initial codewords_sent = 0;

  task automatic send_codeword(int slot, int seq, int mframe, logic [7:0] code);
    @(negedge core_clk);
    while (!cw_ready) @(negedge core_clk);
    cw_valid = 1'b1;
    cw_slot = 6'(slot);
    cw_seq = 4'(seq);
    cw_mframe = 5'(mframe);
    cw_code = code;
    codewords_sent++;
    @(negedge core_clk);
    cw_valid = 1'b0;
  endtask

  task automatic wait_decisions(int count, int limit_cycles);
    int waited;
    waited = 0;
    while (decisions.size() < count) begin
      if (waited > limit_cycles) begin
        fail($sformatf("%0d decisions after %0d cycles, expected %0d", decisions.size(), waited, count));
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // RESET
  // The reset falls a few ns after a falling edge, so it is asserted away from
  // any clock edge, and rises a quarter period after one.
  longint release_edge;

  task automatic assert_reset(string when, bit on_decision = 1'b0);
    int waited;
    @(negedge core_clk);
    waited = 0;
    while (on_decision && !dec_valid) begin
      if (waited > 400) fail("no decision to put the reset on");
      @(negedge core_clk);
      waited++;
    end
    if (on_decision && (dec_octet == 8'd0 || dec_slot == 6'd0 || dec_seq == 4'd0)) begin
      fail($sformatf("decision fields slot %0d seq %0d octet 0x%02h at the reset, all must be nonzero", dec_slot,
                     dec_seq, dec_octet));
    end
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    reset_seen = 1'b1;
    cw_valid = 1'b0;
    reg_req = 1'b0;
    bist_start = 1'b0;
    #(period_ns * 0.1);
    check_reset_values({"just after core_rst_n fell ", when});
  endtask

  task automatic release_reset(int cycles);
    repeat (cycles) @(negedge core_clk);
    #(period_ns * 0.25);
    core_rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  // Edge n is the n-th rising edge after core_rst_n rose. cw_ready seen high
  // at the falling edge that follows edge n rose at edge n.
  task automatic wait_ready(longint start_edge, int bound, int timeout, string after);
    @(negedge core_clk);
    while (!cw_ready) begin
      if (edge_count - start_edge > timeout) begin
        fail($sformatf("cw_ready still low %0d edges after %s", edge_count - start_edge, after));
      end
      @(negedge core_clk);
    end
    if (edge_count - start_edge < bound) begin
      fail($sformatf("cw_ready rose at edge %0d after %s, before edge %0d", edge_count - start_edge, after,
                     bound));
    end
    if (!quiet) $display("%t cw_ready rose at edge %0d after %s", $realtime, edge_count - start_edge, after);
  endtask

  // BIST
  // bist_start goes out in one cycle, and the check of that cycle and the next
  // two runs at their falling edges.
  longint done_edge;
  int     decisions_at_done;

  task automatic run_bist(bit done_before);
    if (bist_done !== done_before) fail($sformatf("bist_done is %b before the start", bist_done));
    @(negedge core_clk);
    bist_start = 1'b1;
    judge_bist(edge_count);
  endtask

  // Called at the falling edge at which bist_start rose. A codeword pulse of
  // the same cycle ends with it.
  task automatic judge_bist(longint start_edge);
    logic [3:0] fail_before;
    int waited;

    @(negedge core_clk);
    bist_start = 1'b0;
    cw_valid = 1'b0;
    @(negedge core_clk);
    if (bist_done) fail("bist_done still high two cycles after bist_start");

    // run and sweep
    // No cycle is given for the fall of cw_ready at a start, so it is judged
    // from the cycle after the one by which bist_done must have fallen.
    fail_before = bist_fail;
    waited = 0;
    @(negedge core_clk);
    while (!bist_done) begin
      if (cw_ready) fail_later($sformatf("cw_ready high %0d edges into a BIST run", edge_count - start_edge));
      if (waited > 4 * (MARCH_CYCLES + SWEEP_CYCLES)) fail("bist_done still low after four times a run");
      fail_before = bist_fail;
      @(negedge core_clk);
      waited++;
    end
    if (edge_count - start_edge < MARCH_CYCLES + SWEEP_CYCLES) begin
      fail($sformatf("bist_done rose %0d edges after bist_start, before a March C- run and a sweep could end",
                     edge_count - start_edge));
    end
    done_edge = edge_count;
    decisions_at_done = decisions.size();
    if (bist_fail !== fail_before) fail("bist_fail changed in the cycle in which bist_done rose");
    if (bist_fail !== 4'd0) fail($sformatf("bist_fail %b on memories without faults", bist_fail));
    if (!quiet) $display("%t bist_done rose at edge %0d after bist_start", $realtime, edge_count - start_edge);
    wait_ready(start_edge, MARCH_CYCLES + SWEEP_CYCLES, 4 * (MARCH_CYCLES + SWEEP_CYCLES), "bist_start");
    reg_expect(REG_BIST, 32'h0000_0001);
  endtask

  // RESETS RUN
  // Slots 5 to 7 are enabled without adaptation and with no shaping, so the
  // equalizer passes each codeword through as a unit pulse and every decision
  // repeats its codeword. Each slot meets a multiframe phase at most twice
  // between clears, so no robbed-bit flag can be set to narrow the levels.
  localparam logic [7:0] RESET_CODES [8] = '{8'h5A, 8'h9C, 8'h33, 8'hE2, 8'h18, 8'hC6, 8'h71, 8'hAD};

  function automatic logic [7:0] plain_code(int index);
    return RESET_CODES[index % 8];
  endfunction

  task automatic enable_plain(int slot);
    reg_set(state_address(slot, WORD_STEP), 32'd0);
    reg_set(state_address(slot, WORD_CONTROL), 32'h0000_0001);
    octets[slot] = 0;
  endtask

  task automatic plain_traffic(int first_seq, int count);
    int base;
    base = decisions.size();
    for (int i = 0; i < count; i++) begin
      send_codeword(5 + i % 3, (first_seq + i / 3) % 16, (first_seq + i / 3) % 24, plain_code(i));
    end
    wait_decisions(base + count, 400);
    for (int i = 0; i < count; i++) begin
      decision_t  seen;
      logic [3:0] expected;
      seen = decisions[base + i];
      expected = next_count(5 + i % 3);
      if (seen.slot != 6'(5 + i % 3) || seen.seq != 4'((first_seq + i / 3) % 16) || seen.octet != plain_code(i) ||
          seen.count != expected) begin
        fail($sformatf("decision %0d: slot %0d seq %0d octet 0x%02h count %0d, expected slot %0d seq %0d octet 0x%02h count %0d",
                       i, seen.slot, seen.seq, seen.octet, seen.count, 5 + i % 3, (first_seq + i / 3) % 16,
                       plain_code(i), expected));
      end
    end
  endtask

  task automatic resets_run();
    // power-up reset
    assert_reset("at power-up");
    release_reset(20);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the power-up reset");

    // the sweep leaves every slot disabled and zeroed
    reg_expect(state_address(63, WORD_SPARE), 32'd0);
    reg_expect(state_address(5, WORD_CONTROL), 32'd0);
    reg_set(state_address(9, WORD_SPARE), 32'h1234_5678);
    reg_expect(state_address(9, WORD_SPARE), 32'h1234_5678);

    // traffic that leaves nonzero decision fields
    ready_mode = 1;
    enable_plain(5);
    enable_plain(6);
    enable_plain(7);
    plain_traffic(9, 9);

    // core reset in a cycle with dec_valid high and a pass in flight
    send_codeword(6, 14, 14, 8'h4B);
    send_codeword(7, 14, 14, 8'h33);
    assert_reset("in traffic", 1'b1);
    release_reset(6);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the reset in traffic");

    // the codeword in the first cycle with cw_ready high is taken
    @(negedge core_clk);
    cw_valid = 1'b1;
    cw_slot = 6'd12;
    cw_seq = 4'd0;
    cw_mframe = 5'd0;
    cw_code = 8'h21;
    @(negedge core_clk);
    cw_valid = 1'b0;
    repeat (60) @(negedge core_clk);
    reg_expect(REG_PASSES, 32'd1);
    reg_expect(state_address(12, WORD_HISTORY), 32'h0000_0001);
    reg_expect(state_address(9, WORD_SPARE), 32'd0);
    reg_expect(state_address(5, WORD_CONTROL), 32'd0);

    // core reset in the middle of a BIST run
    run_bist_partly();
    release_reset(3);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the reset during BIST");
    reg_expect(REG_BIST, 32'd0);

    // traffic again after the resets, with decisions held back so that
    // they queue up and leave in a burst
    enable_plain(5);
    enable_plain(6);
    enable_plain(7);
    ready_mode = 2;
    plain_traffic(3, 12);
  endtask

  task automatic run_bist_partly();
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    repeat (1500) @(negedge core_clk);
    if (cw_ready) fail("cw_ready high during a BIST run");
    assert_reset("during BIST");
  endtask

  // TRAFFIC RUN
  // The expected octets are those of call 0 in the register-map vectors, which
  // the model wrote for the same codewords. Call 0 is slot 0 of partition 0 and
  // is enabled there with the step and control words below. Calls 4, 8 and 12
  // of those frames go to slots 1 to 3, which stay disabled. The vectors' later
  // codewords are the limit passes of other calls, which this bench leaves out.
  localparam string VECTOR_DIR = "tests/cases/regmap";
  localparam logic [31:0] CALL0_STEP    = 32'h00E8_1800;   // mu 0x1800, shaping -24
  localparam logic [31:0] CALL0_CONTROL = 32'h0000_0005;   // enabled, mu-law, adapting
  localparam int HIGHWAY_MAX = 4096;
  localparam int EGRESS_MAX = 4096;

  logic [31:0] highway [HIGHWAY_MAX];
  logic [63:0] egress [EGRESS_MAX];

  task automatic model_traffic();
    logic [7:0] expected [$];
    int         seq;
    int         sent;
    int         base;
    int         slot0_seen;
    logic [31:0] decided_history;

    for (int i = 0; i < HIGHWAY_MAX; i++) highway[i] = 32'hF000_0000;
    for (int i = 0; i < EGRESS_MAX; i++) egress[i] = 64'h8000_0000_0000_0000;
    $readmemh({VECTOR_DIR, "/highway.hex"}, highway);
    $readmemh({VECTOR_DIR, "/egress.hex"}, egress);
    for (int i = 0; i < EGRESS_MAX && !egress[i][63]; i++) begin
      if (egress[i][39:32] == 8'd0) begin
        if (egress[i][62:56] != 7'd0 || !egress[i][40] || egress[i][31:8] != 24'd0) begin
          fail($sformatf("egress vector %0d for call 0 is not a plain one-octet packet", i));
        end
        expected.push_back(egress[i][7:0]);
      end
    end
    if (expected.size() == 0) fail({"no octets for call 0 in ", VECTOR_DIR});

    reg_set(state_address(0, WORD_STEP), CALL0_STEP);
    reg_set(state_address(0, WORD_CONTROL), CALL0_CONTROL);

    // codewords of calls 0 to 15, numbered from the first slot 0
    base = decisions.size();
    seq = 15;
    sent = 0;
    for (int i = 0; i < HIGHWAY_MAX && highway[i][31:28] != 4'hF; i++) begin
      if (highway[i][31:28] != 4'h0) continue;
      if (highway[i][23:16] >= 8'd16) break;
      if (highway[i][23:16] == 8'd0) seq = (seq + 1) % 16;
      if (highway[i][17:16] != 2'd0) continue;
      send_codeword(int'(highway[i][23:18]), seq, int'(highway[i][4:0]), highway[i][15:8]);
      sent++;
    end
    wait_decisions(base + expected.size(), 40 * sent + 200);
    repeat (100) @(negedge core_clk);
    if (decisions.size() != base + expected.size()) begin
      fail($sformatf("%0d decisions from %0d codewords, expected %0d", decisions.size() - base, sent,
                     expected.size()));
    end
    octets[0] = 0;
    for (int i = 0; i < expected.size(); i++) begin
      decision_t  seen;
      logic [3:0] count;
      seen = decisions[base + i];
      count = next_count(0);
      if (seen.slot != 6'd0 || seen.seq != 4'(i) || seen.octet != expected[i] || seen.count != count) begin
        fail($sformatf("decision %0d: slot %0d seq %0d octet 0x%02h count %0d, expected slot 0 seq %0d octet 0x%02h count %0d",
                       i, seen.slot, seen.seq, seen.octet, seen.count, i, expected[i], count));
      end
    end
    $display("%t %0d codewords, %0d decisions match the model", $realtime, sent, expected.size());

    // monitors and state words
    reg_expect(REG_PASSES, 32'(sent));
    reg_expect(REG_PASS_MAX, 32'(PASS_LENGTH));
    reg_expect(REG_LAT_MAX, 32'(LATENCY));
    reg_expect(REG_PASS_MAX, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    reg_expect(state_address(0, WORD_CONTROL), CALL0_CONTROL);
    reg_expect(state_address(0, WORD_STEP), CALL0_STEP);
    reg_expect(state_address(0, WORD_COUNT), 32'(expected.size()));
    decided_history = '0;
    for (int i = 0; i < 4; i++) decided_history[8 * i +: 8] = expected[expected.size() - 1 - i];
    reg_expect(state_address(0, WORD_DECISIONS), decided_history);
    reg_expect(state_address(0, WORD_HISTORY), 32'h40 | 32'(expected.size() % 64), 32'h0000_FFFF);
    reg_expect(state_address(1, WORD_HISTORY), 32'(expected.size() % 64), 32'h0000_FFFF);
  endtask

  task automatic traffic_run();
    assert_reset("at power-up");
    release_reset(20);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the power-up reset");

    // own registers
    reg_expect(REG_INFO, 32'd4, 32'h0000_000F);
    reg_expect(REG_PASSES, 32'd0);
    reg_expect(REG_PASS_MAX, 32'd0);
    reg_expect(REG_LAT_MAX, 32'd0);
    foreach (UNLISTED[i]) begin
      reg_set(UNLISTED[i], 32'hFFFF_FFFF);
      reg_expect(UNLISTED[i], 32'd0);
    end

    // decisions against the model, with dec_ready dropping at random
    ready_mode = 1;
    model_traffic();
  endtask

  // BIST RUN
  task automatic bist_run();
    assert_reset("at power-up");
    release_reset(20);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the power-up reset");
    reg_expect(REG_BIST, 32'd0);

    // a run after traffic, then one from done high
    ready_mode = 1;
    enable_plain(5);
    enable_plain(6);
    enable_plain(7);
    plain_traffic(1, 6);
    run_bist(1'b0);
    reg_expect(state_address(5, WORD_CONTROL), 32'd0);
    enable_plain(5);
    enable_plain(6);
    enable_plain(7);
    plain_traffic(4, 3);
    run_bist(1'b1);
    reg_expect(REG_PASSES, 32'd9);
  endtask

  // BIST SWEEP RUN
  // BIST starts at every cycle from a pass's codeword until a few cycles after
  // its last SRAM write, so that it meets the state read-ahead and setup, each
  // cycle of the filter and update phases and the write-back. The second sweep
  // queues a pass of another slot behind the first, for the back-to-back start.
  localparam int SWEEP_MARGIN = 4;

  int sweep_code_index;
  int sweep_starts;

  function automatic logic [7:0] sweep_code();
    sweep_code_index++;
    return plain_code(sweep_code_index);
  endfunction

  // Decision index must repeat the codeword of the given slot and frame.
  task automatic expect_echo(int index, int slot, int seq, logic [7:0] code);
    decision_t  seen;
    logic [3:0] count;
    seen = decisions[index];
    count = next_count(slot);
    if (seen.slot != 6'(slot) || seen.seq != 4'(seq) || seen.octet != code || seen.count != count) begin
      fail($sformatf("decision %0d: slot %0d seq %0d octet 0x%02h count %0d, expected slot %0d seq %0d octet 0x%02h count %0d",
                     index, seen.slot, seen.seq, seen.octet, seen.count, slot, seq, code, count));
    end
  endtask

  // Edges from the last of the given codewords to its decision at the port
  task automatic sweep_calibrate(int count, output int delay);
    int base;
    longint sent_edge;
    logic [7:0] codes [2];

    for (int i = 0; i < count; i++) enable_plain(40 + i);
    base = decisions.size();
    @(negedge core_clk);
    while (!cw_ready) @(negedge core_clk);
    for (int i = 0; i < count; i++) begin
      codes[i] = sweep_code();
      cw_valid = 1'b1;
      cw_slot = 6'(40 + i);
      cw_seq = 4'd0;
      cw_mframe = 5'd0;
      cw_code = codes[i];
      codewords_sent++;
      sent_edge = edge_count;
      @(negedge core_clk);
    end
    cw_valid = 1'b0;
    wait_decisions(base + count, 400);
    for (int i = 0; i < count; i++) expect_echo(base + i, 40 + i, 0, codes[i]);
    delay = int'(decision_edges[base + count - 1] - sent_edge);
    repeat (PASS_LENGTH) @(negedge core_clk);
  endtask

  task automatic sweep_point(int count, int offset);
    int slots [2];
    logic [7:0] codes [2];
    int base;

    slots[0] = (3 + 5 * offset + 17 * count) % 64;
    slots[1] = (slots[0] + 32) % 64;

    // a first pass clears each slot, and moves the head from the swept 0 to 1
    base = decisions.size();
    for (int i = 0; i < count; i++) enable_plain(slots[i]);
    for (int i = 0; i < count; i++) begin
      codes[i] = sweep_code();
      send_codeword(slots[i], 0, 0, codes[i]);
    end
    wait_decisions(base + count, 400);
    for (int i = 0; i < count; i++) expect_echo(base + i, slots[i], 0, codes[i]);
    repeat (PASS_LENGTH) @(negedge core_clk);
    for (int i = 0; i < count; i++) reg_expect(state_address(slots[i], WORD_HISTORY), 32'h0000_0041);

    // codewords in consecutive cycles, and the start offset cycles after the last
    base = decisions.size();
    @(negedge core_clk);
    while (!cw_ready) @(negedge core_clk);
    for (int cycle = 0; cycle < count + offset; cycle++) begin
      if (cycle < count) begin
        if (!cw_ready) fail("cw_ready fell between two codewords of the sweep");
        codes[cycle] = sweep_code();
        cw_valid = 1'b1;
        cw_slot = 6'(slots[cycle]);
        cw_seq = 4'd1;
        cw_mframe = 5'd1;
        cw_code = codes[cycle];
        codewords_sent++;
      end else begin
        cw_valid = 1'b0;
      end
      if (cycle == count - 1 + offset) begin
        bist_start = 1'b1;
      end else begin
        @(negedge core_clk);
      end
    end
    judge_bist(edge_count);
    sweep_starts++;

    // Every codeword taken gets its pass, and a pass of an enabled slot sends
    // its decision. The decisions must have left by the time bist_done rises.
    if (decisions_at_done - base != count) begin
      fail($sformatf("%0d decisions of %0d swept passes before bist_done rose, start %0d cycles after the codeword",
                     decisions_at_done - base, count, offset));
    end
    for (int i = 0; i < count; i++) expect_echo(base + i, slots[i], 1, codes[i]);

    // accounting, and every word of the swept slots cleared
    reg_expect(REG_PASSES, 32'(codewords_sent));
    for (int i = 0; i < count; i++) begin
      for (int word = 0; word < 8; word++) reg_expect(state_address(slots[i], word), 32'd0);
    end
    if (decisions.size() != decisions_at_done) begin
      fail($sformatf("decision for slot %0d seq %0d %0d cycles after bist_done rose",
                     decisions[decisions_at_done].slot, decisions[decisions_at_done].seq,
                     decision_edges[decisions_at_done] - done_edge));
    end
  endtask

  task automatic bist_sweep_run();
    int delay;
    int last;

    assert_reset("at power-up");
    release_reset(20);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the power-up reset");
    ready_mode = 0;
    quiet = 1'b1;
    sweep_code_index = 0;
    sweep_starts = 0;

    // The last SRAM write of a pass comes PASS_LENGTH - LATENCY cycles after its
    // decision register loads, which is before the decision reaches the port.
    for (int count = 1; count <= 2; count++) begin
      sweep_calibrate(count, delay);
      last = delay + PASS_LENGTH - LATENCY + SWEEP_MARGIN;
      for (int offset = 0; offset <= last; offset++) sweep_point(count, offset);
      $display("%t sweep with %0d codewords a start: decision %0d edges after the last, BIST started 0 to %0d cycles after it",
               $realtime, count, delay, last);
    end
    $display("%t %0d BIST starts", $realtime, sweep_starts);

    // traffic again after the last run
    enable_plain(5);
    enable_plain(6);
    enable_plain(7);
    plain_traffic(2, 6);
    reg_expect(REG_PASSES, 32'(codewords_sent));
  endtask

  // DETECTOR RUNS
  // Each line is one slot, enabled without adaptation or shaping, so that the
  // equalizer's output is the received level itself and the slicer and the
  // detector alone decide. The lines' codewords go out in turn, as fast as
  // cw_ready takes them, with seq and the multiframe tag counting frames.
  localparam int LINES_MAX = 3;
  localparam int FRAMES_MAX = 3000;

  typedef struct {
    logic [7:0] code;      // as received
    int         level;     // m of the level before the pad
    bit         negative;
  } line_frame_t;

  int          lines;
  int          line_slot [LINES_MAX];
  int          line_gain [LINES_MAX];    // pad gain, or 0 for uniformly random codewords
  int          line_phase [LINES_MAX];   // the phase whose frames rob bit 0, or -1
  line_frame_t line_sent [LINES_MAX][FRAMES_MAX];
  int          line_frames;
  int          line_base;                // index of the first line decision
  logic [31:0] line_random;

  function automatic logic [31:0] line_draw();
    line_random ^= line_random << 13;
    line_random ^= line_random >> 17;
    line_random ^= line_random << 5;
    return line_random;
  endfunction

  // mu-law level L(m) and codeword
  function automatic int g711_level(int m);
    return ((8 * (m & 15) + 132) << (m >> 4)) - 132;
  endfunction

  function automatic logic [7:0] mu_code(bit negative, int m);
    return ~{negative, 7'(m)};
  endfunction

  function automatic int mu_magnitude(logic [7:0] code);
    logic [6:0] magnitude;
    magnitude = ~code[6:0];
    return int'(magnitude);
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  // The level nearest to value at the given gain, ties to the smaller m; -1 where two are nearest.
  function automatic int nearest(int value, int gain, bit need_unique);
    int best;
    bit tied;
    best = 0;
    tied = 1'b0;
    for (int m = 1; m < 128; m++) begin
      int here;
      int there;
      here = distance((g711_level(m) * gain) >> 8, value);
      there = distance((g711_level(best) * gain) >> 8, value);
      if (here < there) begin
        best = m;
        tied = 1'b0;
      end else if (here == there) begin
        tied = 1'b1;
      end
    end
    return (need_unique && tied) ? -1 : best;
  endfunction

  task automatic add_line(int slot, int gain, int phase);
    line_slot[lines] = slot;
    line_gain[lines] = gain;
    line_phase[lines] = phase;
    lines++;
    enable_plain(slot);
  endtask

  // A pad line sends the level of a random m through the pad, as the nearest
  // codeword; a random line sends any codeword, with bit 0 high in its robbed frames.
  task automatic line_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int frame;
      frame = line_frames;
      for (int l = 0; l < lines; l++) begin
        line_frame_t sent;
        logic [31:0] draw;
        draw = line_draw();
        if (line_gain[l] > 0) begin
          sent.level = int'(draw[6:0]);
          sent.negative = draw[7];
          sent.code = mu_code(sent.negative, nearest((g711_level(sent.level) * line_gain[l]) >> 8, 256, 1'b0));
        end else begin
          sent.code = draw[7:0];
          if (line_phase[l] >= 0 && (frame % 24) % 6 == line_phase[l]) sent.code[0] = 1'b1;
          sent.level = mu_magnitude(sent.code);
          sent.negative = ~sent.code[7];
        end
        line_sent[l][frame] = sent;
        send_codeword(line_slot[l], frame % 16, frame % 24, sent.code);
      end
      line_frames++;
    end
    wait_decisions(line_base + lines * line_frames, 200 * lines + 400);
  endtask

  // The decision of line l in frame f, with its slot, frame and count checked
  function automatic decision_t line_decision(int l, int f);
    return decisions[line_base + lines * f + l];
  endfunction

  task automatic check_line_fields();
    for (int f = 0; f < line_frames; f++) begin
      for (int l = 0; l < lines; l++) begin
        decision_t  seen;
        logic [3:0] count;
        seen = line_decision(l, f);
        count = f >= 15 ? 4'd15 : 4'(f);
        if (seen.slot != 6'(line_slot[l]) || seen.seq != 4'(f % 16) || seen.count != count) begin
          fail($sformatf("line decision %0d: slot %0d seq %0d count %0d, expected slot %0d seq %0d count %0d",
                         lines * f + l, seen.slot, seen.seq, seen.count, line_slot[l], f % 16, count));
        end
      end
    end
  endtask

  // The decided octet of every frame must repeat the received codeword. A
  // negative zero is decided as the positive one.
  task automatic check_line_echo(int l, int first, string what);
    int differing;
    int first_frame;
    differing = 0;
    first_frame = -1;
    for (int f = first; f < line_frames; f++) begin
      logic [7:0] expected;
      expected = line_sent[l][f].code == 8'h7F ? 8'hFF : line_sent[l][f].code;
      if (line_decision(l, f).octet != expected) begin
        if (first_frame < 0) first_frame = f;
        differing++;
      end
    end
    $display("%t %s, slot %0d: %0d of %0d decisions differ from the received codeword", $realtime, what,
             line_slot[l], differing, line_frames - first);
    if (differing > 0) begin
      fail_later($sformatf("%s, slot %0d: %0d of %0d decisions differ from the received codeword, the first in frame %0d (received 0x%02h, decided 0x%02h)",
                           what, line_slot[l], differing, line_frames - first, first_frame,
                           line_sent[l][first_frame].code, line_decision(l, first_frame).octet));
    end
  endtask

  // From frame first on, wherever the level sent (m at least 32) is the
  // unique nearest candidate of the received level at the line's pad, the
  // decided octet is its codeword.
  task automatic check_line_pad(int l, int first, string what);
    int checked;
    int differing;
    checked = 0;
    differing = 0;
    for (int f = first; f < line_frames; f++) begin
      line_frame_t sent;
      int          received;
      sent = line_sent[l][f];
      received = g711_level(mu_magnitude(sent.code));
      if (sent.level >= 32 && nearest(received, line_gain[l], 1'b1) == sent.level) begin
        checked++;
        if (line_decision(l, f).octet != mu_code(sent.negative, sent.level)) begin
          if (differing == 0) begin
            fail_later($sformatf("%s, slot %0d, frame %0d: received 0x%02h for the level of m %0d, decided 0x%02h, expected 0x%02h",
                                 what, line_slot[l], f, sent.code, sent.level, line_decision(l, f).octet,
                                 mu_code(sent.negative, sent.level)));
          end
          differing++;
        end
      end
    end
    $display("%t %s, slot %0d: %0d of %0d decisions checked from frame %0d differ from the level sent", $realtime,
             what, line_slot[l], differing, checked, first);
    if (checked == 0) fail($sformatf("%s: no decision checked", what));
  endtask

  task automatic expect_detector(int l, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] word;
    reg_access(1'b0, state_address(line_slot[l], WORD_DETECTOR), 32'd0, word);
    if ((word & mask) != (expected & mask)) begin
      fail_later($sformatf("%s, slot %0d: detector word 0x%08h after %0d frames, expected 0x%08h under mask 0x%08h",
                           what, line_slot[l], word, line_frames, expected, mask));
    end
  endtask

  task automatic start_lines();
    assert_reset("at power-up");
    release_reset(20);
    wait_ready(release_edge, READY_EDGES, READY_TIMEOUT, "the power-up reset");
    ready_mode = 0;
    lines = 0;
    line_frames = 0;
    line_random = 32'h1F12_3BB5;
    line_base = decisions.size();
  endtask

  // PAD RUN
  // Lines with a 6 dB pad, a 3 dB pad and none, 1,500 frames. The estimate
  // must reach the line's pad code and stay there.
  localparam int PAD_FRAMES = 1500;
  localparam int PAD_SETTLED = 1000;

  task automatic detector_run();
    int gains [3] = '{128, 181, 256};
    start_lines();
    add_line(1, 128, -1);
    add_line(2, 181, -1);
    add_line(3, 256, -1);
    line_traffic(PAD_SETTLED);
    for (int l = 0; l < 3; l++) expect_detector(l, 32'(2 - l), 32'h3, $sformatf("pad gain %0d", gains[l]));
    line_traffic(PAD_FRAMES - PAD_SETTLED);
    check_line_fields();
    for (int l = 0; l < 3; l++) begin
      expect_detector(l, 32'(2 - l), 32'h3, $sformatf("pad gain %0d", gains[l]));
      check_line_pad(l, PAD_SETTLED, $sformatf("pad gain %0d", gains[l]));
    end
    check_line_echo(2, PAD_SETTLED, "no pad");
  endtask

  // ROBBED-BIT RUN
  // A line of uniformly random codewords, and two with bit 0 robbed in one
  // phase each, 3,000 frames. Only a robbed phase may be flagged, within a few
  // hundred frames, and every decision repeats its codeword.
  localparam int ROBBED_FRAMES = 3000;
  localparam int ROBBED_WITHIN = 600;
  localparam int ROBBED_POLL = 60;

  task automatic robbed_run();
    int flagged [3];
    start_lines();
    add_line(4, 0, -1);
    add_line(5, 0, 2);
    add_line(6, 0, 5);
    flagged = '{-1, -1, -1};
    while (line_frames < ROBBED_WITHIN) begin
      line_traffic(ROBBED_POLL);
      for (int l = 0; l < 3; l++) begin
        logic [31:0] word;
        reg_access(1'b0, state_address(line_slot[l], WORD_DETECTOR), 32'd0, word);
        if (line_phase[l] < 0 && word[13:8] != 6'd0) begin
          fail_later($sformatf("random line, slot %0d: robbed-bit flags %b after %0d frames", line_slot[l], word[13:8],
                               line_frames));
        end
        if (line_phase[l] >= 0 && flagged[l] < 0 && word[8 + line_phase[l]]) flagged[l] = line_frames;
      end
    end
    for (int l = 1; l < 3; l++) begin
      $display("%t phase %0d robbed, slot %0d: flag seen after %0d frames", $realtime, line_phase[l], line_slot[l],
               flagged[l]);
      if (flagged[l] < 0) begin
        fail_later($sformatf("phase %0d robbed, slot %0d: no flag after %0d frames", line_phase[l], line_slot[l],
                             ROBBED_WITHIN));
      end
    end
    line_traffic(ROBBED_FRAMES - ROBBED_WITHIN);
    check_line_fields();
    expect_detector(0, 32'd0, 32'h000F_FF03, "random line");
    expect_detector(1, 32'h0000_0400, 32'h000F_FF03, "phase 2 robbed");
    expect_detector(2, 32'h0000_2000, 32'h000F_FF03, "phase 5 robbed");
    check_line_echo(0, 0, "random line");
    check_line_echo(1, 0, "phase 2 robbed");
    check_line_echo(2, 0, "phase 5 robbed");
  endtask

  // WATCHDOG
  // The sweep makes 191 BIST runs of about 52 us each.
  initial begin
    string name;
    real limit_us;
    limit_us = 300.0;
    if ($value$plusargs("test=%s", name) && name == "part_bist_sweep") limit_us = 15_000.0;
    if (name == "part_detector" || name == "part_robbed") limit_us = 8_000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
  end

  // MAIN SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    late_errors = 0;
    reset_seen = 1'b0;
    quiet = 1'b0;
    core_rst_n = 1'b1;
    cw_valid = 1'b0;
    cw_code = 8'd0;
    cw_slot = 6'd0;
    cw_seq = 4'd0;
    cw_mframe = 5'd0;
    dec_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 10'd0;
    reg_wdata = 32'd0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");

    // the clock runs before the reset falls
    #50;
    case (test_name)
      "part_resets": resets_run();
      "part_traffic": traffic_run();
      "part_bist": bist_run();
      "part_bist_sweep": bist_sweep_run();
      "part_detector": detector_run();
      "part_robbed": robbed_run();
      default: fail({"unknown run ", test_name});
    endcase

    repeat (20) @(negedge core_clk);
    $display("%t run %s: %0d codewords sent, %0d decisions taken", $realtime, test_name, codewords_sent,
             decisions.size());
    if (late_errors > 0) fail($sformatf("%0d errors in all, the first one above", late_errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule

// REGISTER ADDRESSES
localparam logic [15:0] REG_ID           = 16'h0000;
localparam logic [15:0] REG_STATUS       = 16'h0004;
localparam logic [15:0] REG_CTRL         = 16'h0100;
localparam logic [15:0] REG_IRQ          = 16'h0104;
localparam logic [15:0] REG_OVERRUNS     = 16'h0108;
localparam logic [15:0] REG_DISCARDS     = 16'h010C;
localparam logic [15:0] REG_MBIST_CTRL   = 16'h0110;
localparam logic [15:0] REG_MBIST_STATUS = 16'h0114;
localparam logic [15:0] REG_MBIST_FAIL   = 16'h0118;

function automatic logic [15:0] partition_register(int partition, int address);
  return 16'h4000 + 16'(partition * 16'h1000) + 16'(address * 4);
endfunction

function automatic logic [15:0] state_word(int call, int word);
  return 16'h4000 + 16'((call & 3) * 16'h1000) + 16'((call >> 2) * 32) + 16'(word * 4);
endfunction

// STEPS
localparam int STEP_WAIT_CYCLES      = 1;
localparam int STEP_EGRESS_MODE      = 2;
localparam int STEP_WAIT_READY       = 3;
localparam int STEP_AHB_RESET        = 4;
localparam int STEP_JTAG_RESET       = 5;
localparam int STEP_BIST_TAP         = 6;
localparam int STEP_BIST_AHB         = 7;
localparam int STEP_BIST_WAIT        = 8;
localparam int STEP_FIGURES          = 9;
localparam int STEP_DRAIN            = 10;
localparam int STEP_AHB_BUSY         = 11;
localparam int STEP_CHECK_IRQ        = 12;
localparam int STEP_OVERRUN_START    = 13;
localparam int STEP_OVERRUN_CHECK    = 14;
localparam int STEP_TAP_CHECKS       = 15;
localparam int STEP_PASS_WRITE       = 16;
localparam int STEP_PASS_WRITE_CHECK = 17;
localparam int STEP_WAIT_UNTIL_NS    = 18;
localparam int STEP_BUS_CHECKS       = 19;
localparam int STEP_CORE_RESET_CHECK = 20;
localparam int STEP_MARK_TIME        = 21;
localparam int STEP_ACCOUNT_START    = 23;
localparam int STEP_ACCOUNT_CHECK    = 24;
localparam int STEP_COUNTS_BEFORE    = 25;
localparam int STEP_COUNTS_CHECK     = 26;
localparam int STEP_RACES            = 27;
localparam int STEP_RELEASES         = 28;

// STEP STATE
longint      core_release_cycle;          // core cycle of the last core reset release
int          core_reset_waiting_errors;
logic [31:0] overrun_base;
int          overrun_seen_base;
logic [31:0] account_base [3];

localparam int PASS_WRITE_TRIALS = 512;

int          pass_write_count;
int          pass_write_word [PASS_WRITE_TRIALS];
int          pass_write_offset [PASS_WRITE_TRIALS];
int          pass_write_class [PASS_WRITE_TRIALS];  // 0 host value stands, 1 pass ran on it
logic [15:0] counts_before [240];

initial begin
  core_release_cycle = 0;
  core_reset_waiting_errors = 0;
  pass_write_count = 0;
end

always @(posedge core_rst_n) core_release_cycle = core_cycle;

task automatic run_actions(int marker);
  for (int i = 0; i < action_length; i++) begin
    logic [103:0] entry;
    entry = action_list[i];
    if (int'(entry[103:88]) != marker || entry[87:80] == ACT_LIMIT) continue;
    case (entry[87:80])
      ACT_WRITE: ahb_write(entry[79:64], entry[31:0]);
      ACT_READ: ahb_expect(entry[79:64], entry[31:0], entry[63:32]);
      ACT_WRITE_ERROR, ACT_READ_ERROR: begin
        logic [31:0] data;
        logic [1:0]  resp;
        ahb_access(entry[87:80] == ACT_WRITE_ERROR, entry[79:64], entry[31:0], data, resp);
        if (resp != RESP_ERROR) begin
          fail($sformatf("AHB access 0x%04h: response %0d where ERROR is expected", entry[79:64], resp));
        end
      end
      ACT_STEP: begin
        if (int'(entry[79:64]) == STEP_AHB_RESET) begin
          // The next entry is the access made in the first cycle after the reset.
          ahb_reset_step(entry, action_list[i + 1]);
          i++;
        end else begin
          run_step(entry);
        end
      end
      default: fail($sformatf("action %0d: unknown kind %0d", i, entry[87:80]));
    endcase
  end
endtask

task automatic run_step(logic [103:0] entry);
  int          code;
  logic [31:0] argument;
  logic [31:0] data;
  code = int'(entry[79:64]);
  argument = entry[63:32];
  data = entry[31:0];
  case (code)
    STEP_WAIT_CYCLES: repeat (int'(data)) @(posedge core_clk);
    STEP_EGRESS_MODE: egress_mode = int'(data);
    STEP_WAIT_READY: wait_core_ready(real'(data));
    STEP_JTAG_RESET: jtag_reset_step();
    STEP_BIST_TAP: begin
      bist_started_ns = $realtime;
      tap_bist_start();
    end
    STEP_BIST_AHB: begin
      bist_started_ns = $realtime;
      ahb_write(REG_MBIST_CTRL, 32'd1);
    end
    STEP_BIST_WAIT: bist_wait_step(data[17:0]);
    STEP_FIGURES: figures_step();
    STEP_DRAIN: egress_wait_drained(int'(data));
    STEP_AHB_BUSY: begin
      ahb_busy_on = data[0];
      if (!data[0]) wait (ahb_queue.size() == 0 && ahb_completed == ahb_pushed);
    end
    STEP_CHECK_IRQ: begin
      if (ahb_irq !== data[0]) fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, data[0]));
    end
    STEP_OVERRUN_START: overrun_start_step();
    STEP_OVERRUN_CHECK: overrun_check_step(int'(data));
    STEP_TAP_CHECKS: tap_checks_step();
    STEP_PASS_WRITE: pass_write_step(argument, data);
    STEP_PASS_WRITE_CHECK: pass_write_check_step();
    STEP_WAIT_UNTIL_NS: begin
      // The plan of the run puts this point ahead of a time that a plusarg also names.
      if ($realtime > real'(data)) fail($sformatf("run reached %0d ns later than planned", data));
      #(real'(data) - $realtime);
    end
    STEP_BUS_CHECKS: bus_checks_step();
    STEP_CORE_RESET_CHECK: begin
      if (core_reset_waiting_errors < int'(data)) begin
        fail($sformatf("%0d AHB transfers waiting on the core ended with ERROR at a core reset, expected at least %0d",
                       core_reset_waiting_errors, data));
      end
    end
    STEP_MARK_TIME: begin
      if (data[0]) $display("FIGURE traffic_end_ns %0d", longint'($realtime));
      else $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    end
    STEP_ACCOUNT_START: account_read(account_base);
    STEP_ACCOUNT_CHECK: account_check_step(int'(data));
    STEP_COUNTS_BEFORE: counts_read(counts_before);
    STEP_COUNTS_CHECK: counts_check_step();
    STEP_RACES: races_step();
    STEP_RELEASES: releases_step();
    default: fail($sformatf("unknown step %0d", code));
  endcase
endtask

// CORE READY
// The sweep after a core reset writes all 512 words, so core-ready cannot rise sooner.
task automatic wait_core_ready(real limit_us);
  logic [31:0] status;
  realtime     start;
  start = $realtime;
  forever begin
    ahb_read(REG_STATUS, status);
    if (status[0] && core_cycle - core_release_cycle < 512) begin
      fail($sformatf("core-ready high %0d cycles after the core reset, before a 512-cycle sweep could end",
                     core_cycle - core_release_cycle));
    end
    if (status[0]) break;
    if ($realtime - start > limit_us * 1000.0) begin
      fail($sformatf("core-ready still low %0.1f us after the wait began", limit_us));
    end
    repeat (20) @(posedge ahb_hclk);
  end
endtask

// CORE RESET IN TRAFFIC
// Asserted between codewords, optionally while an AHB transfer waits on the core, and
// released just after a codeword goes out, so that codeword is taken in the first
// tdm_clk cycle after the reset. An AHB access to a core register follows at once.
// The waiting transfer is a read of PASSES, or a write of CTRL that the run reads
// back as 0 once the core is ready, since the reset must not let it land late.
// A timed reset is released between two core edges, where the synchronizer's edge
// count is exact, and core-ready's first appearance at STATUS is then checked.
task automatic core_reset_in_traffic(int cycles, int ahb_phase, bit ahb_write, bit timed);
  int          waiting_tag;
  int          first_tag;
  ahb_request_t request;
  logic [31:0] data;
  logic [1:0]  resp;

  waiting_tag = -1;
  if (ahb_phase > 0) begin
    if (ahb_write) waiting_tag = ahb_push(ahb_make(1'b1, REG_CTRL, 32'h0000_0103));
    else waiting_tag = ahb_push(ahb_make(1'b0, partition_register(ahb_phase % 4, 10'h203), 32'd0));
    while (!(ahb_data_busy && ahb_data_tag == waiting_tag)) @(ahb_tick);
    repeat (ahb_phase - 1) @(posedge ahb_hclk);
    #3;
  end else begin
    #7;
  end
  core_rst_n = 1'b0;

  repeat (cycles) @(posedge core_clk);
  if (waiting_tag >= 0) begin
    if (ahb_completed <= waiting_tag) begin
      fail("AHB transfer waiting on the core still open after the core reset was held");
    end
    ahb_wait(waiting_tag, data, resp);
    if (resp == RESP_ERROR) core_reset_waiting_errors++;
  end

  @(highway_codeword);
  if (timed) begin
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      ready_edge_check();
    join_none
  end else begin
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  request = ahb_make(1'b0, REG_CTRL, 32'd0);
  first_tag = ahb_push(request);
  ahb_wait(first_tag, data, resp);
  if (resp != RESP_ERROR || ahb_result_waits[first_tag % AHB_TAGS] != 1) begin
    fail($sformatf("AHB read of CTRL after the core reset: response %0d after %0d wait cycles, expected an immediate ERROR",
                   resp, ahb_result_waits[first_tag % AHB_TAGS]));
  end
endtask

// CORE-READY AFTER A TIMED CORE RESET
// Core-ready can rise no sooner than the core edge READY_EDGE after the port rises
// between two edges. STATUS reads then poll back to back across that edge. A read
// shows the bit only once two hclk edges have passed after it (the synchronizer's
// stages) before the end of its address phase, where STATUS is loaded.
localparam int READY_EDGE     = 519;
localparam int READY_LEAD     = 60;  // core cycles of polling ahead of READY_EDGE
localparam int READY_POLLS    = 64;
localparam int READY_HCLK_MIN = 2;   // hclk edges from READY_EDGE to the first read that shows it
localparam int READY_HCLK_MAX = 3;

task automatic ready_edge_check();
  realtime     ready_ns;
  int          first_tag;
  int          seen;
  int          edges;
  logic [31:0] data;
  logic [1:0]  resp;

  repeat (READY_EDGE - READY_LEAD) @(posedge core_clk);
  first_tag = ahb_pushed;
  for (int i = 0; i < READY_POLLS; i++) void'(ahb_push(ahb_make(1'b0, REG_STATUS, 32'd0)));
  repeat (READY_LEAD) @(posedge core_clk);
  ready_ns = $realtime;
  ahb_wait(first_tag + READY_POLLS - 1, data, resp);

  seen = -1;
  for (int i = 0; i < READY_POLLS; i++) begin
    int tag;
    tag = (first_tag + i) % AHB_TAGS;
    if (ahb_result_resp[tag] != RESP_OKAY) begin
      fail($sformatf("STATUS read %0d of the core-ready poll: response %0d", i, ahb_result_resp[tag]));
    end
    if (i > 0 && ahb_address_end_ns[tag] - ahb_address_end_ns[(first_tag + i - 1) % AHB_TAGS] > 1.5 * hclk_period_ns) begin
      fail("core-ready poll: STATUS reads not back to back");
    end
    if (ahb_result_data[tag][0] && seen < 0) seen = i;
    if (!ahb_result_data[tag][0] && seen >= 0) fail("core-ready fell again during the poll after a core reset");
  end
  if (seen < 0) fail("core-ready not seen during the poll after a core reset");
  if (ahb_address_end_ns[first_tag % AHB_TAGS] > ready_ns - 3.0 * hclk_period_ns) fail("core-ready poll began too late");

  // An hclk edge within 0.1 ns before the core edge counts as after it.
  edges = 0;
  for (int i = 0; i < seen; i++) begin
    if (ahb_address_end_ns[(first_tag + i) % AHB_TAGS] > ready_ns - 0.1) edges++;
  end
  $display("%t core-ready first seen at STATUS %0d hclk edges after core edge %0d", $realtime, edges, READY_EDGE);
  if (edges < READY_HCLK_MIN) begin
    fail($sformatf("core-ready seen at STATUS %0d hclk edges after core edge %0d of the reset release, sooner than the sweep and synchronizers allow",
                   edges, READY_EDGE));
  end
  if (edges > READY_HCLK_MAX) begin
    fail($sformatf("core-ready seen at STATUS only %0d hclk edges after core edge %0d of the reset release", edges, READY_EDGE));
  end
endtask

// AHB RESET
// Phase 0 asserts the reset on an idle bus, 1 in the address phase of the access,
// 2 in its first data phase cycle, 3 a cycle later. The argument gives the access's
// address in [15:0] and a write in [16].
task automatic ahb_reset_step(logic [103:0] entry, logic [103:0] first_access);
  int           phase;
  int           tag;
  int           first_tag;
  ahb_request_t request;
  logic [31:0]  data;
  logic [1:0]   resp;
  logic [15:0]  address;
  logic         write;
  logic [31:0]  value;
  logic [31:0]  previous_value;

  phase = int'(entry[31:0]);
  address = entry[47:32];
  write = entry[48];
  value = 32'h5A5A_0000 | 32'(phase);
  if (phase > 0 && write) ahb_read(address, previous_value);
  wait (ahb_queue.size() == 0 && ahb_completed == ahb_pushed);
  @(posedge ahb_hclk);
  if (phase > 0) begin
    tag = ahb_push(ahb_make(write, address, value));
    if (phase == 1) begin
      while (!(ahb_address_busy && ahb_address_tag == tag)) @(ahb_tick);
    end else begin
      while (!(ahb_data_busy && ahb_data_tag == tag)) @(ahb_tick);
      repeat (phase - 2) @(posedge ahb_hclk);
    end
  end
  #4;
  ahb_hresetn = 1'b0;
  repeat (3) @(posedge ahb_hclk);

  // The first access is queued before the release, so it is on the bus in the first cycle after it.
  request = ahb_make(first_access[87:80] == ACT_WRITE, first_access[79:64], first_access[31:0]);
  first_tag = ahb_push(request);
  @(negedge ahb_hclk);
  ahb_release_request = 1'b1;
  ahb_wait(first_tag, data, resp);
  if (resp != RESP_OKAY) begin
    fail($sformatf("first AHB access after the hclk reset (phase %0d): response %0d", phase, resp));
  end
  if (first_access[87:80] == ACT_READ && ((data ^ first_access[31:0]) & first_access[63:32]) != 0) begin
    fail($sformatf("first AHB read after the hclk reset (phase %0d) of 0x%04h: 0x%08h, expected 0x%08h",
                   phase, first_access[79:64], data, first_access[31:0]));
  end

  // Whether an abandoned write took effect is free, but it lands whole or not at all.
  if (phase > 0 && write) begin
    ahb_read(address, data);
    if (data != previous_value && data != value) begin
      fail($sformatf("abandoned write of 0x%08h to 0x%04h left 0x%08h (was 0x%08h)", value, address, data, previous_value));
    end
  end
endtask

// JTAG RESET
// Asserted in the middle of a data scan. TMS is low from the first rising edge after
// the release. Three such edges reach Run-Test/Idle whether the controller leaves
// Test-Logic-Reset on the first edge or only once its reset synchronizer has released.
task automatic jtag_reset_step();
  logic tdo;
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  repeat (5) tap_clock(1'b0, 1'b1, tdo);
  #7;
  jtag_trst_n = 1'b0;
  repeat (3) @(posedge jtag_tck);
  #5;
  jtag_trst_n = 1'b1;
  repeat (3) tap_clock(1'b0, 1'b0, tdo);
  tap_expect_idcode();
  tap_select(IR_MBIST_STATUS);
endtask

task automatic tap_checks_step();
  logic [3:0] captured;
  tap_reset_to_idle();
  tap_expect_idcode();
  tap_expect_bypass(IR_BYPASS);
  tap_expect_bypass(4'b0101);
  tap_expect_bypass(4'b0000);
  tap_select(IR_IDCODE);
  tap_expect_idcode();
endtask

// MEMORY BIST
realtime bist_started_ns;

task automatic bist_wait_step(logic [17:0] expected_fails);
  logic        done;
  logic [17:0] fails;
  logic [31:0] status;
  int          polls;

  tap_select(IR_MBIST_STATUS);
  tap_bist_status(done, fails);
  if (done) fail("TAP: BIST done while the run should be in progress");

  // A second start during the run must be ignored.
  tap_bist_start();

  polls = 0;
  do begin
    repeat (50) @(posedge jtag_tck);
    tap_bist_status(done, fails);
    polls++;
    if (polls > 2000) fail("TAP: BIST never reported done");
  end while (!done);
  if (fails !== expected_fails) begin
    fail($sformatf("TAP: BIST fail bits 0x%05h, expected 0x%05h", fails, expected_fails));
  end

  // March C- makes ten accesses to each of 512 words, so no run ends sooner.
  if ($realtime - bist_started_ns < 10.0 * 512.0 * core_period_ns) begin
    fail($sformatf("BIST reported done %0.1f ns after its start, shorter than ten accesses to each word",
                   $realtime - bist_started_ns));
  end

  wait_core_ready(200.0);
  ahb_expect(REG_MBIST_STATUS, {30'd0, |expected_fails, 1'b1}, 32'h3);
  ahb_expect(REG_MBIST_FAIL, {14'd0, expected_fails}, 32'h3FFFF);
  repeat (2000) @(posedge core_clk);
  ahb_read(REG_STATUS, status);
  if (!status[0]) fail("core-ready fell again after the BIST run: the second start was not ignored");
endtask

// FIGURES
// Every partition runs the same pass schedule, so after traffic through all four
// their monitors must agree. A partition whose monitor never moved reads 0.
// A pass never stalls. After any pass PASS_MAX therefore reads the scheduled
// length, and after any decision LAT_MAX the scheduled latency, for the LANES
// that INFO reports.
function automatic int scheduled_pass_cycles(int lanes);
  case (lanes)
    4: return 39;
    5: return 36;
    6: return 34;
    default: return -1;
  endcase
endfunction

function automatic int scheduled_latency(int lanes);
  case (lanes)
    4: return 27;
    5: return 24;
    6: return 22;
    default: return -1;
  endcase
endfunction

task automatic figures_step();
  logic [31:0] value;
  int          pass_cycles [4];
  int          latency [4];
  int          lanes [4];
  int          longest_pass;
  int          longest_latency;
  longest_pass = 0;
  longest_latency = 0;
  for (int p = 0; p < 4; p++) begin
    ahb_read(partition_register(p, 10'h200), value);
    pass_cycles[p] = int'(value[7:0]);
    ahb_read(partition_register(p, 10'h201), value);
    latency[p] = int'(value[7:0]);
    ahb_read(partition_register(p, 10'h205), value);
    lanes[p] = int'(value[3:0]);
    if (pass_cycles[p] > longest_pass) longest_pass = pass_cycles[p];
    if (latency[p] > longest_latency) longest_latency = latency[p];
  end
  $display("FIGURE pass_cycles %0d", longest_pass);
  $display("FIGURE decision_latency %0d", longest_latency);
  for (int p = 0; p < 4; p++) begin
    if (pass_cycles[p] == 0 || latency[p] == 0) begin
      fail($sformatf("partition %0d: PASS_MAX %0d, LAT_MAX %0d after traffic, neither may read 0",
                     p, pass_cycles[p], latency[p]));
    end
    if (pass_cycles[p] > 44 || latency[p] > 28) begin
      fail($sformatf("partition %0d: pass of %0d cycles or latency of %0d cycles, limits 44 and 28",
                     p, pass_cycles[p], latency[p]));
    end
    if (pass_cycles[p] != pass_cycles[0] || latency[p] != latency[0]) begin
      fail($sformatf("partition %0d: PASS_MAX %0d and LAT_MAX %0d, partition 0 reads %0d and %0d",
                     p, pass_cycles[p], latency[p], pass_cycles[0], latency[0]));
    end

    // exact schedule
    if (scheduled_pass_cycles(lanes[p]) < 0) begin
      fail($sformatf("partition %0d: INFO gives %0d lanes, outside 4 to 6", p, lanes[p]));
    end
    if (pass_cycles[p] != scheduled_pass_cycles(lanes[p]) || latency[p] != scheduled_latency(lanes[p])) begin
      fail($sformatf("partition %0d at %0d lanes: PASS_MAX %0d and LAT_MAX %0d, the pass schedule gives %0d and %0d",
                     p, lanes[p], pass_cycles[p], latency[p], scheduled_pass_cycles(lanes[p]),
                     scheduled_latency(lanes[p])));
    end
  end
endtask

// OVERRUNS
// Every optional packet of the window either left or was counted as an overrun.
task automatic overrun_start_step();
  ahb_read(REG_OVERRUNS, overrun_base);
  overrun_seen_base = egress_optional_seen;
endtask

task automatic overrun_check_step(int window_packets);
  logic [31:0] overruns;
  int          sent;
  ahb_read(REG_OVERRUNS, overruns);
  sent = egress_optional_seen - overrun_seen_base;
  if (int'(overruns - overrun_base) + sent != window_packets) begin
    fail($sformatf("%0d packets left and %0d overruns were counted, out of %0d packets at risk",
                   sent, overruns - overrun_base, window_packets));
  end
  if (overruns == overrun_base) fail("the stall produced no overrun");
endtask

// CODEWORD ACCOUNT
// Each codeword that reaches the ingress runs a pass or is counted as discarded or flushed.
task automatic account_read(output logic [31:0] values [3]);
  logic [31:0] passes;
  values[0] = 0;
  for (int p = 0; p < 4; p++) begin
    ahb_read(partition_register(p, 10'h203), passes);
    values[0] += passes;
  end
  ahb_read(REG_DISCARDS, passes);
  values[1] = {16'd0, passes[15:0]};
  values[2] = {16'd0, passes[31:16]};
endtask

task automatic account_check_step(int window);
  logic [31:0] now [3];
  int          passes;
  int          discarded;
  int          flushed;
  account_read(now);
  passes = int'(now[0] - account_base[0]);
  discarded = int'(16'(now[1] - account_base[1]));
  flushed = int'(16'(now[2] - account_base[2]));
  $display("%t codewords since the mark: %0d passes, %0d discarded, %0d flushed, %0d sent",
           $realtime, passes, discarded, flushed, window);
  if (passes + discarded + flushed != window) begin
    fail($sformatf("%0d codewords sent, but %0d passes, %0d discards and %0d flushes counted",
                   window, passes, discarded, flushed));
  end
endtask

// OCTET COUNTS
// Every call's count word, before the traffic and after it has drained. Each
// decision of an enabled call adds one (saturating at 16 bits), and each leaves
// as a one-octet packet.
task automatic counts_read(output logic [15:0] counts [240]);
  int          tags [240];
  logic [31:0] data;
  logic [1:0]  resp;
  for (int c = 0; c < 240; c++) begin
    tags[c] = ahb_push(ahb_make(1'b0, state_word(c, 6), 32'd0));
  end
  for (int c = 0; c < 240; c++) begin
    ahb_wait(tags[c], data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of call %0d's count word: response %0d", c, resp));
    counts[c] = data[15:0];
  end
endtask

task automatic counts_check_step();
  logic [15:0] counts_after [240];
  int          changed;
  counts_read(counts_after);
  changed = 0;
  for (int c = 0; c < 240; c++) begin
    int expected;
    expected = int'(counts_before[c]) + egress_call_packets[c];
    if (expected > 65535) expected = 65535;
    if (egress_call_packets[c] > highway_sent_slot[c]) begin
      fail($sformatf("call %0d: %0d packets from %0d codewords", c, egress_call_packets[c], highway_sent_slot[c]));
    end
    if (int'(counts_after[c]) != expected) begin
      fail($sformatf("call %0d: count word %0d after %0d octets, %0d before", c, counts_after[c],
                     egress_call_packets[c], counts_before[c]));
    end
    if (counts_after[c] != counts_before[c]) changed++;
  end
  $display("%t octet counts of 240 calls checked, %0d of them moved", $realtime, changed);
  if (changed == 0) fail("no octet count moved");
endtask

// BUS PROTOCOL
task automatic bus_checks_step();
  ahb_request_t request;
  int           tags [8];
  logic [31:0]  data;
  logic [1:0]   resp;

  // IDLE and BUSY with the slave selected
  request = ahb_make(1'b0, REG_ID, 32'd0);
  request.trans = HTRANS_IDLE;
  tags[0] = ahb_push(request);
  request.trans = HTRANS_BUSY;
  tags[1] = ahb_push(request);
  ahb_wait(tags[1], data, resp);

  // sizes and alignment, each followed at once by a good transfer
  for (int k = 0; k < 6; k++) begin
    logic [15:0] address;
    address = k < 3 ? REG_ID : REG_CTRL;
    request = ahb_make(k[0], address, 32'd3);
    case (k % 3)
      0: request.size = 3'd0;
      1: request.size = 3'd1;
      default: begin
        request.size = 3'd2;
        request.address = address | 16'd2;
      end
    endcase
    request.check = 1'b1;
    request.expect_error = 1'b1;
    tags[2] = ahb_push(request);
    request = ahb_make(1'b0, REG_ID, 32'd0);
    request.check = 1'b1;
    request.expect_data = 32'h5052_5801;
    request.expect_mask = 32'hFFFF_FFFF;
    tags[3] = ahb_push(request);
    ahb_wait(tags[3], data, resp);
  end
  request = ahb_make(1'b0, REG_ID, 32'd0);
  request.size = 3'd3;
  request.check = 1'b1;
  request.expect_error = 1'b1;
  tags[4] = ahb_push(request);
  ahb_wait(tags[4], data, resp);

  // write then read, back to back
  for (int k = 0; k < 3; k++) begin
    logic [31:0] value;
    value = k == 0 ? 32'h0000_0102 : (k == 1 ? 32'h0000_0004 : 32'h0000_0000);
    tags[5] = ahb_push(ahb_make(1'b1, REG_CTRL, value));
    request = ahb_make(1'b0, REG_CTRL, 32'd0);
    request.check = 1'b1;
    request.expect_data = value;
    request.expect_mask = 32'h0000_0107;
    tags[6] = ahb_push(request);
    request = ahb_make(1'b0, partition_register(k + 1, 10'h204), 32'd0);
    request.check = 1'b1;
    request.expect_data = 32'd0;
    request.expect_mask = 32'hFFFF_FFFF;
    tags[7] = ahb_push(request);
    ahb_wait(tags[7], data, resp);
  end

  // core and hclk registers interleaved, so wait states meet zero-wait transfers
  for (int k = 0; k < 8; k++) begin
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    address = k[0] ? (k[1] ? REG_STATUS : REG_ID) : (k[2] ? partition_register(k >> 1, 10'h204) : REG_CTRL);
    value = k[0] ? (k[1] ? 32'h0000_0001 : 32'h5052_5801) : (k[2] ? 32'h0000_0000 : 32'h0000_0003);
    mask = k[0] ? (k[1] ? 32'h0000_0001 : 32'hFFFF_FFFF) : 32'h0000_0007;
    if (k == 0) tags[5] = ahb_push(ahb_make(1'b1, REG_CTRL, 32'h0000_0003));
    request = ahb_make(1'b0, address, 32'd0);
    request.check = 1'b1;
    request.expect_data = value;
    request.expect_mask = mask;
    tags[6] = ahb_push(request);
  end
  tags[7] = ahb_push(ahb_make(1'b1, REG_CTRL, 32'h0000_0000));
  ahb_wait(tags[7], data, resp);
endtask

// HOST WRITES DURING A PASS
// A write to a word of the slot in flight lands at some offset from the slot's
// codeword. Its outcome is read back once the pass has ended and classed:
// the host's value stands, or the pass ran on the host's value, or neither.
function automatic logic [31:0] pass_write_value(int word, logic [31:0] old, int trial);
  logic [31:0] pattern;
  pattern = 32'h9E37_79B9 * (trial + 1);
  case (word)
    0: return {pattern[31:6], old[5:4], pattern[3], old[2:0]};
    1: return {pattern[31:24], old[23:0]};
    2: return {old[31:16], pattern[15:11], 1'b1, old[9:8], 1'b1, old[6], old[5:0] + 6'd32};
    3: return {pattern[31:17], 1'b1, old[15:0] ^ pattern[15:0]};
    4: return ~old;
    5: return {old[31:14] ^ 18'h2_AAAA, old[13:8] ^ 6'h3F, 6'd0, old[1:0]};
    6: return {pattern[31:17], 1'b1, old[15:0] + 16'h4000};
    default: return pattern;
  endcase
endfunction

// Unlisted bits come back 0 from a pass, so a pass's write-back is told from the host's value.
function automatic int pass_write_classify(int word, logic [31:0] value, logic [31:0] result);
  if (result == value) return 0;
  case (word)
    2: if (result[5:0] == value[5:0] + 6'd1 && result[6] && !result[7] && result[15:10] == 6'd0) return 1;
    3: if (result[31:16] == 16'd0) return 1;
    4: if (result[31:8] == value[23:0]) return 1;
    5: begin
      int differing;
      differing = 0;
      for (int h = 0; h < 6; h++) begin
        if (result[14 + h] != value[14 + h] || result[8 + h] != value[8 + h]) differing++;
      end
      if (differing <= 1 && result[1:0] == value[1:0] && result[31:28] == 4'd0 &&
          (result[7:2] == 6'd0 || result[7:2] == 6'd8 || result[7:2] == 6'h38 || result[7:2] == 6'h3F)) return 1;
    end
    6: if (result == {16'd0, value[15:0] + 16'd1}) return 1;
    default: ;
  endcase
  return 2;
endfunction

// argument: [15:0] word address, [23:16] word; data: [15:0] offset in ns, [31:16] codeword number
task automatic pass_write_step(logic [31:0] argument, logic [31:0] data);
  logic [15:0] address;
  int          word;
  int          trial;
  int          tag;
  logic [31:0] old;
  logic [31:0] value;
  logic [31:0] result;

  address = argument[15:0];
  word = int'(argument[23:16]);
  trial = pass_write_count;
  pass_write_count++;

  // Several trials run at once, so results are taken by tag rather than through task outputs.
  tag = ahb_push(ahb_make(1'b0, address, 32'd0));
  while (ahb_completed <= tag) @(ahb_tick);
  old = ahb_result_data[tag % AHB_TAGS];
  value = pass_write_value(word, old, trial);

  // The offset counts from the codeword before the slot's own, 488 ns ahead of it.
  if (highway_sent >= int'(data[31:16])) begin
    fail($sformatf("trial on word %0d began after its reference codeword %0d", word, data[31:16]));
  end
  while (highway_sent < int'(data[31:16])) @(highway_codeword);
  #(real'(data[15:0]));
  tag = ahb_push(ahb_make(1'b1, address, value));
  while (ahb_completed <= tag) @(ahb_tick);
  if (ahb_result_resp[tag % AHB_TAGS] != RESP_OKAY) begin
    fail($sformatf("write of word %0d during the pass: response %0d", word, ahb_result_resp[tag % AHB_TAGS]));
  end

  repeat (200) @(posedge core_clk);
  tag = ahb_push(ahb_make(1'b0, address, 32'd0));
  while (ahb_completed <= tag) @(ahb_tick);
  result = ahb_result_data[tag % AHB_TAGS];
  pass_write_word[trial] = word;
  pass_write_offset[trial] = int'(data[15:0]);
  pass_write_class[trial] = (word == 0 || word == 1 || word == 7) ? (result == value ? 0 : 2)
                                                                    : pass_write_classify(word, value, result);
  if (pass_write_class[trial] == 2) begin
    fail($sformatf("word %0d written with 0x%08h at %0d ns (was 0x%08h) reads 0x%08h after the pass",
                   word, value, data[15:0], old, result));
  end
endtask

task automatic pass_write_check_step();
  for (int word = 2; word <= 6; word++) begin
    int stands;
    int used;
    stands = 0;
    used = 0;
    for (int t = 0; t < pass_write_count; t++) begin
      if (pass_write_word[t] == word && pass_write_class[t] == 0) stands++;
      if (pass_write_word[t] == word && pass_write_class[t] == 1) used++;
    end
    $display("pass-owned word %0d: host value stood in %0d trials, the pass ran on it in %0d", word, stands, used);
    if (stands == 0 || used == 0) begin
      fail($sformatf("the sweep over word %0d did not reach both sides of the pass", word));
    end
  end
endtask

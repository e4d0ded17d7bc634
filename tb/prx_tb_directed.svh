// DIRECTED RUNS
// test=races and test=releases drive the highway from their steps, so that a
// codeword, a register write and a reset can be placed against one another,
// and add their packets as they go. Their calls echo their codewords.
localparam int  RACE_CALL      = 9;
localparam real RACE_FIRST_NS  = 590.0;   // CTRL write after the race codeword, first case
localparam real SWEEP_FROM_NS  = 480.0;
localparam real SWEEP_TO_NS    = 780.0;
localparam real SWEEP_STEP_NS  = 10.0;
localparam real PASS_OVER_NS   = 1200.0;  // a pass and its decision have ended this long after the codeword
localparam int  READY_LIMIT    = 1000;    // core cycles from a core reset to core-ready, sweep alone

int          directed_frames;   // slot 0 codewords since the highway reset
logic [7:0]  race_ring [16];    // the race call's last code at each ring position
int          race_tag;
bit          race_writes_done;

function automatic int directed_seq();
  return (directed_frames + 15) % 16;
endfunction

task automatic directed_codeword(int slot, logic [7:0] code);
  if (slot == 0) directed_frames++;
  highway_codeword_out({HW_CODEWORD, 4'd0, 8'(slot), code, 3'd0, 5'((directed_frames + 23) % 24)});
endtask

function automatic logic [7:0] echo_code(logic [7:0] previous);
  logic [7:0] code;
  code = build_draw() & 8'hFE;
  if (code == previous) code ^= 8'h02;
  return code;
endfunction

task automatic wait_after_codeword(real delay_ns);
  if ($realtime < highway_presented_ns + delay_ns) #(highway_presented_ns + delay_ns - $realtime);
endtask

task automatic enable_echo(int call);
  ahb_write(state_word(call, 1), 32'd0);
  ahb_write(state_word(call, 0), 32'd1);
endtask

// RACE CALL
// A new code at every ring position, so that an octet of an earlier round
// never equals the one that replaces it.
task automatic race_frame(bit with_call, output logic [7:0] code);
  int seq;
  directed_codeword(0, build_draw() & 8'hFE);
  seq = directed_seq();
  if (with_call) begin
    code = echo_code(race_ring[seq]);
    race_ring[seq] = code;
    directed_codeword(RACE_CALL, code);
  end
endtask

// The CTRL write of a race, offset from the race codeword's presentation. A
// restart follows unless the length stays at 8, and the call's next codeword
// waits for both writes so that its pass clears the call.
task automatic race_length_write(int sent, real offset_ns, bit restart);
  while (highway_sent < sent) @(highway_codeword);
  wait_after_codeword(offset_ns);
  ahb_write(REG_CTRL, 32'd3);
  if (restart) begin
    wait_after_codeword(PASS_OVER_NS);
    ahb_write(REG_CTRL, 32'd1);
    race_tag = (race_tag + 1) % 4;
    ahb_write(state_word(RACE_CALL, 0), 32'd1 | 32'(race_tag << 4));
  end
  race_writes_done = 1'b1;
endtask

// One trial from frame base (0 or 8): no codeword of the call in frame base,
// so that its pass of base + 1 clears it, then the race at base + 7 with the
// count at 7. At two octets (base + 2, base + 3) and (base + 4, base + 5) must
// leave, (base + 6, base + 7) may be dropped by the length change, and the
// eight-octet packet from base holds an octet of an earlier round, so it must
// never leave.
task automatic race_trial(real offset_ns, bit restart);
  logic [7:0] codes [8];
  int base;
  race_frame(1'b0, codes[0]);
  base = directed_seq();
  if (base % 8 != 0) fail($sformatf("race trial begins at seq %0d", base));
  for (int k = 1; k < 8; k++) begin
    directed_codeword(0, build_draw() & 8'hFE);
    codes[k] = echo_code(race_ring[base + k]);
    race_ring[base + k] = codes[k];
    if (k == 1) begin
      wait (race_writes_done);
    end
    if (k == 3 || k == 5 || k == 7) begin
      egress_expect(RACE_CALL, {16'd0, codes[k], codes[k - 1]}, 1'b1, k == 7);
    end
    if (k == 7) begin
      race_writes_done = 1'b0;
      fork
        automatic int sent = highway_sent + 1;
        automatic real offset = offset_ns;
        automatic bit again = restart;
        race_length_write(sent, offset, again);
      join_none
    end
    directed_codeword(RACE_CALL, codes[k]);
  end
endtask

// RUN: RACES
// Call 9 echoes in two-octet packets. A write of CTRL = 3 (eight octets)
// lands around its decision of the last frame of a packet, when its count
// since its clear is seven.
task automatic races_step();
  logic [7:0] codes [16];
  logic [7:0] unused;
  int         trials;
  int         first;

  ahb_write(REG_CTRL, 32'd1);
  enable_echo(RACE_CALL);
  race_tag = 0;
  for (int q = 0; q < 16; q++) race_ring[q] = 8'h00;

  // an earlier round, seq 0 to 15, every packet leaves
  for (int q = 0; q < 16; q++) begin
    directed_codeword(0, build_draw() & 8'hFE);
    codes[q] = echo_code(race_ring[q]);
    race_ring[q] = codes[q];
    if (q % 2 == 1) egress_expect(RACE_CALL, {16'd0, codes[q], codes[q - 1]}, 1'b1, 1'b0);
    directed_codeword(RACE_CALL, codes[q]);
  end

  // Disabled from seq 3 to 8 and enabled again at 9, race at 15. The passes
  // of the disabled call clear enabled_seen, so its pass of 9 clears it.
  for (int q = 0; q < 16; q++) begin
    if (q == 3 || q == 9) begin
      wait_after_codeword(PASS_OVER_NS);
      ahb_write(state_word(RACE_CALL, 0), q == 3 ? 32'd0 : 32'd1);
    end
    directed_codeword(0, build_draw() & 8'hFE);
    codes[q] = echo_code(race_ring[q]);
    if (q < 3 || q >= 9) race_ring[q] = codes[q];
    if (q == 1 || q == 11 || q == 13 || q == 15) begin
      egress_expect(RACE_CALL, {16'd0, codes[q], codes[q - 1]}, 1'b1, q == 15);
    end
    if (q == 15) begin
      race_writes_done = 1'b0;
      fork
        automatic int sent = highway_sent + 1;
        race_length_write(sent, RACE_FIRST_NS, 1'b1);
      join_none
    end
    directed_codeword(RACE_CALL, codes[q]);
  end

  // the CTRL write swept across the decision
  trials = int'((SWEEP_TO_NS - SWEEP_FROM_NS) / SWEEP_STEP_NS) + 1;
  for (int t = 0; t < trials; t++) begin
    race_trial(SWEEP_FROM_NS + t * SWEEP_STEP_NS, t < trials - 1);
  end
  $display("%t races: CTRL written %0.0f to %0.0f ns after %0d race codewords", $realtime, SWEEP_FROM_NS,
           SWEEP_TO_NS, trials + 1);

  // eight octets from then on, every packet leaves
  wait (race_writes_done);
  first = directed_seq() + 1;
  for (int k = 0; k < 16; k++) begin
    race_frame(1'b1, codes[k]);
    if (k % 8 == 7) begin
      egress_expect(RACE_CALL, {codes[k - 4], codes[k - 5], codes[k - 6], codes[k - 7]}, 1'b0, 1'b0);
      egress_expect(RACE_CALL, {codes[k], codes[k - 1], codes[k - 2], codes[k - 3]}, 1'b1, 1'b0);
    end
  end
  if (first % 8 != 0) fail($sformatf("eight-octet packets begin at seq %0d", first));

  // BIST at four octets, then the call enabled again mid-packet while the
  // ring still holds its octets of the round before the run
  wait_after_codeword(PASS_OVER_NS);
  ahb_write(REG_CTRL, 32'd2);
  bist_started_ns = $realtime;
  ahb_write(REG_MBIST_CTRL, 32'd1);
  bist_wait_step(18'd0);
  while (directed_seq() % 4 != 1) race_frame(1'b0, unused);
  enable_echo(RACE_CALL);
  for (int k = 0; k < 14; k++) begin
    race_frame(1'b1, codes[k]);
    if (k % 4 == 1 && k > 1) begin
      egress_expect(RACE_CALL, {codes[k], codes[k - 1], codes[k - 2], codes[k - 3]}, 1'b1, 1'b0);
    end
  end
  wait_after_codeword(PASS_OVER_NS);
endtask

// RUN: RELEASES
task automatic releases_step();
  int          calls [4] = '{0, 5, 10, 15};
  logic [7:0]  codes [4][2];
  logic [31:0] value;
  logic [31:0] passes [4];
  real         offsets [5] = '{0.0, 40.0, -40.0, 80.0, -80.0};
  bit          flushed;

  // slot 0 at the first and at the second highway edge after the release
  ahb_write(REG_CTRL, 32'd1);
  foreach (calls[c]) enable_echo(calls[c]);
  for (int release_edge = 1; release_edge <= 2; release_edge++) begin
    for (int p = 0; p < 4; p++) ahb_read(partition_register(p, 10'h203), passes[p]);
    foreach (calls[c]) begin
      codes[c][0] = echo_code(8'h00);
      codes[c][1] = echo_code(codes[c][0]);
      egress_expect(calls[c], {16'd0, codes[c][1], codes[c][0]}, 1'b1, 1'b0);
    end
    highway_tdm_reset(5);
    directed_frames = 0;
    if (release_edge == 2) highway_next_edge();
    for (int frame = 0; frame < 2; frame++) begin
      foreach (calls[c]) directed_codeword(calls[c], codes[c][frame]);
    end
    wait_after_codeword(PASS_OVER_NS);
    ahb_read(REG_DISCARDS, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("DISCARDS[15:0] reads %0d after slot 0 at highway edge %0d after the reset's release, expected 0",
                     value[15:0], release_edge));
    end
    for (int p = 0; p < 4; p++) ahb_expect(partition_register(p, 10'h203), passes[p] + 32'd2, 32'hFFFF_FFFF);
  end
  $display("%t releases: slot 0 kept at the first and second highway edges after the reset", $realtime);

  // A fifth pass of each call, then its detector word. An echo call's full-set
  // decisions are all odd, so its robbed-bit run, strikes and flags stay 0.
  foreach (calls[c]) directed_codeword(calls[c], echo_code(codes[c][1]));
  wait_after_codeword(PASS_OVER_NS);
  foreach (calls[c]) ahb_expect(state_word(calls[c], 5), 32'd0, 32'hFF8F_FF03);

  // A codeword written into the FIFO just before core-ready falls at a BIST
  // start is flushed by the dealer. The start's place against the codeword is
  // moved until one run shows a flush.
  flushed = 1'b0;
  foreach (offsets[k]) begin
    if (!flushed) begin
      highway_next_edge();
      fork
        begin
          #(2.0 * tdm_period_ns + offsets[k]);
          bist_started_ns = $realtime;
          ahb_write(REG_MBIST_CTRL, 32'd1);
        end
        begin
          repeat (2) @(posedge tdm_clk);
          highway_at_edge = 1'b1;
          directed_codeword(13, 8'h35);
        end
      join
      bist_wait_step(18'd0);
      ahb_read(REG_DISCARDS, value);
      $display("%t releases: BIST start %0.0f ns after the codeword, DISCARDS 0x%08h", $realtime, offsets[k], value);
      flushed = value[31:16] != 16'd0;
    end
  end
  if (!flushed) fail("no BIST start flushed the codeword waiting in the FIFO");

  // either reset clears both halves of DISCARDS
  highway_tdm_reset(5);
  highway_at_edge = 1'b0;
  directed_frames = 0;
  repeat (300) @(posedge core_clk);
  ahb_read(REG_DISCARDS, value);
  if (value != 32'd0) fail($sformatf("DISCARDS reads 0x%08h after the highway reset, expected 0", value));

  // A TAP start left high: Update-DR with 1, Run-Test/Idle, tck stopped. Core
  // resets after the run must not start BIST again.
  tap_select(IR_MBIST_CTRL);
  begin
    logic [63:0] shifted;
    tap_data(1, 64'd1, shifted);
  end
  tck_stopped = 1'b1;
  bist_started_ns = $realtime;
  directed_wait_status(1'b0, 20.0);
  directed_wait_status(1'b1, 200.0);
  ahb_expect(REG_MBIST_STATUS, 32'd1, 32'd3);
  for (int r = 1; r <= 2; r++) begin
    longint released;
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = core_cycle;
    forever begin
      ahb_read(REG_STATUS, value);
      if (value[0]) break;
      if (core_cycle - released > READY_LIMIT) begin
        fail($sformatf("core-ready still low %0d core cycles after core reset %0d, with the TAP start left high",
                       core_cycle - released, r));
      end
    end
    $display("%t releases: core-ready %0d core cycles after core reset %0d", $realtime, core_cycle - released, r);
    ahb_read(REG_CTRL, value);
    ahb_expect(REG_MBIST_STATUS, 32'd0, 32'd3);
    repeat (2000) @(posedge core_clk);
    ahb_read(REG_STATUS, value);
    if (!value[0]) fail($sformatf("core-ready fell again after core reset %0d", r));
    ahb_expect(REG_MBIST_STATUS, 32'd0, 32'd3);
  end
  tck_stopped = 1'b0;
  tap_reset_to_idle();

  // PAD THRESHOLD
  // A-law calls with a shaping coefficient, so that the second pass's
  // magnitude is exactly Lp(127) + (Lp(127) >> 4) at pad code 2 or 1, which
  // raises pad_stat by 8, or one above it, which lowers it by 8. The host sets
  // the pad code between the passes. One call of each partition for each case.
  ahb_write(REG_CTRL, 32'd4);
  for (int c = 16; c < 32; c++) begin
    ahb_write(state_word(c, 1), 32'(THRESHOLD_SHAPING[(c - 16) / 4]) << 16);
    ahb_write(state_word(c, 0), 32'd3);
  end
  for (int pass = 0; pass < 2; pass++) begin
    directed_codeword(0, 8'h35);
    for (int c = 16; c < 32; c++) begin
      directed_codeword(c, pass == 0 ? THRESHOLD_FIRST[(c - 16) / 4] : THRESHOLD_SECOND[(c - 16) / 4]);
    end
    wait_after_codeword(PASS_OVER_NS);
    if (pass == 0) begin
      for (int c = 16; c < 32; c++) ahb_write(state_word(c, 5), 32'(THRESHOLD_PAD[(c - 16) / 4]));
    end
  end
  for (int c = 16; c < 32; c++) ahb_expect(state_word(c, 5), 32'(THRESHOLD_WORD[(c - 16) / 4]), 32'hFF);
endtask

// codewords from the reference model; A is 17,136, 17,137, 24,231 and 24,232
localparam logic [7:0] THRESHOLD_FIRST [4]  = '{8'hAA, 8'h86, 8'hEB, 8'hE3};
localparam logic [7:0] THRESHOLD_SECOND [4] = '{8'hBA, 8'hBB, 8'hA2, 8'hA2};
localparam int         THRESHOLD_SHAPING [4] = '{4, 39, 11, 15};
localparam int         THRESHOLD_PAD [4]     = '{2, 2, 1, 1};
localparam logic [7:0] THRESHOLD_WORD [4]   = '{8'h22, 8'hE2, 8'h21, 8'hE1};  // pad_stat 8 or -8 and the pad code

// STATUS polled until core-ready reads the given level
task automatic directed_wait_status(bit level, real limit_us);
  logic [31:0] status;
  realtime     start;
  start = $realtime;
  forever begin
    ahb_read(REG_STATUS, status);
    if (status[0] == level) break;
    if ($realtime - start > limit_us * 1000.0) begin
      fail($sformatf("core-ready not %0d %0.1f us after the wait began", level, limit_us));
    end
    repeat (4) @(posedge ahb_hclk);
  end
endtask

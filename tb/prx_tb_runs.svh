// BUILT-IN RUNS
// These runs write their highway script, actions and expected egress words here
// instead of reading vector files. Every call that they enable has adaptation off,
// a shaping coefficient of 0 and a unit-pulse filter from its clear, and gets only
// codewords with line bit 0 low (odd magnitude, never zero). Each decision then
// repeats its codeword, and neither the pad nor the robbed-bit detector moves.
localparam int ECHO_CALLS = 8;   // calls 0 to 7, two in each partition

int          build_highway;
int          build_action;
int          build_expected;
int          build_marker;
int          build_markers;
int          build_sent;
int          build_written;       // codewords written into the FIFO since it was last cleared
int          build_passes [4];    // passes since the last core reset
int          build_count [256];   // octets since each call's clear
bit          build_enabled [256];
logic [7:0]  build_last_code [256];
bit          build_aligned;       // a slot 0 has come since the highway reset
bit          build_accepting;     // core-ready is known to be high
bit          build_optional;
bit          build_exact;         // passes and counts are known exactly
logic [31:0] build_random;
int          build_next_slot;
int          build_mframe;
int          ingress_entries [2] = '{9, 15};

function automatic bit builtin_run(string name);
  return name == "ingress" || name == "passes" || name == "races" || name == "releases";
endfunction

function automatic logic [31:0] build_draw();
  build_random ^= build_random << 13;
  build_random ^= build_random >> 17;
  build_random ^= build_random << 5;
  return build_random;
endfunction

// SCRIPT AND ACTIONS
function automatic void build_hw(logic [31:0] word);
  highway_script[build_highway] = word;
  build_highway++;
endfunction

function automatic void build_act(logic [7:0] kind, logic [15:0] address, logic [31:0] argument, logic [31:0] data);
  action_list[build_action] = {16'(build_marker), kind, address, argument, data};
  build_action++;
endfunction

function automatic void build_step(int code, logic [31:0] data);
  build_act(ACT_STEP, 16'(code), 32'd0, data);
endfunction

function automatic void build_mark(bit wait_here);
  build_markers++;
  build_marker = build_markers;
  build_hw({wait_here ? HW_MARK_WAIT : HW_MARK_GO, 4'd0, 24'(build_marker)});
endfunction

// A waiting marker once the passes and packets in flight have ended
function automatic void build_quiet();
  build_mark(1'b1);
  build_step(STEP_WAIT_CYCLES, 300);
endfunction

function automatic void build_enable(int first, int last);
  for (int c = first; c <= last; c++) begin
    build_act(ACT_WRITE, state_word(c, 1), 32'd0, 32'd0);
    build_act(ACT_WRITE, state_word(c, 0), 32'd0, 32'd1);
    build_enabled[c] = 1'b1;
    build_count[c] = 0;
  end
endfunction

// PASSES of every partition and the echo calls' counts, where they are known
function automatic void build_check_counts();
  if (!build_exact) return;
  for (int p = 0; p < 4; p++) begin
    build_act(ACT_READ, partition_register(p, 10'h203), 32'hFFFF_FFFF, 32'(build_passes[p]));
  end
  for (int c = 0; c < 256; c++) begin
    if (build_enabled[c]) build_act(ACT_READ, state_word(c, 6), 32'hFFFF_FFFF, 32'(build_count[c]));
  end
endfunction

// HIGHWAY
function automatic void build_codeword(int slot);
  logic [7:0] code;
  code = build_draw() & 8'hFE;
  if (code == build_last_code[slot]) code ^= 8'h02;
  build_last_code[slot] = code;
  build_hw({HW_CODEWORD, 4'd0, 8'(slot), code, 3'd0, 5'(build_mframe)});
  build_sent++;
  if (slot == 0) build_aligned = 1'b1;
  if (build_optional) build_exact = 1'b0;
  if (build_aligned && build_accepting) begin
    build_written++;
    build_passes[slot % 4]++;
    if (build_enabled[slot]) begin
      build_count[slot]++;
      expected_words[build_expected] = {7'd0, build_optional, 15'd0, 1'b1, 8'(slot), 24'd0, code};
      build_expected++;
    end
  end
endfunction

// Codewords of the echo calls in frame order, the last ones optional
function automatic void build_traffic(int count, int optional_last);
  for (int i = 0; i < count; i++) begin
    build_optional = i >= count - optional_last;
    build_codeword(build_next_slot);
    build_next_slot++;
    if (build_next_slot == ECHO_CALLS) begin
      build_next_slot = 0;
      build_mframe = (build_mframe + 1) % 24;
    end
  end
  build_optional = 1'b0;
endfunction

// Enough traffic to leave the FIFO's pointers at entry, at least a frame of it
function automatic void build_traffic_to(int entry, int optional_last);
  int count;
  count = (entry - build_written % 16 + 32) % 16;
  if (count < ECHO_CALLS) count += 16;
  build_traffic(count, optional_last);
endfunction

// One-octet packets once core-ready is high
function automatic void build_setup();
  build_step(STEP_WAIT_READY, 100);
  build_act(ACT_WRITE, REG_CTRL, 32'd0, 32'd0);
  build_accepting = 1'b1;
endfunction

// Timed release, no AHB transfer waiting, 40 core cycles
function automatic void build_core_reset();
  build_hw({HW_CORE_RESET, 10'd0, 1'b1, 1'b0, 4'd0, 12'd40});
  build_accepting = 1'b0;
  build_written = 0;
  build_exact = 1'b1;
  for (int p = 0; p < 4; p++) build_passes[p] = 0;
  for (int c = 0; c < 256; c++) build_enabled[c] = 1'b0;
endfunction

function automatic void build_tdm_reset();
  build_hw({HW_TDM_RESET, 4'd0, 24'd5});
  build_aligned = 1'b0;
  build_written = 0;
endfunction

// RUN: INGRESS
// Each reset alone and a BIST run, in traffic, with the FIFO's pointers at entries
// 9 and 15. A core reset clears the FIFO and the state store, a highway reset the
// FIFO, and a BIST run the state store, so each one leaves the counts known again.
function automatic void build_ingress();
  build_marker = 0;
  build_step(STEP_EGRESS_MODE, EGRESS_RANDOM);
  build_setup();
  build_enable(0, ECHO_CALLS - 1);

  // core reset alone, each released between core edges
  foreach (ingress_entries[k]) begin
    build_traffic_to(ingress_entries[k], 4);
    build_core_reset();
    build_traffic(4, 0);
    build_mark(1'b1);
    build_setup();
    build_enable(0, ECHO_CALLS - 1);
  end

  // highway reset alone, a codeword in its first cycle, the rest of that frame discarded
  foreach (ingress_entries[k]) begin
    build_traffic_to(ingress_entries[k], 0);
    build_tdm_reset();
    build_traffic(ECHO_CALLS - build_next_slot, 0);
    build_traffic(2 * ECHO_CALLS, 0);
  end
  build_quiet();
  build_check_counts();

  // BIST in traffic, with the highway running on until core-ready has risen again
  foreach (ingress_entries[k]) begin
    int start;

    // a core reset first, so that the FIFO's pointers are known again
    if (k > 0) begin
      build_traffic(ECHO_CALLS, 4);
      build_core_reset();
      build_traffic(4, 0);
      build_mark(1'b1);
      build_setup();
      build_enable(0, ECHO_CALLS - 1);
    end
    build_quiet();
    build_step(STEP_ACCOUNT_START, 0);
    start = build_sent;
    build_traffic_to(ingress_entries[k], 2);
    build_mark(1'b0);
    build_step(STEP_BIST_AHB, 0);
    build_traffic(3, 3);

    // discarded until core-ready rises, then passes of slots that the sweep disabled
    build_accepting = 1'b0;
    for (int c = 0; c < 256; c++) build_enabled[c] = 1'b0;

    // 136 codewords (66 us) outlast the March runs and the sweep after them.
    build_mark(1'b0);
    build_step(STEP_BIST_WAIT, 0);
    build_traffic(136, 0);
    build_quiet();
    build_step(STEP_WAIT_READY, 100);
    build_step(STEP_ACCOUNT_CHECK, build_sent - start);
    build_enable(0, ECHO_CALLS - 1);
    build_accepting = 1'b1;
    build_traffic(2 * ECHO_CALLS, 0);
  end

  build_quiet();
  build_step(STEP_DRAIN, 3000);
endfunction

// RUN: PASSES
// Frames of slots 0 to 239 carry the slots of all four partitions, so the four
// PASSES counters carry into bit 10 in the same traffic.
localparam int PASSES_FRAMES = 18;

function automatic void build_passes_run();
  build_marker = 0;
  build_step(STEP_EGRESS_MODE, EGRESS_RANDOM);
  build_setup();
  build_enable(0, 15);

  // Seventeen whole frames give each partition 1,020 passes. Slots 0 to 19 of
  // the last frame take each one to 1,025, one past the carry.
  for (int frame = 0; frame < PASSES_FRAMES; frame++) begin
    for (int slot = 0; slot < (frame < PASSES_FRAMES - 1 ? 240 : 20); slot++) build_codeword(slot);
    build_mframe = (build_mframe + 1) % 24;
  end
  build_quiet();
  build_check_counts();
  build_step(STEP_DRAIN, 3000);
endfunction

// LOADING
task automatic build_builtin(string name);
  build_highway = 0;
  build_action = 0;
  build_expected = 0;
  build_markers = 0;
  build_sent = 0;
  build_written = 0;
  build_aligned = 1'b0;
  build_accepting = 1'b0;
  build_optional = 1'b0;
  build_exact = 1'b1;
  build_random = 32'h2545_F491;
  build_next_slot = 0;
  build_mframe = 0;
  for (int p = 0; p < 4; p++) build_passes[p] = 0;
  for (int c = 0; c < 256; c++) begin
    build_count[c] = 0;
    build_enabled[c] = 1'b0;
    build_last_code[c] = 8'h00;
  end

  build_marker = 0;
  build_act(ACT_LIMIT, 16'd0, 32'd0, name == "passes" ? 32'd2400 : (name == "races" ? 32'd1500 : 32'd700));
  if (name == "ingress") build_ingress();
  else if (name == "races" || name == "releases") build_directed(name);
  else build_passes_run();
endtask

// RUNS: RACES AND RELEASES
// Their steps drive the highway and add their packets themselves.
function automatic void build_directed(string name);
  build_step(STEP_EGRESS_MODE, EGRESS_RANDOM);
  build_setup();
  build_mark(1'b1);
  build_step(name == "races" ? STEP_RACES : STEP_RELEASES, 0);
  build_step(STEP_DRAIN, 3000);
endfunction

// The counts run replays the workload's vectors and adds a read of every call's
// count word before the traffic and after it has drained.
localparam logic [15:0] COUNTS_MARKER = 16'hFFFE;

task automatic counts_extend();
  action_list[action_length] = {16'd0, ACT_STEP, 16'(STEP_COUNTS_BEFORE), 32'd0, 32'd0};
  action_list[action_length + 1] = {COUNTS_MARKER, ACT_STEP, 16'(STEP_COUNTS_CHECK), 32'd0, 32'd0};
  action_length += 2;
  highway_script[highway_length] = {HW_MARK_WAIT, 4'd0, 8'd0, COUNTS_MARKER};
  highway_length++;
endtask

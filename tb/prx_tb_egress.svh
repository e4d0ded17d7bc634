// EGRESS MONITOR
// Each call's words are checked in order against its expected packets. Packets of
// different calls may leave in any order. An optional packet may be missing, which
// covers packets dropped by an overrun, a reset or a BIST run.
int  egress_list [256][$];
int  egress_position [256];
bit  egress_in_packet [256];
int  egress_mandatory_left;
int  egress_words_seen;
int  egress_packets_seen;
int  egress_call_packets [256];
int  egress_optional_seen;
int  egress_optional_skipped;
int  egress_mode;
int  egress_open_call;
bit  egress_verbose;
logic [15:0] egress_lfsr;

localparam int EGRESS_READY      = 0;
localparam int EGRESS_RANDOM     = 1;
localparam int EGRESS_STALL      = 2;
localparam int EGRESS_STALL_NEXT = 3;  // stall once the next packet's first word has left

initial begin
  egress_words_seen = 0;
  egress_packets_seen = 0;
  egress_optional_seen = 0;
  egress_optional_skipped = 0;
  egress_mode = EGRESS_READY;
  egress_open_call = -1;
  egress_verbose = $test$plusargs("egress_verbose");
  egress_lfsr = 16'hACE1;
  egr_ready = 1'b1;
end

task automatic egress_build_lists();
  bit packet_start;
  egress_mandatory_left = 0;
  packet_start = 1'b1;
  for (int c = 0; c < 256; c++) begin
    egress_list[c].delete();
    egress_call_packets[c] = 0;
    egress_position[c] = 0;
    egress_in_packet[c] = 1'b0;
  end
  for (int i = 0; i < expected_length; i++) begin
    logic [63:0] entry;
    entry = expected_words[i];
    egress_list[entry[39:32]].push_back(i);
    if (entry[40] && !entry[EXP_OPTIONAL]) egress_mandatory_left++;
  end
endtask

// Directed runs add their packets while they run, each before its codewords go out.
function automatic void egress_expect(int call, logic [31:0] data, bit last, bit optional);
  expected_words[expected_length] = {7'd0, optional, 15'd0, last, 8'(call), data};
  egress_list[call].push_back(expected_length);
  expected_length++;
  if (last && !optional) egress_mandatory_left++;
endfunction

function automatic string egress_describe(int index);
  logic [63:0] entry;
  entry = expected_words[index];
  return $sformatf("call %0d data 0x%08h last %0d%s%s", entry[39:32], entry[31:0], entry[40],
                   entry[EXP_OPTIONAL] ? " optional" : "", entry[EXP_UNCHECKED] ? " unchecked" : "");
endfunction

function automatic bit egress_matches(int index, logic [31:0] data, logic last);
  logic [63:0] entry;
  entry = expected_words[index];
  return (entry[40] == last) && (entry[EXP_UNCHECKED] || entry[31:0] == data);
endfunction

// Position of the first word of the packet after the one that starts at position.
function automatic int egress_next_packet(int call, int position);
  while (position < egress_list[call].size() && !expected_words[egress_list[call][position]][40]) position++;
  return position + 1;
endfunction

task automatic egress_accept(logic [7:0] call, logic [31:0] data, logic last);
  int position;
  int index;
  position = egress_position[call];

  // Packets move whole, one at a time, through the send buffer.
  if (egress_open_call >= 0 && egress_open_call != int'(call)) begin
    fail($sformatf("egress: word of call %0d inside a packet of call %0d", call, egress_open_call));
  end
  egress_open_call = last ? -1 : int'(call);

  if (!egress_in_packet[call]) begin
    forever begin
      if (position >= egress_list[call].size()) begin
        fail($sformatf("egress: unexpected packet for call %0d, first word 0x%08h last %0d", call, data, last));
      end
      index = egress_list[call][position];
      if (egress_matches(index, data, last)) break;
      if (!expected_words[index][EXP_OPTIONAL]) begin
        fail($sformatf("egress: call %0d word 0x%08h last %0d, expected %s", call, data, last, egress_describe(index)));
      end
      egress_optional_skipped++;
      position = egress_next_packet(call, position);
    end
    egress_in_packet[call] = 1'b1;
  end else begin
    index = egress_list[call][position];
    if (!egress_matches(index, data, last)) begin
      fail($sformatf("egress: call %0d word 0x%08h last %0d, expected %s", call, data, last, egress_describe(index)));
    end
  end

  egress_words_seen++;
  if (last) begin
    egress_in_packet[call] = 1'b0;
    egress_packets_seen++;
    egress_call_packets[call]++;
    if (expected_words[index][EXP_OPTIONAL]) egress_optional_seen++;
    else egress_mandatory_left--;
  end
  egress_position[call] = position + 1;
endtask

// PORT CHECKS
logic        egress_held;
logic [31:0] egress_held_data;
logic [7:0]  egress_held_call;
logic        egress_held_last;

initial egress_held = 1'b0;

always @(posedge core_clk) begin
  if (!reset_applied) begin
    egress_held = 1'b0;
  end else if (!core_rst_n) begin
    if (egr_valid !== 1'b0) begin
      fail("egr_valid high during the core reset");
    end
    egress_held = 1'b0;
  end else begin
    if (egress_held) begin
      if (egr_valid !== 1'b1 || egr_data !== egress_held_data || egr_call !== egress_held_call ||
          egr_last !== egress_held_last) begin
        fail($sformatf("egress word changed before it transferred: call %0d data 0x%08h last %0d became valid %0d call %0d data 0x%08h last %0d",
                       egress_held_call, egress_held_data, egress_held_last, egr_valid, egr_call, egr_data, egr_last));
      end
    end
    if (egr_valid === 1'b1 && egr_ready) begin
      if (egress_verbose) $display("%t egress call %0d data %08h last %0d", $realtime, egr_call, egr_data, egr_last);
      egress_accept(egr_call, egr_data, egr_last);
      if (egress_mode == EGRESS_STALL_NEXT) begin
        egress_mode = EGRESS_STALL;
      end
    end
    egress_held = (egr_valid === 1'b1) && !egr_ready;
    egress_held_data = egr_data;
    egress_held_call = egr_call;
    egress_held_last = egr_last;
  end

  egress_lfsr = {egress_lfsr[14:0], egress_lfsr[15] ^ egress_lfsr[13] ^ egress_lfsr[12] ^ egress_lfsr[10]};
  case (egress_mode)
    EGRESS_RANDOM: egr_ready <= egress_lfsr[1:0] != 2'b00;
    EGRESS_STALL:  egr_ready <= 1'b0;
    default:       egr_ready <= 1'b1;
  endcase
end

// A core reset loses the send buffer, so a packet cut short there must have been optional.
always @(negedge core_rst_n) begin
  if (vectors_loaded) begin
    for (int c = 0; c < 256; c++) begin
      if (egress_in_packet[c]) begin
        int index;
        index = egress_list[c][egress_position[c]];
        if (!expected_words[index][EXP_OPTIONAL]) begin
          fail($sformatf("egress: core reset cut a packet that had to leave, %s", egress_describe(index)));
        end
        egress_position[c] = egress_next_packet(c, egress_position[c]);
        egress_in_packet[c] = 1'b0;
      end
    end
    egress_open_call = -1;
  end
end

task automatic egress_wait_drained(int limit_cycles);
  longint start;
  start = core_cycle;
  while (egress_mandatory_left > 0 && core_cycle - start < limit_cycles) begin
    @(posedge core_clk);
  end
  if (egress_mandatory_left > 0) begin
    egress_report_missing();
  end
endtask

task automatic egress_report_missing();
  for (int c = 0; c < 256; c++) begin
    int position;
    position = egress_position[c];
    while (position < egress_list[c].size()) begin
      if (!expected_words[egress_list[c][position]][EXP_OPTIONAL]) begin
        fail($sformatf("egress: packet never sent, first word %s", egress_describe(egress_list[c][position])));
      end
      position = egress_next_packet(c, position);
    end
  end
endtask

task automatic egress_final_check();
  for (int c = 0; c < 256; c++) begin
    if (egress_in_packet[c]) begin
      fail($sformatf("egress: call %0d stopped inside a packet", c));
    end
  end
  egress_report_missing();
endtask

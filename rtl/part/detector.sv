// Pad and robbed-bit statistics, slot counters and the pass-owned state words.
module detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DECISION
  input  logic        detect_valid,
  input  logic [7:0]  octet,
  input  logic [6:0]  level_index,
  input  logic        full_odd,
  input  logic [17:0] distance,        // A - Lp(m*)
  input  logic [15:0] magnitude,
  input  logic        negative,

  // SLOT STATE AT THE START OF THE PASS, ALREADY CLEARED WHERE NEEDED
  input  logic        enabled,
  input  logic [5:0]  head,
  input  logic [1:0]  restart_tag,
  input  logic [1:0]  restart_seen,
  input  logic [15:0] previous_error,
  input  logic [31:0] detector_word,
  input  logic [15:0] count,
  input  logic [2:0]  phase,           // mframe mod 6

  output logic [31:0] history_word,
  output logic [31:0] detector_next,
  output logic [31:0] count_word,
  output logic        decision_ready,  // one cycle, with the two below
  output logic [7:0]  decision_octet,
  output logic [3:0]  decision_count   // octet count less one, saturating at 15
);

  // ERROR
  logic [17:0] error_wide;
  logic [15:0] error;

  assign error_wide = negative ? distance : -distance;

  always_comb begin
    if (!error_wide[17] && error_wide[16:15] != 2'b00) begin
      error = 16'h7FFF;
    end else if (error_wide[17] && error_wide[16:15] != 2'b11) begin
      error = 16'h8000;
    end else begin
      error = error_wide[15:0];
    end
  end

  // PAD STATISTIC
  // Only decisions in the top quarter of the codes vote. A level well above
  // its own lies beyond the assumed set, and the top eighth is reached only
  // on a line with no more pad than assumed.
  logic [1:0]  pad;
  logic [5:0]  pad_stat;
  logic [21:0] excess;
  logic        beyond;

  assign pad = (detector_word[1:0] == 2'd3) ? 2'd0 : detector_word[1:0];
  assign pad_stat = detector_word[7:2];

  // A > Lp + (Lp >> 4), with Lp = A - distance, is the same test as
  // 17 distance > A, which saves the subtractor ahead of the compare.
  assign excess = {distance, 4'd0} + {{4{distance[17]}}, distance} - {6'd0, magnitude};
  assign beyond = !excess[21] && excess != 22'd0;

  // Each outcome carries its own hunt bit ([6]) so that the late compare
  // above only selects.
  function automatic logic [6:0] outcome(input logic [5:0] value);
    return {value == 6'h20, value};
  endfunction

  logic [6:0] kept;
  logic [6:0] fell_eight;
  logic [6:0] rose_eight;
  logic [6:0] fell_one;
  logic [6:0] stepped;
  logic [1:0] pad_next;
  logic [5:0] pad_stat_next;

  assign kept = outcome(pad_stat);
  assign fell_eight = outcome(($signed(pad_stat) < -6'sd24) ? 6'h20 : pad_stat - 6'd8);
  assign rose_eight = outcome(($signed(pad_stat) > 6'sd23) ? 6'h1F : pad_stat + 6'd8);
  assign fell_one = outcome((pad_stat == 6'h20) ? pad_stat : pad_stat - 6'd1);

  always_comb begin
    stepped = kept;
    if (level_index >= 7'd96) begin
      if (beyond) begin
        stepped = fell_eight;
      end else if (level_index >= 7'd120) begin
        stepped = rose_eight;
      end else begin
        stepped = fell_one;
      end
    end
  end

  always_comb begin
    pad_next = pad;
    pad_stat_next = stepped[5:0];
    if (stepped[6]) begin
      pad_next = (pad == 2'd2) ? 2'd0 : pad + 2'd1;
      pad_stat_next = 6'd0;
    end
  end

  // ROBBED-BIT STATISTIC
  // One candidate phase at a time is tested, and is flagged after 24 even
  // full-set decisions in a row. Two odd decisions in a row clear a flag.
  logic [5:0] flags;
  logic [5:0] strikes;
  logic [2:0] candidate;
  logic [4:0] run;
  logic [5:0] run_longer;              // wide enough to flag a host-written 31
  logic [5:0] selected;
  logic       flagged;
  logic       on_candidate;
  logic       run_full;
  logic [2:0] phase_following;
  logic [5:0] flags_next;
  logic [5:0] strikes_next;
  logic [2:0] candidate_next;
  logic [4:0] run_next;

  assign flags = detector_word[13:8];
  assign strikes = detector_word[19:14];
  assign candidate = (detector_word[22:21] == 2'b11) ? 3'd0 : detector_word[22:20];
  assign run = detector_word[27:23];

  assign run_longer = {1'b0, run} + 6'd1;
  assign run_full = run_longer >= 6'd24;
  assign on_candidate = phase == candidate;
  assign phase_following = (phase == 3'd5) ? 3'd0 : phase + 3'd1;

  // Each phase is selected by a compare rather than a variable index, so
  // that every reader of the RTL sees the same constant-select muxes.
  for (genvar h = 0; h < 6; h++) begin : g_phase
    assign selected[h] = phase == 3'(h);
  end

  assign flagged = |(flags & selected);

  always_comb begin
    candidate_next = candidate;
    run_next = run;
    if (on_candidate) begin
      if (flagged || full_odd || run_full) begin
        candidate_next = phase_following;
        run_next = 5'd0;
      end else begin
        run_next = run_longer[4:0];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 6; h++) begin
      flags_next[h] = flags[h];
      strikes_next[h] = strikes[h];
      if (selected[h] && flags[h]) begin
        flags_next[h] = !(full_odd && strikes[h]);
        strikes_next[h] = full_odd && !strikes[h];
      end else if (selected[h] && on_candidate && !full_odd && run_full) begin
        flags_next[h] = 1'b1;
        strikes_next[h] = 1'b0;
      end
    end
  end

  // OCTET COUNT
  logic [15:0] count_next;
  logic [3:0]  count_short;

  assign count_next = (count == 16'hFFFF) ? count : count + 16'd1;
  assign count_short = (count_next[15:4] != 12'd0) ? 4'hF : count_next[3:0] - 4'd1;

  // STATE WORDS
  logic [5:0] head_next;
  logic       word_clk;

  assign head_next = head + 6'd1;

  prx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (detect_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // A disabled slot keeps e_prev and restart_seen and clears enabled_seen.
  always_ff @(posedge word_clk) begin
    if (enabled) begin
      history_word <= {error, 6'd0, restart_tag, 2'b01, head_next};
    end else begin
      history_word <= {previous_error, 6'd0, restart_seen, 2'b00, head_next};
    end
    detector_next <= {4'd0, run_next, candidate_next, strikes_next, flags_next, pad_stat_next, pad_next};
    count_word <= {16'd0, count_next};
    decision_octet <= octet;
    decision_count <= count_short;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_ready <= 1'b0;
    end else begin
      decision_ready <= detect_valid & enabled;
    end
  end

endmodule

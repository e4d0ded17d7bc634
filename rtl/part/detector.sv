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
  input  logic [3:0]  seq,
  input  logic [2:0]  packet_code,

  output logic [31:0] history_word,
  output logic [31:0] detector_next,
  output logic [31:0] count_word,
  output logic        decision_ready,  // one cycle, with the two below
  output logic [7:0]  decision_octet,
  output logic        decision_fresh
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
  // A decision within Lp >> 6 of its level counts for the pad estimate, any
  // other counts against it.
  logic [1:0]  pad;
  logic [5:0]  pad_stat;
  logic [15:0] chosen_level;
  logic [17:0] margin;
  logic        on_level;
  logic [5:0]  stepped;
  logic [1:0]  pad_next;
  logic [5:0]  pad_stat_next;

  assign pad = (detector_word[1:0] == 2'd3) ? 2'd0 : detector_word[1:0];
  assign pad_stat = detector_word[7:2];
  assign chosen_level = magnitude - distance[15:0];
  assign margin = {8'd0, chosen_level[15:6]};
  assign on_level = $signed(distance) <= $signed(margin) && $signed(distance) >= -$signed(margin);

  always_comb begin
    stepped = pad_stat;
    if (level_index >= 7'd16) begin
      if (on_level) begin
        stepped = (pad_stat == 6'd31) ? pad_stat : pad_stat + 6'd1;
      end else begin
        stepped = (pad_stat == 6'h20) ? pad_stat : pad_stat - 6'd1;
      end
    end
  end

  always_comb begin
    pad_next = pad;
    pad_stat_next = stepped;
    if (stepped[5] && stepped <= 6'h28) begin
      pad_next = (pad == 2'd2) ? 2'd0 : pad + 2'd1;
      pad_stat_next = 6'd0;
    end
  end

  // ROBBED-BIT STATISTIC
  logic [5:0]  flags;
  logic [17:0] counts;
  logic [2:0]  phase_count;
  logic [2:0]  phase_next;
  logic [5:0]  flags_next;
  logic [17:0] counts_next;

  assign flags = detector_word[13:8];
  assign counts = detector_word[31:14];
  assign phase_count = counts[3*phase +: 3];

  always_comb begin
    if (full_odd) begin
      phase_next = (phase_count < 3'd2) ? 3'd0 : phase_count - 3'd2;
    end else begin
      phase_next = (phase_count == 3'd7) ? 3'd7 : phase_count + 3'd1;
    end
  end

  // Each phase is selected by a compare rather than a variable index, so
  // that every reader of the RTL sees the same constant-select muxes.
  always_comb begin
    for (int h = 0; h < 6; h++) begin
      counts_next[3*h +: 3] = (phase == 3'(h)) ? phase_next : counts[3*h +: 3];
      flags_next[h] = flags[h];
      if (phase == 3'(h) && phase_next == 3'd7) begin
        flags_next[h] = 1'b1;
      end else if (phase == 3'(h) && phase_next <= 3'd3) begin
        flags_next[h] = 1'b0;
      end
    end
  end

  // OCTET COUNT AND FRESHNESS
  logic [15:0] count_next;
  logic [3:0]  packet_mask;
  logic [4:0]  needed;

  assign count_next = (count == 16'hFFFF) ? count : count + 16'd1;

  always_comb begin
    case (packet_code)
      3'd0:    packet_mask = 4'h0;
      3'd1:    packet_mask = 4'h1;
      3'd2:    packet_mask = 4'h3;
      3'd3:    packet_mask = 4'h7;
      default: packet_mask = 4'hF;
    endcase
  end

  assign needed = {1'b0, seq & packet_mask} + 5'd1;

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
    detector_next <= {counts_next, flags_next, pad_stat_next, pad_next};
    count_word <= {16'd0, count_next};
    decision_octet <= octet;
    decision_fresh <= count_next >= {11'd0, needed};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_ready <= 1'b0;
    end else begin
      decision_ready <= detect_valid & enabled;
    end
  end

endmodule

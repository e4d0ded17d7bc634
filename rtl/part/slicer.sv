// Nearest-level slicer over the padded G.711 level set, as a four-stage search.
module slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slice_valid,     // u is valid in this cycle
  input  logic [15:0] shaped,          // u
  input  logic        law,
  input  logic [1:0]  pad,             // 0 to 2
  input  logic        robbed,          // robbed-bit frame: even m only

  output logic        decision_valid,  // one cycle, with the decision registers below
  output logic [7:0]  octet,
  output logic [6:0]  level_index,     // m*
  output logic        full_odd,        // m of the full-set decision is odd
  output logic [17:0] distance,        // A - Lp(m*)
  output logic [15:0] magnitude,       // A = |u|
  output logic        negative
);

  // LEVEL TABLES
  function automatic int level(int law_code, int m);
    int e;
    int q;
    e = m >> 4;
    q = m & 15;
    if (law_code == 0) begin
      return ((8 * q + 132) << e) - 132;
    end else if (e == 0) begin
      return 16 * q + 8;
    end else begin
      return (16 * q + 264) << (e - 1);
    end
  endfunction

  function automatic int gain(int pad_code);
    return (pad_code == 1) ? 181 : (pad_code == 2) ? 128 : 256;
  endfunction

  // Step of a segment as a power of two: L(16e + q) = L(16e) + q << k.
  function automatic int step_shift(int law_code, int e);
    return (law_code == 1 && e == 0) ? 4 : e + 3;
  endfunction

  // Segment starts, Lp(16e), and the low byte of 255 - L(16e) * G.
  logic [15:0] segment_level [2][3][8];
  logic [7:0]  segment_low   [2][3][8];
  logic [12:0] gain_step     [3][17];    // q * G

  for (genvar l = 0; l < 2; l++) begin : g_law
    for (genvar p = 0; p < 3; p++) begin : g_pad
      for (genvar e = 0; e < 8; e++) begin : g_segment
        localparam int BASE = level(l, 16 * e) * gain(p);
        assign segment_level[l][p][e] = 16'(BASE / 256);
        assign segment_low[l][p][e] = 8'(255 - BASE % 256);
      end
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_gain
    for (genvar q = 0; q < 17; q++) begin : g_step
      assign gain_step[p][q] = 13'(q * gain(p));
    end
  end

  // STAGE 1: SEGMENT REMAINDERS
  // R_e = 256 A + 255 - L(16e) G, kept as A - Lp(16e) above a constant low
  // byte. R_e >= 0 exactly when Lp(16e) <= A.
  logic        sign_bit;
  logic [15:0] folded;
  logic [16:0] remainder_high [8];
  logic [15:0] absolute;

  assign sign_bit = shaped[15];
  assign folded = shaped ^ {16{sign_bit}};
  assign absolute = folded + 16'(sign_bit);

  for (genvar e = 0; e < 8; e++) begin : g_remainder
    assign remainder_high[e] = {1'b0, folded} + 17'(sign_bit) - {1'b0, segment_level[law][pad][e]};
  end

  logic        stage1_valid;
  logic [16:0] stage1_high [8];
  logic        stage1_negative;
  logic [15:0] stage1_magnitude;
  logic        stage1_clk;

  prx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int e = 0; e < 8; e++) begin
      stage1_high[e] <= remainder_high[e];
    end
    stage1_negative <= sign_bit;
    stage1_magnitude <= absolute;
  end

  // STAGE 2: SEGMENT AND STEP WITHIN IT
  logic [7:0]  reached;
  logic [2:0]  segment;
  logic [24:0] remainder [8];
  logic [16:0] scaled [8];
  logic [16:0] selected_scaled;
  logic [24:0] selected;
  logic [24:0] following;
  logic [15:1] beyond;
  logic [3:0]  step_index;

  for (genvar e = 0; e < 8; e++) begin : g_reach
    assign reached[e] = ~stage1_high[e][16];
    assign remainder[e] = {stage1_high[e], segment_low[law][pad][e]};
    assign scaled[e] = 17'($signed(remainder[e]) >>> step_shift(0, e));
  end

  always_comb begin
    segment = 3'd0;
    for (int e = 1; e < 8; e++) begin
      if (reached[e]) begin
        segment = 3'(e);
      end
    end
  end

  // A-law segment 0 has the step of segment 1, so its scaled remainder
  // differs from the mu-law one.
  always_comb begin
    selected_scaled = scaled[segment];
    if (law && segment == 3'd0) begin
      selected_scaled = 17'($signed(remainder[0]) >>> 4);
    end
  end

  assign selected = remainder[segment];
  assign following = (segment == 3'd7) ? 25'h1000000 : remainder[segment + 3'd1];

  for (genvar q = 1; q < 16; q++) begin : g_beyond
    assign beyond[q] = $signed(selected_scaled) >= $signed({4'd0, gain_step[pad][q]});
  end

  always_comb begin
    step_index = 4'd0;
    for (int q = 1; q < 16; q++) begin
      if (beyond[q]) begin
        step_index = 4'(q);
      end
    end
  end

  logic        stage2_valid;
  logic [2:0]  stage2_segment;
  logic [3:0]  stage2_step;
  logic [24:0] stage2_selected;
  logic [24:0] stage2_following;
  logic        stage2_negative;
  logic [15:0] stage2_magnitude;
  logic        stage2_clk;

  prx_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_segment <= segment;
    stage2_step <= step_index;
    stage2_selected <= selected;
    stage2_following <= following;
    stage2_negative <= stage1_negative;
    stage2_magnitude <= stage1_magnitude;
  end

  // STAGE 3: DISTANCES TO THREE NEIGHBOURS
  // W = 256 A + 255 - L(m) G for m = m_e, m_e + 1 and m_e + 2, with m_e the
  // even index at or below the floor level, and A - Lp(m) = W >> 8.
  logic [3:0]  even_step;
  logic [3:0]  shift;
  logic [24:0] offset [3];
  logic [24:0] remainder_at [3];
  logic [17:0] distance_at [3];

  assign even_step = {stage2_step[3:1], 1'b0};
  assign shift = 4'(step_shift(32'(law), 32'(stage2_segment)));

  for (genvar j = 0; j < 3; j++) begin : g_neighbour
    assign offset[j] = 25'(gain_step[pad][{1'b0, even_step} + 5'(j)]) << shift;
    assign remainder_at[j] = stage2_selected - offset[j];
    assign distance_at[j] = 18'($signed(remainder_at[j]) >>> 8);
  end

  logic [17:0] next_distance;

  always_comb begin
    if (even_step == 4'd14) begin
      next_distance = 18'($signed(stage2_following) >>> 8);
    end else begin
      next_distance = distance_at[2];
    end
  end

  logic        stage3_valid;
  logic [6:0]  stage3_even;
  logic        stage3_odd;
  logic [17:0] stage3_distance [3];
  logic        stage3_negative;
  logic [15:0] stage3_magnitude;
  logic        stage3_clk;

  prx_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_even <= {stage2_segment, even_step};
    stage3_odd <= stage2_step[0];
    stage3_distance[0] <= distance_at[0];
    stage3_distance[1] <= distance_at[1];
    stage3_distance[2] <= next_distance;
    stage3_negative <= stage2_negative;
    stage3_magnitude <= stage2_magnitude;
  end

  // STAGE 4: DECISION
  // Moving up one candidate pays when A - Lp(low) > Lp(high) - A, that is
  // when the two distances add to more than zero. Ties stay low.
  logic [18:0] full_pair;
  logic [18:0] robbed_pair;
  logic        full_up;
  logic        robbed_up;
  logic [1:0]  chosen;
  logic [6:0]  chosen_index;
  logic [7:0]  chosen_octet;

  always_comb begin
    if (stage3_odd) begin
      full_pair = {stage3_distance[1][17], stage3_distance[1]} + {stage3_distance[2][17], stage3_distance[2]};
    end else begin
      full_pair = {stage3_distance[0][17], stage3_distance[0]} + {stage3_distance[1][17], stage3_distance[1]};
    end
  end

  assign robbed_pair = {stage3_distance[0][17], stage3_distance[0]} + {stage3_distance[2][17], stage3_distance[2]};
  assign full_up = !full_pair[18] && full_pair != 19'd0;
  assign robbed_up = !robbed_pair[18] && robbed_pair != 19'd0;

  logic [1:0] full_choice;

  assign full_choice = 2'(stage3_odd) + 2'(full_up);

  always_comb begin
    if (robbed) begin
      chosen = robbed_up ? 2'd2 : 2'd0;
    end else begin
      chosen = full_choice;
    end
  end

  assign chosen_index = stage3_even + 7'(chosen);

  always_comb begin
    if (law) begin
      chosen_octet = {~stage3_negative, chosen_index} ^ 8'h55;
    end else begin
      chosen_octet = ~{stage3_negative, chosen_index};
    end
  end

  logic stage4_clk;

  prx_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    octet <= chosen_octet;
    level_index <= chosen_index;
    full_odd <= full_choice[0];
    distance <= stage3_distance[chosen];
    magnitude <= stage3_magnitude;
    negative <= stage3_negative;
  end

  // STAGE TOKENS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      stage1_valid <= slice_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      decision_valid <= stage3_valid;
    end
  end

endmodule

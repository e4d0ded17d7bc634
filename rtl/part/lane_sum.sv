// Level correction accumulator and the adder tree over the lane accumulators.
module lane_sum #(
  parameter int LANES = 4,
  parameter int ACC_WIDTH = 38
) (
  input  logic                            clk,
  input  logic                            scan_en,

  // CORRECTION, ALONGSIDE THE FILTER'S MULTIPLY STAGE
  input  logic                            correct_valid,
  input  logic                            correct_first,
  input  logic                            resolve_valid,
  input  logic [LANES-1:0][15:0]          coefficients,
  input  logic [LANES-1:0]                negatives,
  input  logic [LANES-1:0]                enables,

  // TREE
  input  logic                            sum_valid,
  input  logic                            law,
  input  logic [LANES-1:0][ACC_WIDTH-1:0] lane_totals,

  output logic [ACC_WIDTH-1:0]            total_sum,
  output logic [ACC_WIDTH-1:0]            total_carry
);

  localparam int CORRECTION_WIDTH = 24;
  localparam int CORRECTION_ROWS = LANES + 3;
  localparam int TREE_ROWS = LANES + 2;

  function automatic int rows_after(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int rows, int level);
    int count;
    count = rows;
    for (int i = 0; i < level; i++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int levels_for(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  // CORRECTION ACCUMULATOR
  // Sums neg * c over the 64 filter taps, so that the mu-law offset of 132 in
  // every expanded level is taken off once at the end instead of per tap.
  // Each neg * c enters as (c ^ neg) with its sign bit flipped, an unsigned
  // number, so the carry-save pair never wraps. The 64 flipped sign bits and
  // the offset of 132 * 2^21 that they leave are in lane 0's start value.
  logic [CORRECTION_WIDTH-1:0] correction_sum;
  logic [CORRECTION_WIDTH-1:0] correction_carry;
  logic [2:0]                  negative_count;

  always_comb begin
    negative_count = '0;
    for (int i = 0; i < LANES; i++) begin
      negative_count = negative_count + 3'(negatives[i] & enables[i]);
    end
  end

  localparam int CORRECTION_LEVELS = levels_for(CORRECTION_ROWS);

  for (genvar l = 0; l <= CORRECTION_LEVELS; l++) begin : g_correction
    localparam int COUNT = rows_at(CORRECTION_ROWS, l);

    logic [CORRECTION_WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < LANES; i++) begin : g_tap
        logic [15:0] flipped;

        assign flipped = coefficients[i] ^ {~negatives[i], {15{negatives[i]}}};
        assign row[i] = {{(CORRECTION_WIDTH - 16){1'b0}}, flipped & {16{enables[i]}}};
      end
      assign row[LANES] = {{(CORRECTION_WIDTH - 3){1'b0}}, negative_count};
      assign row[LANES+1] = correct_first ? '0 : correction_sum;
      assign row[LANES+2] = correct_first ? '0 : correction_carry;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(CORRECTION_ROWS, l - 1);
      localparam int ADDERS = ABOVE / 3;

      for (genvar a = 0; a < ADDERS; a++) begin : g_adder
        logic [CORRECTION_WIDTH-1:0] x;
        logic [CORRECTION_WIDTH-1:0] y;
        logic [CORRECTION_WIDTH-1:0] z;
        logic [CORRECTION_WIDTH-1:0] majority;

        assign x = g_correction[l-1].row[3*a];
        assign y = g_correction[l-1].row[3*a+1];
        assign z = g_correction[l-1].row[3*a+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*a] = x ^ y ^ z;
        assign row[2*a+1] = {majority[CORRECTION_WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * ADDERS; r < ABOVE; r++) begin : g_pass
        assign row[2*ADDERS+r-3*ADDERS] = g_correction[l-1].row[r];
      end
    end
  end

  logic correction_clk;

  prx_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (correct_valid | resolve_valid),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  // After the last tap the pair is resolved in place, carry cleared.
  always_ff @(posedge correction_clk) begin
    if (resolve_valid) begin
      correction_sum <= correction_sum + correction_carry;
      correction_carry <= '0;
    end else begin
      correction_sum <= g_correction[CORRECTION_LEVELS].row[0];
      correction_carry <= g_correction[CORRECTION_LEVELS].row[1];
    end
  end

  // LANE TREE
  // For mu-law the tree subtracts 128 and 4 times the correction. The two
  // inversions each need a +1, which lane 0's start value also holds.
  logic [ACC_WIDTH-1:0] wide_correction;

  assign wide_correction = {{(ACC_WIDTH - CORRECTION_WIDTH){1'b0}}, correction_sum};

  localparam int TREE_LEVELS = levels_for(TREE_ROWS);

  for (genvar l = 0; l <= TREE_LEVELS; l++) begin : g_tree
    localparam int COUNT = rows_at(TREE_ROWS, l);

    logic [ACC_WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar i = 0; i < LANES; i++) begin : g_lane
        assign row[i] = lane_totals[i];
      end
      assign row[LANES]   = law ? '0 : ~(wide_correction << 7);
      assign row[LANES+1] = law ? '0 : ~(wide_correction << 2);
    end else begin : g_reduce
      localparam int ABOVE = rows_at(TREE_ROWS, l - 1);
      localparam int ADDERS = ABOVE / 3;

      for (genvar a = 0; a < ADDERS; a++) begin : g_adder
        logic [ACC_WIDTH-1:0] x;
        logic [ACC_WIDTH-1:0] y;
        logic [ACC_WIDTH-1:0] z;
        logic [ACC_WIDTH-1:0] majority;

        assign x = g_tree[l-1].row[3*a];
        assign y = g_tree[l-1].row[3*a+1];
        assign z = g_tree[l-1].row[3*a+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*a] = x ^ y ^ z;
        assign row[2*a+1] = {majority[ACC_WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * ADDERS; r < ABOVE; r++) begin : g_pass
        assign row[2*ADDERS+r-3*ADDERS] = g_tree[l-1].row[r];
      end
    end
  end

  logic total_clk;

  prx_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_sum <= g_tree[TREE_LEVELS].row[0];
    total_carry <= g_tree[TREE_LEVELS].row[1];
  end

endmodule

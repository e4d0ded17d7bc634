// One multiply-accumulate lane, shared by the filter and the coefficient update.
module mac_lane #(
  parameter int ACC_WIDTH = 38
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ALIGNED TAP
  input  logic                 tap_negative,
  input  logic [7:0]           tap_shift,       // one-hot, shift 2 to 9
  input  logic [3:0]           tap_one,         // Booth digits of the odd factor
  input  logic [3:0]           tap_two,
  input  logic [3:0]           tap_minus,       // sample sign included

  // MULTIPLY STAGE
  input  logic                 multiply_valid,
  input  logic                 multiply_update,
  input  logic                 multiply_first,
  input  logic [ACC_WIDTH-1:0] accumulator_init,
  input  logic [15:0]          coefficient_read,  // from the bank read registers
  input  logic                 coefficient_clear,
  input  logic                 coefficient_unit,
  input  logic [15:0]          step,
  input  logic [23:0]          step_level,        // g * K
  input  logic                 sweep,
  input  logic                 resolve_valid,     // the cycle after the last filter tap

  output logic [15:0]          coefficient_used,
  output logic [ACC_WIDTH-1:0] lane_total,
  output logic [15:0]          updated_coefficient
);

  // COEFFICIENT SELECT
  always_comb begin
    if (coefficient_clear) begin
      coefficient_used = coefficient_unit ? 16'd16384 : 16'd0;
    end else begin
      coefficient_used = coefficient_read;
    end
  end

  // PARTIAL PRODUCTS
  // Four Booth rows of M << shift give neg * M * F << shift. A negative
  // row is inverted here and completed by a +1 in the inject row.
  logic [ACC_WIDTH-1:0] accumulator_sum;
  logic [ACC_WIDTH-1:0] accumulator_carry;
  logic [15:0]          multiplicand;
  logic [25:0]          shifted;
  logic [6:0][ACC_WIDTH-1:0] rows;
  logic [ACC_WIDTH-1:0] next_sum;
  logic [ACC_WIDTH-1:0] next_carry;

  assign multiplicand = multiply_update ? step : coefficient_used;

  always_comb begin
    shifted = '0;
    for (int j = 0; j < 8; j++) begin
      shifted = shifted | ({26{tap_shift[j]}} & (26'($signed(multiplicand)) << (j + 2)));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_booth
    logic [26:0] selected;

    always_comb begin
      if (tap_one[i]) begin
        selected = {shifted[25], shifted};
      end else if (tap_two[i]) begin
        selected = {shifted, 1'b0};
      end else begin
        selected = '0;
      end
    end

    assign rows[i] = ACC_WIDTH'($signed(selected ^ {27{tap_minus[i]}})) << (2 * i);
  end

  assign rows[4] = {{(ACC_WIDTH - 7){1'b0}}, tap_minus[3], 1'b0, tap_minus[2], 1'b0, tap_minus[1], 1'b0, tap_minus[0]};

  // ACCUMULATOR OR UPDATE ROWS
  // The update adds 32768 - neg * g * K for rounding and the level offset.
  // The low half of the c << 16 row is free, so it carries 32768 and the
  // +1 that completes the inversion of g * K.
  logic [23:0] level_term;

  assign level_term = step_level ^ {24{~tap_negative}};

  always_comb begin
    if (multiply_update) begin
      rows[5] = {{(ACC_WIDTH - 32){coefficient_used[15]}}, coefficient_used, 1'b1, 14'd0, ~tap_negative};
      rows[6] = {{(ACC_WIDTH - 24){level_term[23]}}, level_term};
    end else if (multiply_first) begin
      rows[5] = accumulator_init;
      rows[6] = '0;
    end else begin
      rows[5] = accumulator_sum;
      rows[6] = accumulator_carry;
    end
  end

  // CARRY-SAVE TREE, SEVEN ROWS TO TWO
  function automatic logic [2*ACC_WIDTH-1:0] add3(input logic [ACC_WIDTH-1:0] x,
                                                  input logic [ACC_WIDTH-1:0] y,
                                                  input logic [ACC_WIDTH-1:0] z);
    logic [ACC_WIDTH-1:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[ACC_WIDTH-2:0], 1'b0, x ^ y ^ z};
  endfunction

  logic [ACC_WIDTH-1:0] level1 [5];
  logic [ACC_WIDTH-1:0] level2 [4];
  logic [ACC_WIDTH-1:0] level3 [3];

  assign {level1[1], level1[0]} = add3(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = add3(rows[3], rows[4], rows[5]);
  assign level1[4] = rows[6];
  assign {level2[1], level2[0]} = add3(level1[0], level1[1], level1[2]);
  assign level2[2] = level1[3];
  assign level2[3] = level1[4];
  assign {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {next_carry, next_sum} = add3(level3[0], level3[1], level3[2]);

  logic multiply_clk;

  prx_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    accumulator_sum <= next_sum;
    accumulator_carry <= next_carry;
  end

  // RESOLVE AND UPDATE ROUNDING
  // One adder resolves the filter accumulator once per pass and the update
  // sums in the other cycles. The update keeps bits 33 to 16.
  logic                 round_valid;
  logic                 saturate_valid;
  logic                 round_clk;
  logic [17:0]          rounded;
  logic                 saturate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      saturate_valid <= 1'b0;
    end else begin
      round_valid <= multiply_valid & multiply_update;
      saturate_valid <= round_valid;
    end
  end

  prx_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_valid | resolve_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    lane_total <= accumulator_sum + accumulator_carry;
  end

  assign rounded = lane_total[33:16];

  // UPDATE SATURATION
  // This register drives the bank's write data pins directly, and the sweep
  // loads it with zero.
  logic [15:0] saturated;

  always_comb begin
    if (!rounded[17] && rounded[16:15] != 2'b00) begin
      saturated = 16'h7FFF;
    end else if (rounded[17] && rounded[16:15] != 2'b11) begin
      saturated = 16'h8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  prx_clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (saturate_valid | sweep),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    updated_coefficient <= sweep ? 16'd0 : saturated;
  end

endmodule

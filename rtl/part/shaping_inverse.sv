// Rounds the filter sum to y and adds the precomputed shaping term to give u.
module shaping_inverse #(
  parameter int ACC_WIDTH = 38
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 shape_valid,
  input  logic [ACC_WIDTH-1:0] total_sum,
  input  logic [ACC_WIDTH-1:0] total_carry,
  input  logic [16:0]          shaping_term,   // (a * y_prev) >> 7
  input  logic [15:0]          upper_limit,    // sat16(32767 + term)
  input  logic [15:0]          lower_limit,    // sat16(-32768 + term)

  output logic [15:0]          filter_output,  // y
  output logic [15:0]          shaped          // u, valid the cycle after shape_valid
);

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (!value[23] && value[22:15] != 8'h00) begin
      return 16'h7FFF;
    end else if (value[23] && value[22:15] != 8'hFF) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ROUNDED SUM
  // The rounding constant 8192 is already in lane 0's accumulator.
  logic [ACC_WIDTH-1:0] rounded_total;
  logic [23:0]          raw;

  assign rounded_total = total_sum + total_carry;
  assign raw = rounded_total[ACC_WIDTH-1:14];

  // SHAPED SUM
  // y + term is formed from the unsaturated sum in parallel, and replaced by
  // the precomputed limits when y itself saturates.
  logic [ACC_WIDTH-1:0] term_row;
  logic [ACC_WIDTH-1:0] shaped_sum;
  logic [ACC_WIDTH-1:0] shaped_carry;
  logic [ACC_WIDTH-1:0] shaped_total;
  logic [23:0]          shaped_raw;

  assign term_row = {{(ACC_WIDTH - 31){shaping_term[16]}}, shaping_term, 14'd0};

  logic [ACC_WIDTH-1:0] majority;

  assign majority = (term_row & total_carry) | (term_row & total_sum) | (total_carry & total_sum);
  assign shaped_sum = term_row ^ total_carry ^ total_sum;
  assign shaped_carry = {majority[ACC_WIDTH-2:0], 1'b0};

  assign shaped_total = shaped_sum + shaped_carry;
  assign shaped_raw = shaped_total[ACC_WIDTH-1:14];

  // REGISTERS
  logic        over_high;
  logic        over_low;
  logic [15:0] shaped_saturated;
  logic        shape_clk;

  prx_clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (shape_valid),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    filter_output <= saturate(raw);
    over_high <= !raw[23] && raw[22:15] != 8'h00;
    over_low <= raw[23] && raw[22:15] != 8'hFF;
    shaped_saturated <= saturate(shaped_raw);
  end

  always_comb begin
    if (over_high) begin
      shaped = upper_limit;
    end else if (over_low) begin
      shaped = lower_limit;
    end else begin
      shaped = shaped_saturated;
    end
  end

endmodule

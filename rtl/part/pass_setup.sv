// Serial precompute of the pass constants that depend only on stored state.
module pass_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        adapt,           // adaptation on for this pass
  input  logic        law,
  input  logic [15:0] previous_error,  // e_prev, zero after a clear
  input  logic [15:0] step_size,       // mu
  input  logic [7:0]  shaping,         // a
  input  logic [15:0] previous_output, // y_prev, zero after a clear

  output logic        done,
  output logic [15:0] gain,            // g
  output logic [23:0] gain_level,      // g * 132 for mu-law, 0 for A-law
  output logic [16:0] shaping_term,    // (a * y_prev) >> 7
  output logic [15:0] upper_limit,     // sat16(32767 + term)
  output logic [15:0] lower_limit      // sat16(-32768 + term)
);

  typedef enum logic [2:0] {
    IDLE,
    GAIN,
    LEVEL,
    TERM,
    LIMIT
  } phase_t;

  // SERIAL MULTIPLIER
  // Two multiplier bits a cycle, most significant first: g = e_prev * mu,
  // then g * 132, then a * y_prev. The top digit of the signed shaping
  // coefficient carries a negative weight.
  phase_t      phase;
  logic [2:0]  count;
  logic [33:0] accumulator;
  logic [17:0] multiplicand;
  logic [15:0] multiplier;
  logic        negative_top;
  logic [33:0] high_term;
  logic [33:0] low_term;
  logic [33:0] next_accumulator;

  assign high_term = multiplier[15] ? 34'($signed({multiplicand, 1'b0})) : 34'd0;
  assign low_term = multiplier[14] ? 34'($signed(multiplicand)) : 34'd0;
  assign next_accumulator = (accumulator << 2) + (negative_top ? -high_term : high_term) + low_term;

  logic busy_clk;

  prx_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (start || phase != IDLE),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
    end else begin
      count <= count - 3'd1;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= GAIN;
            count <= 3'd7;
          end
        end

        GAIN: begin
          if (count == 3'd0) begin
            phase <= LEVEL;
            count <= 3'd3;
          end
        end

        LEVEL: begin
          if (count == 3'd0) begin
            phase <= TERM;
            count <= 3'd3;
          end
        end

        TERM: begin
          if (count == 3'd0) begin
            phase <= LIMIT;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge busy_clk) begin
    if (phase == IDLE) begin
      accumulator <= '0;
      multiplier <= step_size;
      negative_top <= 1'b0;
    end else if (count == 3'd0 && phase != TERM) begin
      accumulator <= '0;
      multiplier <= (phase == GAIN) ? 16'h8400 : {shaping, 8'd0};
      negative_top <= phase == LEVEL;
    end else begin
      accumulator <= next_accumulator;
      multiplier <= {multiplier[13:0], 2'b00};
      negative_top <= 1'b0;
    end
  end

  // RESULTS
  logic load_operand;
  logic load_gain;
  logic load_level;
  logic load_term;
  logic operand_clk;
  logic gain_clk;
  logic level_clk;
  logic term_clk;

  assign load_operand = (phase == IDLE && start) || (phase == GAIN && count == 3'd0)
                        || (phase == LEVEL && count == 3'd0);
  assign load_gain = phase == GAIN && count == 3'd0;
  assign load_level = phase == LEVEL && count == 3'd0;
  assign load_term = phase == TERM && count == 3'd0;

  prx_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load_operand),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (phase == IDLE) begin
      multiplicand <= {{2{previous_error[15]}}, previous_error};
    end else if (phase == GAIN) begin
      multiplicand <= adapt ? {{2{next_accumulator[31]}}, next_accumulator[31:16]} : 18'd0;
    end else begin
      multiplicand <= {{2{previous_output[15]}}, previous_output};
    end
  end

  prx_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (load_gain),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= adapt ? next_accumulator[31:16] : 16'd0;
  end

  prx_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (load_level),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    gain_level <= law ? 24'd0 : next_accumulator[23:0];
  end

  prx_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (load_term),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    shaping_term <= next_accumulator[23:7];
  end

  // LIMITS
  // The term lies between -32512 and 32768, so 32767 + term never falls
  // below zero and term - 32768 never rises above it.
  logic [15:0] raised;
  logic        limit_clk;

  assign raised = shaping_term[15:0] + 16'h7FFF;

  prx_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (phase == LIMIT),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    upper_limit <= (!shaping_term[16] && shaping_term != 17'd0) ? 16'h7FFF : raised;
    lower_limit <= shaping_term[16] ? 16'h8000 : {~shaping_term[15], shaping_term[14:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= phase == LIMIT;
    end
  end

endmodule

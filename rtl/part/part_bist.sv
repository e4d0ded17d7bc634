// March C- engine for the partition's four SRAMs, run in parallel on their BIST ports.
module part_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // PARTITION HANDSHAKE
  output logic        hold,            // stop taking codewords and host accesses
  input  logic        idle,
  output logic        sweep_start,
  input  logic        sweep_busy,

  // BIST PORTS
  output logic        test_enable,
  output logic        test_request,
  output logic        test_write,
  output logic [8:0]  test_address,
  output logic [1:0]  test_pattern,
  input  logic [63:0] line_data,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic [31:0] state_data
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    SETTLE,
    SWEEP
  } phase_t;

  localparam logic [1:0] BACKGROUND = 2'b01;

  logic start_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in <= 1'b0;
    end else begin
      start_in <= bist_start;
    end
  end

  // SEQUENCE
  // ENTER and LEAVE each take two cycles without an access, one on either
  // side of the A_BIST_EN change, as the macro requires.
  phase_t     phase;
  logic       gap;
  logic [2:0] element;
  logic       second;          // write half of a read-write element
  logic [8:0] address;
  logic       element_end;
  logic       down;
  logic       two_ops;
  logic       read_op;
  logic       data_one;        // value written or expected, 0 or 1

  assign down = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign read_op = (element == 3'd5) || (two_ops && !second);
  assign element_end = (two_ops ? second : 1'b1) && (down ? address == 9'd0 : address == 9'h1FF);

  always_comb begin
    case (element)
      3'd0:    data_one = 1'b0;
      3'd1:    data_one = second;
      3'd2:    data_one = !second;
      3'd3:    data_one = second;
      3'd4:    data_one = !second;
      default: data_one = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      gap <= 1'b0;
      element <= '0;
      second <= 1'b0;
      bist_done <= 1'b0;
      hold <= 1'b0;
      sweep_start <= 1'b0;
      test_enable <= 1'b0;
      test_request <= 1'b0;
      test_write <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      test_request <= 1'b0;
      test_write <= 1'b0;

      if (start_in && phase == IDLE) begin
        phase <= DRAIN;
        bist_done <= 1'b0;
        hold <= 1'b1;
      end

      case (phase)
        DRAIN: begin
          if (idle) begin
            phase <= ENTER;
            gap <= 1'b0;
          end
        end

        ENTER: begin
          gap <= 1'b1;
          test_enable <= 1'b1;
          if (gap) begin
            phase <= MARCH;
            element <= '0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          test_request <= 1'b1;
          test_write <= !read_op;

          if (two_ops) begin
            second <= !second;
          end

          if (element_end) begin
            if (element == 3'd5) begin
              phase <= LEAVE;
              gap <= 1'b0;
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        LEAVE: begin
          gap <= 1'b1;
          if (gap) begin
            test_enable <= 1'b0;
            phase <= SETTLE;
            gap <= 1'b0;
          end
        end

        // Hold falls only once the sweep is busy, so that no codeword or host
        // access is taken in the cycle between the two.
        SETTLE: begin
          phase <= SWEEP;
          sweep_start <= 1'b1;
        end

        SWEEP: begin
          hold <= 1'b0;
          if (!sweep_busy && !sweep_start) begin
            phase <= IDLE;
            bist_done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // MARCH ADDRESS AND COMMAND DATA
  logic march_clk;

  prx_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (phase == ENTER || phase == MARCH),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      test_address <= '0;
      test_pattern <= BACKGROUND;
    end else if (phase == ENTER) begin
      address <= '0;
    end else begin
      test_address <= address;
      test_pattern <= data_one ? ~BACKGROUND : BACKGROUND;
      if (element_end) begin
        address <= (element == 3'd2 || element == 3'd3) ? 9'h1FF : 9'h000;
      end else if (!two_ops || second) begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // COMPARE
  // Read data is used a cycle after it reaches the read register.
  logic       check_issued;
  logic       check_now;
  logic [1:0] expected_issued;
  logic [1:0] expected_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check_now <= 1'b0;
      expected_issued <= BACKGROUND;
      expected_now <= BACKGROUND;
    end else begin
      check_issued <= test_request && !test_write;
      check_now <= check_issued;
      expected_issued <= test_pattern;
      expected_now <= expected_issued;
    end
  end

  // Fail bits are sticky until the next start.
  logic clear_fail;
  logic fail_clk;

  assign clear_fail = start_in && phase == IDLE;

  prx_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (clear_fail || check_now),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear_fail) begin
      bist_fail <= '0;
    end else begin
      bist_fail[0] <= bist_fail[0] | (line_data != {32{expected_now}});
      bist_fail[1] <= bist_fail[1] | (bank0_data != {32{expected_now}});
      bist_fail[2] <= bist_fail[2] | (bank1_data != {32{expected_now}});
      bist_fail[3] <= bist_fail[3] | (state_data != {16{expected_now}});
    end
  end

endmodule

// Memory BIST sequencer for the ring SRAMs and the four partitions, and the core-ready bit.
module mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // START
  input  logic            start_register,  // pulse from MBIST_CTRL
  input  logic            start_tap,       // from the TAP, asynchronous

  // PARTITIONS
  input  logic [3:0]      cw_ready,
  input  logic [3:0]      bist_done,
  input  logic [3:0][3:0] bist_fail,
  output logic            bist_start,

  // DATAPATH CONTROL
  input  logic            gather_idle,
  input  logic            packer_idle,
  output logic            core_ready,
  output logic            stop,
  output logic            clear_rings,

  // RING BIST PORTS
  output logic            ring_enable,
  output logic            ring_request,
  output logic            ring_write,
  output logic [8:0]      ring_address,
  output logic [1:0]      ring_pattern,
  input  logic [31:0]     ring_data0,
  input  logic [31:0]     ring_data1,

  // RESULT
  output logic            done,
  output logic [17:0]     fail
);

  localparam logic [1:0] ZERO = 2'b01;  // data background
  localparam logic [1:0] ONE = 2'b10;   // its inverse
  localparam int DELAY_CYCLES = 8;
  localparam int DRAIN_CYCLES = 512;
  localparam int QUIET_CYCLES = 4;
  localparam int FLUSH_CYCLES = 3;

  typedef enum logic [3:0] {
    INIT,      // partitions sweeping after reset
    READY,
    DELAY,     // lets the acknowledge of the starting write reach hclk first
    DRAIN,     // dealer flushes, passes and decisions finish
    STOP,      // gather and packer empty, ring ports idle
    ENABLE,    // BIST port selected, no access
    MARCH,
    FLUSH,     // last reads compared, no access
    DISABLE,   // functional port selected, no access
    PARTS,     // partitions' engines and sweeps finishing
    SWEEP      // waiting for every cw_ready
  } state_t;

  state_t     state;
  logic [9:0] count;
  logic       count_end;
  logic       start;
  logic       accepted;      // a start while a run is in progress is ignored
  logic       start_pending;
  logic       tap_seen;
  logic       tap_last;
  logic [3:0] ready_seen;
  logic [3:0] done_low_seen;
  logic       parts_done;

  // START
  // The TAP leaves its start level high while tck stays stopped after
  // Update-DR. The synchronizer and the edge detector therefore reset high, so
  // only a rise seen after the core reset starts a run, and a level high
  // during or after the reset never does.
  prx_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_tap_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_tap),
    .sync_out (tap_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_last <= 1'b1;
    end else begin
      tap_last <= tap_seen;
    end
  end

  assign start = start_register | (tap_seen & ~tap_last);
  assign accepted = start & ((state == INIT) | (state == READY));

  // MARCH C- ENGINE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic       march_last;
  logic       op_read;
  logic [1:0] op_pattern;
  logic       two_ops;
  logic       descending;
  logic [8:0] address_end;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_end = descending ? 9'd0 : 9'd511;
  assign op_read = two_ops ? ~second : (element == 3'd5);
  assign march_last = (element == 3'd5) & (address == 9'd511);

  always_comb begin
    case (element)
      3'd0:    op_pattern = ZERO;
      3'd1:    op_pattern = second ? ONE : ZERO;
      3'd2:    op_pattern = second ? ZERO : ONE;
      3'd3:    op_pattern = second ? ONE : ZERO;
      3'd4:    op_pattern = second ? ZERO : ONE;
      default: op_pattern = ZERO;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else if (state != MARCH) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else if (two_ops & ~second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (address == address_end) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // RING PORT REGISTERS
  logic ring_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_enable <= 1'b0;
      ring_request <= 1'b0;
      ring_write <= 1'b0;
    end else begin
      ring_enable <= (state == ENABLE) | (state == MARCH) | (state == FLUSH);
      ring_request <= state == MARCH;
      ring_write <= (state == MARCH) & ~op_read;
    end
  end

  prx_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (state == MARCH),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_address <= address;
    ring_pattern <= op_pattern;
  end

  // RING COMPARE
  // Read data is registered in the wrapper and checked two cycles after the
  // request leaves these registers.
  logic [1:0] compare_valid;
  logic [1:0] expect_first;
  logic [1:0] expect_second;
  logic       ring0_fail;
  logic       ring1_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 2'b00;
      expect_first <= ZERO;
      expect_second <= ZERO;
      ring0_fail <= 1'b0;
      ring1_fail <= 1'b0;
    end else begin
      compare_valid <= {compare_valid[0], ring_request & ~ring_write};
      expect_first <= ring_pattern;
      expect_second <= expect_first;
      if (accepted) begin
        ring0_fail <= 1'b0;
        ring1_fail <= 1'b0;
      end else if (compare_valid[1]) begin
        ring0_fail <= ring0_fail | (ring_data0 != {16{expect_second}});
        ring1_fail <= ring1_fail | (ring_data1 != {16{expect_second}});
      end
    end
  end

  // SEQUENCE
  assign count_end = (state == DELAY) ? (count == 10'(DELAY_CYCLES - 1))
                   : (state == DRAIN) ? (count == 10'(DRAIN_CYCLES - 1))
                   : (state == STOP) ? (count == 10'(QUIET_CYCLES - 1))
                   : (count == 10'(FLUSH_CYCLES - 1));
  assign parts_done = &(done_low_seen & bist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      count <= 10'd0;
      core_ready <= 1'b0;
      stop <= 1'b0;
      bist_start <= 1'b0;
      clear_rings <= 1'b0;
      start_pending <= 1'b0;
      ready_seen <= 4'b0000;
      done_low_seen <= 4'b0000;
    end else begin
      bist_start <= 1'b0;
      clear_rings <= 1'b0;
      count <= count + 10'd1;
      ready_seen <= ready_seen | cw_ready;
      done_low_seen <= done_low_seen | ~bist_done;
      case (state)
        INIT: begin
          if (start) begin
            start_pending <= 1'b1;
          end
          if (&ready_seen) begin
            count <= 10'd0;
            if (start_pending | start) begin
              state <= DRAIN;
              start_pending <= 1'b0;
            end else begin
              state <= READY;
              core_ready <= 1'b1;
            end
          end
        end

        READY: begin
          if (start) begin
            state <= DELAY;
            count <= 10'd0;
          end
        end

        DELAY: begin
          if (count_end) begin
            state <= DRAIN;
            count <= 10'd0;
            core_ready <= 1'b0;
          end
        end

        DRAIN: begin
          if (count_end) begin
            state <= STOP;
            count <= 10'd0;
            stop <= 1'b1;
          end
        end

        STOP: begin
          if (~gather_idle | ~packer_idle) begin
            count <= 10'd0;
          end else if (count_end) begin
            state <= ENABLE;
            bist_start <= 1'b1;
            done_low_seen <= 4'b0000;
          end
        end

        ENABLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (march_last) begin
            state <= FLUSH;
            count <= 10'd0;
          end
        end

        FLUSH: begin
          if (count_end) begin
            state <= DISABLE;
          end
        end

        DISABLE: begin
          state <= PARTS;
          clear_rings <= 1'b1;
        end

        PARTS: begin
          if (parts_done) begin
            state <= SWEEP;
            ready_seen <= 4'b0000;
          end
        end

        SWEEP: begin
          if (&ready_seen) begin
            state <= READY;
            core_ready <= 1'b1;
            stop <= 1'b0;
          end
        end

        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  // RESULT
  // Fail bits settle in the cycle before done rises, since the TAP takes
  // them as held data behind the synchronized done bit.
  logic [15:0] part_fail;
  logic        result_clk;

  prx_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accepted | ((state == PARTS) & parts_done)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_fail <= 16'd0;
    end else if (accepted) begin
      part_fail <= 16'd0;
    end else begin
      part_fail <= bist_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (accepted) begin
      done <= 1'b0;
    end else if (state == SWEEP) begin
      done <= 1'b1;
    end
  end

  assign fail = {ring1_fail, ring0_fail, part_fail};

endmodule

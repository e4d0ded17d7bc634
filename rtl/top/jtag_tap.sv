// IEEE 1149.1 test access port with IDCODE, BYPASS and the two MBIST data registers.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST
  input  logic        mbist_done,    // core domain
  input  logic [17:0] mbist_fail,    // held data, settled before done rises
  output logic        mbist_start
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A55_0001;
  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        done_seen;
  logic        data_load;
  logic        data_clk;
  logic        ir_load;
  logic        ir_clk;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      RUN_TEST_IDLE: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      SELECT_DR: begin
        if (tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end

      CAPTURE_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      SHIFT_DR: begin
        if (tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      EXIT1_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end

      PAUSE_DR: begin
        if (tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end

      EXIT2_DR: begin
        if (tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end

      UPDATE_DR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end

      SELECT_IR: begin
        if (tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end

      CAPTURE_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      SHIFT_IR: begin
        if (tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      EXIT1_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end

      PAUSE_IR: begin
        if (tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end

      EXIT2_IR: begin
        if (tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end

      UPDATE_IR: begin
        if (tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      default: begin
        state_next = TEST_LOGIC_RESET;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  assign ir_load = (state == CAPTURE_IR) | (state == SHIFT_IR);

  prx_clock_gate u_ir_gate (
    .clk         (tck),
    .enable      (ir_load),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IDCODE;
    end else begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // DATA REGISTERS
  // Only done crosses through a synchronizer. The fail bits are captured
  // beside it and read as zero until done is seen.
  prx_sync #(.WIDTH(1), .STAGES(2)) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_done),
    .sync_out (done_seen)
  );

  assign data_load = (state == CAPTURE_DR) | (state == SHIFT_DR);

  prx_clock_gate u_data_gate (
    .clk         (tck),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= IDCODE_VALUE;
        MBIST_STATUS: data_shift <= {13'd0, mbist_fail & {18{done_seen}}, done_seen};
        default:      data_shift <= 32'd0;
      endcase
    end else begin
      case (instruction)
        IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift <= {13'd0, tdi, data_shift[18:1]};
        default:      data_shift <= {31'd0, tdi};
      endcase
    end
  end

  // MBIST START
  // One tck period is several core periods, so a one-cycle pulse is always
  // seen by the core's synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= (state == UPDATE_DR) & (instruction == MBIST_CTRL) & data_shift[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

// TAP DRIVER
// TMS and TDI change on the falling edge of TCK; TDO is taken on the rising edge.
localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS       = 4'b1111;
localparam logic [31:0] TAP_IDCODE     = 32'h1A55_0001;

task automatic tap_clock(logic tms, logic tdi, output logic tdo);
  @(negedge jtag_tck);
  jtag_tms = tms;
  jtag_tdi = tdi;
  @(posedge jtag_tck);
  tdo = jtag_tdo;
endtask

task automatic tap_reset_to_idle();
  logic tdo;
  repeat (5) tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
endtask

// From Run-Test/Idle through Shift-IR, back to Run-Test/Idle; returns the captured value.
task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
  logic tdo;
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  for (int i = 0; i < 4; i++) begin
    tap_clock(i == 3, code[i], tdo);
    captured[i] = tdo;
  end
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
endtask

task automatic tap_data(int length, logic [63:0] shift_in, output logic [63:0] shift_out);
  logic tdo;
  shift_out = '0;
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
  for (int i = 0; i < length; i++) begin
    tap_clock(i == length - 1, shift_in[i], tdo);
    shift_out[i] = tdo;
  end
  tap_clock(1'b1, 1'b0, tdo);
  tap_clock(1'b0, 1'b0, tdo);
endtask

task automatic tap_select(logic [3:0] code);
  logic [3:0] captured;
  tap_instruction(code, captured);
  if (captured !== 4'b0001) begin
    fail($sformatf("TAP: instruction register captured %b, expected 0001", captured));
  end
endtask

task automatic tap_expect_idcode();
  logic [63:0] value;
  tap_data(32, 64'd0, value);
  if (value[31:0] !== TAP_IDCODE) begin
    fail($sformatf("TAP: IDCODE 0x%08h, expected 0x%08h", value[31:0], TAP_IDCODE));
  end
endtask

task automatic tap_expect_bypass(logic [3:0] code);
  logic [63:0] value;
  tap_select(code);
  tap_data(9, 64'h0B5, value);
  if (value[8:0] !== {8'hB5, 1'b0}) begin
    fail($sformatf("TAP: instruction %b shifted %b, expected the one-bit bypass %b", code, value[8:0], {8'hB5, 1'b0}));
  end
endtask

task automatic tap_bist_status(output logic done, output logic [17:0] fails);
  logic [63:0] value;
  tap_data(19, 64'd0, value);
  done = value[0];
  fails = value[18:1];
endtask

task automatic tap_bist_start();
  logic [63:0] value;
  tap_select(IR_MBIST_CTRL);
  tap_data(1, 64'd1, value);
  if (ahb_verbose) $display("%t TAP: BIST start updated", $realtime);
  tap_select(IR_MBIST_STATUS);
endtask

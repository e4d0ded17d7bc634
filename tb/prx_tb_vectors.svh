// VECTOR FILES
// Written by tests/gen_cases.py into tests/cases/<test>/, or for the built-in
// runs by prx_tb_runs.svh.
localparam int HIGHWAY_MAX  = 65536;
localparam int ACTION_MAX   = 16384;
localparam int EXPECTED_MAX = 65536;

// Highway script word: [31:28] operation, [23:16] slot, [15:8] code, [4:0] mframe,
// or [23:0] a count for the operations that take one.
localparam logic [3:0] HW_CODEWORD   = 4'd0;
localparam logic [3:0] HW_IDLE       = 4'd1;
localparam logic [3:0] HW_MARK_WAIT  = 4'd2;
localparam logic [3:0] HW_MARK_GO    = 4'd3;
localparam logic [3:0] HW_TDM_RESET  = 4'd4;
localparam logic [3:0] HW_CORE_RESET = 4'd5;
localparam logic [3:0] HW_END        = 4'd15;

// Action word: [103:88] marker, [87:80] kind, [79:64] address, [63:32] mask or argument, [31:0] data.
localparam logic [7:0] ACT_WRITE       = 8'd0;
localparam logic [7:0] ACT_READ        = 8'd1;
localparam logic [7:0] ACT_WRITE_ERROR = 8'd2;
localparam logic [7:0] ACT_READ_ERROR  = 8'd3;
localparam logic [7:0] ACT_STEP        = 8'd4;
localparam logic [7:0] ACT_END         = 8'd5;
localparam logic [7:0] ACT_LIMIT       = 8'd6;

// Actions under this marker are the workload's background reads.
localparam int BUSY_MARKER = 16'hFFFF;

// Expected egress word: [63:56] flags, [40] last, [39:32] call, [31:0] data.
localparam int EXP_OPTIONAL  = 56;  // the packet may be missing
localparam int EXP_UNCHECKED = 57;  // any data is accepted
localparam int EXP_END       = 63;

logic [31:0] highway_script [HIGHWAY_MAX];
logic [103:0] action_list [ACTION_MAX];
logic [63:0] expected_words [EXPECTED_MAX];

int  highway_length;
int  action_length;
int  expected_length;
real watchdog_us;
bit  vectors_loaded;

initial vectors_loaded = 1'b0;

task automatic load_vectors();
  for (int i = 0; i < HIGHWAY_MAX; i++) highway_script[i] = {HW_END, 28'd0};
  for (int i = 0; i < ACTION_MAX; i++) action_list[i] = {16'd0, ACT_END, 80'd0};
  for (int i = 0; i < EXPECTED_MAX; i++) expected_words[i] = 64'd1 << EXP_END;

  if (builtin_run(test_name)) begin
    build_builtin(test_name);
  end else begin
    $readmemh({case_dir, "/highway.hex"}, highway_script);
    $readmemh({case_dir, "/actions.hex"}, action_list);
    $readmemh({case_dir, "/egress.hex"}, expected_words);
  end

  highway_length = 0;
  while (highway_length < HIGHWAY_MAX && highway_script[highway_length][31:28] != HW_END) highway_length++;
  action_length = 0;
  while (action_length < ACTION_MAX && action_list[action_length][87:80] != ACT_END) action_length++;
  expected_length = 0;
  while (expected_length < EXPECTED_MAX && !expected_words[expected_length][EXP_END]) expected_length++;
  if (test_name == "counts") counts_extend();

  watchdog_us = 1000.0;
  for (int i = 0; i < action_length; i++) begin
    if (action_list[i][87:80] == ACT_LIMIT) watchdog_us = real'(action_list[i][31:0]);
  end
  ahb_find_busy_list();

  if (action_length == 0) begin
    fail($sformatf("no vectors under %s", case_dir));
  end
  egress_build_lists();
  vectors_loaded = 1'b1;
endtask

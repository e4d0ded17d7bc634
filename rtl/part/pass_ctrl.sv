// Pass sequencing, state read-ahead and write-back, SRAM commands and the init sweep.
module pass_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CODEWORD QUEUE
  input  logic        queue_valid,
  input  logic [7:0]  queue_code,
  input  logic [5:0]  queue_slot,
  input  logic [3:0]  queue_seq,
  input  logic [4:0]  queue_mframe,
  output logic        queue_pop,
  output logic        accept,

  input  logic [2:0]  egress_count,

  // HOST ACCESS TO THE STATE STORE
  input  logic        host_request,
  input  logic        host_write,
  input  logic [8:0]  host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  // BIST HANDSHAKE
  input  logic        bist_hold,
  input  logic        sweep_start,
  output logic        sweep_busy,
  output logic        idle,

  // MONITORS
  output logic        pass_started,
  output logic        pass_ended,
  output logic [7:0]  pass_length,
  output logic [7:0]  latency,

  // DELAY LINE COMMANDS
  output logic        line_request,
  output logic        line_write,
  output logic [8:0]  line_address,
  output logic [63:0] line_wdata,
  output logic [63:0] line_mask,

  // COEFFICIENT BANK COMMANDS
  output logic [1:0]  bank_request,
  output logic [1:0]  bank_write,
  output logic [8:0]  bank_address [2],

  // STATE STORE COMMANDS
  output logic        state_request,
  output logic        state_write,
  output logic [8:0]  state_address,
  output logic [31:0] state_wdata,
  input  logic [31:0] state_rdata,

  // TAP WINDOW
  output logic        align_valid,
  output logic [4:0]  align_offset,
  output logic [LANES-1:0] align_lanes,
  output logic        align_from_head,
  output logic        align_law,
  output logic        keep_head,
  output logic        keep_line,
  output logic        keep_substitute,
  output logic        keep_from_head,
  output logic [7:0]  new_code,
  output logic [2:0]  head_byte,

  // LANES
  output logic        multiply_valid,
  output logic        multiply_update,
  output logic        multiply_first,
  output logic [LANES-1:0][2:0] lane_select,   // bank and tap position of each lane
  output logic [LANES-1:0] lane_enable,
  output logic        coefficient_clear,
  output logic        coefficient_unit,
  output logic [15:0] step,
  output logic [23:0] step_level,
  output logic        sweep,
  output logic        rounding_mu,     // lane 0 starts with the mu-law constants

  // FILTER TAIL
  output logic        correct_valid,
  output logic        correct_first,
  output logic        resolve_valid,
  output logic        sum_valid,
  output logic        shape_valid,
  output logic        slice_valid,
  output logic        pass_law,
  output logic [1:0]  pass_pad,
  output logic        pass_robbed,
  output logic [16:0] shaping_term,
  output logic [15:0] upper_limit,
  output logic [15:0] lower_limit,

  // DETECTOR CONTEXT
  output logic        pass_enabled,
  output logic [5:0]  pass_head,
  output logic [1:0]  pass_restart_tag,
  output logic [1:0]  pass_restart_seen,
  output logic [15:0] pass_previous_error,
  output logic [31:0] pass_detector,
  output logic [15:0] pass_count,
  output logic [2:0]  pass_phase,
  output logic [3:0]  pass_seq,
  output logic [5:0]  pass_slot,

  // WRITE-BACK DATA
  input  logic [15:0] filter_output,
  input  logic [31:0] history_word,
  input  logic [7:0]  octet,
  input  logic [31:0] detector_next,
  input  logic [31:0] count_word
);

  // SCHEDULE
  // The filter phase takes ceil(64 / LANES) cycles. Everything after it is
  // placed relative to its end, and the update phase starts when it ends.
  localparam int FILTER_CYCLES = (64 + LANES - 1) / LANES;
  localparam int LAST_CYCLE = FILTER_CYCLES + 15;

  // Highest delay-line word, counted from the head word, that filter cycle
  // j needs for any head position. Word 8 is the head word again.
  function automatic int top_word(int j);
    int last_tap;
    last_tap = (LANES * j + LANES - 1 > 63) ? 63 : LANES * j + LANES - 1;
    return (last_tap + 7) / 8;
  endfunction

  function automatic int first_cycle_of(int word);
    for (int j = 0; j < FILTER_CYCLES; j++) begin
      if (top_word(j) >= word) begin
        return j;
      end
    end
    return FILTER_CYCLES;
  endfunction

  // The codeword goes into the first free delay-line cycle after the
  // head word has been read.
  function automatic int line_write_cycle();
    for (int c = 2; c < 16; c++) begin
      int hit;
      hit = 0;
      for (int w = 1; w < 8; w++) begin
        if (first_cycle_of(w) + 1 == c) begin
          hit = 1;
        end
      end
      if (hit == 0) begin
        return c;
      end
    end
    return 16;
  endfunction

  localparam int LINE_WRITE_CYCLE = line_write_cycle();

  // FREE-RUNNING TIME
  logic [7:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // SWEEP
  logic       sweep_active;
  logic [8:0] sweep_address;
  logic       sweep_clk;

  prx_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active || sweep_start),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // The sweep address wraps to zero at the end of every sweep.
  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_active <= sweep_active ? sweep_address != 9'h1FF : 1'b1;
      sweep_address <= sweep_active ? sweep_address + 9'd1 : 9'd0;
    end
  end

  assign sweep_busy = sweep_active;
  assign sweep = sweep_active;
  assign accept = !sweep_active && !bist_hold;

  // CONTEXTS
  // NEXT holds the queued pass during its state read-ahead and setup. PASS
  // holds the running pass from its first delay-line read to its last state
  // write, cycle LAST_CYCLE. UPDATE holds what the update phase still needs
  // after the next pass has started, for 23 cycles from cycle FILTER_CYCLES.
  logic        next_valid;
  logic        next_ready;
  logic [5:0]  next_slot;
  logic [7:0]  next_code;
  logic [3:0]  next_seq;
  logic [4:0]  next_mframe;
  logic [2:0]  next_issue;
  logic [2:0]  next_captured;
  logic        next_setup;
  logic        next_waiting;
  logic [4:0]  next_control;    // restart tag, adapt, law, enable
  logic [23:0] next_step;
  logic [24:0] next_history;    // e_prev, restart_seen, enabled_seen and head
  logic [15:0] next_shaping;
  logic [23:0] next_decisions;
  logic [31:0] next_detector;
  logic [15:0] next_count;

  logic        pass_active;
  logic [4:0]  pass_cycle;
  logic [7:0]  pass_code;
  logic        pass_clear;
  logic [23:0] pass_decisions;
  logic [7:0]  pass_start_time;

  logic        update_active;
  logic [4:0]  update_cycle;
  logic [5:0]  update_slot;
  logic [5:0]  update_head;
  logic        update_law;
  logic        update_clear;
  logic [7:0]  update_start_time;

  // NEXT DERIVED
  logic        next_enabled;
  logic        next_law;
  logic        next_clear;
  logic [15:0] next_error;
  logic [15:0] next_previous_output;

  assign next_enabled = next_control[0];
  assign next_law = next_control[1];
  assign next_clear = next_enabled && (!next_history[6] || next_control[4:3] != next_history[8:7]);
  assign next_error = next_clear ? 16'd0 : next_history[24:9];
  assign next_previous_output = next_clear ? 16'd0 : next_shaping;

  // PASS START
  logic       start;
  logic       pending_decision;
  logic [3:0] outstanding;

  assign pending_decision = pass_active && pass_enabled && pass_cycle <= 5'(FILTER_CYCLES + 12);
  assign outstanding = {1'b0, egress_count} + 4'(pending_decision);

  // The previous update phase writes the banks up to its cycle 22. With
  // four lanes the filter reads one bank a cycle, and a filter that starts an
  // odd number of cycles after cycle 31 would read the bank that is being
  // written, so starts in update cycles 16 and 18 wait. With more lanes the
  // filter reads both banks, so it waits for the last write.
  logic bank_clash;
  logic pass_free;

  if (LANES == 4) begin : g_overlap
    assign bank_clash = update_active && (update_cycle == 5'd16 || update_cycle == 5'd18);
    assign pass_free = !pass_active || pass_cycle == 5'(LAST_CYCLE);
  end else begin : g_no_overlap
    assign bank_clash = update_active && update_cycle < 5'd20;
    assign pass_free = !pass_active;
  end

  assign start = next_ready && pass_free && !bank_clash && outstanding <= 4'd2;

  assign pass_started = start;

  // SLOT OCCUPANCY
  // A slot is in flight from its first state read to its last write-back.
  function automatic logic in_flight(input logic [5:0] slot);
    return (next_valid && next_slot == slot) || (pass_active && pass_slot == slot);
  endfunction

  logic host_held;
  logic host_blocks_queue;

  assign host_held = host_write && host_address[2:0] >= 3'd2 && host_address[2:0] <= 3'd6
                     && in_flight(host_address[8:3]);
  assign host_blocks_queue = host_request && host_write && host_address[8:3] == queue_slot;

  // READ-AHEAD START
  assign queue_pop = queue_valid && !next_valid && !sweep_active
                     && !in_flight(queue_slot) && !host_blocks_queue;

  // STATE PORT ARBITRATION
  // Write-backs come first, at fixed cycles of the pass. The host comes
  // before the read-ahead, so that a held write lands before the slot's
  // next state read.
  logic [4:0] pass_next_cycle;
  logic       writeback;
  logic [2:0] writeback_word;
  logic [31:0] writeback_data;
  logic       host_granted;
  logic       host_grant;
  logic       host_reject;
  logic       readahead;

  assign pass_next_cycle = pass_cycle + 5'd1;

  always_comb begin
    writeback = 1'b0;
    writeback_word = 3'd2;
    writeback_data = history_word;
    if (pass_active) begin
      case (32'(pass_next_cycle) - FILTER_CYCLES)
        11: begin
          writeback = pass_enabled;
          writeback_word = 3'd3;
          writeback_data = {16'd0, filter_output};
        end
        12: begin
          writeback = pass_enabled;
          writeback_word = 3'd4;
          writeback_data = {pass_decisions[23:0], octet};
        end
        13: begin
          writeback = pass_enabled;
          writeback_word = 3'd5;
          writeback_data = detector_next;
        end
        14: begin
          writeback = pass_enabled;
          writeback_word = 3'd6;
          writeback_data = count_word;
        end
        15: begin
          writeback = 1'b1;
          writeback_word = 3'd2;
          writeback_data = history_word;
        end
        default: begin
        end
      endcase
    end
  end

  assign host_reject = host_request && !host_granted && (sweep_active || (bist_hold && idle));
  assign host_grant = host_request && !host_granted && !host_reject && !host_held && !writeback;
  assign readahead = next_valid && next_issue != 3'd7 && !sweep_active && !writeback && !host_grant;

  // STATE COMMAND REGISTER
  logic state_clk;

  prx_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (sweep_active || writeback || host_grant || readahead),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (sweep_active) begin
      state_address <= sweep_address;
    end else if (writeback) begin
      state_address <= {pass_slot, writeback_word};
    end else if (host_grant) begin
      state_address <= host_address;
    end else begin
      state_address <= {next_slot, next_issue};
    end
  end

  logic state_data_clk;

  prx_clock_gate u_state_data_gate (
    .clk         (clk),
    .enable      (sweep_active || writeback || (host_grant && host_write)),
    .test_enable (scan_en),
    .gated_clk   (state_data_clk)
  );

  always_ff @(posedge state_data_clk) begin
    if (sweep_active) begin
      state_wdata <= '0;
    end else if (writeback) begin
      state_wdata <= writeback_data;
    end else begin
      state_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_request <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_request <= sweep_active || writeback || host_grant || readahead;
      state_write <= sweep_active || writeback || (host_grant && host_write);
    end
  end

  // STATE READ RETURN
  // A read's data is in the read register two cycles after its command.
  logic [1:0] read_host;
  logic       host_read_done;
  logic [2:0] read_ahead;
  logic [2:0] read_word [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_host <= '0;
      read_ahead <= '0;
      host_read_done <= 1'b0;
      host_granted <= 1'b0;
      host_done <= 1'b0;
    end else begin
      read_host <= {read_host[0], host_grant && !host_write};
      read_ahead <= {read_ahead[1:0], readahead};
      host_done <= host_reject || (host_grant && host_write) || read_host[1];
      host_read_done <= read_host[1];
      if (host_grant || host_reject) begin
        host_granted <= 1'b1;
      end else if (host_done) begin
        host_granted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= next_issue;
    read_word[1] <= read_word[0];
    read_word[2] <= read_word[1];
  end

  assign host_rdata = host_read_done ? state_rdata : 32'd0;

  // NEXT CONTEXT
  logic setup_done;
  logic queue_clk;

  prx_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    next_slot <= queue_slot;
    next_code <= queue_code;
    next_seq <= queue_seq;
    next_mframe <= queue_mframe;
  end

  logic [6:0] capture;

  for (genvar w = 0; w < 7; w++) begin : g_capture
    logic word_clk;

    assign capture[w] = read_ahead[2] && read_word[2] == 3'(w);

    prx_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (capture[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    if (w == 0) begin : g_control
      always_ff @(posedge word_clk) begin
        next_control <= {state_rdata[5:4], state_rdata[2:0]};
      end
    end else if (w == 1) begin : g_step
      always_ff @(posedge word_clk) begin
        next_step <= state_rdata[23:0];
      end
    end else if (w == 2) begin : g_history
      always_ff @(posedge word_clk) begin
        next_history <= {state_rdata[31:16], state_rdata[9:8], state_rdata[6:0]};
      end
    end else if (w == 3) begin : g_shaping
      always_ff @(posedge word_clk) begin
        next_shaping <= state_rdata[15:0];
      end
    end else if (w == 4) begin : g_decisions
      always_ff @(posedge word_clk) begin
        next_decisions <= state_rdata[23:0];
      end
    end else if (w == 5) begin : g_detector
      always_ff @(posedge word_clk) begin
        next_detector <= state_rdata;
      end
    end else begin : g_count
      always_ff @(posedge word_clk) begin
        next_count <= state_rdata[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
      next_issue <= '0;
      next_captured <= '0;
      next_waiting <= 1'b0;
    end else begin
      if (next_setup) begin
        next_waiting <= 1'b0;
      end
      if (queue_pop) begin
        next_valid <= 1'b1;
        next_issue <= '0;
        next_captured <= '0;
      end else if (start) begin
        next_valid <= 1'b0;
        next_ready <= 1'b0;
      end else begin
        if (readahead) begin
          next_issue <= next_issue + 3'd1;
        end
        if (read_ahead[2]) begin
          next_captured <= next_captured + 3'd1;
          next_waiting <= next_captured == 3'd6;
        end
        if (setup_done) begin
          next_ready <= 1'b1;
        end
      end
    end
  end

  // The setup's results serve the running pass until the update context
  // has copied g and the shaping stage has used the term and limits, so
  // the next setup starts no earlier than pass cycle FILTER_CYCLES - 8.
  assign next_setup = next_waiting && (!pass_active || pass_cycle >= 5'(FILTER_CYCLES - 8));

  logic [15:0] setup_gain;
  logic [23:0] setup_gain_level;

  pass_setup u_setup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (next_setup),
    .adapt           (next_enabled && next_control[2]),
    .law             (next_law),
    .previous_error  (next_error),
    .step_size       (next_step[15:0]),
    .shaping         (next_step[23:16]),
    .previous_output (next_previous_output),
    .done            (setup_done),
    .gain            (setup_gain),
    .gain_level      (setup_gain_level),
    .shaping_term    (shaping_term),
    .upper_limit     (upper_limit),
    .lower_limit     (lower_limit)
  );

  // PASS CONTEXT
  logic [31:0] cleared_detector;
  logic [2:0]  next_phase;
  logic [1:0]  stored_pad;

  assign cleared_detector = next_clear ? 32'd0 : next_detector;
  assign stored_pad = cleared_detector[1:0];

  always_comb begin
    next_phase = 3'd0;
    for (int i = 0; i < 32; i++) begin
      if (next_mframe == 5'(i)) begin
        next_phase = 3'(i % 6);
      end
    end
  end

  logic pass_clk;

  prx_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_slot <= next_slot;
    pass_code <= next_code;
    pass_seq <= next_seq;
    pass_phase <= next_phase;
    pass_head <= next_history[5:0];
    pass_enabled <= next_enabled;
    pass_law <= next_law;
    pass_clear <= next_clear;
    pass_restart_tag <= next_control[4:3];
    pass_restart_seen <= next_history[8:7];
    pass_previous_error <= next_history[24:9];
    pass_decisions <= next_clear ? 24'd0 : next_decisions;
    pass_detector <= cleared_detector;
    pass_count <= next_clear ? 16'd0 : next_count;
    pass_pad <= (stored_pad == 2'd3) ? 2'd0 : stored_pad;
    pass_robbed <= cleared_detector[8 + next_phase];
    pass_start_time <= now + 8'd1;
  end

  logic pass_count_clk;

  prx_clock_gate u_pass_count_gate (
    .clk         (clk),
    .enable      (start || pass_active),
    .test_enable (scan_en),
    .gated_clk   (pass_count_clk)
  );

  always_ff @(posedge pass_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_cycle <= '0;
    end else if (start) begin
      pass_active <= 1'b1;
      pass_cycle <= '0;
    end else begin
      pass_active <= pass_cycle != 5'(LAST_CYCLE);
      pass_cycle <= pass_cycle + 5'd1;
    end
  end

  // UPDATE CONTEXT
  logic update_load;
  logic update_clk;

  assign update_load = pass_active && pass_cycle == 5'(FILTER_CYCLES - 1);

  prx_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_slot <= pass_slot;
    update_head <= pass_head;
    update_law <= pass_law;
    update_clear <= pass_clear;
    step <= setup_gain;
    step_level <= setup_gain_level;
    update_start_time <= pass_start_time;
  end

  logic update_count_clk;

  prx_clock_gate u_update_count_gate (
    .clk         (clk),
    .enable      (update_load || update_active),
    .test_enable (scan_en),
    .gated_clk   (update_count_clk)
  );

  always_ff @(posedge update_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_cycle <= '0;
    end else if (update_load) begin
      update_active <= 1'b1;
      update_cycle <= '0;
    end else begin
      update_active <= update_cycle != 5'd22;
      update_cycle <= update_cycle + 5'd1;
    end
  end

  // SRAM COMMANDS FOR THE NEXT CYCLE
  // The filter side counts pass cycles and the update side its own cycles,
  // and each decodes the count of the coming cycle.
  logic       filter_next;
  logic [4:0] filter_step;
  logic       update_next;
  logic [4:0] update_step;
  logic [5:0] filter_slot;
  logic [5:0] filter_head;

  assign filter_next = start || (pass_active && pass_cycle != 5'(LAST_CYCLE));
  assign filter_step = start ? 5'd0 : pass_next_cycle;
  assign update_next = update_load || (update_active && update_cycle != 5'd22);
  assign update_step = update_load ? 5'd0 : update_cycle + 5'd1;
  assign filter_slot = start ? next_slot : pass_slot;
  assign filter_head = start ? next_history[5:0] : pass_head;

  // The update phase reads words 1 to 7 in its odd cycles 1 to 13. The
  // filter reads the head word first and then each word early enough for
  // the worst head position. Both keep the head word for the wrap.
  function automatic logic update_line_read_at(input logic [4:0] cycle);
    return cycle[0] && cycle <= 5'd13;
  endfunction

  function automatic logic [3:0] filter_line_word_at(input logic [4:0] cycle);
    logic [3:0] result;
    result = (cycle == 5'd0) ? 4'b1000 : 4'b0000;
    for (int w = 1; w < 8; w++) begin
      if (32'(cycle) == first_cycle_of(w) + 1) begin
        result = {1'b1, 3'(w)};
      end
    end
    return result;
  endfunction

  logic [3:0] filter_line_word;
  logic       filter_line_read;
  logic       filter_line_write;
  logic       update_line_read;
  logic [2:0] update_line_word;
  logic       update_bank_read;
  logic       update_bank_write;
  logic [3:0] update_read_group;
  logic [3:0] update_write_group;

  assign filter_line_word = filter_line_word_at(filter_step);
  assign filter_line_read = filter_next && filter_line_word[3];
  assign filter_line_write = filter_next && filter_step == 5'(LINE_WRITE_CYCLE);
  assign update_line_read = update_next && update_line_read_at(update_step);
  assign update_line_word = 3'(({1'b0, update_step} + 6'd1) >> 1);
  assign update_bank_read = update_next && update_step >= 5'd2 && update_step <= 5'd17;
  assign update_bank_write = update_next && update_step >= 5'd7;
  assign update_read_group = 4'(update_step - 5'd2);
  assign update_write_group = 4'(update_step - 5'd7);

  // Filter groups of each bank: one group a cycle with four lanes, the
  // group of the cycle's first tap and the one after it otherwise.
  logic [1:0] filter_bank_read;
  logic [3:0] filter_group [2];

  if (LANES == 4) begin : g_one_bank
    logic       reading;
    logic [3:0] group;

    assign reading = filter_next && filter_step >= 5'd2 && filter_step <= 5'd17;
    assign group = 4'(filter_step - 5'd2);
    assign filter_bank_read[0] = reading && !group[0];
    assign filter_bank_read[1] = reading && group[0];
    assign filter_group[0] = group;
    assign filter_group[1] = group;
  end else begin : g_two_banks
    logic       reading;
    logic [4:0] cycle;
    logic [6:0] first_tap;
    logic [4:0] low_group;
    logic [4:0] high_group;

    assign cycle = filter_step - 5'd2;
    assign reading = filter_next && filter_step >= 5'd2 && filter_step < 5'(FILTER_CYCLES + 2);
    assign first_tap = 7'(32'(cycle) * LANES);
    assign low_group = 5'(first_tap >> 2);
    assign high_group = low_group + 5'd1;

    for (genvar b = 0; b < 2; b++) begin : g_bank_group
      assign filter_group[b] = (low_group[0] == 1'(b)) ? low_group[3:0] : high_group[3:0];
      assign filter_bank_read[b] = reading && ((low_group[0] == 1'(b)) || high_group <= 5'd15);
    end
  end

  // DELAY LINE
  logic line_clk;

  prx_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (sweep_active || filter_line_read || filter_line_write || update_line_read),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (sweep_active) begin
      line_address <= sweep_address;
    end else if (filter_line_write) begin
      line_address <= {filter_slot, filter_head[5:3]};
    end else if (filter_line_read) begin
      line_address <= {filter_slot, filter_head[5:3] - filter_line_word[2:0]};
    end else begin
      line_address <= {update_slot, update_head[5:3] - update_line_word};
    end
  end

  // The codeword and the byte enables each come from one register and fan
  // out to all 64 data and mask pins of the macro.
  logic       line_data_clk;
  logic [7:0] line_code;
  logic [7:0] line_bytes;

  prx_clock_gate u_line_data_gate (
    .clk         (clk),
    .enable      (sweep_active || filter_line_write),
    .test_enable (scan_en),
    .gated_clk   (line_data_clk)
  );

  always_ff @(posedge line_data_clk) begin
    if (sweep_active) begin
      line_code <= '0;
      line_bytes <= '1;
    end else begin
      line_code <= pass_code;
      line_bytes <= 8'd1 << filter_head[2:0];
    end
  end

  assign line_wdata = {8{line_code}};

  for (genvar b = 0; b < 8; b++) begin : g_line_mask
    assign line_mask[8*b +: 8] = {8{line_bytes[b]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_request <= 1'b0;
      line_write <= 1'b0;
    end else begin
      line_request <= sweep_active || filter_line_read || filter_line_write || update_line_read;
      line_write <= sweep_active || filter_line_write;
    end
  end

  // COEFFICIENT BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic filter_hit;
    logic read_hit;
    logic write_hit;
    logic bank_clk;

    assign filter_hit = filter_bank_read[b];
    assign read_hit = update_bank_read && update_read_group[0] == 1'(b);
    assign write_hit = update_bank_write && update_write_group[0] == 1'(b);

    prx_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (sweep_active || filter_hit || read_hit || write_hit),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [8:0] address;

    always_ff @(posedge bank_clk) begin
      if (sweep_active) begin
        address <= sweep_address;
      end else if (filter_hit) begin
        address <= {filter_slot, filter_group[b][3:1]};
      end else if (read_hit) begin
        address <= {update_slot, update_read_group[3:1]};
      end else begin
        address <= {update_slot, update_write_group[3:1]};
      end
    end

    assign bank_address[b] = address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_request[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_request[b] <= sweep_active || filter_hit || read_hit || write_hit;
        bank_write[b] <= sweep_active || write_hit;
      end
    end
  end

  // DATAPATH CONTROL
  // Every control is decoded from the next cycle's counts and registered,
  // so the lanes see flop outputs only.
  logic        filter_align_next;
  logic        update_align_next;
  logic        filter_multiply_next;
  logic        update_multiply_next;
  logic [4:0]  align_step;
  logic [4:0]  multiply_step;
  logic [3:0]  align_top;
  logic [3:0]  following_top;
  logic [7:0]  align_first_tap;
  logic [7:0]  multiply_first_tap;
  logic [4:0]  window_start;

  assign filter_align_next = filter_next && filter_step >= 5'd3 && filter_step < 5'(FILTER_CYCLES + 3);
  assign update_align_next = update_next && update_step >= 5'd3 && update_step <= 5'd18;
  assign filter_multiply_next = filter_next && filter_step >= 5'd4 && filter_step < 5'(FILTER_CYCLES + 4);
  assign update_multiply_next = update_next && update_step >= 5'd4 && update_step <= 5'd19;
  assign align_step = filter_step - 5'd3;
  assign multiply_step = filter_step - 5'd4;

  function automatic logic [3:0] top_word_at(input logic [4:0] cycle);
    logic [3:0] result;
    result = 4'd1;
    for (int j = 0; j < FILTER_CYCLES; j++) begin
      if (32'(cycle) == j) begin
        result = 4'(top_word(j));
      end
    end
    return result;
  endfunction

  assign align_top = top_word_at(align_step);
  assign following_top = top_word_at(align_step + 5'd1);
  assign align_first_tap = 8'(32'(align_step) * LANES);
  assign multiply_first_tap = 8'(32'(multiply_step) * LANES);

  // The window ends with word align_top and starts two words below it, one
  // with four lanes, so the cycle's first tap sits at this codeword of it.
  if (LANES == 4) begin : g_window_two
    assign window_start = 5'(8'd7 - {5'd0, pass_head[2:0]} + align_first_tap - {1'b0, align_top - 4'd1, 3'd0});
  end else begin : g_window_three
    assign window_start = 5'(8'd7 - {5'd0, pass_head[2:0]} + align_first_tap - {1'b0, align_top - 4'd2, 3'd0});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      keep_head <= 1'b0;
      keep_from_head <= 1'b0;
      keep_line <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_update <= 1'b0;
      multiply_first <= 1'b0;
      correct_valid <= 1'b0;
      resolve_valid <= 1'b0;
      sum_valid <= 1'b0;
      shape_valid <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      align_valid <= filter_align_next || update_align_next;
      keep_head <= filter_next && filter_step == 5'd2;
      keep_from_head <= update_next && update_step == 5'd2;
      keep_line <= (filter_next && filter_step == 5'd2)
                   || (filter_align_next && filter_step < 5'(FILTER_CYCLES + 2) && following_top != align_top)
                   || (update_next && !update_step[0] && update_step >= 5'd4 && update_step <= 5'd16);
      multiply_valid <= filter_multiply_next || update_multiply_next;
      multiply_update <= update_multiply_next;
      multiply_first <= filter_multiply_next && filter_step == 5'd4;
      correct_valid <= filter_multiply_next;
      resolve_valid <= filter_next && filter_step == 5'(FILTER_CYCLES + 4);
      sum_valid <= filter_next && filter_step == 5'(FILTER_CYCLES + 5);
      shape_valid <= filter_next && filter_step == 5'(FILTER_CYCLES + 6);
      slice_valid <= filter_next && filter_step == 5'(FILTER_CYCLES + 7);
    end
  end

  // The update phase reads its regressor one position further back than the
  // filter, so its window offset is one higher.
  always_ff @(posedge clk) begin
    if (update_align_next) begin
      align_offset <= 5'd8 - {2'd0, update_head[2:0]} + (update_step[0] ? 5'd0 : 5'd4) + ((LANES == 4) ? 5'd0 : 5'd8);
      align_from_head <= update_step >= 5'd17;
      align_law <= update_law;
      for (int i = 0; i < LANES; i++) begin
        align_lanes[i] <= i < 4;
      end
    end else begin
      align_offset <= window_start;
      align_from_head <= align_top == 4'd8;
      align_law <= pass_law;
      for (int i = 0; i < LANES; i++) begin
        align_lanes[i] <= 32'(align_first_tap) + i < 64;
      end
    end

    if (update_multiply_next) begin
      coefficient_clear <= update_clear;
      coefficient_unit <= update_step == 5'd4;
      for (int i = 0; i < LANES; i++) begin
        lane_select[i] <= {update_step[0], 2'(i)};
        lane_enable[i] <= i < 4;
      end
    end else begin
      coefficient_clear <= pass_clear;
      coefficient_unit <= filter_step == 5'd4;
      for (int i = 0; i < LANES; i++) begin
        logic [7:0] tap;
        tap = multiply_first_tap + 8'(i);
        lane_select[i] <= tap[2:0];
        lane_enable[i] <= tap < 8'd64;
      end
    end
  end

  assign keep_substitute = keep_head;
  assign correct_first = multiply_first;
  assign new_code = pass_code;
  assign head_byte = pass_head[2:0];
  assign rounding_mu = !pass_law;

  // MONITORS
  // The pass ends with its last coefficient write, in update cycle 22.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_ended <= 1'b0;
      pass_length <= '0;
    end else begin
      pass_ended <= update_active && update_cycle == 5'd21;
      pass_length <= now - update_start_time + 8'd2;
    end
  end

  assign latency = now - pass_start_time;

  // IDLE
  assign idle = !queue_valid && !next_valid && !pass_active && !update_active
                && !host_granted && !sweep_active && !start;

endmodule

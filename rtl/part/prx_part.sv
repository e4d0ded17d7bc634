// One partition: 64 slots time-sharing the equalizer lanes, slicer and detector.
module prx_part #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // CODEWORDS
  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic [7:0]  cw_code,
  input  logic [5:0]  cw_slot,
  input  logic [3:0]  cw_seq,
  input  logic [4:0]  cw_mframe,

  // DECISIONS
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_octet,
  output logic [5:0]  dec_slot,
  output logic [3:0]  dec_seq,
  output logic [3:0]  dec_count,

  // REGISTERS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // MEMORY BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int ACC_WIDTH = 38;

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // The flow stitches the four chains, so the ports are left open here.
  assign scan_out = 4'd0;

  prx_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // INGRESS
  logic       accept;
  logic       queue_valid;
  logic [7:0] queue_code;
  logic [5:0] queue_slot;
  logic [3:0] queue_seq;
  logic [4:0] queue_mframe;
  logic       queue_pop;

  part_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cw_valid    (cw_valid),
    .cw_code     (cw_code),
    .cw_slot     (cw_slot),
    .cw_seq      (cw_seq),
    .cw_mframe   (cw_mframe),
    .cw_ready    (cw_ready),
    .accept      (accept),
    .head_valid  (queue_valid),
    .head_code   (queue_code),
    .head_slot   (queue_slot),
    .head_seq    (queue_seq),
    .head_mframe (queue_mframe),
    .pop         (queue_pop)
  );

  // MEMORIES
  logic        line_request;
  logic        line_write;
  logic [8:0]  line_address;
  logic [63:0] line_wdata;
  logic [63:0] line_mask;
  logic [63:0] line_rdata;
  logic [1:0]  bank_request;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [63:0] bank_wdata;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic        state_request;
  logic        state_write;
  logic [8:0]  state_address;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  logic        test_enable;
  logic        test_request;
  logic        test_write;
  logic [8:0]  test_address;
  logic [1:0]  test_pattern;

  prx_sram_512 #(
    .WIDTH  (64),
    .MASKED (1'b1)
  ) u_dline (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (line_request),
    .write        (line_write),
    .address      (line_address),
    .write_data   (line_wdata),
    .write_mask   (line_mask),
    .read_data    (line_rdata),
    .bist_enable  (test_enable),
    .bist_request (test_request),
    .bist_write   (test_write),
    .bist_address (test_address),
    .bist_pattern (test_pattern)
  );

  prx_sram_512 #(
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_coef0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (bank_request[0]),
    .write        (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_wdata),
    .write_mask   ('1),
    .read_data    (bank0_rdata),
    .bist_enable  (test_enable),
    .bist_request (test_request),
    .bist_write   (test_write),
    .bist_address (test_address),
    .bist_pattern (test_pattern)
  );

  prx_sram_512 #(
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_coef1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (bank_request[1]),
    .write        (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_wdata),
    .write_mask   ('1),
    .read_data    (bank1_rdata),
    .bist_enable  (test_enable),
    .bist_request (test_request),
    .bist_write   (test_write),
    .bist_address (test_address),
    .bist_pattern (test_pattern)
  );

  prx_sram_512 #(
    .WIDTH  (32),
    .MASKED (1'b0)
  ) u_state (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (state_request),
    .write        (state_write),
    .address      (state_address),
    .write_data   (state_wdata),
    .write_mask   ('1),
    .read_data    (state_rdata),
    .bist_enable  (test_enable),
    .bist_request (test_request),
    .bist_write   (test_write),
    .bist_address (test_address),
    .bist_pattern (test_pattern)
  );

  // PASS CONTROL
  logic        host_request;
  logic        host_write;
  logic [8:0]  host_address;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        bist_hold;
  logic        sweep_start;
  logic        sweep_busy;
  logic        idle;
  logic        pass_started;
  logic        pass_ended;
  logic [7:0]  pass_length;
  logic [7:0]  latency;
  logic [2:0]  egress_count;

  logic        align_valid;
  logic [4:0]  align_offset;
  logic [LANES-1:0] align_lanes;
  logic        align_from_head;
  logic        align_law;
  logic        keep_head;
  logic        keep_line;
  logic        keep_substitute;
  logic        keep_from_head;
  logic [7:0]  new_code;
  logic [2:0]  head_byte;

  logic        multiply_valid;
  logic        multiply_update;
  logic        multiply_first;
  logic [LANES-1:0][2:0] lane_select;
  logic [LANES-1:0] lane_enable;
  logic        coefficient_clear;
  logic        coefficient_unit;
  logic [15:0] step;
  logic [23:0] step_level;
  logic        sweep;
  logic        rounding_mu;

  logic        correct_valid;
  logic        correct_first;
  logic        resolve_valid;
  logic        sum_valid;
  logic        shape_valid;
  logic        slice_valid;
  logic        pass_law;
  logic [1:0]  pass_pad;
  logic        pass_robbed;
  logic [16:0] shaping_term;
  logic [15:0] upper_limit;
  logic [15:0] lower_limit;

  logic        decision_valid;
  logic        pass_enabled;
  logic [5:0]  pass_head;
  logic [1:0]  pass_restart_tag;
  logic [1:0]  pass_restart_seen;
  logic [15:0] pass_previous_error;
  logic [31:0] pass_detector;
  logic [15:0] pass_count;
  logic [2:0]  pass_phase;
  logic [3:0]  pass_seq;
  logic [5:0]  pass_slot;

  logic [15:0] filter_output;
  logic [7:0]  octet;
  logic [31:0] history_word;
  logic [31:0] detector_next;
  logic [31:0] count_word;

  pass_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_code          (queue_code),
    .queue_slot          (queue_slot),
    .queue_seq           (queue_seq),
    .queue_mframe        (queue_mframe),
    .queue_pop           (queue_pop),
    .accept              (accept),
    .egress_count        (egress_count),
    .host_request        (host_request),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_rdata          (host_rdata),
    .bist_hold           (bist_hold),
    .sweep_start         (sweep_start),
    .sweep_busy          (sweep_busy),
    .idle                (idle),
    .pass_started        (pass_started),
    .pass_ended          (pass_ended),
    .pass_length         (pass_length),
    .latency             (latency),
    .line_request        (line_request),
    .line_write          (line_write),
    .line_address        (line_address),
    .line_wdata          (line_wdata),
    .line_mask           (line_mask),
    .bank_request        (bank_request),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .state_request       (state_request),
    .state_write         (state_write),
    .state_address       (state_address),
    .state_wdata         (state_wdata),
    .state_rdata         (state_rdata),
    .align_valid         (align_valid),
    .align_offset        (align_offset),
    .align_lanes         (align_lanes),
    .align_from_head     (align_from_head),
    .align_law           (align_law),
    .keep_head           (keep_head),
    .keep_line           (keep_line),
    .keep_substitute     (keep_substitute),
    .keep_from_head      (keep_from_head),
    .new_code            (new_code),
    .head_byte           (head_byte),
    .multiply_valid      (multiply_valid),
    .multiply_update     (multiply_update),
    .multiply_first      (multiply_first),
    .lane_select         (lane_select),
    .lane_enable         (lane_enable),
    .coefficient_clear   (coefficient_clear),
    .coefficient_unit    (coefficient_unit),
    .step                (step),
    .step_level          (step_level),
    .sweep               (sweep),
    .rounding_mu         (rounding_mu),
    .correct_valid       (correct_valid),
    .correct_first       (correct_first),
    .resolve_valid       (resolve_valid),
    .sum_valid           (sum_valid),
    .shape_valid         (shape_valid),
    .slice_valid         (slice_valid),
    .pass_law            (pass_law),
    .pass_pad            (pass_pad),
    .pass_robbed         (pass_robbed),
    .shaping_term        (shaping_term),
    .upper_limit         (upper_limit),
    .lower_limit         (lower_limit),
    .pass_enabled        (pass_enabled),
    .pass_head           (pass_head),
    .pass_restart_tag    (pass_restart_tag),
    .pass_restart_seen   (pass_restart_seen),
    .pass_previous_error (pass_previous_error),
    .pass_detector       (pass_detector),
    .pass_count          (pass_count),
    .pass_phase          (pass_phase),
    .pass_seq            (pass_seq),
    .pass_slot           (pass_slot),
    .filter_output       (filter_output),
    .history_word        (history_word),
    .octet               (octet),
    .detector_next       (detector_next),
    .count_word          (count_word)
  );

  // TAP ALIGNMENT
  logic [LANES-1:0]      tap_negative;
  logic [LANES-1:0][7:0] tap_shift;
  logic [LANES-1:0][3:0] tap_one;
  logic [LANES-1:0][3:0] tap_two;
  logic [LANES-1:0][3:0] tap_minus;

  tap_window #(
    .LANES (LANES)
  ) u_taps (
    .clk             (clk),
    .scan_en         (scan_en),
    .line_word       (line_rdata),
    .align_valid     (align_valid),
    .align_offset    (align_offset),
    .align_lanes     (align_lanes),
    .align_from_head (align_from_head),
    .law             (align_law),
    .keep_head       (keep_head),
    .keep_line       (keep_line),
    .keep_substitute (keep_substitute),
    .keep_from_head  (keep_from_head),
    .new_code        (new_code),
    .head_byte       (head_byte),
    .tap_negative    (tap_negative),
    .tap_shift       (tap_shift),
    .tap_one         (tap_one),
    .tap_two         (tap_two),
    .tap_minus       (tap_minus)
  );

  // LANES
  wire  [LANES-1:0][15:0]          coefficients;
  wire  [LANES-1:0][ACC_WIDTH-1:0] lane_totals;
  wire  [LANES-1:0][15:0]          updated;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0]          coefficient;
    logic [63:0]          bank_word;
    logic [ACC_WIDTH-1:0] start_value;
    logic                 unit;
    logic [15:0]          used;
    logic [ACC_WIDTH-1:0] total;
    logic [15:0]          written;

    // With four lanes each lane always takes its own position of the word,
    // so only the bank is selected.
    assign bank_word = lane_select[i][2] ? bank1_rdata : bank0_rdata;
    if (LANES == 4) begin : g_fixed
      assign coefficient = bank_word[16*i +: 16];
    end else begin : g_any
      assign coefficient = bank_word[16*lane_select[i][1:0] +: 16];
    end

    // Lane 0 starts each filter with the rounding constant 8192 and, for
    // mu-law, the constants of the level correction (2 + 132 * 2^21).
    if (i == 0) begin : g_round
      assign start_value = rounding_mu ? ACC_WIDTH'(64'd8192 + 64'd2 + 64'd132 * 64'd2097152) : ACC_WIDTH'(8192);
      assign unit = coefficient_unit;
    end else begin : g_zero
      assign start_value = '0;
      assign unit = 1'b0;
    end

    mac_lane #(
      .ACC_WIDTH (ACC_WIDTH)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .tap_negative        (tap_negative[i]),
      .tap_shift           (tap_shift[i]),
      .tap_one             (tap_one[i]),
      .tap_two             (tap_two[i]),
      .tap_minus           (tap_minus[i]),
      .multiply_valid      (multiply_valid),
      .multiply_update     (multiply_update),
      .multiply_first      (multiply_first),
      .accumulator_init    (start_value),
      .coefficient_read    (coefficient),
      .coefficient_clear   (coefficient_clear),
      .coefficient_unit    (unit),
      .step                (step),
      .step_level          (step_level),
      .sweep               (sweep),
      .resolve_valid       (resolve_valid),
      .coefficient_used    (used),
      .lane_total          (total),
      .updated_coefficient (written)
    );

    assign coefficients[i] = used;
    assign lane_totals[i] = total;
    assign updated[i] = written;
  end

  assign bank_wdata = {updated[3], updated[2], updated[1], updated[0]};

  // FILTER TAIL
  logic [ACC_WIDTH-1:0] total_sum;
  logic [ACC_WIDTH-1:0] total_carry;
  logic [15:0]          shaped;

  lane_sum #(
    .LANES     (LANES),
    .ACC_WIDTH (ACC_WIDTH)
  ) u_sum (
    .clk           (clk),
    .scan_en       (scan_en),
    .correct_valid (correct_valid),
    .correct_first (correct_first),
    .resolve_valid (resolve_valid),
    .coefficients  (coefficients),
    .negatives     (tap_negative),
    .enables       (lane_enable),
    .sum_valid     (sum_valid),
    .law           (pass_law),
    .lane_totals   (lane_totals),
    .total_sum     (total_sum),
    .total_carry   (total_carry)
  );

  shaping_inverse #(
    .ACC_WIDTH (ACC_WIDTH)
  ) u_shaping (
    .clk           (clk),
    .scan_en       (scan_en),
    .shape_valid   (shape_valid),
    .total_sum     (total_sum),
    .total_carry   (total_carry),
    .shaping_term  (shaping_term),
    .upper_limit   (upper_limit),
    .lower_limit   (lower_limit),
    .filter_output (filter_output),
    .shaped        (shaped)
  );

  logic [6:0]  level_index;
  logic        full_odd;
  logic [17:0] distance;
  logic [15:0] magnitude;
  logic        negative;

  slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_valid    (slice_valid),
    .shaped         (shaped),
    .law            (pass_law),
    .pad            (pass_pad),
    .robbed         (pass_robbed),
    .decision_valid (decision_valid),
    .octet          (octet),
    .level_index    (level_index),
    .full_odd       (full_odd),
    .distance       (distance),
    .magnitude      (magnitude),
    .negative       (negative)
  );

  logic       decision_ready;
  logic [7:0] decision_octet;
  logic [3:0] decision_count;

  detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .detect_valid   (decision_valid),
    .octet          (octet),
    .level_index    (level_index),
    .full_odd       (full_odd),
    .distance       (distance),
    .magnitude      (magnitude),
    .negative       (negative),
    .enabled        (pass_enabled),
    .head           (pass_head),
    .restart_tag    (pass_restart_tag),
    .restart_seen   (pass_restart_seen),
    .previous_error (pass_previous_error),
    .detector_word  (pass_detector),
    .count          (pass_count),
    .phase          (pass_phase),
    .history_word   (history_word),
    .detector_next  (detector_next),
    .count_word     (count_word),
    .decision_ready (decision_ready),
    .decision_octet (decision_octet),
    .decision_count (decision_count)
  );

  // EGRESS
  part_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (decision_ready),
    .octet     (decision_octet),
    .slot      (pass_slot),
    .seq       (pass_seq),
    .octets    (decision_count),
    .count     (egress_count),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_octet (dec_octet),
    .dec_slot  (dec_slot),
    .dec_seq   (dec_seq),
    .dec_count (dec_count)
  );

  // REGISTERS
  part_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .pass_started    (pass_started),
    .pass_ended      (pass_ended),
    .pass_length     (pass_length),
    .decision_loaded (decision_valid && pass_enabled),
    .latency         (latency),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // MEMORY BIST
  part_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .hold         (bist_hold),
    .idle         (idle),
    .sweep_start  (sweep_start),
    .sweep_busy   (sweep_busy),
    .test_enable  (test_enable),
    .test_request (test_request),
    .test_write   (test_write),
    .test_address (test_address),
    .test_pattern (test_pattern),
    .line_data    (line_rdata),
    .bank0_data   (bank0_rdata),
    .bank1_data   (bank1_rdata),
    .state_data   (state_rdata)
  );

endmodule

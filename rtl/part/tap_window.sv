// Delay-line word window and tap alignment, one cycle ahead of the lanes.
module tap_window #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [63:0]      line_word,        // delay-line read register

  // ALIGNMENT
  input  logic             align_valid,
  input  logic [4:0]       align_offset,     // window byte of the first tap
  input  logic [LANES-1:0] align_lanes,      // lanes with a tap in this cycle
  input  logic             align_from_head,  // the kept head word stands in for the read word
  input  logic             law,

  // WORD LOADS
  input  logic             keep_head,
  input  logic             keep_line,
  input  logic             keep_substitute,  // put the new codeword at the head position
  input  logic             keep_from_head,
  input  logic [7:0]       new_code,
  input  logic [2:0]       head_byte,

  output logic [LANES-1:0]        tap_negative,
  output logic [LANES-1:0][7:0]   tap_shift,      // one-hot, shift 2 to 9
  output logic [LANES-1:0][3:0]   tap_one,        // Booth digit of magnitude 1
  output logic [LANES-1:0][3:0]   tap_two,        // Booth digit of magnitude 2
  output logic [LANES-1:0][3:0]   tap_minus       // Booth digit negative, sample sign included
);

  // KEPT WORDS
  // Four lanes need the read word and the one before it. More lanes take
  // up to 13 bytes a cycle at any head position, so they keep one more.
  localparam int WINDOW_WORDS = (LANES == 4) ? 2 : 3;

  logic [63:0] head_word;
  logic [63:0] previous_word;
  logic [63:0] older_word;
  logic [63:0] substituted;
  logic        head_clk;
  logic        previous_clk;

  // A byte compare rather than a variable index, so that every reader of the
  // RTL sees the same constant-select muxes.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      substituted[8*b +: 8] = (head_byte == 3'(b)) ? new_code : line_word[8*b +: 8];
    end
  end

  prx_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (keep_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= line_word;
  end

  prx_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (keep_line | keep_from_head),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (keep_from_head) begin
      previous_word <= head_word;
    end else if (keep_substitute) begin
      previous_word <= substituted;
    end else begin
      previous_word <= line_word;
    end
  end

  // TAP SELECT AND DECODE
  // Words are read from the head downwards, so the window holds codewords
  // newest first. The offset counts codewords from the newest one, and tap i
  // of the cycle sits at the offset plus i.
  // The level is +-(F << shift) - K with the odd factor F = {f5, q, 1}.
  // F is recoded into four radix-4 Booth digits, F = d0 + 4 d1 + 16 d2 +
  // 64 d3, and a negative sample negates every digit.
  logic [64*WINDOW_WORDS-1:0] window;
  logic [LANES-1:0]      negative;
  logic [LANES-1:0][7:0] shift;
  logic [LANES-1:0][3:0] one;
  logic [LANES-1:0][3:0] two;
  logic [LANES-1:0][3:0] minus;

  if (WINDOW_WORDS == 2) begin : g_two
    assign older_word = '0;
    assign window = {previous_word, align_from_head ? head_word : line_word};
  end else begin : g_three
    always_ff @(posedge previous_clk) begin
      older_word <= previous_word;
    end

    assign window = {older_word, previous_word, align_from_head ? head_word : line_word};
  end

  for (genvar i = 0; i < LANES; i++) begin : g_tap
    logic [4:0] position;
    logic [7:0] code;
    logic [7:0] folded;
    logic [2:0] segment;
    logic [3:0] q;
    logic       top;
    logic [3:0] shift_amount;

    assign position = 5'(8 * WINDOW_WORDS - 1) - align_offset - 5'(i);
    assign code = window[8*position +: 8];
    assign folded = law ? (code ^ 8'h55) : ~code;
    assign segment = folded[6:4];
    assign q = folded[3:0];
    assign top = ~law | (segment != 3'd0);
    assign negative[i] = align_lanes[i] & ~code[7];
    assign shift_amount = (law && segment == 3'd0) ? 4'd3 : {1'b0, segment} + 4'd2;
    assign shift[i] = align_lanes[i] ? 8'd1 << (shift_amount - 4'd2) : 8'd0;

    // digits from the bit triples (q0, 1, 0), (q2, q1, q0), (f5, q3, q2), (0, 0, f5)
    assign one[i] = {top, q[3] ^ q[2], q[1] ^ q[0], 1'b1} & {4{align_lanes[i]}};
    assign two[i] = {1'b0,
                     (top & ~q[3] & ~q[2]) | (~top & q[3] & q[2]),
                     (q[2] & ~q[1] & ~q[0]) | (~q[2] & q[1] & q[0]),
                     1'b0};
    assign minus[i] = ({1'b0, top & ~(q[3] & q[2]), q[2] & ~(q[1] & q[0]), q[0]} ^ {4{negative[i]}})
                      & {4{align_lanes[i]}};
  end

  logic tap_clk;

  prx_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_negative <= negative;
    tap_shift <= shift;
    tap_one <= one;
    tap_two <= two;
    tap_minus <= minus;
  end

endmodule

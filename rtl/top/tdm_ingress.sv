// Highway capture, frame numbering and the discard rules in front of the ingress FIFO.
module tdm_ingress (
  input  logic        tdm_clk,
  input  logic        tdm_rst_n,
  input  logic        scan_en,

  // HIGHWAY PINS
  input  logic        tdm_valid,
  input  logic [7:0]  tdm_code,
  input  logic [7:0]  tdm_slot,
  input  logic [4:0]  tdm_mframe,

  // FIFO WRITE SIDE
  input  logic        core_ready,     // synchronized into tdm_clk
  input  logic        fifo_clear,     // the core domain is clearing the FIFO
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [24:0] fifo_data,      // {seq, mframe, slot, code}
  output logic [15:0] discard_gray
);

  logic       pin_valid;
  logic [7:0] pin_code;
  logic [7:0] pin_slot;
  logic [4:0] pin_mframe;
  logic       in_valid;
  logic [7:0] in_code;
  logic [7:0] in_slot;
  logic [4:0] in_mframe;
  logic       started;
  logic [3:0] seq;
  logic [3:0] seq_next;
  logic       slot_zero;
  logic       aligned;
  logic       discard;
  logic [15:0] discard_count;
  logic [15:0] discard_next;
  logic       count_load;
  logic       clear_seen;
  logic       clear_start;
  logic       count_clk;
  logic       frame_load;
  logic       frame_clk;

  // PIN REGISTERS
  // Two unreset stages lead to the logic behind, which leaves reset on the
  // second edge after tdm_rst_n rises. A codeword taken on the first edge
  // after the release is therefore kept, and anything taken while the port
  // was in reset reaches the logic while it is still held.
  always_ff @(posedge tdm_clk) begin
    pin_valid <= tdm_valid;
    pin_code <= tdm_code;
    pin_slot <= tdm_slot;
    pin_mframe <= tdm_mframe;
    in_valid <= pin_valid;
    in_code <= pin_code;
    in_slot <= pin_slot;
    in_mframe <= pin_mframe;
  end

  // FRAME SEQUENCE
  // The first codeword of slot 0 after a reset opens frame 0 and later ones
  // advance the count.
  assign slot_zero = in_slot == 8'd0;
  assign seq_next = (slot_zero & started) ? seq + 4'd1 : seq;
  assign frame_load = in_valid & slot_zero;

  prx_clock_gate u_frame_gate (
    .clk         (tdm_clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      started <= 1'b0;
      seq <= 4'd0;
    end else begin
      started <= 1'b1;
      seq <= seq_next;
    end
  end

  // DISCARD RULES
  assign aligned = started | slot_zero;
  assign fifo_write = in_valid & aligned & core_ready & ~fifo_clear & ~fifo_full;
  assign discard = in_valid & ~fifo_write;
  assign fifo_data = {seq_next, in_mframe, in_slot, in_code};

  // DISCARD COUNT
  // The count is kept in binary and its Gray code is registered, so the core
  // domain sees one bit change per discarded codeword. A clear from the core
  // lasts several cycles, so only its first cycle zeroes the count and the
  // codewords discarded during the rest of it are counted.
  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= fifo_clear;
    end
  end

  assign clear_start = fifo_clear & ~clear_seen;
  assign discard_next = (clear_start ? 16'd0 : discard_count) + 16'(discard);
  assign count_load = discard | clear_start;

  prx_clock_gate u_count_gate (
    .clk         (tdm_clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      discard_count <= 16'd0;
      discard_gray <= 16'd0;
    end else begin
      discard_count <= discard_next;
      discard_gray <= discard_next ^ (discard_next >> 1);
    end
  end

endmodule

// Proof harness: the slot dealer against the partitions' codeword queues.
// The partition's ready allows for one codeword in flight besides the one in
// its port register (Interface specification, Codeword port); the dealer
// registers cw_valid and sends only under a ready high for two cycles. The
// harness keeps its own count of each queue from the pulses that reach the
// port register and the pops, and asserts that no codeword reaches a full
// queue, where the queue would drop it. FIFO contents, core readiness,
// highway resets, the core's accept level and its pops are free; a pop comes
// only while the queue has a head, as the pass controller takes it.
module dealer_queue (
  input logic        clk,
  input logic        fifo_empty,
  input logic [24:0] fifo_data,
  input logic        core_ready,
  input logic        highway_reset,
  input logic [3:0]  accept,
  input logic [3:0]  pop
);

  logic rst_n = 1'b0;
  always_ff @(posedge clk) rst_n <= 1'b1;

  logic [3:0] cw_ready;
  logic [3:0] cw_valid;
  logic [7:0] cw_code;
  logic [5:0] cw_slot;
  logic [3:0] cw_seq;
  logic [4:0] cw_mframe;
  logic       fifo_read;
  logic [15:0] flushed;
  logic [3:0] head_valid;

  slot_dealer u_dealer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .core_ready (core_ready),
    .highway_reset (highway_reset), .fifo_empty (fifo_empty), .fifo_data (fifo_data),
    .fifo_read (fifo_read), .cw_ready (cw_ready), .cw_valid (cw_valid), .cw_code (cw_code),
    .cw_slot (cw_slot), .cw_seq (cw_seq), .cw_mframe (cw_mframe), .flushed (flushed)
  );

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [7:0] head_code;
    logic [5:0] head_slot;
    logic [3:0] head_seq;
    logic [4:0] head_mframe;

    part_ingress u_ingress (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cw_valid (cw_valid[p]), .cw_code (cw_code),
      .cw_slot (cw_slot), .cw_seq (cw_seq), .cw_mframe (cw_mframe), .cw_ready (cw_ready[p]),
      .accept (accept[p]), .head_valid (head_valid[p]), .head_code (head_code),
      .head_slot (head_slot), .head_seq (head_seq), .head_mframe (head_mframe), .pop (pop[p])
    );

    // The harness's own view of the queue: pulses in the port register, and
    // entries held.
    logic       arriving;
    logic [2:0] held;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arriving <= 1'b0;
        held <= 3'd0;
      end else begin
        arriving <= cw_valid[p];
        held <= held + 3'(arriving) - 3'(pop[p]);
      end
    end

    always_comb begin
      if (rst_n) begin
        assume (!pop[p] || held != 3'd0);
        assert (!(arriving && held == 3'd4));
        assert (head_valid[p] == (held != 3'd0));
        // Reached states, so that the proof is not vacuous: a full queue,
        // and a codeword arriving at a queue of three.
        cover (held == 3'd4);
        cover (arriving && held == 3'd3);
      end
    end
  end

endmodule

// A behavioural clock gate in place of the kit cell, for the proof alone.
module prx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic enabled;
  always_latch begin
    if (!clk) enabled = enable | test_enable;
  end
  assign gated_clk = clk & enabled;
endmodule

// Deals each codeword from the ingress FIFO to the partition that serves its slot.
module slot_dealer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  // FIFO
  input  logic             fifo_empty,
  input  logic [24:0]      fifo_data,     // {seq, mframe, slot, code}
  output logic             fifo_read,

  // PARTITIONS
  input  logic [3:0]       cw_ready,
  output logic [3:0]       cw_valid,
  output logic [7:0]       cw_code,
  output logic [5:0]       cw_slot,
  output logic [3:0]       cw_seq,
  output logic [4:0]       cw_mframe,

  output logic [15:0]      flushed
);

  logic [3:0] target;             // one-hot partition of the held codeword
  logic       held;
  logic       sent;
  logic       load;
  logic       flush_held;
  logic       flush_fifo;
  logic       flush;
  logic       field_clk;
  logic       flush_clk;
  logic [1:0] partition;

  assign held = |target;
  assign sent = |(target & cw_ready);
  assign load = ~held & ~fifo_empty & core_ready;
  assign flush_held = held & ~core_ready;
  assign flush_fifo = ~held & ~fifo_empty & ~core_ready;
  assign flush = flush_held | flush_fifo;
  assign fifo_read = load | flush_fifo;
  assign partition = fifo_data[9:8];

  // HELD CODEWORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 4'b0000;
    end else if (load) begin
      target <= 4'b0001 << partition;
    end else if (sent | flush_held) begin
      target <= 4'b0000;
    end
  end

  prx_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cw_code <= fifo_data[7:0];
    cw_slot <= fifo_data[15:10];
    cw_mframe <= fifo_data[20:16];
    cw_seq <= fifo_data[24:21];
  end

  // A codeword leaves in a cycle in which its partition's ready is high, so
  // the pulse is gated by the ready level itself.
  assign cw_valid = target & cw_ready & {4{core_ready}};

  // FLUSH COUNT
  prx_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= 16'd0;
    end else begin
      flushed <= flushed + 16'd1;
    end
  end

endmodule

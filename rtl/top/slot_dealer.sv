// Deals each codeword from the ingress FIFO to the partition that serves its slot.
module slot_dealer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,
  input  logic             highway_reset,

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
  logic [3:0] ready_last;         // cw_ready one cycle earlier
  logic [3:0] send;
  logic       held;
  logic       sent;
  logic       load;
  logic       flush_held;
  logic       flush_fifo;
  logic       flush;
  logic       count_load;
  logic       field_clk;
  logic       flush_clk;
  logic [1:0] partition;

  // The partition's ready allows for one codeword on its way besides the one
  // in its input register. With cw_valid registered here a codeword is
  // therefore sent only under a ready that has been high for two cycles. The
  // queue also relies on pulses at least two cycles apart, which holds because
  // the next codeword loads in the cycle after a send.
  assign held = |target;
  assign send = target & cw_ready & ready_last;
  assign sent = |send;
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

  // VALID PULSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= 4'b0000;
      cw_valid <= 4'b0000;
    end else begin
      ready_last <= cw_ready;
      cw_valid <= send & {4{core_ready}};
    end
  end

  // FLUSH COUNT
  // A highway reset clears the count too, as the ingress FIFO sees it here.
  assign count_load = flush | highway_reset;

  prx_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= 16'd0;
    end else if (highway_reset) begin
      flushed <= 16'd0;
    end else begin
      flushed <= flushed + 16'd1;
    end
  end

endmodule

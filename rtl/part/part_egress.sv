// Decision queue and the decision port registers.
module part_egress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       push,
  input  logic [7:0] octet,
  input  logic [5:0] slot,
  input  logic [3:0] seq,
  input  logic [3:0] octets,
  output logic [2:0] count,

  // PORT
  output logic       dec_valid,
  input  logic       dec_ready,
  output logic [7:0] dec_octet,
  output logic [5:0] dec_slot,
  output logic [3:0] dec_seq,
  output logic [3:0] dec_count
);

  localparam int DEPTH = 4;

  logic ready_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= 1'b0;
    end else begin
      ready_in <= dec_ready;
    end
  end

  // QUEUE
  logic [21:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        send;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    prx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [21:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {octets, seq, slot, octet};
    end

    assign entry[i] = stored;
  end

  // Pulses are kept one cycle apart, and each one follows a cycle in which
  // the registered ready was high.
  assign send = count != 3'd0 && ready_in && !dec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dec_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(send);
      dec_valid <= send;
    end
  end

  // PORT DATA
  logic port_clk;

  prx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      {dec_count, dec_seq, dec_slot, dec_octet} <= '0;
    end else begin
      {dec_count, dec_seq, dec_slot, dec_octet} <= entry[read_pointer];
    end
  end

endmodule

// Codeword port registers and the four-entry codeword queue.
module part_ingress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // PORT
  input  logic       cw_valid,
  input  logic [7:0] cw_code,
  input  logic [5:0] cw_slot,
  input  logic [3:0] cw_seq,
  input  logic [4:0] cw_mframe,
  output logic       cw_ready,

  input  logic       accept,           // the core is ready for codewords

  // QUEUE HEAD
  output logic       head_valid,
  output logic [7:0] head_code,
  output logic [5:0] head_slot,
  output logic [3:0] head_seq,
  output logic [4:0] head_mframe,
  input  logic       pop
);

  localparam int DEPTH = 4;

  // PORT REGISTERS
  logic       valid_in;
  logic [7:0] code_in;
  logic [5:0] slot_in;
  logic [3:0] seq_in;
  logic [4:0] mframe_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= cw_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_in <= cw_code;
    slot_in <= cw_slot;
    seq_in <= cw_seq;
    mframe_in <= cw_mframe;
  end

  // QUEUE
  logic [22:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;

  assign push = valid_in && count != 3'(DEPTH);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    prx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [22:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {mframe_in, seq_in, slot_in, code_in};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign {head_mframe, head_seq, head_slot, head_code} = entry[read_pointer];

  // READY
  // A codeword may already be on its way in each of the two cycles that
  // the ready level takes to reach the dealer and come back, so ready stays
  // high only while the queue can take both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_ready <= 1'b0;
    end else begin
      cw_ready <= accept && (count + 3'(valid_in) + 3'(cw_ready)) < 3'(DEPTH);
    end
  end

endmodule

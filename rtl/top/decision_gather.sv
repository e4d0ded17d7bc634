// Takes decisions from the four partitions round-robin and hands each octet to the ring.
module decision_gather (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // PARTITIONS
  input  logic [3:0]      dec_valid,
  input  logic [3:0][7:0] dec_octet,
  input  logic [3:0][5:0] dec_slot,
  input  logic [3:0][3:0] dec_seq,
  input  logic [3:0][3:0] dec_count,
  output logic [3:0]      dec_ready,

  // CONTROL
  input  logic            stop,          // BIST is about to take the rings
  input  logic            hold,          // the packer is reading the rings

  // RING WRITE
  output logic            write_valid,
  output logic [7:0]      write_call,
  output logic [3:0]      write_seq,
  output logic [7:0]      write_octet,
  output logic [3:0]      write_count,

  output logic            idle
);

  localparam int DEPTH = 4;

  logic [3:0]       nonempty;
  logic [3:0][21:0] head;            // {count, seq, slot, octet}
  logic [3:0]       pop;
  logic [1:0]       last;
  logic [1:0]       grant;
  logic             advance;
  logic             write_clk;
  logic [21:0]      granted;

  // DECISION BUFFERS
  // Ready is granted only while a buffer can still take three decisions: one
  // in flight on the port, one sent under the ready level that the partition
  // has registered, and one for the cycle that the ready register adds.
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic [DEPTH-1:0][21:0] slot_entry;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_next;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;

      prx_clock_gate u_gate (
        .clk         (clk),
        .enable      (dec_valid[p] & (write_pointer == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [21:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= {dec_count[p], dec_seq[p], dec_slot[p], dec_octet[p]};
      end

      assign slot_entry[e] = stored;
    end

    assign count_next = count + 3'(dec_valid[p]) - 3'(pop[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        count <= 3'd0;
        dec_ready[p] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + 2'(dec_valid[p]);
        read_pointer <= read_pointer + 2'(pop[p]);
        count <= count_next;
        dec_ready[p] <= ~stop & (count_next <= 3'd1);
      end
    end

    assign nonempty[p] = count != 3'd0;
    assign head[p] = slot_entry[read_pointer];
  end

  // ROUND-ROBIN ARBITER
  always_comb begin
    grant = last;
    for (int k = 4; k >= 1; k--) begin
      if (nonempty[2'(last + 2'(k))]) begin
        grant = 2'(last + 2'(k));
      end
    end
  end

  assign advance = ~hold & (|nonempty);
  assign pop = advance ? (4'b0001 << grant) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      write_valid <= 1'b0;
    end else begin
      if (advance) begin
        last <= grant;
      end
      write_valid <= advance;
    end
  end

  // WRITE STAGE
  prx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  assign granted = head[grant];

  always_ff @(posedge write_clk) begin
    write_octet <= granted[7:0];
    write_call <= {granted[13:8], grant};
    write_seq <= granted[17:14];
    write_count <= granted[21:18];
  end

  assign idle = ~(|nonempty) & ~write_valid;

endmodule

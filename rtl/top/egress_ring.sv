// Per-call egress rings: calls 0 to 127 in ring 0 and 128 to 255 in ring 1, four words a call.
module egress_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // OCTET WRITE
  input  logic        write_valid,
  input  logic [7:0]  write_call,
  input  logic [3:0]  write_seq,
  input  logic [7:0]  write_octet,

  // PACKET READ
  input  logic        read_valid,
  input  logic [7:0]  read_call,
  input  logic [1:0]  read_word,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [1:0]  bist_pattern
);

  logic        access;
  logic [7:0]  call;
  logic [1:0]  word;
  logic        request0;
  logic        request1;
  logic        write;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic [31:0] write_mask;
  logic        address_clk;
  logic        data_clk;

  // REQUEST REGISTERS
  // Writes and reads never meet in one cycle, because the gather holds off
  // while the packer reads.
  assign access = write_valid | read_valid;
  assign call = write_valid ? write_call : read_call;
  assign word = write_valid ? write_seq[3:2] : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request0 <= 1'b0;
      request1 <= 1'b0;
      write <= 1'b0;
    end else begin
      request0 <= access & ~call[7];
      request1 <= access & call[7];
      write <= write_valid;
    end
  end

  prx_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= {call[6:0], word};
  end

  prx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The octet goes to byte seq[1:0] of its word.
  always_ff @(posedge data_clk) begin
    write_data <= {4{write_octet}};
    for (int b = 0; b < 4; b++) begin
      write_mask[8 * b +: 8] <= {8{write_seq[1:0] == 2'(b)}};
    end
  end

  // RING SRAMS
  prx_sram_512 #(.WIDTH(32), .MASKED(1'b1)) u_ring0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (request0),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data0),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern)
  );

  prx_sram_512 #(.WIDTH(32), .MASKED(1'b1)) u_ring1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .request      (request1),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data1),
    .bist_enable  (bist_enable),
    .bist_request (bist_request),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern)
  );

endmodule

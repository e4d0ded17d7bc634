// Sixteen-entry asynchronous FIFO from the highway clock to the core clock.
module ingress_fifo (
  input  logic        tdm_clk,
  input  logic        tdm_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // HIGHWAY SIDE
  input  logic        write,
  input  logic [24:0] write_data,
  input  logic [15:0] discard_gray,
  output logic        full,
  output logic        tdm_core_ready,
  output logic        tdm_clear,

  // CORE SIDE
  input  logic        core_ready,
  input  logic        read,
  output logic        empty,
  output logic [24:0] read_data,
  output logic [15:0] discards,
  output logic        highway_reset   // the highway side is in reset
);

  localparam int POINTER_STAGES = 4;  // two longer than the reset and clear synchronizers

  logic [15:0][24:0] entry;
  logic [15:0] entry_load;
  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  write_next;
  logic [4:0]  read_bin;
  logic [4:0]  read_gray;
  logic [4:0]  read_next;
  logic [4:0]  read_gray_tdm;
  logic [4:0]  write_gray_core;
  logic        write_accept;
  logic        pop;
  logic        tdm_running;
  logic        clear_request;
  logic        clear_ack;
  logic        blocked;
  logic [15:0] discard_sync;
  logic [15:0] discard_bin;
  logic        discard_clk;
  logic        write_pointer_clk;
  logic        read_pointer_clk;

  // HIGHWAY SIDE CONTROL
  // Core-ready and the clear request hold their values through a highway
  // reset, so their copies here take no reset. A cleared copy of core-ready
  // would discard the codeword at the first edge after the release, and a
  // clear still pending from a core reset is acknowledged during the highway
  // reset instead of after it.
  prx_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk      (tdm_clk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (tdm_core_ready)
  );

  prx_sync #(.WIDTH(1), .STAGES(2)) u_clear_sync (
    .clk      (tdm_clk),
    .rst_n    (1'b1),
    .async_in (clear_request),
    .sync_out (tdm_clear)
  );

  // The highway reset empties the FIFO, so the read pointer's copy restarts
  // from 0, which the core side has reached before the highway side leaves
  // reset.
  prx_sync #(.WIDTH(5), .STAGES(POINTER_STAGES)) u_read_pointer_sync (
    .clk      (tdm_clk),
    .rst_n    (tdm_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_tdm)
  );

  // WRITE POINTER
  assign full = write_gray == {~read_gray_tdm[4:3], read_gray_tdm[2:0]};
  assign write_accept = write & ~full & ~tdm_clear;
  assign write_next = write_bin + 5'd1;

  prx_clock_gate u_write_pointer_gate (
    .clk         (tdm_clk),
    .enable      (write_accept | tdm_clear),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (tdm_clear) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    assign entry_load[i] = write_accept & (write_bin[3:0] == 4'(i));

    prx_clock_gate u_gate (
      .clk         (tdm_clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [24:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // CORE SIDE CONTROL
  // A highway reset is seen here through its own synchronizer and clears the
  // read side before the cleared write pointer can arrive. A core reset asks
  // the highway side to clear through a request and acknowledge, because the
  // core reset may be shorter than a highway clock period.
  prx_sync #(.WIDTH(1), .STAGES(2)) u_tdm_running_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (tdm_rst_n),
    .sync_out (tdm_running)
  );

  prx_sync #(.WIDTH(1), .STAGES(2)) u_clear_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (tdm_clear),
    .sync_out (clear_ack)
  );

  prx_sync #(.WIDTH(5), .STAGES(POINTER_STAGES)) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_request <= 1'b1;
    end else if (clear_ack) begin
      clear_request <= 1'b0;
    end
  end

  assign blocked = ~tdm_running | clear_request | clear_ack;
  assign highway_reset = ~tdm_running;

  // READ POINTER
  assign empty = blocked | (read_gray == write_gray_core);
  assign pop = read & ~empty;
  assign read_next = read_bin + 5'd1;

  prx_clock_gate u_read_pointer_gate (
    .clk         (core_clk),
    .enable      (pop | ~tdm_running),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
    end else if (!tdm_running) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Entries are held data, read only after the synchronized write pointer
  // has shown them written.
  assign read_data = entry[read_bin[3:0]];

  // DISCARD COUNT
  prx_sync #(.WIDTH(16), .STAGES(POINTER_STAGES)) u_discard_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (discard_gray),
    .sync_out (discard_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_discard_bin
    assign discard_bin[i] = ^discard_sync[15:i];
  end

  prx_clock_gate u_discard_gate (
    .clk         (core_clk),
    .enable      (~blocked | ~tdm_running),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discards <= 16'd0;
    end else if (!tdm_running) begin
      discards <= 16'd0;
    end else begin
      discards <= discard_bin;
    end
  end

endmodule

// Single-port 512-word SRAM with its BIST port and a read register at the pin edge.
module prx_sram_512 #(
  parameter int WIDTH = 64,   // 64 or 32
  parameter bit MASKED = 1'b1 // 0 ties the bit mask high, for whole-word writes
) (
  input  logic             clk,
  input  logic             test_enable,

  // FUNCTIONAL PORT
  input  logic             request,
  input  logic             write,
  input  logic [8:0]       address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask,
  output logic [WIDTH-1:0] read_data,   // registered, valid two cycles after a read request

  // BIST PORT
  input  logic             bist_enable,
  input  logic             bist_request,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic [1:0]       bist_pattern  // replicated across the word
);

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] bit_mask;
  logic [WIDTH-1:0] bist_din;
  logic             functional_read;
  logic             bist_read;
  logic             read_issued;
  logic             read_clk;

  assign bit_mask = MASKED ? write_mask : {WIDTH{1'b1}};
  assign bist_din = {(WIDTH / 2){bist_pattern}};
  assign functional_read = request & ~write;
  assign bist_read = bist_request & ~bist_write;

  // MACRO
  if (WIDTH == 64) begin : g_wide
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (request),
      .A_WEN       (write),
      .A_REN       (functional_read),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_BM        (bit_mask),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_request),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : g_narrow
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (request),
      .A_WEN       (write),
      .A_REN       (functional_read),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_BM        (bit_mask),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_enable),
      .A_BIST_MEN  (bist_request),
      .A_BIST_WEN  (bist_write),
      .A_BIST_REN  (bist_read),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_issued <= bist_enable ? bist_read : functional_read;
  end

  prx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Read data goes straight into this register with no logic in between,
  // because the macro's access time leaves under a nanosecond of the period.
  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule

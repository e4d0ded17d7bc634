// A block and its parent whose valid pin is gated by the block's own ready, beside a registered data pin.
module ports_bad_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       request,
  output logic [3:0] result
);

  logic       valid;
  logic       code;
  logic       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      code <= 1'b0;
    end else begin
      valid <= request;
      code <= ~code;
    end
  end

  ports_bad_part u_part (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .test_mode  (test_mode),
    .cw_valid   (valid & ready),
    .cw_code    (code),
    .cw_ready   (ready),
    .result     (result)
  );

endmodule

module ports_bad_part (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       cw_valid,
  input  logic       cw_code,
  output logic       cw_ready,
  output logic [3:0] result
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cw_ready <= 1'b0;
      result <= 4'd0;
    end else begin
      cw_ready <= ~cw_ready | test_mode;
      if (cw_valid) result <= {result[2:0], cw_code};
    end
  end

endmodule

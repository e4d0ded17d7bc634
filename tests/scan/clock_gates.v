// The kit's Liberty gives its clock gates as state tables, which read_liberty
// leaves without a function, so they are modelled here: a latch open while
// CLK is low and an AND on its output.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

`timescale 1ns / 1ps

module prx_sram_model #(
  parameter int WIDTH = 64
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [8:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic [WIDTH-1:0] A_BM,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [8:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] read_word;
  logic             faulty;

  // PORT SELECTION
  // A_BIST_EN picks the port, clock included, as in the macro.
  wire             clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire             enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire             write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire             read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire [WIDTH-1:0] merged  = (memory[address] & ~mask) | (data & mask);

  // A coupling fault, set by plusarg for the SRAMs whose MBIST_FAIL bits it
  // names, lets a run see BIST report failing macros. A rising bit 0 in one
  // word sets bit 0 of the word below it, so only a descending March element
  // finds it.
  localparam logic [8:0] AGGRESSOR_ADDRESS = 9'h156;
  localparam logic [8:0] VICTIM_ADDRESS = 9'h155;

  // ARRAY
  // A write with A_REN high also drives the written word out.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (faulty && address == AGGRESSOR_ADDRESS && merged[0] && !memory[address][0]) begin
        memory[VICTIM_ADDRESS][0] <= 1'b1;
      end
      if (read) begin
        read_word <= merged;
      end
    end else if (enable && read) begin
      read_word <= memory[address];
    end
  end

  assign A_DOUT = read_word;

  // INSTANCE TAG
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string instance_tag(string path);
    string tag;
    tag = "";
    for (int p = 0; p < 4; p++) begin
      if (contains(path, $sformatf("u_part%0d", p))) begin
        tag = $sformatf("part%0d.", p);
      end
    end
    if (contains(path, "u_dline")) tag = {tag, "dline"};
    else if (contains(path, "u_coef0")) tag = {tag, "coef0"};
    else if (contains(path, "u_coef1")) tag = {tag, "coef1"};
    else if (contains(path, "u_state")) tag = {tag, "state"};
    else if (contains(path, "u_ring0")) tag = {tag, "ring0"};
    else if (contains(path, "u_ring1")) tag = {tag, "ring1"};
    else tag = {tag, "unknown"};
    return tag;
  endfunction

  // Position of this SRAM's bit in MBIST_FAIL
  function automatic int fail_bit(string tag);
    string stores [4] = '{"dline", "coef0", "coef1", "state"};
    if (tag == "ring0") return 16;
    if (tag == "ring1") return 17;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (tag == $sformatf("part%0d.%s", p, stores[i])) return 4 * p + i;
      end
    end
    return -1;
  endfunction

  // PRELOAD AND FAULT
  initial begin
    string       tag;
    string       directory;
    logic [17:0] faults;
    real         preload_ns;
    real         fault_ns;

    faulty = 1'b0;
    tag = instance_tag($sformatf("%m"));

    // Power-up contents are not zero, so a store that misses its sweep shows.
    for (int i = 0; i < 512; i++) begin
      memory[i] = {(WIDTH / 16){16'hC5A3 ^ 16'(i * 97)}};
    end

    if ($value$plusargs("sram_faults=%h", faults) && fail_bit(tag) >= 0 && faults[fail_bit(tag)]) begin
      fault_ns = 0.0;
      void'($value$plusargs("sram_fault_ns=%f", fault_ns));
      fork
        begin
          #(fault_ns);
          faulty = 1'b1;
        end
      join_none
    end

    if ($value$plusargs("preload=%s", directory)) begin
      preload_ns = 0.0;
      void'($value$plusargs("preload_ns=%f", preload_ns));
      #(preload_ns);
      $readmemh({directory, "/", tag, ".hex"}, memory);
    end
  end

endmodule

// Register port, the partition's own registers and the pass monitors.
module part_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // STATE STORE ACCESS
  output logic        host_request,
  output logic        host_write,
  output logic [8:0]  host_address,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,

  // MONITORS AND STATUS
  input  logic        pass_started,
  input  logic        pass_ended,
  input  logic [7:0]  pass_length,
  input  logic        decision_loaded,
  input  logic [7:0]  latency,
  input  logic        bist_done,
  input  logic [3:0]  bist_fail
);

  // PORT REGISTERS
  logic        request_in;
  logic        write_in;
  logic [9:0]  address_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_in <= reg_write;
    address_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // REQUEST
  logic own;
  logic own_read;

  assign own = address_in[9];
  assign own_read = request_in && own && !write_in;

  logic request_clk;

  prx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_in && !own),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    host_write <= write_in;
    host_address <= address_in[8:0];
    host_wdata <= wdata_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
    end else if (request_in && !own) begin
      host_request <= 1'b1;
    end else if (host_done) begin
      host_request <= 1'b0;
    end
  end

  // OWN REGISTERS
  logic [7:0]  pass_max;
  logic [7:0]  latency_max;
  logic [31:0] passes;
  logic        read_pass_max;
  logic        read_latency_max;

  assign read_pass_max = own_read && address_in[8:0] == 9'h000;
  assign read_latency_max = own_read && address_in[8:0] == 9'h001;

  // A read clears the maximum but keeps a pass that ends in the same cycle.
  logic pass_max_clk;
  logic latency_max_clk;
  logic passes_clk;

  prx_clock_gate u_pass_max_gate (
    .clk         (clk),
    .enable      (read_pass_max || (pass_ended && pass_length > pass_max)),
    .test_enable (scan_en),
    .gated_clk   (pass_max_clk)
  );

  always_ff @(posedge pass_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_max <= '0;
    end else begin
      pass_max <= pass_ended ? pass_length : 8'd0;
    end
  end

  prx_clock_gate u_latency_max_gate (
    .clk         (clk),
    .enable      (read_latency_max || (decision_loaded && latency > latency_max)),
    .test_enable (scan_en),
    .gated_clk   (latency_max_clk)
  );

  always_ff @(posedge latency_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else begin
      latency_max <= decision_loaded ? latency : 8'd0;
    end
  end

  prx_clock_gate u_passes_gate (
    .clk         (clk),
    .enable      (pass_started),
    .test_enable (scan_en),
    .gated_clk   (passes_clk)
  );

  always_ff @(posedge passes_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= '0;
    end else begin
      passes <= passes + 32'd1;
    end
  end

  logic [31:0] own_data;

  always_comb begin
    case (address_in[8:0])
      9'h000:  own_data = {24'd0, pass_max};
      9'h001:  own_data = {24'd0, latency_max};
      9'h002:  own_data = {27'd0, bist_fail, bist_done};
      9'h003:  own_data = passes;
      9'h005:  own_data = 32'(LANES);
      default: own_data = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (request_in && own) || host_done;
      if (own_read) begin
        reg_rdata <= own_data;
      end else if (host_done && !host_write) begin
        reg_rdata <= host_rdata;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule

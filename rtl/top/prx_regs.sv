// Core-domain registers and the windows onto the partitions' register ports.
module prx_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // ACCESS FROM THE BRIDGE
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [13:0]      access_address,  // word address
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  // PARTITION REGISTER PORTS
  output logic [3:0]       reg_req,
  output logic             reg_write,
  output logic [9:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata,

  // STATUS AND EVENTS
  input  logic             overrun,
  input  logic [15:0]      ingress_discards,
  input  logic [15:0]      dealer_flushed,
  input  logic             mbist_done,
  input  logic [17:0]      mbist_fail,
  output logic             mbist_start,

  // CONTROL
  output logic [2:0]       plen,            // packet length code, 5 to 7 read as 4
  output logic             plen_change,
  output logic             irq
);

  localparam logic [13:0] CTRL = 14'h0040;
  localparam logic [13:0] IRQ = 14'h0041;
  localparam logic [13:0] OVERRUNS = 14'h0042;
  localparam logic [13:0] DISCARDS = 14'h0043;
  localparam logic [13:0] MBIST_CTRL = 14'h0044;
  localparam logic [13:0] MBIST_STATUS = 14'h0045;
  localparam logic [13:0] MBIST_FAIL = 14'h0046;

  logic [2:0]  ctrl_plen;
  logic        ctrl_irq_enable;
  logic        irq_overrun;
  logic [31:0] overruns;
  logic [3:0]  ack_pending;
  logic        waiting;
  logic        window;
  logic        ctrl_write;
  logic        local_access;
  logic [2:0]  plen_written;
  logic [31:0] local_value;
  logic [31:0] window_value;
  logic        request_clk;
  logic        ctrl_clk;
  logic        count_clk;
  logic        rdata_clk;
  logic        rdata_load;

  // DECODE
  assign window = access_address[13:12] == 2'b01;
  assign ctrl_write = access_valid & access_write & (access_address == CTRL);
  assign local_access = access_valid & ~window;
  assign plen_written = (access_wdata[2:0] > 3'd4) ? 3'd4 : access_wdata[2:0];

  // PARTITION REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 4'b0000;
      ack_pending <= 4'b0000;
      waiting <= 1'b0;
    end else begin
      if (access_valid & window) begin
        reg_req <= 4'b0001 << access_address[11:10];
        ack_pending <= 4'b0001 << access_address[11:10];
        waiting <= 1'b1;
      end else begin
        reg_req <= 4'b0000;
        ack_pending <= ack_pending & ~reg_ack;
        if ((ack_pending & ~reg_ack) == 4'b0000) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  prx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (access_valid & window),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_write <= access_write;
    reg_addr <= access_address[9:0];
    reg_wdata <= access_wdata;
  end

  // CTRL
  prx_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_plen <= 3'd0;
      ctrl_irq_enable <= 1'b0;
    end else begin
      ctrl_plen <= access_wdata[2:0];
      ctrl_irq_enable <= access_wdata[8];
    end
  end

  assign plen = (ctrl_plen > 3'd4) ? 3'd4 : ctrl_plen;

  // IRQ AND OVERRUNS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_overrun <= 1'b0;
      irq <= 1'b0;
      plen_change <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (overrun) begin
        irq_overrun <= 1'b1;
      end else if (local_access & access_write & (access_address == IRQ) & access_wdata[0]) begin
        irq_overrun <= 1'b0;
      end
      irq <= irq_overrun & ctrl_irq_enable;
      plen_change <= ctrl_write & (plen_written != plen);
      mbist_start <= local_access & access_write & (access_address == MBIST_CTRL) & access_wdata[0];
    end
  end

  prx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (overrun),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= 32'd0;
    end else begin
      overruns <= overruns + 32'd1;
    end
  end

  // READ DATA
  always_comb begin
    case (access_address)
      CTRL:         local_value = {23'd0, ctrl_irq_enable, 5'd0, ctrl_plen};
      IRQ:          local_value = {31'd0, irq_overrun};
      OVERRUNS:     local_value = overruns;
      DISCARDS:     local_value = {dealer_flushed, ingress_discards};
      MBIST_STATUS: local_value = {30'd0, |mbist_fail, mbist_done};
      MBIST_FAIL:   local_value = {14'd0, mbist_fail};
      default:      local_value = 32'd0;
    endcase
  end

  always_comb begin
    window_value = 32'd0;
    for (int p = 0; p < 4; p++) begin
      if (reg_ack[p]) begin
        window_value = window_value | reg_rdata[p];
      end
    end
  end

  assign rdata_load = local_access | (waiting & (|(ack_pending & reg_ack)));

  prx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= local_access ? local_value : window_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= local_access | (waiting & ~reg_req[0] & ~reg_req[1] & ~reg_req[2] & ~reg_req[3] & ((ack_pending & ~reg_ack) == 4'b0000));
    end
  end

endmodule

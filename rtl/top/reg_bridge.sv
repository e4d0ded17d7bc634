// Four-phase request and acknowledge bridge from hclk to the core clock, with held data.
module reg_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // HCLK SIDE
  input  logic        start,
  input  logic        write,
  input  logic [13:0] address,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic [31:0] rdata,
  output logic        hclk_core_ready,

  // CORE SIDE
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // HCLK HALF
  typedef enum logic [1:0] {
    H_IDLE,
    H_REQUEST,
    H_RELEASE    // request low, waiting for the core half to go idle
  } hclk_state_t;

  hclk_state_t hclk_state;
  logic        request;
  logic        held_write;
  logic [13:0] held_address;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        idle_seen;
  logic        busy_seen;
  logic        hold_clk;
  logic        rdata_clk;
  logic        rdata_load;
  logic        acknowledge;
  logic        core_idle;
  logic [31:0] core_rdata;

  // Before the first value arrives the synchronizers read acknowledge high
  // and idle low, so that after an hclk reset the first request waits for
  // the core half to be idle.
  prx_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (acknowledge),
    .sync_out (ack_seen)
  );

  prx_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_idle_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_idle),
    .sync_out (idle_seen)
  );

  prx_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_ready),
    .sync_out (hclk_core_ready)
  );

  assign ready = (hclk_state == H_IDLE) & idle_seen & ~ack_seen;

  // An abandoned request is withdrawn only after the core half has shown
  // that it saw it, so the idle bit that ends the release is never stale.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_state <= H_IDLE;
      request <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      case (hclk_state)
        H_IDLE: begin
          if (start & ready) begin
            hclk_state <= H_REQUEST;
            request <= 1'b1;
            busy_seen <= 1'b0;
          end
        end

        H_REQUEST: begin
          if (~idle_seen) begin
            busy_seen <= 1'b1;
          end
          if (ack_seen) begin
            hclk_state <= H_RELEASE;
            request <= 1'b0;
          end else if (~hclk_core_ready & (busy_seen | ~idle_seen)) begin
            hclk_state <= H_RELEASE;
            request <= 1'b0;
          end
        end

        H_RELEASE: begin
          if (idle_seen & ~ack_seen) begin
            hclk_state <= H_IDLE;
          end
        end

        default: begin
          hclk_state <= H_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  prx_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start & ready),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= write;
    held_address <= address;
    held_wdata <= wdata;
  end

  // The core's read data is held while acknowledge is high.
  assign rdata_load = (hclk_state == H_REQUEST) & ack_seen;

  prx_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= core_rdata;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done <= 1'b0;
    end else begin
      done <= rdata_load;
    end
  end

  // CORE HALF
  typedef enum logic [1:0] {
    C_IDLE,
    C_ACCESS,
    C_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        armed;       // request seen low since the core reset
  logic        take;
  logic        take_clk;
  logic        result_clk;

  // The request synchronizer reads high until a real value arrives, so a
  // request left over from before a core reset is never taken.
  prx_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign take = (core_state == C_IDLE) & armed & request_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= C_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      if (~request_seen) begin
        armed <= 1'b1;
      end
      access_valid <= take;
      case (core_state)
        C_IDLE: begin
          if (take) begin
            core_state <= C_ACCESS;
          end
        end

        C_ACCESS: begin
          if (access_done) begin
            core_state <= C_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        C_ACKNOWLEDGE: begin
          if (~request_seen) begin
            core_state <= C_IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          core_state <= C_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
      core_idle <= armed & ~request_seen & (core_state == C_IDLE);
    end
  end

  prx_clock_gate u_take_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_wdata <= held_wdata;
  end

  prx_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      ((core_state == C_ACCESS) & access_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata <= access_rdata;
  end

endmodule

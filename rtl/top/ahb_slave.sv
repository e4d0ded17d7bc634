// AHB-Lite slave of the register file, with the hclk-local ID and STATUS registers.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // STATUS
  input  logic        core_ready,     // synchronized into hclk
  input  logic        irq,            // synchronized into hclk

  // BRIDGE
  input  logic        bridge_ready,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [13:0] bridge_address, // word address
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5801;

  typedef enum logic [1:0] {
    OPEN,        // no data phase waits
    ERROR_FIRST, // first cycle of an ERROR response
    CORE         // data phase waits on the core
  } state_t;

  state_t      state;
  logic        take;
  logic        bad_size;
  logic        core_space;
  logic        local_id;
  logic        local_status;
  logic        started;
  logic        access_write;
  logic [13:0] access_address;
  logic        read_load;
  logic [31:0] read_value;
  logic        read_clk;
  logic        access_clk;
  logic [1:0]  settle;
  logic        settled;
  logic        not_ready;

  // ADDRESS PHASE DECODE
  assign take = hsel & hready & htrans[1] & (state == OPEN);
  assign bad_size = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
  assign core_space = ((haddr[15:5] == 11'h008) & (haddr[4:2] <= 3'd6)) | (haddr[15:14] == 2'b01);
  assign local_id = haddr[15:2] == 14'd0;
  assign local_status = haddr[15:2] == 14'd1;

  // SETTLING AFTER RESET
  // The synchronized core-ready bit holds its reset value for two cycles
  // after an hclk reset, so a core access in that time is held, not failed.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];
  assign not_ready = settled & ~core_ready;

  // RESPONSE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= OPEN;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      started <= 1'b0;
    end else begin
      case (state)
        OPEN: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (take) begin
            if (bad_size | (core_space & not_ready)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_space) begin
              state <= CORE;
              hreadyout <= 1'b0;
              started <= 1'b0;
            end
          end
        end

        ERROR_FIRST: begin
          state <= OPEN;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end

        CORE: begin
          // A result that arrives with core-ready already low still counts,
          // since the core performed the access.
          if (started & bridge_done) begin
            state <= OPEN;
            hreadyout <= 1'b1;
          end else if (not_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (bridge_start) begin
            started <= 1'b1;
          end
        end

        default: begin
          state <= OPEN;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // ACCESS TO THE CORE
  prx_clock_gate u_access_gate (
    .clk         (hclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hwrite;
    access_address <= haddr[15:2];
  end

  assign bridge_start = (state == CORE) & ~started & bridge_ready & core_ready;
  assign bridge_write = access_write;
  assign bridge_address = access_address;
  assign bridge_wdata = hwdata;

  // READ DATA
  always_comb begin
    if (local_id) begin
      read_value = ID_VALUE;
    end else if (local_status) begin
      read_value = {30'd0, irq, core_ready & settled};
    end else begin
      read_value = 32'd0;
    end
  end

  assign read_load = (take & ~hwrite & ~bad_size & ~core_space) | ((state == CORE) & started & bridge_done & ~access_write);

  prx_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (state == CORE) begin
      hrdata <= bridge_rdata;
    end else begin
      hrdata <= read_value;
    end
  end

endmodule

// Thunderbird-PRX top: four partitions, the highway ingress, the egress rings and the register file.
module prx_top (
  // CORE CLOCK
  input  logic        core_clk,
  input  logic        core_rst_n,

  // HIGHWAY
  input  logic        tdm_clk,
  input  logic        tdm_rst_n,
  input  logic        tdm_valid,
  input  logic [7:0]  tdm_code,
  input  logic [7:0]  tdm_slot,
  input  logic [4:0]  tdm_mframe,

  // AHB-LITE
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // EGRESS
  output logic        egr_valid,
  output logic [31:0] egr_data,
  output logic [7:0]  egr_call,
  output logic        egr_last,
  input  logic        egr_ready,

  // TEST
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic tdm_reset_n;
  logic hclk_reset_n;
  logic tck_reset_n;

  prx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  prx_reset_sync u_tdm_reset (
    .clk       (tdm_clk),
    .rst_n_in  (tdm_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_reset_n)
  );

  // AHB-Lite releases HRESETn in step with HCLK and lets a master start a
  // transfer in the first cycle after, so the slave takes the port reset
  // directly and its release is timed against hclk. The same holds for TRST*
  // at the TAP, which IEEE 1149.1 releases with TMS high.
  assign hclk_reset_n = ahb_hresetn;
  assign tck_reset_n = jtag_trst_n;

  // INGRESS
  logic        core_ready;
  logic        tdm_core_ready;
  logic        tdm_clear;
  logic        fifo_full;
  logic        fifo_write;
  logic [24:0] fifo_write_data;
  logic [15:0] discard_gray;
  logic        fifo_empty;
  logic        fifo_read;
  logic [24:0] fifo_read_data;
  logic [15:0] ingress_discards;
  logic        highway_reset;

  tdm_ingress u_tdm_ingress (
    .tdm_clk      (tdm_clk),
    .tdm_rst_n    (tdm_reset_n),
    .scan_en      (scan_en),
    .tdm_valid    (tdm_valid),
    .tdm_code     (tdm_code),
    .tdm_slot     (tdm_slot),
    .tdm_mframe   (tdm_mframe),
    .core_ready   (tdm_core_ready),
    .fifo_clear   (tdm_clear),
    .fifo_full    (fifo_full),
    .fifo_write   (fifo_write),
    .fifo_data    (fifo_write_data),
    .discard_gray (discard_gray)
  );

  ingress_fifo u_ingress_fifo (
    .tdm_clk        (tdm_clk),
    .tdm_rst_n      (tdm_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .write          (fifo_write),
    .write_data     (fifo_write_data),
    .discard_gray   (discard_gray),
    .full           (fifo_full),
    .tdm_core_ready (tdm_core_ready),
    .tdm_clear      (tdm_clear),
    .core_ready     (core_ready),
    .read           (fifo_read),
    .empty          (fifo_empty),
    .read_data      (fifo_read_data),
    .discards       (ingress_discards),
    .highway_reset  (highway_reset)
  );

  // DEALER
  logic [3:0]  cw_ready;
  logic [3:0]  cw_valid;
  logic [7:0]  cw_code;
  logic [5:0]  cw_slot;
  logic [3:0]  cw_seq;
  logic [4:0]  cw_mframe;
  logic [15:0] dealer_flushed;

  slot_dealer u_slot_dealer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .highway_reset (highway_reset),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_read_data),
    .fifo_read     (fifo_read),
    .cw_ready      (cw_ready),
    .cw_valid      (cw_valid),
    .cw_code       (cw_code),
    .cw_slot       (cw_slot),
    .cw_seq        (cw_seq),
    .cw_mframe     (cw_mframe),
    .flushed       (dealer_flushed)
  );

  // PARTITIONS
  logic [3:0]       dec_valid;
  logic [3:0]       dec_ready;
  logic [3:0][7:0]  dec_octet;
  logic [3:0][5:0]  dec_slot;
  logic [3:0][3:0]  dec_seq;
  logic [3:0][3:0]  dec_count;
  logic [3:0]       reg_req;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;
  logic             bist_start;
  logic [3:0]       bist_done;
  logic [3:0][3:0]  bist_fail;

  prx_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .cw_valid   (cw_valid[0]),
    .cw_ready   (cw_ready[0]),
    .cw_code    (cw_code),
    .cw_slot    (cw_slot),
    .cw_seq     (cw_seq),
    .cw_mframe  (cw_mframe),
    .dec_valid  (dec_valid[0]),
    .dec_ready  (dec_ready[0]),
    .dec_octet  (dec_octet[0]),
    .dec_slot   (dec_slot[0]),
    .dec_seq    (dec_seq[0]),
    .dec_count  (dec_count[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0]),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  prx_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .cw_valid   (cw_valid[1]),
    .cw_ready   (cw_ready[1]),
    .cw_code    (cw_code),
    .cw_slot    (cw_slot),
    .cw_seq     (cw_seq),
    .cw_mframe  (cw_mframe),
    .dec_valid  (dec_valid[1]),
    .dec_ready  (dec_ready[1]),
    .dec_octet  (dec_octet[1]),
    .dec_slot   (dec_slot[1]),
    .dec_seq    (dec_seq[1]),
    .dec_count  (dec_count[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1]),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  prx_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .cw_valid   (cw_valid[2]),
    .cw_ready   (cw_ready[2]),
    .cw_code    (cw_code),
    .cw_slot    (cw_slot),
    .cw_seq     (cw_seq),
    .cw_mframe  (cw_mframe),
    .dec_valid  (dec_valid[2]),
    .dec_ready  (dec_ready[2]),
    .dec_octet  (dec_octet[2]),
    .dec_slot   (dec_slot[2]),
    .dec_seq    (dec_seq[2]),
    .dec_count  (dec_count[2]),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_rdata  (reg_rdata[2]),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  prx_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .cw_valid   (cw_valid[3]),
    .cw_ready   (cw_ready[3]),
    .cw_code    (cw_code),
    .cw_slot    (cw_slot),
    .cw_seq     (cw_seq),
    .cw_mframe  (cw_mframe),
    .dec_valid  (dec_valid[3]),
    .dec_ready  (dec_ready[3]),
    .dec_octet  (dec_octet[3]),
    .dec_slot   (dec_slot[3]),
    .dec_seq    (dec_seq[3]),
    .dec_count  (dec_count[3]),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_rdata  (reg_rdata[3]),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The flow stitches the top's own chains 16 to 18.
  assign scan_out[18:16] = 3'b000;

  // GATHER, RINGS AND PACKER
  logic        stop;
  logic        packer_hold;
  logic        gather_idle;
  logic        packer_idle;
  logic        ring_write_valid;
  logic [7:0]  ring_write_call;
  logic [3:0]  ring_write_seq;
  logic [7:0]  ring_write_octet;
  logic [3:0]  ring_write_count;
  logic        ring_read_valid;
  logic [7:0]  ring_read_call;
  logic [1:0]  ring_read_word;
  logic [31:0] ring_data0;
  logic [31:0] ring_data1;
  logic        ring_bist_enable;
  logic        ring_bist_request;
  logic        ring_bist_write;
  logic [8:0]  ring_bist_address;
  logic [1:0]  ring_bist_pattern;
  logic [2:0]  plen;
  logic        plen_change;
  logic        clear_rings;
  logic        overrun;

  decision_gather u_decision_gather (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .dec_valid   (dec_valid),
    .dec_octet   (dec_octet),
    .dec_slot    (dec_slot),
    .dec_seq     (dec_seq),
    .dec_count   (dec_count),
    .dec_ready   (dec_ready),
    .stop        (stop),
    .hold        (packer_hold),
    .write_valid (ring_write_valid),
    .write_call  (ring_write_call),
    .write_seq   (ring_write_seq),
    .write_octet (ring_write_octet),
    .write_count (ring_write_count),
    .idle        (gather_idle)
  );

  egress_ring u_egress_ring (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (ring_write_valid),
    .write_call   (ring_write_call),
    .write_seq    (ring_write_seq),
    .write_octet  (ring_write_octet),
    .read_valid   (ring_read_valid),
    .read_call    (ring_read_call),
    .read_word    (ring_read_word),
    .read_data0   (ring_data0),
    .read_data1   (ring_data1),
    .bist_enable  (ring_bist_enable),
    .bist_request (ring_bist_request),
    .bist_write   (ring_bist_write),
    .bist_address (ring_bist_address),
    .bist_pattern (ring_bist_pattern)
  );

  egress_packer u_egress_packer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .plen        (plen),
    .clear_all   (clear_rings | plen_change),
    .stop        (stop),
    .idle        (packer_idle),
    .overrun     (overrun),
    .write_valid (ring_write_valid),
    .write_call  (ring_write_call),
    .write_seq   (ring_write_seq),
    .write_count (ring_write_count),
    .hold        (packer_hold),
    .read_valid  (ring_read_valid),
    .read_call   (ring_read_call),
    .read_word   (ring_read_word),
    .read_data0  (ring_data0),
    .read_data1  (ring_data1),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_call    (egr_call),
    .egr_last    (egr_last),
    .egr_ready   (egr_ready)
  );

  // REGISTER FILE
  logic        hclk_core_ready;
  logic        irq;
  logic        bridge_ready;
  logic        bridge_start;
  logic        bridge_write;
  logic [13:0] bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        mbist_start;
  logic        mbist_done;
  logic [17:0] mbist_fail;
  logic        tap_start;

  prx_sync #(.WIDTH(1), .STAGES(2)) u_irq_sync (
    .clk      (ahb_hclk),
    .rst_n    (hclk_reset_n),
    .async_in (irq),
    .sync_out (ahb_irq)
  );

  ahb_slave u_ahb_slave (
    .hclk           (ahb_hclk),
    .hresetn        (hclk_reset_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .core_ready     (hclk_core_ready),
    .irq            (ahb_irq),
    .bridge_ready   (bridge_ready),
    .bridge_start   (bridge_start),
    .bridge_write   (bridge_write),
    .bridge_address (bridge_address),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_rdata   (bridge_rdata)
  );

  reg_bridge u_reg_bridge (
    .hclk            (ahb_hclk),
    .hresetn         (hclk_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .start           (bridge_start),
    .write           (bridge_write),
    .address         (bridge_address),
    .wdata           (bridge_wdata),
    .ready           (bridge_ready),
    .done            (bridge_done),
    .rdata           (bridge_rdata),
    .hclk_core_ready (hclk_core_ready),
    .core_ready      (core_ready),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  prx_regs u_prx_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .overrun          (overrun),
    .ingress_discards (ingress_discards),
    .dealer_flushed   (dealer_flushed),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_start      (mbist_start),
    .plen             (plen),
    .plen_change      (plen_change),
    .irq              (irq)
  );

  // MEMORY BIST AND TAP
  mbist_ctrl u_mbist_ctrl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start_register (mbist_start),
    .start_tap      (tap_start),
    .cw_ready       (cw_ready),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_start     (bist_start),
    .gather_idle    (gather_idle),
    .packer_idle    (packer_idle),
    .core_ready     (core_ready),
    .stop           (stop),
    .clear_rings    (clear_rings),
    .ring_enable    (ring_bist_enable),
    .ring_request   (ring_bist_request),
    .ring_write     (ring_bist_write),
    .ring_address   (ring_bist_address),
    .ring_pattern   (ring_bist_pattern),
    .ring_data0     (ring_data0),
    .ring_data1     (ring_data1),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

  jtag_tap u_jtag_tap (
    .tck         (jtag_tck),
    .trst_n      (tck_reset_n),
    .scan_en     (scan_en),
    .tms         (jtag_tms),
    .tdi         (jtag_tdi),
    .tdo         (jtag_tdo),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .mbist_start (tap_start)
  );

endmodule

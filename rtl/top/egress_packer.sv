// Tracks a pending packet per call and sends packets from the rings to the egress port.
module egress_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL
  input  logic [2:0]  plen,           // packet length code, 0 to 4
  input  logic        clear_all,      // mark every ring empty
  input  logic        stop,           // take no new packet
  output logic        idle,
  output logic        overrun,

  // OCTET WRITES FROM THE GATHER
  input  logic        write_valid,
  input  logic [7:0]  write_call,
  input  logic [3:0]  write_seq,
  input  logic [3:0]  write_count,    // octet count less one, saturating at 15
  output logic        hold,

  // RING READS
  output logic        read_valid,
  output logic [7:0]  read_call,
  output logic [1:0]  read_word,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,

  // EGRESS PORT
  output logic        egr_valid,
  output logic [31:0] egr_data,
  output logic [7:0]  egr_call,
  output logic        egr_last,
  input  logic        egr_ready
);

  logic [255:0]      pending;
  logic [255:0][3:0] start;

  // Lowest set bit of a 16-bit vector.
  function automatic logic [3:0] first_one(input logic [15:0] bits);
    first_one = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_one = 4'(i);
      end
    end
  endfunction

  // PACKET LENGTH
  logic [3:0] length_mask;
  logic       last_octet;
  logic       becomes_pending;
  logic [3:0] packet_start;

  always_comb begin
    case (plen)
      3'd0:    length_mask = 4'b0000;
      3'd1:    length_mask = 4'b0001;
      3'd2:    length_mask = 4'b0011;
      3'd3:    length_mask = 4'b0111;
      default: length_mask = 4'b1111;
    endcase
  end

  // The last octet completes a packet when the call's count covers every
  // octet of the packet at the length in force as the octet reaches the ring.
  assign last_octet = (write_seq & length_mask) == length_mask;
  assign becomes_pending = last_octet & (write_count >= length_mask);
  assign packet_start = write_seq & ~length_mask;

  // PENDING BITS AND PACKET STARTS
  // Each call's five bits sit behind their own clock gate. The gather's write
  // and the packer's commit never fall in one cycle, so one shared update bus
  // serves both.
  logic        commit;
  logic [7:0]  pick_call;
  logic [7:0]  check_call;
  logic        update;
  logic [7:0]  update_call;
  logic        pending_value;
  logic [15:0] update_high;
  logic [15:0] update_low;

  assign update = write_valid | commit;
  assign update_call = write_valid ? write_call : check_call;
  assign pending_value = write_valid & becomes_pending & ~clear_all;
  assign update_high = update ? (16'd1 << update_call[7:4]) : 16'd0;
  assign update_low = 16'd1 << update_call[3:0];

  for (genvar c = 0; c < 256; c++) begin : g_call
    logic call_clk;

    prx_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_all | (update_high[c / 16] & update_low[c % 16])),
      .test_enable (scan_en),
      .gated_clk   (call_clk)
    );

    logic       call_pending;
    logic [3:0] call_start;

    always_ff @(posedge call_clk or negedge rst_n) begin
      if (!rst_n) begin
        call_pending <= 1'b0;
      end else begin
        call_pending <= pending_value;
      end
    end

    always_ff @(posedge call_clk) begin
      call_start <= packet_start;
    end

    assign pending[c] = call_pending;
    assign start[c] = call_start;
  end

  // OVERRUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= write_valid & pending[write_call];
    end
  end

  // SCAN, FIRST STAGE
  // Round-robin from the pointer in two registered stages: first every group
  // of 16 calls and the pointer's own group above the pointer, then the groups.
  logic [7:0]       pointer;
  logic [15:0]      group_any;
  logic [15:0][3:0] group_first;
  logic [15:0]      pointer_bits;
  logic [15:0]      pointer_masked;
  logic             pointer_any;
  logic [3:0]       pointer_first;
  logic [3:0]       pointer_group;

  assign pointer_bits = pending[{pointer[7:4], 4'b0000} +: 16];
  assign pointer_masked = pointer_bits & (16'hFFFF << pointer[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= 16'd0;
      pointer_any <= 1'b0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] <= |pending[16 * g +: 16];
      end
      pointer_any <= |pointer_masked;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_first[g] <= first_one(pending[16 * g +: 16]);
    end
    pointer_first <= first_one(pointer_masked);
    pointer_group <= pointer[7:4];
  end

  // SCAN, SECOND STAGE
  logic [15:0] later_any;
  logic [3:0]  later_group;
  logic [3:0]  wrap_group;
  logic        pick_valid;

  assign later_any = group_any & (16'hFFFE << pointer_group);
  assign later_group = first_one(later_any);
  assign wrap_group = first_one(group_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_call <= 8'd0;
    end else begin
      pick_valid <= pointer_any | (|group_any);
      if (pointer_any) begin
        pick_call <= {pointer_group, pointer_first};
      end else if (|later_any) begin
        pick_call <= {later_group, group_first[later_group]};
      end else begin
        pick_call <= {wrap_group, group_first[wrap_group]};
      end
    end
  end

  // COMMIT
  // A pick is two cycles old, so the call's pending bit is read again into a
  // register, and the packet is taken a cycle later if no octet write or
  // clear has touched the pending bits in between.
  logic       sending;
  logic       reading;
  logic       want;
  logic       check_pending;
  logic [3:0] check_start;
  logic       quiet;
  logic       packet_clk;
  logic [7:0] load_call;
  logic [3:0] load_start;
  logic [2:0] load_plen;
  logic [1:0] last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_call <= 8'd0;
      check_pending <= 1'b0;
      check_start <= 4'd0;
      quiet <= 1'b0;
    end else begin
      check_call <= pick_call;
      check_pending <= pending[pick_call];
      check_start <= start[pick_call];
      quiet <= ~write_valid & ~clear_all & ~commit;
    end
  end

  assign want = ~sending & pick_valid & ~stop & ~clear_all;
  assign commit = want & ~write_valid & quiet & check_pending;
  assign hold = want | reading;

  prx_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 8'd0;
    end else begin
      pointer <= check_call + 8'd1;
    end
  end

  always_ff @(posedge packet_clk) begin
    load_call <= check_call;
    load_start <= check_start;
    load_plen <= plen;
  end

  always_comb begin
    case (load_plen)
      3'd0, 3'd1, 3'd2: last_word = 2'd0;
      3'd3:             last_word = 2'd1;
      default:          last_word = 2'd3;
    endcase
  end

  // RING READS
  logic [1:0] issue_index;
  logic [2:0] return_valid;

  assign read_valid = reading;
  assign read_call = load_call;
  assign read_word = load_start[3:2] + issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issue_index <= 2'd0;
      return_valid <= 3'b000;
    end else begin
      if (commit) begin
        reading <= 1'b1;
        issue_index <= 2'd0;
      end else if (reading) begin
        issue_index <= issue_index + 2'd1;
        if (issue_index == last_word) begin
          reading <= 1'b0;
        end
      end
      return_valid <= {return_valid[1:0], reading};
    end
  end

  // SEND BUFFER
  // Read data arrives three cycles after its request. Packets shorter than a
  // word are moved down to byte 0 and the bytes past their end cleared.
  logic [31:0] returned;
  logic [31:0] shifted;
  logic [31:0] trimmed;
  logic [3:0][31:0] send_word;
  logic [2:0]  arrived;
  logic [2:0]  sent_index;
  logic        up_valid;
  logic        up_ready;
  logic        up_last;
  logic [31:0] up_data;
  logic        accept;

  assign returned = load_call[7] ? read_data1 : read_data0;
  assign shifted = returned >> {load_start[1:0], 3'b000};

  always_comb begin
    case (load_plen)
      3'd0:    trimmed = {24'd0, shifted[7:0]};
      3'd1:    trimmed = {16'd0, shifted[15:0]};
      default: trimmed = shifted;
    endcase
  end

  for (genvar w = 0; w < 4; w++) begin : g_send_word
    logic word_clk;

    prx_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid[2] & (arrived[1:0] == 2'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= trimmed;
    end

    assign send_word[w] = stored;
  end

  assign up_valid = sending & (sent_index < arrived);
  assign up_data = send_word[sent_index[1:0]];
  assign up_last = sent_index[1:0] == last_word;
  assign accept = up_valid & up_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      arrived <= 3'd0;
      sent_index <= 3'd0;
    end else begin
      if (commit) begin
        sending <= 1'b1;
        arrived <= 3'd0;
        sent_index <= 3'd0;
      end else begin
        if (return_valid[2]) begin
          arrived <= arrived + 3'd1;
        end
        if (accept) begin
          sent_index <= sent_index + 3'd1;
          if (up_last) begin
            sending <= 1'b0;
          end
        end
      end
    end
  end

  // EGRESS REGISTERS AND SKID BUFFER
  // egr_ready reaches only this stage. The send buffer sees the registered
  // skid state, so a word offered while the port stalls waits in the skid
  // register.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [7:0]  skid_call;
  logic        skid_last;
  logic        out_free;
  logic        out_load;
  logic        skid_load;

  assign up_ready = ~skid_valid;
  assign out_free = ~egr_valid | egr_ready;
  assign out_load = out_free & (skid_valid | accept);
  assign skid_load = ~out_free & accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        egr_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The output registers load through a data enable on the free-running
  // clock, not through a clock gate. egr_ready arrives from the packet engine at the port budget, and
  // a clock gate's enable must settle before the gate's own clock edge,
  // which the tree brings up to 1.9 ns ahead of the port registers' mean.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_data <= 32'd0;
      egr_call <= 8'd0;
      egr_last <= 1'b0;
    end else if (out_load) begin
      egr_data <= skid_valid ? skid_data : up_data;
      egr_call <= skid_valid ? skid_call : load_call;
      egr_last <= skid_valid ? skid_last : up_last;
    end
  end

  // The skid register's enable holds egr_ready too, so it is a data enable
  // for the same reason.
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= up_data;
      skid_call <= load_call;
      skid_last <= up_last;
    end
  end

  assign idle = ~sending & ~reading & ~egr_valid & ~skid_valid;

endmodule

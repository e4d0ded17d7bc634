// AHB-LITE MASTER
// Transfers are queued and issued back to back, each address phase in the data phase
// of the one before. Results come back in order, by tag.
localparam logic [1:0] HTRANS_IDLE   = 2'b00;
localparam logic [1:0] HTRANS_BUSY   = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

localparam logic [1:0] RESP_OKAY      = 2'd0;
localparam logic [1:0] RESP_ERROR     = 2'd1;
localparam logic [1:0] RESP_ABANDONED = 2'd2;

localparam int AHB_TAGS = 4096;

typedef struct packed {
  logic        write;
  logic [2:0]  size;
  logic [1:0]  trans;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        check;         // the engine compares the result itself
  logic        expect_error;
  logic [31:0] expect_data;
  logic [31:0] expect_mask;
} ahb_request_t;

ahb_request_t ahb_queue [$];
int           ahb_pushed;
int           ahb_issued;
int           ahb_completed;
logic [31:0]  ahb_result_data [AHB_TAGS];
logic [1:0]   ahb_result_resp [AHB_TAGS];
int           ahb_result_waits [AHB_TAGS];
realtime      ahb_address_end_ns [AHB_TAGS];  // edge that ended the address phase

logic         ahb_address_busy;
ahb_request_t ahb_address_request;
int           ahb_address_tag;
logic         ahb_data_busy;
ahb_request_t ahb_data_request;
int           ahb_data_tag;
int           ahb_data_waits;
logic         ahb_last_hresp;
logic         ahb_last_hready;
bit           ahb_release_request;
event         ahb_tick;                // the engine has finished an edge
bit           ahb_hold;

initial begin
  ahb_hresetn = 1'b1;
  ahb_hsel = 1'b0;
  ahb_haddr = '0;
  ahb_htrans = HTRANS_IDLE;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'd2;
  ahb_hwdata = '0;
  ahb_pushed = 0;
  ahb_issued = 0;
  ahb_completed = 0;
  ahb_address_busy = 1'b0;
  ahb_data_busy = 1'b0;
  ahb_release_request = 1'b0;
  ahb_hold = 1'b0;
  ahb_last_hresp = 1'b0;
  ahb_last_hready = 1'b1;
end

function automatic ahb_request_t ahb_make(logic write, logic [15:0] address, logic [31:0] wdata);
  ahb_request_t request;
  request = '0;
  request.write = write;
  request.size = 3'd2;
  request.trans = HTRANS_NONSEQ;
  request.address = address;
  request.wdata = wdata;
  return request;
endfunction

function automatic int ahb_push(ahb_request_t request);
  ahb_queue.push_back(request);
  ahb_pushed++;
  return ahb_pushed - 1;
endfunction

bit ahb_verbose;

initial ahb_verbose = $test$plusargs("ahb_verbose");

task automatic ahb_finish(int tag, logic [31:0] data, logic [1:0] resp, int waits, ahb_request_t request);
  if (ahb_verbose) begin
    $display("%t AHB %s 0x%04h %08h -> %08h resp %0d waits %0d", $realtime, request.write ? "W" : "R",
             request.address, request.wdata, data, resp, waits);
  end
  ahb_result_data[tag % AHB_TAGS] = data;
  ahb_result_resp[tag % AHB_TAGS] = resp;
  ahb_result_waits[tag % AHB_TAGS] = waits;
  ahb_completed = tag + 1;
  if (request.check && resp != RESP_ABANDONED) begin
    if (request.expect_error && resp != RESP_ERROR) begin
      fail($sformatf("AHB %s 0x%04h: OKAY where ERROR is expected", request.write ? "write" : "read", request.address));
    end
    if (!request.expect_error && resp != RESP_OKAY) begin
      fail($sformatf("AHB %s 0x%04h: ERROR where OKAY is expected", request.write ? "write" : "read", request.address));
    end
    if (!request.expect_error && !request.write && ((data ^ request.expect_data) & request.expect_mask) != 0) begin
      fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", request.address, data,
                     request.expect_data, request.expect_mask));
    end
  end
endtask

task automatic ahb_drive_next();
  if (ahb_queue.size() > 0 && !ahb_hold) begin
    ahb_address_request = ahb_queue.pop_front();
    ahb_address_tag = ahb_issued;
    ahb_issued++;
    ahb_address_busy = 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= ahb_address_request.address;
    ahb_htrans <= ahb_address_request.trans;
    ahb_hwrite <= ahb_address_request.write;
    ahb_hsize <= ahb_address_request.size;
  end else begin
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  end
endtask

task automatic ahb_abandon();
  if (ahb_data_busy) begin
    ahb_finish(ahb_data_tag, 32'd0, RESP_ABANDONED, ahb_data_waits, ahb_data_request);
    ahb_data_busy = 1'b0;
  end
  if (ahb_address_busy) begin
    ahb_finish(ahb_address_tag, 32'd0, RESP_ABANDONED, 0, ahb_address_request);
    ahb_address_busy = 1'b0;
  end
  ahb_hsel <= 1'b0;
  ahb_htrans <= HTRANS_IDLE;
  ahb_hwrite <= 1'b0;
endtask

// The slave ignores the bus during its reset, so the master idles from the next edge.
always @(posedge ahb_hclk) begin
  if (!reset_applied) begin
    ahb_abandon();
  end else if (!ahb_hresetn) begin
    ahb_abandon();
    if (ahb_hreadyout !== 1'b1) begin
      fail("ahb_hreadyout low during the hclk reset");
    end
    // The release and the next address phase share one edge, so the first cycle
    // after the reset already carries a transfer when one is queued.
    if (ahb_release_request) begin
      ahb_release_request = 1'b0;
      ahb_hresetn <= 1'b1;
      ahb_drive_next();
    end
  end else begin
    if (ahb_hready) begin
      if (ahb_hresp && !(ahb_last_hresp && !ahb_last_hready)) begin
        fail("ERROR response without its first cycle (hresp high, hready low)");
      end
      if (ahb_data_busy) begin
        if (ahb_data_request.trans != HTRANS_NONSEQ && (ahb_data_waits != 0 || ahb_hresp)) begin
          fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
        end
        ahb_finish(ahb_data_tag, ahb_hrdata, ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_data_waits, ahb_data_request);
        ahb_data_busy = 1'b0;
      end
      if (ahb_address_busy) begin
        ahb_address_end_ns[ahb_address_tag % AHB_TAGS] = $realtime;
        ahb_data_request = ahb_address_request;
        ahb_data_tag = ahb_address_tag;
        ahb_data_waits = 0;
        ahb_data_busy = 1'b1;
        ahb_address_busy = 1'b0;
        ahb_hwdata <= ahb_data_request.write ? ahb_data_request.wdata : 32'hDEAD_BEEF;
      end
      ahb_drive_next();
    end else begin
      if (ahb_data_busy) begin
        ahb_data_waits++;
      end else if (!ahb_hresp) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end
    end
  end
  ahb_last_hresp = ahb_hresp;
  ahb_last_hready = ahb_hready;
  -> ahb_tick;
end

// BLOCKING ACCESSES
// A local named in a wait() condition is shared between concurrent calls of the task
// in this simulator, so waits on locals are written as loops on an event.
task automatic ahb_wait(int tag, output logic [31:0] data, output logic [1:0] resp);
  while (ahb_completed <= tag) @(ahb_tick);
  data = ahb_result_data[tag % AHB_TAGS];
  resp = ahb_result_resp[tag % AHB_TAGS];
endtask

task automatic ahb_access(logic write, logic [15:0] address, logic [31:0] wdata,
                          output logic [31:0] data, output logic [1:0] resp);
  int tag;
  tag = ahb_push(ahb_make(write, address, wdata));
  ahb_wait(tag, data, resp);
endtask

task automatic ahb_write(logic [15:0] address, logic [31:0] wdata);
  logic [31:0] data;
  logic [1:0]  resp;
  ahb_access(1'b1, address, wdata, data, resp);
  if (resp != RESP_OKAY) begin
    fail($sformatf("AHB write 0x%04h = 0x%08h: response %0d", address, wdata, resp));
  end
endtask

task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
  logic [1:0] resp;
  ahb_access(1'b0, address, 32'd0, data, resp);
  if (resp != RESP_OKAY) begin
    fail($sformatf("AHB read 0x%04h: response %0d", address, resp));
  end
endtask

task automatic ahb_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
  logic [31:0] data;
  ahb_read(address, data);
  if (((data ^ expected) & mask) != 0) begin
    fail($sformatf("AHB read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  end
endtask

// BACKGROUND READS
// Keeps the bus saturated with checked reads from the run's busy list.
int  ahb_busy_first;
int  ahb_busy_count;
int  ahb_busy_index;
bit  ahb_busy_on;

initial begin
  ahb_busy_on = 1'b0;
  ahb_busy_index = 0;
end

task automatic ahb_find_busy_list();
  ahb_busy_first = 0;
  ahb_busy_count = 0;
  for (int i = 0; i < action_length; i++) begin
    if (int'(action_list[i][103:88]) == BUSY_MARKER) begin
      if (ahb_busy_count == 0) ahb_busy_first = i;
      ahb_busy_count++;
    end
  end
endtask

always @(posedge ahb_hclk) begin
  if (ahb_busy_on && ahb_busy_count > 0 && ahb_queue.size() < 2) begin
    for (int i = 0; i < 2; i++) begin
      ahb_request_t request;
      logic [103:0] entry;
      entry = action_list[ahb_busy_first + ahb_busy_index];
      ahb_busy_index = (ahb_busy_index + 1) % ahb_busy_count;
      request = ahb_make(1'b0, entry[79:64], 32'd0);
      request.check = 1'b1;
      request.expect_mask = entry[63:32];
      request.expect_data = entry[31:0];
      void'(ahb_push(request));
    end
  end
end

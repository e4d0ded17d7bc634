// HIGHWAY DRIVER
// One codeword takes eight tdm_clk cycles: tdm_valid for one, then seven idle.
bit   highway_start;
bit   highway_finished;
bit   highway_at_edge;         // the driver has just woken on a tdm_clk edge
int   highway_sent;
int   highway_sent_slot [256];
realtime highway_presented_ns;  // the last codeword's tdm_valid rose
event highway_codeword;
bit   highway_verbose;

initial begin
  highway_start = 1'b0;
  highway_finished = 1'b0;
  highway_at_edge = 1'b0;
  highway_sent = 0;
  for (int s = 0; s < 256; s++) highway_sent_slot[s] = 0;
  highway_verbose = $test$plusargs("highway_verbose");
  tdm_valid = 1'b0;
  tdm_code = '0;
  tdm_slot = '0;
  tdm_mframe = '0;
end

// Fields carry junk while tdm_valid is low, so that nothing unqualified passes.
task automatic highway_idle_fields(int cycle);
  tdm_valid <= 1'b0;
  tdm_code <= 8'(cycle * 37 + 11);
  tdm_slot <= 8'(cycle * 53 + 5);
  tdm_mframe <= 5'(cycle % 23);
endtask

task automatic highway_next_edge();
  if (highway_at_edge) begin
    highway_at_edge = 1'b0;
  end else begin
    @(posedge tdm_clk);
  end
endtask

task automatic highway_codeword_out(logic [31:0] word);
  highway_next_edge();
  tdm_valid <= 1'b1;
  tdm_slot <= word[23:16];
  tdm_code <= word[15:8];
  tdm_mframe <= word[4:0];
  highway_presented_ns = $realtime;
  highway_sent++;
  highway_sent_slot[word[23:16]]++;
  if (highway_verbose) $display("%t highway %0d slot %0d code %02h mframe %0d", $realtime, highway_sent, word[23:16], word[15:8], word[4:0]);
  -> highway_codeword;
  for (int i = 1; i < 8; i++) begin
    @(posedge tdm_clk);
    highway_idle_fields(highway_sent + i);
  end
endtask

task automatic highway_tdm_reset(int cycles);
  // Asserted between edges, released on an edge; the next operation then drives
  // its codeword on that same edge, into the first cycle after the reset.
  @(posedge tdm_clk);
  #13;
  tdm_rst_n = 1'b0;
  repeat (cycles) @(posedge tdm_clk);
  tdm_rst_n <= 1'b1;
  highway_at_edge = 1'b1;
endtask

initial begin
  wait (highway_start);
  for (int i = 0; i < highway_length; i++) begin
    logic [31:0] word;
    word = highway_script[i];
    case (word[31:28])
      HW_CODEWORD: highway_codeword_out(word);
      HW_IDLE: begin
        repeat (word[23:0]) highway_next_edge();
      end
      HW_MARK_WAIT: begin
        if (highway_verbose) $display("%t highway waits at marker %0d", $realtime, word[23:0]);
        run_actions(int'(word[23:0]));
      end
      // Each forked process keeps its own copy of the operand.
      HW_MARK_GO: begin
        fork
          automatic int marker = int'(word[23:0]);
          run_actions(marker);
        join_none
      end
      HW_TDM_RESET: highway_tdm_reset(int'(word[23:0]));
      HW_CORE_RESET: begin
        fork
          automatic int cycles = int'(word[11:0]);
          automatic int ahb_phase = int'(word[15:12]);
          automatic bit ahb_write = word[16];
          automatic bit timed = word[17];
          core_reset_in_traffic(cycles, ahb_phase, ahb_write, timed);
        join_none
      end
      default: fail($sformatf("highway script word %0d: unknown operation %0d", i, word[31:28]));
    endcase
  end
  @(posedge tdm_clk);
  highway_finished = 1'b1;
end

// ==========================================================================
// burst_sched_tb.sv  Scheduler, windows and register file unit bench
// ==========================================================================

module burst_sched_tb;

  import wbsd_pkg::*;

  parameter  int LANES     = 2;
  localparam int P         = LANES + 1;
  localparam int NCTX      = 10 * LANES;
  localparam int MAX_SEG   = 16;
  localparam int MAX_CAND  = 512;
  localparam int LIMIT     = 200000;
  localparam int CORR_LAG  = 191;
  localparam int DONE_LAG  = 70;
  localparam int DRAIN_LAG = 40;

  logic clk;
  logic rst_n;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]    seg_mem  [MAX_SEG];
  logic [63:0]    cand_mem [MAX_CAND];
  logic [159:0]   ctx_mem  [MAX_CAND];
  logic [11:0]    life_mem [MAX_CAND];
  int             seg_count;
  int             cand_first [MAX_SEG];
  int             cand_count;
  string          vec_dir;
  int unsigned    seed;

  function automatic int seg_words(input int g);
    return int'(seg_mem[g][30:20]);
  endfunction

  function automatic int seg_cands(input int g);
    return int'(seg_mem[g][19:12]);
  endfunction

  function automatic logic [63:0] pattern(input int g, input int w);
    return {8'ha5, 8'(g), 16'(w), 16'(g * 7919 + w * 31), 16'hc3c3};
  endfunction

  // ==========================================================================
  // Units under test and their neighbours
  // ==========================================================================

  logic                        bw_valid;
  logic [2:0]                  bw_bank;
  logic [8:0]                  bw_row;
  logic [63:0]                 bw_data;
  logic [3:0]                  slot_busy;
  logic [3:0]                  slot_ended;
  logic [43:0]                 slot_words;
  logic [47:0]                 slot_tag;
  logic [15:0]                 slot_older;
  logic [3:0]                  slot_release;
  logic                        seg_done;
  logic [1:0]                  seg_done_slot;
  logic                        cand_valid;
  logic [1:0]                  cand_slot;
  logic [63:0]                 cand_data;
  logic [3:0]                  cq_clear;
  logic [27:0]                 cq_count;
  logic                        pop_req;
  logic [1:0]                  pop_slot;
  logic                        pop_ack;
  logic                        pop_valid;
  logic [63:0]                 pop_data;
  logic [7:0]                  bank_req;
  logic [7:0]                  bank_we;
  logic [71:0]                 bank_row;
  logic [511:0]                bank_wdata;
  logic [63:0]                 bank_tag;
  logic [7:0]                  bank_rvalid;
  logic [511:0]                bank_rdata;
  logic [63:0]                 bank_tag_out;
  logic [LANES-1:0]            iss_valid;
  logic [5*LANES-1:0]          iss_entry;
  logic                        open_we;
  logic [4:0]                  open_entry;
  logic [159:0]                open_data;
  logic                        close_re;
  logic [4:0]                  close_entry;
  logic [159:0]                close_rdata;
  logic [P-1:0]                win_we;
  logic [5*P-1:0]              win_entry;
  logic [64*P-1:0]             win_word;
  logic [LANES-1:0]            wb_valid;
  logic [5*LANES-1:0]          wb_entry;
  logic [160*LANES-1:0]        wb_data;
  logic [LANES-1:0]            wb_done;
  logic [2*LANES-1:0]          wb_status;
  logic                        rec_free;
  logic                        pk_open;
  logic [4:0]                  pk_open_entry;
  logic                        pk_close;
  logic [4:0]                  pk_close_entry;
  logic [1:0]                  pk_close_status;
  logic [31:0]                 pk_close_header;
  logic [1:0]                  ev_bubble;
  logic [256*LANES-1:0]        win_rdata;
  logic [160*P-1:0]            ctx_rd_data;
  logic [LANES*P-1:0]          byp_hit;

  burst_sched #(.LANES(LANES)) u_sched (.*);

  sample_window #(.LANES(LANES)) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_en    (win_we),
    .wr_entry (win_entry),
    .wr_word  (win_word),
    .rd_en    (iss_valid),
    .rd_entry (iss_entry),
    .rd_data  (win_rdata)
  );

  ctx_regfile #(.LANES(LANES)) u_ctx (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .rd_en    ({close_re, iss_valid}),
    .rd_entry ({close_entry, iss_entry}),
    .rd_data  (ctx_rd_data),
    .wr_en    ({open_we, wb_valid}),
    .wr_entry ({open_entry, wb_entry}),
    .wr_data  ({open_data, wb_data}),
    .byp_hit  (byp_hit)
  );

  assign close_rdata = ctx_rd_data[160*LANES +: 160];

  cand_queue u_candq (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_slot  (cand_slot),
    .cand_data  (cand_data),
    .clear      (cq_clear),
    .pop_req    (pop_req),
    .pop_slot   (pop_slot),
    .pop_ack    (pop_ack),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .count      (cq_count)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sample_bank u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .req     (bank_req[b]),
      .we      (bank_we[b]),
      .row     (bank_row[b*9 +: 9]),
      .wdata   (bank_wdata[b*64 +: 64]),
      .tag_in  (bank_tag[b*8 +: 8]),
      .rvalid  (bank_rvalid[b]),
      .rdata   (bank_rdata[b*64 +: 64]),
      .tag_out (bank_tag_out[b*8 +: 8])
    );
  end

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          cycle;
  int          errors;
  int          opens;
  int          closes;

  // Writer
  int          write_seg;
  int          write_slot;
  int          write_word;
  int          write_phase;
  int          pause_left;
  bit          writing;
  int          slot_seg [4];
  bit          slot_finished [4];

  // Correlator
  int          corr_seg;
  int          corr_next;
  int          corr_wait;

  // Entries
  int          entry_cand [NCTX];
  bit          entry_live [NCTX];
  bit          entry_closing [NCTX];
  logic [159:0] shadow [NCTX];
  int          cand_state [MAX_CAND];
  int          seg_open_left [MAX_SEG];

  // Lanes: issue records by issue cycle modulo 16
  logic [159:0] lane_expect [LANES][16];
  int           lane_entry  [LANES][16];
  bit           lane_busy   [LANES][16];
  logic [159:0] lane_next   [LANES][16];
  bit           lane_done   [LANES][16];
  logic [1:0]   lane_status [LANES][16];

  // Packer
  int          records_free;
  int          drain_at [$];
  int          stall_from;
  int          stall_to;

  // Figures
  int          full_cycles;
  int          full_idle;
  int          bubble_sum;
  int          bypass_count [LANES*P];
  int          steady_bubbles;
  int          ring_full_cycles;

  function automatic logic [255:0] expect_window(input int c, input int k);
    int g;
    int w0;
    int pos;
    logic [255:0] win;
    g   = 0;
    while (g + 1 < seg_count && cand_first[g + 1] <= c) g++;
    pos = int'(cand_mem[c][11:0]);
    w0  = (pos - 2) >>> 2;
    win = '0;
    for (int i = 0; i < 4; i++) begin
      int w;
      w = w0 + k - 1 + i;
      if (w >= 0 && w < seg_words(g)) begin
        win[64*i +: 64] = pattern(g, w);
      end
    end
    return win;
  endfunction

  function automatic int cand_segment(input int c);
    int g;
    g = 0;
    while (g + 1 < seg_count && cand_first[g + 1] <= c) g++;
    return g;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Stimulus and checks, one pass per clock edge
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vec=%s", vec_dir)) begin
      $display("UNIT FAIL burst_sched: give the vector folder with +vec=DIR");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vec_dir, "/seg.hex"}, seg_mem);
    $readmemh({vec_dir, "/cand.hex"}, cand_mem);
    $readmemh({vec_dir, "/ctx.hex"}, ctx_mem);
    $readmemh({vec_dir, "/life.hex"}, life_mem);
    seg_count  = 0;
    cand_count = 0;
    while (seg_mem[seg_count] != 0) begin
      cand_first[seg_count]    = cand_count;
      seg_open_left[seg_count] = seg_cands(seg_count);
      cand_count += seg_cands(seg_count);
      seg_count++;
    end
    for (int c = 0; c < cand_count; c++) cand_state[c] = 0;
    $display("bench: %0d segments, %0d candidates", seg_count, cand_count);

    // Hold the record ring full for a while under the dense load
    stall_from = 6000;
    stall_to   = 12000;

    rst_n        = 1'b0;
    bw_valid     = 1'b0;
    bw_bank      = '0;
    bw_row       = '0;
    bw_data      = '0;
    slot_busy    = '0;
    slot_ended   = '0;
    slot_words   = '0;
    slot_tag     = '0;
    slot_older   = '0;
    seg_done     = 1'b0;
    seg_done_slot = '0;
    cand_valid   = 1'b0;
    cand_slot    = '0;
    cand_data    = '0;
    wb_valid     = '0;
    wb_entry     = '0;
    wb_data      = '0;
    wb_done      = '0;
    wb_status    = '0;
    rec_free     = 1'b1;
    records_free = 32;
    cycle        = 0;
    errors       = 0;
    opens        = 0;
    closes       = 0;
    write_seg    = 0;
    writing      = 1'b0;
    pause_left   = 0;
    corr_seg     = 0;
    corr_next    = 0;
    corr_wait    = -1;
    full_cycles  = 0;
    full_idle    = 0;
    bubble_sum   = 0;
    steady_bubbles = 0;
    ring_full_cycles = 0;
    for (int z = 0; z < 4; z++) slot_seg[z] = -1;
    for (int z = 0; z < 4; z++) slot_finished[z] = 1'b0;
    for (int e = 0; e < NCTX; e++) entry_live[e] = 1'b0;
    for (int e = 0; e < NCTX; e++) entry_closing[e] = 1'b0;
    for (int i = 0; i < LANES*P; i++) bypass_count[i] = 0;
    for (int l = 0; l < LANES; l++) for (int i = 0; i < 16; i++) lane_busy[l][i] = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      check_reads();
      apply_writes();
      check_opens_and_closes();
      drive_lanes();
      drive_writer();
      drive_correlator();
      drive_packer();
      measure();
    end
  end

  // --------------------------------------------------------------------------
  // Lane reads: context and window in the cycle after the issue
  // --------------------------------------------------------------------------

  task automatic check_reads();
    int now;
    int prior;
    now    = cycle % 16;
    prior = (cycle + 15) % 16;
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l][prior]) begin
        int e;
        int c;
        int k;
        logic [159:0] got;
        logic [255:0] win;
        e   = lane_entry[l][prior];
        c   = entry_cand[e];
        got = ctx_rd_data[160*l +: 160];
        win = win_rdata[256*l +: 256];
        if (got !== lane_expect[l][prior]) begin
          fail($sformatf("lane %0d entry %0d context %h, expected %h", l, e, got, lane_expect[l][prior]));
        end
        k = int'(got[140:133]);
        if (win !== expect_window(c, k)) begin
          fail($sformatf("lane %0d entry %0d issue %0d window %h, expected %h", l, e, k, win, expect_window(c, k)));
        end
        lane_next[l][prior]         = got;
        lane_next[l][prior][140:133] = 8'(k + 1);
        lane_next[l][prior][15:0]    = got[15:0] + 16'h1234 + 16'(e);
        lane_next[l][prior][31:16]   = got[31:16] + 16'd3;
        lane_done[l][prior]          = (k + 1) == int'(life_mem[c][7:0]);
        lane_status[l][prior]        = lane_done[l][prior] ? life_mem[c][9:8] : 2'd0;
        lane_next[l][prior][159]     = lane_done[l][prior];
      end
    end

    // New issues take the context as written up to the last cycle
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l][now] = iss_valid[l];
      if (iss_valid[l]) begin
        int e;
        e = int'(iss_entry[5*l +: 5]);
        lane_entry[l][now]  = e;
        lane_expect[l][now] = shadow[e];
        if (!entry_live[e]) fail($sformatf("issue of entry %0d that is not live", e));
        for (int m = 0; m < LANES; m++) begin
          for (int i = 1; i < 9; i++) begin
            if (lane_busy[m][(cycle + 16 - i) % 16] && lane_entry[m][(cycle + 16 - i) % 16] == e) begin
              fail($sformatf("entry %0d issued while in lane %0d", e, m));
            end
          end
        end
      end
    end
  endtask

  task automatic apply_writes();
    for (int l = 0; l < LANES; l++) begin
      if (wb_valid[l]) begin
        shadow[int'(wb_entry[5*l +: 5])] = wb_data[160*l +: 160];
      end
    end
    if (open_we) begin
      shadow[int'(open_entry)] = open_data;
    end
  endtask

  // --------------------------------------------------------------------------
  // Open and close against the model's initial contexts
  // --------------------------------------------------------------------------

  task automatic check_opens_and_closes();
    if (open_we) begin
      int e;
      int c;
      e = int'(open_entry);
      c = opens;
      opens++;
      if (c >= cand_count) begin
        fail("open beyond the candidate list");
      end else begin
        if (open_data !== ctx_mem[c]) begin
          fail($sformatf("open of candidate %0d: context %h, model %h", c, open_data, ctx_mem[c]));
        end
        if (entry_live[e] || entry_closing[e]) fail($sformatf("open of entry %0d in use", e));
        if (!pk_open || pk_open_entry != open_entry) fail("pk_open missing at open");
        entry_cand[e] = c;
        entry_live[e] = 1'b1;
        cand_state[c] = 1;
        if (records_free == 0) fail("open with no record slot free");
        records_free--;
      end
    end

    for (int l = 0; l < LANES; l++) begin
      if (wb_valid[l] && wb_done[l]) begin
        int e;
        e = int'(wb_entry[5*l +: 5]);
        entry_live[e]    = 1'b0;
        entry_closing[e] = 1'b1;
      end
    end

    if (pk_close) begin
      int e;
      int c;
      int g;
      int z;
      logic [31:0] header;
      e = int'(pk_close_entry);
      c = entry_cand[e];
      g = cand_segment(c);
      z = -1;
      for (int y = 0; y < 4; y++) if (slot_seg[y] == g) z = y;
      closes++;
      if (!entry_closing[e]) fail($sformatf("close of entry %0d that is not done", e));
      entry_closing[e] = 1'b0;
      cand_state[c] = 2;
      seg_open_left[g]--;
      header = {shadow[e][31:24], 12'(seg_mem[g][11:0]), cand_mem[c][11:0]};
      if (pk_close_header !== header) fail($sformatf("close header %h, expected %h", pk_close_header, header));
      if (pk_close_status !== life_mem[c][9:8]) fail($sformatf("close status %0d, expected %0d", pk_close_status, life_mem[c][9:8]));
      if (z < 0) fail("close of a candidate whose slot is gone");
      drain_at.push_back(cycle + DRAIN_LAG);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stand-in lanes, write-back eight cycles after the issue
  // --------------------------------------------------------------------------

  task automatic drive_lanes();
    int from;
    from = (cycle + 16 - 7) % 16;
    for (int l = 0; l < LANES; l++) begin
      wb_valid[l]               <= lane_busy[l][from];
      wb_entry[5*l +: 5]        <= 5'(lane_entry[l][from]);
      wb_data[160*l +: 160]     <= lane_next[l][from];
      wb_done[l]                <= lane_busy[l][from] && lane_done[l][from];
      wb_status[2*l +: 2]       <= lane_status[l][from];
    end
  endtask

  // --------------------------------------------------------------------------
  // Segment writer: a word every four cycles, pauses in the last segments
  // --------------------------------------------------------------------------

  task automatic drive_writer();
    bw_valid <= 1'b0;

    for (int z = 0; z < 4; z++) begin
      if (slot_release[z]) begin
        if (!slot_busy[z]) fail($sformatf("release of idle slot %0d", z));
        if (!slot_finished[z]) fail($sformatf("release of slot %0d prior its segment was finished", z));
        if (seg_open_left[slot_seg[z]] != 0) fail($sformatf("release of slot %0d with %0d candidates open", z, seg_open_left[slot_seg[z]]));
        slot_busy[z]     <= 1'b0;
        slot_finished[z]  = 1'b0;
        slot_seg[z]       = -1;
      end
    end

    if (!writing && write_seg < seg_count) begin
      int z;
      z = -1;
      for (int y = 3; y >= 0; y--) if (!slot_busy[y] && slot_seg[y] < 0) z = y;
      if (z >= 0) begin
        writing     = 1'b1;
        write_slot  = z;
        write_word  = 0;
        write_phase = 0;
        slot_seg[z] = write_seg;
        slot_busy[z]             <= 1'b1;
        slot_ended[z]            <= 1'b0;
        slot_words[11*z +: 11]   <= '0;
        slot_tag[12*z +: 12]     <= seg_mem[write_seg][11:0];
        for (int y = 0; y < 4; y++) begin
          slot_older[4*z + y] <= y != z && slot_seg[y] >= 0;
          if (y != z) slot_older[4*y + z] <= 1'b0;
        end
      end
    end else if (writing) begin
      if (pause_left > 0) begin
        pause_left--;
      end else if (write_phase < 3) begin
        write_phase++;
      end else begin
        write_phase = 0;
        bw_valid <= 1'b1;
        bw_bank  <= 3'(write_word % 8);
        bw_row   <= 9'(write_slot * 128 + write_word / 8);
        bw_data  <= pattern(write_seg, write_word);
        write_word++;
        slot_words[11*write_slot +: 11] <= 11'(write_word);
        if (write_word == seg_words(write_seg)) begin
          slot_ended[write_slot] <= 1'b1;
          writing = 1'b0;
          write_seg++;
        end else if (write_seg >= 4 && $urandom_range(0, 63) == 0) begin
          pause_left = $urandom_range(100, 600);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Correlator: candidates 191 samples after their position, then done
  // --------------------------------------------------------------------------

  task automatic drive_correlator();
    cand_valid <= 1'b0;
    seg_done   <= 1'b0;
    if (corr_seg < seg_count) begin
      int z;
      z = -1;
      for (int y = 0; y < 4; y++) if (slot_seg[y] == corr_seg) z = y;
      if (z >= 0) begin
        int written;
        bit ended;
        written = int'(slot_words[11*z +: 11]);
        ended   = slot_ended[z];
        if (corr_next < seg_cands(corr_seg)) begin
          int c;
          c = cand_first[corr_seg] + corr_next;
          if (ended || written * 4 > int'(cand_mem[c][11:0]) + CORR_LAG) begin
            cand_valid <= 1'b1;
            cand_slot  <= 2'(z);
            cand_data  <= cand_mem[c];
            corr_next++;
          end
        end else if (ended) begin
          if (corr_wait < 0) begin
            corr_wait = DONE_LAG;
          end else if (corr_wait == 0) begin
            seg_done         <= 1'b1;
            seg_done_slot    <= 2'(z);
            slot_finished[z]  = 1'b1;
            corr_wait         = -1;
            corr_next         = 0;
            corr_seg++;
          end else begin
            corr_wait--;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Packer: record slots come back a while after the close
  // --------------------------------------------------------------------------

  task automatic drive_packer();
    bit stalled;
    stalled = cycle >= stall_from && cycle < stall_to;
    while (!stalled && drain_at.size() > 0 && drain_at[0] <= cycle) begin
      void'(drain_at.pop_front());
      records_free++;
    end
    rec_free <= records_free > 0;
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  task automatic measure();
    int live;
    live = 0;
    for (int e = 0; e < NCTX; e++) if (entry_live[e]) live++;
    bubble_sum += int'(ev_bubble);
    for (int i = 0; i < LANES*P; i++) if (byp_hit[i]) bypass_count[i]++;
    if (write_seg < 4) steady_bubbles += int'(ev_bubble);
    if (!rec_free) ring_full_cycles++;
    if (live == NCTX && write_seg < 4) begin
      full_cycles++;
      for (int l = 0; l < LANES; l++) if (!iss_valid[l]) full_idle++;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    wait (rst_n);
    while (cycle < LIMIT && !(corr_seg == seg_count && closes == cand_count && slot_busy == '0)) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (cycle >= LIMIT) fail($sformatf("watchdog: %0d of %0d candidates closed", closes, cand_count));
    for (int c = 0; c < cand_count; c++) begin
      if (cand_state[c] != 2) fail($sformatf("candidate %0d never closed", c));
    end
    if (full_cycles == 0) fail("no cycle with every entry live");
    for (int i = 0; i < LANES*P; i++) begin
      $display("FIGURE bypass_l%0dp%0d %0d", i / P, i % P, bypass_count[i]);
      if (bypass_count[i] == 0) fail($sformatf("no bypass read by lane %0d after port %0d", i / P, i % P));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE full_cycles %0d", full_cycles);
    $display("FIGURE full_idle_lane_cycles %0d", full_idle);
    $display("FIGURE bubbles %0d", bubble_sum);
    $display("FIGURE bubbles_without_pauses %0d", steady_bubbles);
    $display("FIGURE ring_full_cycles %0d", ring_full_cycles);
    if (ring_full_cycles == 0) fail("the record ring never filled");
    if (full_idle != 0) fail("a lane went idle with every entry live and no writer pause");
    if (errors == 0) begin
      $display("UNIT PASS burst_sched: %0d opens, %0d closes", opens, closes);
    end else begin
      $display("UNIT FAIL burst_sched: %0d errors", errors);
    end
    $finish;
  end

endmodule

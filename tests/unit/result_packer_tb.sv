// ==========================================================================
// result_packer_tb.sv  Result packer against the model's records
// ==========================================================================

`timescale 1ns / 1ps

module result_packer_tb;

  import wbsd_pkg::*;

  localparam int LANES      = 2;
  localparam int NCTX       = 10 * LANES;
  localparam int MAX_BURSTS = 64;
  localparam int DECISIONS  = 224;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                     scan_en = 1'b0;
  logic [LANES-1:0]         dec_valid;
  logic [5*LANES-1:0]       dec_entry;
  logic [8*LANES-1:0]       dec_j;
  logic [LANES-1:0]         dec_bit;
  logic [2*LANES-1:0]       dec_rel;
  logic                     pk_open;
  logic [4:0]               pk_open_entry;
  logic                     pk_close;
  logic [4:0]               pk_close_entry;
  logic [1:0]               pk_close_status;
  logic [31:0]              pk_close_header;
  logic                     rec_free;
  logic                     res_valid;
  logic                     res_ready;
  logic [31:0]              res_data;
  logic                     ev_rec_sent;
  logic                     ev_rec_flag;
  logic                     ev_rec_lock;

  result_packer #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [41:0] bursts    [MAX_BURSTS];
  logic [2:0]  decisions [MAX_BURSTS*DECISIONS];
  logic [31:0] expected    [MAX_BURSTS*22];
  logic [31:0] meta      [2];
  int n_bursts;
  int n_words;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit/result_packer";
    end
    $readmemh({dir, "/bursts.hex"}, bursts);
    $readmemh({dir, "/decisions.hex"}, decisions);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/meta.hex"}, meta);
    n_bursts = int'(meta[0]);
    n_words  = int'(meta[1]);
  end

  // ==========================================================================
  // Scheduler stand-in
  // ==========================================================================

  int  cycle = 0;
  int  next_burst = 0;
  bit  busy       [NCTX];
  int  burst_of   [NCTX];
  int  next_j     [NCTX];
  int  last_issue [NCTX];
  int  close_wait [NCTX];
  int  opened = 0;
  int  closed = 0;
  int  open_stalls = 0;
  int  last_open = 0;

  function automatic int decision_count(int b);
    return int'(bursts[b][39:32]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    dec_valid <= '0;
    pk_open   <= 1'b0;
    pk_close  <= 1'b0;
    if (rst_n) begin
      bit lane_used [NCTX];
      bit closing;
      for (int e = 0; e < NCTX; e++) begin
        lane_used[e] = 1'b0;
      end

      // Decisions: each lane takes the entry that waited longest, an entry
      // at most once every ten cycles
      for (int l = 0; l < LANES; l++) begin
        int pick;
        pick = -1;
        for (int e = 0; e < NCTX; e++) begin
          if (busy[e] && !lane_used[e] && next_j[e] < decision_count(burst_of[e]) &&
              cycle - last_issue[e] >= 10 && ($urandom % 8) != 0) begin
            if (pick < 0 || last_issue[e] < last_issue[pick]) begin
              pick = e;
            end
          end
        end
        if (pick >= 0) begin
          logic [2:0] d;
          d = decisions[burst_of[pick] * DECISIONS + next_j[pick]];
          lane_used[pick] = 1'b1;
          dec_valid[l] <= 1'b1;
          dec_entry[l*5 +: 5] <= 5'(pick);
          dec_j[l*8 +: 8] <= 8'(next_j[pick]);
          dec_bit[l] <= d[2];
          dec_rel[l*2 +: 2] <= d[1:0];
          next_j[pick] = next_j[pick] + 1;
          last_issue[pick] = cycle;
          if (next_j[pick] == decision_count(burst_of[pick])) begin
            close_wait[pick] = 2 + int'($urandom % 4);
          end
        end
      end

      // Close after the last decision, one a cycle
      closing = 1'b0;
      for (int e = 0; e < NCTX; e++) begin
        if (busy[e] && next_j[e] == decision_count(burst_of[e]) && !lane_used[e]) begin
          if (close_wait[e] > 0) begin
            close_wait[e] = close_wait[e] - 1;
          end else if (!closing) begin
            closing = 1'b1;
            pk_close        <= 1'b1;
            pk_close_entry  <= 5'(e);
            pk_close_status <= bursts[burst_of[e]][41:40];
            pk_close_header <= bursts[burst_of[e]][31:0];
            busy[e] = 1'b0;
            closed++;
          end
        end
      end

      // Open the next burst in a free entry, only while a record is free.
      // As in the scheduler, rec_free is looked at again only after the
      // open that it allowed.
      if (next_burst < n_bursts && cycle - last_open >= 2 && ($urandom % 4) == 0) begin
        int pick;
        pick = -1;
        for (int e = 0; e < NCTX; e++) begin
          if (!busy[e] && !(closing && pk_close_entry == 5'(e)) && (pick < 0 || ($urandom % 3) == 0)) begin
            pick = e;
          end
        end
        if (pick >= 0 && rec_free) begin
          pk_open       <= 1'b1;
          pk_open_entry <= 5'(pick);
          busy[pick]       = 1'b1;
          burst_of[pick]   = next_burst;
          next_j[pick]     = 0;
          last_issue[pick] = cycle + 20;
          next_burst++;
          opened++;
          last_open = cycle;
        end else if (pick >= 0) begin
          open_stalls++;
        end
      end
    end
  end

  // ==========================================================================
  // Result stream
  // ==========================================================================

  int received = 0;
  int errors = 0;
  int sent_events = 0;
  int flag_events = 0;
  int lock_events = 0;
  bit hold_ready = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      res_ready <= !hold_ready && (($urandom % 4) != 0);
      if (res_valid && res_ready) begin
        if (received >= n_words) begin
          $display("ERROR extra word %h", res_data);
          errors++;
        end else if (res_data != expected[received]) begin
          $display("ERROR word %0d (record %0d word %0d): %h, expected %h", received,
                   received / 22, received % 22, res_data, expected[received]);
          errors++;
        end
        received++;
      end
      if (ev_rec_sent) begin
        sent_events++;
      end
      if (ev_rec_flag) begin
        flag_events++;
      end
      if (ev_rec_lock) begin
        lock_events++;
      end
    end else begin
      res_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int e = 0; e < NCTX; e++) begin
      busy[e] = 1'b0;
      close_wait[e] = 0;
    end
    repeat (4) @(posedge clk);
    if (res_valid || rec_free) begin
      $display("ERROR outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Hold the stream so that the ring fills and opening stops
    hold_ready = 1'b1;
    repeat (9000) @(posedge clk);
    if (open_stalls == 0) begin
      $display("ERROR the ring never filled");
      errors++;
    end
    hold_ready = 1'b0;

    wait (closed == n_bursts);
    wait (received >= n_words);
    repeat (100) @(posedge clk);

    if (received != n_words || sent_events != n_words / 22 ||
        flag_events + lock_events != n_bursts - n_words / 22) begin
      $display("ERROR %0d words, %0d sent, %0d flag, %0d lock", received, sent_events,
               flag_events, lock_events);
      errors++;
    end
    $display("result_packer_tb: %0d bursts, %0d records, %0d open stalls", n_bursts,
             received / 22, open_stalls);
    if (errors == 0) begin
      $display("PASS result_packer_tb");
    end else begin
      $display("FAIL result_packer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL result_packer_tb: timeout, %0d opened, %0d closed, %0d words", opened,
             closed, received);
    $finish;
  end

endmodule

// ==========================================================================
// sync_corr_tb.sv  Correlator unit testbench against model vectors
// ==========================================================================

`timescale 1ns / 1ps

module sync_corr_tb;

  import wbsd_pkg::*;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_CANDS  = 4096;
  localparam int MAX_SEGS   = 64;

  logic                    clk;
  logic                    rst_n;
  logic                    scan_en;
  logic                    cs_valid;
  logic [SMP_W-1:0]        cs_data;
  logic                    cs_first;
  logic [SLOT_W-1:0]       cs_slot;
  logic                    cs_end;
  logic [SLOT_W-1:0]       cs_end_slot;
  logic [7:0]              thresh;
  logic [5:0]              flag_share;
  logic [15:0]             floor_init;
  logic                    cand_valid;
  logic [SLOT_W-1:0]       cand_slot;
  logic [CAND_W-1:0]       cand_data;
  logic                    seg_done;
  logic [SLOT_W-1:0]       seg_done_slot;
  logic                    ev_cand_queued;
  logic                    ev_cand_drop;

  sync_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cs_valid       (cs_valid),
    .cs_data        (cs_data),
    .cs_first       (cs_first),
    .cs_slot        (cs_slot),
    .cs_end         (cs_end),
    .cs_end_slot    (cs_end_slot),
    .thresh         (thresh),
    .flag_share     (flag_share),
    .floor_init     (floor_init),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_data      (cand_data),
    .seg_done       (seg_done),
    .seg_done_slot  (seg_done_slot),
    .ev_cand_queued (ev_cand_queued),
    .ev_cand_drop   (ev_cand_drop)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  logic [22:0]             stim   [MAX_CYCLES];
  logic [65:0]             cands  [MAX_CANDS];
  logic [19:0]             dones  [MAX_SEGS];
  logic [31:0]             meta   [4];
  logic [15:0]             cfg    [3];
  string                   folder;

  int                      errors;
  int                      cand_seen;
  int                      done_seen;
  int                      queued_seen;
  int                      drop_seen;
  int                      seg_first [MAX_SEGS + 1];
  int                      seg_seen  [MAX_SEGS];
  bit                      seg_ended [MAX_SEGS];
  int                      cand_seg;
  int                      done_passed;
  int                      bank_loads;
  int                      bank_sends;
  int                      cancels;
  int                      peaks_kept;

  // Output checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (cand_valid) begin
        if (cand_seen >= meta[1]) begin
          $display("ERROR extra candidate slot %0d data %h", cand_slot, cand_data);
          errors++;
        end else begin
          if ({cand_slot, cand_data} !== cands[cand_seen]) begin
            $display("ERROR candidate %0d is slot %0d data %h, expected slot %0d data %h",
                     cand_seen, cand_slot, cand_data,
                     cands[cand_seen][65:64], cands[cand_seen][63:0]);
            errors++;
          end
          while (cand_seen >= seg_first[cand_seg + 1]) begin
            cand_seg++;
          end
          seg_seen[cand_seg]++;
        end
        cand_seen++;
      end
      if (ev_cand_queued != cand_valid) begin
        $display("ERROR ev_cand_queued differs from cand_valid");
        errors++;
      end
      if (ev_cand_queued) begin
        queued_seen++;
      end
      if (ev_cand_drop) begin
        drop_seen++;
      end
      if (dut.u_thinning.load_any) begin
        bank_loads++;
      end
      if (dut.u_thinning.drain_send) begin
        bank_sends++;
      end
      if (dut.u_thinning.keep) begin
        peaks_kept++;
        if ((dut.u_thinning.remaining & dut.u_thinning.related) != '0) begin
          cancels++;
        end
      end
      // A short segment may finish while the bank still sends the peaks of
      // the one before, so seg_done is matched to the oldest open segment
      // of its slot.
      if (seg_done) begin
        int s;
        s = 0;
        while (s < int'(meta[2]) && (seg_ended[s] || int'(dones[s][SLOT_W-1:0]) != int'(seg_done_slot))) begin
          s++;
        end
        if (s >= int'(meta[2])) begin
          $display("ERROR seg_done for slot %0d, which has no open segment", seg_done_slot);
          errors++;
        end else begin
          seg_ended[s] = 1'b1;
          for (int older = 0; older < s; older++) begin
            if (!seg_ended[older]) begin
              done_passed++;
              break;
            end
          end
          if (seg_seen[s] != seg_first[s + 1] - seg_first[s]) begin
            $display("ERROR seg_done of segment %0d after %0d of its candidates, expected %0d",
                     s, seg_seen[s], seg_first[s + 1] - seg_first[s]);
            errors++;
          end
        end
        done_seen++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/sync_corr/bursts";
    end
    meta[0] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == '0) begin
      $display("FAIL sync_corr_tb: no vectors in %s", folder);
      $finish;
    end
    $readmemh({folder, "/cfg.hex"}, cfg);
    $readmemh({folder, "/stim.hex"}, stim, 0, meta[0] - 1);
    $readmemh({folder, "/cand.hex"}, cands);
    $readmemh({folder, "/done.hex"}, dones, 0, meta[2] - 1);

    seg_first[0] = 0;
    for (int s = 0; s < int'(meta[2]); s++) begin
      seg_first[s + 1] = int'(dones[s][19:4]);
      seg_seen[s]      = 0;
      seg_ended[s]     = 1'b0;
    end
    cand_seg    = 0;
    done_passed = 0;
    errors      = 0;
    cand_seen   = 0;
    done_seen   = 0;
    queued_seen = 0;
    drop_seen   = 0;
    bank_loads  = 0;
    bank_sends  = 0;
    cancels     = 0;
    peaks_kept  = 0;
    thresh      = cfg[0][7:0];
    flag_share  = cfg[1][5:0];
    floor_init  = cfg[2];
    rst_n       = 1'b0;
    scan_en     = 1'b0;
    cs_valid    = 1'b0;
    cs_data     = '0;
    cs_first    = 1'b0;
    cs_slot     = '0;
    cs_end      = 1'b0;
    cs_end_slot = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int cycle = 0; cycle < int'(meta[0]); cycle++) begin
      @(negedge clk);
      cs_valid    = stim[cycle][22];
      cs_first    = stim[cycle][21];
      cs_slot     = stim[cycle][20:19];
      cs_end      = stim[cycle][18];
      cs_end_slot = stim[cycle][17:16];
      cs_data     = stim[cycle][15:0];
    end
    @(negedge clk);
    cs_valid = 1'b0;
    cs_end   = 1'b0;
    repeat (40) @(posedge clk);

    if (cand_seen != int'(meta[1])) begin
      $display("ERROR %0d candidates, expected %0d", cand_seen, meta[1]);
      errors++;
    end
    if (done_seen != int'(meta[2])) begin
      $display("ERROR %0d seg_done, expected %0d", done_seen, meta[2]);
      errors++;
    end
    if (drop_seen != int'(meta[3])) begin
      $display("ERROR %0d dropped, expected %0d", drop_seen, meta[3]);
      errors++;
    end
    $display("sync_corr_tb %s: %0d cycles, %0d candidates, %0d dropped, %0d segments, %0d errors",
             folder, meta[0], cand_seen, drop_seen, done_seen, errors);
    $display("sync_corr_tb coverage: %0d peaks kept, %0d kept with a cancel, %0d bank loads, %0d sent from the bank, %0d seg_done ahead of an older segment",
             peaks_kept, cancels, bank_loads, bank_sends, done_passed);
    if (errors == 0) begin
      $display("PASS sync_corr_tb");
    end else begin
      $display("FAIL sync_corr_tb");
    end
    $finish;
  end

endmodule

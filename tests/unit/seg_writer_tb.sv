// ==========================================================================
// seg_writer_tb.sv  Segment writer against the model's segments
// ==========================================================================

`timescale 1ns / 1ps

module seg_writer_tb;

  import wbsd_pkg::*;

  localparam int MAX_SAMPLES  = 16384;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_WORDS    = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                     smp_valid;
  logic                     smp_ready;
  logic [15:0]              smp_data;
  logic [11:0]              smp_tag;
  logic                     run;
  logic                     bw_valid;
  logic [2:0]               bw_bank;
  logic [8:0]               bw_row;
  logic [63:0]              bw_data;
  logic                     cs_valid;
  logic [15:0]              cs_data;
  logic                     cs_first;
  logic [1:0]               cs_slot;
  logic                     cs_end;
  logic [1:0]               cs_end_slot;
  logic [3:0]               slot_busy;
  logic [3:0]               slot_ended;
  logic [43:0]              slot_words;
  logic [47:0]              slot_tag;
  logic [15:0]              slot_older;
  logic [3:0]               slot_release;
  logic                     ev_segment;
  logic                     ev_early_end;

  seg_writer dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [27:0] stim  [MAX_SAMPLES];
  logic [63:0] segs  [MAX_SEGMENTS];
  logic [63:0] words [MAX_WORDS];
  logic [31:0] meta  [3];

  int n_samples;
  int n_segments;
  int errors = 0;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit/seg_writer";
    end
    $readmemh({dir, "/stim.hex"}, stim);
    $readmemh({dir, "/segs.hex"}, segs);
    $readmemh({dir, "/words.hex"}, words);
    $readmemh({dir, "/meta.hex"}, meta);
    n_samples  = int'(meta[0]);
    n_segments = int'(meta[1]);
  end

  function automatic int seg_first(int k);
    return int'(segs[k][51:32]);
  endfunction

  function automatic int seg_base(int k);
    return int'(segs[k][31:14]);
  endfunction

  function automatic int seg_length(int k);
    return int'(segs[k][13:1]);
  endfunction

  function automatic bit seg_early(int k);
    return segs[k][0];
  endfunction

  // ==========================================================================
  // Sample source with random gaps
  // ==========================================================================

  int next_sample = 0;
  int stall_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      if (smp_valid && smp_ready) begin
        next_sample <= next_sample + 1;
      end
      if (!smp_valid || smp_ready) begin
        int k;
        k = (smp_valid && smp_ready) ? next_sample + 1 : next_sample;
        if (k < n_samples && ($urandom % 8) != 0) begin
          smp_valid <= 1'b1;
          smp_tag   <= stim[k][27:16];
          smp_data  <= stim[k][15:0];
        end else begin
          smp_valid <= 1'b0;
        end
      end
      if (!smp_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
    end
  end

  // ==========================================================================
  // Slot release, a while after a slot has ended
  // ==========================================================================

  int release_timer [4];

  always @(posedge clk) begin
    slot_release <= '0;
    for (int z = 0; z < 4; z++) begin
      if (!rst_n || !slot_busy[z] || !slot_ended[z]) begin
        release_timer[z] <= 150 + 40 * z;
      end else if (release_timer[z] == 0) begin
        slot_release[z] <= 1'b1;
        release_timer[z] <= 1000000;
      end else begin
        release_timer[z] <= release_timer[z] - 1;
      end
    end
  end

  // ==========================================================================
  // Correlator stream and bank write checks
  // ==========================================================================

  int cs_count = 0;
  int seg_index = -1;
  int slot_segment [4];
  int words_seen [MAX_SEGMENTS];
  int early_events = 0;
  int segment_events = 0;
  int skid_seen = 0;
  logic [3:0] busy_before = '0;

  // Slot status in the cycle of the decision, one cycle before cs_first
  always @(posedge clk) begin
    busy_before <= slot_busy & ~slot_release;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (cs_valid) begin
        int expect_first;
        int expect_end;
        int k;
        expect_first = 0;
        expect_end = 0;
        for (k = 0; k < n_segments; k++) begin
          if (seg_first(k) == cs_count) begin
            expect_first = 1;
          end
          if (!seg_early(k) && seg_first(k) + 4095 == cs_count) begin
            expect_end = 1;
          end
          if (seg_early(k) && k + 1 < n_segments && seg_first(k + 1) == cs_count) begin
            expect_end = 1;
          end
        end
        if (cs_data != stim[cs_count][15:0]) begin
          $display("ERROR cs_data sample %0d: %h, expected %h", cs_count, cs_data, stim[cs_count][15:0]);
          errors++;
        end
        if (cs_first != expect_first[0] || cs_end != expect_end[0]) begin
          $display("ERROR sample %0d: cs_first %0d cs_end %0d, expected %0d %0d",
                   cs_count, cs_first, cs_end, expect_first, expect_end);
          errors++;
        end
        if (cs_first) begin
          seg_index = seg_index + 1;
          if (busy_before[cs_slot]) begin
            $display("ERROR segment %0d given busy slot %0d", seg_index, cs_slot);
            errors++;
          end
          if (cs_end && cs_end_slot != 2'(slot_of(seg_index - 1))) begin
            $display("ERROR early end of segment %0d on slot %0d", seg_index - 1, cs_end_slot);
            errors++;
          end
          slot_segment[cs_slot] = seg_index;
        end else if (cs_end && cs_end_slot != cs_slot) begin
          $display("ERROR cs_end_slot %0d, expected %0d", cs_end_slot, cs_slot);
          errors++;
        end
        cs_count <= cs_count + 1;
      end

      if (bw_valid) begin
        int k;
        int w;
        k = slot_segment[bw_row[8:7]];
        w = int'(bw_row[6:0]) * 8 + int'(bw_bank);
        if (w != words_seen[k]) begin
          $display("ERROR segment %0d wrote word %0d, expected word %0d", k, w, words_seen[k]);
          errors++;
        end
        if (bw_data != words[seg_base(k) + w]) begin
          $display("ERROR segment %0d word %0d: %h, expected %h", k, w, bw_data, words[seg_base(k) + w]);
          errors++;
        end
        words_seen[k] = w + 1;
      end

      if (ev_early_end) begin
        early_events <= early_events + 1;
      end
      if (ev_segment) begin
        segment_events <= segment_events + 1;
      end
      if (dut.skid_valid_q) begin
        skid_seen <= skid_seen + 1;
      end
    end
  end

  function automatic int slot_of(int k);
    for (int z = 0; z < 4; z++) begin
      if (slot_segment[z] == k) begin
        return z;
      end
    end
    return -1;
  endfunction

  // Published counts: an ended slot shows every word of its segment
  always @(posedge clk) begin
    if (rst_n) begin
      for (int z = 0; z < 4; z++) begin
        if (slot_busy[z] && slot_ended[z]) begin
          int k;
          k = slot_segment[z];
          if (int'(slot_words[z*11 +: 11]) != (seg_length(k) + 3) / 4) begin
            $display("ERROR slot %0d ended with %0d words, expected %0d", z,
                     slot_words[z*11 +: 11], (seg_length(k) + 3) / 4);
            errors++;
          end
          if (slot_tag[z*12 +: 12] != stim[seg_first(k)][27:16]) begin
            $display("ERROR slot %0d tag %h", z, slot_tag[z*12 +: 12]);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int expected_early;
    run = 1'b0;
    for (int z = 0; z < 4; z++) begin
      slot_segment[z] = -1;
    end
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      words_seen[k] = 0;
    end
    repeat (5) @(posedge clk);
    if (smp_ready) begin
      $display("ERROR smp_ready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (smp_ready) begin
      $display("ERROR smp_ready high while run is low");
      errors++;
    end
    run = 1'b1;
    wait (cs_count == n_samples);
    repeat (20) @(posedge clk);

    expected_early = 0;
    for (int k = 0; k < n_segments; k++) begin
      expected_early += int'(seg_early(k));
      if (words_seen[k] != (seg_length(k) + 3) / 4) begin
        $display("ERROR segment %0d wrote %0d words, expected %0d", k, words_seen[k],
                 (seg_length(k) + 3) / 4);
        errors++;
      end
    end
    if (segment_events != n_segments || early_events != expected_early) begin
      $display("ERROR events: %0d segments, %0d early, expected %0d %0d",
               segment_events, early_events, n_segments, expected_early);
      errors++;
    end
    if (skid_seen == 0) begin
      $display("ERROR the skid register was never used");
      errors++;
    end
    $display("seg_writer_tb: %0d samples, %0d segments, %0d skid cycles, %0d stall cycles",
             cs_count, seg_index + 1, skid_seen, stall_cycles);
    if (errors == 0) begin
      $display("PASS seg_writer_tb");
    end else begin
      $display("FAIL seg_writer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL seg_writer_tb: timeout");
    $finish;
  end

endmodule

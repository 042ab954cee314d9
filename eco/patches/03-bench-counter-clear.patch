diff -ru a/tb/winterset_tb.sv b/tb/winterset_tb.sv
--- a/tb/winterset_tb.sv
+++ b/tb/winterset_tb.sv
@@ -52,12 +52,13 @@
   localparam logic [7:0] ADDR_BYPASS_L1P2 = 8'h15;
   localparam logic [7:0] ADDR_STATUS      = 8'h16;
 
-  localparam logic [31:0] ID_VALUE       = 32'h57530001;
+  localparam logic [31:0] ID_VALUE       = 32'h57530002;
   localparam logic [31:0] CORR_CFG_RESET = 32'h01000C18;
   localparam logic [31:0] LANE_CFG_RESET = 32'h00762483;
   localparam logic [31:0] LOCK_CFG_RESET = 32'h002800A0;
 
   localparam logic [31:0] CTRL_MASK     = 32'h00000001;
+  localparam logic [31:0] CTRL_READ     = 32'h00000007;
   localparam logic [31:0] CORR_CFG_MASK = 32'hFFFF3FFF;
   localparam logic [31:0] LANE_CFG_MASK = 32'h0FFFFFFF;
   localparam logic [31:0] LOCK_CFG_MASK = 32'h00FF07FF;
@@ -326,7 +327,8 @@
   // Result monitor
   // ==========================================================================
 
-  // ready_mode: 0 high, 1 low, 2 random pattern
+  // ready_mode: 0 high, 1 low, 2 random pattern, 3 high until
+  // ready_words words have moved
 
   bit          monitor_on     = 1'b0;
   int          word_done      = 0;
@@ -341,6 +343,7 @@
   bit          ready_pattern  [0:PATTERN_SIZE-1];
   bit          drive_ready    = 1'b0;
   bit          result_waiting = 1'b0;
+  int          ready_words    = 0;
   logic [31:0] result_held    = '0;
 
   task automatic match_bursts(input int record);
@@ -397,6 +400,7 @@
     case (ready_mode)
       0: drive_ready = 1'b1;
       1: drive_ready = 1'b0;
+      3: drive_ready = word_done < ready_words;
       default: drive_ready = ready_pattern[core_cycle % PATTERN_SIZE];
     endcase
   end
@@ -612,7 +616,7 @@
   endtask
 
   task automatic check_config(input string what);
-    expect_reg(ADDR_CTRL,     mirror_ctrl,     CTRL_MASK, what);
+    expect_reg(ADDR_CTRL,     mirror_ctrl,     CTRL_READ, what);
     expect_reg(ADDR_CORR_CFG, mirror_corr_cfg, CORR_CFG_MASK, what);
     expect_reg(ADDR_LANE_CFG, mirror_lane_cfg, LANE_CFG_MASK, what);
     expect_reg(ADDR_LOCK_CFG, mirror_lock_cfg, LOCK_CFG_MASK, what);
@@ -890,6 +894,1069 @@
   endtask
 
   // ==========================================================================
+  // Counter clear
+  // ==========================================================================
+
+  localparam logic [31:0] CTRL_CLEAR   = 32'h00000002;
+  localparam logic [31:0] CTRL_PENDING = 32'h00000004;
+
+  localparam int COUNTER_COUNT = 14;
+  localparam int HOLD_SIZE     = 11;
+  localparam int TRIGGER_MAX   = 256;
+  localparam int BUBBLE_MAX    = 16;
+  localparam int POLL_LIMIT    = 40;
+
+  // Trigger kinds of sweep.hex
+  localparam int KIND_LOCK      = 1;
+  localparam int KIND_FLAG      = 2;
+  localparam int KIND_FLAG_LOCK = 3;
+  localparam int KIND_DROP      = 4;
+  localparam int KIND_EARLY     = 5;
+  localparam int KIND_START     = 6;
+
+  // Cycles to wait after a trigger
+  localparam int SETTLE_SHORT = 120;
+  localparam int SETTLE_LOCK  = 150;
+  localparam int SETTLE_FLAG  = 500;
+
+  logic [31:0] hold_mem    [0:HOLD_SIZE-1];
+  logic [31:0] sweep_mem   [0:TRIGGER_MAX+4];
+  logic [31:0] counter_now [0:COUNTER_COUNT-1];
+
+  string counter_names [0:COUNTER_COUNT-1] = '{"SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP",
+                                               "REC_SENT", "REC_FLAG", "REC_LOCK", "BUBBLES",
+                                               "BYPASS_L0P0", "BYPASS_L0P1", "BYPASS_L0P2",
+                                               "BYPASS_L1P0", "BYPASS_L1P1", "BYPASS_L1P2"};
+
+  // ==========================================================================
+  // Port times
+  // ==========================================================================
+
+  // A write that clears CTRL.enable shows its load edge L at the ports,
+  // because smp_ready is low from the edge L + 2.
+  real sample_moved = 0.0;
+  real word_moved   = 0.0;
+  real ready_fall   = 0.0;
+  bit  ready_seen   = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
+      sample_moved = $realtime;
+    end
+    if (res_valid === 1'b1 && res_ready === 1'b1) begin
+      word_moved = $realtime;
+    end
+    if (ready_seen && smp_ready !== 1'b1) begin
+      ready_fall = $realtime;
+    end
+    ready_seen = smp_ready === 1'b1;
+  end
+
+  function automatic int cycles_between(input real from, input real to);
+    return int'((to - from) / core_period_ns);
+  endfunction
+
+  // ==========================================================================
+  // Timed accesses
+  // ==========================================================================
+
+  // Accesses whose timing is measured are presented at host falling edges
+  // at whole multiples of two host periods, which are five core periods.
+  // Every such edge then has one phase against core_clk, so the snapshot
+  // and load latencies are the same for all of them.
+  function automatic real phase_edge(input real after);
+    real period;
+    period = 2.0 * HOST_PERIOD_NS;
+    return period * $ceil((after + 1.5) / period);
+  endfunction
+
+  task automatic until_time(input real at);
+    if (at > $realtime) begin
+      #((at - $realtime) * 1ns);
+    end
+  endtask
+
+  // Access at a given host falling edge, left high for one back to back
+  task automatic present_at(input real at, input logic write, input logic [7:0] addr,
+                            input logic [31:0] wdata, output logic [31:0] rdata);
+    bit done;
+    until_time(at - 1.0);
+    @(negedge host_clk);
+    if ($realtime != at) begin
+      error($sformatf("access to 0x%02x presented at %0.1f ns, planned at %0.1f ns", addr, $realtime, at));
+    end
+    access_now(write, addr, wdata, rdata, done);
+    if (!done) begin
+      error($sformatf("timed access to 0x%02x not completed", addr));
+    end
+  endtask
+
+  // One held sample or result word, moved at a given core edge
+  task automatic release_at(input bit word, input real at);
+    until_time(at - 1.5 * core_period_ns - 1.0);
+    @(negedge core_clk);
+    if (word) begin
+      ready_words = ready_words + 1;
+    end else begin
+      feed_end = feed_next + 1;
+    end
+  endtask
+
+  // Access at a phase edge, and a release offset cycles after the first
+  // core edge after it, which is returned as reference
+  task automatic probe(input bit word, input int offset, input logic write, input logic [7:0] addr,
+                       input logic [31:0] wdata, output logic [31:0] rdata, output real reference);
+    real at;
+    int  lead;
+    lead = offset < 0 ? -offset + 4 : 4;
+    at = phase_edge($realtime + lead * core_period_ns + 2.0 * HOST_PERIOD_NS);
+    reference = at + 0.5 * core_period_ns;
+    fork
+      present_at(at, write, addr, wdata, rdata);
+      release_at(word, reference + offset * core_period_ns);
+    join
+    host_idle();
+  endtask
+
+  task automatic read_counters();
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      reg_read_word(ADDR_SEGMENTS + 8'(i), counter_now[i]);
+    end
+  endtask
+
+  task automatic expect_ctrl(input logic [31:0] value, input string what);
+    expect_reg(ADDR_CTRL, value, '1, what);
+  endtask
+
+  task automatic phase_result(input string what, input int start);
+    if (errors == start) begin
+      $display("%s: passed", what);
+    end else begin
+      $display("%s: %0d errors", what, errors - start);
+    end
+  endtask
+
+  // CTRL polled until clear_pending reads 0
+  task automatic wait_not_pending(input string what);
+    logic [31:0] data;
+    int          polls;
+    polls = 0;
+    reg_read_word(ADDR_CTRL, data);
+    while (data[2] && polls < POLL_LIMIT) begin
+      polls = polls + 1;
+      reg_read_word(ADDR_CTRL, data);
+    end
+    if (data[2] || data[1]) begin
+      error($sformatf("%s: CTRL reads 0x%08x after %0d polls", what, data, polls));
+    end
+  endtask
+
+  // ==========================================================================
+  // Bubble reads
+  // ==========================================================================
+
+  // While the samples are held, every open context waits for a word and
+  // both lanes are idle, so BUBBLES grows by min(LANES, waiting) in every
+  // cycle. Reads are checked once the snapshot latency is known. After a
+  // clear loaded at edge L, a read must return the growth from the clear
+  // cycle to its snapshot. No read can take its snapshot in the clear cycle
+  // itself, because a read presented after the clearing write takes it two
+  // cycles after L at the earliest, so that case of the snapshot rule is
+  // left to the sweeps of the other counters.
+  int          bubble_total = 0;
+  logic [31:0] bubble_value [0:BUBBLE_MAX-1];
+  real         bubble_read  [0:BUBBLE_MAX-1];
+  real         bubble_load  [0:BUBBLE_MAX-1];
+  string       bubble_what  [0:BUBBLE_MAX-1];
+
+  task automatic note_bubbles(input logic [31:0] value, input real reference, input real load,
+                              input string what);
+    if (bubble_total < BUBBLE_MAX) begin
+      bubble_value[bubble_total] = value;
+      bubble_read[bubble_total]  = reference;
+      bubble_load[bubble_total]  = load;
+      bubble_what[bubble_total]  = what;
+      bubble_total = bubble_total + 1;
+    end
+  endtask
+
+  task automatic read_bubbles_at(input real at, input real load, input string what);
+    logic [31:0] data;
+    present_at(at, 1'b0, ADDR_BUBBLES, '0, data);
+    host_idle();
+    note_bubbles(data, at + 0.5 * core_period_ns, load, what);
+  endtask
+
+  task automatic check_bubbles(input int rate, input int latency);
+    int expected;
+    int start;
+    start = errors;
+    for (int b = 0; b < bubble_total; b++) begin
+      expected = rate * (cycles_between(bubble_load[b], bubble_read[b]) + latency - 1);
+      if (int'(bubble_value[b]) != expected) begin
+        error($sformatf("%s: BUBBLES reads %0d, expected %0d, %0d a cycle from the cycle after the load",
+                        bubble_what[b], bubble_value[b], expected, rate));
+      end
+    end
+    phase_result($sformatf("clear: ECO-1 %0d reads of BUBBLES against %0d bubbles a cycle from the cycle after each load",
+                           bubble_total, rate), start);
+  endtask
+
+  // ==========================================================================
+  // Clear with records in the ring and contexts open
+  // ==========================================================================
+
+  int snapshot_latency = 0;
+  int load_latency     = 0;
+
+  // Clear with enable clear, and BUBBLES read gap host cycles later. An
+  // even gap keeps the phase.
+  task automatic clear_then_read(input int gap, input string what, output real load, output real at);
+    logic [31:0] unused;
+    logic [31:0] data;
+    real         fall;
+    fall = ready_fall;
+    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+    present_at(at, 1'b1, ADDR_CTRL, CTRL_CLEAR, unused);
+    if (gap > 2) begin
+      host_idle();
+    end
+    present_at(at + gap * HOST_PERIOD_NS, 1'b0, ADDR_BUBBLES, '0, data);
+    host_idle();
+    repeat (4) @(posedge host_clk);
+    load = ready_fall - 2.0 * core_period_ns;
+    if (ready_fall == fall || load < at) begin
+      error("smp_ready did not fall after a write that clears CTRL.enable");
+    end
+    note_bubbles(data, at + gap * HOST_PERIOD_NS + 0.5 * core_period_ns, load, what);
+  endtask
+
+  task automatic restart();
+    reg_write_word(ADDR_CTRL, CTRL_MASK);
+    repeat (4) @(posedge host_clk);
+  endtask
+
+  task automatic hold_last_word();
+    ready_words = (word_done / RECORD_WORDS) * RECORD_WORDS + RECORD_WORDS - 1;
+    wait_words(ready_words);
+    repeat (30) @(posedge core_clk);
+    if (res_valid !== 1'b1 || word_done != ready_words) begin
+      error($sformatf("last word of record %0d not waiting", word_done / RECORD_WORDS));
+    end
+  endtask
+
+  // The snapshot latency is found on REC_SENT, which counts a record in
+  // the cycle after the transfer of its last word. The last word is held
+  // and released at chosen edges against reads, and a search finds the
+  // latest release that a read still counts.
+  task automatic calibrate_snapshot();
+    logic [31:0] earlier;
+    logic [31:0] data;
+    real         reference;
+    int          low;
+    int          high;
+    int          middle;
+    int          moved;
+    bit          low_seen;
+    bit          high_seen;
+    low = -8;
+    high = 12;
+    low_seen = 1'b0;
+    high_seen = 1'b0;
+    while (high - low > 1) begin
+      middle = int'($floor(real'(low + high) / 2.0));
+      hold_last_word();
+      reg_read_word(ADDR_REC_SENT, earlier);
+      probe(1'b1, middle, 1'b0, ADDR_REC_SENT, '0, data, reference);
+      repeat (10) @(posedge core_clk);
+      moved = cycles_between(reference, word_moved);
+      if (moved != middle) begin
+        error($sformatf("calibration: last word moved %0d cycles after the read, planned %0d", moved, middle));
+      end
+      if (data == earlier + 1) begin
+        low = middle;
+        low_seen = 1'b1;
+      end else begin
+        if (data != earlier) begin
+          error($sformatf("calibration: REC_SENT reads %0d, before %0d", data, earlier));
+        end
+        high = middle;
+        high_seen = 1'b1;
+      end
+      expect_reg(ADDR_REC_SENT, earlier + 1, '1, "calibration, REC_SENT after the record");
+    end
+    if (!low_seen || !high_seen) begin
+      error("calibration: the snapshot latency lies outside the search");
+    end
+    // Moved at edge T, counted in the cycle ending at T + 1, so seen by a
+    // snapshot at T + 2
+    snapshot_latency = low + 2;
+    $display("clear: a read at a phase edge takes its snapshot %0d cycles after its first core edge",
+             snapshot_latency);
+  endtask
+
+  // REC_SENT is the one counter whose event the ports place exactly. The
+  // last word of a record is moved at edge T around the load edge L of a
+  // clear, and the record must be counted after the clear exactly when its
+  // increment, in the cycle after T, falls in the clear cycle or later,
+  // which is when T is L or later.
+  task automatic clear_rec_sent();
+    logic [31:0] data;
+    real         reference;
+    real         load;
+    int          offset;
+    int          distance;
+    bit          seen [0:1];
+    seen = '{1'b0, 1'b0};
+    for (int target = -1; target <= 2; target++) begin
+      hold_last_word();
+      offset = load_latency - target;
+      probe(1'b1, offset, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
+      repeat (4) @(posedge host_clk);
+      load = ready_fall - 2.0 * core_period_ns;
+      if (load < reference) begin
+        error("REC_SENT probe: smp_ready did not fall after the clear");
+      end
+      distance = cycles_between(word_moved, load);
+      if (distance == 0 || distance == 1) begin
+        seen[distance] = 1'b1;
+      end
+      reg_read_word(ADDR_REC_SENT, data);
+      $display("clear: last word %0d cycles before the load edge, REC_SENT after the clear %0d", distance, data);
+      if (data != (distance <= 0 ? 32'd1 : 32'd0)) begin
+        error($sformatf("REC_SENT reads %0d after a clear loaded %0d cycles after the last word moved",
+                        data, distance));
+      end
+      restart();
+    end
+    if (!seen[0] || !seen[1]) begin
+      error("REC_SENT probes missed the load cycle or the cycle before it");
+    end
+  endtask
+
+  task automatic load_clear_case();
+    $readmemh({case_root, "/clear/hold.hex"}, hold_mem);
+    $readmemh({case_root, "/clear/sweep.hex"}, sweep_mem);
+    $readmemh({case_root, "/clear/sweep_stim.hex"}, stim_mem, sample_total);
+    if (int'(hold_mem[0]) >= sample_total || int'(sweep_mem[1]) > TRIGGER_MAX
+        || sample_total + int'(sweep_mem[0]) > SAMPLE_MAX) begin
+      error("clear case: sizes out of range in hold.hex or sweep.hex");
+      end_run();
+    end
+  endtask
+
+  task automatic clear_in_traffic();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] irq;
+    logic [31:0] unused;
+    logic [31:0] readback;
+    real         load;
+    real         at;
+    real         ack;
+    bit          done;
+    int          held;
+    int          drained;
+    int          waiting;
+    int          keep;
+    int          rate;
+    int          total;
+    int          sent;
+    int          start;
+    string       names [0:5];
+    names = '{"SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP", "REC_FLAG", "REC_LOCK"};
+
+    // Clear case from a core reset
+    if (2.0 * HOST_PERIOD_NS != 5.0 * core_period_ns) begin
+      error("the timed clear checks need two host periods to be five core periods");
+      return;
+    end
+    reg_write_word(ADDR_CTRL, 32'h0);
+    wait_running(1'b0, "before the clear case");
+    load_case("clear");
+    load_clear_case();
+    held    = int'(hold_mem[0]);
+    drained = int'(hold_mem[1]);
+    waiting = int'(hold_mem[2]);
+    keep    = int'(hold_mem[10]);
+    rate    = waiting < 2 ? waiting : 2;
+    watchdog_cycles = core_cycle + 4 * sample_total + 400000;
+    step_off_edge();
+    pulse_resets(1, RESET_MIN_NS);
+
+    // Samples and result words held
+    ready_words = drained * RECORD_WORDS;
+    ready_mode = 3;
+    start_streams(held, word_total);
+    stall_watch = 1'b0;
+    configure();
+    wait_fed(held);
+    wait_words(ready_words);
+    repeat (TAIL_SETTLE) @(posedge core_clk);
+    $display("clear: ECO-1 samples held after %0d, %0d records sent, %0d in the ring, %0d contexts waiting",
+             held, drained, int'(hold_mem[3]) - drained, waiting);
+    start = errors;
+    for (int i = 0; i < 6; i++) begin
+      expect_reg(ADDR_SEGMENTS + 8'(i < 4 ? i : i + 1), hold_mem[4 + i], '1,
+                 $sformatf("%s at the hold", names[i]));
+    end
+    expect_reg(ADDR_REC_SENT, 32'(drained), '1, "REC_SENT at the hold");
+    reg_read_word(ADDR_STATUS, status);
+    reg_read_word(ADDR_IRQ_STAT, irq);
+
+    // ECO-1 clear, BUBBLES read back to back
+    clear_then_read(2, "read back to back after the clear", load, at);
+    load_latency = cycles_between(at + 0.5 * core_period_ns, load);
+    $display("clear: a write at a phase edge is loaded %0d cycles after its first core edge", load_latency);
+    read_counters();
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      if (i != 7 && counter_now[i] != 0) begin
+        error($sformatf("%s reads %0d after the clear with the samples held", counter_names[i], counter_now[i]));
+      end
+    end
+    expect_reg(ADDR_IRQ_STAT, irq, '1, "IRQ_STAT kept by the clear");
+    restart();
+    expect_reg(ADDR_STATUS, status, '1, "STATUS kept by the clear");
+    check_config("configuration kept by the clear");
+    phase_result("clear: ECO-1 counts at the hold against the model, and every counter cleared", start);
+
+    // Later reads
+    clear_then_read(4, "read four host cycles after the clear", load, at);
+    restart();
+    clear_then_read(6, "read six host cycles after the clear", load, at);
+    read_bubbles_at(phase_edge($realtime + 200.0), load, "read with no clear since");
+    restart();
+    read_bubbles_at(phase_edge($realtime), load, "read after a transfer without a request");
+
+    // ECO-2 read-modify-write of CTRL. The write-back waits for the running
+    // transfer and must ask for nothing, so BUBBLES must count from the
+    // first write's load only.
+    start = errors;
+    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+    present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
+    present_at(at + 2.0 * HOST_PERIOD_NS, 1'b0, ADDR_CTRL, '0, readback);
+    @(negedge host_clk);
+    access_now(1'b1, ADDR_CTRL, readback | CTRL_MASK, unused, done);
+    ack = $realtime;
+    host_idle();
+    load = at + 0.5 * core_period_ns + load_latency * core_period_ns;
+    if (readback !== (CTRL_MASK | CTRL_PENDING)) begin
+      error($sformatf("ECO-2: CTRL reads 0x%08x two host cycles after a write of 0x3", readback));
+    end
+    if (ack < load) begin
+      error("ECO-2: the write-back was acknowledged before the clear was loaded");
+    end
+    expect_ctrl(CTRL_MASK, "ECO-2 after the read-modify-write");
+    read_bubbles_at(phase_edge($realtime), load, "ECO-2, one clear from the read-modify-write");
+    $display("clear: ECO-2 CTRL read 0x%08x inside the transfer of a clear, written back as 0x%08x",
+             readback, readback | CTRL_MASK);
+    phase_result("clear: ECO-2 read-modify-write of CTRL, CTRL reads", start);
+
+    // LANE_CFG written while the clear is pending
+    start = errors;
+    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+    present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
+    @(negedge host_clk);
+    access_now(1'b1, ADDR_LANE_CFG, mirror_lane_cfg, unused, done);
+    host_idle();
+    load = at + 0.5 * core_period_ns + load_latency * core_period_ns;
+    expect_ctrl(CTRL_MASK, "LANE_CFG written while the clear was pending");
+    read_bubbles_at(phase_edge($realtime), load, "LANE_CFG written while the clear was pending");
+    check_config("configuration after LANE_CFG written while the clear was pending");
+    phase_result("clear: write to LANE_CFG while a clear was pending, CTRL and configuration", start);
+
+    // Rest of the case, against the model's counts less those at the hold
+    start = errors;
+    ready_words = word_total - keep * RECORD_WORDS;
+    feed_end = sample_total;
+    wait_fed(sample_total);
+    wait_words(ready_words);
+    repeat (TAIL_SETTLE) @(posedge core_clk);
+    for (int i = 0; i < 6; i++) begin
+      total = i < 4 ? int'(counter_mem[i]) : int'(counter_mem[i + 1]);
+      expect_reg(ADDR_SEGMENTS + 8'(i < 4 ? i : i + 1), 32'(total - int'(hold_mem[4 + i])), '1,
+                 $sformatf("%s after the clear, against the model", names[i]));
+    end
+    sent = ready_words / RECORD_WORDS - drained;
+    expect_reg(ADDR_REC_SENT, 32'(sent), '1, "REC_SENT after the clear");
+    if (sent + drained + keep != int'(counter_mem[4])) begin
+      error($sformatf("clear case: %0d records sent and %0d kept, the model has %0d",
+                      sent + drained, keep, counter_mem[4]));
+    end
+    read_counters();
+    if (counter_now[7] == 0 || counter_now[8] + counter_now[9] + counter_now[11] + counter_now[12] == 0) begin
+      error("BUBBLES or the lane bypass counters did not count after the clear");
+    end
+    phase_result("clear: ECO-1 counts after the clear against the model less the counts at the hold", start);
+
+    // Snapshot latency, bubble reads and REC_SENT
+    calibrate_snapshot();
+    check_bubbles(rate, snapshot_latency);
+    start = errors;
+    clear_rec_sent();
+    phase_result("clear: ECO-1 REC_SENT with the last word moved around the load cycle", start);
+    ready_words = word_total;
+    wait_words(word_total);
+    wait_quiet(200);
+
+    clear_sweeps();
+  endtask
+
+  // ==========================================================================
+  // Clear in the cycle of an event
+  // ==========================================================================
+
+  // The ports do not show when SEGMENTS, EARLY_ENDS, CAND_QUEUED, CAND_DROP,
+  // REC_FLAG and REC_LOCK count an event, only the sample that starts it,
+  // which the model names. Each counter is therefore swept twice over such
+  // trigger samples. A search against reads finds the latest trigger edge
+  // that a snapshot still counts, which with the snapshot latency gives
+  // the cycle of the increment after the trigger. Clears are then placed so
+  // that the increment falls one cycle before the load cycle, in it, in the
+  // clear cycle and one cycle after, and the event must count after the
+  // clear exactly from the clear cycle on. Every trigger's events must add
+  // up to the model's. This proves that no event is lost or counted twice
+  // at a clear, as far as the snapshot rule and REC_SENT's cycle hold. It
+  // cannot prove in which cycle an event is counted, which the
+  // specification leaves open, and it takes the latency as the same for
+  // every trigger of a kind.
+  int sweep_base    = 0;
+  int trigger_total = 0;
+  int trigger_next  = 0;
+
+  function automatic int trigger_sample(input int t);
+    return sweep_base + int'(sweep_mem[5 + t][31:4]);
+  endfunction
+
+  function automatic int trigger_kind(input int t);
+    return int'(sweep_mem[5 + t][3:0]);
+  endfunction
+
+  function automatic int events_of(input int kind, input logic [7:0] addr);
+    case (addr)
+      ADDR_SEGMENTS:    return kind == KIND_EARLY || kind == KIND_START ? 1 : 0;
+      ADDR_EARLY_ENDS:  return kind == KIND_EARLY ? 1 : 0;
+      ADDR_CAND_QUEUED: return kind == KIND_LOCK || kind == KIND_FLAG || kind == KIND_FLAG_LOCK ? 1 : 0;
+      ADDR_CAND_DROP:   return kind == KIND_DROP ? 1 : 0;
+      ADDR_REC_FLAG:    return kind == KIND_FLAG ? 1 : 0;
+      ADDR_REC_LOCK:    return kind == KIND_LOCK || kind == KIND_FLAG_LOCK ? 1 : 0;
+      default:          return 0;
+    endcase
+  endfunction
+
+  // Contexts close at issue 0 under the lock group's LOCK_CFG, and at
+  // issue 35 or 36 under the flag group's
+  int context_settle = SETTLE_LOCK;
+
+  function automatic int settle_of(input int kind);
+    case (kind)
+      KIND_LOCK, KIND_FLAG, KIND_FLAG_LOCK: return context_settle;
+      KIND_DROP:                           return SETTLE_LOCK;
+      default:                             return SETTLE_SHORT;
+    endcase
+  endfunction
+
+  // Samples up to the next trigger of a kind
+  task automatic next_trigger(input int kind, output int sample);
+    int settle;
+    settle = SETTLE_SHORT;
+    while (trigger_next < trigger_total && trigger_kind(trigger_next) != kind) begin
+      settle = settle_of(trigger_kind(trigger_next)) > settle ? settle_of(trigger_kind(trigger_next)) : settle;
+      trigger_next = trigger_next + 1;
+    end
+    if (trigger_next >= trigger_total) begin
+      error($sformatf("sweep: no trigger of kind %0d left", kind));
+      end_run();
+    end
+    sample = trigger_sample(trigger_next);
+    trigger_next = trigger_next + 1;
+    if (feed_next > sample) begin
+      error("sweep: trigger sample already taken");
+    end
+    feed_end = sample;
+    wait_fed(sample);
+    repeat (settle) @(posedge core_clk);
+  endtask
+
+  // Read against a trigger
+  task automatic snapshot_probe(input int kind, input logic [7:0] addr, input int offset, output bit counted);
+    logic [31:0] earlier;
+    logic [31:0] data;
+    logic [31:0] after;
+    real         reference;
+    int          sample;
+    int          events;
+    next_trigger(kind, sample);
+    reg_read_word(addr, earlier);
+    probe(1'b0, offset, 1'b0, addr, '0, data, reference);
+    if (cycles_between(reference, sample_moved) != offset || feed_next != sample + 1) begin
+      error($sformatf("sweep: trigger %0d moved %0d cycles after the read, planned %0d",
+                      sample, cycles_between(reference, sample_moved), offset));
+    end
+    repeat (settle_of(kind)) @(posedge core_clk);
+    reg_read_word(addr, after);
+    events = events_of(kind, addr);
+    if (int'(after - earlier) != events) begin
+      error($sformatf("sweep: register 0x%02x grew by %0d on trigger %0d, the model has %0d",
+                      addr, after - earlier, sample, events));
+    end
+    counted = data == after;
+    if (!counted && data != earlier) begin
+      error($sformatf("sweep: register 0x%02x reads %0d, before %0d and after %0d", addr, data, earlier, after));
+    end
+  endtask
+
+  // Latest trigger offset that a read still counts
+  task automatic search_snapshot(input int kind, input logic [7:0] addr, input int low, input int high,
+                                 output int latest);
+    int middle;
+    bit counted;
+    bit low_seen;
+    bit high_seen;
+    low_seen = 1'b0;
+    high_seen = 1'b0;
+    while (high - low > 1) begin
+      middle = int'($floor(real'(low + high) / 2.0));
+      snapshot_probe(kind, addr, middle, counted);
+      if (counted) begin
+        low = middle;
+        low_seen = 1'b1;
+      end else begin
+        high = middle;
+        high_seen = 1'b1;
+      end
+    end
+    if (!low_seen || !high_seen) begin
+      error($sformatf("sweep: the snapshot edge of register 0x%02x lies outside the search", addr));
+    end
+    latest = low;
+  endtask
+
+  // Clear with the trigger target cycles before the load edge
+  task automatic clear_probe(input int kind, input int target, input logic [7:0] registers [0:1], input int count,
+                             input int increment [0:1], inout bit seen [0:1][0:1]);
+    logic [31:0] data;
+    real         reference;
+    real         load;
+    int          sample;
+    int          distance;
+    int          events;
+    int          expected;
+    next_trigger(kind, sample);
+    probe(1'b0, load_latency - target, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
+    repeat (4) @(posedge host_clk);
+    load = ready_fall - 2.0 * core_period_ns;
+    if (load < reference) begin
+      error("sweep: smp_ready did not fall after the clear");
+    end
+    restart();
+    wait_fed(sample + 1);
+    repeat (settle_of(kind)) @(posedge core_clk);
+    distance = cycles_between(sample_moved, load);
+    for (int r = 0; r < count; r++) begin
+      events = events_of(kind, registers[r]);
+      expected = increment[r] >= distance + 1 ? events : 0;
+      if (increment[r] == distance) seen[r][0] = 1'b1;
+      if (increment[r] == distance + 1) seen[r][1] = 1'b1;
+      reg_read_word(registers[r], data);
+      if (int'(data) != expected) begin
+        error($sformatf("sweep: register 0x%02x reads %0d after a clear loaded %0d cycles after the trigger, its increment %0d cycles after it",
+                        registers[r], data, distance, increment[r]));
+      end
+    end
+  endtask
+
+  // Searches against reads, then clears around each increment
+  task automatic sweep_group(input int kind, input logic [7:0] registers [0:1], input int count, input int low,
+                             input string what);
+    int latest;
+    int increment [0:1];
+    bit seen [0:1][0:1];
+    for (int r = 0; r < count; r++) begin
+      search_snapshot(kind, registers[r], low, 8, latest);
+      increment[r] = snapshot_latency - 1 - latest;
+      seen[r] = '{1'b0, 1'b0};
+    end
+    for (int r = 0; r < count; r++) begin
+      for (int shift = -1; shift <= 2; shift++) begin
+        if (r == 0 || increment[r] != increment[0]) begin
+          clear_probe(kind, increment[r] - 1 + shift, registers, count, increment, seen);
+        end
+      end
+    end
+    for (int r = 0; r < count; r++) begin
+      $display("clear: %s register 0x%02x counts %0d cycles after its trigger, clear in the load and clear cycles %0s",
+               what, registers[r], increment[r], seen[r][0] && seen[r][1] ? "checked" : "missed");
+      if (!seen[r][0] || !seen[r][1]) begin
+        error($sformatf("sweep: clears missed the load or clear cycle of register 0x%02x", registers[r]));
+      end
+    end
+  endtask
+
+  // Lane bypass reads cannot be placed, so clears are swept over the run
+  // of a lone context. After each clear the bypass counters must hold no
+  // more than a whole run, and less the later the clear. This shows that
+  // they count from the clear on, but not that the read of the clear cycle
+  // is kept.
+  task automatic sweep_bypass();
+    logic [31:0] data;
+    real         reference;
+    int          sample;
+    int          run;
+    int          count;
+    int          previous;
+    int          earlier;
+    next_trigger(KIND_FLAG, sample);
+    read_counters();
+    earlier = 0;
+    for (int i = 8; i < COUNTER_COUNT; i++) earlier = earlier + int'(counter_now[i]);
+    feed_end = sample + 1;
+    wait_fed(sample + 1);
+    repeat (SETTLE_FLAG) @(posedge core_clk);
+    read_counters();
+    run = -earlier;
+    for (int i = 8; i < COUNTER_COUNT; i++) run = run + int'(counter_now[i]);
+    previous = run;
+    for (int step = 0; step < 4; step++) begin
+      next_trigger(KIND_FLAG, sample);
+      probe(1'b0, load_latency - 100 * step, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
+      restart();
+      wait_fed(sample + 1);
+      repeat (SETTLE_FLAG) @(posedge core_clk);
+      read_counters();
+      count = 0;
+      for (int i = 8; i < COUNTER_COUNT; i++) count = count + int'(counter_now[i]);
+      if (count > previous || count < 0) begin
+        error($sformatf("sweep: bypass reads after a clear %0d cycles into a run: %0d, after an earlier clear %0d",
+                        100 * step, count, previous));
+      end
+      previous = count;
+    end
+    if (run == 0 || previous == run) begin
+      error($sformatf("sweep: bypass reads of a whole run %0d, after the latest clear %0d", run, previous));
+    end
+    $display("clear: bypass reads of a lone context, %0d in a run, %0d after a clear 300 cycles into it", run, previous);
+  endtask
+
+  task automatic clear_sweeps();
+    logic [7:0] registers [0:1];
+    int         start;
+    start = errors;
+    sweep_base = sample_total;
+    trigger_total = int'(sweep_mem[1]);
+    trigger_next = 0;
+    watchdog_cycles = core_cycle + 400000;
+    reg_write_word(ADDR_CORR_CFG, sweep_mem[2]);
+    reg_write_word(ADDR_LOCK_CFG, sweep_mem[3]);
+    context_settle = SETTLE_LOCK;
+    feed_end = sweep_base;
+
+    registers = '{ADDR_CAND_QUEUED, ADDR_REC_LOCK};
+    sweep_group(KIND_LOCK, registers, 2, -120, "candidate queued and closed at issue 0");
+    reg_write_word(ADDR_LOCK_CFG, sweep_mem[4]);
+    context_settle = SETTLE_FLAG;
+    registers = '{ADDR_REC_FLAG, ADDR_REC_FLAG};
+    sweep_group(KIND_FLAG, registers, 1, -500, "candidate closed on its start flag");
+    sweep_bypass();
+    reg_write_word(ADDR_LOCK_CFG, sweep_mem[3]);
+    context_settle = SETTLE_LOCK;
+    registers = '{ADDR_CAND_DROP, ADDR_CAND_DROP};
+    sweep_group(KIND_DROP, registers, 1, -120, "candidate dropped");
+    registers = '{ADDR_SEGMENTS, ADDR_EARLY_ENDS};
+    sweep_group(KIND_EARLY, registers, 2, -40, "segment ended early by a tag change");
+    phase_result("clear: ECO-1 clears in the cycle of an event on each counter", start);
+  endtask
+
+  // ==========================================================================
+  // Clear against the resets
+  // ==========================================================================
+
+  // Samples with a new tag each, one every eight cycles once the core
+  // takes them, so that a late clear would lose some of their counts
+  int short_next = 0;
+
+  task automatic arm_short_segments(input int count);
+    for (int k = 0; k < count; k++) begin
+      stim_mem[short_next + k] = {12'(12'hE00 + short_next + k), 16'h0};
+    end
+    feed_on = 1'b1;
+    fork
+      begin
+        for (int k = 0; k < count; k++) begin
+          feed_end = short_next + k + 1;
+          wait_fed(short_next + k + 1);
+          repeat (8) @(posedge core_clk);
+        end
+      end
+    join_none
+  endtask
+
+  task automatic check_short_segments(input int count, input string what);
+    wait_fed(short_next + count);
+    repeat (SETTLE_SHORT) @(posedge core_clk);
+    expect_reg(ADDR_SEGMENTS, 32'(count), '1, $sformatf("%s, segments after the clear", what));
+    expect_reg(ADDR_EARLY_ENDS, 32'(count - 1), '1, $sformatf("%s, early ends after the clear", what));
+    short_next = short_next + count;
+  endtask
+
+  // ECO-4 requests against core resets. Whatever the timing, the request
+  // must stay pending through the reset, ride on the transfer that follows
+  // the release, read 0 once that transfer is acknowledged, and clear
+  // nothing after it. The core reset clears the counters itself, so the
+  // clear that follows the release cannot be seen in them.
+  task automatic core_reset_request(input int offset, input string what, output bit pending);
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit          done;
+    real         at;
+    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+    fork
+      begin
+        present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
+        host_idle();
+      end
+      begin
+        until_time(at + 1.0 + offset * core_period_ns);
+        assert_resets(1);
+        #(RESET_MIN_NS * 1ns);
+        release_resets(1);
+      end
+    join
+    arm_short_segments(4);
+    access_now(1'b0, ADDR_CTRL, '0, data, done);
+    host_idle();
+    if (!done || (data !== (CTRL_MASK | CTRL_PENDING) && data !== CTRL_MASK)) begin
+      error($sformatf("%s: first access after the core reset reads CTRL 0x%08x, done %0d", what, data, done));
+    end
+    pending = data[2];
+    wait_not_pending(what);
+    wait_running(1'b1, what);
+    check_short_segments(4, what);
+  endtask
+
+  task automatic clear_core_reset();
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit          done;
+    bit          pending;
+    int          held;
+    int          start;
+    start = errors;
+    short_next = sample_total;
+    watchdog_cycles = core_cycle + 200000;
+    stall_watch = 1'b0;
+    monitor_on = 1'b0;
+
+    // Reset in each cycle of the request's transfer
+    $display("core_reset: ECO-4 request before a core reset, reset in each of 16 core cycles of its transfer");
+    // A reset that comes once the host has the acknowledge finds no request
+    held = 0;
+    for (int offset = 0; offset < 16; offset++) begin
+      core_reset_request(offset, $sformatf("request %0d cycles before the core reset", offset), pending);
+      if (pending && held < offset) begin
+        error($sformatf("request pending after a reset %0d cycles into its transfer, not after an earlier one", offset));
+      end
+      held = held + (pending ? 1 : 0);
+    end
+    $display("core_reset: ECO-4 request held through resets 0 to %0d cycles into its transfer", held - 1);
+    if (held == 0 || held == 16) begin
+      error("core resets did not fall both inside and after the request's transfer");
+    end
+
+    // Two requests in one reset
+    $display("core_reset: ECO-4 two requests during a core reset, read in the first cycle after it");
+    @(negedge host_clk);
+    #((HOST_PERIOD_NS - 3.0) * 1ns);
+    assert_resets(1);
+    fork
+      begin
+        #(RESET_MIN_NS * 1ns);
+        release_resets(1);
+      end
+      begin
+        for (int k = 0; k < 2; k++) begin
+          @(negedge host_clk);
+          access_now(1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused, done);
+          if (!done || !core_reset_window) begin
+            error("write of CTRL during the core reset not acknowledged inside the reset");
+          end
+        end
+        host_idle();
+      end
+    join
+    arm_short_segments(4);
+    access_now(1'b0, ADDR_CTRL, '0, data, done);
+    host_idle();
+    if (!done || data !== (CTRL_MASK | CTRL_PENDING)) begin
+      error($sformatf("read in the first cycle after the core reset: CTRL 0x%08x, done %0d", data, done));
+    end
+    wait_not_pending("two requests during the core reset");
+    wait_running(1'b1, "two requests during the core reset");
+    check_short_segments(4, "two requests during the core reset");
+
+    // Request and the rest of the set in one reset
+    $display("core_reset: ECO-4 request and configuration writes during a core reset");
+    step_off_edge();
+    assert_resets(1);
+    fork
+      begin
+        #(3.0 * RESET_MIN_NS * 1ns);
+        release_resets(1);
+      end
+      begin
+        reg_write_word(ADDR_CTRL, CTRL_MASK | CTRL_CLEAR);
+        reg_write_word(ADDR_LANE_CFG, mirror_lane_cfg);
+        reg_write_word(ADDR_CORR_CFG, mirror_corr_cfg);
+        expect_ctrl(CTRL_MASK | CTRL_PENDING, "request held during the core reset");
+      end
+    join
+    arm_short_segments(4);
+    wait_not_pending("request and configuration during the core reset");
+    wait_running(1'b1, "request and configuration during the core reset");
+    check_short_segments(4, "request and configuration during the core reset");
+    check_config("configuration written with a request during the core reset");
+
+    // Request in the first cycle after a reset. The samples wait until it
+    // has been carried, because the ports do not show whether it rides on
+    // the transfer that follows the release.
+    $display("core_reset: ECO-4 request in the first cycle after a core reset");
+    step_off_edge();
+    pulse_resets(1, RESET_MIN_NS);
+    access_now(1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused, done);
+    host_idle();
+    if (!done) begin
+      error("request in the first cycle after the core reset not acknowledged");
+    end
+    wait_not_pending("request in the first cycle after the core reset");
+    wait_running(1'b1, "request in the first cycle after the core reset");
+    arm_short_segments(4);
+    check_short_segments(4, "request in the first cycle after the core reset");
+    phase_result("core_reset: ECO-4 requests before, during and after core resets", start);
+  endtask
+
+  // ECO-3 host reset in each core cycle of a clear transfer. The write also
+  // clears CTRL.enable, so smp_ready shows whether the core loaded the set
+  // before the host reset reached it. Every counter must then be cleared
+  // if it did and none if it did not, and the default set that follows the
+  // release must clear nothing. The simulation has no wire delays, so it
+  // cannot show a mixture that a strobe cut by the reset between its
+  // buffers would leave.
+  task automatic clear_host_reset();
+    logic [31:0] data;
+    logic [31:0] unused;
+    logic [31:0] earlier [0:COUNTER_COUNT-1];
+    bit          done;
+    bit          cleared;
+    bit          kept;
+    bit          loaded;
+    real         at;
+    real         fall;
+    real         reset_at;
+    int          outcomes [0:1];
+    int          start;
+    start = errors;
+    short_next = sample_total;
+    outcomes = '{0, 0};
+    watchdog_cycles = core_cycle + 300000;
+    stall_watch = 1'b0;
+    $display("host_reset: ECO-3 host reset in each of 18 core cycles of a clear transfer");
+    for (int offset = 0; offset < 18; offset++) begin
+      reg_write_word(ADDR_CTRL, CTRL_MASK);
+      wait_running(1'b1, "before the host reset");
+      arm_short_segments(2);
+      wait_fed(short_next + 2);
+      repeat (SETTLE_SHORT) @(posedge core_clk);
+      short_next = short_next + 2;
+      read_counters();
+      earlier = counter_now;
+      fall = ready_fall;
+      at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+      reset_at = at + 1.0 + offset * core_period_ns;
+      fork
+        begin
+          until_time(at - 1.0);
+          @(negedge host_clk);
+          access_now(1'b1, ADDR_CTRL, CTRL_CLEAR, unused, done);
+        end
+        begin
+          until_time(reset_at);
+          assert_resets(2);
+          reg_req = 1'b0;
+          #(RESET_MIN_NS * 1ns);
+          release_resets(2);
+        end
+      join
+      access_now(1'b0, ADDR_CTRL, '0, data, done);
+      host_idle();
+      if (!done || data !== 32'h0) begin
+        error($sformatf("host reset at %0d: first access after it reads CTRL 0x%08x, done %0d", offset, data, done));
+      end
+      loaded = ready_fall != fall && ready_fall - 2.0 * core_period_ns < reset_at;
+      wait_running(1'b0, "after the host reset");
+      repeat (SNAPSHOT_WAIT) @(posedge host_clk);
+      read_counters();
+      cleared = 1'b1;
+      kept = 1'b1;
+      for (int i = 0; i < COUNTER_COUNT; i++) begin
+        cleared = cleared && counter_now[i] == 0;
+        kept = kept && counter_now[i] == earlier[i];
+      end
+      if (!(loaded ? cleared : kept)) begin
+        error($sformatf("host reset %0d cycles into a clear transfer, load %0s it: SEGMENTS %0d of %0d, CAND_QUEUED %0d of %0d, BYPASS_L1P2 %0d of %0d",
+                        offset, loaded ? "before" : "not before", counter_now[0], earlier[0],
+                        counter_now[2], earlier[2], counter_now[13], earlier[13]));
+      end
+      expect_ctrl(32'h0, "after the host reset in a clear transfer");
+      outcomes[loaded] = outcomes[loaded] + 1;
+    end
+    $display("host_reset: ECO-3 %0d clears loaded before the host reset, %0d dropped", outcomes[1], outcomes[0]);
+    if (outcomes[0] == 0 || outcomes[1] == 0) begin
+      error("host resets did not fall both before and after the load cycle");
+    end
+    phase_result("host_reset: ECO-3 every counter cleared or none, and the first access after each host reset", start);
+  endtask
+
+  // ==========================================================================
+  // CTRL fields
+  // ==========================================================================
+
+  task automatic clear_fields();
+    logic [31:0] data;
+    logic [31:0] unused;
+    real         at;
+    int          start;
+    start = errors;
+    read_counters();
+    if (counter_now[2] == 0 || counter_now[6] == 0) begin
+      error("regs: counters at zero before the clear");
+    end
+
+    // Read-back inside the transfer
+    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
+    present_at(at, 1'b1, ADDR_CTRL, 32'hFFFFFFFE, unused);
+    present_at(at + 2.0 * HOST_PERIOD_NS, 1'b0, ADDR_CTRL, '0, data);
+    host_idle();
+    if (data !== CTRL_PENDING) begin
+      error($sformatf("regs: CTRL reads 0x%08x two host cycles after a write of 0xFFFFFFFE", data));
+    end
+    wait_not_pending("regs, clear with enable clear");
+    expect_ctrl(32'h0, "regs, CTRL after the clear");
+    read_counters();
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      if (counter_now[i] != 0) begin
+        error($sformatf("regs: %s reads %0d after the clear", counter_names[i], counter_now[i]));
+      end
+    end
+
+    // Write without a request
+    reg_write_word(ADDR_CTRL, 32'hFFFFFFFD);
+    expect_ctrl(CTRL_MASK, "regs, CTRL after a write without a request");
+    reg_write_word(ADDR_CTRL, 32'h0);
+    expect_ctrl(32'h0, "regs, CTRL cleared");
+    phase_result("regs: CTRL clear and clear_pending read back, every counter cleared", start);
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
 
@@ -1080,6 +2147,7 @@
     progress_cycle = core_cycle;
     stall_watch = 1'b1;
     finish_case("backpressure");
+    clear_in_traffic();
   endtask
 
   // With res_ready low the ring fills and every segment keeps its slot, so
@@ -1203,6 +2271,7 @@
     $display("core_reset: case sent again");
     start_streams(sample_total, word_total);
     finish_case("core_reset");
+    clear_core_reset();
   endtask
 
   task automatic test_host_reset();
@@ -1289,6 +2358,7 @@
       check_counters();
     end
     $display("host_reset: counter reads cut by the host reset at 8 points");
+    clear_host_reset();
   endtask
 
   // Samples to just past the first record's burst
@@ -1612,6 +2682,7 @@
     test_mode = 1'b0;
     check_defaults("host reset before test_mode");
     $display("regs: host reset overridden by test_mode");
+    clear_fields();
   endtask
 
   // ==========================================================================

// ==========================================================================
// winterset_tb.sv  Self-checking top-level testbench of winterset
// ==========================================================================

module winterset_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int RECORD_WORDS = 22;
  localparam int SEGMENT_SIZE = 4096;
  localparam int SAMPLE_MAX   = 1 << 17;
  localparam int WORD_MAX     = 1 << 15;
  localparam int RECORD_MAX   = WORD_MAX / RECORD_WORDS;
  localparam int SEGMENT_MAX  = 256;
  localparam int BURST_MAX    = 4096;
  localparam int CONFIG_MAX   = 64;
  localparam int PAUSE_MAX    = 2 * BURST_MAX;
  localparam int PATTERN_SIZE = 4096;

  localparam real HOST_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS   = 80.0;

  localparam int STALL_LIMIT   = 20000;
  localparam int ACK_LIMIT     = 400;
  localparam int ERROR_LIMIT   = 20;
  localparam int SNAPSHOT_WAIT = 40;

  // A context lasts about 2,300 cycles, so TAIL_SETTLE cycles into a tail
  // pause the other contexts have closed and the last one has caught up.
  localparam int TAIL_SETTLE   = 2400;
  localparam int TAIL_WINDOW   = 400;
  localparam int TAIL_PAUSE    = TAIL_SETTLE + TAIL_WINDOW + 200;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_CORR_CFG    = 8'h02;
  localparam logic [7:0] ADDR_LANE_CFG    = 8'h03;
  localparam logic [7:0] ADDR_LOCK_CFG    = 8'h04;
  localparam logic [7:0] ADDR_IRQ_EN      = 8'h05;
  localparam logic [7:0] ADDR_IRQ_STAT    = 8'h06;
  localparam logic [7:0] ADDR_SEGMENTS    = 8'h08;
  localparam logic [7:0] ADDR_EARLY_ENDS  = 8'h09;
  localparam logic [7:0] ADDR_CAND_QUEUED = 8'h0A;
  localparam logic [7:0] ADDR_CAND_DROP   = 8'h0B;
  localparam logic [7:0] ADDR_REC_SENT    = 8'h0C;
  localparam logic [7:0] ADDR_REC_FLAG    = 8'h0D;
  localparam logic [7:0] ADDR_REC_LOCK    = 8'h0E;
  localparam logic [7:0] ADDR_BUBBLES     = 8'h0F;
  localparam logic [7:0] ADDR_BYPASS_L0P0 = 8'h10;
  localparam logic [7:0] ADDR_BYPASS_L1P2 = 8'h15;
  localparam logic [7:0] ADDR_STATUS      = 8'h16;

  localparam logic [31:0] ID_VALUE       = 32'h57530001;
  localparam logic [31:0] CORR_CFG_RESET = 32'h01000C18;
  localparam logic [31:0] LANE_CFG_RESET = 32'h00762483;
  localparam logic [31:0] LOCK_CFG_RESET = 32'h002800A0;

  localparam logic [31:0] CTRL_MASK     = 32'h00000001;
  localparam logic [31:0] CORR_CFG_MASK = 32'hFFFF3FFF;
  localparam logic [31:0] LANE_CFG_MASK = 32'h0FFFFFFF;
  localparam logic [31:0] LOCK_CFG_MASK = 32'h00FF07FF;
  localparam logic [31:0] IRQ_MASK      = 32'h00000007;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_valid  = 1'b0;
  wire         smp_ready;
  logic [15:0] smp_data   = '0;
  logic [11:0] smp_tag    = '0;
  wire         res_valid;
  logic        res_ready  = 1'b0;
  wire  [31:0] res_data;
  logic        host_clk   = 1'b0;
  logic        host_rst_n = 1'b1;
  logic        reg_req    = 1'b0;
  wire         reg_ack;
  logic        reg_write  = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  winterset dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns = 8.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.0;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    forever begin
      #(HOST_PERIOD_NS * 0.5 * 1ns);
      host_clk = ~host_clk;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] meta_mem    [0:5];
  logic [39:0] config_mem  [0:CONFIG_MAX-1];
  logic [27:0] stim_mem    [0:SAMPLE_MAX-1];
  logic [31:0] segment_mem [0:SEGMENT_MAX-1];
  logic [31:0] expect_mem  [0:WORD_MAX-1];
  logic [31:0] burst_mem   [0:BURST_MAX-1];
  logic [31:0] counter_mem [0:6];

  int sample_total  = 0;
  int segment_total = 0;
  int word_total    = 0;
  int burst_total   = 0;
  int config_total  = 0;
  int counter_total = 0;

  int segment_first   [0:SEGMENT_MAX-1];
  int segment_records [0:SEGMENT_MAX-1];
  int record_segment  [0:RECORD_MAX-1];
  bit burst_found     [0:BURST_MAX-1];

  string case_root = "tests/cases";
  string case_name = "";

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name = "";
  int unsigned seed      = 1;
  int          errors    = 0;

  int core_cycle      = 0;
  int host_cycle      = 0;
  int progress_cycle  = 0;
  int watchdog_cycles = 2000000;
  bit stall_watch     = 1'b0;
  bit outputs_checked = 1'b0;

  // Register mirror of the configuration last written
  logic [31:0] mirror_ctrl     = '0;
  logic [31:0] mirror_corr_cfg = CORR_CFG_RESET;
  logic [31:0] mirror_lane_cfg = LANE_CFG_RESET;
  logic [31:0] mirror_lock_cfg = LOCK_CFG_RESET;
  logic [31:0] mirror_irq_en   = '0;

  // Reset windows seen by the port checkers
  bit core_reset_window = 1'b0;
  bit core_release_seen = 1'b0;
  bit host_reset_window = 1'b0;
  bit host_release_seen = 1'b0;

  // ==========================================================================
  // Error reporting and end of run
  // ==========================================================================

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      report_state();
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic error(input string message);
    errors = errors + 1;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors");
      end_run();
    end
  endtask

  function automatic bit core_owned(input logic [7:0] addr);
    return addr >= ADDR_SEGMENTS && addr <= ADDR_STATUS;
  endfunction

  // ==========================================================================
  // Cycle counters and watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d core cycles in test %s", core_cycle, test_name);
      errors = errors + 1;
      end_run();
    end
    if (stall_watch && core_cycle - progress_cycle > STALL_LIMIT) begin
      $display("ERROR watchdog: no sample or result word for %0d cycles", STALL_LIMIT);
      errors = errors + 1;
      end_run();
    end
  end

  always @(posedge host_clk) begin
    host_cycle = host_cycle + 1;
  end

  // ==========================================================================
  // Sample feeder
  // ==========================================================================

  // Decisions are taken at the rising edge from the sampled handshake and
  // driven at the falling edge, so that no flop of the design, gated or not,
  // can see a stimulus change at its own edge.

  bit          feed_on        = 1'b0;
  int          feed_next      = 0;
  int          feed_end       = 0;
  int          feed_taken     = 0;
  bit          drive_valid    = 1'b0;
  logic [27:0] drive_sample   = '0;
  int          valid_percent  = 100;
  bit          valid_pattern  [0:PATTERN_SIZE-1];
  int          pause_at       [0:PAUSE_MAX-1];
  int          pause_cycles   [0:PAUSE_MAX-1];
  int          pause_total    = 0;
  int          pause_pointer  = 0;
  int          pause_left     = 0;
  int          segment_next   = 0;
  int          first_cycle    [0:SEGMENT_MAX-1];
  bit          ready_fell     = 1'b0;
  int          take_cycle     = 0;
  int          fall_cycle     = 0;
  int          fall_sample    = 0;

  always @(posedge core_clk) begin
    if (feed_on) begin
      if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        if (feed_taken == 0) begin
          $display("first sample taken at core cycle %0d", core_cycle);
        end
        if (segment_next < segment_total && feed_next == segment_first[segment_next]) begin
          first_cycle[segment_next] = core_cycle;
          segment_next = segment_next + 1;
        end
        feed_next = feed_next + 1;
        feed_taken = feed_taken + 1;
        progress_cycle = core_cycle;
        take_cycle = core_cycle;
        drive_valid = 1'b0;
      end else if (smp_valid === 1'b1 && core_rst_n === 1'b1 && feed_taken > 0) begin
        if (!ready_fell) begin
          fall_cycle = core_cycle;
          fall_sample = feed_next;
        end
        ready_fell = 1'b1;
      end
      if (!drive_valid) begin
        if (pause_left > 0) begin
          pause_left = pause_left - 1;
        end else if (pause_pointer < pause_total && feed_next == pause_at[pause_pointer]) begin
          pause_left = pause_cycles[pause_pointer] - 1;
          pause_pointer = pause_pointer + 1;
        end else if (feed_next < feed_end && valid_pattern[core_cycle % PATTERN_SIZE]) begin
          drive_valid = 1'b1;
          drive_sample = stim_mem[feed_next];
        end
      end
    end else begin
      drive_valid = 1'b0;
    end
  end

  // Tag and data carry random values while smp_valid is low
  always @(negedge core_clk) begin
    smp_valid <= drive_valid;
    if (drive_valid) begin
      smp_tag  <= drive_sample[27:16];
      smp_data <= drive_sample[15:0];
    end else begin
      smp_tag  <= 12'($urandom);
      smp_data <= 16'($urandom);
    end
  end

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  // ready_mode: 0 high, 1 low, 2 random pattern

  bit          monitor_on     = 1'b0;
  int          word_done      = 0;
  int          word_limit     = 0;
  int          record_done    = 0;
  bit          record_bad     = 1'b0;
  int          mismatches     = 0;
  int          bursts_found   = 0;
  int          extra_words    = 0;
  int          ready_mode     = 0;
  int          ready_percent  = 100;
  bit          ready_pattern  [0:PATTERN_SIZE-1];
  bit          drive_ready    = 1'b0;
  bit          result_waiting = 1'b0;
  logic [31:0] result_held    = '0;

  task automatic match_bursts(input int record);
    int segment;
    int position;
    int distance;
    segment  = record_segment[record];
    position = int'(expect_mem[record * RECORD_WORDS][11:0]);
    for (int b = 0; b < burst_total; b++) begin
      distance = position - int'(burst_mem[b][15:0]);
      if (!burst_found[b] && int'(burst_mem[b][31:16]) == segment
          && distance <= 4 && distance >= -4) begin
        burst_found[b] = 1'b1;
        bursts_found = bursts_found + 1;
        break;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (monitor_on && core_rst_n === 1'b1) begin
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        progress_cycle = core_cycle;
        if (word_done >= word_limit) begin
          extra_words = extra_words + 1;
          error($sformatf("result word %0d (0x%08x) beyond the %0d expected", word_done, res_data, word_limit));
          word_done = word_done + 1;
        end else begin
          if (res_data !== expect_mem[word_done]) begin
            mismatches = mismatches + 1;
            record_bad = 1'b1;
            error($sformatf("segment %0d record %0d word %0d: 0x%08x, expected 0x%08x",
                            record_segment[word_done / RECORD_WORDS], word_done / RECORD_WORDS,
                            word_done % RECORD_WORDS, res_data, expect_mem[word_done]));
          end
          word_done = word_done + 1;
          if (word_done % RECORD_WORDS == 0) begin
            if (!record_bad) begin
              match_bursts(record_done);
            end
            record_done = record_done + 1;
            record_bad = 1'b0;
          end
        end
      end
      if (result_waiting && (res_valid !== 1'b1 || res_data !== result_held)) begin
        error("res_valid or res_data changed while res_ready was low");
      end
      result_waiting = res_valid === 1'b1 && res_ready !== 1'b1;
      result_held = res_data;
    end else begin
      result_waiting = 1'b0;
    end
    case (ready_mode)
      0: drive_ready = 1'b1;
      1: drive_ready = 1'b0;
      default: drive_ready = ready_pattern[core_cycle % PATTERN_SIZE];
    endcase
  end

  always @(negedge core_clk) begin
    res_ready <= drive_ready;
  end

  task automatic report_state();
    $display("state: %0d of %0d samples taken, %0d of %0d words, smp_ready %b, res_valid %b, res_ready %b",
             feed_next, feed_end, word_done, word_limit, smp_ready, res_valid, res_ready);
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (outputs_checked) begin
      if (core_reset_window) begin
        if (smp_ready !== 1'b0 || res_valid !== 1'b0) begin
          error("smp_ready or res_valid high during the core reset");
        end
      end else if ($isunknown({smp_ready, res_valid})) begin
        error("smp_ready or res_valid unknown");
      end
    end
  end

  always @(posedge host_clk) begin
    if (outputs_checked) begin
      if ((host_reset_window || host_release_seen) && reg_ack !== 1'b0) begin
        error("reg_ack high during the host reset");
      end
      if (!host_reset_window && !host_release_seen && $isunknown({reg_ack, reg_irq})) begin
        error("reg_ack or reg_irq unknown");
      end
      if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
        error("reg_ack without a request");
      end
      if ((core_reset_window || core_release_seen) && reg_req === 1'b1 && reg_ack === 1'b1
          && core_owned(reg_addr)) begin
        error($sformatf("access to core-owned register 0x%02x acknowledged during the core reset", reg_addr));
      end
    end
    host_release_seen = 1'b0;
    core_release_seen = 1'b0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // kind: bit 0 core, bit 1 host

  task automatic assert_resets(input int kind);
    if (kind[0]) begin
      core_rst_n = 1'b0;
      core_reset_window = 1'b1;
      feed_on = 1'b0;
    end
    if (kind[1]) begin
      host_rst_n = 1'b0;
      host_reset_window = 1'b1;
    end
  endtask

  task automatic release_resets(input int kind);
    if (kind[0]) begin
      core_rst_n = 1'b1;
      core_reset_window = 1'b0;
      core_release_seen = 1'b1;
    end
    if (kind[1]) begin
      host_rst_n = 1'b1;
      host_reset_window = 1'b0;
      host_release_seen = 1'b1;
    end
  endtask

  task automatic pulse_resets(input int kind, input real length_ns);
    assert_resets(kind);
    #(length_ns * 1ns);
    release_resets(kind);
  endtask

  // Moves to 1 ns after the next core edge, so that no reset edge meets a
  // clock edge of either domain.
  task automatic step_off_edge();
    @(posedge core_clk);
    #(1ns);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Presents an access at once and leaves reg_req high after the
  // acknowledge, for accesses back to back.
  task automatic access_now(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    rdata = '0;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(posedge host_clk);
      if (host_rst_n !== 1'b1) begin
        return;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
      end else begin
        waited = waited + 1;
        if (waited > ACK_LIMIT) begin
          error($sformatf("no reg_ack for %s of 0x%02x", write ? "write" : "read", addr));
          return;
        end
      end
    end
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    bit done;
    @(negedge host_clk);
    access_now(write, addr, wdata, rdata, done);
    if (!done && host_rst_n === 1'b1) begin
      error($sformatf("access to 0x%02x not completed", addr));
    end
  endtask

  task automatic host_idle();
    @(negedge host_clk);
    reg_req = 1'b0;
  endtask

  // Random request fields while reg_req is low
  always @(negedge host_clk) begin
    if (reg_req === 1'b0) begin
      reg_write = 1'($urandom);
      reg_addr  = 8'($urandom);
      reg_wdata = $urandom;
    end
  end

  task automatic note_write(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_CTRL:     mirror_ctrl     = data & CTRL_MASK;
      ADDR_CORR_CFG: mirror_corr_cfg = data & CORR_CFG_MASK;
      ADDR_LANE_CFG: mirror_lane_cfg = data & LANE_CFG_MASK;
      ADDR_LOCK_CFG: mirror_lock_cfg = data & LOCK_CFG_MASK;
      ADDR_IRQ_EN:   mirror_irq_en   = data & IRQ_MASK;
      default: ;
    endcase
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
    host_idle();
    note_write(addr, data);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
    host_idle();
  endtask

  // A register that the host domain holds acknowledges in the cycle after
  // the request, seen here at the falling edges.
  task automatic expect_quick_ack(input logic [7:0] addr, input logic [31:0] value, input string what);
    int          cycles;
    logic [31:0] data;
    @(negedge host_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = addr;
    cycles    = 0;
    do begin
      @(negedge host_clk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    data = reg_rdata;
    host_idle();
    if (cycles != 1 || data !== value) begin
      error($sformatf("%s: read of 0x%02x acknowledged after %0d host cycles with 0x%08x, expected 1 cycle and 0x%08x",
                      what, addr, cycles, data, value));
    end
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (value & mask)) begin
      error($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)",
                      what, addr, data, value, mask));
    end
  endtask

  task automatic mirror_defaults();
    mirror_ctrl     = '0;
    mirror_corr_cfg = CORR_CFG_RESET;
    mirror_lane_cfg = LANE_CFG_RESET;
    mirror_lock_cfg = LOCK_CFG_RESET;
    mirror_irq_en   = '0;
  endtask

  task automatic check_config(input string what);
    expect_reg(ADDR_CTRL,     mirror_ctrl,     CTRL_MASK, what);
    expect_reg(ADDR_CORR_CFG, mirror_corr_cfg, CORR_CFG_MASK, what);
    expect_reg(ADDR_LANE_CFG, mirror_lane_cfg, LANE_CFG_MASK, what);
    expect_reg(ADDR_LOCK_CFG, mirror_lock_cfg, LOCK_CFG_MASK, what);
    expect_reg(ADDR_IRQ_EN,   mirror_irq_en,   IRQ_MASK, what);
  endtask

  task automatic check_defaults(input string what, input logic [31:0] irq_quiet = IRQ_MASK);
    mirror_defaults();
    expect_reg(ADDR_ID, ID_VALUE, '1, what);
    check_config(what);
    expect_reg(ADDR_IRQ_STAT, '0, irq_quiet, what);
  endtask

  task automatic configure();
    logic [31:0] unused;
    for (int i = 0; i < config_total; i++) begin
      access(1'b1, config_mem[i][39:32], config_mem[i][31:0], unused);
      note_write(config_mem[i][39:32], config_mem[i][31:0]);
    end
    host_idle();
    $display("configuration written at core cycle %0d", core_cycle);
  endtask

  task automatic wait_running(input bit running, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    reg_read_word(ADDR_STATUS, status);
    while (status[1] !== running && polls < 50) begin
      polls = polls + 1;
      reg_read_word(ADDR_STATUS, status);
    end
    if (status[1] !== running) begin
      error($sformatf("%s: STATUS 0x%08x, core running should be %0d", what, status, running));
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case(input string name);
    string path;
    int    first;
    int    record;
    case_name = name;
    path = {case_root, "/", name, "/"};
    $readmemh({path, "meta.hex"}, meta_mem);
    sample_total  = int'(meta_mem[0]);
    segment_total = int'(meta_mem[1]);
    word_total    = int'(meta_mem[2]);
    burst_total   = int'(meta_mem[3]);
    config_total  = int'(meta_mem[4]);
    counter_total = int'(meta_mem[5]);
    if (sample_total > SAMPLE_MAX || segment_total > SEGMENT_MAX || word_total > WORD_MAX
        || burst_total > BURST_MAX || config_total > CONFIG_MAX || counter_total != 7
        || sample_total < 1 || segment_total < 1 || config_total < 1) begin
      $display("ERROR case %s: sizes out of range in meta.hex", name);
      errors = errors + 1;
      end_run();
    end
    $readmemh({path, "config.hex"}, config_mem);
    $readmemh({path, "stim.hex"}, stim_mem);
    $readmemh({path, "segments.hex"}, segment_mem);
    if (word_total > 0) begin
      $readmemh({path, "expect.hex"}, expect_mem);
    end
    if (burst_total > 0) begin
      $readmemh({path, "bursts.hex"}, burst_mem);
    end
    $readmemh({path, "counters.hex"}, counter_mem);

    record = 0;
    for (int s = 0; s < segment_total; s++) begin
      segment_first[s]   = int'(segment_mem[s][31:12]);
      segment_records[s] = int'(segment_mem[s][11:0]);
      for (int r = 0; r < segment_records[s]; r++) begin
        if (record < RECORD_MAX) begin
          record_segment[record] = s;
        end
        record = record + 1;
      end
    end
    if (record * RECORD_WORDS != word_total) begin
      $display("ERROR case %s: %0d records in segments.hex against %0d words", name, record, word_total);
      errors = errors + 1;
      end_run();
    end
    $display("case %s: %0d samples, %0d segments, %0d records, %0d bursts",
             name, sample_total, segment_total, record, burst_total);
  endtask

  // ==========================================================================
  // Stream control
  // ==========================================================================

  task automatic clear_bursts();
    for (int b = 0; b < BURST_MAX; b++) begin
      burst_found[b] = 1'b0;
    end
    bursts_found = 0;
  endtask

  task automatic start_streams(input int last, input int words);
    feed_on       = 1'b0;
    feed_next     = 0;
    feed_end      = last;
    feed_taken    = 0;
    pause_pointer = 0;
    pause_left    = 0;
    segment_next  = 0;
    ready_fell    = 1'b0;
    word_done     = 0;
    word_limit    = words;
    record_done   = 0;
    record_bad    = 1'b0;
    extra_words   = 0;
    clear_bursts();
    progress_cycle = core_cycle;
    monitor_on    = 1'b1;
    feed_on       = 1'b1;
    stall_watch   = 1'b1;
  endtask

  task automatic wait_words(input int words);
    while (word_done < words) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_fed(input int samples);
    while (feed_next < samples) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int last;
    int quiet;
    last = word_done;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      if (word_done != last) begin
        last = word_done;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  task automatic fill_patterns();
    for (int i = 0; i < PATTERN_SIZE; i++) begin
      valid_pattern[i] = $urandom_range(99, 0) < valid_percent;
      ready_pattern[i] = $urandom_range(99, 0) < ready_percent;
    end
    ready_mode = ready_percent >= 100 ? 0 : 2;
  endtask

  // ==========================================================================
  // End-of-case checks
  // ==========================================================================

  task automatic check_counters();
    logic [31:0] data;
    string       names [0:6];
    names = '{"SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP", "REC_SENT", "REC_FLAG", "REC_LOCK"};
    for (int i = 0; i < 7; i++) begin
      reg_read_word(ADDR_SEGMENTS + 8'(i), data);
      if (data !== counter_mem[i]) begin
        error($sformatf("%s reads %0d, expected %0d", names[i], data, counter_mem[i]));
      end
    end
  endtask

  task automatic check_interrupts();
    logic [31:0] status;
    logic [2:0]  events;
    events[0] = counter_mem[3] != 0;
    events[1] = counter_mem[1] != 0;
    events[2] = counter_mem[5] != 0 || counter_mem[6] != 0;
    reg_read_word(ADDR_IRQ_STAT, status);
    if (status[2:0] !== events) begin
      error($sformatf("IRQ_STAT reads 0x%0x, expected 0x%0x from the counters", status[2:0], events));
    end
    repeat (2) @(posedge host_clk);
    if (reg_irq !== |(events & mirror_irq_en[2:0])) begin
      error($sformatf("reg_irq is %b with IRQ_STAT 0x%0x and IRQ_EN 0x%0x", reg_irq, events, mirror_irq_en[2:0]));
    end
    reg_write_word(ADDR_IRQ_STAT, 32'h7);
    expect_reg(ADDR_IRQ_STAT, '0, IRQ_MASK, "IRQ_STAT after clearing");
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) begin
      error("reg_irq high after IRQ_STAT was cleared");
    end
  endtask

  task automatic finish_case(input string what);
    logic [31:0] status;
    int          last_length;
    wait_fed(feed_end);
    wait_words(word_limit);
    wait_quiet(400);
    stall_watch = 1'b0;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    if (mismatches == 0 && extra_words == 0) begin
      $display("%s: %0d records, all %0d words bit-exact", what, record_done, word_done);
    end
    check_counters();
    check_interrupts();
    last_length = sample_total - segment_first[segment_total - 1];
    reg_read_word(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1) begin
      error($sformatf("%s: STATUS 0x%08x at the end", what, status));
    end
    if (last_length == SEGMENT_SIZE && status[5:2] !== 4'b0) begin
      error($sformatf("%s: STATUS 0x%08x shows busy slots after the last segment", what, status));
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Both resets fall at 1 ns, so that a four-state simulator sees the edge.
  task automatic power_up(input real length_ns);
    logic [31:0] data;
    bit          done;
    reg_req = 1'b0;
    #(1ns);
    assert_resets(3);
    #(length_ns * 1ns);
    release_resets(3);
    outputs_checked = 1'b1;
    access_now(1'b0, ADDR_ID, '0, data, done);
    host_idle();
    if (!done || data !== ID_VALUE) begin
      error($sformatf("first access after reset: ID 0x%08x, done %0d", data, done));
    end
  endtask

  task automatic run_whole_case(input string what);
    start_streams(sample_total, word_total);
    configure();
    finish_case(what);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    real segment_cycles;
    real bursts_per_segment;
    if (segment_next < segment_total || segment_total < 2) begin
      error("segment start cycles incomplete");
      return;
    end
    segment_cycles = real'(first_cycle[segment_total - 1] - first_cycle[0]) / real'(segment_total - 1);
    bursts_per_segment = real'(bursts_found) / real'(segment_total);
    $display("FIGURE segment_cycles %0.1f", segment_cycles);
    $display("FIGURE bursts_per_segment %0.2f", bursts_per_segment);
  endtask

  task automatic check_bypass();
    logic [31:0] data;
    for (logic [7:0] addr = ADDR_BYPASS_L0P0; addr <= ADDR_BYPASS_L1P2; addr++) begin
      reg_read_word(addr, data);
      $display("BYPASS register 0x%02x: %0d", addr, data);
      if (data == 0) begin
        error($sformatf("bypass counter 0x%02x is zero after the sustained run", addr));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_case_run(input string what);
    power_up(200.0);
    watchdog_cycles = core_cycle + 4 * sample_total + 200000;
    run_whole_case(what);
  endtask

  task automatic test_workload();
    logic [31:0] data;
    power_up(200.0);
    watchdog_cycles = core_cycle + 4 * sample_total + 200000;
    run_whole_case("workload");
    report_figures();
    check_bypass();

    // The writer stays ahead of every context here, so issues are lost
    // only to window fills at open and to rare late prefetches. The run
    // allows one for each queued candidate.
    reg_read_word(ADDR_BUBBLES, data);
    $display("BUBBLES: %0d", data);
    if (data > counter_mem[2]) begin
      error($sformatf("BUBBLES is %0d in the sustained run, above the %0d candidates", data, counter_mem[2]));
    end
  endtask

  // Issue 227 of a burst at s needs word ((s - 2) >> 2) + 229
  function automatic int last_word(input int record);
    return ((int'(expect_mem[record * RECORD_WORDS][11:0]) - 2) >>> 2) + 229;
  endfunction

  // Pause point of a segment, in samples from its start, at which every
  // record but the last has all its words and the last still lacks one.
  // Zero where the last two records end too close together.
  function automatic int tail_point(input int segment);
    int first;
    int latest;
    int second;
    int word;
    first = 0;
    for (int s = 0; s < segment; s++) begin
      first = first + segment_records[s];
    end
    if (segment_records[segment] < 2) begin
      return 0;
    end
    latest = -1;
    second = -1;
    for (int r = first; r < first + segment_records[segment]; r++) begin
      word = last_word(r);
      if (word > latest) begin
        second = latest;
        latest = word;
      end else if (word > second) begin
        second = word;
      end
    end
    if (latest - second < 4) begin
      return 0;
    end
    return 4 * ((second + 1 + latest) / 2);
  endfunction

  // Once the other contexts have closed, the last one waits alone with
  // both lanes idle, so every cycle of the pause counts one bubble.
  task automatic check_lone_wait(input int pause, input int segment);
    logic [31:0] count_start;
    logic [31:0] count_end;
    int          settled;
    int          asked;
    while (pause_pointer <= pause) begin
      @(posedge core_clk);
    end
    repeat (TAIL_SETTLE) @(posedge core_clk);
    reg_read_word(ADDR_BUBBLES, count_start);
    settled = core_cycle;
    repeat (TAIL_WINDOW) @(posedge core_clk);
    asked = core_cycle;
    reg_read_word(ADDR_BUBBLES, count_end);
    if (pause_left == 0) begin
      error($sformatf("segment %0d: tail pause over before its bubbles were read", segment));
    end
    $display("gaps: segment %0d tail, %0d bubbles in at least %0d cycles",
             segment, count_end - count_start, asked - settled);
    if (int'(count_end - count_start) < asked - settled) begin
      error($sformatf("segment %0d: BUBBLES grew by %0d in %0d cycles with the last context waiting alone",
                      segment, count_end - count_start, asked - settled));
    end
  endtask

  // Two pauses in every burst, each long enough for its open context to
  // catch up with the writer
  task automatic test_gaps();
    logic [31:0] data;
    int          position;
    int          offset;
    int          tail;
    int          tail_total;
    int          tail_pause   [0:SEGMENT_MAX-1];
    int          tail_segment [0:SEGMENT_MAX-1];
    power_up(200.0);
    pause_total = 0;
    for (int b = 0; b < burst_total; b++) begin
      position = segment_first[burst_mem[b][31:16]] + int'(burst_mem[b][15:0]);
      for (int k = 0; k < 2; k++) begin
        offset = k == 0 ? 256 : 600;
        if (position + offset < sample_total
            && (pause_total == 0 || pause_at[pause_total - 1] < position + offset)) begin
          pause_at[pause_total] = position + offset;
          pause_cycles[pause_total] = int'($urandom_range(900, 600));
          pause_total = pause_total + 1;
        end
      end
    end
    $display("gaps: %0d pauses", pause_total);
    watchdog_cycles = core_cycle + 4 * sample_total + 900 * pause_total + 200000;
    run_whole_case("gaps");

    // Contexts that reach the last written word lose issues
    reg_read_word(ADDR_BUBBLES, data);
    $display("BUBBLES: %0d", data);
    if (data == 0) begin
      error("BUBBLES is zero after the pauses");
    end

    // The core is stopped before its reset, because it restarts with the
    // configuration that the host sends again.
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_running(1'b0, "before the workload");
    load_case("workload");
    step_off_edge();
    pulse_resets(1, RESET_MIN_NS);

    // One long pause in each workload segment. Every entry is then in use,
    // and the contexts of the current segment wait at its written count.
    // A tail pause follows where only the context of the segment's last
    // record still lacks a word.
    pause_total = 0;
    tail_total = 0;
    for (int k = 0; k < segment_total; k++) begin
      pause_at[pause_total] = segment_first[k] + int'($urandom_range(3000, 1800));
      pause_cycles[pause_total] = int'($urandom_range(5000, 4000));
      pause_total = pause_total + 1;
      tail = tail_point(k);
      if (tail > 0) begin
        pause_at[pause_total] = segment_first[k] + tail;
        pause_cycles[pause_total] = TAIL_PAUSE;
        tail_pause[tail_total] = pause_total;
        tail_segment[tail_total] = k;
        pause_total = pause_total + 1;
        tail_total = tail_total + 1;
      end
    end
    $display("gaps: %0d long pauses under full load, %0d of them at a segment tail", pause_total, tail_total);
    watchdog_cycles = core_cycle + 4 * sample_total + 5000 * pause_total + 200000;
    start_streams(sample_total, word_total);
    configure();
    for (int t = 0; t < tail_total; t++) begin
      check_lone_wait(tail_pause[t], tail_segment[t]);
    end
    finish_case("gaps under full load");
    reg_read_word(ADDR_BUBBLES, data);
    $display("BUBBLES: %0d", data);
    if (data == 0) begin
      error("BUBBLES is zero after the long pauses");
    end
  endtask

  task automatic test_backpressure();
    power_up(200.0);
    watchdog_cycles = core_cycle + 4 * sample_total + 200000;
    ready_mode = 1;
    start_streams(sample_total, word_total);
    configure();
    stall_watch = 1'b0;
    while (!ready_fell && feed_next < sample_total) begin
      @(posedge core_clk);
    end
    if (!ready_fell) begin
      error("smp_ready never fell with res_ready held low");
    end
    if (word_done != 0) begin
      error("result words moved with res_ready low");
    end
    $display("backpressure: smp_ready fell after %0d samples, res_ready released", feed_next);
    ready_mode = 0;
    progress_cycle = core_cycle;
    stall_watch = 1'b1;
    finish_case("backpressure");
  endtask

  // With res_ready low the ring fills and every segment keeps its slot, so
  // the writer must park the first sample after a cut segment in its skid
  // register and lower smp_ready in the next cycle.
  task automatic test_early();
    int first;
    bit skid;
    power_up(200.0);
    watchdog_cycles = core_cycle + 4 * sample_total + 200000;
    ready_mode = 1;
    start_streams(sample_total, word_total);
    configure();
    stall_watch = 1'b0;
    while (!ready_fell && feed_next < sample_total) begin
      @(posedge core_clk);
    end
    skid = 1'b0;
    for (int k = 1; k < segment_total; k++) begin
      first = segment_first[k];
      if (first - segment_first[k - 1] < SEGMENT_SIZE && fall_sample == first + 1) begin
        skid = 1'b1;
        $display("early: sample %0d, the first of segment %0d, waits in the skid register", first, k);
      end
    end
    if (!ready_fell || !skid || fall_cycle != take_cycle + 1) begin
      error($sformatf("smp_ready fell before sample %0d at cycle %0d, last sample taken at cycle %0d, not after a tag change",
                      fall_sample, fall_cycle, take_cycle));
    end
    if (word_done != 0) begin
      error("result words moved with res_ready low");
    end
    ready_mode = 0;
    progress_cycle = core_cycle;
    stall_watch = 1'b1;
    finish_case("early");
  endtask

  // Middle of the first record, or half the samples
  task automatic wait_mid_traffic(input int words, input int samples);
    while (word_done < words && feed_next < samples) begin
      @(posedge core_clk);
    end
  endtask

  // Host accesses during a core reset alternate between a configuration
  // register, which must be acknowledged, and a counter, which must wait
  // for the core.
  task automatic host_during_core_reset(output int host_done_in_reset);
    logic [31:0] data;
    int          start;
    host_done_in_reset = 0;
    while (core_reset_window) begin
      start = host_cycle;
      access(1'b0, ADDR_CTRL, '0, data);
      if (core_reset_window || host_cycle - start < 8) begin
        host_done_in_reset = host_done_in_reset + 1;
      end
      if (data !== mirror_ctrl) begin
        error($sformatf("CTRL reads 0x%08x during the core reset", data));
      end
      access(1'b0, ADDR_SEGMENTS, '0, data);
    end
    host_idle();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] saved;
    bit          done;
    int          host_done;
    power_up(200.0);
    watchdog_cycles = core_cycle + 12 * sample_total + 400000;

    // Reset 1, in mid-traffic with the host busy
    start_streams(sample_total, word_total);
    configure();
    wait_mid_traffic(11, sample_total / 2);
    $display("core_reset: reset 1 after %0d samples and %0d words", feed_next, word_done);
    stall_watch = 1'b0;
    step_off_edge();
    assert_resets(1);
    fork
      begin
        #(RESET_MIN_NS * 1ns);
        release_resets(1);
      end
      host_during_core_reset(host_done);
    join
    if (host_done == 0) begin
      error("no configuration access acknowledged during the core reset");
    end
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    expect_reg(ADDR_SEGMENTS, '0, '1, "SEGMENTS after the core reset");
    check_config("configuration kept over the core reset");
    wait_running(1'b1, "after core reset 1");

    // Reset 2, with CORR_CFG spoilt before it and mended during it, and a
    // counter read presented at the release
    start_streams(sample_total, word_total);
    wait_fed(1000);
    $display("core_reset: reset 2 after %0d samples", feed_next);
    stall_watch = 1'b0;
    monitor_on = 1'b0;
    saved = mirror_corr_cfg;
    reg_write_word(ADDR_CORR_CFG, saved ^ 32'h000000FF);
    step_off_edge();
    fork
      pulse_resets(1, RESET_MIN_NS);
      reg_write_word(ADDR_CORR_CFG, saved);
    join
    access_now(1'b0, ADDR_STATUS, '0, data, done);
    host_idle();
    if (!done) begin
      error("access in the first cycle after the core reset not completed");
    end
    wait_running(1'b1, "after core reset 2");
    check_config("configuration written during the core reset");

    // The whole case again
    $display("core_reset: case sent again");
    start_streams(sample_total, word_total);
    finish_case("core_reset");
  endtask

  task automatic test_host_reset();
    logic [31:0] data;
    logic [2:0]  quiet;
    bit          done;
    int          taken;
    int          words;
    power_up(200.0);
    watchdog_cycles = core_cycle + 8 * sample_total + 400000;
    start_streams(sample_total, word_total);
    configure();
    wait_running(1'b1, "after configuration");
    wait_mid_traffic(11, sample_total / 2);
    $display("host_reset: reset after %0d samples and %0d words", feed_next, word_done);

    // A read is held through the reset and must not be acknowledged
    step_off_edge();
    taken = feed_taken;
    words = word_done;
    assert_resets(2);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_CORR_CFG;
    #(RESET_MIN_NS * 1ns);
    release_resets(2);
    access_now(1'b0, ADDR_CTRL, '0, data, done);
    host_idle();
    if (!done || data !== 32'h0) begin
      error($sformatf("first access after the host reset: CTRL 0x%08x, done %0d", data, done));
    end
    if (feed_taken == taken) begin
      error("no sample taken during the host reset");
    end
    $display("host_reset: %0d samples and %0d words moved during the reset and the first access",
             feed_taken - taken, word_done - words);
    // Only the IRQ_STAT bits of events that the case never has must read
    // zero, because the core is still running.
    quiet[0] = counter_mem[3] == 0;
    quiet[1] = counter_mem[1] == 0;
    quiet[2] = counter_mem[5] == 0 && counter_mem[6] == 0;
    check_defaults("after the host reset", {29'b0, quiet});
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) begin
      error("reg_irq high after the host reset");
    end

    // The defaults reach the core and disable it
    wait_running(1'b0, "after the host reset");
    @(posedge core_clk);
    if (smp_ready !== 1'b0) begin
      error("smp_ready high with the default configuration");
    end
    $display("host_reset: core stopped after %0d samples", feed_taken);

    // Core reset, configuration and the whole case again
    stall_watch = 1'b0;
    step_off_edge();
    pulse_resets(1, 200.0);
    start_streams(sample_total, word_total);
    configure();
    finish_case("host_reset");

    // Host resets with a counter read in flight, at each host cycle of its
    // transfer. The read is dropped, and every later read returns its own
    // counter, which no longer moves.
    for (int point = 0; point < 8; point++) begin
      @(negedge host_clk);
      fork
        access_now(1'b0, ADDR_CAND_QUEUED, '0, data, done);
        begin
          repeat (point) @(posedge host_clk);
          #(3ns);
          assert_resets(2);
          reg_req = 1'b0;
          #(RESET_MIN_NS * 1ns);
          release_resets(2);
        end
      join
      if (done && data !== counter_mem[2]) begin
        error($sformatf("CAND_QUEUED read before the host reset at %0d: 0x%08x", point, data));
      end
      host_idle();
      check_counters();
    end
    $display("host_reset: counter reads cut by the host reset at 8 points");
  endtask

  // Samples to just past the first record's burst
  task automatic short_case(input string what);
    logic [31:0] data;
    int          last;
    int          records;
    last = 1100;
    if (word_total > 0) begin
      last = segment_first[record_segment[0]] + int'(expect_mem[0][11:0]) + 1100;
    end
    if (last > sample_total) begin
      last = sample_total;
    end
    start_streams(last, word_total);
    wait_fed(last);
    if (word_total > 0) begin
      wait_words(RECORD_WORDS);
    end
    wait_quiet(400);
    stall_watch = 1'b0;
    monitor_on = 1'b0;
    records = record_done;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    expect_reg(ADDR_SEGMENTS, 32'd1, '1, what);
    expect_reg(ADDR_REC_SENT, 32'(records), '1, what);
  endtask

  int sweep_points = 32;
  int case_every   = 8;

  task automatic test_resets();
    logic [31:0] data;
    bit          done;
    int          point;
    string       kinds [1:3];
    kinds = '{"core", "host", "both"};
    void'($value$plusargs("sweep=%d", sweep_points));
    void'($value$plusargs("case_every=%d", case_every));

    // From the random start, both at the minimum length
    power_up(RESET_MIN_NS);
    watchdog_cycles = core_cycle + 3 * sweep_points * 600 + (3 * sweep_points / case_every + 6) * 8000 + 100000;
    check_defaults("after power-up");
    configure();
    short_case("short case after power-up");

    for (int kind = 1; kind <= 3; kind++) begin
      $display("resets: %s reset over a configuration transfer, %0d points", kinds[kind], sweep_points);
      for (point = 0; point < sweep_points; point++) begin
        step_off_edge();
        pulse_resets(3, RESET_MIN_NS);
        repeat (2) @(posedge host_clk);
        mirror_defaults();
        for (int i = 0; i < config_total - 1; i++) begin
          access(1'b1, config_mem[i][39:32], config_mem[i][31:0], data);
          note_write(config_mem[i][39:32], config_mem[i][31:0]);
        end

        // Last write, with the reset asserted point core cycles after it
        // is presented
        @(negedge host_clk);
        fork
          begin
            access_now(1'b1, config_mem[config_total - 1][39:32], config_mem[config_total - 1][31:0],
                       data, done);
            if (done) begin
              host_idle();
            end
          end
          begin
            #((point * core_period_ns + 1.0) * 1ns);
            pulse_resets(kind, RESET_MIN_NS);
          end
        join
        note_write(config_mem[config_total - 1][39:32], config_mem[config_total - 1][31:0]);

        // First access after the release
        if (kind == 2) begin
          access_now(1'b0, ADDR_CTRL, '0, data, done);
          if (!done || data !== 32'h0) begin
            error($sformatf("%s reset at %0d: first access reads CTRL 0x%08x", kinds[kind], point, data));
          end
        end else begin
          access_now(1'b0, ADDR_SEGMENTS, '0, data, done);
          if (!done) begin
            error($sformatf("%s reset at %0d: first access not completed", kinds[kind], point));
          end
        end
        host_idle();

        // Configuration after the reset
        if (kind == 1) begin
          check_config($sformatf("configuration kept over the core reset at %0d", point));
        end else begin
          check_defaults($sformatf("defaults after the %s reset at %0d", kinds[kind], point));
          configure();
        end
        wait_running(1'b1, $sformatf("%s reset at %0d", kinds[kind], point));
        if (point % case_every == case_every - 1 || point == sweep_points - 1) begin
          short_case($sformatf("short case after the %s reset at %0d", kinds[kind], point));
        end
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] unused;
    logic [7:0]  addr;
    power_up(200.0);
    watchdog_cycles = core_cycle + 200000;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);

    // Reset values over the whole map
    for (int a = 0; a < 256; a++) begin
      addr = 8'(a);
      case (addr)
        ADDR_ID:       expected = ID_VALUE;
        ADDR_CORR_CFG: expected = CORR_CFG_RESET;
        ADDR_LANE_CFG: expected = LANE_CFG_RESET;
        ADDR_LOCK_CFG: expected = LOCK_CFG_RESET;
        default:       expected = '0;
      endcase
      expect_reg(addr, expected, '1, "reset value");
    end
    $display("regs: reset values read");

    // Read-write fields
    for (int pass = 0; pass < 4; pass++) begin
      case (pass)
        0: data = 32'hFFFFFFFF;
        1: data = 32'h00000000;
        2: data = 32'hA5A5A5A5;
        default: data = 32'h5A5A5A5A;
      endcase
      reg_write_word(ADDR_CTRL,     data & CTRL_MASK);
      reg_write_word(ADDR_CORR_CFG, data);
      reg_write_word(ADDR_LANE_CFG, data);
      reg_write_word(ADDR_LOCK_CFG, data);
      reg_write_word(ADDR_IRQ_EN,   data);
      mirror_ctrl     = data & CTRL_MASK;
      mirror_corr_cfg = data;
      mirror_lane_cfg = data;
      mirror_lock_cfg = data;
      mirror_irq_en   = data;
      check_config($sformatf("fields after writing 0x%08x", data));
    end
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_write_word(ADDR_IRQ_EN, 32'h0);
    $display("regs: fields written and read");

    // Read-only and unlisted addresses ignore writes
    for (int a = 0; a < 256; a++) begin
      addr = 8'(a);
      if (addr < ADDR_CTRL || addr > ADDR_IRQ_STAT) begin
        access(1'b1, addr, 32'hFFFFFFFF, unused);
      end
    end
    host_idle();
    for (int a = 0; a < 256; a++) begin
      addr = 8'(a);
      case (addr)
        ADDR_ID:       expected = ID_VALUE;
        ADDR_CORR_CFG: expected = mirror_corr_cfg;
        ADDR_LANE_CFG: expected = mirror_lane_cfg;
        ADDR_LOCK_CFG: expected = mirror_lock_cfg;
        default:       expected = '0;
      endcase
      if (addr == ADDR_STATUS) begin
        expect_reg(addr, 32'h0, 32'h3, "after writes to read-only and unlisted addresses");
      end else begin
        expect_reg(addr, expected, (addr == ADDR_CORR_CFG) ? CORR_CFG_MASK :
                   (addr == ADDR_LANE_CFG) ? LANE_CFG_MASK :
                   (addr == ADDR_LOCK_CFG) ? LOCK_CFG_MASK : 32'hFFFFFFFF,
                   "after writes to read-only and unlisted addresses");
      end
    end
    $display("regs: read-only and unlisted addresses checked");

    // Defaults back, then an early segment end from zero samples
    reg_write_word(ADDR_CORR_CFG, CORR_CFG_RESET);
    reg_write_word(ADDR_LANE_CFG, LANE_CFG_RESET);
    reg_write_word(ADDR_LOCK_CFG, LOCK_CFG_RESET);
    for (int i = 0; i < 200; i++) begin
      stim_mem[i] = (i < 100) ? 28'h0010000 : 28'h0020000;
    end
    sample_total = 200;
    segment_total = 0;
    word_total = 0;
    start_streams(101, 0);
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_fed(101);
    stall_watch = 1'b0;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    expect_reg(ADDR_SEGMENTS,   32'd2, '1, "after one early end");
    expect_reg(ADDR_EARLY_ENDS, 32'd1, '1, "after one early end");
    expect_reg(ADDR_CAND_QUEUED, 32'd0, '1, "zero samples");
    expect_reg(ADDR_STATUS, 32'h2, 32'h3, "running");
    reg_read_word(ADDR_STATUS, data);
    if (data[5:2] == 4'b0) begin
      error($sformatf("STATUS 0x%08x shows no busy slot in an open segment", data));
    end
    expect_reg(ADDR_IRQ_STAT, 32'h2, '1, "early end event");

    // reg_irq follows IRQ_STAT and IRQ_EN
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) error("reg_irq high with IRQ_EN clear");
    reg_write_word(ADDR_IRQ_EN, 32'h5);
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) error("reg_irq high with the early-end bit disabled");
    reg_write_word(ADDR_IRQ_EN, 32'h2);
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b1) error("reg_irq low with the early-end bit set and enabled");
    reg_write_word(ADDR_IRQ_STAT, 32'h5);
    expect_reg(ADDR_IRQ_STAT, 32'h2, '1, "W1C of other bits");
    if (reg_irq !== 1'b1) error("reg_irq fell after clearing other bits");
    reg_write_word(ADDR_IRQ_STAT, 32'h2);
    expect_reg(ADDR_IRQ_STAT, 32'h0, '1, "W1C of the early-end bit");
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) error("reg_irq high after the bit was cleared");

    // A second early end sets the bit again
    feed_end = 200;
    stall_watch = 1'b1;
    wait_fed(200);
    for (int i = 0; i < 50; i++) begin
      stim_mem[200 + i] = 28'h0030000;
    end
    feed_end = 201;
    wait_fed(201);
    stall_watch = 1'b0;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    expect_reg(ADDR_EARLY_ENDS, 32'd2, '1, "after two early ends");
    expect_reg(ADDR_SEGMENTS,   32'd3, '1, "after two early ends");
    expect_reg(ADDR_IRQ_STAT, 32'h2, '1, "second early end");
    if (reg_irq !== 1'b1) error("reg_irq low after the second early end");
    reg_write_word(ADDR_IRQ_STAT, 32'hFFFFFFFF);
    expect_reg(ADDR_IRQ_STAT, 32'h0, '1, "W1C of all bits");
    reg_write_word(ADDR_IRQ_EN, 32'h0);

    // Disable
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_running(1'b0, "after CTRL.enable was cleared");
    repeat (4) @(posedge core_clk);
    if (smp_ready !== 1'b0) error("smp_ready high with CTRL.enable clear");
    $display("regs: W1C, reg_irq and enable checked");

    // Candidate overflow: with thresh and flag_share at zero, one segment of
    // the noise case gives more than 64 candidates. Every context is then
    // discarded at its first issue, because lock_min is above any lock
    // metric from lock_start 0 on.
    load_case("noise");
    step_off_edge();
    pulse_resets(1, RESET_MIN_NS);
    reg_write_word(ADDR_CORR_CFG, 32'h01000000);
    reg_write_word(ADDR_LOCK_CFG, 32'h000007FF);
    start_streams(SEGMENT_SIZE, 0);
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_fed(SEGMENT_SIZE);
    repeat (3000) @(posedge core_clk);
    stall_watch = 1'b0;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    expect_reg(ADDR_SEGMENTS,    32'd1,  '1, "overflow segment");
    expect_reg(ADDR_CAND_QUEUED, 32'd64, '1, "overflow segment");
    expect_reg(ADDR_REC_SENT,    32'd0,  '1, "overflow segment");
    expect_reg(ADDR_REC_FLAG,    32'd0,  '1, "overflow segment");
    expect_reg(ADDR_REC_LOCK,    32'd64, '1, "overflow segment");
    reg_read_word(ADDR_CAND_DROP, data);
    if (data == 0) begin
      error("CAND_DROP is zero after the overflow segment");
    end
    expect_reg(ADDR_IRQ_STAT, 32'h5, '1, "overflow and discard events");
    expect_reg(ADDR_STATUS, 32'h2, 32'h3F, "all slots released after the overflow segment");
    reg_write_word(ADDR_IRQ_EN, 32'h1);
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b1) error("reg_irq low with the overflow bit set and enabled");
    reg_write_word(ADDR_IRQ_STAT, 32'h1);
    repeat (2) @(posedge host_clk);
    if (reg_irq !== 1'b0) error("reg_irq high after the overflow bit was cleared");
    expect_reg(ADDR_IRQ_STAT, 32'h4, '1, "discard bit left");
    $display("regs: candidate overflow and lock discards checked");

    // Resets held off by test_mode. The reset windows stay closed, because
    // both domains must go on as if no reset had come.
    step_off_edge();
    test_mode = 1'b1;
    repeat (4) @(posedge host_clk);
    #(1ns);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(2 * RESET_MIN_NS * 1ns);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);
    #(1ns);
    test_mode = 1'b0;
    repeat (4) @(posedge host_clk);
    check_config("resets in test mode");
    expect_reg(ADDR_SEGMENTS,    32'd1,  '1, "resets in test mode");
    expect_reg(ADDR_CAND_QUEUED, 32'd64, '1, "resets in test mode");
    expect_reg(ADDR_IRQ_STAT,    32'h4,  '1, "resets in test mode");
    expect_reg(ADDR_STATUS,      32'h2,  32'h3, "resets in test mode");
    $display("regs: resets held off by test_mode");

    // Test mode raised while the host reset is asserted releases the host
    // domain at once
    expect_quick_ack(ADDR_IRQ_EN, mirror_irq_en, "before the host reset");
    step_off_edge();
    host_rst_n = 1'b0;
    host_reset_window = 1'b1;
    #(RESET_MIN_NS * 1ns);
    test_mode = 1'b1;
    host_reset_window = 1'b0;
    expect_quick_ack(ADDR_ID, ID_VALUE, "test_mode raised in the host reset");
    expect_quick_ack(ADDR_IRQ_EN, 32'h0, "test_mode raised in the host reset");
    host_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);
    #(1ns);
    test_mode = 1'b0;
    check_defaults("host reset before test_mode");
    $display("regs: host reset overridden by test_mode");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "iso";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("valid_pct=%d", valid_percent));
    void'($value$plusargs("ready_pct=%d", ready_percent));
    void'($urandom(seed));
    fill_patterns();
    $display("test %s, seed %0d, core_clk %0.2f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload", "backpressure":               case_name = "workload";
      "iso", "gaps", "core_reset", "host_reset", "resets": case_name = "iso";
      "regs":                                   case_name = "noise";
      default:                                  case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "") begin
      load_case(case_name);
    end

    case (test_name)
      "workload":     test_workload();
      "iso":          test_case_run("iso");
      "sidelobe":     test_case_run("sidelobe");
      "boundary":     test_case_run("boundary");
      "early":        test_early();
      "noise":        test_case_run("noise");
      "gaps":         test_gaps();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "resets":       test_resets();
      "regs":         test_regs();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: done at core cycle %0d", test_name, core_cycle);
    end_run();
  end

endmodule

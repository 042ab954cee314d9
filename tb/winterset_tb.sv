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

  localparam logic [31:0] ID_VALUE       = 32'h57530002;
  localparam logic [31:0] CORR_CFG_RESET = 32'h01000C18;
  localparam logic [31:0] LANE_CFG_RESET = 32'h00762483;
  localparam logic [31:0] LOCK_CFG_RESET = 32'h002800A0;

  localparam logic [31:0] CTRL_MASK     = 32'h00000001;
  localparam logic [31:0] CTRL_READ     = 32'h00000007;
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

  // ready_mode: 0 high, 1 low, 2 random pattern, 3 high until
  // ready_words words have moved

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
  int          ready_words    = 0;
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
      3: drive_ready = word_done < ready_words;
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

  // Presents an access at the next falling edge and leaves reg_req high
  // after the acknowledge, for accesses back to back. cycles counts the
  // falling edges up to the one that sees reg_ack.
  task automatic access_counted(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int cycles);
    @(negedge host_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    do begin
      @(negedge host_clk);
      cycles = cycles + 1;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) begin
      error($sformatf("no reg_ack for %s of 0x%02x", write ? "write" : "read", addr));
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
    expect_reg(ADDR_CTRL,     mirror_ctrl,     CTRL_READ, what);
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
  // Counter clear
  // ==========================================================================

  localparam logic [31:0] CTRL_CLEAR   = 32'h00000002;
  localparam logic [31:0] CTRL_PENDING = 32'h00000004;

  localparam int COUNTER_COUNT = 14;
  localparam int HOLD_SIZE     = 11;
  localparam int TRIGGER_MAX   = 256;
  localparam int BUBBLE_MAX    = 16;
  localparam int POLL_LIMIT    = 40;

  // Trigger kinds of sweep.hex
  localparam int KIND_LOCK      = 1;
  localparam int KIND_FLAG      = 2;
  localparam int KIND_FLAG_LOCK = 3;
  localparam int KIND_DROP      = 4;
  localparam int KIND_EARLY     = 5;
  localparam int KIND_START     = 6;

  // Cycles to wait after a trigger
  localparam int SETTLE_SHORT = 120;
  localparam int SETTLE_LOCK  = 150;
  localparam int SETTLE_FLAG  = 500;

  logic [31:0] hold_mem    [0:HOLD_SIZE-1];
  logic [31:0] sweep_mem   [0:TRIGGER_MAX+4];
  logic [31:0] counter_now [0:COUNTER_COUNT-1];

  string counter_names [0:COUNTER_COUNT-1] = '{"SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP",
                                               "REC_SENT", "REC_FLAG", "REC_LOCK", "BUBBLES",
                                               "BYPASS_L0P0", "BYPASS_L0P1", "BYPASS_L0P2",
                                               "BYPASS_L1P0", "BYPASS_L1P1", "BYPASS_L1P2"};

  // ==========================================================================
  // Port times
  // ==========================================================================

  // A write that clears CTRL.enable shows its load edge L at the ports,
  // because smp_ready is low from the edge L + 2.
  real sample_moved = 0.0;
  real word_moved   = 0.0;
  real ready_fall   = 0.0;
  bit  ready_seen   = 1'b0;

  always @(posedge core_clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      sample_moved = $realtime;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      word_moved = $realtime;
    end
    if (ready_seen && smp_ready !== 1'b1) begin
      ready_fall = $realtime;
    end
    ready_seen = smp_ready === 1'b1;
  end

  function automatic int cycles_between(input real from, input real to);
    return int'((to - from) / core_period_ns);
  endfunction

  // ==========================================================================
  // Timed accesses
  // ==========================================================================

  // Accesses whose timing is measured are presented at host falling edges
  // at whole multiples of two host periods, which are five core periods.
  // Every such edge then has one phase against core_clk, so the snapshot
  // and load latencies are the same for all of them.
  function automatic real phase_edge(input real after);
    real period;
    period = 2.0 * HOST_PERIOD_NS;
    return period * $ceil((after + 1.5) / period);
  endfunction

  task automatic until_time(input real at);
    if (at > $realtime) begin
      #((at - $realtime) * 1ns);
    end
  endtask

  // Access at a given host falling edge, left high for one back to back
  task automatic present_at(input real at, input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    bit done;
    until_time(at - 1.0);
    @(negedge host_clk);
    if ($realtime != at) begin
      error($sformatf("access to 0x%02x presented at %0.1f ns, planned at %0.1f ns", addr, $realtime, at));
    end
    access_now(write, addr, wdata, rdata, done);
    if (!done) begin
      error($sformatf("timed access to 0x%02x not completed", addr));
    end
  endtask

  // One held sample or result word, moved at a given core edge
  task automatic release_at(input bit word, input real at);
    until_time(at - 1.5 * core_period_ns - 1.0);
    @(negedge core_clk);
    if (word) begin
      ready_words = ready_words + 1;
    end else begin
      feed_end = feed_next + 1;
    end
  endtask

  // Access at a phase edge, and a release offset cycles after the first
  // core edge after it, which is returned as reference
  task automatic probe(input bit word, input int offset, input logic write, input logic [7:0] addr,
                       input logic [31:0] wdata, output logic [31:0] rdata, output real reference);
    real at;
    int  lead;
    lead = offset < 0 ? -offset + 4 : 4;
    at = phase_edge($realtime + lead * core_period_ns + 2.0 * HOST_PERIOD_NS);
    reference = at + 0.5 * core_period_ns;
    fork
      present_at(at, write, addr, wdata, rdata);
      release_at(word, reference + offset * core_period_ns);
    join
    host_idle();
  endtask

  task automatic read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      reg_read_word(ADDR_SEGMENTS + 8'(i), counter_now[i]);
    end
  endtask

  task automatic expect_ctrl(input logic [31:0] value, input string what);
    expect_reg(ADDR_CTRL, value, '1, what);
  endtask

  task automatic phase_result(input string what, input int start);
    if (errors == start) begin
      $display("%s: passed", what);
    end else begin
      $display("%s: %0d errors", what, errors - start);
    end
  endtask

  // CTRL polled until clear_pending reads 0
  task automatic wait_not_pending(input string what);
    logic [31:0] data;
    int          polls;
    polls = 0;
    reg_read_word(ADDR_CTRL, data);
    while (data[2] && polls < POLL_LIMIT) begin
      polls = polls + 1;
      reg_read_word(ADDR_CTRL, data);
    end
    if (data[2] || data[1]) begin
      error($sformatf("%s: CTRL reads 0x%08x after %0d polls", what, data, polls));
    end
  endtask

  // ==========================================================================
  // Bubble reads
  // ==========================================================================

  // While the samples are held, every open context waits for a word and
  // both lanes are idle, so BUBBLES grows by min(LANES, waiting) in every
  // cycle. Reads are checked once the snapshot latency is known. After a
  // clear loaded at edge L, a read must return the growth from the clear
  // cycle to its snapshot. No read can take its snapshot in the clear cycle
  // itself, because a read presented after the clearing write takes it two
  // cycles after L at the earliest, so that case of the snapshot rule is
  // left to the sweeps of the other counters.
  int          bubble_total = 0;
  logic [31:0] bubble_value [0:BUBBLE_MAX-1];
  real         bubble_read  [0:BUBBLE_MAX-1];
  real         bubble_load  [0:BUBBLE_MAX-1];
  string       bubble_what  [0:BUBBLE_MAX-1];

  task automatic note_bubbles(input logic [31:0] value, input real reference, input real load,
                              input string what);
    if (bubble_total < BUBBLE_MAX) begin
      bubble_value[bubble_total] = value;
      bubble_read[bubble_total]  = reference;
      bubble_load[bubble_total]  = load;
      bubble_what[bubble_total]  = what;
      bubble_total = bubble_total + 1;
    end
  endtask

  task automatic read_bubbles_at(input real at, input real load, input string what);
    logic [31:0] data;
    present_at(at, 1'b0, ADDR_BUBBLES, '0, data);
    host_idle();
    note_bubbles(data, at + 0.5 * core_period_ns, load, what);
  endtask

  task automatic check_bubbles(input int rate, input int latency);
    int expected;
    int start;
    start = errors;
    for (int b = 0; b < bubble_total; b++) begin
      expected = rate * (cycles_between(bubble_load[b], bubble_read[b]) + latency - 1);
      if (int'(bubble_value[b]) != expected) begin
        error($sformatf("%s: BUBBLES reads %0d, expected %0d, %0d a cycle from the cycle after the load",
                        bubble_what[b], bubble_value[b], expected, rate));
      end
    end
    phase_result($sformatf("clear: ECO-1 %0d reads of BUBBLES against %0d bubbles a cycle from the cycle after each load",
                           bubble_total, rate), start);
  endtask

  // ==========================================================================
  // Clear with records in the ring and contexts open
  // ==========================================================================

  int snapshot_latency = 0;
  int load_latency     = 0;

  // Clear with enable clear, and BUBBLES read gap host cycles later. An
  // even gap keeps the phase.
  task automatic clear_then_read(input int gap, input string what, output real load, output real at);
    logic [31:0] unused;
    logic [31:0] data;
    real         fall;
    fall = ready_fall;
    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
    present_at(at, 1'b1, ADDR_CTRL, CTRL_CLEAR, unused);
    if (gap > 2) begin
      host_idle();
    end
    present_at(at + gap * HOST_PERIOD_NS, 1'b0, ADDR_BUBBLES, '0, data);
    host_idle();
    repeat (4) @(posedge host_clk);
    load = ready_fall - 2.0 * core_period_ns;
    if (ready_fall == fall || load < at) begin
      error("smp_ready did not fall after a write that clears CTRL.enable");
    end
    note_bubbles(data, at + gap * HOST_PERIOD_NS + 0.5 * core_period_ns, load, what);
  endtask

  task automatic restart();
    reg_write_word(ADDR_CTRL, CTRL_MASK);
    repeat (4) @(posedge host_clk);
  endtask

  task automatic hold_last_word();
    ready_words = (word_done / RECORD_WORDS) * RECORD_WORDS + RECORD_WORDS - 1;
    wait_words(ready_words);
    repeat (30) @(posedge core_clk);
    if (res_valid !== 1'b1 || word_done != ready_words) begin
      error($sformatf("last word of record %0d not waiting", word_done / RECORD_WORDS));
    end
  endtask

  // The snapshot latency is found on REC_SENT, which counts a record in
  // the cycle after the transfer of its last word. The last word is held
  // and released at chosen edges against reads, and a search finds the
  // latest release that a read still counts.
  task automatic calibrate_snapshot();
    logic [31:0] earlier;
    logic [31:0] data;
    real         reference;
    int          low;
    int          high;
    int          middle;
    int          moved;
    bit          low_seen;
    bit          high_seen;
    low = -8;
    high = 12;
    low_seen = 1'b0;
    high_seen = 1'b0;
    while (high - low > 1) begin
      middle = int'($floor(real'(low + high) / 2.0));
      hold_last_word();
      reg_read_word(ADDR_REC_SENT, earlier);
      probe(1'b1, middle, 1'b0, ADDR_REC_SENT, '0, data, reference);
      repeat (10) @(posedge core_clk);
      moved = cycles_between(reference, word_moved);
      if (moved != middle) begin
        error($sformatf("calibration: last word moved %0d cycles after the read, planned %0d", moved, middle));
      end
      if (data == earlier + 1) begin
        low = middle;
        low_seen = 1'b1;
      end else begin
        if (data != earlier) begin
          error($sformatf("calibration: REC_SENT reads %0d, before %0d", data, earlier));
        end
        high = middle;
        high_seen = 1'b1;
      end
      expect_reg(ADDR_REC_SENT, earlier + 1, '1, "calibration, REC_SENT after the record");
    end
    if (!low_seen || !high_seen) begin
      error("calibration: the snapshot latency lies outside the search");
    end
    // Moved at edge T, counted in the cycle ending at T + 1, so seen by a
    // snapshot at T + 2
    snapshot_latency = low + 2;
    $display("clear: a read at a phase edge takes its snapshot %0d cycles after its first core edge",
             snapshot_latency);
  endtask

  // REC_SENT is the one counter whose event the ports place exactly. The
  // last word of a record is moved at edge T around the load edge L of a
  // clear, and the record must be counted after the clear exactly when its
  // increment, in the cycle after T, falls in the clear cycle or later,
  // which is when T is L or later.
  task automatic clear_rec_sent();
    logic [31:0] data;
    real         reference;
    real         load;
    int          offset;
    int          distance;
    bit          seen [0:1];
    seen = '{1'b0, 1'b0};
    for (int target = -1; target <= 2; target++) begin
      hold_last_word();
      offset = load_latency - target;
      probe(1'b1, offset, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
      repeat (4) @(posedge host_clk);
      load = ready_fall - 2.0 * core_period_ns;
      if (load < reference) begin
        error("REC_SENT probe: smp_ready did not fall after the clear");
      end
      distance = cycles_between(word_moved, load);
      if (distance == 0 || distance == 1) begin
        seen[distance] = 1'b1;
      end
      reg_read_word(ADDR_REC_SENT, data);
      $display("clear: last word %0d cycles before the load edge, REC_SENT after the clear %0d", distance, data);
      if (data != (distance <= 0 ? 32'd1 : 32'd0)) begin
        error($sformatf("REC_SENT reads %0d after a clear loaded %0d cycles after the last word moved",
                        data, distance));
      end
      restart();
    end
    if (!seen[0] || !seen[1]) begin
      error("REC_SENT probes missed the load cycle or the cycle before it");
    end
  endtask

  task automatic load_clear_case();
    $readmemh({case_root, "/clear/hold.hex"}, hold_mem);
    $readmemh({case_root, "/clear/sweep.hex"}, sweep_mem);
    $readmemh({case_root, "/clear/sweep_stim.hex"}, stim_mem, sample_total);
    if (int'(hold_mem[0]) >= sample_total || int'(sweep_mem[1]) > TRIGGER_MAX
        || sample_total + int'(sweep_mem[0]) > SAMPLE_MAX) begin
      error("clear case: sizes out of range in hold.hex or sweep.hex");
      end_run();
    end
  endtask

  task automatic clear_in_traffic();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] unused;
    logic [31:0] readback;
    real         load;
    real         at;
    real         ack;
    bit          done;
    int          held;
    int          drained;
    int          waiting;
    int          keep;
    int          rate;
    int          total;
    int          sent;
    int          start;
    string       names [0:5];
    names = '{"SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP", "REC_FLAG", "REC_LOCK"};

    // Clear case from a core reset
    if (2.0 * HOST_PERIOD_NS != 5.0 * core_period_ns) begin
      error("the timed clear checks need two host periods to be five core periods");
      return;
    end
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_running(1'b0, "before the clear case");
    load_case("clear");
    load_clear_case();
    held    = int'(hold_mem[0]);
    drained = int'(hold_mem[1]);
    waiting = int'(hold_mem[2]);
    keep    = int'(hold_mem[10]);
    rate    = waiting < 2 ? waiting : 2;
    watchdog_cycles = core_cycle + 4 * sample_total + 400000;
    step_off_edge();
    pulse_resets(1, RESET_MIN_NS);

    // Samples and result words held
    ready_words = drained * RECORD_WORDS;
    ready_mode = 3;
    start_streams(held, word_total);
    stall_watch = 1'b0;
    configure();
    wait_fed(held);
    wait_words(ready_words);
    repeat (TAIL_SETTLE) @(posedge core_clk);
    $display("clear: ECO-1 samples held after %0d, %0d records sent, %0d in the ring, %0d contexts waiting",
             held, drained, int'(hold_mem[3]) - drained, waiting);
    start = errors;
    for (int i = 0; i < 6; i++) begin
      expect_reg(ADDR_SEGMENTS + 8'(i < 4 ? i : i + 1), hold_mem[4 + i], '1,
                 $sformatf("%s at the hold", names[i]));
    end
    expect_reg(ADDR_REC_SENT, 32'(drained), '1, "REC_SENT at the hold");
    reg_read_word(ADDR_STATUS, status);
    reg_read_word(ADDR_IRQ_STAT, irq);

    // ECO-1 clear, BUBBLES read back to back
    clear_then_read(2, "read back to back after the clear", load, at);
    load_latency = cycles_between(at + 0.5 * core_period_ns, load);
    $display("clear: a write at a phase edge is loaded %0d cycles after its first core edge", load_latency);
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (i != 7 && counter_now[i] != 0) begin
        error($sformatf("%s reads %0d after the clear with the samples held", counter_names[i], counter_now[i]));
      end
    end
    expect_reg(ADDR_IRQ_STAT, irq, '1, "IRQ_STAT kept by the clear");
    restart();
    expect_reg(ADDR_STATUS, status, '1, "STATUS kept by the clear");
    check_config("configuration kept by the clear");
    phase_result("clear: ECO-1 counts at the hold against the model, and every counter cleared", start);

    // Later reads
    clear_then_read(4, "read four host cycles after the clear", load, at);
    restart();
    clear_then_read(6, "read six host cycles after the clear", load, at);
    read_bubbles_at(phase_edge($realtime + 200.0), load, "read with no clear since");
    restart();
    read_bubbles_at(phase_edge($realtime), load, "read after a transfer without a request");

    // ECO-2 read-modify-write of CTRL. The write-back waits for the running
    // transfer and must ask for nothing, so BUBBLES must count from the
    // first write's load only.
    start = errors;
    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
    present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
    present_at(at + 2.0 * HOST_PERIOD_NS, 1'b0, ADDR_CTRL, '0, readback);
    @(negedge host_clk);
    access_now(1'b1, ADDR_CTRL, readback | CTRL_MASK, unused, done);
    ack = $realtime;
    host_idle();
    load = at + 0.5 * core_period_ns + load_latency * core_period_ns;
    if (readback !== (CTRL_MASK | CTRL_PENDING)) begin
      error($sformatf("ECO-2: CTRL reads 0x%08x two host cycles after a write of 0x3", readback));
    end
    if (ack < load) begin
      error("ECO-2: the write-back was acknowledged before the clear was loaded");
    end
    expect_ctrl(CTRL_MASK, "ECO-2 after the read-modify-write");
    read_bubbles_at(phase_edge($realtime), load, "ECO-2, one clear from the read-modify-write");
    $display("clear: ECO-2 CTRL read 0x%08x inside the transfer of a clear, written back as 0x%08x",
             readback, readback | CTRL_MASK);
    phase_result("clear: ECO-2 read-modify-write of CTRL, CTRL reads", start);

    // LANE_CFG written while the clear is pending
    start = errors;
    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
    present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
    @(negedge host_clk);
    access_now(1'b1, ADDR_LANE_CFG, mirror_lane_cfg, unused, done);
    host_idle();
    load = at + 0.5 * core_period_ns + load_latency * core_period_ns;
    expect_ctrl(CTRL_MASK, "LANE_CFG written while the clear was pending");
    read_bubbles_at(phase_edge($realtime), load, "LANE_CFG written while the clear was pending");
    check_config("configuration after LANE_CFG written while the clear was pending");
    phase_result("clear: write to LANE_CFG while a clear was pending, CTRL and configuration", start);

    // Rest of the case, against the model's counts less those at the hold
    start = errors;
    ready_words = word_total - keep * RECORD_WORDS;
    feed_end = sample_total;
    wait_fed(sample_total);
    wait_words(ready_words);
    repeat (TAIL_SETTLE) @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      total = i < 4 ? int'(counter_mem[i]) : int'(counter_mem[i + 1]);
      expect_reg(ADDR_SEGMENTS + 8'(i < 4 ? i : i + 1), 32'(total - int'(hold_mem[4 + i])), '1,
                 $sformatf("%s after the clear, against the model", names[i]));
    end
    sent = ready_words / RECORD_WORDS - drained;
    expect_reg(ADDR_REC_SENT, 32'(sent), '1, "REC_SENT after the clear");
    if (sent + drained + keep != int'(counter_mem[4])) begin
      error($sformatf("clear case: %0d records sent and %0d kept, the model has %0d",
                      sent + drained, keep, counter_mem[4]));
    end
    read_counters();
    if (counter_now[7] == 0 || counter_now[8] + counter_now[9] + counter_now[11] + counter_now[12] == 0) begin
      error("BUBBLES or the lane bypass counters did not count after the clear");
    end
    phase_result("clear: ECO-1 counts after the clear against the model less the counts at the hold", start);

    // Snapshot latency, bubble reads and REC_SENT
    calibrate_snapshot();
    check_bubbles(rate, snapshot_latency);
    start = errors;
    clear_rec_sent();
    phase_result("clear: ECO-1 REC_SENT with the last word moved around the load cycle", start);
    ready_words = word_total;
    wait_words(word_total);
    wait_quiet(200);

    clear_sweeps();
  endtask

  // ==========================================================================
  // Clear in the cycle of an event
  // ==========================================================================

  // The ports do not show when SEGMENTS, EARLY_ENDS, CAND_QUEUED, CAND_DROP,
  // REC_FLAG and REC_LOCK count an event, only the sample that starts it,
  // which the model names. Each counter is therefore swept twice over such
  // trigger samples. A search against reads finds the latest trigger edge
  // that a snapshot still counts, which with the snapshot latency gives
  // the cycle of the increment after the trigger. Clears are then placed so
  // that the increment falls one cycle before the load cycle, in it, in the
  // clear cycle and one cycle after, and the event must count after the
  // clear exactly from the clear cycle on. Every trigger's events must add
  // up to the model's. This proves that no event is lost or counted twice
  // at a clear, as far as the snapshot rule and REC_SENT's cycle hold. It
  // cannot prove in which cycle an event is counted, which the
  // specification leaves open, and it takes the latency as the same for
  // every trigger of a kind.
  int sweep_base    = 0;
  int trigger_total = 0;
  int trigger_next  = 0;

  function automatic int trigger_sample(input int t);
    return sweep_base + int'(sweep_mem[5 + t][31:4]);
  endfunction

  function automatic int trigger_kind(input int t);
    return int'(sweep_mem[5 + t][3:0]);
  endfunction

  function automatic int events_of(input int kind, input logic [7:0] addr);
    case (addr)
      ADDR_SEGMENTS:    return kind == KIND_EARLY || kind == KIND_START ? 1 : 0;
      ADDR_EARLY_ENDS:  return kind == KIND_EARLY ? 1 : 0;
      ADDR_CAND_QUEUED: return kind == KIND_LOCK || kind == KIND_FLAG || kind == KIND_FLAG_LOCK ? 1 : 0;
      ADDR_CAND_DROP:   return kind == KIND_DROP ? 1 : 0;
      ADDR_REC_FLAG:    return kind == KIND_FLAG ? 1 : 0;
      ADDR_REC_LOCK:    return kind == KIND_LOCK || kind == KIND_FLAG_LOCK ? 1 : 0;
      default:          return 0;
    endcase
  endfunction

  // Contexts close at issue 0 under the lock group's LOCK_CFG, and at
  // issue 35 or 36 under the flag group's
  int context_settle = SETTLE_LOCK;

  function automatic int settle_of(input int kind);
    case (kind)
      KIND_LOCK, KIND_FLAG, KIND_FLAG_LOCK: return context_settle;
      KIND_DROP:                           return SETTLE_LOCK;
      default:                             return SETTLE_SHORT;
    endcase
  endfunction

  // Samples up to the next trigger of a kind
  task automatic next_trigger(input int kind, output int sample);
    int settle;
    settle = SETTLE_SHORT;
    while (trigger_next < trigger_total && trigger_kind(trigger_next) != kind) begin
      settle = settle_of(trigger_kind(trigger_next)) > settle ? settle_of(trigger_kind(trigger_next)) : settle;
      trigger_next = trigger_next + 1;
    end
    if (trigger_next >= trigger_total) begin
      error($sformatf("sweep: no trigger of kind %0d left", kind));
      end_run();
    end
    sample = trigger_sample(trigger_next);
    trigger_next = trigger_next + 1;
    if (feed_next > sample) begin
      error("sweep: trigger sample already taken");
    end
    feed_end = sample;
    wait_fed(sample);
    repeat (settle) @(posedge core_clk);
  endtask

  // Read against a trigger
  task automatic snapshot_probe(input int kind, input logic [7:0] addr, input int offset, output bit counted);
    logic [31:0] earlier;
    logic [31:0] data;
    logic [31:0] after;
    real         reference;
    int          sample;
    int          events;
    next_trigger(kind, sample);
    reg_read_word(addr, earlier);
    probe(1'b0, offset, 1'b0, addr, '0, data, reference);
    if (cycles_between(reference, sample_moved) != offset || feed_next != sample + 1) begin
      error($sformatf("sweep: trigger %0d moved %0d cycles after the read, planned %0d",
                      sample, cycles_between(reference, sample_moved), offset));
    end
    repeat (settle_of(kind)) @(posedge core_clk);
    reg_read_word(addr, after);
    events = events_of(kind, addr);
    if (int'(after - earlier) != events) begin
      error($sformatf("sweep: register 0x%02x grew by %0d on trigger %0d, the model has %0d",
                      addr, after - earlier, sample, events));
    end
    counted = data == after;
    if (!counted && data != earlier) begin
      error($sformatf("sweep: register 0x%02x reads %0d, before %0d and after %0d", addr, data, earlier, after));
    end
  endtask

  // Latest trigger offset that a read still counts
  task automatic search_snapshot(input int kind, input logic [7:0] addr, input int low, input int high,
                                 output int latest);
    int middle;
    bit counted;
    bit low_seen;
    bit high_seen;
    low_seen = 1'b0;
    high_seen = 1'b0;
    while (high - low > 1) begin
      middle = int'($floor(real'(low + high) / 2.0));
      snapshot_probe(kind, addr, middle, counted);
      if (counted) begin
        low = middle;
        low_seen = 1'b1;
      end else begin
        high = middle;
        high_seen = 1'b1;
      end
    end
    if (!low_seen || !high_seen) begin
      error($sformatf("sweep: the snapshot edge of register 0x%02x lies outside the search", addr));
    end
    latest = low;
  endtask

  // Clear with the trigger target cycles before the load edge
  task automatic clear_probe(input int kind, input int target, input logic [7:0] registers [0:1], input int count,
                             input int increment [0:1], inout bit seen [0:1][0:1]);
    logic [31:0] data;
    real         reference;
    real         load;
    int          sample;
    int          distance;
    int          events;
    int          expected;
    next_trigger(kind, sample);
    probe(1'b0, load_latency - target, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
    repeat (4) @(posedge host_clk);
    load = ready_fall - 2.0 * core_period_ns;
    if (load < reference) begin
      error("sweep: smp_ready did not fall after the clear");
    end
    restart();
    wait_fed(sample + 1);
    repeat (settle_of(kind)) @(posedge core_clk);
    distance = cycles_between(sample_moved, load);
    for (int r = 0; r < count; r++) begin
      events = events_of(kind, registers[r]);
      expected = increment[r] >= distance + 1 ? events : 0;
      if (increment[r] == distance) seen[r][0] = 1'b1;
      if (increment[r] == distance + 1) seen[r][1] = 1'b1;
      reg_read_word(registers[r], data);
      if (int'(data) != expected) begin
        error($sformatf("sweep: register 0x%02x reads %0d after a clear loaded %0d cycles after the trigger, its increment %0d cycles after it",
                        registers[r], data, distance, increment[r]));
      end
    end
  endtask

  // Searches against reads, then clears around each increment
  task automatic sweep_group(input int kind, input logic [7:0] registers [0:1], input int count, input int low,
                             input string what);
    int latest;
    int increment [0:1];
    bit seen [0:1][0:1];
    for (int r = 0; r < count; r++) begin
      search_snapshot(kind, registers[r], low, 8, latest);
      increment[r] = snapshot_latency - 1 - latest;
      seen[r] = '{1'b0, 1'b0};
    end
    for (int r = 0; r < count; r++) begin
      for (int shift = -1; shift <= 2; shift++) begin
        if (r == 0 || increment[r] != increment[0]) begin
          clear_probe(kind, increment[r] - 1 + shift, registers, count, increment, seen);
        end
      end
    end
    for (int r = 0; r < count; r++) begin
      $display("clear: %s register 0x%02x counts %0d cycles after its trigger, clear in the load and clear cycles %0s",
               what, registers[r], increment[r], seen[r][0] && seen[r][1] ? "checked" : "missed");
      if (!seen[r][0] || !seen[r][1]) begin
        error($sformatf("sweep: clears missed the load or clear cycle of register 0x%02x", registers[r]));
      end
    end
  endtask

  // Lane bypass reads cannot be placed, so clears are swept over the run
  // of a lone context. After each clear the bypass counters must hold no
  // more than a whole run, and less the later the clear. This shows that
  // they count from the clear on, but not that the read of the clear cycle
  // is kept.
  task automatic sweep_bypass();
    logic [31:0] data;
    real         reference;
    int          sample;
    int          run;
    int          count;
    int          previous;
    int          earlier;
    next_trigger(KIND_FLAG, sample);
    read_counters();
    earlier = 0;
    for (int i = 8; i < COUNTER_COUNT; i++) earlier = earlier + int'(counter_now[i]);
    feed_end = sample + 1;
    wait_fed(sample + 1);
    repeat (SETTLE_FLAG) @(posedge core_clk);
    read_counters();
    run = -earlier;
    for (int i = 8; i < COUNTER_COUNT; i++) run = run + int'(counter_now[i]);
    previous = run;
    for (int step = 0; step < 4; step++) begin
      next_trigger(KIND_FLAG, sample);
      probe(1'b0, load_latency - 100 * step, 1'b1, ADDR_CTRL, CTRL_CLEAR, data, reference);
      restart();
      wait_fed(sample + 1);
      repeat (SETTLE_FLAG) @(posedge core_clk);
      read_counters();
      count = 0;
      for (int i = 8; i < COUNTER_COUNT; i++) count = count + int'(counter_now[i]);
      if (count > previous || count < 0) begin
        error($sformatf("sweep: bypass reads after a clear %0d cycles into a run: %0d, after an earlier clear %0d",
                        100 * step, count, previous));
      end
      previous = count;
    end
    if (run == 0 || previous == run) begin
      error($sformatf("sweep: bypass reads of a whole run %0d, after the latest clear %0d", run, previous));
    end
    $display("clear: bypass reads of a lone context, %0d in a run, %0d after a clear 300 cycles into it", run, previous);
  endtask

  task automatic clear_sweeps();
    logic [7:0] registers [0:1];
    int         start;
    start = errors;
    sweep_base = sample_total;
    trigger_total = int'(sweep_mem[1]);
    trigger_next = 0;
    watchdog_cycles = core_cycle + 400000;
    reg_write_word(ADDR_CORR_CFG, sweep_mem[2]);
    reg_write_word(ADDR_LOCK_CFG, sweep_mem[3]);
    context_settle = SETTLE_LOCK;
    feed_end = sweep_base;

    registers = '{ADDR_CAND_QUEUED, ADDR_REC_LOCK};
    sweep_group(KIND_LOCK, registers, 2, -120, "candidate queued and closed at issue 0");
    reg_write_word(ADDR_LOCK_CFG, sweep_mem[4]);
    context_settle = SETTLE_FLAG;
    registers = '{ADDR_REC_FLAG, ADDR_REC_FLAG};
    sweep_group(KIND_FLAG, registers, 1, -500, "candidate closed on its start flag");
    sweep_bypass();
    reg_write_word(ADDR_LOCK_CFG, sweep_mem[3]);
    context_settle = SETTLE_LOCK;
    registers = '{ADDR_CAND_DROP, ADDR_CAND_DROP};
    sweep_group(KIND_DROP, registers, 1, -120, "candidate dropped");
    registers = '{ADDR_SEGMENTS, ADDR_EARLY_ENDS};
    sweep_group(KIND_EARLY, registers, 2, -40, "segment ended early by a tag change");
    phase_result("clear: ECO-1 clears in the cycle of an event on each counter", start);
  endtask

  // ==========================================================================
  // Clear against the resets
  // ==========================================================================

  // Samples with a new tag each, one every eight cycles once the core
  // takes them, so that a late clear would lose some of their counts
  int short_next = 0;

  task automatic arm_short_segments(input int count);
    for (int k = 0; k < count; k++) begin
      stim_mem[short_next + k] = {12'(12'hE00 + short_next + k), 16'h0};
    end
    feed_on = 1'b1;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          feed_end = short_next + k + 1;
          wait_fed(short_next + k + 1);
          repeat (8) @(posedge core_clk);
        end
      end
    join_none
  endtask

  task automatic check_short_segments(input int count, input string what);
    wait_fed(short_next + count);
    repeat (SETTLE_SHORT) @(posedge core_clk);
    expect_reg(ADDR_SEGMENTS, 32'(count), '1, $sformatf("%s, segments after the clear", what));
    expect_reg(ADDR_EARLY_ENDS, 32'(count - 1), '1, $sformatf("%s, early ends after the clear", what));
    short_next = short_next + count;
  endtask

  // ECO-4 requests against core resets. Whatever the timing, the request
  // must stay pending through the reset, ride on the transfer that follows
  // the release, read 0 once that transfer is acknowledged, and clear
  // nothing after it. The core reset clears the counters itself, so the
  // clear that follows the release cannot be seen in them.
  task automatic core_reset_request(input int offset, input string what, output bit pending);
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;
    real         at;
    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
    fork
      begin
        present_at(at, 1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused);
        host_idle();
      end
      begin
        until_time(at + 1.0 + offset * core_period_ns);
        assert_resets(1);
        #(RESET_MIN_NS * 1ns);
        release_resets(1);
      end
    join
    arm_short_segments(4);
    access_now(1'b0, ADDR_CTRL, '0, data, done);
    host_idle();
    if (!done || (data !== (CTRL_MASK | CTRL_PENDING) && data !== CTRL_MASK)) begin
      error($sformatf("%s: first access after the core reset reads CTRL 0x%08x, done %0d", what, data, done));
    end
    pending = data[2];
    wait_not_pending(what);
    wait_running(1'b1, what);
    check_short_segments(4, what);
  endtask

  task automatic clear_core_reset();
    logic [31:0] data;
    logic [31:0] unused;
    bit          done;
    bit          pending;
    int          held;
    int          start;
    start = errors;
    short_next = sample_total;
    watchdog_cycles = core_cycle + 200000;
    stall_watch = 1'b0;
    monitor_on = 1'b0;

    // Reset in each cycle of the request's transfer
    $display("core_reset: ECO-4 request before a core reset, reset in each of 16 core cycles of its transfer");
    // A reset that comes once the host has the acknowledge finds no request
    held = 0;
    for (int offset = 0; offset < 16; offset++) begin
      core_reset_request(offset, $sformatf("request %0d cycles before the core reset", offset), pending);
      if (pending && held < offset) begin
        error($sformatf("request pending after a reset %0d cycles into its transfer, not after an earlier one", offset));
      end
      held = held + (pending ? 1 : 0);
    end
    $display("core_reset: ECO-4 request held through resets 0 to %0d cycles into its transfer", held - 1);
    if (held == 0 || held == 16) begin
      error("core resets did not fall both inside and after the request's transfer");
    end

    // Two requests in one reset
    $display("core_reset: ECO-4 two requests during a core reset, read in the first cycle after it");
    @(negedge host_clk);
    #((HOST_PERIOD_NS - 3.0) * 1ns);
    assert_resets(1);
    fork
      begin
        #(RESET_MIN_NS * 1ns);
        release_resets(1);
      end
      begin
        for (int k = 0; k < 2; k++) begin
          @(negedge host_clk);
          access_now(1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused, done);
          if (!done || !core_reset_window) begin
            error("write of CTRL during the core reset not acknowledged inside the reset");
          end
        end
        host_idle();
      end
    join
    arm_short_segments(4);
    access_now(1'b0, ADDR_CTRL, '0, data, done);
    host_idle();
    if (!done || data !== (CTRL_MASK | CTRL_PENDING)) begin
      error($sformatf("read in the first cycle after the core reset: CTRL 0x%08x, done %0d", data, done));
    end
    wait_not_pending("two requests during the core reset");
    wait_running(1'b1, "two requests during the core reset");
    check_short_segments(4, "two requests during the core reset");

    // Request and the rest of the set in one reset
    $display("core_reset: ECO-4 request and configuration writes during a core reset");
    step_off_edge();
    assert_resets(1);
    fork
      begin
        #(3.0 * RESET_MIN_NS * 1ns);
        release_resets(1);
      end
      begin
        reg_write_word(ADDR_CTRL, CTRL_MASK | CTRL_CLEAR);
        reg_write_word(ADDR_LANE_CFG, mirror_lane_cfg);
        reg_write_word(ADDR_CORR_CFG, mirror_corr_cfg);
        expect_ctrl(CTRL_MASK | CTRL_PENDING, "request held during the core reset");
      end
    join
    arm_short_segments(4);
    wait_not_pending("request and configuration during the core reset");
    wait_running(1'b1, "request and configuration during the core reset");
    check_short_segments(4, "request and configuration during the core reset");
    check_config("configuration written with a request during the core reset");

    // Request in the first cycle after a reset. The samples wait until it
    // has been carried, because the ports do not show whether it rides on
    // the transfer that follows the release.
    $display("core_reset: ECO-4 request in the first cycle after a core reset");
    step_off_edge();
    pulse_resets(1, RESET_MIN_NS);
    access_now(1'b1, ADDR_CTRL, CTRL_MASK | CTRL_CLEAR, unused, done);
    host_idle();
    if (!done) begin
      error("request in the first cycle after the core reset not acknowledged");
    end
    wait_not_pending("request in the first cycle after the core reset");
    wait_running(1'b1, "request in the first cycle after the core reset");
    arm_short_segments(4);
    check_short_segments(4, "request in the first cycle after the core reset");
    phase_result("core_reset: ECO-4 requests before, during and after core resets", start);
  endtask

  // ECO-3 host reset in each core cycle of a clear transfer. The write also
  // clears CTRL.enable, so smp_ready shows whether the core loaded the set
  // by the first core edge after the host reset pin fell. Every counter
  // must then be cleared if it did and none if it did not, and the default
  // set that follows the release must clear nothing. The simulation has no
  // wire delays, so it cannot show a mixture that a strobe cut by the reset
  // between its buffers would leave.
  task automatic clear_host_reset();
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] earlier [0:COUNTER_COUNT-1];
    bit          done;
    bit          cleared;
    bit          kept;
    bit          loaded;
    real         at;
    real         fall;
    real         reset_at;
    real         first_edge;
    int          outcomes [0:1];
    int          start;
    start = errors;
    short_next = sample_total;
    outcomes = '{0, 0};
    watchdog_cycles = core_cycle + 300000;
    stall_watch = 1'b0;
    $display("host_reset: ECO-3 host reset in each of 18 core cycles of a clear transfer");
    for (int offset = 0; offset < 18; offset++) begin
      reg_write_word(ADDR_CTRL, CTRL_MASK);
      wait_running(1'b1, "before the host reset");
      arm_short_segments(2);
      wait_fed(short_next + 2);
      repeat (SETTLE_SHORT) @(posedge core_clk);
      short_next = short_next + 2;
      read_counters();
      earlier = counter_now;
      fall = ready_fall;
      at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
      reset_at = at + 1.0 + offset * core_period_ns;
      fork
        begin
          until_time(at - 1.0);
          @(negedge host_clk);
          access_now(1'b1, ADDR_CTRL, CTRL_CLEAR, unused, done);
        end
        begin
          until_time(reset_at);
          assert_resets(2);
          reg_req = 1'b0;
          #(RESET_MIN_NS * 1ns);
          release_resets(2);
        end
      join
      access_now(1'b0, ADDR_CTRL, '0, data, done);
      host_idle();
      if (!done || data !== 32'h0) begin
        error($sformatf("host reset at %0d: first access after it reads CTRL 0x%08x, done %0d", offset, data, done));
      end

      // The first core edge after the pin is found on the grid of
      // ready_fall, because at 7.5 ns the phase edges move against core_clk.
      first_edge = ready_fall + core_period_ns * $ceil((reset_at - ready_fall) / core_period_ns);
      loaded = ready_fall != fall && ready_fall - 2.0 * core_period_ns <= first_edge;
      wait_running(1'b0, "after the host reset");
      repeat (SNAPSHOT_WAIT) @(posedge host_clk);
      read_counters();
      cleared = 1'b1;
      kept = 1'b1;
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        cleared = cleared && counter_now[i] == 0;
        kept = kept && counter_now[i] == earlier[i];
      end
      if (!(loaded ? cleared : kept)) begin
        error($sformatf("host reset %0d cycles into a clear transfer, load %0s the first core edge after it: SEGMENTS %0d of %0d, CAND_QUEUED %0d of %0d, BYPASS_L1P2 %0d of %0d",
                        offset, loaded ? "at or before" : "after", counter_now[0], earlier[0],
                        counter_now[2], earlier[2], counter_now[13], earlier[13]));
      end
      expect_ctrl(32'h0, "after the host reset in a clear transfer");
      outcomes[loaded] = outcomes[loaded] + 1;
    end
    $display("host_reset: ECO-3 %0d clears loaded by the first core edge after the host reset, %0d dropped", outcomes[1], outcomes[0]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      error("host resets did not fall both before and after the load cycle");
    end
    phase_result("host_reset: ECO-3 every counter cleared or none, and the first access after each host reset", start);
  endtask

  // Host reset while a configuration transfer is in the core's
  // synchronizer, in 1 ns steps from the first to the third core edge after
  // the host edge that follows the write's acknowledge. The held set and
  // the written one both have CTRL.enable set, so smp_ready must stay high
  // until the host domain has left the reset, because the default set
  // cannot be sent before that.
  task automatic transfer_host_reset();
    logic [7:0]  addresses [0:2];
    logic [31:0] values    [0:2];
    logic [31:0] unused;
    real         at;
    real         acknowledged;
    real         first_edge;
    real         reset_at;
    real         length;
    real         released;
    real         fall;
    int          kind;
    int          failures;
    int          start;
    start = errors;
    failures = 0;
    watchdog_cycles = core_cycle + 100000;
    stall_watch = 1'b0;

    // Both resets, no samples
    step_off_edge();
    pulse_resets(3, RESET_MIN_NS);
    mirror_defaults();

    // Timed writes: CTRL with enable, with enable and a clear, and CORR_CFG
    addresses = '{ADDR_CTRL, ADDR_CTRL, ADDR_CORR_CFG};
    values    = '{CTRL_MASK, CTRL_MASK | CTRL_CLEAR, CORR_CFG_RESET ^ 32'h00000001};

    for (int offset = 0; offset < 15; offset++) begin
      kind   = offset % 2 == 0 ? 0 : 1 + (offset / 2) % 2;
      length = RESET_MIN_NS + 10.0 * (offset % 3);

      // Core running with the enabling set
      reg_write_word(ADDR_CTRL, CTRL_MASK);

      // One more transfer on odd points, so that a toggled request meets
      // the reset at both levels
      if (kind != 0) begin
        reg_write_word(ADDR_LANE_CFG, LANE_CFG_RESET);
      end

      wait_running(1'b1, "before a host reset in a transfer");
      for (int cycles = 0; cycles < 100 && smp_ready !== 1'b1; cycles++) begin
        @(posedge core_clk);
      end
      if (smp_ready !== 1'b1) begin
        error($sformatf("host reset %0d in a transfer: smp_ready low before the write", offset));
      end

      // Timed write and host reset
      fall = ready_fall;
      at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
      fork
        begin
          present_at(at, 1'b1, addresses[kind], values[kind], unused);
          host_idle();
        end
        begin
          @(posedge reg_ack);
          acknowledged = $realtime;
          until_time(acknowledged + HOST_PERIOD_NS + 0.1);
          @(posedge core_clk);
          first_edge = $realtime;

          // The 0.7 ns keeps every reset edge off the clock edges at
          // both core periods.
          reset_at = first_edge + 0.7 + offset;
          until_time(reset_at);
          assert_resets(2);
          reg_req = 1'b0;
          #(length * 1ns);
          release_resets(2);
          released = $realtime;
          repeat (2) @(posedge host_clk);
        end
      join

      // smp_ready high up to the host domain's release
      if (ready_fall != fall || smp_ready !== 1'b1) begin
        failures = failures + 1;
        error($sformatf("host reset %0.1f ns after the first core edge of the transfer (%0.1f ns after the host edge that follows the acknowledge) of a write of 0x%08x to 0x%02x: smp_ready low from %0.1f ns, %0.1f ns after host_rst_n fell at %0.1f ns, before its release at %0.1f ns",
                        reset_at - first_edge, reset_at - acknowledged - HOST_PERIOD_NS, values[kind], addresses[kind],
                        ready_fall, ready_fall - reset_at, reset_at, released));
      end

      // Default set after the release
      mirror_defaults();
      expect_ctrl(32'h0, "after a host reset in a transfer");
      wait_running(1'b0, "after a host reset in a transfer");
      @(posedge core_clk);
      if (smp_ready !== 1'b0) begin
        error($sformatf("host reset %0d in a transfer: smp_ready high with the default configuration", offset));
      end
    end
    $display("host_reset: case A, host reset at 15 points from the first to the third core edge of a configuration transfer, smp_ready fell early at %0d",
             failures);
    phase_result("host_reset: case A smp_ready kept high through a host reset in a configuration transfer", start);
  endtask

  // ==========================================================================
  // CTRL fields
  // ==========================================================================

  task automatic clear_fields();
    logic [31:0] data;
    logic [31:0] unused;
    real         at;
    int          start;
    start = errors;
    read_counters();
    if (counter_now[2] == 0 || counter_now[6] == 0) begin
      error("regs: counters at zero before the clear");
    end

    // Read-back inside the transfer
    at = phase_edge($realtime + 2.0 * HOST_PERIOD_NS);
    present_at(at, 1'b1, ADDR_CTRL, 32'hFFFFFFFE, unused);
    present_at(at + 2.0 * HOST_PERIOD_NS, 1'b0, ADDR_CTRL, '0, data);
    host_idle();
    if (data !== CTRL_PENDING) begin
      error($sformatf("regs: CTRL reads 0x%08x two host cycles after a write of 0xFFFFFFFE", data));
    end
    wait_not_pending("regs, clear with enable clear");
    expect_ctrl(32'h0, "regs, CTRL after the clear");
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (counter_now[i] != 0) begin
        error($sformatf("regs: %s reads %0d after the clear", counter_names[i], counter_now[i]));
      end
    end

    // Write without a request
    reg_write_word(ADDR_CTRL, 32'hFFFFFFFD);
    expect_ctrl(CTRL_MASK, "regs, CTRL after a write without a request");
    reg_write_word(ADDR_CTRL, 32'h0);
    expect_ctrl(32'h0, "regs, CTRL cleared");
    phase_result("regs: CTRL clear and clear_pending read back, every counter cleared", start);
  endtask

  // ==========================================================================
  // Accesses during a transfer
  // ==========================================================================

  // Each access follows a write of CORR_CFG at once, so that it is presented
  // while the transfer started by that write still runs. CORR_CFG keeps its
  // value, and IRQ_EN takes a new one that the last read must return.
  task automatic transfer_accesses();
    logic        writes    [0:4];
    logic [7:0]  addresses [0:4];
    logic [31:0] values    [0:4];
    logic [31:0] data;
    int          cycles;
    int          start;
    start     = errors;
    writes    = '{1'b1,                     1'b1,         1'b1,          1'b1,         1'b0};
    addresses = '{ADDR_IRQ_EN,              8'h07,        ADDR_IRQ_STAT, ADDR_ID,      ADDR_IRQ_EN};
    values    = '{mirror_irq_en ^ IRQ_MASK, 32'hFFFFFFFF, 32'h00000000,  32'hFFFFFFFF, 32'h00000000};

    for (int i = 0; i < 5; i++) begin
      access_counted(1'b1, ADDR_CORR_CFG, mirror_corr_cfg, data, cycles);
      access_counted(writes[i], addresses[i], values[i], data, cycles);
      if (cycles != 1) begin
        if (writes[i]) begin
          error($sformatf("write of 0x%08x to 0x%02x during a configuration transfer acknowledged after %0d host cycles, expected 1",
                          values[i], addresses[i], cycles));
        end else begin
          error($sformatf("read of 0x%02x during a configuration transfer acknowledged after %0d host cycles, expected 1",
                          addresses[i], cycles));
        end
      end
      if (writes[i]) begin
        note_write(addresses[i], values[i]);
      end
    end
    host_idle();

    if (data !== mirror_irq_en) begin
      error($sformatf("IRQ_EN reads 0x%08x during a configuration transfer, expected 0x%08x", data, mirror_irq_en));
    end
    phase_result("regs: host-domain accesses acknowledged in the next cycle during a transfer", start);
  endtask

  // ==========================================================================
  // Built streams
  // ==========================================================================

  // Streams are built behind the loaded case from its 4,096-sample segments
  // and from short segments, each with a tag of its own, so that the case's
  // records are expected in the case's order.
  localparam int DRAIN_IDLE  = 10000;
  localparam int SPARE_FIRST = SAMPLE_MAX - 3 * SEGMENT_SIZE;

  int          built_first = 0;
  int          built_next  = 0;
  int          built_total = 0;
  logic [11:0] built_tag   [0:SEGMENT_MAX-1];

  task automatic build_start();
    built_first = sample_total;
    built_next  = sample_total;
    built_total = 0;
  endtask

  task automatic add_samples(input int first, input int count, input logic [11:0] tag);
    for (int i = 0; i < count; i++) begin
      stim_mem[built_next + i] = {tag, stim_mem[first + i][15:0]};
    end
    built_next = built_next + count;
    built_tag[built_total] = tag;
    built_total = built_total + 1;
  endtask

  task automatic add_zeros(input int count, input logic [11:0] tag);
    for (int i = 0; i < count; i++) begin
      stim_mem[built_next + i] = {tag, 16'h0};
    end
    built_next = built_next + count;
    built_tag[built_total] = tag;
    built_total = built_total + 1;
  endtask

  task automatic add_case_segment(input int segment);
    add_samples(segment_first[segment], SEGMENT_SIZE, stim_mem[segment_first[segment]][27:16]);
  endtask

  function automatic int built_segment(input logic [11:0] tag);
    for (int k = 0; k < built_total; k++) begin
      if (built_tag[k] == tag) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int case_words(input int segments);
    int records;
    records = 0;
    for (int s = 0; s < segments; s++) begin
      records = records + segment_records[s];
    end
    return records * RECORD_WORDS;
  endfunction

  // Fresh core with the case configuration, and res_ready low
  task automatic start_built(input int last, input int words);
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_running(1'b0, "before a built stream");
    step_off_edge();
    pulse_resets(1, RESET_MIN_NS);
    watchdog_cycles = core_cycle + 8 * (built_next - built_first) + 200000;
    ready_mode = 1;
    start_streams(last, words);
    feed_next = built_first;
    stall_watch = 1'b0;
    configure();
  endtask

  // Bounded wait until a sample of the built stream has been taken
  task automatic wait_built(input int samples, input string what, output bit reached);
    int budget;
    budget = 4 * (samples - built_first) + 20000;
    while (feed_next < samples && budget > 0) begin
      @(posedge core_clk);
      budget = budget - 1;
    end
    reached = feed_next >= samples;
    if (!reached) begin
      error($sformatf("%s: feed stopped at sample %0d, short of sample %0d, smp_ready %b",
                      what, feed_next - built_first, samples - built_first, smp_ready));
    end
  endtask

  // Header tags against segment order, named by segment of the built stream
  bit order_watch = 1'b0;
  int order_word  = 0;

  always @(posedge core_clk) begin
    if (order_watch && core_rst_n === 1'b1 && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (order_word % RECORD_WORDS == 0 && order_word < word_limit
          && res_data[23:12] !== expect_mem[order_word][23:12]) begin
        error($sformatf("record %0d is from segment %0d (tag 0x%03x) while segment %0d (tag 0x%03x) has records left: records out of segment order",
                        order_word / RECORD_WORDS, built_segment(res_data[23:12]), res_data[23:12],
                        built_segment(expect_mem[order_word][23:12]), expect_mem[order_word][23:12]));
      end
      order_word = order_word + 1;
    end
  end

  task automatic report_hang(input string what, input int idle);
    logic [31:0] status;
    logic [31:0] queued;
    logic [31:0] sent;
    reg_read_word(ADDR_STATUS, status);
    reg_read_word(ADDR_CAND_QUEUED, queued);
    reg_read_word(ADDR_REC_SENT, sent);
    error($sformatf("%s: no sample or result word moved for %0d cycles with res_ready high, %0d of %0d records and %0d of %0d samples in, smp_ready %b, res_valid %b, STATUS 0x%08x, CAND_QUEUED %0d, REC_SENT %0d",
                    what, idle, word_done / RECORD_WORDS, word_limit / RECORD_WORDS,
                    feed_next - built_first, feed_end - built_first, smp_ready, res_valid,
                    status, queued, sent));
  endtask

  // A context closes about 2,300 cycles after it opens, so while work is
  // left and res_ready is high a sample or a word moves well inside
  // DRAIN_IDLE cycles.
  task automatic drain_built(input string what, output bit drained);
    int idle;
    int samples;
    int words;
    order_word = 0;
    order_watch = 1'b1;
    ready_mode = 0;
    idle = 0;
    samples = feed_next;
    words = word_done;
    while ((feed_next < feed_end || word_done < word_limit) && idle < DRAIN_IDLE) begin
      @(posedge core_clk);
      if (feed_next != samples || word_done != words) begin
        samples = feed_next;
        words = word_done;
        idle = 0;
      end else begin
        idle = idle + 1;
      end
    end
    drained = idle < DRAIN_IDLE;
    if (!drained) begin
      report_hang(what, idle);
    end else begin
      wait_quiet(400);
    end
    order_watch = 1'b0;
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
  endtask

  task automatic check_records(input string what);
    if (word_done != word_limit || extra_words != 0 || mismatches != 0) begin
      error($sformatf("%s: %0d records, %0d extra words and %0d mismatches against %0d records of the model",
                      what, record_done, extra_words, mismatches, word_limit / RECORD_WORDS));
    end
  endtask

  // ==========================================================================
  // Segment order with the ring full
  // ==========================================================================

  // Five short segments, workload segments 0 and 1, between short ones, and
  // workload segments 2 to 5, with res_ready low until the feed stops. The
  // ring then holds the first 32 contexts of workload segment 0, 26 records
  // and 6 discards, so its slot keeps queued candidates, and all four slots
  // hold segments whose numbers lie four or more apart.
  task automatic segment_order(input int between, input string what);
    logic [31:0] status;
    bit          reached;
    bit          drained;
    int          stop_first;
    int          start;
    start = errors;

    // Stream
    build_start();
    for (int k = 0; k < 5; k++) begin
      add_zeros(2 + k % 3, 12'hA00 + 12'(built_total));
    end
    add_case_segment(0);
    add_case_segment(1);
    for (int k = 0; k < between; k++) begin
      add_zeros(3 + k % 2, 12'hA00 + 12'(built_total));
    end
    add_case_segment(2);
    add_case_segment(3);
    stop_first = built_next;
    for (int s = 4; s < segment_total; s++) begin
      add_case_segment(s);
    end
    $display("%s: short segments 0 to 4, workload in segments 5, 6 and %0d to %0d, res_ready low",
             what, 7 + between, built_total - 1);
    start_built(built_next, word_total);

    // Feed stopped with four slots busy
    wait_built(stop_first, what, reached);
    repeat (200) @(posedge core_clk);
    reg_read_word(ADDR_STATUS, status);
    if (feed_next != stop_first || status[5:2] !== 4'hF || word_done != 0) begin
      error($sformatf("%s: with res_ready low the feed stopped at sample %0d, STATUS 0x%08x, expected sample %0d and four busy slots",
                      what, feed_next - built_first, status, stop_first - built_first));
    end

    // Rest with res_ready high
    drain_built(what, drained);
    if (!drained) begin
      return;
    end
    check_records(what);
    expect_reg(ADDR_SEGMENTS,    32'(built_total),  '1, what);
    expect_reg(ADDR_EARLY_ENDS,  32'(5 + between),  '1, what);
    for (int i = 2; i < 7; i++) begin
      expect_reg(ADDR_SEGMENTS + 8'(i), counter_mem[i], '1, what);
    end
    expect_reg(ADDR_STATUS, 32'h2, 32'h3F, what);
    phase_result($sformatf("%s: %0d records bit-exact in segment order", what, record_done), start);
  endtask

  // ==========================================================================
  // Early end into the skid register
  // ==========================================================================

  // Workload segments 0 to 2 hold three slots with res_ready low, as in the
  // segment order test. A segment cut short in the fourth slot must then be
  // ended at once, even though the sample with the new tag has to wait in
  // the skid register.
  //
  // The correlator ends a segment within its own pipeline, a few dozen
  // cycles, plus one cycle for each of at most eight flushed peaks, and the
  // release and the writer add a few registers. SKID_LIMIT leaves a wide
  // margin over that.
  localparam int SKID_LIMIT = 300;

  // Model counts of workload segments 0 to 2, and of 739 samples of the iso
  // case's segment 1 from sample 530: five candidates during the segment
  // and one, its burst at position 570, flushed at the end
  localparam int SKID_QUEUED    = 112;
  localparam int SKID_FLAG      = 14;
  localparam int WINDOW_FIRST   = SEGMENT_SIZE + 530;
  localparam int WINDOW_SAMPLES = 739;
  localparam int WINDOW_QUEUED  = 5;
  localparam int WINDOW_FLUSHED = 1;

  task automatic build_skid_stream(input bit window);
    build_start();
    for (int s = 0; s < 3; s++) begin
      add_case_segment(s);
    end
    if (window) begin
      add_samples(SPARE_FIRST + WINDOW_FIRST, WINDOW_SAMPLES, 12'hB02);
    end else begin
      add_zeros(WINDOW_SAMPLES, 12'hB00);
    end
    add_zeros(50, 12'hB01);
  endtask

  task automatic early_end_skid();
    string what;
    bit    reached;
    bit    drained;
    int    next_first;
    int    taken;
    int    started;
    int    start;
    what = "early: segment cut short with no free slot";
    start = errors;
    load_case("workload");
    build_skid_stream(1'b0);
    next_first = built_next - 50;
    $display("early: workload segments 0 to 2, then %0d and 50 zero samples, res_ready low", WINDOW_SAMPLES);
    start_built(built_next, case_words(3));

    // First sample of the 50 waits
    wait_built(next_first + 1, what, reached);
    taken = take_cycle;
    @(posedge core_clk);
    if (!reached || smp_ready !== 1'b0) begin
      error($sformatf("early: the first of the 50 zero samples did not wait in the skid register (smp_ready %b)", smp_ready));
    end

    // It starts its segment with res_ready still low
    started = 0;
    while (started == 0 && core_cycle - taken <= SKID_LIMIT) begin
      @(posedge core_clk);
      if (feed_next > next_first + 1) begin
        started = take_cycle;
      end
    end
    if (started == 0 || word_done != 0) begin
      error($sformatf("early: the sample that cut a segment of %0d zero samples short waited over %0d cycles in the skid register, with res_ready low and the other three slots full (smp_ready %b, %0d words moved)",
                      WINDOW_SAMPLES, SKID_LIMIT, smp_ready, word_done));
    end else begin
      $display("early: the sample in the skid register started its segment %0d cycles after it was taken",
               started - taken);
    end

    // Rest with res_ready high
    drain_built(what, drained);
    if (!drained) begin
      return;
    end
    check_records(what);
    expect_reg(ADDR_SEGMENTS,    32'd5,                             '1, what);
    expect_reg(ADDR_EARLY_ENDS,  32'd1,                             '1, what);
    expect_reg(ADDR_CAND_QUEUED, 32'(SKID_QUEUED),                  '1, what);
    expect_reg(ADDR_CAND_DROP,   32'd0,                             '1, what);
    expect_reg(ADDR_REC_SENT,    32'(case_words(3) / RECORD_WORDS), '1, what);
    expect_reg(ADDR_REC_FLAG,    32'(SKID_FLAG),                    '1, what);
    expect_reg(ADDR_REC_LOCK,    32'd0,                             '1, what);
    phase_result($sformatf("early: segment cut short by a sample in the skid register, %0d records bit-exact",
                           record_done), start);
  endtask

  // The same with a burst in the cut segment whose peak is still pending
  // at its end. The flush must queue it at the tag change, while no slot
  // can be released. Its records are not known to the bench, so the stream
  // is left there.
  task automatic early_end_flush();
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] status;
    bit          reached;
    int          next_first;
    int          start;
    start = errors;
    $readmemh({case_root, "/iso/stim.hex"}, stim_mem, SPARE_FIRST);
    build_skid_stream(1'b1);
    next_first = built_next - 50;
    start_built(next_first, case_words(3));

    // Cut segment in, before the tag change
    wait_built(next_first, "early: pending peak", reached);
    repeat (200) @(posedge core_clk);
    reg_read_word(ADDR_CAND_QUEUED, earlier);
    if (earlier != SKID_QUEUED + WINDOW_QUEUED) begin
      error($sformatf("early: CAND_QUEUED %0d before the tag change, the model has %0d", earlier,
                      SKID_QUEUED + WINDOW_QUEUED));
    end

    // Tag change
    feed_end = next_first + 1;
    wait_built(next_first + 1, "early: pending peak", reached);
    repeat (SKID_LIMIT) @(posedge core_clk);
    reg_read_word(ADDR_CAND_QUEUED, later);
    reg_read_word(ADDR_STATUS, status);
    if (later != earlier + WINDOW_FLUSHED || status[5:2] !== 4'hF) begin
      error($sformatf("early: CAND_QUEUED %0d before the tag change and %0d %0d cycles after it, STATUS 0x%08x: the pending peak of the segment cut short was not queued at the tag change while all four slots stayed busy",
                      earlier, later, SKID_LIMIT, status));
    end
    monitor_on = 1'b0;
    phase_result("early: pending peak of a segment cut short queued at the tag change", start);
  endtask

  // ==========================================================================
  // Interrupt causes against a core reset
  // ==========================================================================

  // Two early ends are counted in consecutive cycles, and the core reset
  // falls 1 ns after the second. The first set is sent by the first core
  // edge after the pin falls, and the second cause waits behind its
  // handshake, so the reset must lose it.
  //
  // A cause that the reset kept would be taken once the acknowledge of the
  // first set had crossed back, two core edges after IRQ_STAT is set, and
  // sent two edges later, which the reset no longer blocks from the core's
  // release on. The case is reached only where IRQ_STAT is set less than
  // four core cycles before the core leaves reset, in one or a few phases
  // of the two clocks, so the pair is placed at eight successive core
  // edges. PAIR_ALIGN_NS is a whole number of host and core periods at
  // 8.0 ns and at 7.5 ns, so the phases are the same in every run.
  localparam logic [31:0] IRQ_EARLY_END = 32'h00000002;
  localparam int          PAIR_PHASES   = 8;
  localparam real         PAIR_ALIGN_NS = 120.0;
  localparam int          IRQ_LIMIT     = 20;

  int pair_tag = 0;

  function automatic bit same_time(input real first, input real second);
    return first - second < 0.01 && second - first < 0.01;
  endfunction

  function automatic real core_edge_after(input real at);
    return core_period_ns * ($ceil(at / core_period_ns - 0.5) + 0.5);
  endfunction

  function automatic logic [27:0] pair_sample();
    pair_tag = pair_tag + 1;
    return {12'(12'hC00 + pair_tag), 16'h0};
  endfunction

  // reg_irq at the host falling edges until it reads level
  task automatic wait_irq(input logic level, output bit seen, output real at);
    seen = 1'b0;
    at = 0.0;
    for (int c = 0; c < IRQ_LIMIT && !seen; c++) begin
      @(negedge host_clk);
      if (reg_irq === level) begin
        seen = 1'b1;
        at = $realtime;
      end
    end
  endtask

  // W1C of the early-end bit presented at once, at a host falling edge.
  // cleared is the edge at which the block raises reg_ack.
  task automatic clear_early_end(output real cleared);
    logic [31:0] unused;
    bit          done;
    cleared = $realtime + 0.5 * HOST_PERIOD_NS;
    access_now(1'b1, ADDR_IRQ_STAT, IRQ_EARLY_END, unused, done);
    host_idle();
    if (!done) begin
      error("W1C of the early-end bit not acknowledged");
    end
  endtask

  // Samples with new tags moved at the core edges planned and planned + P,
  // behind a segment of one sample and with IRQ_STAT clear
  task automatic early_end_pair(input int phase, input string what, output real planned, output bit placed);
    real first_moved;
    real second_moved;
    real base;

    // Segment to cut short
    stim_mem[feed_next] = pair_sample();
    feed_on = 1'b1;
    feed_end = feed_next + 1;
    repeat (SETTLE_SHORT) @(posedge core_clk);
    if (feed_next != feed_end) begin
      error($sformatf("%s: sample before the early ends not taken, smp_ready %b", what, smp_ready));
    end
    repeat (SNAPSHOT_WAIT) @(posedge host_clk);
    reg_write_word(ADDR_IRQ_STAT, IRQ_MASK);
    expect_reg(ADDR_IRQ_STAT, '0, IRQ_MASK, $sformatf("%s, before the early ends", what));

    // Pair
    stim_mem[feed_next]     = pair_sample();
    stim_mem[feed_next + 1] = pair_sample();
    base = PAIR_ALIGN_NS * $ceil(($realtime + 100.0) / PAIR_ALIGN_NS);
    planned = core_edge_after(base + phase * core_period_ns);
    until_time(planned - 1.5 * core_period_ns - 1.0);
    @(negedge core_clk);
    feed_end = feed_next + 2;
    until_time(planned + 0.5 * core_period_ns);
    first_moved = sample_moved;
    until_time(planned + 1.5 * core_period_ns);
    second_moved = sample_moved;
    placed = same_time(first_moved, planned) && same_time(second_moved, planned + core_period_ns);
    if (!placed) begin
      error($sformatf("%s: samples with new tags moved at %0.1f and %0.1f ns, planned at %0.1f and %0.1f ns",
                      what, first_moved, second_moved, planned, planned + core_period_ns));
    end
  endtask

  task automatic interrupt_core_reset();
    logic [31:0] data;
    logic [31:0] saved;
    string       what;
    bit          seen;
    bit          placed;
    real         planned;
    real         first_set;
    real         second_set;
    real         cleared;
    real         fell;
    real         left_reset;
    real         lead;
    real         apart;
    real         low_at;
    int          reached;
    int          start;
    start = errors;
    saved = mirror_irq_en;
    reached = 0;
    watchdog_cycles = core_cycle + 100000;
    $display("core_reset: early end pending at a core reset, pair at %0d successive core edges", PAIR_PHASES);
    reg_write_word(ADDR_IRQ_EN, IRQ_EARLY_END);

    for (int phase = 0; phase < PAIR_PHASES; phase++) begin
      what = $sformatf("early end pending at a core reset, phase %0d", phase);

      // Without a reset, the second early end comes in a set of its own
      early_end_pair(phase, what, planned, placed);
      wait_irq(1'b1, seen, first_set);
      if (!seen) begin
        error($sformatf("%s: first early end not in IRQ_STAT without a reset", what));
      end
      clear_early_end(cleared);
      wait_irq(1'b0, seen, low_at);
      if (!seen) begin
        error($sformatf("%s: reg_irq still high after the W1C of the first early end", what));
      end
      wait_irq(1'b1, seen, second_set);
      if (!seen) begin
        error($sformatf("%s: second early end not set again after the W1C of the first without a reset", what));
      end
      apart = second_set - first_set;
      clear_early_end(cleared);
      expect_reg(ADDR_IRQ_STAT, '0, IRQ_MASK, $sformatf("%s, after the pair without a reset", what));

      // Reset 1 ns after the second early end is counted
      early_end_pair(phase, what, planned, placed);
      fell = planned + 2.0 * core_period_ns + 1.0;
      until_time(fell);
      left_reset = core_edge_after(fell + RESET_MIN_NS) + core_period_ns;
      seen = 1'b0;
      fork
        pulse_resets(1, RESET_MIN_NS);
        begin
          wait_irq(1'b1, seen, first_set);
          if (seen) begin
            clear_early_end(cleared);
          end
        end
      join
      first_set = first_set - 1.5 * HOST_PERIOD_NS;
      if (!seen) begin
        error($sformatf("%s: the set sent by the first core edge after the reset fell did not reach IRQ_STAT", what));
      end
      lead = left_reset - first_set;
      if (placed && seen && first_set > fell && lead < 4.0 * core_period_ns) begin
        reached = reached + 1;
      end

      // IRQ_STAT after the release
      wait_running(1'b1, what);
      repeat (SNAPSHOT_WAIT) @(posedge host_clk);
      reg_read_word(ADDR_IRQ_STAT, data);
      if ((data & IRQ_MASK) !== '0) begin
        error($sformatf("%s: IRQ_STAT reads 0x%0x after the release, expected 0: an early end counted before the core reset and not yet sent was set after it",
                        what, data));
      end
      if (reg_irq !== 1'b0) begin
        error($sformatf("%s: reg_irq high after the release, with the first set's bit cleared", what));
      end
      $display("core_reset: phase %0d, early ends counted in the cycles after %0.1f and %0.1f ns, core reset at %0.1f ns; without the reset the second is set %0.1f ns after the first, in a set of its own; the first set reaches IRQ_STAT at %0.1f ns, %0.1f ns before the core leaves reset, W1C at %0.1f ns, IRQ_STAT 0x%0x after the release",
               phase, planned, planned + core_period_ns, fell, apart, first_set, lead, cleared, data & IRQ_MASK);
    end

    $display("core_reset: in %0d of %0d phases the first set reached IRQ_STAT less than four core cycles before the core left reset",
             reached, PAIR_PHASES);
    if (reached == 0) begin
      error("no phase set the first set in IRQ_STAT late enough that a cause kept over the core reset would be sent after it");
    end
    reg_write_word(ADDR_IRQ_EN, saved);
    phase_result("core_reset: early end not yet sent lost in the core reset", start);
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

    // Four busy slots waiting on the ring
    segment_order(2, "gaps: segments four apart");
    segment_order(3, "gaps: segments five apart");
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
    clear_in_traffic();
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

    // Segment cut short while the other slots wait on the ring
    early_end_skid();
    early_end_flush();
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
    clear_core_reset();
    interrupt_core_reset();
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
    clear_host_reset();
    transfer_host_reset();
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
    clear_fields();
    transfer_accesses();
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

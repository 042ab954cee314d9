// ==========================================================================
// xcheck_tb.sv  Four-state check of the outputs after reset
// ==========================================================================

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.0;
  localparam real HOST_PERIOD_NS = 20.0;
  localparam real HOST_PHASE_NS  = 3.3;
  localparam real RESET_MIN_NS   = 80.0;
  localparam int  SYNC_CYCLES    = 2;
  localparam int  SAMPLE_MAX     = 1 << 17;
  localparam int  CONFIG_MAX     = 64;
  localparam int  ACK_LIMIT      = 400;
  localparam int  DRAIN_CYCLES   = 6000;
  localparam int  REPORT_LIMIT   = 20;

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

  initial begin
    forever begin
      #(CORE_PERIOD_NS * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  // The host clock is offset so that its edges never meet core edges.
  initial begin
    #(HOST_PHASE_NS * 1ns);
    forever begin
      #(HOST_PERIOD_NS * 0.5 * 1ns);
      host_clk = ~host_clk;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] meta_mem   [0:5];
  logic [39:0] config_mem [0:CONFIG_MAX-1];
  logic [27:0] stim_mem   [0:SAMPLE_MAX-1];

  string case_path    = "tests/cases/early";
  int    sample_total = 0;
  int    config_total = 0;
  int    failures     = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("XCHECK ERROR %s", message);
  endtask

  task automatic read_hex_file(input string name);
    int file;
    file = $fopen({case_path, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "XCHECK ERROR cannot open %s/%s", case_path, name);
    end
    $fclose(file);
  endtask

  task automatic load_case();
    void'($value$plusargs("case=%s", case_path));
    read_hex_file("meta.hex");
    read_hex_file("config.hex");
    read_hex_file("stim.hex");
    $readmemh({case_path, "/meta.hex"}, meta_mem);
    if ($isunknown({meta_mem[0], meta_mem[4]})) begin
      $fatal(1, "XCHECK ERROR %s/meta.hex is not readable", case_path);
    end
    sample_total = int'(meta_mem[0]);
    config_total = int'(meta_mem[4]);
    if (sample_total < 1 || sample_total > SAMPLE_MAX || config_total < 1 || config_total > CONFIG_MAX) begin
      $fatal(1, "XCHECK ERROR %s/meta.hex gives %0d samples and %0d writes", case_path, sample_total, config_total);
    end
    $readmemh({case_path, "/config.hex"}, config_mem);
    $readmemh({case_path, "/stim.hex"}, stim_mem);
    if ($isunknown(config_mem[config_total-1]) || $isunknown(stim_mem[sample_total-1])) begin
      $fatal(1, "XCHECK ERROR %s is shorter than its meta.hex", case_path);
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Each domain is checked from SYNC_CYCLES of its own clock after the first
  // release of its reset, and from then on in every cycle, through the later
  // resets too. Outputs are sampled on the falling edge, mid-cycle, so that
  // gate-level models have settled.
  bit core_armed = 1'b0;
  bit host_armed = 1'b0;
  int core_wait  = -1;
  int host_wait  = -1;

  int core_cycles   = 0;
  int host_cycles   = 0;
  int res_words     = 0;
  int reg_reads     = 0;
  int core_unknowns = 0;
  int host_unknowns = 0;
  int reported      = 0;

  task automatic note_unknown(input string domain, input string name, input string value);
    if (reported < REPORT_LIMIT) begin
      $display("XCHECK ERROR %t %s: %s is %s", $realtime, domain, name, value);
    end
    reported = reported + 1;
  endtask

  always @(negedge core_clk) begin
    if (core_wait > 0) begin
      core_wait = core_wait - 1;
      if (core_wait == 0) begin
        core_armed = 1'b1;
      end
    end
    if (core_armed) begin
      core_cycles = core_cycles + 1;
      if ($isunknown(smp_ready)) begin
        note_unknown("core_clk", "smp_ready", $sformatf("%b", smp_ready));
        core_unknowns = core_unknowns + 1;
      end
      if ($isunknown(res_valid)) begin
        note_unknown("core_clk", "res_valid", $sformatf("%b", res_valid));
        core_unknowns = core_unknowns + 1;
      end
      if ($isunknown(scan_out[14:0])) begin
        note_unknown("core_clk", "scan_out[14:0]", $sformatf("%b", scan_out[14:0]));
        core_unknowns = core_unknowns + 1;
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        note_unknown("core_clk", "res_data", $sformatf("%h", res_data));
        core_unknowns = core_unknowns + 1;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        res_words = res_words + 1;
      end
    end
  end

  always @(negedge host_clk) begin
    if (host_wait > 0) begin
      host_wait = host_wait - 1;
      if (host_wait == 0) begin
        host_armed = 1'b1;
      end
    end
    if (host_armed) begin
      host_cycles = host_cycles + 1;
      if ($isunknown(reg_ack)) begin
        note_unknown("host_clk", "reg_ack", $sformatf("%b", reg_ack));
        host_unknowns = host_unknowns + 1;
      end
      if ($isunknown(reg_irq)) begin
        note_unknown("host_clk", "reg_irq", $sformatf("%b", reg_irq));
        host_unknowns = host_unknowns + 1;
      end
      if ($isunknown(scan_out[15])) begin
        note_unknown("host_clk", "scan_out[15]", $sformatf("%b", scan_out[15]));
        host_unknowns = host_unknowns + 1;
      end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        note_unknown("host_clk", "reg_rdata", $sformatf("%h", reg_rdata));
        host_unknowns = host_unknowns + 1;
      end
      if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_write === 1'b0) begin
        reg_reads = reg_reads + 1;
      end
    end
  end

  // ==========================================================================
  // Sample and result streams
  // ==========================================================================

  bit feed_on   = 1'b0;
  bit smp_moved = 1'b0;
  int feed_next = 0;
  int feed_end  = 0;

  // A sample seen with valid and ready at the falling edge moves at the
  // next rising edge.
  always @(negedge core_clk) begin
    smp_moved = smp_valid === 1'b1 && smp_ready === 1'b1;
  end

  always @(posedge core_clk) begin
    #(1ns);
    if (smp_moved) begin
      feed_next = feed_next + 1;
      smp_valid = 1'b0;
    end
    if (smp_valid !== 1'b1 && feed_on && feed_next < feed_end && ($urandom % 8) != 0) begin
      smp_valid = 1'b1;
      smp_tag   = stim_mem[feed_next][27:16];
      smp_data  = stim_mem[feed_next][15:0];
    end
    res_ready = ($urandom % 4) != 0;
  end

  task automatic stream(input int first, input int last);
    feed_next = first;
    feed_end  = last;
    feed_on   = 1'b1;
  endtask

  task automatic wait_fed(input int count);
    while (feed_next < count) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge host_clk);
    #(2ns);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited    = 0;
    @(negedge host_clk);
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      waited = waited + 1;
      @(negedge host_clk);
    end
    if (waited >= ACK_LIMIT) begin
      fail($sformatf("no reg_ack for address 0x%02x", addr));
    end
    @(posedge host_clk);
    #(2ns);
    reg_req = 1'b0;
  endtask

  task automatic configure();
    for (int k = 0; k < config_total; k++) begin
      access(1'b1, config_mem[k][39:32], config_mem[k][31:0]);
    end
    access(1'b0, 8'h00, '0);
    access(1'b0, 8'h16, '0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned timeout_us;

    $timeformat(-9, 1, " ns", 12);
    load_case();
    if (!$value$plusargs("timeout_us=%d", timeout_us)) begin
      timeout_us = 2000;
    end
    fork
      begin
        #(timeout_us * 1us);
        $fatal(1, "XCHECK ERROR time-out after %0d us", timeout_us);
      end
    join_none

    // Both resets from the unknown start
    #(2ns);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(RESET_MIN_NS * 1ns);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    core_wait = SYNC_CYCLES;
    host_wait = SYNC_CYCLES;
    $display("XCHECK both resets released at %0t", $realtime);

    configure();
    stream(0, sample_total);
    wait_fed(sample_total / 2);

    // Core reset alone in mid-traffic, its edges off the clock edges
    #(0.7ns);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS * 1ns);
    core_rst_n = 1'b1;
    $display("XCHECK core reset released at %0t", $realtime);
    access(1'b0, 8'h16, '0);
    wait_fed(sample_total * 3 / 4);

    // Host reset alone in mid-traffic
    #(1.9ns);
    host_rst_n = 1'b0;
    #(RESET_MIN_NS * 1ns);
    host_rst_n = 1'b1;
    $display("XCHECK host reset released at %0t", $realtime);
    configure();
    wait_fed(sample_total);

    repeat (DRAIN_CYCLES) @(posedge core_clk);
    feed_on = 1'b0;

    $display("XCHECK core_clk cycles checked %0d, unknown %0d, result words %0d",
             core_cycles, core_unknowns, res_words);
    $display("XCHECK host_clk cycles checked %0d, unknown %0d, register reads %0d",
             host_cycles, host_unknowns, reg_reads);
    // Without a result word or a register read the data checks are empty.
    if (res_words == 0 || reg_reads == 0) begin
      fail($sformatf("%0d result words and %0d register reads seen", res_words, reg_reads));
    end
    if (core_unknowns + host_unknowns + failures > 0 || core_cycles == 0 || host_cycles == 0) begin
      $fatal(1, "XCHECK FAIL %0d unknown outputs, %0d errors", core_unknowns + host_unknowns, failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

// ==========================================================================
// host_regs_tb.sv  Register port, transfers, counters and resets
// ==========================================================================

`timescale 1ns / 1ps

module host_regs_tb;

  import wbsd_pkg::*;

  localparam int LANES = 2;
  localparam int P     = LANES + 1;

  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic host_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic test_mode = 1'b0;

  always #10 host_clk = ~host_clk;

  initial begin
    #1.3;
    forever #4 core_clk = ~core_clk;
  end

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        core_rst_n;
  logic        host_rst_n;
  logic        core_rst_host_n;
  logic        host_rst_core_n;
  logic        core_rst_edge_n;
  logic        core_rst_seen_n;
  logic        host_rst_seen_n;
  logic        scan_en = 1'b0;

  logic        run;
  logic [7:0]  thresh;
  logic [5:0]  flag_share;
  logic [15:0] floor_init;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [3:0]  kt;
  logic [3:0]  kp_acq;
  logic [3:0]  ki_acq;
  logic [3:0]  rel_shift;
  logic [3:0]  flag_max_err;
  logic [10:0] lock_min;
  logic [7:0]  lock_start;

  logic [3:0]         slot_busy = 4'b1010;
  logic               ev_segment = 1'b0;
  logic               ev_early_end = 1'b0;
  logic               ev_cand_queued = 1'b0;
  logic               ev_cand_drop = 1'b0;
  logic               ev_rec_sent = 1'b0;
  logic               ev_rec_flag = 1'b0;
  logic               ev_rec_lock = 1'b0;
  logic [1:0]         ev_bubble = '0;
  logic [LANES*P-1:0] byp_hit = '0;

  reset_ctrl u_reset (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .core_rst_n      (core_rst_pin_n),
    .host_rst_n      (host_rst_pin_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (core_rst_n),
    .host_rst_sync_n (host_rst_n),
    .core_rst_host_n (core_rst_host_n),
    .host_rst_core_n (host_rst_core_n),
    .core_rst_edge_n (core_rst_edge_n),
    .core_rst_seen_n (core_rst_seen_n),
    .host_rst_seen_n (host_rst_seen_n)
  );

  host_regs #(.LANES(LANES)) dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] regs   [64];
  logic [15:0] fields [128];
  logic [31:0] meta   [2];
  int errors = 0;

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit/host_regs";
    end
    $readmemh({dir, "/regs.hex"}, regs);
    $readmemh({dir, "/fields.hex"}, fields);
    $readmemh({dir, "/meta.hex"}, meta);
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  task automatic check_fields(input int set);
    logic [15:0] got [12];
    got[0]  = 16'(thresh);
    got[1]  = 16'(flag_share);
    got[2]  = 16'(floor_init);
    got[3]  = 16'(kp);
    got[4]  = 16'(ki);
    got[5]  = 16'(kt);
    got[6]  = 16'(kp_acq);
    got[7]  = 16'(ki_acq);
    got[8]  = 16'(rel_shift);
    got[9]  = 16'(flag_max_err);
    got[10] = 16'(lock_min);
    got[11] = 16'(lock_start);
    for (int k = 0; k < 12; k++) begin
      check($sformatf("set %0d field %0d", set, k), 32'(got[k]), 32'(fields[set * 12 + k]));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  int ack_count = 0;

  always @(posedge host_clk) begin
    if (reg_ack) begin
      ack_count++;
    end
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int wait_cycles);
    @(posedge host_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    wait_cycles = 0;
    do begin
      @(posedge host_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 2000);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    if (wait_cycles >= 2000) begin
      $display("ERROR access to %h never acknowledged", addr);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int cycles;
    access(1'b1, addr, wdata, unused, cycles);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    int cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Core events and their expected counts
  // ==========================================================================

  bit          events_on = 1'b0;
  bit          pulse_drop = 1'b0;
  bit          pulse_other = 1'b0;
  logic [31:0] expect_count [14];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 14; k++) begin
        expect_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 14; k++) begin
        expect_count[k] <= expect_count[k] + 32'(k == 0 ? ev_segment :
                                                 k == 1 ? ev_early_end :
                                                 k == 2 ? ev_cand_queued :
                                                 k == 3 ? ev_cand_drop :
                                                 k == 4 ? ev_rec_sent :
                                                 k == 5 ? ev_rec_flag :
                                                 k == 6 ? ev_rec_lock :
                                                 k == 7 ? 32'(ev_bubble) :
                                                 32'(byp_hit[k - 8]));
      end
    end
    if (events_on) begin
      ev_segment     <= ($urandom % 5) == 0;
      ev_early_end   <= ($urandom % 9) == 0;
      ev_cand_queued <= ($urandom % 3) == 0;
      ev_cand_drop   <= ($urandom % 11) == 0;
      ev_rec_sent    <= ($urandom % 4) == 0;
      ev_rec_flag    <= ($urandom % 6) == 0;
      ev_rec_lock    <= ($urandom % 7) == 0;
      ev_bubble      <= 2'($urandom % 3);
      byp_hit        <= 6'($urandom);
    end else begin
      ev_segment     <= 1'b0;
      ev_early_end   <= pulse_other;
      ev_cand_queued <= 1'b0;
      ev_cand_drop   <= pulse_drop;
      ev_rec_sent    <= 1'b0;
      ev_rec_flag    <= 1'b0;
      ev_rec_lock    <= pulse_other;
      ev_bubble      <= '0;
      byp_hit        <= '0;
    end
  end

  task automatic check_counters(input string when);
    logic [31:0] value;
    for (int k = 0; k < 14; k++) begin
      read_reg(8'h08 + 8'(k), value);
      check($sformatf("%s counter %0d", when, k), value, expect_count[k]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int cycles;
    int last_set;

    // Both resets
    #100;
    core_rst_pin_n = 1'b1;
    host_rst_pin_n = 1'b1;
    read_reg(ADDR_ID, value);
    check("ID", value, meta[1]);
    for (int r = 0; r < 3; r++) begin
      read_reg(ADDR_CORR_CFG + 8'(r), value);
      check("reset value", value, regs[3 + r]);
    end
    wait_core(20);
    check("run after reset", 32'(run), 0);
    check_fields(0);

    // Configuration sets, written whole, then enabled
    for (int set = 1; set < int'(meta[0]); set++) begin
      for (int r = 0; r < 3; r++) begin
        write_reg(ADDR_CORR_CFG + 8'(r), regs[set * 6 + r]);
      end
      for (int r = 0; r < 3; r++) begin
        read_reg(ADDR_CORR_CFG + 8'(r), value);
        check($sformatf("set %0d readback %0d", set, r), value, regs[set * 6 + 3 + r]);
      end
      write_reg(ADDR_CTRL, 32'd1);
      wait_core(20);
      check("run", 32'(run), 1);
      check_fields(set);
      last_set = set;
    end

    // Counters while events run, then exact values once they stop
    events_on = 1'b1;
    for (int k = 0; k < 30; k++) begin
      read_reg(8'h08 + 8'($urandom % 15), value);
    end
    events_on = 1'b0;
    wait_core(4);
    check_counters("idle");
    read_reg(ADDR_STATUS, value);
    check("STATUS", value, {26'd0, slot_busy, 1'b1, 1'b0});
    read_reg(8'h07, value);
    check("unlisted", value, 0);
    read_reg(8'h17, value);
    check("unlisted", value, 0);

    // Interrupts
    read_reg(ADDR_IRQ_STAT, value);
    write_reg(ADDR_IRQ_STAT, value);
    write_reg(ADDR_IRQ_EN, 32'h7);
    read_reg(ADDR_IRQ_STAT, value);
    check("IRQ_STAT cleared", value, 0);
    check("reg_irq low", 32'(reg_irq), 0);
    @(negedge core_clk);
    pulse_drop = 1'b1;
    @(negedge core_clk);
    pulse_drop = 1'b0;
    repeat (8) @(posedge host_clk);
    read_reg(ADDR_IRQ_STAT, value);
    check("IRQ_STAT overflow", value, 32'h1);
    check("reg_irq high", 32'(reg_irq), 1);
    @(negedge core_clk);
    pulse_other = 1'b1;
    @(negedge core_clk);
    pulse_other = 1'b0;
    repeat (8) @(posedge host_clk);
    write_reg(ADDR_IRQ_STAT, 32'h1);
    read_reg(ADDR_IRQ_STAT, value);
    check("IRQ_STAT after clear", value, 32'h6);
    write_reg(ADDR_IRQ_EN, 32'h1);
    repeat (2) @(posedge host_clk);
    check("reg_irq masked", 32'(reg_irq), 0);

    // Core reset alone, at its minimum length, in mid-traffic. A counter
    // read waits for the end of the reset; a configuration read does not.
    events_on = 1'b1;
    fork
      begin
        @(posedge host_clk);
        core_rst_pin_n = 1'b0;
        #80;
        core_rst_pin_n = 1'b1;
      end
      begin
        repeat (2) @(posedge host_clk);
        read_reg(ADDR_CORR_CFG, value);
        check("config read in core reset", value, regs[last_set * 6 + 3]);
        check("core in reset", 32'(core_rst_host_n), 0);
        check("run in core reset", 32'(run), 0);
        access(1'b0, ADDR_SEGMENTS, 32'd0, value, cycles);
        if (core_rst_host_n !== 1'b1) begin
          $display("ERROR counter read acknowledged during the core reset");
          errors++;
        end
      end
    join
    events_on = 1'b0;
    wait_core(20);
    check("run after core reset", 32'(run), 1);
    check_fields(last_set);
    check_counters("after core reset");

    // An access in the first cycle after the core reset ends
    @(posedge host_clk);
    core_rst_pin_n = 1'b0;
    #80;
    @(posedge host_clk);
    core_rst_pin_n = 1'b1;
    wait (core_rst_host_n);
    read_reg(ADDR_SEGMENTS, value);
    check("first access after core reset", value, 0);

    // Host reset alone: the core keeps running until the defaults arrive
    wait_core(20);
    @(posedge host_clk);
    host_rst_pin_n = 1'b0;
    #80;
    check("reg_ack in host reset", 32'(reg_ack), 0);
    check("run in host reset", 32'(run), 1);
    host_rst_pin_n = 1'b1;
    wait (host_rst_n);
    read_reg(ADDR_CORR_CFG, value);
    check("first access after host reset", value, regs[3]);
    read_reg(ADDR_CTRL, value);
    check("CTRL after host reset", value, 0);
    wait_core(20);
    check("run after host reset", 32'(run), 0);
    check_fields(0);

    // Both resets together while a write of CTRL starts a transfer, with
    // the reset at a different cycle of the transfer each time
    for (int phase = 0; phase < 8; phase++) begin
      write_reg(ADDR_CORR_CFG, regs[6]);
      @(posedge host_clk);
      reg_req   <= 1'b1;
      reg_write <= 1'b1;
      reg_addr  <= ADDR_CTRL;
      reg_wdata <= 32'd1;
      repeat (phase) @(posedge core_clk);
      core_rst_pin_n = 1'b0;
      host_rst_pin_n = 1'b0;
      #80;
      core_rst_pin_n = 1'b1;
      host_rst_pin_n = 1'b1;
      @(posedge host_clk);
      reg_req <= 1'b0;
      wait (host_rst_n && core_rst_host_n);
      wait_core(40);
      check($sformatf("run after both resets %0d", phase), 32'(run), 0);
      check_fields(0);
      read_reg(ADDR_CTRL, value);
      check("CTRL after both resets", value, 0);
    end

    // Test mode holds every synchronized reset inactive
    test_mode = 1'b1;
    core_rst_pin_n = 1'b0;
    host_rst_pin_n = 1'b0;
    #1;
    check("resets in test mode", {28'd0, core_rst_n, host_rst_n, core_rst_host_n, host_rst_core_n}, 32'hF);
    repeat (4) @(posedge host_clk);
    check("resets in test mode", {28'd0, core_rst_n, host_rst_n, core_rst_host_n, host_rst_core_n}, 32'hF);
    test_mode = 1'b0;
    #1;
    check("resets after test mode", {28'd0, core_rst_n, host_rst_n, core_rst_host_n, host_rst_core_n}, 32'h0);

    $display("host_regs_tb: %0d acknowledged accesses", ack_count);
    if (errors == 0) begin
      $display("PASS host_regs_tb");
    end else begin
      $display("FAIL host_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL host_regs_tb: timeout");
    $finish;
  end

endmodule

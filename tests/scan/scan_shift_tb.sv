// ==========================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ==========================================================================

module scan_shift_tb;

  localparam int  CHAINS        = 16;
  localparam real PERIOD_NS     = 40.0;
  localparam real HOST_PHASE_NS = 13.0;
  localparam int  CHECK_BITS    = 256;
  localparam int  CYCLE_MAX     = 1 << 18;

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
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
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
  // Chains
  // ==========================================================================

  // One word a chain: [21] on host_clk, [20] inverted, [19:0] length
  logic [31:0] chain_mem [0:CHAINS-1];

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit chain_host   [CHAINS];
  int cycles       = 0;

  task automatic load_chains();
    string path;
    int    file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN ERROR no +chains file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN ERROR cannot open %s", path);
    end
    $fclose(file);
    $readmemh(path, chain_mem);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_mem[c]) || chain_mem[c][19:0] == 0) begin
        $fatal(1, "SCAN ERROR %s has no length for chain %0d", path, c);
      end
      chain_length[c] = int'(chain_mem[c][19:0]);
      chain_invert[c] = chain_mem[c][20];
      chain_host[c]   = chain_mem[c][21];
      if (chain_length[c] + CHECK_BITS > cycles) begin
        cycles = chain_length[c] + CHECK_BITS;
      end
    end
    if (cycles >= CYCLE_MAX) begin
      $fatal(1, "SCAN ERROR chains longer than %0d cycles", CYCLE_MAX);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(PERIOD_NS * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(HOST_PHASE_NS * 1ns);
    forever begin
      #(PERIOD_NS * 0.5 * 1ns);
      host_clk = ~host_clk;
    end
  end

  // ==========================================================================
  // Patterns and capture
  // ==========================================================================

  // Bit t of a chain enters at rising edge t. After edge t the last of L
  // flip-flops holds bit t - L + 1, which scan_out shows until the next
  // rising edge.
  bit   pattern [CHAINS][CYCLE_MAX];
  logic capture [CHAINS][CYCLE_MAX];

  int core_edge = 0;
  int host_edge = 0;

  task automatic make_patterns();
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E3779B9 ^ (c * 32'h01000193);
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[0];
      end
    end
  endtask

  // Each domain samples its outputs and presents its next bits on the
  // falling edge, away from the rising edge that shifts.
  always @(negedge core_clk) begin
    if (core_edge < cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!chain_host[c]) begin
          capture[c][core_edge] = scan_out[c];
          scan_in[c] = pattern[c][core_edge + 1];
        end
      end
      core_edge = core_edge + 1;
    end
  end

  always @(negedge host_clk) begin
    if (host_edge < cycles) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_host[c]) begin
          capture[c][host_edge] = scan_out[c];
          scan_in[c] = pattern[c][host_edge + 1];
        end
      end
      host_edge = host_edge + 1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic int wrong_bits(input int c, input int length);
    int wrong;
    wrong = 0;
    for (int t = length - 1; t < cycles; t++) begin
      if (capture[c][t] !== (pattern[c][t - length + 1] ^ chain_invert[c])) begin
        wrong = wrong + 1;
      end
    end
    return wrong;
  endfunction

  // The shortest shift at which the chain gives the pattern back, or 0
  function automatic int measured_length(input int c);
    bit match;
    for (int length = 1; length <= cycles - CHECK_BITS / 2; length++) begin
      match = 1'b1;
      for (int t = length - 1; t < cycles && match; t++) begin
        match = capture[c][t] === (pattern[c][t - length + 1] ^ chain_invert[c]);
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  initial begin
    int broken;
    int wrong;
    int found;
    int first;

    load_chains();
    make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    clocks_on = 1'b1;
    fork
      begin
        #((cycles + 10) * PERIOD_NS * 1ns);
        $fatal(1, "SCAN ERROR time-out, %0d core and %0d host edges of %0d", core_edge, host_edge, cycles);
      end
    join_none
    wait (core_edge == cycles && host_edge == cycles);

    broken = 0;
    for (int c = 0; c < CHAINS; c++) begin
      wrong = wrong_bits(c, chain_length[c]);
      $display("SCAN chain %2d %s length %5d checked %5d bits, %0d wrong", c,
               chain_host[c] ? "host_clk" : "core_clk", chain_length[c],
               cycles - chain_length[c] + 1, wrong);
      if (wrong != 0) begin
        broken = broken + 1;
        first = -1;
        for (int t = chain_length[c] - 1; t < cycles && first < 0; t++) begin
          if (capture[c][t] !== (pattern[c][t - chain_length[c] + 1] ^ chain_invert[c])) begin
            first = t;
          end
        end
        found = measured_length(c);
        if (found > 0) begin
          $display("SCAN ERROR chain %0d shifts as %0d flip-flops, traced %0d", c, found, chain_length[c]);
        end else begin
          $display("SCAN ERROR chain %0d gives no shift of the pattern back, first wrong bit after edge %0d (%b)",
                   c, first, capture[c][first]);
        end
      end
    end

    if (broken > 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains broken", broken, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

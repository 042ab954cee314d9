// ==========================================================================
// ctx_regfile.sv  Context register file with staged writes and bypass
// ==========================================================================

module ctx_regfile
  import wbsd_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int P     = LANES + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [P-1:0]           rd_en,
  input  logic [ENTRY_W*P-1:0]   rd_entry,
  output logic [CTX_W*P-1:0]     rd_data,

  input  logic [P-1:0]           wr_en,
  input  logic [ENTRY_W*P-1:0]   wr_entry,
  input  logic [CTX_W*P-1:0]     wr_data,

  output logic [LANES*P-1:0]     byp_hit
);

  localparam int NCTX = nctx(LANES);

  logic [P-1:0]                  stage_valid;
  logic [P-1:0][ENTRY_W-1:0]     stage_entry;
  logic [P-1:0][CTX_W-1:0]       stage_data;
  logic [NCTX-1:0][CTX_W-1:0]    entry_value;
  logic [LANES*P-1:0]            read_match;

  // ==========================================================================
  // Write staging
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_entry <= '0;
    end else begin
      stage_valid <= wr_en;
      stage_entry <= wr_entry;
    end
  end

  for (genvar p = 0; p < P; p++) begin : g_stage
    logic             gclk;
    logic [CTX_W-1:0] data_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (wr_en[p]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= wr_data[p*CTX_W +: CTX_W];
      end
    end

    assign stage_data[p] = data_q;
  end

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================

  for (genvar e = 0; e < NCTX; e++) begin : g_entry
    logic [P-1:0]     hit;
    logic [CTX_W-1:0] next;
    logic [CTX_W-1:0] value_q;
    logic             gclk;

    always_comb begin
      next = '0;
      for (int p = 0; p < P; p++) begin
        hit[p] = stage_valid[p] && stage_entry[p] == ENTRY_W'(e);
        next   = next | ({CTX_W{hit[p]}} & stage_data[p]);
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (|hit),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= next;
      end
    end

    assign entry_value[e] = value_q;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  for (genvar q = 0; q < P; q++) begin : g_read
    logic [ENTRY_W-1:0] addr;
    logic [P-1:0]       match;
    logic [CTX_W-1:0]   array_word;
    logic [CTX_W-1:0]   word;
    logic [CTX_W-1:0]   data_q;
    logic               gclk;

    assign addr = rd_entry[q*ENTRY_W +: ENTRY_W];

    // Entry select
    always_comb begin
      array_word = '0;
      for (int e = 0; e < NCTX; e++) begin
        array_word = array_word | ({CTX_W{addr == ENTRY_W'(e)}} & entry_value[e]);
      end
    end

    // Tag compare against the staged writes
    always_comb begin
      word = array_word;
      for (int p = 0; p < P; p++) begin
        match[p] = stage_valid[p] && stage_entry[p] == addr;
        if (match[p]) begin
          word = stage_data[p];
        end
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (rd_en[q]),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= word;
      end
    end

    assign rd_data[q*CTX_W +: CTX_W] = data_q;

    if (q < LANES) begin : g_lane
      assign read_match[q*P +: P] = match & {P{rd_en[q]}};
    end
  end

  // Bypass events of the lane read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byp_hit <= '0;
    end else begin
      byp_hit <= read_match;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < P; p++) begin : g_check_write
    a_entry_range : assert property (@(posedge clk) disable iff (!rst_n)
      wr_en[p] |-> wr_entry[p*ENTRY_W +: ENTRY_W] < ENTRY_W'(NCTX));

    for (genvar o = p + 1; o < P; o++) begin : g_pair
      a_one_writer : assert property (@(posedge clk) disable iff (!rst_n)
        !(wr_en[p] && wr_en[o] &&
          wr_entry[p*ENTRY_W +: ENTRY_W] == wr_entry[o*ENTRY_W +: ENTRY_W]));
    end

    for (genvar q = 0; q < P; q++) begin : g_reader
      a_next_cycle_read : assert property (@(posedge clk) disable iff (!rst_n)
        $past(wr_en[p], 2) && $past(rd_en[q]) &&
        $past(rd_entry[q*ENTRY_W +: ENTRY_W]) == $past(wr_entry[p*ENTRY_W +: ENTRY_W], 2)
        |-> rd_data[q*CTX_W +: CTX_W] == $past(wr_data[p*CTX_W +: CTX_W], 2));
    end
  end

endmodule

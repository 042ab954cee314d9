// ==========================================================================
// sample_window.sv  Per-context four-word sample windows
// ==========================================================================

module sample_window
  import wbsd_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int P     = LANES + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [P-1:0]             wr_en,
  input  logic [ENTRY_W*P-1:0]     wr_entry,
  input  logic [WORD_W*P-1:0]      wr_word,

  input  logic [LANES-1:0]         rd_en,
  input  logic [ENTRY_W*LANES-1:0] rd_entry,
  output logic [WIN_W*LANES-1:0]   rd_data
);

  localparam int NCTX = nctx(LANES);

  logic [NCTX-1:0][WIN_W-1:0] window_value;

  // ==========================================================================
  // Windows, shifted down one word per write
  // ==========================================================================

  for (genvar e = 0; e < NCTX; e++) begin : g_window
    logic [P-1:0]      hit;
    logic [WORD_W-1:0] top_word;
    logic [WIN_W-1:0]  value_q;
    logic              gclk;

    always_comb begin
      top_word = '0;
      for (int p = 0; p < P; p++) begin
        hit[p]   = wr_en[p] && wr_entry[p*ENTRY_W +: ENTRY_W] == ENTRY_W'(e);
        top_word = top_word | ({WORD_W{hit[p]}} & wr_word[p*WORD_W +: WORD_W]);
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
        value_q <= {top_word, value_q[WIN_W-1:WORD_W]};
      end
    end

    assign window_value[e] = value_q;

    a_one_writer : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(hit));
  end

  // ==========================================================================
  // Lane read ports
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [ENTRY_W-1:0] addr;
    logic [WIN_W-1:0]   word;
    logic [WIN_W-1:0]   data_q;
    logic               gclk;

    assign addr = rd_entry[l*ENTRY_W +: ENTRY_W];

    always_comb begin
      word = '0;
      for (int e = 0; e < NCTX; e++) begin
        word = word | ({WIN_W{addr == ENTRY_W'(e)}} & window_value[e]);
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (rd_en[l]),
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

    assign rd_data[l*WIN_W +: WIN_W] = data_q;
  end

endmodule

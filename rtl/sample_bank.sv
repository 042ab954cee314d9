// ==========================================================================
// sample_bank.sv  Sample buffer bank with registered SRAM access
// ==========================================================================

module sample_bank
  import wbsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req,
  input  logic                  we,
  input  logic [ROW_W-1:0]      row,
  input  logic [WORD_W-1:0]     wdata,
  input  logic [BANK_TAG_W-1:0] tag_in,
  output logic                  rvalid,
  output logic [WORD_W-1:0]     rdata,
  output logic [BANK_TAG_W-1:0] tag_out
);

  logic                  men_q;
  logic                  wen_q;
  logic                  ren_q;
  logic [ROW_W-1:0]      row_q;
  logic [WORD_W-1:0]     wdata_q;
  logic [BANK_TAG_W-1:0] tag_q;
  logic                  read_q;
  logic [BANK_TAG_W-1:0] tag_access_q;
  logic [WORD_W-1:0]     dout;

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      row_q   <= '0;
      wdata_q <= '0;
      tag_q   <= '0;
    end else begin
      men_q   <= req;
      wen_q   <= req & we;
      ren_q   <= req & ~we;
      row_q   <= row;
      wdata_q <= wdata;
      tag_q   <= tag_in;
    end
  end

  sram_512x64 u_sram (
    .clk  (clk),
    .men  (men_q),
    .wen  (wen_q),
    .ren  (ren_q),
    .addr (row_q),
    .din  (wdata_q),
    .bm   ({WORD_W{1'b1}}),
    .dout (dout)
  );

  // Access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      tag_access_q <= '0;
    end else begin
      read_q       <= ren_q;
      tag_access_q <= tag_q;
    end
  end

  // The macro output goes straight into this register every cycle, because
  // its read access leaves about 0.6 ns of the period for setup and wiring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid  <= 1'b0;
      rdata   <= '0;
      tag_out <= '0;
    end else begin
      rvalid  <= read_q;
      rdata   <= dout;
      tag_out <= tag_access_q;
    end
  end

endmodule

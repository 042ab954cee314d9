// ==========================================================================
// sample_bank_tb.sv  Sample bank latency and data check
// ==========================================================================

`timescale 1ns / 1ps

module sample_bank_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        req;
  logic        we;
  logic [8:0]  row;
  logic [63:0] wdata;
  logic [7:0]  tag_in;
  logic        rvalid;
  logic [63:0] rdata;
  logic [7:0]  tag_out;

  sample_bank dut (.*);

  logic [63:0] mirror [512];
  logic        expect_valid [4];
  logic [63:0] expect_data  [4];
  logic [7:0]  expect_tag   [4];
  int errors = 0;
  int reads = 0;

  // Requests are applied after the edge, the expected results shift at it
  always @(posedge clk) begin
    for (int k = 3; k > 0; k--) begin
      expect_valid[k] <= expect_valid[k - 1];
      expect_data[k]  <= expect_data[k - 1];
      expect_tag[k]   <= expect_tag[k - 1];
    end
    expect_valid[0] <= req & ~we;
    expect_data[0]  <= mirror[row];
    expect_tag[0]   <= tag_in;
    if (req && we) begin
      mirror[row] <= wdata;
    end

    if (rst_n) begin
      if (rvalid != expect_valid[2]) begin
        $display("ERROR rvalid %0d, expected %0d", rvalid, expect_valid[2]);
        errors++;
      end else if (rvalid && (rdata != expect_data[2] || tag_out != expect_tag[2])) begin
        $display("ERROR read %h tag %h, expected %h tag %h", rdata, tag_out,
                 expect_data[2], expect_tag[2]);
        errors++;
      end
      if (rvalid) begin
        reads++;
      end
    end
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      expect_valid[k] = 1'b0;
    end
    req = 1'b0;
    we = 1'b0;
    row = '0;
    wdata = '0;
    tag_in = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Fill every row, then mix reads and writes
    for (int r = 0; r < 512; r++) begin
      @(posedge clk);
      req   <= 1'b1;
      we    <= 1'b1;
      row   <= 9'(r);
      wdata <= {$urandom, $urandom};
    end
    for (int n = 0; n < 4000; n++) begin
      @(posedge clk);
      req    <= ($urandom % 4) != 0;
      we     <= ($urandom % 3) == 0;
      row    <= 9'($urandom);
      wdata  <= {$urandom, $urandom};
      tag_in <= 8'($urandom);
    end
    @(posedge clk);
    req <= 1'b0;
    repeat (6) @(posedge clk);

    $display("sample_bank_tb: %0d reads checked", reads);
    if (errors == 0 && reads > 1000) begin
      $display("PASS sample_bank_tb");
    end else begin
      $display("FAIL sample_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

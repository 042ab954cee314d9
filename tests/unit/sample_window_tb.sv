// ==========================================================================
// sample_window_tb.sv  Sample window unit bench, random traffic
// ==========================================================================

module sample_window_tb;

  parameter  int LANES  = 2;
  localparam int P      = LANES + 1;
  localparam int NCTX   = 10 * LANES;
  localparam int CYCLES = 20000;

  logic                 clk;
  logic                 rst_n;
  logic [P-1:0]         wr_en;
  logic [5*P-1:0]       wr_entry;
  logic [64*P-1:0]      wr_word;
  logic [LANES-1:0]     rd_en;
  logic [5*LANES-1:0]   rd_entry;
  logic [256*LANES-1:0] rd_data;

  sample_window #(.LANES(LANES)) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .wr_en    (wr_en),
    .wr_entry (wr_entry),
    .wr_word  (wr_word),
    .rd_en    (rd_en),
    .rd_entry (rd_entry),
    .rd_data  (rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  logic [255:0] image [NCTX];
  logic [255:0] expect_data [LANES];
  bit           expect_valid [LANES];
  int           errors;
  int           reads;
  int unsigned  seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n    = 1'b0;
    wr_en    = '0;
    wr_entry = '0;
    wr_word  = '0;
    rd_en    = '0;
    rd_entry = '0;
    errors   = 0;
    reads    = 0;
    for (int e = 0; e < NCTX; e++) image[e] = '0;
    for (int l = 0; l < LANES; l++) expect_valid[l] = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);

      for (int l = 0; l < LANES; l++) begin
        if (expect_valid[l] && rd_data[256*l +: 256] !== expect_data[l]) begin
          errors++;
          if (errors < 10) $display("FAIL cycle %0d lane %0d: %h, expected %h", t, l, rd_data[256*l +: 256], expect_data[l]);
        end
      end

      // Reads see the writes of earlier cycles only
      for (int l = 0; l < LANES; l++) begin
        expect_valid[l] = rd_en[l];
        if (rd_en[l]) begin
          expect_data[l] = image[int'(rd_entry[5*l +: 5])];
          reads++;
        end
      end
      for (int p = 0; p < P; p++) begin
        if (wr_en[p]) begin
          int e;
          e = int'(wr_entry[5*p +: 5]);
          image[e] = {wr_word[64*p +: 64], image[e][255:64]};
        end
      end

      #1;
      for (int p = 0; p < P; p++) begin
        int e;
        bit clash;
        wr_en[p] = $urandom_range(0, 2) == 0;
        do begin
          e = $urandom_range(0, NCTX - 1);
          clash = 1'b0;
          for (int o = 0; o < p; o++) if (wr_en[o] && int'(wr_entry[5*o +: 5]) == e) clash = 1'b1;
        end while (clash);
        wr_entry[5*p +: 5]  = 5'(e);
        wr_word[64*p +: 64] = {$urandom(), $urandom()};
      end
      for (int l = 0; l < LANES; l++) begin
        rd_en[l]           = $urandom_range(0, 3) != 0;
        rd_entry[5*l +: 5] = 5'($urandom_range(0, NCTX - 1));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS sample_window: %0d reads checked", reads);
    end else begin
      $display("UNIT FAIL sample_window: %0d errors", errors);
    end
    $finish;
  end

endmodule

// ==========================================================================
// ctx_regfile_tb.sv  Context register file unit bench, random traffic
// ==========================================================================

module ctx_regfile_tb;

  parameter  int LANES  = 2;
  localparam int P      = LANES + 1;
  localparam int NCTX   = 10 * LANES;
  localparam int CYCLES = 20000;

  logic                 clk;
  logic                 rst_n;
  logic [P-1:0]         rd_en;
  logic [5*P-1:0]       rd_entry;
  logic [160*P-1:0]     rd_data;
  logic [P-1:0]         wr_en;
  logic [5*P-1:0]       wr_entry;
  logic [160*P-1:0]     wr_data;
  logic [LANES*P-1:0]   byp_hit;

  ctx_regfile #(.LANES(LANES)) u_ctx (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .rd_en    (rd_en),
    .rd_entry (rd_entry),
    .rd_data  (rd_data),
    .wr_en    (wr_en),
    .wr_entry (wr_entry),
    .wr_data  (wr_data),
    .byp_hit  (byp_hit)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  logic [159:0]       image [NCTX];
  logic [159:0]       expect_data [P];
  bit                 expect_valid [P];
  logic [LANES*P-1:0] expect_hit;
  int                 written_entry [P];
  bit                 written_valid [P];
  int                 errors;
  int                 reads;
  int                 hits [LANES*P];
  int unsigned        seed;

  function automatic logic [159:0] random_context();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n    = 1'b0;
    rd_en    = '0;
    rd_entry = '0;
    wr_en    = '0;
    wr_entry = '0;
    wr_data  = '0;
    errors   = 0;
    reads    = 0;
    expect_hit = '0;
    for (int e = 0; e < NCTX; e++) image[e] = '0;
    for (int p = 0; p < P; p++) expect_valid[p] = 1'b0;
    for (int p = 0; p < P; p++) written_valid[p] = 1'b0;
    for (int i = 0; i < LANES*P; i++) hits[i] = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk);

      // Reads of the last cycle
      for (int q = 0; q < P; q++) begin
        if (expect_valid[q] && rd_data[160*q +: 160] !== expect_data[q]) begin
          errors++;
          if (errors < 10) $display("FAIL cycle %0d port %0d: %h, expected %h", t, q, rd_data[160*q +: 160], expect_data[q]);
        end
      end
      if (byp_hit !== expect_hit) begin
        errors++;
        if (errors < 10) $display("FAIL cycle %0d: byp_hit %b, expected %b", t, byp_hit, expect_hit);
      end

      // Reads of this cycle see every write presented before it
      expect_hit = '0;
      for (int q = 0; q < P; q++) begin
        expect_valid[q] = rd_en[q];
        if (rd_en[q]) begin
          int e;
          e = int'(rd_entry[5*q +: 5]);
          expect_data[q] = image[e];
          reads++;
          for (int p = 0; p < P; p++) begin
            if (q < LANES && written_valid[p] && written_entry[p] == e) begin
              expect_hit[q*P + p] = 1'b1;
              hits[q*P + p]++;
            end
          end
        end
      end
      for (int p = 0; p < P; p++) begin
        written_valid[p] = wr_en[p];
        written_entry[p] = int'(wr_entry[5*p +: 5]);
        if (wr_en[p]) image[written_entry[p]] = wr_data[160*p +: 160];
      end

      // Next cycle: distinct entries per write, reads often of the last writes
      #1;
      for (int p = 0; p < P; p++) begin
        int e;
        bit clash;
        wr_en[p] = $urandom_range(0, 3) != 0;
        do begin
          e = $urandom_range(0, NCTX - 1);
          clash = 1'b0;
          for (int o = 0; o < p; o++) if (wr_en[o] && int'(wr_entry[5*o +: 5]) == e) clash = 1'b1;
        end while (clash);
        wr_entry[5*p +: 5]   = 5'(e);
        wr_data[160*p +: 160] = random_context();
      end
      for (int q = 0; q < P; q++) begin
        rd_en[q] = $urandom_range(0, 3) != 0;
        if ($urandom_range(0, 1) == 1 && written_valid[q % P]) begin
          rd_entry[5*q +: 5] = 5'(written_entry[$urandom_range(0, P - 1)]);
        end else begin
          rd_entry[5*q +: 5] = 5'($urandom_range(0, NCTX - 1));
        end
      end
    end

    for (int i = 0; i < LANES*P; i++) begin
      if (hits[i] == 0) begin
        errors++;
        $display("FAIL no bypass read by lane %0d after port %0d", i / P, i % P);
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS ctx_regfile: %0d reads checked", reads);
    end else begin
      $display("UNIT FAIL ctx_regfile: %0d errors", errors);
    end
    $finish;
  end

endmodule

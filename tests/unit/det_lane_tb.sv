// ==========================================================================
// det_lane_tb.sv  Detector lane unit testbench against model vectors
// ==========================================================================

module det_lane_tb;

  localparam int VEC_W     = 592;
  localparam int MAX_VECS  = 16384;
  localparam int LOOP      = 8;

  logic             clk;
  logic             rst_n;
  logic             iss_valid;
  logic [4:0]       iss_entry;
  logic [159:0]     ctx;
  logic [255:0]     win;
  logic [3:0]       kp;
  logic [3:0]       ki;
  logic [3:0]       kt;
  logic [3:0]       kp_acq;
  logic [3:0]       ki_acq;
  logic [3:0]       rel_shift;
  logic [3:0]       flag_max_err;
  logic [10:0]      lock_min;
  logic [7:0]       lock_start;
  logic             wb_valid;
  logic [4:0]       wb_entry;
  logic [159:0]     wb_data;
  logic             wb_done;
  logic [1:0]       wb_status;
  logic             dec_valid;
  logic [4:0]       dec_entry;
  logic [7:0]       dec_j;
  logic             dec_bit;
  logic [1:0]       dec_rel;

  det_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .iss_valid    (iss_valid),
    .iss_entry    (iss_entry),
    .ctx          (ctx),
    .win          (win),
    .kp           (kp),
    .ki           (ki),
    .kt           (kt),
    .kp_acq       (kp_acq),
    .ki_acq       (ki_acq),
    .rel_shift    (rel_shift),
    .flag_max_err (flag_max_err),
    .lock_min     (lock_min),
    .lock_start   (lock_start),
    .wb_valid     (wb_valid),
    .wb_entry     (wb_entry),
    .wb_data      (wb_data),
    .wb_done      (wb_done),
    .wb_status    (wb_status),
    .dec_valid    (dec_valid),
    .dec_entry    (dec_entry),
    .dec_j        (dec_j),
    .dec_bit      (dec_bit),
    .dec_rel      (dec_rel)
  );

  // Vectors
  logic [VEC_W-1:0] vectors [MAX_VECS];
  logic [63:0]      meta [2];
  string            prefix;
  int               count;
  int               seed;
  int               density;
  bit               idle_unknown;

  // Issue history, indexed by cycle modulo 16
  logic             hist_valid [16];
  logic [4:0]       hist_entry [16];
  int               hist_index [16];

  int               cycle;
  int               issued;
  int               checked;
  int               decisions;
  int               done_seen;
  int               errors;
  int               next_vec;
  int               pending_vec;
  logic             pending;

  always #4 clk = ~clk;

  // Expected outputs of one vector
  function automatic void check_vector(int index, int at_cycle);
    logic [VEC_W-1:0] vec;
    logic [159:0]     exp_ctx;
    logic             exp_dec_valid;
    logic [7:0]       exp_dec_j;
    logic             exp_dec_bit;
    logic [1:0]       exp_dec_rel;
    logic             exp_done;
    logic [1:0]       exp_status;
    logic             bad;
    vec           = vectors[index];
    exp_ctx       = vec[575:416];
    exp_dec_valid = vec[576];
    exp_dec_j     = vec[584:577];
    exp_dec_bit   = vec[585];
    exp_dec_rel   = vec[587:586];
    exp_done      = vec[588];
    exp_status    = vec[590:589];
    bad = 1'b0;
    if (wb_data !== exp_ctx) begin
      bad = 1'b1;
    end
    if (wb_done !== exp_done) begin
      bad = 1'b1;
    end
    if (wb_status !== exp_status) begin
      bad = 1'b1;
    end
    if (dec_valid !== exp_dec_valid) begin
      bad = 1'b1;
    end
    if (exp_dec_valid && (dec_j !== exp_dec_j || dec_bit !== exp_dec_bit || dec_rel !== exp_dec_rel)) begin
      bad = 1'b1;
    end
    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH vector %0d at cycle %0d", index, at_cycle);
        $display("  ctx  got %h", wb_data);
        $display("  ctx  exp %h", exp_ctx);
        $display("  diff     %h", wb_data ^ exp_ctx);
        $display("  done %b/%b status %0d/%0d dec %b/%b j %0d/%0d bit %b/%b rel %0d/%0d",
                 wb_done, exp_done, wb_status, exp_status, dec_valid, exp_dec_valid,
                 dec_j, exp_dec_j, dec_bit, exp_dec_bit, dec_rel, exp_dec_rel);
      end
    end
    checked++;
    if (exp_dec_valid) begin
      decisions++;
    end
    if (exp_done) begin
      done_seen++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "give +vectors=PREFIX, as written by det_lane_vectors.py");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("density=%d", density)) begin
      density = 75;
    end
    idle_unknown = $test$plusargs("idle_unknown");
    void'($urandom(seed));
    $readmemh({prefix, "_meta.hex"}, meta);
    count = int'(meta[0][31:0]);
    if (count > MAX_VECS) begin
      $fatal(1, "too many vectors: %0d", count);
    end
    $readmemh({prefix, ".hex"}, vectors, 0, count - 1);
    {lock_start, lock_min, flag_max_err, rel_shift, ki_acq, kp_acq, kt, ki, kp} = meta[1][46:0];
    $display("det_lane_tb: %0d vectors from %s, seed %0d, density %0d%%", count, prefix, seed, density);

    clk       = 1'b0;
    rst_n     = 1'b0;
    iss_valid = 1'b0;
    iss_entry = '0;
    ctx       = '0;
    win       = '0;
    for (int k = 0; k < 16; k++) begin
      hist_valid[k] = 1'b0;
      hist_entry[k] = '0;
      hist_index[k] = 0;
    end
    cycle       = 0;
    issued      = 0;
    checked     = 0;
    decisions   = 0;
    done_seen   = 0;
    errors      = 0;
    next_vec    = 0;
    pending     = 1'b0;
    pending_vec = 0;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    while (checked < count) begin
      // Drive the cycle after the edge: issue of cycle R, data of R - 1
      #1;
      if (pending) begin
        ctx = vectors[pending_vec][159:0];
        win = vectors[pending_vec][415:160];
      end else if (idle_unknown) begin
        ctx = 'x;
        win = 'x;
      end else begin
        ctx = {$urandom, $urandom, $urandom, $urandom, $urandom};
        win = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (next_vec < count && ($urandom % 100) < density) begin
        iss_valid   = 1'b1;
        iss_entry   = 5'($urandom % 20);
        pending     = 1'b1;
        pending_vec = next_vec;
        next_vec++;
        issued++;
      end else begin
        iss_valid = 1'b0;
        iss_entry = 5'($urandom);
        pending   = 1'b0;
      end
      hist_valid[cycle % 16] = iss_valid;
      hist_entry[cycle % 16] = iss_entry;
      hist_index[cycle % 16] = pending_vec;

      // Outputs of the issue made LOOP cycles earlier
      if (cycle >= LOOP) begin
        if (wb_valid !== hist_valid[(cycle - LOOP) % 16]) begin
          errors++;
          $display("MISMATCH wb_valid %b at cycle %0d", wb_valid, cycle);
        end else if (wb_valid) begin
          if (wb_entry !== hist_entry[(cycle - LOOP) % 16] || dec_entry !== hist_entry[(cycle - LOOP) % 16]) begin
            errors++;
            $display("MISMATCH entry at cycle %0d", cycle);
          end
          check_vector(hist_index[(cycle - LOOP) % 16], cycle);
        end else if (dec_valid !== 1'b0) begin
          errors++;
          $display("MISMATCH dec_valid without wb_valid at cycle %0d", cycle);
        end
      end
      @(posedge clk);
      cycle++;
      if (cycle > 8 * count + 1000) begin
        $fatal(1, "watchdog at cycle %0d", cycle);
      end
    end

    $display("det_lane_tb: %0d issues checked, %0d decisions, %0d done, %0d errors", checked, decisions, done_seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule

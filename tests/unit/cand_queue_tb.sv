// ==========================================================================
// cand_queue_tb.sv  Candidate queue unit testbench
// ==========================================================================

`timescale 1ns / 1ps

module cand_queue_tb;

  import wbsd_pkg::*;

  localparam int CYCLES = 20000;

  logic                          clk;
  logic                          rst_n;
  logic                          cand_valid;
  logic [SLOT_W-1:0]             cand_slot;
  logic [CAND_W-1:0]             cand_data;
  logic [SLOTS-1:0]              clear;
  logic                          pop_req;
  logic [SLOT_W-1:0]             pop_slot;
  logic                          pop_ack;
  logic                          pop_valid;
  logic [CAND_W-1:0]             pop_data;
  logic [SLOTS*CAND_COUNT_W-1:0] count;

  cand_queue dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_slot  (cand_slot),
    .cand_data  (cand_data),
    .clear      (clear),
    .pop_req    (pop_req),
    .pop_slot   (pop_slot),
    .pop_ack    (pop_ack),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .count      (count)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // Reference queues
  logic [CAND_W-1:0] model_queue [SLOTS][$];
  logic [CAND_W-1:0] expect_pipe [2];
  logic              expect_valid [2];
  int                errors;
  int                pushes;
  int                pops;
  int                refusals;
  int                clears;
  int                full_hits;

  task automatic check_counts();
    for (int z = 0; z < SLOTS; z++) begin
      if (count[z*CAND_COUNT_W +: CAND_COUNT_W] != model_queue[z].size()) begin
        $display("ERROR count slot %0d is %0d, expected %0d", z,
                 count[z*CAND_COUNT_W +: CAND_COUNT_W], model_queue[z].size());
        errors++;
      end
    end
  endtask

  initial begin
    errors     = 0;
    pushes     = 0;
    pops       = 0;
    refusals   = 0;
    clears     = 0;
    full_hits  = 0;
    rst_n      = 1'b0;
    cand_valid = 1'b0;
    cand_slot  = '0;
    cand_data  = '0;
    clear      = '0;
    pop_req    = 1'b0;
    pop_slot   = '0;
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [SLOT_W-1:0] push_slot;
      logic              want_push;
      logic              want_pop;
      logic              do_pop;
      int                phase;

      // Alternate push-heavy and pop-heavy phases so that slots fill and drain
      phase     = (cycle / 700) % 3;
      push_slot = SLOT_W'($urandom_range(SLOTS - 1));
      want_push = ($urandom_range(99) < (phase == 0 ? 70 : phase == 1 ? 20 : 45))
                  && model_queue[push_slot].size() < CAND_PER_SLOT;
      want_pop  = $urandom_range(99) < (phase == 0 ? 30 : 80);

      @(negedge clk);
      check_counts();
      for (int z = 0; z < SLOTS; z++) begin
        if (model_queue[z].size() == CAND_PER_SLOT) begin
          full_hits++;
        end
      end
      cand_valid = want_push;
      cand_slot  = push_slot;
      cand_data  = {$urandom, $urandom};
      pop_req    = want_pop;
      pop_slot   = SLOT_W'($urandom_range(SLOTS - 1));
      clear      = '0;
      if ($urandom_range(999) < 2) begin
        int z;
        z = $urandom_range(SLOTS - 1);
        if (!(want_push && push_slot == z) && !(want_pop && pop_slot == z)) begin
          clear[z] = 1'b1;
        end
      end
      #1;

      do_pop = want_pop && !want_push && model_queue[pop_slot].size() != 0;
      if (pop_ack != do_pop) begin
        $display("ERROR cycle %0d pop_ack %0b, expected %0b", cycle, pop_ack, do_pop);
        errors++;
      end
      if (want_pop && !do_pop) begin
        refusals++;
      end

      // Read data of the acknowledge two cycles back
      if (pop_valid != expect_valid[1]) begin
        $display("ERROR cycle %0d pop_valid %0b, expected %0b", cycle, pop_valid, expect_valid[1]);
        errors++;
      end else if (pop_valid && pop_data !== expect_pipe[1]) begin
        $display("ERROR cycle %0d pop_data %h, expected %h", cycle, pop_data, expect_pipe[1]);
        errors++;
      end

      @(posedge clk);
      expect_valid[1] = expect_valid[0];
      expect_pipe[1]  = expect_pipe[0];
      expect_valid[0] = do_pop;
      if (do_pop) begin
        expect_pipe[0] = model_queue[pop_slot].pop_front();
        pops++;
      end
      if (want_push) begin
        model_queue[push_slot].push_back(cand_data);
        pushes++;
      end
      for (int z = 0; z < SLOTS; z++) begin
        if (clear[z]) begin
          model_queue[z].delete();
          clears++;
        end
      end
    end

    $display("cand_queue_tb: %0d pushes, %0d pops, %0d refused pops, %0d clears, %0d slot-cycles full, %0d errors",
             pushes, pops, refusals, clears, full_hits, errors);
    if (errors == 0) begin
      $display("PASS cand_queue_tb");
    end else begin
      $display("FAIL cand_queue_tb");
    end
    $finish;
  end

endmodule

// ==========================================================================
// sched_prefetch.sv  Window prefetch and sample bank arbitration
// ==========================================================================

module sched_prefetch
  import wbsd_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int P     = LANES + 1,
  localparam int NCTX  = nctx(LANES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NCTX-1:0]               fill,
  input  logic [WORD_IDX_W+1:0]         fill_word,
  input  logic [NCTX-1:0]               cancel,
  input  logic [NCTX-1:0]               issue,
  input  logic [SLOT_W*NCTX-1:0]        entry_slot,
  input  logic [NCTX*NCTX-1:0]          older,
  output logic [NCTX-1:0]               ready,

  input  logic [SLOTS-1:0]              slot_ended,
  input  logic [SLOTS*WCOUNT_W-1:0]     slot_words,

  input  logic                          bw_valid,
  input  logic [BANK_W-1:0]             bw_bank,
  input  logic [ROW_W-1:0]              bw_row,
  input  logic [WORD_W-1:0]             bw_data,

  output logic [BANKS-1:0]              bank_req,
  output logic [BANKS-1:0]              bank_we,
  output logic [BANKS*ROW_W-1:0]        bank_row,
  output logic [BANKS*WORD_W-1:0]       bank_wdata,
  output logic [BANKS*BANK_TAG_W-1:0]   bank_tag,
  input  logic [BANKS-1:0]              bank_rvalid,
  input  logic [BANKS*WORD_W-1:0]       bank_rdata,
  input  logic [BANKS*BANK_TAG_W-1:0]   bank_tag_out,

  output logic [P-1:0]                  win_we,
  output logic [ENTRY_W*P-1:0]          win_entry,
  output logic [WORD_W*P-1:0]           win_word
);

  // A fetch word index is signed, because word w0 - 1 can lie before the
  // segment start, and one bit wider than a segment to run past its end.
  localparam int FW = WORD_IDX_W + 2;

  // Bank b returns into window write port b mod P, and each port takes one
  // grant a cycle, so at most P words reach the windows in one cycle.
  localparam int GROUP_W = 2;

  logic [NCTX-1:0]                request;
  logic [NCTX-1:0]                grant;
  logic [NCTX-1:0]                returned;
  logic [NCTX-1:0][GROUP_W-1:0]   group;
  logic [NCTX-1:0][FW-1:0]        fetch_word;
  logic [NCTX-1:0]                fetch_zero;
  logic [NCTX-1:0]                filling;

  logic [P-1:0]                   port_valid;
  logic [P-1:0]                   port_zero;
  logic [P-1:0][ENTRY_W-1:0]      port_entry;
  logic [P-1:0][FW-1:0]           port_word;
  logic [P-1:0][SLOT_W-1:0]       port_slot;
  logic [P-1:0]                   return_valid;
  logic [P-1:0][ENTRY_W-1:0]      return_entry;

  // ==========================================================================
  // Fetch state of each entry
  // ==========================================================================

  for (genvar e = 0; e < NCTX; e++) begin : g_entry
    logic [SLOT_W-1:0]   slot;
    logic [WCOUNT_W-1:0] written;
    logic                ended;
    logic                below;
    logic                beyond;
    logic                zero_now;
    logic                allowed;
    logic                writer_bank;
    logic [FW-1:0]       word_q;
    logic [2:0]          need_q;
    logic [1:0]          inflight_q;
    logic                request_q;
    logic                zero_q;
    logic                filling_q;

    assign slot    = entry_slot[e*SLOT_W +: SLOT_W];
    assign written = slot_words[slot*WCOUNT_W +: WCOUNT_W];
    assign ended   = slot_ended[slot];

    // Hold rule: a word not yet written waits while its segment runs on
    assign below    = word_q[FW-1];
    assign beyond   = !below && word_q[FW-2:0] >= written;
    assign zero_now = below || (beyond && ended);
    assign allowed  = !beyond || ended;

    assign writer_bank = bw_valid && !zero_q && word_q[BANK_W-1:0] == bw_bank;
    assign request[e]  = request_q && need_q != '0 && !writer_bank;
    assign group[e]    = GROUP_W'(word_q[BANK_W-1:0] % BANK_W'(P));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
        need_q <= '0;
      end else if (fill[e]) begin
        word_q <= fill_word;
        need_q <= 3'(WIN_WORDS);
      end else if (cancel[e]) begin
        need_q <= '0;
      end else if (issue[e]) begin
        need_q <= need_q + 1'b1;
      end else if (grant[e]) begin
        word_q <= word_q + 1'b1;
        need_q <= need_q - 1'b1;
      end
    end

    // The request of an issue is raised with the issue. A granted request
    // is dropped for one cycle, until the word index has moved on.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= 1'b0;
        zero_q    <= 1'b0;
      end else begin
        request_q <= (need_q != '0 || issue[e]) && allowed && !grant[e];
        zero_q    <= zero_now;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling_q <= 1'b0;
      end else if (fill[e]) begin
        filling_q <= 1'b1;
      end else if (cancel[e] || (grant[e] && need_q == 3'd1)) begin
        filling_q <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inflight_q <= '0;
      end else if (grant[e] && !returned[e]) begin
        inflight_q <= inflight_q + 1'b1;
      end else if (returned[e] && !grant[e]) begin
        inflight_q <= inflight_q - 1'b1;
      end
    end

    assign ready[e]      = need_q == '0 && inflight_q == '0;
    assign fetch_word[e] = word_q;
    assign fetch_zero[e] = zero_q;
    assign filling[e]    = filling_q;

    a_inflight_bound : assert property (@(posedge clk) disable iff (!rst_n)
      grant[e] |-> inflight_q != 2'd3);
    a_return_expected : assert property (@(posedge clk) disable iff (!rst_n)
      returned[e] |-> inflight_q != '0);
    a_issue_ready : assert property (@(posedge clk) disable iff (!rst_n)
      issue[e] |-> ready[e]);
  end

  // ==========================================================================
  // Arbitration: the oldest request of each port group wins
  // ==========================================================================

  // Words for an issued context have a deadline, so they go before the
  // words that fill the window of a context being opened.
  for (genvar e = 0; e < NCTX; e++) begin : g_arbitrate
    logic [NCTX-1:0] ahead;

    for (genvar j = 0; j < NCTX; j++) begin : g_ahead
      if (j == e) begin : g_self
        assign ahead[j] = 1'b0;
      end else begin : g_other
        assign ahead[j] = request[j] && group[j] == group[e] &&
                          (filling[e] || (!filling[j] && older[j*NCTX + e]));
      end
    end

    assign grant[e] = request[e] && ahead == '0;
  end

  for (genvar g = 0; g < P; g++) begin : g_port
    logic [NCTX-1:0] take;

    always_comb begin
      port_entry[g] = '0;
      port_word[g]  = '0;
      port_slot[g]  = '0;
      port_zero[g]  = 1'b0;
      for (int e = 0; e < NCTX; e++) begin
        take[e]       = grant[e] && group[e] == GROUP_W'(g);
        port_entry[g] = port_entry[g] | ({ENTRY_W{take[e]}} & ENTRY_W'(e));
        port_word[g]  = port_word[g] | ({FW{take[e]}} & fetch_word[e]);
        port_slot[g]  = port_slot[g] | ({SLOT_W{take[e]}} & entry_slot[e*SLOT_W +: SLOT_W]);
        port_zero[g]  = port_zero[g] | (take[e] && fetch_zero[e]);
      end
    end

    assign port_valid[g] = take != '0;

    a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(take));
  end

  // ==========================================================================
  // Sample bank requests, writer first
  // ==========================================================================

  // The grants and the writer's request are registered here and only
  // decoded to the banks after the register, because the banks' own request
  // registers sit in the channels west of the scheduler. The writer takes
  // the same stage, so that a read held off its bank never meets the write.
  logic                      write_valid_q;
  logic [BANK_W-1:0]         write_bank_q;
  logic [ROW_W-1:0]          write_row_q;
  logic [WORD_W-1:0]         write_data_q;
  logic [P-1:0]              grant_valid_q;
  logic [P-1:0]              grant_zero_q;
  logic [P-1:0][ENTRY_W-1:0] grant_entry_q;
  logic [P-1:0][BANK_W-1:0]  grant_bank_q;
  logic [P-1:0][ROW_W-1:0]   grant_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_bank_q  <= '0;
      write_row_q   <= '0;
      write_data_q  <= '0;
    end else begin
      write_valid_q <= bw_valid;
      write_bank_q  <= bw_bank;
      write_row_q   <= bw_row;
      write_data_q  <= bw_data;
    end
  end

  for (genvar g = 0; g < P; g++) begin : g_grant
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_valid_q[g] <= 1'b0;
        grant_zero_q[g]  <= 1'b0;
        grant_entry_q[g] <= '0;
        grant_bank_q[g]  <= '0;
        grant_row_q[g]   <= '0;
      end else begin
        grant_valid_q[g] <= port_valid[g];
        grant_zero_q[g]  <= port_zero[g];
        grant_entry_q[g] <= port_entry[g];
        grant_bank_q[g]  <= port_word[g][BANK_W-1:0];
        grant_row_q[g]   <= {port_slot[g], port_word[g][WORD_IDX_W-1:BANK_W]};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int G = b % P;

    logic write_here;
    logic read_here;

    assign write_here = write_valid_q && write_bank_q == BANK_W'(b);
    assign read_here  = grant_valid_q[G] && !grant_zero_q[G] && grant_bank_q[G] == BANK_W'(b);

    assign bank_req[b]                          = write_here || read_here;
    assign bank_we[b]                           = write_here;
    assign bank_row[b*ROW_W +: ROW_W]           = write_here ? write_row_q : grant_row_q[G];
    assign bank_tag[b*BANK_TAG_W +: BANK_TAG_W] = BANK_TAG_W'(grant_entry_q[G]);
    assign bank_wdata[b*WORD_W +: WORD_W]       = write_data_q;

    a_writer_alone : assert property (@(posedge clk) disable iff (!rst_n)
      !(write_here && read_here));
  end

  // ==========================================================================
  // Returns into the windows
  // ==========================================================================

  function automatic logic [BANKS-1:0] group_banks(input int g);
    logic [BANKS-1:0] mask;
    mask = '0;
    for (int b = g; b < BANKS; b = b + P) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  // Every grant is followed down a line as long as a bank read, which marks
  // the return of the entry locally instead of from the banks' far outputs.
  // Zero words take no bank and leave from the line in order with the rest.
  // The window write is registered once more, and the entry is ready in the
  // cycle of that write, so the window is complete before its next read.
  for (genvar g = 0; g < P; g++) begin : g_return
    logic [2:0]               line_valid_q;
    logic [2:0]               line_zero_q;
    logic [2:0][ENTRY_W-1:0]  line_entry_q;
    logic                     zero_valid;
    logic                     bank_valid;
    logic [ENTRY_W-1:0]       bank_entry;
    logic [WORD_W-1:0]        bank_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid_q <= '0;
        line_zero_q  <= '0;
        line_entry_q <= '0;
      end else begin
        line_valid_q <= {line_valid_q[1:0], grant_valid_q[g]};
        line_zero_q  <= {line_zero_q[1:0], grant_zero_q[g]};
        line_entry_q <= {line_entry_q[1:0], grant_entry_q[g]};
      end
    end

    assign zero_valid      = line_valid_q[2] && line_zero_q[2];
    assign return_valid[g] = line_valid_q[2];
    assign return_entry[g] = line_entry_q[2];

    always_comb begin
      bank_valid = 1'b0;
      bank_entry = '0;
      bank_word  = '0;
      for (int b = g; b < BANKS; b = b + P) begin
        bank_valid = bank_valid | bank_rvalid[b];
        bank_entry = bank_entry | ({ENTRY_W{bank_rvalid[b]}} & bank_tag_out[b*BANK_TAG_W +: ENTRY_W]);
        bank_word  = bank_word | ({WORD_W{bank_rvalid[b]}} & bank_rdata[b*WORD_W +: WORD_W]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_we[g]                       <= 1'b0;
        win_entry[g*ENTRY_W +: ENTRY_W] <= '0;
        win_word[g*WORD_W +: WORD_W]    <= '0;
      end else begin
        win_we[g]                       <= bank_valid || zero_valid;
        win_entry[g*ENTRY_W +: ENTRY_W] <= zero_valid ? line_entry_q[2] : bank_entry;
        win_word[g*WORD_W +: WORD_W]    <= bank_word;
      end
    end

    a_one_return : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({zero_valid, bank_rvalid & group_banks(g)}));
    a_return_in_line : assert property (@(posedge clk) disable iff (!rst_n)
      bank_valid == (line_valid_q[2] && !line_zero_q[2]));
    a_return_entry : assert property (@(posedge clk) disable iff (!rst_n)
      bank_valid |-> bank_entry == line_entry_q[2]);
  end

  always_comb begin
    returned = '0;
    for (int e = 0; e < NCTX; e++) begin
      for (int g = 0; g < P; g++) begin
        returned[e] = returned[e] | (return_valid[g] && return_entry[g] == ENTRY_W'(e));
      end
    end
  end

endmodule

// ==========================================================================
// winterset.sv  Winterset-BSD burst detector, block top
// ==========================================================================

module winterset
  import wbsd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [15:0] smp_data,
  input  logic [11:0] smp_tag,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int NCTX = nctx(LANES);
  localparam int P    = ports(LANES);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic host_rst_sync_n;
  logic core_rst_host_n;
  logic host_rst_core_n;
  logic core_rst_edge_n;
  logic core_rst_seen_n;
  logic host_rst_seen_n;

  reset_ctrl u_reset (
    .core_clk        (core_clk),
    .host_clk        (host_clk),
    .core_rst_n      (core_rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .core_rst_sync_n (rst_n),
    .host_rst_sync_n (host_rst_sync_n),
    .core_rst_host_n (core_rst_host_n),
    .host_rst_core_n (host_rst_core_n),
    .core_rst_edge_n (core_rst_edge_n),
    .core_rst_seen_n (core_rst_seen_n),
    .host_rst_seen_n (host_rst_seen_n)
  );

  // Scan chains are stitched after placement
  logic [15:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Configuration and events
  // ==========================================================================

  logic        run;
  logic [7:0]  thresh;
  logic [5:0]  flag_share;
  logic [15:0] floor_init;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [3:0]  kt;
  logic [3:0]  kp_acq;
  logic [3:0]  ki_acq;
  logic [3:0]  rel_shift;
  logic [3:0]  flag_max_err;
  logic [10:0] lock_min;
  logic [7:0]  lock_start;

  logic                  ev_segment;
  logic                  ev_early_end;
  logic                  ev_cand_queued;
  logic                  ev_cand_drop;
  logic                  ev_rec_sent;
  logic                  ev_rec_flag;
  logic                  ev_rec_lock;
  logic [BUBBLE_W-1:0]   ev_bubble;
  logic [LANES*P-1:0]    byp_hit;

  // ==========================================================================
  // Segment writer and sample banks
  // ==========================================================================

  logic                  bw_valid;
  logic [2:0]            bw_bank;
  logic [8:0]            bw_row;
  logic [63:0]           bw_data;
  logic                  cs_valid;
  logic [15:0]           cs_data;
  logic                  cs_first;
  logic [1:0]            cs_slot;
  logic                  cs_end;
  logic [1:0]            cs_end_slot;
  logic [3:0]            slot_busy;
  logic [3:0]            slot_ended;
  logic [43:0]           slot_words;
  logic [47:0]           slot_tag;
  logic [15:0]           slot_older;
  logic [3:0]            slot_release;

  seg_writer u_writer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .run          (run),
    .bw_valid     (bw_valid),
    .bw_bank      (bw_bank),
    .bw_row       (bw_row),
    .bw_data      (bw_data),
    .cs_valid     (cs_valid),
    .cs_data      (cs_data),
    .cs_first     (cs_first),
    .cs_slot      (cs_slot),
    .cs_end       (cs_end),
    .cs_end_slot  (cs_end_slot),
    .slot_busy    (slot_busy),
    .slot_ended   (slot_ended),
    .slot_words   (slot_words),
    .slot_tag     (slot_tag),
    .slot_older   (slot_older),
    .slot_release (slot_release),
    .ev_segment   (ev_segment),
    .ev_early_end (ev_early_end)
  );

  logic [BANKS-1:0]            bank_req;
  logic [BANKS-1:0]            bank_we;
  logic [BANKS*ROW_W-1:0]      bank_row;
  logic [BANKS*WORD_W-1:0]     bank_wdata;
  logic [BANKS*BANK_TAG_W-1:0] bank_tag;
  logic [BANKS-1:0]            bank_rvalid;
  logic [BANKS*WORD_W-1:0]     bank_rdata;
  logic [BANKS*BANK_TAG_W-1:0] bank_tag_out;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    sample_bank u_unit (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .req     (bank_req[b]),
      .we      (bank_we[b]),
      .row     (bank_row[b*ROW_W +: ROW_W]),
      .wdata   (bank_wdata[b*WORD_W +: WORD_W]),
      .tag_in  (bank_tag[b*BANK_TAG_W +: BANK_TAG_W]),
      .rvalid  (bank_rvalid[b]),
      .rdata   (bank_rdata[b*WORD_W +: WORD_W]),
      .tag_out (bank_tag_out[b*BANK_TAG_W +: BANK_TAG_W])
    );
  end

  // ==========================================================================
  // Sync correlator and candidate queue
  // ==========================================================================

  logic        cand_valid;
  logic [1:0]  cand_slot;
  logic [63:0] cand_data;
  logic        seg_done;
  logic [1:0]  seg_done_slot;

  sync_corr u_corr (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cs_valid       (cs_valid),
    .cs_data        (cs_data),
    .cs_first       (cs_first),
    .cs_slot        (cs_slot),
    .cs_end         (cs_end),
    .cs_end_slot    (cs_end_slot),
    .thresh         (thresh),
    .flag_share     (flag_share),
    .floor_init     (floor_init),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_data      (cand_data),
    .seg_done       (seg_done),
    .seg_done_slot  (seg_done_slot),
    .ev_cand_queued (ev_cand_queued),
    .ev_cand_drop   (ev_cand_drop)
  );

  logic [3:0]  cq_clear;
  logic        pop_req;
  logic [1:0]  pop_slot;
  logic        pop_ack;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic [27:0] cq_count;

  cand_queue u_candq (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_slot  (cand_slot),
    .cand_data  (cand_data),
    .clear      (cq_clear),
    .pop_req    (pop_req),
    .pop_slot   (pop_slot),
    .pop_ack    (pop_ack),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .count      (cq_count)
  );

  // ==========================================================================
  // Burst scheduler, windows and contexts
  // ==========================================================================

  logic [LANES-1:0]         iss_valid;
  logic [ENTRY_W*LANES-1:0] iss_entry;

  logic                     open_we;
  logic [ENTRY_W-1:0]       open_entry;
  logic [CTX_W-1:0]         open_data;
  logic                     close_re;
  logic [ENTRY_W-1:0]       close_entry;
  logic [CTX_W-1:0]         close_rdata;

  logic [P-1:0]             win_we;
  logic [ENTRY_W*P-1:0]     win_entry;
  logic [WORD_W*P-1:0]      win_word;

  logic [LANES-1:0]         wb_valid;
  logic [ENTRY_W*LANES-1:0] wb_entry;
  logic [CTX_W*LANES-1:0]   wb_data;
  logic [LANES-1:0]         wb_done;
  logic [2*LANES-1:0]       wb_status;

  logic [LANES-1:0]           dec_valid;
  logic [ENTRY_W*LANES-1:0]   dec_entry;
  logic [SYM_IDX_W*LANES-1:0] dec_j;
  logic [LANES-1:0]           dec_bit;
  logic [2*LANES-1:0]         dec_rel;

  logic        rec_free;
  logic        pk_open;
  logic [4:0]  pk_open_entry;
  logic        pk_close;
  logic [4:0]  pk_close_entry;
  logic [1:0]  pk_close_status;
  logic [31:0] pk_close_header;

  burst_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bw_valid        (bw_valid),
    .bw_bank         (bw_bank),
    .bw_row          (bw_row),
    .bw_data         (bw_data),
    .slot_busy       (slot_busy),
    .slot_ended      (slot_ended),
    .slot_words      (slot_words),
    .slot_tag        (slot_tag),
    .slot_older      (slot_older),
    .slot_release    (slot_release),
    .seg_done        (seg_done),
    .seg_done_slot   (seg_done_slot),
    .cq_clear        (cq_clear),
    .cq_count        (cq_count),
    .pop_req         (pop_req),
    .pop_slot        (pop_slot),
    .pop_ack         (pop_ack),
    .pop_valid       (pop_valid),
    .pop_data        (pop_data),
    .bank_req        (bank_req),
    .bank_we         (bank_we),
    .bank_row        (bank_row),
    .bank_wdata      (bank_wdata),
    .bank_tag        (bank_tag),
    .bank_rvalid     (bank_rvalid),
    .bank_rdata      (bank_rdata),
    .bank_tag_out    (bank_tag_out),
    .iss_valid       (iss_valid),
    .iss_entry       (iss_entry),
    .open_we         (open_we),
    .open_entry      (open_entry),
    .open_data       (open_data),
    .close_re        (close_re),
    .close_entry     (close_entry),
    .close_rdata     (close_rdata),
    .win_we          (win_we),
    .win_entry       (win_entry),
    .win_word        (win_word),
    .wb_valid        (wb_valid),
    .wb_entry        (wb_entry),
    .wb_done         (wb_done),
    .wb_status       (wb_status),
    .rec_free        (rec_free),
    .pk_open         (pk_open),
    .pk_open_entry   (pk_open_entry),
    .pk_close        (pk_close),
    .pk_close_entry  (pk_close_entry),
    .pk_close_status (pk_close_status),
    .pk_close_header (pk_close_header),
    .ev_bubble       (ev_bubble)
  );

  logic [WIN_W*LANES-1:0] win_rdata;

  sample_window #(
    .LANES (LANES)
  ) u_window (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (win_we),
    .wr_entry (win_entry),
    .wr_word  (win_word),
    .rd_en    (iss_valid),
    .rd_entry (iss_entry),
    .rd_data  (win_rdata)
  );

  // Read and write port P-1 belong to the scheduler, the others to the lanes
  logic [P-1:0]         ctx_rd_en;
  logic [ENTRY_W*P-1:0] ctx_rd_entry;
  logic [CTX_W*P-1:0]   ctx_rd_data;
  logic [P-1:0]         ctx_wr_en;
  logic [ENTRY_W*P-1:0] ctx_wr_entry;
  logic [CTX_W*P-1:0]   ctx_wr_data;

  assign ctx_rd_en    = {close_re, iss_valid};
  assign ctx_rd_entry = {close_entry, iss_entry};
  assign ctx_wr_en    = {open_we, wb_valid};
  assign ctx_wr_entry = {open_entry, wb_entry};
  assign ctx_wr_data  = {open_data, wb_data};
  assign close_rdata  = ctx_rd_data[CTX_W*LANES +: CTX_W];

  ctx_regfile #(
    .LANES (LANES)
  ) u_ctx (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_en    (ctx_rd_en),
    .rd_entry (ctx_rd_entry),
    .rd_data  (ctx_rd_data),
    .wr_en    (ctx_wr_en),
    .wr_entry (ctx_wr_entry),
    .wr_data  (ctx_wr_data),
    .byp_hit  (byp_hit)
  );

  // ==========================================================================
  // Detector lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    det_lane u_unit (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .iss_valid    (iss_valid[l]),
      .iss_entry    (iss_entry[l*ENTRY_W +: ENTRY_W]),
      .ctx          (ctx_rd_data[l*CTX_W +: CTX_W]),
      .win          (win_rdata[l*WIN_W +: WIN_W]),
      .kp           (kp),
      .ki           (ki),
      .kt           (kt),
      .kp_acq       (kp_acq),
      .ki_acq       (ki_acq),
      .rel_shift    (rel_shift),
      .flag_max_err (flag_max_err),
      .lock_min     (lock_min),
      .lock_start   (lock_start),
      .wb_valid     (wb_valid[l]),
      .wb_entry     (wb_entry[l*ENTRY_W +: ENTRY_W]),
      .wb_data      (wb_data[l*CTX_W +: CTX_W]),
      .wb_done      (wb_done[l]),
      .wb_status    (wb_status[l*2 +: 2]),
      .dec_valid    (dec_valid[l]),
      .dec_entry    (dec_entry[l*ENTRY_W +: ENTRY_W]),
      .dec_j        (dec_j[l*SYM_IDX_W +: SYM_IDX_W]),
      .dec_bit      (dec_bit[l]),
      .dec_rel      (dec_rel[l*2 +: 2])
    );
  end

  // ==========================================================================
  // Result packer
  // ==========================================================================

  result_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_entry       (dec_entry),
    .dec_j           (dec_j),
    .dec_bit         (dec_bit),
    .dec_rel         (dec_rel),
    .pk_open         (pk_open),
    .pk_open_entry   (pk_open_entry),
    .pk_close        (pk_close),
    .pk_close_entry  (pk_close_entry),
    .pk_close_status (pk_close_status),
    .pk_close_header (pk_close_header),
    .rec_free        (rec_free),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .ev_rec_sent     (ev_rec_sent),
    .ev_rec_flag     (ev_rec_flag),
    .ev_rec_lock     (ev_rec_lock)
  );

  // ==========================================================================
  // Host registers
  // ==========================================================================

  host_regs #(
    .LANES (LANES)
  ) u_host (
    .host_clk        (host_clk),
    .host_rst_n      (host_rst_sync_n),
    .core_rst_host_n (core_rst_host_n),
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .host_rst_core_n (host_rst_core_n),
    .core_rst_edge_n (core_rst_edge_n),
    .core_rst_seen_n (core_rst_seen_n),
    .host_rst_seen_n (host_rst_seen_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .run             (run),
    .thresh          (thresh),
    .flag_share      (flag_share),
    .floor_init      (floor_init),
    .kp              (kp),
    .ki              (ki),
    .kt              (kt),
    .kp_acq          (kp_acq),
    .ki_acq          (ki_acq),
    .rel_shift       (rel_shift),
    .flag_max_err    (flag_max_err),
    .lock_min        (lock_min),
    .lock_start      (lock_start),
    .slot_busy       (slot_busy),
    .ev_segment      (ev_segment),
    .ev_early_end    (ev_early_end),
    .ev_cand_queued  (ev_cand_queued),
    .ev_cand_drop    (ev_cand_drop),
    .ev_rec_sent     (ev_rec_sent),
    .ev_rec_flag     (ev_rec_flag),
    .ev_rec_lock     (ev_rec_lock),
    .ev_bubble       (ev_bubble),
    .byp_hit         (byp_hit)
  );

endmodule

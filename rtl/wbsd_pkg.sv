// ==========================================================================
// wbsd_pkg.sv  Shared widths, formats and register map
// ==========================================================================

package wbsd_pkg;

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  localparam int SMP_W        = 16;
  localparam int TAG_W        = 12;
  localparam int RES_W        = 32;

  // --------------------------------------------------------------------------
  // Segments, slots and sample banks
  // --------------------------------------------------------------------------

  localparam int SEG_SAMPLES  = 4096;
  localparam int WORD_W       = 64;
  localparam int SAMPLE_IDX_W = 12;
  localparam int WORD_IDX_W   = 10;
  localparam int SLOTS        = 4;
  localparam int SLOT_W       = 2;
  localparam int WCOUNT_W     = 11;
  localparam int BANKS        = 8;
  localparam int BANK_W       = 3;
  localparam int ROW_W        = 9;
  localparam int BANK_TAG_W   = 8;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  localparam int CAND_W        = 64;
  localparam int CAND_PER_SLOT = 64;
  localparam int CAND_COUNT_W  = 7;
  localparam int CQ_ADDR_W     = 8;
  localparam int POS_MIN       = 64;
  localparam int POS_END       = 3136;

  // Candidate record fields, lsb and width
  localparam int CAND_POS_LSB    = 0;
  localparam int CAND_POS_W      = 12;
  localparam int CAND_HYP_LSB    = 12;
  localparam int CAND_HYP_W      = 5;
  localparam int CAND_METRIC_LSB = 17;
  localparam int CAND_METRIC_W   = 16;
  localparam int CAND_QUAD_LSB   = 33;
  localparam int CAND_QUAD_W     = 16;
  localparam int CAND_FLOOR_LSB  = 49;
  localparam int CAND_FLOOR_W    = 15;

  // --------------------------------------------------------------------------
  // Contexts and windows
  // --------------------------------------------------------------------------

  localparam int ENTRY_W      = 5;
  localparam int CTX_W        = 160;
  localparam int WIN_WORDS    = 4;
  localparam int WIN_W        = 256;
  localparam int ISSUES       = 228;
  localparam int DEC_DELAY    = 4;
  localparam int SYM_IDX_W    = 8;
  localparam int BUBBLE_W     = 2;

  // Context entry fields, lsb and width
  localparam int CTX_PHI_LSB    = 0;
  localparam int CTX_PHI_W      = 16;
  localparam int CTX_OMEGA_LSB  = 16;
  localparam int CTX_OMEGA_W    = 16;
  localparam int CTX_DELTA_LSB  = 32;
  localparam int CTX_DELTA_W    = 12;
  localparam int CTX_PM_LSB     = 44;
  localparam int CTX_PM_W       = 56;
  localparam int CTX_PATH_LSB   = 100;
  localparam int CTX_PATH_W     = 16;
  localparam int CTX_YP_RE_LSB  = 116;
  localparam int CTX_YP_IM_LSB  = 123;
  localparam int CTX_YP_W       = 7;
  localparam int CTX_QP_LSB     = 130;
  localparam int CTX_QP_W       = 2;
  localparam int CTX_DIRP_BIT   = 132;
  localparam int CTX_ISSUE_LSB  = 133;
  localparam int CTX_ISSUE_W    = 8;
  localparam int CTX_LOCK_LSB   = 141;
  localparam int CTX_LOCK_W     = 11;
  localparam int CTX_FERR_LSB   = 152;
  localparam int CTX_FERR_W     = 4;
  localparam int CTX_R_LSB      = 156;
  localparam int CTX_R_W        = 3;
  localparam int CTX_DONE_BIT   = 159;

  // Completion status
  localparam logic [1:0] STATUS_LAST = 2'd1;
  localparam logic [1:0] STATUS_FLAG = 2'd2;
  localparam logic [1:0] STATUS_LOCK = 2'd3;

  // Context entries and register file ports for a lane count
  function automatic int nctx(input int lanes);
    return 10 * lanes;
  endfunction

  function automatic int ports(input int lanes);
    return lanes + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Result records and ring
  // --------------------------------------------------------------------------

  localparam int REC_WORDS       = 22;
  localparam int REC_SLOTS       = 32;
  localparam int REC_SLOT_W      = 5;
  localparam int REC_WORD_W      = 5;
  localparam int RING_ADDR_W     = 9;
  localparam int HEADER_W        = 32;

  // Header fields, lsb and width
  localparam int HDR_POS_LSB     = 0;
  localparam int HDR_POS_W       = 12;
  localparam int HDR_TAG_LSB     = 12;
  localparam int HDR_TAG_W       = 12;
  localparam int HDR_DOPP_LSB    = 24;
  localparam int HDR_DOPP_W      = 8;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_CORR_CFG    = 8'h02;
  localparam logic [7:0] ADDR_LANE_CFG    = 8'h03;
  localparam logic [7:0] ADDR_LOCK_CFG    = 8'h04;
  localparam logic [7:0] ADDR_IRQ_EN      = 8'h05;
  localparam logic [7:0] ADDR_IRQ_STAT    = 8'h06;
  localparam logic [7:0] ADDR_SEGMENTS    = 8'h08;
  localparam logic [7:0] ADDR_EARLY_ENDS  = 8'h09;
  localparam logic [7:0] ADDR_CAND_QUEUED = 8'h0A;
  localparam logic [7:0] ADDR_CAND_DROP   = 8'h0B;
  localparam logic [7:0] ADDR_REC_SENT    = 8'h0C;
  localparam logic [7:0] ADDR_REC_FLAG    = 8'h0D;
  localparam logic [7:0] ADDR_REC_LOCK    = 8'h0E;
  localparam logic [7:0] ADDR_BUBBLES     = 8'h0F;
  localparam logic [7:0] ADDR_BYPASS      = 8'h10;
  localparam logic [7:0] ADDR_STATUS      = 8'h16;

  localparam logic [31:0] BLOCK_ID        = 32'h5753_0002;

  // Counters: eight event counters, then six bypass counters
  localparam int EVENT_COUNTERS  = 8;
  localparam int BYPASS_COUNTERS = 6;
  localparam int COUNTERS        = EVENT_COUNTERS + BYPASS_COUNTERS;
  localparam int COUNTER_W       = 32;

  // Interrupt causes, bits of IRQ_STAT
  localparam int IRQ_W             = 3;
  localparam int IRQ_CAND_OVERFLOW = 0;
  localparam int IRQ_EARLY_END     = 1;
  localparam int IRQ_DISCARD       = 2;

endpackage

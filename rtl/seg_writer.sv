// ==========================================================================
// seg_writer.sv  Segment writer, slot owner and sample back-pressure
// ==========================================================================

module seg_writer
  import wbsd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [SMP_W-1:0]        smp_data,
  input  logic [TAG_W-1:0]        smp_tag,
  input  logic                    run,

  output logic                    bw_valid,
  output logic [BANK_W-1:0]       bw_bank,
  output logic [ROW_W-1:0]        bw_row,
  output logic [WORD_W-1:0]       bw_data,

  output logic                    cs_valid,
  output logic [SMP_W-1:0]        cs_data,
  output logic                    cs_first,
  output logic [SLOT_W-1:0]       cs_slot,
  output logic                    cs_end,
  output logic [SLOT_W-1:0]       cs_end_slot,

  output logic [SLOTS-1:0]        slot_busy,
  output logic [SLOTS-1:0]        slot_ended,
  output logic [SLOTS*WCOUNT_W-1:0] slot_words,
  output logic [SLOTS*TAG_W-1:0]  slot_tag,
  output logic [SLOTS*SLOTS-1:0]  slot_older,
  input  logic [SLOTS-1:0]        slot_release,

  output logic                    ev_segment,
  output logic                    ev_early_end
);

  // ==========================================================================
  // Segment state
  // ==========================================================================

  logic                  seg_open_q;
  logic                  seg_closed_q;
  logic [SLOT_W-1:0]     cur_slot_q;
  logic [TAG_W-1:0]      cur_tag_q;
  logic [SAMPLE_IDX_W:0] count_q;
  logic [47:0]           partial_q;

  logic                  skid_valid_q;
  logic [SMP_W-1:0]      skid_data_q;
  logic [TAG_W-1:0]      skid_tag_q;

  logic [SLOTS-1:0]      busy_q;
  logic [SLOTS-1:0]      ended_q;
  logic [WCOUNT_W-1:0]   words_q [SLOTS];
  logic [TAG_W-1:0]      tag_q   [SLOTS];
  logic [SLOTS-1:0]      older_q [SLOTS];

  // Write publication, one cycle behind the bank write
  logic                  pub_word_q;
  logic                  pub_end_q;
  logic [SLOT_W-1:0]     pub_slot_q;

  // ==========================================================================
  // Sample selection and segment decision
  // ==========================================================================

  logic                  free_any;
  logic [SLOT_W-1:0]     free_slot;
  logic                  port_take;
  logic                  in_valid;
  logic [SMP_W-1:0]      in_data;
  logic [TAG_W-1:0]      in_tag;
  logic                  seg_full;
  logic                  tag_change;
  logic                  start_seg;
  logic                  early_end;
  logic                  to_skid;
  logic                  start_now;
  logic                  append;
  logic [1:0]            lane_pos;
  logic                  word_done;
  logic                  last_sample;
  logic                  pad_write;

  always_comb begin
    free_any  = 1'b0;
    free_slot = '0;
    for (int z = SLOTS - 1; z >= 0; z--) begin
      if (!busy_q[z]) begin
        free_any  = 1'b1;
        free_slot = SLOT_W'(z);
      end
    end
  end

  // The skid sample has priority, and smp_ready is low while it waits
  assign port_take = smp_valid & smp_ready;
  assign in_valid  = skid_valid_q | port_take;
  assign in_data   = skid_valid_q ? skid_data_q : smp_data;
  assign in_tag    = skid_valid_q ? skid_tag_q : smp_tag;

  assign seg_full   = count_q[SAMPLE_IDX_W];
  assign tag_change = seg_open_q & (in_tag != cur_tag_q);
  assign start_seg  = in_valid & (~seg_open_q | seg_full | tag_change);
  assign early_end  = start_seg & tag_change & ~seg_full & ~seg_closed_q;
  assign to_skid    = start_seg & ~free_any & ~skid_valid_q;
  assign start_now  = start_seg & free_any;
  assign append     = in_valid & ~start_seg;

  // Position of the incoming sample in its word
  assign lane_pos    = start_seg ? 2'd0 : count_q[1:0];
  assign word_done   = (start_now | append) & (lane_pos == 2'd3);
  assign last_sample = append & (count_q == (SAMPLE_IDX_W + 1)'(SEG_SAMPLES - 1));

  // The partial word of a segment cut short is written with zero samples
  // above its last one. A closing segment never completes a word itself.
  assign pad_write = early_end & (count_q[1:0] != 2'd0);

  // ==========================================================================
  // Segment registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_open_q   <= 1'b0;
      seg_closed_q <= 1'b0;
      cur_slot_q   <= '0;
      cur_tag_q    <= '0;
      count_q      <= '0;
      partial_q    <= '0;
    end else begin
      if (early_end) begin
        seg_closed_q <= 1'b1;
      end

      if (start_now) begin
        seg_open_q   <= 1'b1;
        seg_closed_q <= 1'b0;
        cur_slot_q   <= free_slot;
        cur_tag_q    <= in_tag;
        count_q      <= 13'd1;
        partial_q    <= {32'd0, in_data};
      end else if (append) begin
        count_q <= count_q + 1'b1;
        // Write each position through a constant select, because Yosys reads
        // a variable part-select write as a select at a negative offset,
        // which Verilator simulates as offset 0.
        case (lane_pos)
          2'd0:    partial_q[15:0]  <= in_data;
          2'd1:    partial_q[31:16] <= in_data;
          2'd2:    partial_q[47:32] <= in_data;
          default: partial_q        <= '0;
        endcase
      end
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_data_q  <= '0;
      skid_tag_q   <= '0;
    end else if (to_skid) begin
      skid_valid_q <= 1'b1;
      skid_data_q  <= smp_data;
      skid_tag_q   <= smp_tag;
    end else if (start_now) begin
      skid_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Bank write and correlator stream
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_valid    <= 1'b0;
      bw_bank     <= '0;
      bw_row      <= '0;
      bw_data     <= '0;
      cs_valid    <= 1'b0;
      cs_data     <= '0;
      cs_first    <= 1'b0;
      cs_slot     <= '0;
      cs_end      <= 1'b0;
      cs_end_slot <= '0;
      pub_word_q  <= 1'b0;
      pub_end_q   <= 1'b0;
      pub_slot_q  <= '0;
    end else begin
      bw_valid <= pad_write | word_done;
      bw_bank  <= count_q[4:2];
      bw_row   <= {cur_slot_q, count_q[11:5]};
      if (pad_write) begin
        bw_data <= {16'd0, partial_q};
      end else begin
        bw_data <= {in_data, partial_q};
      end

      cs_valid    <= start_now | append;
      cs_data     <= in_data;
      cs_first    <= start_now;
      cs_slot     <= start_now ? free_slot : cur_slot_q;
      cs_end      <= last_sample | early_end;
      cs_end_slot <= cur_slot_q;

      pub_word_q  <= pad_write | word_done;
      pub_end_q   <= early_end | last_sample;
      pub_slot_q  <= cur_slot_q;
    end
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= '0;
      ended_q <= '0;
      for (int z = 0; z < SLOTS; z++) begin
        words_q[z] <= '0;
        tag_q[z]   <= '0;
        older_q[z] <= '0;
      end
    end else begin
      for (int z = 0; z < SLOTS; z++) begin
        // Counts are cleared at the release, which keeps the sample port
        // out of their enables
        if (slot_release[z]) begin
          busy_q[z]  <= 1'b0;
          ended_q[z] <= 1'b0;
          words_q[z] <= '0;
        end

        if (pub_word_q && pub_slot_q == SLOT_W'(z)) begin
          words_q[z] <= words_q[z] + 1'b1;
        end

        if (pub_end_q && pub_slot_q == SLOT_W'(z)) begin
          ended_q[z] <= 1'b1;
        end

        // A free slot follows the incoming tag, so that the port path does
        // not reach its enable
        if (!busy_q[z]) begin
          tag_q[z] <= in_tag;
        end

        if (start_now && free_slot == SLOT_W'(z)) begin
          busy_q[z] <= 1'b1;
        end
      end

      // Segment order: a starting slot is younger than every slot still
      // busy, and older than none. Slots are released out of order, so no
      // wrapping count can hold this order.
      if (start_now) begin
        for (int z = 0; z < SLOTS; z++) begin
          if (free_slot == SLOT_W'(z)) begin
            older_q[z] <= busy_q & ~slot_release;
          end else begin
            older_q[z] <= older_q[z] & ~(SLOTS'(1) << free_slot);
          end
        end
      end
    end
  end

  for (genvar z = 0; z < SLOTS; z++) begin : g_status
    assign slot_words[z*WCOUNT_W +: WCOUNT_W] = words_q[z];
    assign slot_tag[z*TAG_W +: TAG_W]         = tag_q[z];
    assign slot_older[z*SLOTS +: SLOTS]       = older_q[z];
  end

  assign slot_busy  = busy_q;
  assign slot_ended = ended_q;

  // ==========================================================================
  // Ready and events
  // ==========================================================================

  logic [SLOTS-1:0]      busy_next;
  logic                  skid_next;
  logic                  open_next;
  logic [SAMPLE_IDX_W:0] count_next;
  logic                  room_next;

  always_comb begin
    busy_next = busy_q & ~slot_release;
    if (start_now) begin
      busy_next[free_slot] = 1'b1;
    end
  end

  assign skid_next  = to_skid | (skid_valid_q & ~start_now);
  assign open_next  = seg_open_q | start_now;
  assign count_next = start_now ? 13'd1 : (append ? count_q + 1'b1 : count_q);
  assign room_next  = (open_next & ~count_next[SAMPLE_IDX_W]) | ~(&busy_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready    <= 1'b0;
      ev_segment   <= 1'b0;
      ev_early_end <= 1'b0;
    end else begin
      smp_ready    <= run & ~skid_next & room_next;
      ev_segment   <= start_now;
      ev_early_end <= early_end;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_skid_blocks : assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid_q |-> !smp_ready);

  a_one_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(pad_write && word_done));

  a_start_free : assert property (@(posedge clk) disable iff (!rst_n)
    start_now |-> !busy_q[free_slot]);

endmodule

// ==========================================================================
// cand_queue.sv  Candidate queue, four slot partitions in one SRAM
// ==========================================================================

module cand_queue
  import wbsd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              cand_valid,
  input  logic [SLOT_W-1:0]                 cand_slot,
  input  logic [CAND_W-1:0]                 cand_data,

  input  logic [SLOTS-1:0]                  clear,

  input  logic                              pop_req,
  input  logic [SLOT_W-1:0]                 pop_slot,
  output logic                              pop_ack,
  output logic                              pop_valid,
  output logic [CAND_W-1:0]                 pop_data,

  output logic [SLOTS*CAND_COUNT_W-1:0]     count
);

  localparam int PTR_W = CQ_ADDR_W - SLOT_W;

  logic [PTR_W-1:0]        write_ptr [SLOTS];
  logic [PTR_W-1:0]        read_ptr  [SLOTS];
  logic [CAND_COUNT_W-1:0] queued    [SLOTS];

  logic                    pop_go;
  logic                    pop_slot_nonempty;
  logic [CQ_ADDR_W-1:0]    sram_addr;
  logic [CAND_W-1:0]       sram_dout;
  logic                    pop_delay;

  // Arbitration, push first
  assign pop_slot_nonempty = queued[pop_slot] != '0;
  assign pop_go            = pop_req && !cand_valid && pop_slot_nonempty;
  assign pop_ack           = pop_go;

  always_comb begin
    if (cand_valid) begin
      sram_addr = {cand_slot, write_ptr[cand_slot]};
    end else begin
      sram_addr = {pop_slot, read_ptr[pop_slot]};
    end
  end

  sram_256x64 u_sram (
    .clk  (clk),
    .men  (cand_valid || pop_go),
    .wen  (cand_valid),
    .ren  (pop_go),
    .addr (sram_addr),
    .din  (cand_data),
    .bm   ({CAND_W{1'b1}}),
    .dout (sram_dout)
  );

  // Pointers and counts per slot
  for (genvar z = 0; z < SLOTS; z++) begin : g_slot
    logic push_here;
    logic pop_here;

    assign push_here = cand_valid && cand_slot == z;
    assign pop_here  = pop_go && pop_slot == z;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[z] <= '0;
        read_ptr[z]  <= '0;
        queued[z]    <= '0;
      end else if (clear[z]) begin
        write_ptr[z] <= '0;
        read_ptr[z]  <= '0;
        queued[z]    <= '0;
      end else begin
        if (push_here) begin
          write_ptr[z] <= write_ptr[z] + 1'b1;
        end
        if (pop_here) begin
          read_ptr[z] <= read_ptr[z] + 1'b1;
        end
        if (push_here) begin
          queued[z] <= queued[z] + 1'b1;
        end else if (pop_here) begin
          queued[z] <= queued[z] - 1'b1;
        end
      end
    end

    assign count[z*CAND_COUNT_W +: CAND_COUNT_W] = queued[z];

    // A slot holds at most 64 entries and is never pushed while cleared
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !push_here || queued[z] < CAND_COUNT_W'(CAND_PER_SLOT));
    a_no_push_on_clear : assert property (@(posedge clk) disable iff (!rst_n)
      !(push_here && clear[z]));
  end

  // Read data, two cycles after the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delay <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      pop_delay <= pop_go;
      pop_valid <= pop_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_data <= '0;
    end else begin
      pop_data <= sram_dout;
    end
  end

endmodule

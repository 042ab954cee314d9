// ==========================================================================
// sched_age.sv  Issue age order of the context entries
// ==========================================================================

module sched_age
  import wbsd_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int NCTX  = nctx(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NCTX-1:0]      issue,
  input  logic [NCTX-1:0]      oldest,
  output logic [NCTX*NCTX-1:0] older
);

  // One bit per pair (i, j) with i < j, set while i was issued before j.
  // An issue makes the entry the youngest, and entries issued in one cycle
  // keep index order. An entry made oldest at reservation goes first.
  for (genvar i = 0; i < NCTX; i++) begin : g_row
    assign older[i*NCTX + i] = 1'b0;

    for (genvar j = i + 1; j < NCTX; j++) begin : g_pair
      logic before_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          before_q <= 1'b1;
        end else if (issue[j]) begin
          before_q <= 1'b1;
        end else if (issue[i]) begin
          before_q <= 1'b0;
        end else if (oldest[i]) begin
          before_q <= 1'b1;
        end else if (oldest[j]) begin
          before_q <= 1'b0;
        end
      end

      assign older[i*NCTX + j] = before_q;
      assign older[j*NCTX + i] = !before_q;
    end
  end

  a_not_both : assert property (@(posedge clk) disable iff (!rst_n)
    (issue & oldest) == '0);

endmodule

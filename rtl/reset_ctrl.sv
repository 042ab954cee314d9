// ==========================================================================
// reset_ctrl.sv  Reset synchronizers for both clock domains
// ==========================================================================

module reset_ctrl (
  input  logic core_clk,
  input  logic host_clk,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic test_mode,
  output logic core_rst_sync_n,
  output logic host_rst_sync_n,
  output logic core_rst_host_n,
  output logic host_rst_core_n,
  output logic core_rst_edge_n,
  output logic core_rst_seen_n,
  output logic host_rst_seen_n
);

  logic core_pin_n;
  logic host_pin_n;
  logic core_in_core_n;
  logic host_in_host_n;
  logic core_in_host_n;
  logic host_in_core_n;

  // In test mode the pins cannot reset the synchronizers and every output
  // stays inactive, so scan shift is not disturbed.
  assign core_pin_n = core_rst_n | test_mode;
  assign host_pin_n = host_rst_n | test_mode;

  // Own domains
  sync_cell u_core_core (
    .clk   (core_clk),
    .rst_n (core_pin_n),
    .d     (1'b1),
    .q     (core_in_core_n)
  );

  sync_cell u_host_host (
    .clk   (host_clk),
    .rst_n (host_pin_n),
    .d     (1'b1),
    .q     (host_in_host_n)
  );

  // Other domains. The other pin clears only the first stage, and the two
  // stages behind it have no reset, so each crossing end is cleared and
  // released at an edge of its own clock. Registers there that this reset
  // leaves running are then timed against it like any other register.
  logic [2:0] core_host_q;
  logic [2:0] host_core_q;

  always_ff @(posedge host_clk or negedge core_pin_n) begin
    if (!core_pin_n) begin
      core_host_q[0] <= 1'b0;
    end else begin
      core_host_q[0] <= 1'b1;
    end
  end

  always_ff @(posedge host_clk) begin
    core_host_q[2:1] <= core_host_q[1:0];
  end

  always_ff @(posedge core_clk or negedge host_pin_n) begin
    if (!host_pin_n) begin
      host_core_q[0] <= 1'b0;
    end else begin
      host_core_q[0] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    host_core_q[2:1] <= host_core_q[1:0];
  end

  assign core_in_host_n = core_host_q[2];
  assign host_in_core_n = host_core_q[2];

  // Core reset at a core edge, for the registers that hold a value on its
  // way to the host domain
  logic [2:0] core_edge_q;

  always_ff @(posedge core_clk or negedge core_pin_n) begin
    if (!core_pin_n) begin
      core_edge_q[0] <= 1'b0;
    end else begin
      core_edge_q[0] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_edge_q[2:1] <= core_edge_q[1:0];
  end

  assign core_rst_sync_n = core_in_core_n | test_mode;
  assign host_rst_sync_n = host_in_host_n | test_mode;
  assign core_rst_host_n = core_in_host_n | test_mode;
  assign host_rst_core_n = host_in_core_n | test_mode;
  assign core_rst_edge_n = core_edge_q[2] | test_mode;

  // Each reset as the first core edge sees it. These are not reset nets:
  // they stop a staged value from being passed on, one edge ahead of the
  // reset itself, and have a whole core_clk cycle to settle.
  assign core_rst_seen_n = core_edge_q[1] | test_mode;
  assign host_rst_seen_n = host_core_q[1] | test_mode;

endmodule

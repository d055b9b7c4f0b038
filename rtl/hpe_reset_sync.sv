// =============================================================================
// hpe_reset_sync.sv
// Reset synchronizer with early port reset
// =============================================================================

module hpe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic port_reset,
  output logic logic_reset
);

  logic sync_first;
  logic sync_last;
  logic logic_stage;

  // Synchronous assertion and release
  always_ff @(posedge clk) begin
    sync_first  <= !reset_n_in;
    sync_last   <= sync_first;
    logic_stage <= sync_last;
  end

  // Port qualifiers enter reset one edge ahead of the logic and leave with it
  assign port_reset  = scan_mode ? !reset_n_in : (sync_last | logic_stage);
  assign logic_reset = scan_mode ? !reset_n_in : logic_stage;

endmodule

// =============================================================================
// hpe_apb.sv
// APB slave and bridge side of register crossing
// =============================================================================

module hpe_apb (
  input  logic        pclk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        core_reset_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core registers
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic core_in_reset;
  logic acknowledge;

  hpe_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (!core_reset_n),
    .q     (core_in_reset)
  );

  hpe_sync u_ack_sync (
    .clk   (pclk),
    .reset (reset),
    .d     (bridge_ack),
    .q     (acknowledge)
  );

  // ===========================================================================
  // Transfer control
  // ===========================================================================

  logic access_phase;
  logic reject;
  logic launch;
  logic abandon;
  logic complete;
  logic finish;

  assign access_phase = apb_psel && apb_penable && !apb_pready && !bridge_req;

  // A new request waits for the previous acknowledge to fall. Nothing is
  // launched while the APB side is in reset: the address and data registers
  // must hold still while the core side may still be taking a request that
  // the reset cut short.
  assign reject   = access_phase && core_in_reset;
  assign launch   = access_phase && !core_in_reset && !acknowledge && !port_reset;

  // A core reset seen during a crossing ends the transfer with an error
  assign abandon  = bridge_req && core_in_reset;
  assign complete = bridge_req && acknowledge && !core_in_reset;
  assign finish   = reject || abandon || complete;

  always_ff @(posedge pclk) begin
    if (port_reset)
      apb_pready <= 1'b0;
    else
      apb_pready <= finish;
  end

  always_ff @(posedge pclk) begin
    if (reset)
      bridge_req <= 1'b0;
    else if (launch)
      bridge_req <= 1'b1;
    else if (abandon || complete)
      bridge_req <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      bridge_write <= apb_pwrite;
      bridge_addr  <= apb_paddr;
      bridge_wdata <= apb_pwdata;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================

  always_ff @(posedge pclk) begin
    if (reset)
      apb_pslverr <= 1'b0;
    else
      apb_pslverr <= abandon || reject || (complete && bridge_error);
  end

  always_ff @(posedge pclk) begin
    if (reset)
      apb_prdata <= '0;
    else if (complete)
      apb_prdata <= bridge_rdata;
    else if (finish)
      apb_prdata <= '0;
  end

endmodule

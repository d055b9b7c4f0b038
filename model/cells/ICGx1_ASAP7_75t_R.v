// =============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit's integrated clock gate
// =============================================================================

// The kit's own model uses a primitive that Verilator does not read. This one
// holds the enable in a latch that is open while the clock is low.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

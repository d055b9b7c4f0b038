// =============================================================================
// xprop_tb.v
// Four-state reset check of the control outputs, and of the scan outputs'
// tie to 0
// =============================================================================

// The RTL ties scan_out to 0 (Natrolite-HPE Interface, section 10.3), and the
// synthesized netlist keeps the tie until the flow stitches the chains, so
// every scan_out bit is 0 in every cycle of this run.

`timescale 1ns/1ps

module xprop_tb;

  // Minimum reset lengths of the specification: rst_n the longer of 8 clk
  // and 4 pclk cycles, presetn 4 pclk cycles
  parameter CLK_HALF_NS  = 0.463;
  parameter PCLK_HALF_NS = 5.0;
  parameter RESET_NS     = 40.0;

  // The synchronizer takes two edges and the output register one more, and
  // apb_pslverr follows the logic reset one edge later still.
  parameter FILL_EDGES = 4;

  parameter REPORT_LIMIT = 10;

  // ===========================================================================
  // Design
  // ===========================================================================

  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  wire         lookup_ready;
  wire         result_valid;
  wire         result_hit;
  wire [63:0]  result_pointer;
  wire [2:0]   result_slot;
  wire [1:0]   result_hops;
  wire [1:0]   result_status;
  wire [31:0]  result_bucket;
  wire [15:0]  result_tag;
  wire         req_valid;
  wire [63:0]  req_addr;
  wire [7:0]   req_context;
  wire         req_candidate;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  natrolite_hpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lookup_valid   (1'b0),
    .lookup_ready   (lookup_ready),
    .lookup_key     (128'b0),
    .lookup_table   (3'b0),
    .lookup_tag     (16'b0),
    .result_valid   (result_valid),
    .result_ready   (1'b0),
    .result_hit     (result_hit),
    .result_pointer (result_pointer),
    .result_slot    (result_slot),
    .result_hops    (result_hops),
    .result_status  (result_status),
    .result_bucket  (result_bucket),
    .result_tag     (result_tag),
    .req_valid      (req_valid),
    .req_ready      (1'b0),
    .req_addr       (req_addr),
    .req_context    (req_context),
    .req_candidate  (req_candidate),
    .rsp_valid      (1'b0),
    .rsp_last       (1'b0),
    .rsp_context    (8'b0),
    .rsp_candidate  (1'b0),
    .rsp_data       (512'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'b0),
    .apb_pwdata     (32'b0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  always #(CLK_HALF_NS) clk = !clk;
  always #(PCLK_HALF_NS) pclk = !pclk;

  // ===========================================================================
  // Reset and run length
  // ===========================================================================

  integer cycles;
  integer clk_edges;
  integer pclk_edges;
  integer clk_released;
  integer pclk_released;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2400;
    clk_edges     = 0;
    pclk_edges    = 0;
    clk_released  = -1;
    pclk_released = -1;

    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (rst_n && clk_released < 0)
      clk_released = clk_edges;
  end

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    if (presetn && pclk_released < 0)
      pclk_released = pclk_edges;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  integer failures;
  integer checks;

  integer scan_checks;

  initial begin
    failures    = 0;
    checks      = 0;
    scan_checks = 0;
  end

  task check_output;
    input [8*16-1:0] name;
    input            value;
    input            in_reset;
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          $display("FAIL %0.3f ns: %0s is %b", $realtime, name, value);
      end
      else if (in_reset && value !== 1'b0) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          $display("FAIL %0.3f ns: %0s is 1 in reset", $realtime, name);
      end
    end
  endtask

  // Outputs change on the rising edge and are read on the falling one.
  always @(negedge clk)
    if (clk_edges >= FILL_EDGES) begin
      check_output("lookup_ready", lookup_ready, !rst_n);
      check_output("result_valid", result_valid, !rst_n);
      check_output("req_valid",    req_valid,    !rst_n);
    end

  // The tie needs no reset: it is checked from the first edge.
  always @(negedge clk)
    if (clk_edges >= 1) begin
      scan_checks = scan_checks + 1;
      if (scan_out !== 17'b0) begin
        failures = failures + 1;
        if (failures <= REPORT_LIMIT)
          $display("FAIL %0.3f ns: scan_out is %b, not 0", $realtime, scan_out);
      end
    end

  always @(negedge pclk)
    if (pclk_edges >= FILL_EDGES) begin
      check_output("apb_pready",  apb_pready,  !presetn);
      check_output("apb_pslverr", apb_pslverr, !presetn);
    end

  // ===========================================================================
  // Result
  // ===========================================================================

  initial begin
    wait (clk_released > 0);
    wait (clk_edges >= clk_released + cycles);
    @(negedge clk);
    #0.1;
    $display("rst_n released at clk edge %0d, presetn at pclk edge %0d, run to clk edge %0d",
             clk_released, pclk_released, clk_edges);
    $display("%0d output samples, %0d scan_out samples, %0d failures, lookup_ready %b after the drain window",
             checks, scan_checks, failures, lookup_ready);
    if (failures == 0 && checks > 0 && scan_checks > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule

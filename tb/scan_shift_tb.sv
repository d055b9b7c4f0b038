// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 17;
  localparam int MAX_CYCLES   = 8192;
  localparam int REPORT_LIMIT = 10;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  wire          lookup_ready;
  wire          result_valid;
  wire          result_hit;
  wire  [63:0]  result_pointer;
  wire  [2:0]   result_slot;
  wire  [1:0]   result_hops;
  wire  [1:0]   result_status;
  wire  [31:0]  result_bucket;
  wire  [15:0]  result_tag;
  wire          req_valid;
  wire  [63:0]  req_addr;
  wire  [7:0]   req_context;
  wire          req_candidate;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  natrolite_hpe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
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
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, pclk a third of a period behind
  always #5 clk = !clk;

  initial begin
    #3.3;
    forever #5 pclk = !pclk;
  end

  // ===========================================================================
  // Chain table
  // ===========================================================================

  logic [63:0] clock_name [CHAINS];
  int          length     [CHAINS];
  int          parity     [CHAINS];
  int          cycle      [CHAINS];
  int          checked    [CHAINS];
  int          errors     [CHAINS];
  int          unknown    [CHAINS];
  logic        history    [CHAINS][MAX_CYCLES];

  int   table_file;
  int   fields;
  int   chain_number;
  int   table_errors;
  int   longest;
  int   seed;
  logic [1023:0] line;
  logic [31:0]   pattern [CHAINS];

  initial begin
    string table_path;

    table_errors = 0;
    longest      = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("FAIL cannot open %0s", table_path);
      $finish;
    end
    fields = $fgets(line, table_file);
    for (int c = 0; c < CHAINS; c++) begin
      fields = $fscanf(table_file, "%d %s %d %d", chain_number, clock_name[c], length[c], parity[c]);
      if (fields != 4 || chain_number != c) begin
        $display("FAIL chain table: no entry for chain %0d", c);
        table_errors++;
      end
      else if (length[c] < 1 || length[c] >= MAX_CYCLES) begin
        $display("FAIL chain %0d: length %0d out of range", c, length[c]);
        table_errors++;
      end
      else if (clock_name[c] != "clk" && clock_name[c] != "pclk") begin
        $display("FAIL chain %0d: clocked by %0s", c, clock_name[c]);
        table_errors++;
      end
      if (length[c] > longest)
        longest = length[c];
      pattern[c] = 32'h9e3779b9 * (seed + c + 1);
      cycle[c]   = 0;
      checked[c] = 0;
      errors[c]  = 0;
      unknown[c] = 0;
    end
    $fclose(table_file);
    if (table_errors != 0)
      $finish;
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // On the falling edge, the output left by the last rising edge is compared
  // with the bit shifted in a chain length earlier, and the next bit is
  // driven.
  task automatic shift(input logic [63:0] clock);
    logic bit_in;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (clock_name[c] != clock)
        continue;
      if (cycle[c] >= length[c]) begin
        expected = history[c][(cycle[c] - length[c]) % MAX_CYCLES] ^ parity[c][0];
        checked[c]++;
        if ($isunknown(scan_out[c])) begin
          unknown[c]++;
          if (unknown[c] <= REPORT_LIMIT)
            $display("FAIL chain %0d cycle %0d: scan_out is %b", c, cycle[c], scan_out[c]);
        end
        else if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= REPORT_LIMIT)
            $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b", c, cycle[c], scan_out[c], expected);
        end
      end
      // Xorshift pattern of its own for each chain
      pattern[c] = pattern[c] ^ (pattern[c] << 13);
      pattern[c] = pattern[c] ^ (pattern[c] >> 17);
      pattern[c] = pattern[c] ^ (pattern[c] << 5);
      bit_in     = pattern[c][0];
      history[c][cycle[c] % MAX_CYCLES] = bit_in;
      scan_in[c] = bit_in;
      cycle[c]++;
    end
  endtask

  always @(negedge clk)
    if (table_errors == 0)
      shift("clk");

  always @(negedge pclk)
    if (table_errors == 0)
      shift("pclk");

  // ===========================================================================
  // Result
  // ===========================================================================

  // Every chain must carry at least its own length of bits through, so the
  // run lasts twice the longest chain.
  initial begin
    int failures;

    #1;
    wait (table_errors == 0);
    repeat (2 * longest + 2)
      @(posedge clk);
    @(negedge clk);
    #1;

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %-4s  length %4d  parity %0d  bits %5d  errors %0d  unknown %0d",
               c, clock_name[c], length[c], parity[c], checked[c], errors[c], unknown[c]);
      if (errors[c] != 0 || unknown[c] != 0 || checked[c] < length[c])
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule

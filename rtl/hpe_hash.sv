// =============================================================================
// hpe_hash.sv
// Two seeded CRC-32C hashes of the lookup key
// =============================================================================

module hpe_hash #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [127:0]          in_key,
  input  logic [31:0]           in_seed0,
  input  logic [31:0]           in_seed1,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [31:0]           out_hash0,
  output logic [31:0]           out_hash1,
  output logic [127:0]          out_key,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // ===========================================================================
  // Tap matrices
  // ===========================================================================

  localparam logic [31:0] POLYNOMIAL = 32'h82F6_3B78;

  // Reflected CRC-32C over the key bits, byte 0 first and each byte LSB first
  function automatic logic [31:0] crc_update(logic [31:0] state, logic [127:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 128; i++) begin
      if (next[0] ^ data[i])
        next = (next >> 1) ^ POLYNOMIAL;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  // The update is linear, so every hash bit is an XOR of key bits and seed bits
  function automatic logic [31:0][127:0] key_taps();
    logic [31:0][127:0] taps;
    logic [31:0]        column;
    taps = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_update(32'h0, 128'h1 << i);
      for (int j = 0; j < 32; j++)
        taps[j][i] = column[j];
    end
    return taps;
  endfunction

  function automatic logic [31:0][31:0] seed_taps();
    logic [31:0][31:0] taps;
    logic [31:0]       column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_update(32'h1 << i, 128'h0);
      for (int j = 0; j < 32; j++)
        taps[j][i] = column[j];
    end
    return taps;
  endfunction

  localparam logic [31:0][127:0] KEY_TAPS  = key_taps();
  localparam logic [31:0][31:0]  SEED_TAPS = seed_taps();

  // ===========================================================================
  // L1: partial sums
  // ===========================================================================

  logic [31:0] key_low_sum;
  logic [31:0] key_high_sum;
  logic [31:0] seed0_sum;
  logic [31:0] seed1_sum;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      key_low_sum[j]  = ^(in_key[63:0] & KEY_TAPS[j][63:0]);
      key_high_sum[j] = ^(in_key[127:64] & KEY_TAPS[j][127:64]);
      seed0_sum[j]    = ^(in_seed0 & SEED_TAPS[j]);
      seed1_sum[j]    = ^(in_seed1 & SEED_TAPS[j]);
    end
  end

  logic                  stage1_valid;
  logic                  stage1_ready;
  logic [31:0]           stage1_key_low;
  logic [31:0]           stage1_key_high;
  logic [31:0]           stage1_seed0;
  logic [31:0]           stage1_seed1;
  logic [127:0]          stage1_key;
  logic [SIDE_WIDTH-1:0] stage1_side;

  assign in_ready = !stage1_valid || stage1_ready;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else if (in_ready)
      stage1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      stage1_key_low  <= key_low_sum;
      stage1_key_high <= key_high_sum;
      stage1_seed0    <= seed0_sum;
      stage1_seed1    <= seed1_sum;
      stage1_key      <= in_key;
      stage1_side     <= in_side;
    end
  end

  // ===========================================================================
  // L2: final sums
  // ===========================================================================

  logic [31:0] key_sum;

  assign key_sum      = stage1_key_low ^ stage1_key_high;
  assign stage1_ready = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (stage1_ready)
      out_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_ready) begin
      out_hash0 <= ~(key_sum ^ stage1_seed0);
      out_hash1 <= ~(key_sum ^ stage1_seed1);
      out_key   <= stage1_key;
      out_side  <= stage1_side;
    end
  end

endmodule

// =============================================================================
// hpe_addr.sv
// Lookup register, descriptor select and bucket addresses
// =============================================================================

module hpe_addr (
  input  logic           clk,
  input  logic           reset,
  input  logic           port_reset,

  // Lookup port
  input  logic           lookup_valid,
  output logic           lookup_ready,
  input  logic [127:0]   lookup_key,
  input  logic [2:0]     lookup_table,
  input  logic [15:0]    lookup_tag,
  input  logic           accept_enable,

  // Descriptors
  input  logic [7:0]     table_enable,
  input  logic [7:0]     table_hopscotch,
  input  logic [8*64-1:0] table_base,
  input  logic [8*32-1:0] table_mask,
  input  logic [8*32-1:0] table_seed0,
  input  logic [8*32-1:0] table_seed1,

  // L3 output
  output logic           l3_valid,
  input  logic           l3_ready,
  output logic [127:0]   l3_key,
  output logic [15:0]    l3_tag,
  output logic [2:0]     l3_table,
  output logic           l3_enabled,
  output logic           l3_hopscotch,
  output logic [31:0]    l3_index0,
  output logic [31:0]    l3_index1,
  output logic [63:0]    l3_addr0,
  output logic [63:0]    l3_addr1,

  // Overflow base lookup
  input  logic [2:0]     base_table,
  output logic [63:0]    base_addr
);

  // ===========================================================================
  // L0: lookup register
  // ===========================================================================

  logic         l0_valid;
  logic         l0_ready;
  logic [127:0] l0_key;
  logic [2:0]   l0_table;
  logic [15:0]  l0_tag;
  logic         l0_valid_next;

  // Take a lookup only when L0 is sure to be empty, so that ready can be a flop
  assign l0_valid_next = (lookup_valid && lookup_ready) || (l0_valid && !l0_ready);

  always_ff @(posedge clk) begin
    if (port_reset)
      lookup_ready <= 1'b0;
    else
      lookup_ready <= accept_enable && !l0_valid_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      l0_valid <= 1'b0;
    else
      l0_valid <= l0_valid_next;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_ready) begin
      l0_key   <= lookup_key;
      l0_table <= lookup_table;
      l0_tag   <= lookup_tag;
    end
  end

  // ===========================================================================
  // Descriptor select
  // ===========================================================================

  localparam int SIDE_WIDTH = 16 + 3 + 1 + 1 + 32 + 57;

  logic [31:0]           select_seed0;
  logic [31:0]           select_seed1;
  logic [SIDE_WIDTH-1:0] select_side;

  assign select_seed0 = table_seed0[l0_table*32 +: 32];
  assign select_seed1 = table_seed1[l0_table*32 +: 32];
  assign select_side  = {l0_tag,
                         l0_table,
                         table_enable[l0_table],
                         table_hopscotch[l0_table],
                         table_mask[l0_table*32 +: 32],
                         table_base[l0_table*64+7 +: 57]};

  // ===========================================================================
  // L1 and L2: hashes
  // ===========================================================================

  logic                  hash_valid;
  logic                  hash_ready;
  logic [31:0]           hash0;
  logic [31:0]           hash1;
  logic [127:0]          hash_key;
  logic [SIDE_WIDTH-1:0] hash_side;

  hpe_hash #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_hash (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (l0_valid),
    .in_ready  (l0_ready),
    .in_key    (l0_key),
    .in_seed0  (select_seed0),
    .in_seed1  (select_seed1),
    .in_side   (select_side),
    .out_valid (hash_valid),
    .out_ready (hash_ready),
    .out_hash0 (hash0),
    .out_hash1 (hash1),
    .out_key   (hash_key),
    .out_side  (hash_side)
  );

  // ===========================================================================
  // Prefix adder
  // ===========================================================================

  // Kogge-Stone carries, written out because the default adder mapping ripples
  // and a 57-bit ripple does not fit the clock
  function automatic logic [56:0] prefix_sum(logic [56:0] left, logic [56:0] right);
    logic [56:0] carry_generate;
    logic [56:0] carry_propagate;
    carry_generate  = left & right;
    carry_propagate = left ^ right;
    for (int distance = 1; distance < 57; distance = distance * 2) begin
      for (int i = 56; i >= distance; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
    end
    return left ^ right ^ {carry_generate[55:0], 1'b0};
  endfunction

  // ===========================================================================
  // Bucket indexes
  // ===========================================================================

  logic [15:0] hash_tag;
  logic [2:0]  hash_table;
  logic        hash_enabled;
  logic        hash_hopscotch;
  logic [31:0] hash_mask;
  logic [56:0] hash_base;

  assign {hash_tag, hash_table, hash_enabled, hash_hopscotch, hash_mask, hash_base} = hash_side;

  logic [31:0] home_index;
  logic [31:0] next_index;

  assign home_index = hash0 & hash_mask;
  logic [31:0] home_successor;

  assign home_successor = 32'(prefix_sum(57'(home_index), 57'd1));
  assign next_index     = hash_hopscotch ? (home_successor & hash_mask) : (hash1 & hash_mask);

  // The increment and the address sum do not fit one cycle together, so the
  // indexes get a register of their own ahead of L3
  logic         index_valid;
  logic         index_ready;
  logic [127:0] index_key;
  logic [15:0]  index_tag;
  logic [2:0]   index_table;
  logic         index_enabled;
  logic         index_hopscotch;
  logic [56:0]  index_base;
  logic [31:0]  index0;
  logic [31:0]  index1;

  assign hash_ready = !index_valid || index_ready;

  always_ff @(posedge clk) begin
    if (reset)
      index_valid <= 1'b0;
    else if (hash_ready)
      index_valid <= hash_valid;
  end

  always_ff @(posedge clk) begin
    if (hash_valid && hash_ready) begin
      index_key       <= hash_key;
      index_tag       <= hash_tag;
      index_table     <= hash_table;
      index_enabled   <= hash_enabled;
      index_hopscotch <= hash_hopscotch;
      index_base      <= hash_base;
      index0          <= home_index;
      index1          <= next_index;
    end
  end

  // ===========================================================================
  // L3: bucket addresses
  // ===========================================================================

  // L3 has a skid register behind it and takes a word only while the skid is
  // empty, so the issue unit's ready does not reach back into the hash stages
  logic         skid_valid;
  logic [127:0] skid_key;
  logic [15:0]  skid_tag;
  logic [2:0]   skid_table;
  logic         skid_enabled;
  logic         skid_hopscotch;
  logic [31:0]  skid_index0;
  logic [31:0]  skid_index1;
  logic [63:0]  skid_addr0;
  logic [63:0]  skid_addr1;

  logic [63:0]  index_addr0;
  logic [63:0]  index_addr1;
  logic         index_take;
  logic         l3_load;

  assign index_addr0 = {prefix_sum(index_base, 57'(index0)), 7'b0};
  assign index_addr1 = {prefix_sum(index_base, 57'(index1)), 7'b0};
  assign index_ready = !skid_valid;
  assign index_take  = index_valid && index_ready;
  assign l3_load     = !l3_valid || l3_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      l3_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (l3_load) begin
      l3_valid   <= skid_valid || index_take;
      skid_valid <= 1'b0;
    end else if (index_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (l3_load && skid_valid) begin
      l3_key       <= skid_key;
      l3_tag       <= skid_tag;
      l3_table     <= skid_table;
      l3_enabled   <= skid_enabled;
      l3_hopscotch <= skid_hopscotch;
      l3_index0    <= skid_index0;
      l3_index1    <= skid_index1;
      l3_addr0     <= skid_addr0;
      l3_addr1     <= skid_addr1;
    end else if (l3_load && index_take) begin
      l3_key       <= index_key;
      l3_tag       <= index_tag;
      l3_table     <= index_table;
      l3_enabled   <= index_enabled;
      l3_hopscotch <= index_hopscotch;
      l3_index0    <= index0;
      l3_index1    <= index1;
      l3_addr0     <= index_addr0;
      l3_addr1     <= index_addr1;
    end
  end

  always_ff @(posedge clk) begin
    if (!l3_load && index_take) begin
      skid_key       <= index_key;
      skid_tag       <= index_tag;
      skid_table     <= index_table;
      skid_enabled   <= index_enabled;
      skid_hopscotch <= index_hopscotch;
      skid_index0    <= index0;
      skid_index1    <= index1;
      skid_addr0     <= index_addr0;
      skid_addr1     <= index_addr1;
    end
  end

  // ===========================================================================
  // Overflow base
  // ===========================================================================

  assign base_addr = {table_base[base_table*64+7 +: 57], 7'b0};

endmodule

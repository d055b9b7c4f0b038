// =============================================================================
// hpe_join.sv
// Slot comparators, match select and overflow decision
// =============================================================================

module hpe_join #(
  parameter int SLOT_COMPARATORS = 8,
  parameter int SIDE_WIDTH       = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  start,
  input  logic                  start_overflow,
  input  logic                  start_candidate,
  input  logic [SIDE_WIDTH-1:0] start_side,
  input  logic                  rsp_valid,
  input  logic                  rsp_last,

  // The reserved bytes of a bucket and the core's own record bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]          rsp_data,
  input  logic [1023:0]         gather_data,
  input  logic [127:0]          record,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [127:0]          key,

  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  out_final,
  output logic                  out_hit,
  output logic [2:0]            out_slot,
  output logic [63:0]           out_pointer,
  output logic [31:0]           out_bucket,
  output logic [1:0]            out_hops,
  output logic [1:0]            out_status,
  output logic [15:0]           out_tag,
  output logic [2:0]            out_table,
  output logic                  out_hopscotch,
  output logic [127:0]          out_key,
  output logic [31:0]           out_next_index,
  output logic [1:0]            out_next_hops
);

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_HOP_LIMIT = 2'd1;

  // ===========================================================================
  // Arriving bucket, beat 0 (R1)
  // ===========================================================================

  logic                  valid_r1;
  logic                  valid_r2;
  logic                  valid_r3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r1 <= 1'b0;
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
    end else begin
      valid_r1 <= start;
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
    end
  end

  // An overflow bucket is compared alone and always stands as candidate 0
  logic                  overflow_r1;
  logic                  arrive_first_r1;
  logic [SIDE_WIDTH-1:0] side_r1;
  logic [511:0]          arrive_keys_r1;

  always_ff @(posedge clk) begin
    if (start) begin
      overflow_r1     <= start_overflow;
      arrive_first_r1 <= start_overflow || !start_candidate;
      side_r1         <= start_side;
      arrive_keys_r1  <= rsp_data;
    end
  end

  // ===========================================================================
  // Arriving bucket, beat 1 (R2)
  // ===========================================================================

  logic                  overflow_r2;
  logic                  arrive_first_r2;
  logic [SIDE_WIDTH-1:0] side_r2;
  logic [255:0]          arrive_pointers_r2;
  logic [3:0]            arrive_used_r2;
  logic [7:0]            arrive_hop_map_r2;
  logic [31:0]           arrive_next_r2;

  always_ff @(posedge clk) begin
    if (valid_r1) begin
      overflow_r2     <= overflow_r1;
      arrive_first_r2 <= arrive_first_r1;
      side_r2         <= side_r1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_r1 && rsp_valid && rsp_last) begin
      arrive_pointers_r2 <= rsp_data[255:0];
      arrive_used_r2     <= rsp_data[259:256];
      arrive_hop_map_r2  <= rsp_data[271:264];
      arrive_next_r2     <= rsp_data[351:320];
    end
  end

  // ===========================================================================
  // Both buckets (R3)
  // ===========================================================================

  // The arriving bucket moves here so that the next join, two cycles behind,
  // can reuse the R1 and R2 registers.
  logic                  overflow_r3;
  logic                  arrive_first_r3;
  logic [SIDE_WIDTH-1:0] side_r3;
  logic [255:0]          arrive_pointers_r3;
  logic [3:0]            arrive_used_r3;
  logic [7:0]            arrive_hop_map_r3;
  logic [31:0]           arrive_next_r3;
  logic [511:0]          stored_keys_r3;
  logic [255:0]          stored_pointers_r3;
  logic [3:0]            stored_used_r3;
  logic [7:0]            stored_hop_map_r3;
  logic [31:0]           stored_next_r3;

  // Pointers are held into R4
  always_ff @(posedge clk) begin
    if (valid_r2) begin
      overflow_r3        <= overflow_r2;
      arrive_first_r3    <= arrive_first_r2;
      side_r3            <= side_r2;
      arrive_pointers_r3 <= arrive_pointers_r2;
      stored_pointers_r3 <= gather_data[767:512];
    end
  end

  // Keys and control words are read in R3 only
  always_ff @(posedge clk) begin
    arrive_used_r3    <= arrive_used_r2;
    arrive_hop_map_r3 <= arrive_hop_map_r2;
    arrive_next_r3    <= arrive_next_r2;
    stored_keys_r3    <= gather_data[511:0];
    stored_used_r3    <= gather_data[771:768];
    stored_hop_map_r3 <= gather_data[783:776];
    stored_next_r3    <= gather_data[863:832];
  end

  // Slot qualifiers
  logic       hop_check;
  logic [7:0] home_hop_map;
  logic [3:0] arrive_hop_bits;
  logic [3:0] stored_hop_bits;
  logic [3:0] arrive_qualify;
  logic [3:0] stored_qualify;

  assign hop_check       = record[19] && !overflow_r3;
  assign home_hop_map    = arrive_first_r3 ? arrive_hop_map_r3 : stored_hop_map_r3;
  assign arrive_hop_bits = arrive_first_r3 ? home_hop_map[3:0] : home_hop_map[7:4];
  assign stored_hop_bits = arrive_first_r3 ? home_hop_map[7:4] : home_hop_map[3:0];
  assign arrive_qualify  = arrive_used_r3 & (hop_check ? arrive_hop_bits : 4'hF);
  assign stored_qualify  = overflow_r3 ? 4'h0 : stored_used_r3 & (hop_check ? stored_hop_bits : 4'hF);

  // Overflow pointer to follow, candidate 0 first
  logic [31:0] first_next;
  logic [31:0] second_next;
  logic        first_has_next;
  logic        second_has_next;

  assign first_next      = arrive_first_r3 ? arrive_next_r3 : stored_next_r3;
  assign second_next     = arrive_first_r3 ? stored_next_r3 : arrive_next_r3;
  assign first_has_next  = first_next != '0;
  assign second_has_next = second_next != '0 && !overflow_r3;

  // ===========================================================================
  // Join fields, held through the outcome
  // ===========================================================================

  // Loaded at the end of R3 and kept for two cycles, since the next join
  // cannot reach R3 sooner.
  logic                  join_overflow;
  logic                  join_arrive_first;
  logic [SIDE_WIDTH-1:0] join_side;
  logic [127:0]          join_key;
  logic [15:0]           join_tag;
  logic [2:0]            join_table;
  logic                  join_hopscotch;
  logic [1:0]            join_hops;
  logic [31:0]           join_index0;
  logic [31:0]           join_index1;
  logic                  join_has_next;
  logic [31:0]           join_next_index;

  always_ff @(posedge clk) begin
    if (valid_r3) begin
      join_overflow     <= overflow_r3;
      join_arrive_first <= arrive_first_r3;
      join_side         <= side_r3;
      join_key          <= key;
      join_tag          <= record[15:0];
      join_table        <= record[18:16];
      join_hopscotch    <= record[19];
      join_hops         <= record[22:21];
      join_index0       <= record[54:23];
      join_index1       <= record[86:55];
      join_has_next     <= first_has_next || second_has_next;
      join_next_index   <= first_has_next ? first_next : second_next;
    end
  end

  // ===========================================================================
  // Comparators
  // ===========================================================================

  // Lowest matching slot of one bucket, one-hot
  function automatic logic [3:0] lowest_slot(logic [3:0] match);
    logic [3:0] lowest;

    lowest = '0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (match[slot])
        lowest = 4'b1 << slot;
    end
    return lowest;
  endfunction

  logic         outcome_valid;
  logic [3:0]   outcome_arrive_lowest;
  logic [3:0]   outcome_stored_lowest;
  logic [255:0] outcome_arrive_pointers;
  logic [255:0] outcome_stored_pointers;

  if (SLOT_COMPARATORS >= 8) begin : g_one_pass

    // All eight slots in R3
    logic [511:0] arrive_keys_r3;
    logic [3:0]   arrive_match;
    logic [3:0]   stored_match;

    always_ff @(posedge clk) begin
      arrive_keys_r3 <= arrive_keys_r1;
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign arrive_match[slot] = arrive_qualify[slot] && arrive_keys_r3[128*slot +: 128] == key;
      assign stored_match[slot] = stored_qualify[slot] && stored_keys_r3[128*slot +: 128] == key;
    end

    logic       valid_r4;
    logic [3:0] arrive_lowest_r4;
    logic [3:0] stored_lowest_r4;

    always_ff @(posedge clk) begin
      if (reset)
        valid_r4 <= 1'b0;
      else
        valid_r4 <= valid_r3;
    end

    always_ff @(posedge clk) begin
      if (valid_r3) begin
        arrive_lowest_r4 <= lowest_slot(arrive_match);
        stored_lowest_r4 <= lowest_slot(stored_match);
      end
    end

    // The bucket registers hold until the end of R4
    assign outcome_valid           = valid_r4;
    assign outcome_arrive_lowest   = arrive_lowest_r4;
    assign outcome_stored_lowest   = stored_lowest_r4;
    assign outcome_arrive_pointers = arrive_pointers_r3;
    assign outcome_stored_pointers = stored_pointers_r3;

  end else begin : g_two_pass

    // Arriving slots in R3, stored slots in R4. The comparators read one
    // register that holds the arriving keys in R3 and the stored keys in R4,
    // which keeps the pass select off the compare path.
    logic [511:0] compare_keys;
    logic [127:0] compare_key;
    logic [3:0]   compare_equal;
    logic         valid_r4;

    always_ff @(posedge clk) begin
      if (valid_r2)
        compare_keys <= arrive_keys_r1;
      else
        compare_keys <= stored_keys_r3;
    end

    assign compare_key = valid_r4 ? join_key : key;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign compare_equal[slot] = compare_keys[128*slot +: 128] == compare_key;
    end

    logic [3:0] arrive_lowest_r4;
    logic [3:0] stored_qualify_r4;

    always_ff @(posedge clk) begin
      if (reset)
        valid_r4 <= 1'b0;
      else
        valid_r4 <= valid_r3;
    end

    always_ff @(posedge clk) begin
      if (valid_r3) begin
        arrive_lowest_r4  <= lowest_slot(arrive_qualify & compare_equal);
        stored_qualify_r4 <= stored_qualify;
      end
    end

    // The next join reloads the bucket registers at the end of R4, so the
    // matches and pointers move to select registers here.
    logic         valid_r5;
    logic [3:0]   arrive_lowest_r5;
    logic [3:0]   stored_lowest_r5;
    logic [255:0] arrive_pointers_r5;
    logic [255:0] stored_pointers_r5;

    always_ff @(posedge clk) begin
      if (reset)
        valid_r5 <= 1'b0;
      else
        valid_r5 <= valid_r4;
    end

    always_ff @(posedge clk) begin
      if (valid_r4) begin
        arrive_lowest_r5   <= arrive_lowest_r4;
        stored_lowest_r5   <= lowest_slot(stored_qualify_r4 & compare_equal);
        arrive_pointers_r5 <= arrive_pointers_r3;
        stored_pointers_r5 <= stored_pointers_r3;
      end
    end

    assign outcome_valid           = valid_r5;
    assign outcome_arrive_lowest   = arrive_lowest_r5;
    assign outcome_stored_lowest   = stored_lowest_r5;
    assign outcome_arrive_pointers = arrive_pointers_r5;
    assign outcome_stored_pointers = stored_pointers_r5;

  end

  // ===========================================================================
  // Outcome (R4, or R5 with two passes)
  // ===========================================================================

  // Candidate 0 wins when both buckets match
  logic       arrive_hit;
  logic       stored_hit;
  logic       take_arrive;
  logic [3:0] arrive_winner;
  logic [3:0] stored_winner;

  assign arrive_hit    = outcome_arrive_lowest != '0;
  assign stored_hit    = outcome_stored_lowest != '0;
  assign take_arrive   = join_arrive_first ? arrive_hit : !stored_hit;
  assign arrive_winner = take_arrive ? outcome_arrive_lowest : 4'h0;
  assign stored_winner = take_arrive ? 4'h0 : outcome_stored_lowest;

  // Pointer mux
  logic [63:0] winner_pointer;

  always_comb begin
    winner_pointer = '0;
    for (int slot = 0; slot < 4; slot++) begin
      winner_pointer |= {64{arrive_winner[slot]}} & outcome_arrive_pointers[64*slot +: 64];
      winner_pointer |= {64{stored_winner[slot]}} & outcome_stored_pointers[64*slot +: 64];
    end
  end

  // Result fields
  logic       hit;
  logic       second;
  logic       hop_limit;
  logic [1:0] winner_position;

  assign hit       = arrive_hit || stored_hit;
  assign second    = hit && take_arrive != join_arrive_first;
  assign hop_limit = join_overflow && join_hops == 2'd3;

  always_comb begin
    winner_position = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (arrive_winner[slot] || stored_winner[slot])
        winner_position |= 2'(slot);
    end
  end

  assign out_valid      = outcome_valid;
  assign out_side       = join_side;
  assign out_final      = hit || !join_has_next || hop_limit;
  assign out_hit        = hit;
  assign out_slot       = {second, winner_position};
  assign out_pointer    = winner_pointer;
  assign out_bucket     = second ? join_index1 : join_index0;
  assign out_hops       = join_overflow ? join_hops : 2'd0;
  assign out_status     = !hit && join_has_next && hop_limit ? STATUS_HOP_LIMIT : STATUS_DONE;
  assign out_tag        = join_tag;
  assign out_table      = join_table;
  assign out_hopscotch  = join_hopscotch;
  assign out_key        = join_key;
  assign out_next_index = join_next_index;
  assign out_next_hops  = join_overflow ? join_hops + 2'd1 : 2'd1;

endmodule

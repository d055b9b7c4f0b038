// =============================================================================
// hpe_issue.sv
// Context allocation, overflow queue and read requests
// =============================================================================

module hpe_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // Lookups from the address unit (L3)
  input  logic         l3_valid,
  output logic         l3_ready,
  input  logic [127:0] l3_key,
  input  logic [15:0]  l3_tag,
  input  logic [2:0]   l3_table,
  input  logic         l3_enabled,
  input  logic         l3_hopscotch,
  input  logic [31:0]  l3_index0,
  input  logic [31:0]  l3_index1,
  input  logic [63:0]  l3_addr0,
  input  logic [63:0]  l3_addr1,

  // Table base for overflow addresses
  output logic [2:0]   base_table,
  // Bits 6:0 of a table base are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  base_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // Disabled-table results
  output logic         disabled_valid,
  output logic [15:0]  disabled_tag,
  input  logic         disabled_ready,

  // Join outcome (R4)
  input  logic         out_valid,
  input  logic [8:0]   out_side,
  input  logic         out_final,
  input  logic [15:0]  out_tag,
  input  logic [2:0]   out_table,
  input  logic         out_hopscotch,
  input  logic [127:0] out_key,
  input  logic [31:0]  out_next_index,
  input  logic [1:0]   out_next_hops,

  // Reservation of an early release at R0
  input  logic         reserve,
  output logic         overflow_space,

  // Context releases
  input  logic         context_release_valid,
  input  logic [7:0]   context_release_context,
  input  logic         result_release_valid,
  input  logic [7:0]   result_release_context,
  input  logic         unpark_release_valid,
  input  logic [7:0]   unpark_release_context,

  // Context flags
  output logic         attach_valid,
  output logic [7:0]   attach_context,
  output logic         attach_overflow,

  // Key store
  input  logic         attach_allowed,
  output logic         write_valid,
  output logic [7:0]   write_context,
  output logic [127:0] write_key,
  output logic [127:0] write_record,
  output logic         park_valid,
  output logic [7:0]   park_context,
  output logic [127:0] park_data,
  output logic         unpark_valid,
  output logic [7:0]   unpark_context,
  input  logic         unpark_grant,
  input  logic         unpark_done,
  // Only the table and the overflow index of a parked word are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] unpark_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_addr,
  output logic [7:0]   req_context,
  output logic         req_candidate,

  output logic         count_overflow_read
);

  localparam int OVERFLOW_DEPTH = 4;

  // Record word: {free, index1, index0, hops, overflow, hopscotch, table, tag}
  function automatic logic [127:0] record_word(logic [15:0] tag,
                                               logic [2:0]  table_id,
                                               logic        hopscotch,
                                               logic        overflow,
                                               logic [1:0]  hops,
                                               logic [31:0] index0,
                                               logic [31:0] index1);
    return {41'b0, index1, index0, hops, overflow, hopscotch, table_id, tag};
  endfunction

  // ===========================================================================
  // Request queue: output register and one entry behind it
  // ===========================================================================

  logic        push;
  logic [63:0] push_addr;
  logic [7:0]  push_context;
  logic        push_candidate;
  logic        push_overflow;

  logic        skid_valid;
  logic [63:0] skid_addr;
  logic [7:0]  skid_context;
  logic        skid_candidate;
  logic        skid_overflow;
  logic        req_overflow;
  logic        request_space;
  logic        output_free;

  assign request_space = !skid_valid;
  assign output_free   = !req_valid || req_ready;

  always_ff @(posedge clk) begin
    if (port_reset)
      req_valid <= 1'b0;
    else if (output_free)
      req_valid <= skid_valid || push;
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        req_addr      <= skid_addr;
        req_context   <= skid_context;
        req_candidate <= skid_candidate;
        req_overflow  <= skid_overflow;
      end else if (push) begin
        req_addr      <= push_addr;
        req_context   <= push_context;
        req_candidate <= push_candidate;
        req_overflow  <= push_overflow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (output_free)
      skid_valid <= skid_valid && push;
    else
      skid_valid <= skid_valid || push;
  end

  // An empty skid copies every pushed word, so its load enable does not wait
  // for req_ready, a late input
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_addr      <= push_addr;
      skid_context   <= push_context;
      skid_candidate <= push_candidate;
      skid_overflow  <= push_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      count_overflow_read <= 1'b0;
    else
      count_overflow_read <= req_valid && req_ready && req_overflow;
  end

  // ===========================================================================
  // Overflow queue
  // ===========================================================================

  logic [127:0] overflow_key       [OVERFLOW_DEPTH];
  logic [15:0]  overflow_tag       [OVERFLOW_DEPTH];
  logic [2:0]   overflow_table     [OVERFLOW_DEPTH];
  logic         overflow_hopscotch [OVERFLOW_DEPTH];
  logic [1:0]   overflow_hops      [OVERFLOW_DEPTH];
  logic [31:0]  overflow_index     [OVERFLOW_DEPTH];
  logic [2:0]   overflow_count;
  logic [2:0]   overflow_reserved;
  logic [2:0]   overflow_free;

  logic released;
  logic held_follow;
  logic held_take;
  logic overflow_push;
  logic overflow_pop;

  assign overflow_free  = 3'(OVERFLOW_DEPTH) - overflow_count - overflow_reserved;
  assign overflow_space = overflow_free != '0;

  assign released      = out_side[8];
  assign held_follow   = out_valid && !out_final && !released;
  // A same-cycle R0 reservation is counted as made, so the take does not wait
  // for the R0 decision
  assign held_take     = held_follow && overflow_free >= 3'd2;
  assign overflow_push = (out_valid && !out_final && released) || held_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count    <= '0;
      overflow_reserved <= '0;
    end else begin
      overflow_count    <= overflow_count + 3'(overflow_push) - 3'(overflow_pop);
      overflow_reserved <= overflow_reserved + 3'(reserve) - 3'(out_valid && released);
    end
  end

  always_ff @(posedge clk) begin
    if (overflow_pop) begin
      for (int entry = 0; entry < OVERFLOW_DEPTH - 1; entry++) begin
        overflow_key[entry]       <= overflow_key[entry + 1];
        overflow_tag[entry]       <= overflow_tag[entry + 1];
        overflow_table[entry]     <= overflow_table[entry + 1];
        overflow_hopscotch[entry] <= overflow_hopscotch[entry + 1];
        overflow_hops[entry]      <= overflow_hops[entry + 1];
        overflow_index[entry]     <= overflow_index[entry + 1];
      end
    end
    if (overflow_push) begin
      overflow_key[2'(overflow_count - 3'(overflow_pop))]       <= out_key;
      overflow_tag[2'(overflow_count - 3'(overflow_pop))]       <= out_tag;
      overflow_table[2'(overflow_count - 3'(overflow_pop))]     <= out_table;
      overflow_hopscotch[2'(overflow_count - 3'(overflow_pop))] <= out_hopscotch;
      overflow_hops[2'(overflow_count - 3'(overflow_pop))]      <= out_next_hops;
      overflow_index[2'(overflow_count - 3'(overflow_pop))]     <= out_next_index;
    end
  end

  // A held context that finds the overflow queue full keeps its context: its
  // record is rewritten as an overflow read and the read waits in the map.
  assign park_valid   = held_follow && !held_take;
  assign park_context = out_side[7:0];
  assign park_data    = record_word(out_tag, out_table, out_hopscotch, 1'b1, out_next_hops,
                                    out_next_index, 32'b0);

  // ===========================================================================
  // Parked overflow reads
  // ===========================================================================

  logic [255:0] pending;
  logic [15:0]  pending_group_any;
  logic [3:0]   pending_group_first [16];
  logic [3:0]   pending_first_group;
  logic         pending_search_valid;
  logic [7:0]   pending_search_context;

  for (genvar group = 0; group < 16; group++) begin : g_pending_group
    assign pending_group_any[group] = pending[16*group +: 16] != '0;
    always_comb begin
      pending_group_first[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (pending[16*group + bit_index])
          pending_group_first[group] = 4'(bit_index);
      end
    end
  end

  always_comb begin
    pending_first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (pending_group_any[group])
        pending_first_group = 4'(group);
    end
  end

  assign pending_search_valid   = pending_group_any != '0;
  assign pending_search_context = {pending_first_group,
                                   pending_group_first[pending_first_group]};

  typedef enum logic [1:0] {
    UNPARK_IDLE,
    UNPARK_WAIT,
    UNPARK_READ,
    UNPARK_READY
  } unpark_t;

  unpark_t     unpark_state;
  logic        unpark_take;
  logic        parked_push;
  logic [2:0]  parked_table;
  logic [31:0] parked_index;

  assign unpark_take  = unpark_state == UNPARK_IDLE && pending_search_valid;
  assign unpark_valid = unpark_state == UNPARK_WAIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      unpark_state <= UNPARK_IDLE;
    end else begin
      case (unpark_state)
        UNPARK_IDLE:
          if (unpark_take)
            unpark_state <= UNPARK_WAIT;
        UNPARK_WAIT:
          if (unpark_grant)
            unpark_state <= UNPARK_READ;
        UNPARK_READ:
          if (unpark_done)
            unpark_state <= UNPARK_READY;
        UNPARK_READY:
          if (parked_push)
            unpark_state <= UNPARK_IDLE;
        default:
          unpark_state <= UNPARK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (unpark_take)
      unpark_context <= pending_search_context;
  end

  always_ff @(posedge clk) begin
    if (unpark_state == UNPARK_READ && unpark_done) begin
      parked_table <= unpark_data[18:16];
      parked_index <= unpark_data[54:23];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      if (unpark_take)
        pending[pending_search_context] <= 1'b0;
      if (park_valid)
        pending[park_context] <= 1'b1;
    end
  end

  // ===========================================================================
  // Free map and allocation hint
  // ===========================================================================

  logic [255:0] free_map;
  logic [15:0]  free_group_any;
  logic [3:0]   free_group_first [16];
  logic [3:0]   free_first_group;
  logic         free_search_valid;
  logic [7:0]   free_search_context;

  for (genvar group = 0; group < 16; group++) begin : g_free_group
    assign free_group_any[group] = free_map[16*group +: 16] != '0;
    always_comb begin
      free_group_first[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (free_map[16*group + bit_index])
          free_group_first[group] = 4'(bit_index);
      end
    end
  end

  always_comb begin
    free_first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (free_group_any[group])
        free_first_group = 4'(group);
    end
  end

  assign free_search_valid   = free_group_any != '0;
  assign free_search_context = {free_first_group, free_group_first[free_first_group]};

  logic       hint_valid;
  logic [7:0] hint;
  logic       allocate;
  logic       hint_open;
  logic       hint_from_release;
  logic       hint_from_search;

  // A context released at R0 goes straight into an empty hint, so that it can
  // be attached again in the next cycle.
  assign hint_open         = !hint_valid || allocate;
  assign hint_from_release = hint_open && context_release_valid;
  assign hint_from_search  = hint_open && !context_release_valid && free_search_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hint_valid <= 1'b0;
    end else if (hint_open) begin
      hint_valid <= context_release_valid || free_search_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_from_release)
      hint <= context_release_context;
    else if (hint_from_search)
      hint <= free_search_context;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (hint_from_search)
        free_map[free_search_context] <= 1'b0;
      if (context_release_valid && !hint_from_release)
        free_map[context_release_context] <= 1'b1;
      if (result_release_valid)
        free_map[result_release_context] <= 1'b1;
      if (unpark_release_valid)
        free_map[unpark_release_context] <= 1'b1;
      if (held_take)
        free_map[out_side[7:0]] <= 1'b1;
    end
  end

  // ===========================================================================
  // Attach (L4)
  // ===========================================================================

  logic        second_valid;
  logic [63:0] second_addr;
  logic [7:0]  second_context;
  logic        internal;
  logic        external;
  logic        attach_open;
  logic [63:0] overflow_addr;
  logic [63:0] overflow_addr_q;
  logic        overflow_addr_ok;
  logic        source_parked;

  // Order: second request, parked overflow read, internal lookup, external lookup
  assign attach_open = request_space && !second_valid && unpark_state == UNPARK_IDLE
                       && attach_allowed && hint_valid;
  assign internal    = attach_open && overflow_count != '0 && overflow_addr_ok;
  assign external    = attach_open && overflow_count == '0 && l3_valid && l3_enabled;
  assign allocate    = internal || external;
  assign parked_push = request_space && !second_valid && unpark_state == UNPARK_READY
                       && overflow_addr_ok;

  assign overflow_pop = internal;

  assign base_table = unpark_state == UNPARK_READY ? parked_table : overflow_table[0];

  // The overflow address takes two cycles ahead of its request: the table
  // base is registered, then summed. It is good once its source (the parked
  // read, or the queue's head) has held still for both.
  logic [56:0] overflow_base_q;
  logic [31:0] overflow_index_q;
  logic        source_steady;
  logic        source_steady_q;

  assign source_parked = unpark_state == UNPARK_READY;
  assign source_steady = source_parked ? !parked_push
                                       : !(unpark_state == UNPARK_READ && unpark_done)
                                         && overflow_count != '0 && !overflow_pop;

  always_ff @(posedge clk) begin
    overflow_base_q  <= base_addr[63:7];
    overflow_index_q <= source_parked ? parked_index : overflow_index[0];
  end

  assign overflow_addr = {overflow_base_q + {25'b0, overflow_index_q}, 7'b0};

  always_ff @(posedge clk) begin
    overflow_addr_q <= overflow_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      source_steady_q  <= 1'b0;
      overflow_addr_ok <= 1'b0;
    end else begin
      source_steady_q  <= source_steady;
      overflow_addr_ok <= source_steady && source_steady_q;
    end
  end

  assign push = (request_space && second_valid) || parked_push || allocate;

  always_comb begin
    push_overflow = 1'b0;
    if (second_valid) begin
      push_addr      = second_addr;
      push_context   = second_context;
      push_candidate = 1'b1;
    end else if (parked_push) begin
      push_addr      = overflow_addr_q;
      push_context   = unpark_context;
      push_candidate = 1'b0;
      push_overflow  = 1'b1;
    end else if (internal) begin
      push_addr      = overflow_addr_q;
      push_context   = hint;
      push_candidate = 1'b0;
      push_overflow  = 1'b1;
    end else begin
      push_addr      = l3_addr0;
      push_context   = hint;
      push_candidate = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else if (external)
      second_valid <= 1'b1;
    else if (request_space)
      second_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (external) begin
      second_addr    <= l3_addr1;
      second_context <= hint;
    end
  end

  assign attach_valid    = allocate || parked_push;
  assign attach_context  = parked_push ? unpark_context : hint;
  assign attach_overflow = !external;

  assign write_valid   = allocate;
  assign write_context = hint;
  assign write_key     = internal ? overflow_key[0] : l3_key;
  assign write_record  = internal ? record_word(overflow_tag[0], overflow_table[0],
                                                overflow_hopscotch[0], 1'b1, overflow_hops[0],
                                                overflow_index[0], 32'b0)
                                  : record_word(l3_tag, l3_table, l3_hopscotch, 1'b0, 2'b0,
                                                l3_index0, l3_index1);

  // ===========================================================================
  // Lookup queue handshake
  // ===========================================================================

  assign disabled_valid = l3_valid && !l3_enabled;
  assign disabled_tag   = l3_tag;
  assign l3_ready       = external || (disabled_valid && disabled_ready);

endmodule

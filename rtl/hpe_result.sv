// =============================================================================
// hpe_result.sv
// Result queue, parked results and the result port
// =============================================================================

module hpe_result (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // Reservation of an early release at R0
  input  logic         reserve,
  output logic         result_space,

  // Join outcome (R4)
  input  logic         out_valid,
  input  logic [8:0]   out_side,
  input  logic         out_final,
  input  logic         out_hit,
  input  logic [2:0]   out_slot,
  input  logic [63:0]  out_pointer,
  input  logic [31:0]  out_bucket,
  input  logic [1:0]   out_hops,
  input  logic [1:0]   out_status,
  input  logic [15:0]  out_tag,

  // Lookups to a disabled table
  input  logic         disabled_valid,
  input  logic [15:0]  disabled_tag,
  output logic         disabled_ready,

  // Park writes and parked-word reads
  output logic         park_valid,
  output logic [7:0]   park_context,
  output logic [127:0] park_data,
  output logic         unpark_valid,
  output logic [7:0]   unpark_context,
  input  logic         unpark_grant,
  input  logic         unpark_done,
  // The spare bits of a parked result word are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] unpark_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Context releases
  output logic         release_valid,
  output logic [7:0]   release_context,
  output logic         unpark_release_valid,
  output logic [7:0]   unpark_release_context,

  // Result port
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_hit,
  output logic [63:0]  result_pointer,
  output logic [2:0]   result_slot,
  output logic [1:0]   result_hops,
  output logic [1:0]   result_status,
  output logic [31:0]  result_bucket,
  output logic [15:0]  result_tag,

  // Counts
  output logic         count_result,
  output logic         count_hit,
  output logic         count_hop_limit,
  output logic         count_disabled
);

  localparam int DEPTH = 4;
  localparam int WORD  = 120;

  localparam logic [1:0] STATUS_HOP_LIMIT = 2'd1;
  localparam logic [1:0] STATUS_DISABLED  = 2'd2;

  // Result word: {tag, bucket, status, hops, slot, pointer, hit}
  function automatic logic [WORD-1:0] pack(logic        hit,
                                           logic [63:0] pointer,
                                           logic [2:0]  slot,
                                           logic [1:0]  hops,
                                           logic [1:0]  status,
                                           logic [31:0] bucket,
                                           logic [15:0] tag);
    return {tag, bucket, status, hops, slot, pointer, hit};
  endfunction

  // ===========================================================================
  // Space accounting
  // ===========================================================================

  logic [2:0] used;
  logic [2:0] reserved;
  logic [2:0] free_count;

  logic released;
  logic held_final;
  logic held_take;
  logic unpark_take;
  logic disabled_take;
  logic outcome_enqueue;
  logic hold_valid;
  logic hold_move;
  logic enqueue;
  logic deliver;

  assign free_count   = 3'(DEPTH) - used - reserved;
  assign result_space = free_count != '0;

  assign released        = out_side[8];
  assign held_final      = out_valid && out_final && !released;
  // Takes below count a same-cycle R0 reservation as made, so that they do not
  // wait for the R0 decision, the longest logic of the response pipeline
  assign held_take       = held_final && free_count >= 3'd2;
  assign outcome_enqueue = out_valid && out_final && (released || held_take);

  // ===========================================================================
  // Parking
  // ===========================================================================

  // Parked word: tag, hops and bucket stay where the record keeps tag, hops
  // and index0.
  assign park_valid   = held_final && !held_take;
  assign park_context = out_side[7:0];
  assign park_data    = {3'b0, out_status, out_slot, out_hit, out_pointer, out_bucket,
                         out_hops, 5'b0, out_tag};

  assign release_valid   = held_take;
  assign release_context = out_side[7:0];

  // ===========================================================================
  // Pending map and search
  // ===========================================================================

  logic [255:0] pending;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [3:0]   first_group;
  logic         search_valid;
  logic [7:0]   search_context;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_any[group] = pending[16*group +: 16] != '0;
    always_comb begin
      group_first[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (pending[16*group + bit_index])
          group_first[group] = 4'(bit_index);
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group])
        first_group = 4'(group);
    end
  end

  assign search_valid   = group_any != '0;
  assign search_context = {first_group, group_first[first_group]};

  // ===========================================================================
  // Parked-result read
  // ===========================================================================

  typedef enum logic [1:0] {
    UNPARK_IDLE,
    UNPARK_WAIT,
    UNPARK_READ
  } unpark_t;

  unpark_t unpark_state;

  assign unpark_valid = unpark_state == UNPARK_WAIT;
  assign unpark_take  = unpark_state == UNPARK_IDLE && search_valid
                        && free_count >= 3'd3;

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
            unpark_state <= UNPARK_IDLE;
        default:
          unpark_state <= UNPARK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (unpark_take)
      unpark_context <= search_context;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      if (unpark_take)
        pending[search_context] <= 1'b0;
      if (park_valid)
        pending[park_context] <= 1'b1;
    end
  end

  assign unpark_release_valid   = unpark_state == UNPARK_READ && unpark_done;
  assign unpark_release_context = unpark_context;

  // The read-back word waits here for a cycle with no outcome to enqueue
  logic [WORD-1:0] hold_word;

  always_ff @(posedge clk) begin
    if (reset)
      hold_valid <= 1'b0;
    else if (unpark_release_valid)
      hold_valid <= 1'b1;
    else if (hold_move)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (unpark_release_valid)
      hold_word <= pack(unpark_data[119], unpark_data[118:55], unpark_data[122:120],
                        unpark_data[22:21], unpark_data[124:123], unpark_data[54:23],
                        unpark_data[15:0]);
  end

  assign hold_move = hold_valid && !outcome_enqueue;

  // ===========================================================================
  // Disabled-table results
  // ===========================================================================

  // A disabled-table result waits in a register of its own, so that the issue
  // unit's ready does not depend on this cycle's reservations
  logic        disabled_hold;
  logic [15:0] disabled_hold_tag;

  assign disabled_take  = disabled_hold && !outcome_enqueue && !hold_valid
                          && free_count > 3'd1 + 3'(held_take) + 3'(unpark_take);
  assign disabled_ready = !disabled_hold;

  always_ff @(posedge clk) begin
    if (reset)
      disabled_hold <= 1'b0;
    else if (disabled_valid && disabled_ready)
      disabled_hold <= 1'b1;
    else if (disabled_take)
      disabled_hold <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (disabled_valid && disabled_ready)
      disabled_hold_tag <= disabled_tag;
  end

  // ===========================================================================
  // Queue: output register and three entries behind it
  // ===========================================================================

  logic [WORD-1:0] enqueue_word;
  logic [WORD-1:0] output_word;
  logic [WORD-1:0] fifo_word [DEPTH-1];
  logic [1:0]      fifo_count;
  logic            output_free;
  logic            fifo_pop;

  always_comb begin
    if (outcome_enqueue)
      enqueue_word = pack(out_hit, out_pointer, out_slot, out_hops, out_status, out_bucket,
                          out_tag);
    else if (hold_valid)
      enqueue_word = hold_word;
    else
      enqueue_word = pack(1'b0, 64'b0, 3'b0, 2'b0, STATUS_DISABLED, 32'b0, disabled_hold_tag);
  end

  assign enqueue     = outcome_enqueue || hold_move || disabled_take;
  assign deliver     = result_valid && result_ready;
  assign output_free = !result_valid || result_ready;
  assign fifo_pop    = output_free && fifo_count != '0;

  always_ff @(posedge clk) begin
    if (port_reset)
      result_valid <= 1'b0;
    else if (output_free)
      result_valid <= fifo_count != '0 || enqueue;
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (fifo_count != '0)
        output_word <= fifo_word[0];
      else if (enqueue)
        output_word <= enqueue_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fifo_count <= '0;
    else
      fifo_count <= fifo_count - 2'(fifo_pop) + 2'(enqueue && !(output_free && fifo_count == '0));
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      for (int entry = 0; entry < DEPTH - 2; entry++)
        fifo_word[entry] <= fifo_word[entry + 1];
    end
    if (enqueue && !(output_free && fifo_count == '0))
      fifo_word[fifo_count - 2'(fifo_pop)] <= enqueue_word;
  end

  assign {result_tag, result_bucket, result_status, result_hops, result_slot, result_pointer,
          result_hit} = output_word;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      used     <= '0;
      reserved <= '0;
    end else begin
      used     <= used + 3'(outcome_enqueue) + 3'(unpark_release_valid)
                  + 3'(disabled_take) - 3'(deliver);
      reserved <= reserved + 3'(reserve) + 3'(unpark_take)
                  - 3'(out_valid && released) - 3'(unpark_release_valid);
    end
  end

  // ===========================================================================
  // Counts
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      count_result    <= 1'b0;
      count_hit       <= 1'b0;
      count_hop_limit <= 1'b0;
      count_disabled  <= 1'b0;
    end else begin
      count_result    <= deliver;
      count_hit       <= deliver && result_hit;
      count_hop_limit <= deliver && result_status == STATUS_HOP_LIMIT;
      count_disabled  <= deliver && result_status == STATUS_DISABLED;
    end
  end

endmodule

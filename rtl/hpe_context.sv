// =============================================================================
// hpe_context.sv
// Response register, context flags and release decision
// =============================================================================

module hpe_context #(
  parameter int DRAIN_CYCLES = 2048
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // Response port
  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [7:0]   rsp_context,
  input  logic         rsp_candidate,
  input  logic [511:0] rsp_data,

  // Attach from the issue unit
  input  logic         attach_valid,
  input  logic [7:0]   attach_context,
  input  logic         attach_overflow,

  // Request port, for the reads that it accepts
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [7:0]   req_context,
  input  logic         req_candidate,

  // Queue space for an early release
  input  logic         result_space,
  input  logic         overflow_space,

  // Response register (R0)
  output logic         r0_valid,
  output logic         r0_last,
  output logic [511:0] r0_data,

  // Bucket memory command
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [7:0]   cmd_context,
  output logic         cmd_beat,

  // Join start, with {released, context} as side band
  output logic         start,
  output logic         start_overflow,
  output logic         start_candidate,
  output logic [8:0]   start_side,

  // Release and queue reservation
  output logic         release_valid,
  output logic [7:0]   release_context,

  // Lookup acceptance and beat counts
  output logic         accept_enable,
  output logic         count_stray_beat,
  output logic         count_drain_beat
);

  // ===========================================================================
  // Response register
  // ===========================================================================

  logic [7:0]   r0_context;
  logic [255:0] r0_select;
  logic         r0_candidate;

  always_ff @(posedge clk) begin
    if (port_reset)
      r0_valid <= 1'b0;
    else
      r0_valid <= rsp_valid;
  end

  // The beat registers load in every cycle and r0_valid qualifies them, so
  // rsp_valid, a late input, drives no load enable of 523 flops
  always_ff @(posedge clk) begin
    r0_last      <= rsp_last;
    r0_context   <= rsp_context;
    r0_candidate <= rsp_candidate;
    r0_data      <= rsp_data;
  end

  // The context also loads decoded, one line per entry, and these lines
  // select the context flags at R0. Selected by the eight context bits, each
  // flag read was a 256-to-1 multiplexer behind a fan-out of over 600 on the
  // path that enables the bucket store's write data. A flag read is now an
  // AND-OR of the arrays with registered lines of fan-out five. The decode
  // stays before the edge, because rsp_context arrives at half the period.
  always_ff @(posedge clk) begin
    r0_select <= 256'(1) << rsp_context;
  end

  // ===========================================================================
  // Drain window
  // ===========================================================================

  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  logic [DRAIN_WIDTH-1:0] drain_count;
  logic                   draining;

  assign draining = drain_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count   <= DRAIN_WIDTH'(DRAIN_CYCLES);
      accept_enable <= 1'b0;
    end else begin
      if (draining)
        drain_count <= drain_count - 1'b1;
      accept_enable <= !draining;
    end
  end

  // ===========================================================================
  // Context flags
  // ===========================================================================

  // expect0/expect1: the candidate's bucket is still to come, from the attach
  // until its beat 0. outstanding0/outstanding1: the candidate's read has been
  // accepted on req_ and its beat 0 has not arrived (Natrolite-HPE Interface,
  // section 9). A beat 0 is taken only for an outstanding read, and the join
  // waits for the other bucket while that one is expected, since a bucket can
  // return before the pair's second request is accepted. Each test reads one
  // array at R0.
  logic [255:0] expect0;
  logic [255:0] expect1;
  logic [255:0] outstanding0;
  logic [255:0] outstanding1;
  logic [255:0] overflow;

  logic entry_expect0;
  logic entry_expect1;
  logic entry_outstanding0;
  logic entry_outstanding1;
  logic entry_overflow;

  assign entry_expect0      = |(expect0 & r0_select);
  assign entry_expect1      = |(expect1 & r0_select);
  assign entry_outstanding0 = |(outstanding0 & r0_select);
  assign entry_outstanding1 = |(outstanding1 & r0_select);
  assign entry_overflow     = |(overflow & r0_select);

  // The request port's transfer, registered: req_ready is a late input and
  // drives only these flops. A read accepted at an edge is outstanding from
  // the next, which is the earliest edge at which its beat 0 can be sampled.
  logic       accepted_valid;
  logic [7:0] accepted_context;
  logic       accepted_candidate;

  always_ff @(posedge clk) begin
    if (reset)
      accepted_valid <= 1'b0;
    else
      accepted_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) begin
    accepted_context   <= req_context;
    accepted_candidate <= req_candidate;
  end

  // ===========================================================================
  // Test at R0
  // ===========================================================================

  logic beat0;
  logic beat1;
  logic expected;
  logic other_expected;
  logic store;
  logic join_start;
  logic beat1_follows;
  logic beat1_write;

  logic       previous_valid;
  logic       previous_store;
  logic [7:0] previous_context;
  logic       previous_candidate;

  assign beat0          = r0_valid && !draining && !r0_last;
  assign beat1          = r0_valid && !draining && r0_last;
  assign expected       = r0_candidate ? entry_outstanding1 : entry_outstanding0;
  assign other_expected = r0_candidate ? entry_expect0 : entry_expect1;
  assign store          = beat0 && expected && !entry_overflow && other_expected;
  assign join_start     = beat0 && expected && (entry_overflow || !other_expected);

  assign beat1_follows  = beat1 && previous_valid && previous_context == r0_context
                          && previous_candidate == r0_candidate;
  assign beat1_write    = beat1_follows && previous_store;

  always_ff @(posedge clk) begin
    if (reset)
      previous_valid <= 1'b0;
    else
      previous_valid <= store || join_start;
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      previous_store     <= store;
      previous_context   <= r0_context;
      previous_candidate <= r0_candidate;
    end
  end

  // ===========================================================================
  // Update at the end of R0
  // ===========================================================================

  // The issue unit attaches only free or parked contexts, whose reads have
  // all been accepted and answered, so an attach meets neither an R0 update
  // nor an acceptance on one context. An attach clears the outstanding flags
  // all the same, so that no earlier read's flag outlives it.
  always_ff @(posedge clk) begin
    if (reset) begin
      expect0      <= '0;
      expect1      <= '0;
      outstanding0 <= '0;
      outstanding1 <= '0;
      overflow     <= '0;
    end else begin
      for (int entry = 0; entry < 256; entry++) begin
        if (beat0 && expected && r0_select[entry]) begin
          if (r0_candidate) begin
            expect1[entry]      <= 1'b0;
            outstanding1[entry] <= 1'b0;
          end else begin
            expect0[entry]      <= 1'b0;
            outstanding0[entry] <= 1'b0;
          end
        end
      end
      if (accepted_valid) begin
        if (accepted_candidate)
          outstanding1[accepted_context] <= 1'b1;
        else
          outstanding0[accepted_context] <= 1'b1;
      end
      if (attach_valid) begin
        expect0[attach_context]      <= 1'b1;
        expect1[attach_context]      <= !attach_overflow;
        outstanding0[attach_context] <= 1'b0;
        outstanding1[attach_context] <= 1'b0;
        overflow[attach_context]     <= attach_overflow;
      end
    end
  end

  // ===========================================================================
  // Bucket memory command, join start, release
  // ===========================================================================

  logic released;

  assign released = join_start && result_space && overflow_space;

  assign cmd_valid   = store || beat1_write || (join_start && !entry_overflow);
  assign cmd_write   = store || beat1_write;
  assign cmd_context = r0_context;
  assign cmd_beat    = r0_last;

  assign start           = join_start;
  assign start_overflow  = entry_overflow;
  assign start_candidate = r0_candidate;
  assign start_side      = {released, r0_context};

  assign release_valid   = released;
  assign release_context = r0_context;

  // ===========================================================================
  // Beat counts
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      count_stray_beat <= 1'b0;
      count_drain_beat <= 1'b0;
    end else begin
      count_stray_beat <= (beat0 && !expected) || (beat1 && !beat1_follows);
      count_drain_beat <= r0_valid && draining;
    end
  end

endmodule

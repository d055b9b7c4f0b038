// =============================================================================
// hpe_regs.sv
// Table descriptors, counters and core side of APB crossing
// =============================================================================

module hpe_regs (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Descriptors
  output logic [7:0]      table_enable,
  output logic [7:0]      table_hopscotch,
  output logic [8*64-1:0] table_base,
  output logic [8*32-1:0] table_mask,
  output logic [8*32-1:0] table_seed0,
  output logic [8*32-1:0] table_seed1,

  // Count pulses
  input  logic            count_lookup,
  input  logic            count_result,
  input  logic            count_hit,
  input  logic            count_overflow_read,
  input  logic            count_hop_limit,
  input  logic            count_stray_beat,
  input  logic            count_drain_beat,
  input  logic            count_disabled,

  // Crossing from the APB bridge
  input  logic            bridge_req,
  input  logic            bridge_write,
  input  logic [11:0]     bridge_addr,
  input  logic [31:0]     bridge_wdata,
  output logic            bridge_ack,
  output logic [31:0]     bridge_rdata,
  output logic            bridge_error
);

  // ===========================================================================
  // Request crossing
  // ===========================================================================

  logic request;
  logic armed;
  logic access;

  // The synchronizer has no reset so that a request left up across a core reset is seen
  hpe_sync u_req_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (bridge_req),
    .q     (request)
  );

  // After a core reset, wait for the request to fall, because the bridge abandons a
  // crossing that was in flight and the request may still be up when the reset ends
  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b0;
    else if (!request)
      armed <= 1'b1;
  end

  // Perform the access once per request, then hold the acknowledge until the request falls
  assign access = request && armed && !bridge_ack;

  always_ff @(posedge clk) begin
    if (reset)
      bridge_ack <= 1'b0;
    else
      bridge_ack <= request && armed;
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================

  logic       table_space;
  logic [2:0] table_number;
  logic [2:0] table_word;
  logic       id_hit;
  logic       counter_space;
  logic [2:0] counter_number;
  logic       aligned;
  logic       decode_error;

  assign aligned        = bridge_addr[1:0] == 2'b00;
  assign table_space    = aligned && bridge_addr[11:8] == 4'h0;
  assign table_number   = bridge_addr[7:5];
  assign table_word     = bridge_addr[4:2];
  assign id_hit         = aligned && bridge_addr == 12'h100;
  assign counter_space  = aligned && bridge_addr[11:5] == 7'b0010_000;
  assign counter_number = bridge_addr[4:2];
  assign decode_error   = !(table_space || ((id_hit || counter_space) && !bridge_write));

  // ===========================================================================
  // Descriptors
  // ===========================================================================

  for (genvar t = 0; t < 8; t++) begin : g_table
    logic        table_write;
    logic        gated_clk;
    logic        enable_bit;
    logic        hopscotch_bit;
    logic [31:0] mask;
    logic [24:0] base_low;
    logic [31:0] base_high;
    logic [31:0] seed0;
    logic [31:0] seed1;

    assign table_write = access && bridge_write && table_space && table_number == t;

    // Reset is part of the enable so that the registers clear while idle
    hpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || table_write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        enable_bit    <= 1'b0;
        hopscotch_bit <= 1'b0;
        mask          <= '0;
        base_low      <= '0;
        base_high     <= '0;
        seed0         <= '0;
        seed1         <= '0;
      end else begin
        case (table_word)
          3'd0: begin
            enable_bit    <= bridge_wdata[0];
            hopscotch_bit <= bridge_wdata[1];
          end
          3'd1: mask      <= bridge_wdata;
          3'd2: base_low  <= bridge_wdata[31:7];
          3'd3: base_high <= bridge_wdata;
          3'd4: seed0     <= bridge_wdata;
          3'd5: seed1     <= bridge_wdata;
          default: ;
        endcase
      end
    end

    assign table_enable[t]         = enable_bit;
    assign table_hopscotch[t]      = hopscotch_bit;
    assign table_base[t*64 +: 64]  = {base_high, base_low, 7'b0};
    assign table_mask[t*32 +: 32]  = mask;
    assign table_seed0[t*32 +: 32] = seed0;
    assign table_seed1[t*32 +: 32] = seed1;
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [7:0]  count_pulse;
  logic [31:0] counter [8];

  assign count_pulse = {count_disabled,
                        count_drain_beat,
                        count_stray_beat,
                        count_hop_limit,
                        count_overflow_read,
                        count_hit,
                        count_result,
                        count_lookup};

  for (genvar c = 0; c < 8; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset)
        counter[c] <= '0;
      else if (count_pulse[c])
        counter[c] <= counter[c] + 32'd1;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] table_read;
  logic [31:0] read_data;

  always_comb begin
    case (table_word)
      3'd0:    table_read = {30'b0, table_hopscotch[table_number], table_enable[table_number]};
      3'd1:    table_read = table_mask[table_number*32 +: 32];
      3'd2:    table_read = table_base[table_number*64 +: 32];
      3'd3:    table_read = table_base[table_number*64+32 +: 32];
      3'd4:    table_read = table_seed0[table_number*32 +: 32];
      3'd5:    table_read = table_seed1[table_number*32 +: 32];
      default: table_read = '0;
    endcase
  end

  always_comb begin
    if (decode_error || bridge_write)
      read_data = '0;
    else if (table_space)
      read_data = table_read;
    else if (id_hit)
      read_data = 32'h4850_4531;
    else
      read_data = counter[counter_number];
  end

  // No reset here, so that a read acknowledged just before a core reset keeps its data
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_rdata <= read_data;
      bridge_error <= decode_error;
    end
  end

endmodule

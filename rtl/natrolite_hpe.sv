// =============================================================================
// natrolite_hpe.sv
// Remote hash-table probe engine, top level
// =============================================================================

module natrolite_hpe #(
  parameter int SLOT_COMPARATORS = 8,
  parameter int DRAIN_CYCLES     = 2048
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Lookup port
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [127:0] lookup_key,
  input  logic [2:0]   lookup_table,
  input  logic [15:0]  lookup_tag,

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

  // Read request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_addr,
  output logic [7:0]   req_context,
  output logic         req_candidate,

  // Read response port
  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [7:0]   rsp_context,
  input  logic         rsp_candidate,
  input  logic [511:0] rsp_data,

  // Register port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_port_reset;
  logic core_reset;
  logic apb_port_reset;
  logic apb_reset;

  hpe_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (core_port_reset),
    .logic_reset (core_reset)
  );

  hpe_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .scan_mode   (scan_mode),
    .port_reset  (apb_port_reset),
    .logic_reset (apb_reset)
  );

  // ===========================================================================
  // Registers and the APB bridge
  // ===========================================================================

  logic [7:0]      table_enable;
  logic [7:0]      table_hopscotch;
  logic [8*64-1:0] table_base;
  logic [8*32-1:0] table_mask;
  logic [8*32-1:0] table_seed0;
  logic [8*32-1:0] table_seed1;

  logic            count_lookup;
  logic            count_result;
  logic            count_hit;
  logic            count_overflow_read;
  logic            count_hop_limit;
  logic            count_stray_beat;
  logic            count_drain_beat;
  logic            count_disabled;

  logic            bridge_req;
  logic            bridge_write;
  logic [11:0]     bridge_addr;
  logic [31:0]     bridge_wdata;
  logic            bridge_ack;
  logic [31:0]     bridge_rdata;
  logic            bridge_error;

  hpe_regs u_regs (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .table_enable        (table_enable),
    .table_hopscotch     (table_hopscotch),
    .table_base          (table_base),
    .table_mask          (table_mask),
    .table_seed0         (table_seed0),
    .table_seed1         (table_seed1),
    .count_lookup        (count_lookup),
    .count_result        (count_result),
    .count_hit           (count_hit),
    .count_overflow_read (count_overflow_read),
    .count_hop_limit     (count_hop_limit),
    .count_stray_beat    (count_stray_beat),
    .count_drain_beat    (count_drain_beat),
    .count_disabled      (count_disabled),
    .bridge_req          (bridge_req),
    .bridge_write        (bridge_write),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_rdata        (bridge_rdata),
    .bridge_error        (bridge_error)
  );

  hpe_apb u_apb (
    .pclk         (pclk),
    .reset        (apb_reset),
    .port_reset   (apb_port_reset),
    .core_reset_n (rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  // ===========================================================================
  // Lookup path: L0 to L3
  // ===========================================================================

  logic         accept_enable;
  logic         l3_valid;
  logic         l3_ready;
  logic [127:0] l3_key;
  logic [15:0]  l3_tag;
  logic [2:0]   l3_table;
  logic         l3_enabled;
  logic         l3_hopscotch;
  logic [31:0]  l3_index0;
  logic [31:0]  l3_index1;
  logic [63:0]  l3_addr0;
  logic [63:0]  l3_addr1;
  logic [2:0]   base_table;
  logic [63:0]  base_addr;

  hpe_addr u_addr (
    .clk             (clk),
    .reset           (core_reset),
    .port_reset      (core_port_reset),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_key      (lookup_key),
    .lookup_table    (lookup_table),
    .lookup_tag      (lookup_tag),
    .accept_enable   (accept_enable),
    .table_enable    (table_enable),
    .table_hopscotch (table_hopscotch),
    .table_base      (table_base),
    .table_mask      (table_mask),
    .table_seed0     (table_seed0),
    .table_seed1     (table_seed1),
    .l3_valid        (l3_valid),
    .l3_ready        (l3_ready),
    .l3_key          (l3_key),
    .l3_tag          (l3_tag),
    .l3_table        (l3_table),
    .l3_enabled      (l3_enabled),
    .l3_hopscotch    (l3_hopscotch),
    .l3_index0       (l3_index0),
    .l3_index1       (l3_index1),
    .l3_addr0        (l3_addr0),
    .l3_addr1        (l3_addr1),
    .base_table      (base_table),
    .base_addr       (base_addr)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      count_lookup <= 1'b0;
    else
      count_lookup <= lookup_valid && lookup_ready;
  end

  // ===========================================================================
  // Issue: L4 and the request port
  // ===========================================================================

  logic         disabled_valid;
  logic [15:0]  disabled_tag;
  logic         disabled_ready;
  logic         reserve;
  logic         result_space;
  logic         overflow_space;
  logic         release_valid;
  logic [7:0]   release_context;
  logic         result_release_valid;
  logic [7:0]   result_release_context;
  logic         unpark_release_valid;
  logic [7:0]   unpark_release_context;
  logic         attach_valid;
  logic [7:0]   attach_context;
  logic         attach_overflow;
  logic         attach_allowed;
  logic         write_valid;
  logic [7:0]   write_context;
  logic [127:0] write_key;
  logic [127:0] write_record;
  logic         park_overflow_valid;
  logic [7:0]   park_overflow_context;
  logic [127:0] park_overflow_data;
  logic         park_result_valid;
  logic [7:0]   park_result_context;
  logic [127:0] park_result_data;
  logic         unpark_overflow_valid;
  logic [7:0]   unpark_overflow_context;
  logic         unpark_overflow_grant;
  logic         unpark_overflow_done;
  logic         unpark_result_valid;
  logic [7:0]   unpark_result_context;
  logic         unpark_result_grant;
  logic         unpark_result_done;
  logic [127:0] key;
  logic [127:0] record;

  logic         out_valid;
  logic [8:0]   out_side;
  logic         out_final;
  logic         out_hit;
  logic [2:0]   out_slot;
  logic [63:0]  out_pointer;
  logic [31:0]  out_bucket;
  logic [1:0]   out_hops;
  logic [1:0]   out_status;
  logic [15:0]  out_tag;
  logic [2:0]   out_table;
  logic         out_hopscotch;
  logic [127:0] out_key;
  logic [31:0]  out_next_index;
  logic [1:0]   out_next_hops;

  assign reserve = release_valid;

  hpe_issue u_issue (
    .clk                     (clk),
    .reset                   (core_reset),
    .port_reset              (core_port_reset),
    .l3_valid                (l3_valid),
    .l3_ready                (l3_ready),
    .l3_key                  (l3_key),
    .l3_tag                  (l3_tag),
    .l3_table                (l3_table),
    .l3_enabled              (l3_enabled),
    .l3_hopscotch            (l3_hopscotch),
    .l3_index0               (l3_index0),
    .l3_index1               (l3_index1),
    .l3_addr0                (l3_addr0),
    .l3_addr1                (l3_addr1),
    .base_table              (base_table),
    .base_addr               (base_addr),
    .disabled_valid          (disabled_valid),
    .disabled_tag            (disabled_tag),
    .disabled_ready          (disabled_ready),
    .out_valid               (out_valid),
    .out_side                (out_side),
    .out_final               (out_final),
    .out_tag                 (out_tag),
    .out_table               (out_table),
    .out_hopscotch           (out_hopscotch),
    .out_key                 (out_key),
    .out_next_index          (out_next_index),
    .out_next_hops           (out_next_hops),
    .reserve                 (reserve),
    .overflow_space          (overflow_space),
    .context_release_valid   (release_valid),
    .context_release_context (release_context),
    .result_release_valid    (result_release_valid),
    .result_release_context  (result_release_context),
    .unpark_release_valid    (unpark_release_valid),
    .unpark_release_context  (unpark_release_context),
    .attach_valid            (attach_valid),
    .attach_context          (attach_context),
    .attach_overflow         (attach_overflow),
    .attach_allowed          (attach_allowed),
    .write_valid             (write_valid),
    .write_context           (write_context),
    .write_key               (write_key),
    .write_record            (write_record),
    .park_valid              (park_overflow_valid),
    .park_context            (park_overflow_context),
    .park_data               (park_overflow_data),
    .unpark_valid            (unpark_overflow_valid),
    .unpark_context          (unpark_overflow_context),
    .unpark_grant            (unpark_overflow_grant),
    .unpark_done             (unpark_overflow_done),
    .unpark_data             (record),
    .req_valid               (req_valid),
    .req_ready               (req_ready),
    .req_addr                (req_addr),
    .req_context             (req_context),
    .req_candidate           (req_candidate),
    .count_overflow_read     (count_overflow_read)
  );

  // ===========================================================================
  // Response path: R0 to R5
  // ===========================================================================

  logic         r0_valid;
  logic         r0_last;
  logic [511:0] r0_data;
  logic         cmd_valid;
  logic         cmd_write;
  logic [7:0]   cmd_context;
  logic         cmd_beat;
  logic         start;
  logic         start_overflow;
  logic         start_candidate;
  logic [8:0]   start_side;
  logic [1023:0] gather_data;

  hpe_context #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_context (
    .clk              (clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .rsp_valid        (rsp_valid),
    .rsp_last         (rsp_last),
    .rsp_context      (rsp_context),
    .rsp_candidate    (rsp_candidate),
    .rsp_data         (rsp_data),
    .attach_valid     (attach_valid),
    .attach_context   (attach_context),
    .attach_overflow  (attach_overflow),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_context      (req_context),
    .req_candidate    (req_candidate),
    .result_space     (result_space),
    .overflow_space   (overflow_space),
    .r0_valid         (r0_valid),
    .r0_last          (r0_last),
    .r0_data          (r0_data),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_context      (cmd_context),
    .cmd_beat         (cmd_beat),
    .start            (start),
    .start_overflow   (start_overflow),
    .start_candidate  (start_candidate),
    .start_side       (start_side),
    .release_valid    (release_valid),
    .release_context  (release_context),
    .accept_enable    (accept_enable),
    .count_stray_beat (count_stray_beat),
    .count_drain_beat (count_drain_beat)
  );

  hpe_bucket_store u_bucket_store (
    .clk         (clk),
    .reset       (core_reset),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_context (cmd_context),
    .cmd_beat    (cmd_beat),
    .cmd_data    (r0_data),
    .gather_data (gather_data)
  );

  hpe_key_store u_key_store (
    .clk                     (clk),
    .reset                   (core_reset),
    .read_valid              (start),
    .read_context            (start_side[7:0]),
    .write_valid             (write_valid),
    .write_context           (write_context),
    .write_key               (write_key),
    .write_record            (write_record),
    .park_result_valid       (park_result_valid),
    .park_result_context     (park_result_context),
    .park_result_data        (park_result_data),
    .park_overflow_valid     (park_overflow_valid),
    .park_overflow_context   (park_overflow_context),
    .park_overflow_data      (park_overflow_data),
    .unpark_result_valid     (unpark_result_valid),
    .unpark_result_context   (unpark_result_context),
    .unpark_result_grant     (unpark_result_grant),
    .unpark_result_done      (unpark_result_done),
    .unpark_overflow_valid   (unpark_overflow_valid),
    .unpark_overflow_context (unpark_overflow_context),
    .unpark_overflow_grant   (unpark_overflow_grant),
    .unpark_overflow_done    (unpark_overflow_done),
    .attach_allowed          (attach_allowed),
    .key                     (key),
    .record                  (record)
  );

  hpe_join #(
    .SLOT_COMPARATORS (SLOT_COMPARATORS),
    .SIDE_WIDTH       (9)
  ) u_join (
    .clk             (clk),
    .reset           (core_reset),
    .start           (start),
    .start_overflow  (start_overflow),
    .start_candidate (start_candidate),
    .start_side      (start_side),
    .rsp_valid       (r0_valid),
    .rsp_last        (r0_last),
    .rsp_data        (r0_data),
    .gather_data     (gather_data),
    .record          (record),
    .key             (key),
    .out_valid       (out_valid),
    .out_side        (out_side),
    .out_final       (out_final),
    .out_hit         (out_hit),
    .out_slot        (out_slot),
    .out_pointer     (out_pointer),
    .out_bucket      (out_bucket),
    .out_hops        (out_hops),
    .out_status      (out_status),
    .out_tag         (out_tag),
    .out_table       (out_table),
    .out_hopscotch   (out_hopscotch),
    .out_key         (out_key),
    .out_next_index  (out_next_index),
    .out_next_hops   (out_next_hops)
  );

  hpe_result u_result (
    .clk                    (clk),
    .reset                  (core_reset),
    .port_reset             (core_port_reset),
    .reserve                (reserve),
    .result_space           (result_space),
    .out_valid              (out_valid),
    .out_side               (out_side),
    .out_final              (out_final),
    .out_hit                (out_hit),
    .out_slot               (out_slot),
    .out_pointer            (out_pointer),
    .out_bucket             (out_bucket),
    .out_hops               (out_hops),
    .out_status             (out_status),
    .out_tag                (out_tag),
    .disabled_valid         (disabled_valid),
    .disabled_tag           (disabled_tag),
    .disabled_ready         (disabled_ready),
    .park_valid             (park_result_valid),
    .park_context           (park_result_context),
    .park_data              (park_result_data),
    .unpark_valid           (unpark_result_valid),
    .unpark_context         (unpark_result_context),
    .unpark_grant           (unpark_result_grant),
    .unpark_done            (unpark_result_done),
    .unpark_data            (record),
    .release_valid          (result_release_valid),
    .release_context        (result_release_context),
    .unpark_release_valid   (unpark_release_valid),
    .unpark_release_context (unpark_release_context),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_hit             (result_hit),
    .result_pointer         (result_pointer),
    .result_slot            (result_slot),
    .result_hops            (result_hops),
    .result_status          (result_status),
    .result_bucket          (result_bucket),
    .result_tag             (result_tag),
    .count_result           (count_result),
    .count_hit              (count_hit),
    .count_hop_limit        (count_hop_limit),
    .count_disabled         (count_disabled)
  );

endmodule

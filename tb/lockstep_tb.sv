`timescale 1ns/100fs
// =============================================================================
// lockstep_tb.sv
// Random lockstep simulation of the RTL against a netlist
// =============================================================================

// Both models take the same inputs, and the stimulus follows the RTL's
// outputs. The outputs are sampled in the middle of every clk cycle, after
// the inputs have been driven for the next edge.
//
// Every cycle from the first reset on: lookup_ready, result_valid, req_valid,
// apb_pready and apb_pslverr, which all have a reset.
//
// Only while qualified, because their registers have no reset and start at
// different values in the two models: the result_ fields while result_valid
// is high, req_addr, req_context and req_candidate while req_valid is high,
// and apb_prdata in the cycle that completes an APB read.
//
// Never: scan_out, which the RTL ties to 0 while the netlist drives it from
// the chains. The four-state simulation holds the tie on the synthesized
// netlist.

module lockstep_tb;

  import hpe_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // The pclk edges sit off the 0.1 ps grid of the clk edges, so the two
  // clocks never share a time step and no sample races an edge.
  localparam real CLK_HALF_NS   = 0.463;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_START_NS = 0.1234;
  localparam real SETTLE_NS     = 0.1;

  localparam int CONTEXTS      = 256;
  localparam int KEY_POOL      = 256;
  localparam int COMPARE_START = 100;
  localparam int REPORT_LIMIT  = 20;
  localparam int DRAIN_LIMIT   = 20000;
  localparam int MIN_LATENCY   = 8;

  // A read from before a core reset is answered within 2,000 cycles of its
  // acceptance or never (the transport engine's condition).
  localparam int STALE_LIMIT   = 1990;

  // Least traffic for a pass
  localparam int MIN_LOOKUPS     = 1000;
  localparam int MIN_RESULTS     = 1000;
  localparam int MIN_HITS        = 200;
  localparam int MIN_MISSES      = 200;
  localparam int MIN_OVERFLOW    = 100;
  localparam int MIN_HOP_LIMITS  = 10;
  localparam int MIN_DISABLED    = 10;
  localparam int MIN_READS       = 2000;
  localparam int MIN_STRAYS      = 20;
  localparam int MIN_APB         = 100;
  localparam int MIN_APB_READS   = 50;
  localparam int MIN_APB_ERRORS  = 5;
  localparam int MIN_DRAIN_BEATS = 1;

  localparam bit [11:0] COUNTERS_ADDR = 12'h200;
  localparam bit [11:0] ID_ADDR       = 12'h100;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         lookup_valid = 1'b0;
  logic [127:0] lookup_key = '0;
  logic [2:0]   lookup_table = '0;
  logic [15:0]  lookup_tag = '0;
  logic         result_ready = 1'b0;
  logic         req_ready = 1'b0;
  logic         rsp_valid = 1'b0;
  logic         rsp_last = 1'b0;
  logic [7:0]   rsp_context = '0;
  logic         rsp_candidate = 1'b0;
  logic [511:0] rsp_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  logic         rtl_lookup_ready,   netlist_lookup_ready;
  logic         rtl_result_valid,   netlist_result_valid;
  logic         rtl_result_hit,     netlist_result_hit;
  logic [63:0]  rtl_result_pointer, netlist_result_pointer;
  logic [2:0]   rtl_result_slot,    netlist_result_slot;
  logic [1:0]   rtl_result_hops,    netlist_result_hops;
  logic [1:0]   rtl_result_status,  netlist_result_status;
  logic [31:0]  rtl_result_bucket,  netlist_result_bucket;
  logic [15:0]  rtl_result_tag,     netlist_result_tag;
  logic         rtl_req_valid,      netlist_req_valid;
  logic [63:0]  rtl_req_addr,       netlist_req_addr;
  logic [7:0]   rtl_req_context,    netlist_req_context;
  logic         rtl_req_candidate,  netlist_req_candidate;
  logic [31:0]  rtl_apb_prdata,     netlist_apb_prdata;
  logic         rtl_apb_pready,     netlist_apb_pready;
  logic         rtl_apb_pslverr,    netlist_apb_pslverr;
  logic [16:0]  rtl_scan_out,       netlist_scan_out;

  natrolite_hpe u_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (rtl_lookup_ready),
    .lookup_key     (lookup_key),
    .lookup_table   (lookup_table),
    .lookup_tag     (lookup_tag),
    .result_valid   (rtl_result_valid),
    .result_ready   (result_ready),
    .result_hit     (rtl_result_hit),
    .result_pointer (rtl_result_pointer),
    .result_slot    (rtl_result_slot),
    .result_hops    (rtl_result_hops),
    .result_status  (rtl_result_status),
    .result_bucket  (rtl_result_bucket),
    .result_tag     (rtl_result_tag),
    .req_valid      (rtl_req_valid),
    .req_ready      (req_ready),
    .req_addr       (rtl_req_addr),
    .req_context    (rtl_req_context),
    .req_candidate  (rtl_req_candidate),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_context    (rsp_context),
    .rsp_candidate  (rsp_candidate),
    .rsp_data       (rsp_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (rtl_apb_prdata),
    .apb_pready     (rtl_apb_pready),
    .apb_pslverr    (rtl_apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'b0),
    .scan_out       (rtl_scan_out)
  );

  natrolite_hpe_netlist u_netlist (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (netlist_lookup_ready),
    .lookup_key     (lookup_key),
    .lookup_table   (lookup_table),
    .lookup_tag     (lookup_tag),
    .result_valid   (netlist_result_valid),
    .result_ready   (result_ready),
    .result_hit     (netlist_result_hit),
    .result_pointer (netlist_result_pointer),
    .result_slot    (netlist_result_slot),
    .result_hops    (netlist_result_hops),
    .result_status  (netlist_result_status),
    .result_bucket  (netlist_result_bucket),
    .result_tag     (netlist_result_tag),
    .req_valid      (netlist_req_valid),
    .req_ready      (req_ready),
    .req_addr       (netlist_req_addr),
    .req_context    (netlist_req_context),
    .req_candidate  (netlist_req_candidate),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_context    (rsp_context),
    .rsp_candidate  (rsp_candidate),
    .rsp_data       (rsp_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (netlist_apb_prdata),
    .apb_pready     (netlist_apb_pready),
    .apb_pslverr    (netlist_apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'b0),
    .scan_out       (netlist_scan_out)
  );

  initial forever #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // xorshift64*, so that a seed gives the same run in any simulator
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = random32();
    return value;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ===========================================================================
  // Run state
  // ===========================================================================

  typedef struct {
    bit [7:0]  context_id;
    bit        candidate;
    bit [63:0] address;
    longint    accepted;
    longint    due;
    bit        stale;
  } read_t;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } access_t;

  int          seed;
  longint      traffic_cycles;
  longint      edges;

  // Reset schedule, in clk edges
  longint      first_release;
  longint      apb_first_release;
  longint      core_reset_at;
  longint      core_reset_latest;
  longint      core_reset_length;
  bit          core_reset_with_apb;
  longint      apb_reset_at;
  longint      apb_reset_length;
  longint      core_released_at;
  bit          configure_due;

  bit          comparing;
  bit          traffic;
  bit          draining;
  bit          final_reads_queued;
  bit          finished;
  longint      traffic_end;

  // Phase of the traffic
  longint      phase_end;
  int          lookup_percent;
  int          withdraw_percent;
  int          req_ready_percent;
  int          result_ready_percent;
  int          latency_max;
  int          gap_percent;
  int          stray_percent;
  int          hit_percent;
  int          apb_percent;

  // Lookup source
  bit [127:0]  key_pool [KEY_POOL];
  bit          offer_valid;
  bit [15:0]   next_tag;

  // Table image and transport engine
  table_t      shadow [8];
  bucket_t     image [bit [63:0]];
  read_t       reads [$];
  bit          outstanding [CONTEXTS][2];
  bit          beat1_due;
  bit [7:0]    beat1_context;
  bit          beat1_candidate;
  bit [511:0]  beat1_data;

  // APB master
  access_t     apb_queue [$];
  access_t     apb_current;
  int          apb_state;
  int          apb_wait;

  // Counts
  longint      compared_cycles;
  longint      lookups, results, hits, misses, overflow_results, hop_limits, disabled;
  longint      read_requests, stray_beats, drain_beats;
  longint      apb_accesses, apb_reads, apb_errors;
  longint      result_compares, request_compares, read_compares;
  longint      lookups_since_reset, results_since_reset, lookups_discarded;
  longint      mismatches, errors;

  // ===========================================================================
  // Checks
  // ===========================================================================

  task automatic mismatch(string port, bit [63:0] rtl_value, bit [63:0] netlist_value);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d %s rtl %0h netlist %0h", edges, port, rtl_value, netlist_value);
  endtask

  task automatic error(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d %s", edges, text);
  endtask

  task automatic compare_bit(string port, logic rtl_value, logic netlist_value);
    if (rtl_value !== netlist_value)
      mismatch(port, 64'(rtl_value), 64'(netlist_value));
  endtask

  task automatic compare_word(string port, logic [63:0] rtl_value, logic [63:0] netlist_value);
    if (rtl_value !== netlist_value)
      mismatch(port, rtl_value, netlist_value);
  endtask

  task automatic compare_outputs();
    compare_bit("lookup_ready", rtl_lookup_ready, netlist_lookup_ready);
    compare_bit("result_valid", rtl_result_valid, netlist_result_valid);
    compare_bit("req_valid",    rtl_req_valid,    netlist_req_valid);
    compare_bit("apb_pready",   rtl_apb_pready,   netlist_apb_pready);
    compare_bit("apb_pslverr",  rtl_apb_pslverr,  netlist_apb_pslverr);

    if (rtl_result_valid && netlist_result_valid) begin
      result_compares++;
      compare_bit("result_hit",      rtl_result_hit,     netlist_result_hit);
      compare_word("result_pointer", rtl_result_pointer, netlist_result_pointer);
      compare_word("result_slot",    64'(rtl_result_slot),   64'(netlist_result_slot));
      compare_word("result_hops",    64'(rtl_result_hops),   64'(netlist_result_hops));
      compare_word("result_status",  64'(rtl_result_status), 64'(netlist_result_status));
      compare_word("result_bucket",  64'(rtl_result_bucket), 64'(netlist_result_bucket));
      compare_word("result_tag",     64'(rtl_result_tag),    64'(netlist_result_tag));
    end

    if (rtl_req_valid && netlist_req_valid) begin
      request_compares++;
      compare_word("req_addr",      rtl_req_addr,             netlist_req_addr);
      compare_word("req_context",   64'(rtl_req_context),     64'(netlist_req_context));
      compare_bit("req_candidate",  rtl_req_candidate,        netlist_req_candidate);
    end
  endtask

  // ===========================================================================
  // Tables and buckets
  // ===========================================================================

  function automatic bit [31:0] random_mask();
    int choice = below(20);
    if (choice == 0)
      return 32'd0;
    if (choice == 1)
      return random32();
    return (32'd1 << between(2, 12)) - 32'd1;
  endfunction

  function automatic bit [31:0] random_overflow_index();
    if (chance(55))
      return 32'd0;
    return (random32() & 32'h0000_0FFF) | 32'd1;
  endfunction

  // Random contents, with a few keys of the pool and a random overflow pointer
  function automatic bucket_t random_bucket();
    bucket_t bucket;
    for (int word = 0; word < 32; word++)
      bucket[32*word +: 32] = random32();
    for (int slot = 0; slot < 4; slot++)
      if (chance(4))
        bucket[128*slot +: 128] = key_pool[below(KEY_POOL)];
    bucket[832 +: 32] = random_overflow_index();
    return bucket;
  endfunction

  function automatic bucket_t image_bucket(bit [63:0] address);
    if (!image.exists(address))
      image[address] = random_bucket();
    return image[address];
  endfunction

  // Places the key in a candidate or along candidate 0's overflow chain
  task automatic plant_key(bit [2:0] table_id, bit [127:0] key);
    table_t    desc = shadow[table_id];
    bit [63:0] address0 = bucket_address(desc, index0_of(desc, key));
    bit [63:0] address1 = bucket_address(desc, index1_of(desc, key));
    bit [63:0] address;
    bit [31:0] next;
    bucket_t   bucket;
    int        place = below(10);
    int        slot = below(4);

    if (place < 4) begin
      bucket = set_slot(image_bucket(address0), slot, key, random64(), 1'b1);
      if (desc.hopscotch && chance(90))
        bucket = set_hop_bit(bucket, slot, 1'b1);
      image[address0] = bucket;
    end else if (place < 7) begin
      image[address1] = set_slot(image_bucket(address1), slot, key, random64(), 1'b1);
      if (desc.hopscotch && chance(90))
        image[address0] = set_hop_bit(image_bucket(address0), 4 + slot, 1'b1);
    end else begin
      address = address0;
      bucket  = image_bucket(address0);
      for (int hop = 1; hop <= place - 6; hop++) begin
        next = overflow_index(bucket);
        if (next == 0) begin
          next = (random32() & 32'h0000_0FFF) | 32'd1;
          image[address] = set_overflow(bucket, next);
        end
        address = bucket_address(desc, next);
        bucket  = image_bucket(address);
      end
      image[address] = set_slot(bucket, slot, key, random64(), 1'b1);
    end
  endtask

  // ===========================================================================
  // Phases
  // ===========================================================================

  task automatic new_phase();
    int lookup_choice[3]       = '{100, 60, 25};
    int req_ready_choice[6]    = '{100, 100, 90, 50, 20, 3};
    int result_ready_choice[6] = '{100, 100, 80, 40, 10, 0};
    int latency_choice[5]      = '{8, 24, 80, 300, 900};
    int gap_choice[3]          = '{0, 10, 50};
    int stray_choice[4]        = '{0, 0, 2, 6};
    int hit_choice[3]          = '{20, 50, 80};

    phase_end            = edges + between(300, 3000);
    lookup_percent       = lookup_choice[below(3)];
    withdraw_percent     = chance(20) ? 5 : 0;
    req_ready_percent    = req_ready_choice[below(6)];
    result_ready_percent = result_ready_choice[below(6)];
    latency_max          = latency_choice[below(5)];
    gap_percent          = gap_choice[below(3)];
    stray_percent        = stray_choice[below(4)];
    hit_percent          = hit_choice[below(3)];
    apb_percent          = chance(50) ? 30 : 5;
  endtask

  // Everything ready and no new work, so that the engine empties
  task automatic drain_phase();
    phase_end            = edges + DRAIN_LIMIT + 1000;
    lookup_percent       = 0;
    withdraw_percent     = 0;
    req_ready_percent    = 100;
    result_ready_percent = 100;
    latency_max          = 24;
    gap_percent          = 0;
    stray_percent        = 0;
    apb_percent          = 0;
  endtask

  // ===========================================================================
  // Core resets
  // ===========================================================================

  // Each outstanding read is either discarded now or answered later, within
  // the stale limit of its acceptance, most of them in the drain window
  task automatic core_reset_start();
    read_t kept [$];
    foreach (reads[index]) begin
      if (chance(50)) begin
        outstanding[reads[index].context_id][reads[index].candidate] = 1'b0;
      end else begin
        reads[index].stale = 1'b1;
        if (chance(70))
          reads[index].due = core_reset_at + core_reset_length + between(5, 600);
        kept.push_back(reads[index]);
      end
    end
    $display("lockstep: core reset at cycle %0d, %0d reads outstanding, %0d of them answered later",
             edges, reads.size(), kept.size());
    reads = kept;
    foreach (shadow[t])
      shadow[t] = '{default: '0};
    apb_queue.delete();
    configure_due = 1'b0;
  endtask

  // Lookups still without a result when the reset ends were discarded by it
  task automatic core_reset_end();
    lookups_discarded  += lookups_since_reset - results_since_reset;
    lookups_since_reset = 0;
    results_since_reset = 0;
    core_released_at    = edges;
    configure_due       = 1'b1;
  endtask

  task automatic drive_resets(longint edge_next);
    if (edge_next == first_release)
      rst_n = 1'b1;
    if (edge_next == apb_first_release)
      presetn = 1'b1;
    if (edge_next == first_release + 1)
      core_reset_end();

    // The core reset waits for reads in flight, up to a limit
    if (edge_next == core_reset_at && reads.size() < 8 && edge_next < core_reset_latest)
      core_reset_at++;
    if (edge_next == core_reset_at) begin
      rst_n = 1'b0;
      core_reset_start();
      if (core_reset_with_apb)
        presetn = 1'b0;
    end
    if (edge_next == core_reset_at + core_reset_length) begin
      rst_n = 1'b1;
      if (core_reset_with_apb)
        presetn = 1'b1;
    end
    if (edge_next == core_reset_at + core_reset_length + 1)
      core_reset_end();

    if (edge_next == apb_reset_at)
      presetn = 1'b0;
    if (edge_next == apb_reset_at + apb_reset_length)
      presetn = 1'b1;
  endtask

  // ===========================================================================
  // Lookup, result and request ports
  // ===========================================================================

  task automatic drive_lookup();
    if (offer_valid && chance(withdraw_percent))
      offer_valid = 1'b0;

    if (!offer_valid && traffic && chance(lookup_percent)) begin
      offer_valid  = 1'b1;
      lookup_key   = chance(60) ? key_pool[below(KEY_POOL)] : random128();
      lookup_table = 3'(below(8));
      lookup_tag   = next_tag;
      next_tag++;
      if (shadow[lookup_table].enable && chance(hit_percent))
        plant_key(lookup_table, lookup_key);
    end

    lookup_valid = offer_valid;
  endtask

  // ===========================================================================
  // Response port
  // ===========================================================================

  task automatic send_beat(bit last, bit [7:0] context_id, bit candidate, bit [511:0] data);
    rsp_valid     = 1'b1;
    rsp_last      = last;
    rsp_context   = context_id;
    rsp_candidate = candidate;
    rsp_data      = data;
  endtask

  task automatic send_read(int index);
    read_t   read = reads[index];
    bucket_t bucket = image_bucket(read.address);
    reads.delete(index);
    outstanding[read.context_id][read.candidate] = 1'b0;
    if (read.stale && rst_n)
      drain_beats += 2;
    send_beat(1'b0, read.context_id, read.candidate, bucket[511:0]);
    beat1_due       = 1'b1;
    beat1_context   = read.context_id;
    beat1_candidate = read.candidate;
    beat1_data      = bucket[1023:512];
  endtask

  // A stray is a whole bucket for a context and candidate without an
  // outstanding read, or a lone second beat for any
  task automatic send_stray();
    bit [7:0] context_id = 8'(below(CONTEXTS));
    bit       candidate  = 1'(below(2));

    if (chance(30)) begin
      send_beat(1'b1, context_id, candidate, random512());
      stray_beats++;
      return;
    end
    if (outstanding[context_id][candidate])
      return;
    send_beat(1'b0, context_id, candidate, random512());
    beat1_due       = 1'b1;
    beat1_context   = context_id;
    beat1_candidate = candidate;
    beat1_data      = random512();
    stray_beats += 2;
  endtask

  task automatic drive_response(longint edge_next);
    int due [$];

    // Idle beats carry noise
    rsp_valid     = 1'b0;
    rsp_last      = 1'(below(2));
    rsp_context   = 8'(below(CONTEXTS));
    rsp_candidate = 1'(below(2));
    rsp_data      = random512();

    // Reads from before a core reset that can no longer be answered in time
    for (int index = reads.size() - 1; index >= 0; index--) begin
      if (reads[index].stale && edge_next > reads[index].accepted + STALE_LIMIT) begin
        outstanding[reads[index].context_id][reads[index].candidate] = 1'b0;
        reads.delete(index);
      end
    end

    if (beat1_due) begin
      send_beat(1'b1, beat1_context, beat1_candidate, beat1_data);
      beat1_due = 1'b0;
      return;
    end

    if (rst_n && chance(stray_percent)) begin
      send_stray();
      return;
    end

    if (chance(gap_percent))
      return;

    // Stale reads first, to meet their limit, then any due read
    foreach (reads[index])
      if (reads[index].stale && reads[index].due <= edge_next)
        due.push_back(index);
    if (due.size() == 0)
      foreach (reads[index])
        if (reads[index].due <= edge_next)
          due.push_back(index);
    if (due.size() != 0)
      send_read(due[below(due.size())]);
  endtask

  // ===========================================================================
  // Transfers at the next edge
  // ===========================================================================

  task automatic account_transfers(longint edge_next);
    read_t read;

    if (lookup_valid && rtl_lookup_ready) begin
      lookups++;
      lookups_since_reset++;
      offer_valid = 1'b0;
    end

    if (rtl_result_valid && result_ready) begin
      results++;
      results_since_reset++;
      if (rtl_result_status == STATUS_DISABLED)
        disabled++;
      else if (rtl_result_hit)
        hits++;
      else
        misses++;
      if (rtl_result_hops != 0)
        overflow_results++;
      if (rtl_result_status == STATUS_HOP_LIMIT)
        hop_limits++;
    end

    if (rtl_req_valid && req_ready) begin
      read_requests++;
      if (outstanding[rtl_req_context][rtl_req_candidate])
        error($sformatf("second outstanding read on context %0d candidate %0d",
                        rtl_req_context, rtl_req_candidate));
      if (rtl_req_addr[6:0] != 7'd0)
        error($sformatf("request address %016h is not a bucket", rtl_req_addr));
      read.context_id = rtl_req_context;
      read.candidate  = rtl_req_candidate;
      read.address    = rtl_req_addr;
      read.accepted   = edge_next;
      read.due        = edge_next + between(MIN_LATENCY, latency_max);
      read.stale      = 1'b0;
      reads.push_back(read);
      outstanding[rtl_req_context][rtl_req_candidate] = 1'b1;
    end
  endtask

  // ===========================================================================
  // Core clock
  // ===========================================================================

  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    longint edge_next = edges + 1;

    if (!finished) begin
      drive_resets(edge_next);

      if (edge_next >= phase_end && !draining)
        new_phase();

      if (traffic && edge_next >= traffic_end) begin
        traffic  = 1'b0;
        draining = 1'b1;
        offer_valid = 1'b0;
        drain_phase();
      end

      drive_lookup();
      drive_response(edge_next);
      req_ready    = chance(req_ready_percent);
      result_ready = chance(result_ready_percent);

      #(SETTLE_NS);

      if (edges >= COMPARE_START) begin
        comparing = 1'b1;
        compared_cycles++;
        compare_outputs();
        account_transfers(edge_next);
      end

      if (draining && !final_reads_queued && reads.size() == 0 && !beat1_due
          && lookups_since_reset == results_since_reset) begin
        final_reads_queued = 1'b1;
        for (int number = 0; number < 8; number++)
          apb_queue.push_back('{1'b0, COUNTERS_ADDR + 12'(4 * number), 32'd0});
        apb_queue.push_back('{1'b0, ID_ADDR, 32'd0});
      end

      if (draining && final_reads_queued && apb_queue.size() == 0 && apb_state == 0)
        finish_run(1'b1);
      else if (draining && edge_next > traffic_end + DRAIN_LIMIT)
        finish_run(1'b0);
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  function automatic access_t random_access();
    bit [2:0] table_id = 3'(below(8));
    int       choice = below(100);
    access_t  access;

    access.write = 1'b0;
    access.data  = random32();
    if (choice < 45) begin
      access.address = COUNTERS_ADDR + 12'(4 * below(8));
    end else if (choice < 55) begin
      access.address = ID_ADDR;
    end else if (choice < 70) begin
      access.address = {4'h0, table_id, 3'(below(8)), 2'b00};
    end else if (choice < 75) begin
      access.write   = chance(50);
      access.address = chance(50) ? 12'(12'h104 + 4 * below(63)) : 12'(12'h220 + 4 * below(888));
    end else if (choice < 80) begin
      access.write   = 1'b1;
      access.address = chance(50) ? ID_ADDR : COUNTERS_ADDR + 12'(4 * below(8));
    end else if (choice < 85) begin
      access.write   = 1'b1;
      access.address = {4'h0, table_id, 3'(between(6, 7)), 2'b00};
    end else begin
      access.write   = 1'b1;
      access.address = {4'h0, table_id, 3'(below(6)), 2'b00};
      if (access.address[4:2] == 3'd0)
        access.data = {30'(random32()), 1'(below(2)), chance(80)};
      else if (access.address[4:2] == 3'd1)
        access.data = random_mask();
    end
    return access;
  endfunction

  task automatic queue_configuration();
    for (int t = 0; t < 8; t++) begin
      bit [11:0] base = {4'h0, 3'(t), 5'h00};
      apb_queue.push_back('{1'b1, base + 12'h04, random_mask()});
      apb_queue.push_back('{1'b1, base + 12'h08, random32()});
      apb_queue.push_back('{1'b1, base + 12'h0C, chance(30) ? 32'd0 : random32()});
      apb_queue.push_back('{1'b1, base + 12'h10, chance(20) ? 32'hFFFF_FFFF : random32()});
      apb_queue.push_back('{1'b1, base + 12'h14, random32()});
      apb_queue.push_back('{1'b1, base + 12'h00, {30'd0, 1'(below(2)), 1'(t < 2 || chance(70))}});
    end
  endtask

  task automatic update_shadow(access_t access);
    bit [2:0] table_id = access.address[7:5];
    if (!access.write || access.address[11:8] != 4'h0)
      return;
    case (access.address[4:2])
      3'd0: begin
        shadow[table_id].enable    = access.data[0];
        shadow[table_id].hopscotch = access.data[1];
      end
      3'd1: shadow[table_id].mask        = access.data;
      3'd2: shadow[table_id].base[31:7]  = access.data[31:7];
      3'd3: shadow[table_id].base[63:32] = access.data;
      3'd4: shadow[table_id].seed0       = access.data;
      3'd5: shadow[table_id].seed1       = access.data;
      default: ;
    endcase
  endtask

  // States: 0 idle, 1 setup, 2 access, 3 completed at the coming edge
  always @(negedge pclk) begin
    if (!presetn) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_state   = 0;
    end else begin
      case (apb_state)
        0: begin
          if (configure_due && rst_n && edges > core_released_at + 100) begin
            configure_due = 1'b0;
            queue_configuration();
          end
          if (apb_wait > 0)
            apb_wait--;
          else if (apb_queue.size() == 0 && !draining && chance(apb_percent))
            apb_queue.push_back(random_access());
          if (apb_wait == 0 && apb_queue.size() != 0) begin
            apb_current = apb_queue.pop_front();
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = apb_current.write;
            apb_paddr   = apb_current.address;
            apb_pwdata  = apb_current.data;
            apb_state   = 1;
          end
        end
        1: begin
          apb_penable = 1'b1;
          apb_state   = 2;
        end
        2: ;
        3: begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite  = 1'(below(2));
          apb_paddr   = 12'(random32());
          apb_pwdata  = random32();
          apb_wait    = below(3);
          apb_state   = 0;
        end
        default: apb_state = 0;
      endcase

      #(SETTLE_NS);

      if (apb_state == 2 && rtl_apb_pready) begin
        apb_accesses++;
        if (rtl_apb_pslverr)
          apb_errors++;
        else
          update_shadow(apb_current);
        if (!apb_current.write) begin
          apb_reads++;
          read_compares++;
          compare_word("apb_prdata", 64'(rtl_apb_prdata), 64'(netlist_apb_prdata));
        end
        apb_state = 3;
      end
    end
  end

  // ===========================================================================
  // Start
  // ===========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", traffic_cycles))
      traffic_cycles = 30000;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 64'd1;

    foreach (key_pool[index])
      key_pool[index] = random128();
    next_tag = 16'(random32());

    // The first reset holds both pins low across the minimum lengths, each
    // released at its own edge
    first_release       = between(150, 250);
    apb_first_release   = first_release + between(-40, 40);
    traffic_end         = first_release + traffic_cycles;
    core_reset_at       = first_release + traffic_cycles * 2 / 5 + below(int'(traffic_cycles / 5));
    core_reset_latest   = core_reset_at + 3000;
    core_reset_length   = between(50, 150);
    core_reset_with_apb = chance(50);
    apb_reset_at        = first_release + traffic_cycles * 3 / 4 + below(int'(traffic_cycles / 10));
    apb_reset_length    = between(50, 120);

    edges = 0;
    traffic = 1'b1;
    new_phase();
    $display("lockstep: seed %0d, %0d traffic cycles, core reset at %0d for %0d, APB reset at %0d for %0d",
             seed, traffic_cycles, core_reset_at, core_reset_length, apb_reset_at, apb_reset_length);
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  task automatic require(string name, longint value, longint minimum);
    if (value < minimum) begin
      $display("FAIL too little compared: %s %0d, at least %0d", name, value, minimum);
      errors++;
    end
  endtask

  task automatic finish_run(bit drained);
    finished = 1'b1;
    if (!drained)
      error($sformatf("%0d lookups without a result after %0d drain cycles",
                      lookups_since_reset - results_since_reset, DRAIN_LIMIT));

    $display("lockstep: hits %0d misses %0d disabled %0d overflow %0d hop_limits %0d strays %0d drain_beats %0d",
             hits, misses, disabled, overflow_results, hop_limits, stray_beats, drain_beats);
    $display("lockstep: compared results %0d requests %0d apb_reads %0d, apb errors %0d, lookups discarded by reset %0d",
             result_compares, request_compares, read_compares, apb_errors, lookups_discarded);

    require("lookups",          lookups,          MIN_LOOKUPS);
    require("results",          results,          MIN_RESULTS);
    require("hits",             hits,             MIN_HITS);
    require("misses",           misses,           MIN_MISSES);
    require("overflow results", overflow_results, MIN_OVERFLOW);
    require("hop limits",       hop_limits,       MIN_HOP_LIMITS);
    require("disabled results", disabled,         MIN_DISABLED);
    require("read requests",    read_requests,    MIN_READS);
    require("stray beats",      stray_beats,      MIN_STRAYS);
    require("drain beats",      drain_beats,      MIN_DRAIN_BEATS);
    require("APB accesses",     apb_accesses,     MIN_APB);
    require("APB reads",        apb_reads,        MIN_APB_READS);
    require("APB errors",       apb_errors,       MIN_APB_ERRORS);

    if (mismatches == 0 && errors == 0)
      $display("LOCKSTEP PASS cycles=%0d lookups=%0d results=%0d reads=%0d apb=%0d",
               compared_cycles, lookups, results, read_requests, apb_accesses);
    else
      $display("LOCKSTEP FAIL mismatches=%0d errors=%0d cycles=%0d lookups=%0d results=%0d reads=%0d apb=%0d",
               mismatches, errors, compared_cycles, lookups, results, read_requests, apb_accesses);
    $finish;
  endtask

endmodule

`timescale 1ns/1ps
// =============================================================================
// natrolite_hpe_tb.sv
// Self-checking top-level testbench of the probe engine
// =============================================================================

module natrolite_hpe_tb;

  import hpe_ref_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int  CONTEXTS        = 256;
  localparam int  DRAIN_CYCLES    = 2048;
  localparam int  STALE_LIMIT     = 2000;
  localparam real PCLK_PERIOD     = 10.0;
  localparam real RESET_MIN_NS    = 40.0;
  localparam int  PROGRESS_LIMIT  = 30000;
  localparam int  MAX_ERRORS      = 40;

  // Drain window as seen from the first edge that samples rst_n high
  localparam int  DRAIN_FIRST     = 8;
  localparam int  DRAIN_LAST      = 2030;
  localparam int  DRAIN_QUIET_END = 2080;

  // Counters, in register order from 0x200
  localparam int COUNT_LOOKUPS  = 0;
  localparam int COUNT_RESULTS  = 1;
  localparam int COUNT_HITS     = 2;
  localparam int COUNT_OVERFLOW = 3;
  localparam int COUNT_HOPLIMIT = 4;
  localparam int COUNT_STRAY    = 5;
  localparam int COUNT_DRAIN    = 6;
  localparam int COUNT_DISABLED = 7;

  localparam bit [31:0] ID_VALUE = 32'h4850_4531;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;

  logic          lookup_valid = 1'b0;
  logic          lookup_ready;
  logic [127:0]  lookup_key = '0;
  logic [2:0]    lookup_table = '0;
  logic [15:0]   lookup_tag = '0;

  logic          result_valid;
  logic          result_ready = 1'b0;
  logic          result_hit;
  logic [63:0]   result_pointer;
  logic [2:0]    result_slot;
  logic [1:0]    result_hops;
  logic [1:0]    result_status;
  logic [31:0]   result_bucket;
  logic [15:0]   result_tag;

  logic          req_valid;
  logic          req_ready = 1'b0;
  logic [63:0]   req_addr;
  logic [7:0]    req_context;
  logic          req_candidate;

  logic          rsp_valid = 1'b0;
  logic          rsp_last = 1'b0;
  logic [7:0]    rsp_context = '0;
  logic          rsp_candidate = 1'b0;
  logic [511:0]  rsp_data = '0;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  natrolite_hpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_key     (lookup_key),
    .lookup_table   (lookup_table),
    .lookup_tag     (lookup_tag),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_hit     (result_hit),
    .result_pointer (result_pointer),
    .result_slot    (result_slot),
    .result_hops    (result_hops),
    .result_status  (result_status),
    .result_bucket  (result_bucket),
    .result_tag     (result_tag),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_context    (req_context),
    .req_candidate  (req_candidate),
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
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench records
  // ===========================================================================

  class lookup_record;
    bit [15:0]  tag;
    bit [127:0] key;
    bit [2:0]   table_id;
    result_t    expected;
    read_t      reads[$];
    int         read_context[$];
    bit         read_delivered[$];
    longint     accepted;
    longint     final_cycle = -1;
    longint     deadline = -1;
    bit         ambiguous;
    bit         done;
  endclass

  class read_item;
    bit [7:0]     context_id;
    bit           candidate;
    bit [63:0]    address;
    bucket_t      data;
    longint       accepted;
    longint       due;
    bit           stale;
    bit           directed;
    bit           first;
    lookup_record owner;
    int           read_number = -1;
    longint       sampled = -1;
  endclass

  typedef struct {
    bit [127:0] key;
    bit [2:0]   table_id;
    bit [15:0]  tag;
  } offer_t;

  // A stray is a whole bucket (two beats) or a lone second beat. With
  // with_accept set, req_ready is raised for the edge that samples its beat 0.
  // A timed stray has its beat 0 sampled at edge sample exactly.
  typedef struct {
    bit [7:0]   context_id;
    bit         candidate;
    bit         lone;
    bit         with_accept;
    bit [511:0] data0;
    bit [511:0] data1;
    longint     sample;
  } stray_t;

  // ===========================================================================
  // Bench state
  // ===========================================================================

  hpe_model       model = new;
  lookup_record   pending[bit [15:0]];
  lookup_record   pending_order[$];
  lookup_record   context_owner[CONTEXTS];
  int             outstanding[CONTEXTS][2];
  read_item       in_flight[$];
  read_item       directed[$];
  read_item       beat1_item;
  offer_t         offers[$];
  int             key_busy[bit [130:0]];
  stray_t         strays[$];
  stray_t         timed_strays[$];
  stray_t         stray_second;
  bit             stray_second_due;
  bit             accept_at_stray;
  longint         stray_beat0_sample;
  longint         count_value[8];
  bit [15:0]      next_tag;

  longint         cycle;
  longint         pclk_cycle;
  longint         last_progress;
  int             error_count;
  bit             checks_on;
  string          test_name = "workload";
  int             latency_limit = 6;
  int             slot_comparators = 8;
  real            period_ns = 0.9259;

  // Knobs
  int             offer_percent = 100;
  int             result_ready_percent = 100;
  bit             result_hold;
  int             req_ready_percent = 100;
  bit             req_hold;
  int             rt_min = 8;
  int             rt_max = 40;
  int             gap_percent;
  bit             random_order = 1'b1;
  bit             first_early;
  bit             auto_deliver = 1'b1;
  bit             stale_deliver;
  bit             clear_offers;

  // Core reset tracking, in clk edges
  longint         core_low_edges;
  longint         core_high_edges;
  longint         release_cycle = -1;
  bit             core_reset_seen;
  realtime        core_rise_time = -1000.0;

  // APB reset tracking, in pclk edges
  longint         apb_low_edges;
  longint         apb_high_edges;
  bit             apb_reset_seen;
  bit             apb_checks_on;

  // Port history
  bit             result_stalled;
  bit             req_stalled;
  bit             lookup_held;
  logic [182:0]   result_previous;
  logic [72:0]    req_previous;
  int             accepted_in_drain;
  longint         lookups_since_release;

  // Window counters for throughput
  longint         lookup_total;
  longint         result_total;
  longint         request_total;
  int             last_request_context;
  longint         last_request_cycle;
  bit             offered_at_drain_end;
  bit             apb_unchecked;

  // Round trips of candidate reads, first and second of a lookup
  longint         trip_low[2];
  longint         trip_high[2];
  longint         trip_count[2];

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic bit [31:0] random32();
    return builder.random32();
  endfunction

  function automatic bit [63:0] random64();
    return builder.random64();
  endfunction

  function automatic bit [127:0] random128();
    return builder.random128();
  endfunction

  function automatic int random_range(int low, int high);
    return builder.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return builder.chance(percent);
  endfunction

  // ===========================================================================
  // Messages
  // ===========================================================================

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR  %0t ns cycle %0d [%s] %s", $realtime, cycle, test_name, text);
  endfunction

  task automatic finish_run();
    $display("bench: %0d lookups, %0d results, %0d requests in %0d cycles", lookup_total,
             result_total, request_total, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("errors: %0d", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  realtime clk_high;
  realtime clk_low;
  realtime pclk_phase;
  realtime last_clk_rise;
  realtime last_pclk_rise;

  initial begin : clock_core
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high  = realtime'(period_ps / 2) / 1000.0;
    clk_low   = realtime'(period_ps - period_ps / 2) / 1000.0;
    #(1.0);
    forever begin
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin : clock_apb
    #(1.0);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      last_pclk_rise = $realtime;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Lookup port
  // ===========================================================================

  function automatic bit [15:0] new_tag();
    bit [15:0] tag;
    do begin
      tag = next_tag;
      next_tag++;
    end while (pending.exists(tag));
    return tag;
  endfunction

  function automatic bit [15:0] offer(bit [127:0] key, bit [2:0] table_id);
    offer_t item;
    item.key      = key;
    item.table_id = table_id;
    item.tag      = new_tag();
    key_busy[{table_id, key}]++;
    foreach (offers[i])
      if (offers[i].tag == item.tag)
        item.tag = new_tag();
    offers.push_back(item);
    return item.tag;
  endfunction

  function automatic void monitor_lookup(bit quiet, longint high_before);
    lookup_record record;
    if (!(lookup_valid && lookup_ready))
      return;
    last_progress = cycle;
    if (offers.size() == 0) begin
      fail("lookup accepted with no lookup offered");
      return;
    end
    if (quiet) begin
      key_release(offers[0].key, offers[0].table_id);
      void'(offers.pop_front());
      return;
    end
    record          = new;
    record.tag      = offers[0].tag;
    record.key      = offers[0].key;
    record.table_id = offers[0].table_id;
    record.accepted = cycle;
    record.expected = model.lookup(record.key, record.table_id, record.tag, record.reads);
    foreach (record.reads[k]) begin
      record.read_context.push_back(-1);
      record.read_delivered.push_back(1'b0);
    end
    if (record.reads.size() == 0)
      record.final_cycle = cycle;
    if (pending.exists(record.tag))
      fail($sformatf("bench tag %04h reused while pending", record.tag));
    pending[record.tag] = record;
    pending_order.push_back(record);
    void'(offers.pop_front());
    count_value[COUNT_LOOKUPS]++;
    lookup_total++;
    lookups_since_release++;
  endfunction

  // Valid is held until the lookup is taken
  function automatic void drive_lookup(bit accepted);
    bit hold;
    hold = lookup_valid && !accepted;
    if (clear_offers && !hold) begin
      foreach (offers[i])
        key_release(offers[i].key, offers[i].table_id);
      offers.delete();
      clear_offers = 1'b0;
    end
    if (offers.size() > 0 && (hold || chance(offer_percent))) begin
      lookup_valid <= 1'b1;
      lookup_key   <= offers[0].key;
      lookup_table <= offers[0].table_id;
      lookup_tag   <= offers[0].tag;
    end
    else begin
      lookup_valid <= 1'b0;
      lookup_key   <= random128();
      lookup_table <= 3'(random32());
      lookup_tag   <= 16'(random32());
    end
  endfunction

  // ===========================================================================
  // Result port
  // ===========================================================================

  function automatic void key_release(bit [127:0] key, bit [2:0] table_id);
    if (!key_busy.exists({table_id, key}))
      return;
    key_busy[{table_id, key}] = key_busy[{table_id, key}] - 1;
    if (key_busy[{table_id, key}] <= 0)
      key_busy.delete({table_id, key});
  endfunction

  function automatic void retire(lookup_record record);
    record.done = 1'b1;
    key_release(record.key, record.table_id);
    pending.delete(record.tag);
    while (pending_order.size() > 0 && pending_order[0].done)
      void'(pending_order.pop_front());
  endfunction

  function automatic void monitor_result(bit quiet);
    logic [182:0] payload;
    lookup_record record;
    result_t      seen;

    payload = {result_hit, result_pointer, result_slot, result_hops, result_status,
               result_bucket, result_tag};
    if (!quiet && result_stalled) begin
      if (!result_valid)
        fail("result_valid dropped before result_ready");
      else if (payload !== result_previous)
        fail("result payload changed while result_valid and not result_ready");
    end
    result_stalled  = result_valid && !result_ready;
    result_previous = payload;

    if (quiet || !result_valid)
      return;
    if ($isunknown(payload)) begin
      fail("result payload unknown while result_valid");
      return;
    end
    if (!pending.exists(result_tag)) begin
      fail($sformatf("result_valid with tag %04h that no pending lookup holds", result_tag));
      if (result_ready)
        last_progress = cycle;
      return;
    end
    if (!result_ready)
      return;

    last_progress = cycle;
    record       = pending[result_tag];
    seen.hit     = result_hit;
    seen.slot    = result_slot;
    seen.pointer = result_pointer;
    seen.bucket  = result_bucket;
    seen.hops    = result_hops;
    seen.status  = result_status;
    seen.tag     = result_tag;
    if (seen != record.expected)
      fail($sformatf("result mismatch for key %032h table %0d\n         expected %s\n         seen     %s",
                     record.key, record.table_id, result_text(record.expected),
                     result_text(seen)));
    if (record.final_cycle < 0 && record.reads.size() > 0 && !record.ambiguous)
      fail($sformatf("result for tag %04h before all of its buckets were sent", result_tag));
    retire(record);
    count_value[COUNT_RESULTS]++;
    result_total++;
    if (result_hit)
      count_value[COUNT_HITS]++;
    if (result_status == STATUS_HOP_LIMIT)
      count_value[COUNT_HOPLIMIT]++;
    if (result_status == STATUS_DISABLED)
      count_value[COUNT_DISABLED]++;
  endfunction

  // ===========================================================================
  // Request port
  // ===========================================================================

  // Next unrequested read of a lookup that this request can be
  function automatic int find_read(lookup_record record, bit [63:0] address, bit candidate);
    if (record.done)
      return -1;
    foreach (record.reads[k]) begin
      if (record.read_context[k] >= 0)
        continue;
      if (record.reads[k].address != address || record.reads[k].candidate != candidate)
        continue;
      if (record.reads[k].kind == READ_OVERFLOW) begin
        bit ready_for_it = 1'b1;
        for (int j = 0; j < k; j++)
          ready_for_it &= record.read_delivered[j];
        if (!ready_for_it)
          continue;
      end
      return k;
    end
    return -1;
  endfunction

  function automatic void bind_request(read_item item);
    lookup_record owner;
    lookup_record record;
    int           found;
    int           match_count;
    int           other;

    owner = context_owner[item.context_id];
    found = -1;
    if (owner != null)
      found = find_read(owner, item.address, item.candidate);
    if (found >= 0)
      record = owner;
    else begin
      match_count = 0;
      foreach (pending_order[i]) begin
        int k = find_read(pending_order[i], item.address, item.candidate);
        if (k >= 0) begin
          match_count++;
          if (record == null) begin
            record = pending_order[i];
            found  = k;
          end
          else begin
            record.ambiguous           = 1'b1;
            pending_order[i].ambiguous = 1'b1;
          end
        end
      end
      if (record == null) begin
        fail($sformatf("request addr %016h context %0d candidate %0d is no read of a pending lookup",
                       item.address, item.context_id, item.candidate));
        return;
      end
      if (owner != null && !owner.done
          && (outstanding[item.context_id][0] != 0 || outstanding[item.context_id][1] != 0))
        fail($sformatf("context %0d given to a new lookup while its reads are outstanding",
                       item.context_id));
      context_owner[item.context_id] = record;
    end

    record.read_context[found] = item.context_id;
    item.owner       = record;
    item.read_number = found;
    if (record.reads[found].kind == READ_OVERFLOW)
      count_value[COUNT_OVERFLOW]++;
    else begin
      other = 1 - found;
      if (record.read_context[other] >= 0 && record.read_context[other] != item.context_id)
        fail($sformatf("candidates of tag %04h requested on contexts %0d and %0d",
                       record.tag, record.read_context[other], item.context_id));
    end
  endfunction

  function automatic void monitor_request(bit quiet);
    logic [72:0] payload;
    read_item    item;
    int          rt;

    payload = {req_addr, req_context, req_candidate};
    if (!quiet && req_stalled) begin
      if (!req_valid)
        fail("req_valid dropped before req_ready");
      else if (payload !== req_previous)
        fail("request payload changed while req_valid and not req_ready");
    end
    req_stalled  = req_valid && !req_ready;
    req_previous = payload;

    if (!(req_valid && req_ready))
      return;
    last_progress = cycle;
    if ($isunknown(payload)) begin
      fail("request payload unknown on a transfer");
      return;
    end

    item            = new;
    item.context_id = req_context;
    item.candidate  = req_candidate;
    item.address    = req_addr;
    item.data       = model.read_bucket(req_addr);
    item.accepted   = cycle;
    rt              = random_range(rt_min, rt_max);
    item.due        = cycle + (rt < 8 ? 8 : rt);
    request_total++;
    last_request_context = req_context;
    last_request_cycle   = cycle;

    if (quiet) begin
      item.stale = 1'b1;
      if (stale_deliver)
        in_flight.push_back(item);
      return;
    end
    if (req_addr[6:0] != 7'd0)
      fail($sformatf("request address %016h is not bucket aligned", req_addr));
    if (outstanding[req_context][req_candidate] != 0)
      fail($sformatf("second outstanding read on context %0d candidate %0d",
                     req_context, req_candidate));
    bind_request(item);
    if (item.owner != null && item.read_number >= 0
        && item.owner.reads[item.read_number].kind != READ_OVERFLOW)
      item.first = item.owner.read_context[1 - item.read_number] < 0;

    // The first read of a lookup is answered one cycle early, so that the
    // second read's beat 0 can follow its beat 1 at exactly the round trip
    if (first_early && item.first && item.due - item.accepted > 8)
      item.due--;

    outstanding[req_context][req_candidate]++;
    in_flight.push_back(item);
  endfunction

  // ===========================================================================
  // Transport model
  // ===========================================================================

  function automatic bit in_drain_window(longint sample);
    return release_cycle >= 0 && rst_n && sample - release_cycle >= DRAIN_FIRST
           && sample - release_cycle <= DRAIN_LAST;
  endfunction

  // A second beat counts with its first, one edge later
  function automatic bit in_drain_count(longint sample);
    return release_cycle >= 0 && rst_n && sample - release_cycle >= DRAIN_FIRST
           && sample - release_cycle <= DRAIN_LAST + 1;
  endfunction

  function automatic bit in_drain_guard(longint sample);
    return release_cycle >= 0 && sample - release_cycle > DRAIN_LAST
           && sample - release_cycle < DRAIN_QUIET_END;
  endfunction

  // Quiet zones around a reset where beats are not sent
  function automatic bit port_quiet(longint sample);
    if (!rst_n)
      return core_low_edges < 6;
    if (release_cycle >= 0 && sample - release_cycle < DRAIN_FIRST)
      return 1'b1;
    return in_drain_guard(sample);
  endfunction

  function automatic bit latency_eligible(lookup_record record);
    if (record.ambiguous || record.reads.size() != 2)
      return 1'b0;
    if (result_hold || result_ready_percent < 100)
      return 1'b0;
    foreach (pending_order[i]) begin
      lookup_record other = pending_order[i];
      if (other == record || other.done)
        continue;
      if (other.final_cycle >= 0 && other.deadline < 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void note_delivery(read_item item, longint sample);
    lookup_record record;
    bit           all_in;
    outstanding[item.context_id][item.candidate]--;
    record = item.owner;
    if (record == null)
      return;
    record.read_delivered[item.read_number] = 1'b1;
    all_in = 1'b1;
    foreach (record.read_delivered[k])
      all_in &= record.read_delivered[k];
    if (all_in && record.final_cycle < 0) begin
      record.final_cycle = sample;
      if (latency_eligible(record))
        record.deadline = sample + latency_limit;
    end
  endfunction

  function automatic void clear_trips();
    foreach (trip_count[i]) begin
      trip_low[i]   = -1;
      trip_high[i]  = -1;
      trip_count[i] = 0;
    end
  endfunction

  function automatic void note_trip(read_item item, longint sample);
    int     index;
    longint trip;
    if (item.owner == null || item.read_number < 0
        || item.owner.reads[item.read_number].kind == READ_OVERFLOW)
      return;
    index = item.first ? 0 : 1;
    trip  = sample - item.accepted;
    if (trip_count[index] == 0 || trip < trip_low[index])
      trip_low[index] = trip;
    if (trip_count[index] == 0 || trip > trip_high[index])
      trip_high[index] = trip;
    trip_count[index]++;
  endfunction

  function automatic int pick_item(longint sample);
    int choice;
    int seen;
    choice = -1;
    seen   = 0;
    foreach (in_flight[i]) begin
      read_item item = in_flight[i];
      if (item.directed || item.due > sample)
        continue;
      if (item.stale) begin
        if (!((in_drain_window(sample) || (!rst_n && core_low_edges >= 6))
              && sample - item.accepted <= STALE_LIMIT))
          continue;
        if (!chance(20))
          continue;
        return i;
      end
      if (!auto_deliver)
        continue;
      if (!random_order) begin
        if (choice < 0 || item.due < in_flight[choice].due)
          choice = i;
      end
      else begin
        seen++;
        if (random_range(1, seen) == 1)
          choice = i;
      end
    end
    return choice;
  endfunction

  function automatic void drive_idle_response();
    rsp_valid     <= 1'b0;
    rsp_last      <= random32() & 1;
    rsp_context   <= 8'(random32());
    rsp_candidate <= random32() & 1;
    rsp_data      <= {16{random32()}};
  endfunction

  function automatic void count_beat(longint sample, bit stray);
    if (!rst_n)
      return;
    if (in_drain_count(sample))
      count_value[COUNT_DRAIN]++;
    else if (stray)
      count_value[COUNT_STRAY]++;
  endfunction

  // A stray must not meet a read that the engine may be about to request.
  // Under req_hold a read is at most presented when the beat is sampled, or
  // accepted at that edge for a with_accept stray, and must drop it either way.
  function automatic bit stray_safe(stray_t stray);
    lookup_record owner;
    if (stray.lone)
      return 1'b1;
    if (outstanding[stray.context_id][stray.candidate] != 0)
      return 1'b0;
    if (req_hold)
      return 1'b1;
    if (outstanding[stray.context_id][0] == 0 && outstanding[stray.context_id][1] == 0)
      return pending.size() == 0 && offers.size() == 0 && !lookup_valid && !req_valid;
    owner = context_owner[stray.context_id];
    return owner != null && !owner.done && owner.read_delivered[stray.candidate]
           && owner.read_context[stray.candidate] == stray.context_id;
  endfunction

  function automatic void drive_response();
    longint   sample;
    read_item item;
    int       index;

    sample = cycle + 1;

    // Second beat of a bucket always follows its first
    if (beat1_item != null) begin
      rsp_valid     <= 1'b1;
      rsp_last      <= 1'b1;
      rsp_context   <= beat1_item.context_id;
      rsp_candidate <= beat1_item.candidate;
      rsp_data      <= beat1_item.data[1023:512];
      if (beat1_item.stale)
        count_beat(sample, 1'b0);
      beat1_item = null;
      last_progress = cycle;
      return;
    end

    // Discard reads that the transport engine no longer answers
    if (release_cycle >= 0 && sample - release_cycle > DRAIN_LAST)
      for (int i = in_flight.size() - 1; i >= 0; i--)
        if (in_flight[i].stale)
          in_flight.delete(i);

    if (port_quiet(sample)) begin
      drive_idle_response();
      return;
    end

    // Injected beats, checked again here so that none answers a live read
    if (stray_second_due) begin
      rsp_valid     <= 1'b1;
      rsp_last      <= 1'b1;
      rsp_context   <= stray_second.context_id;
      rsp_candidate <= stray_second.candidate;
      rsp_data      <= stray_second.data1;
      count_beat(sample, 1'b1);
      stray_second_due = 1'b0;
      return;
    end

    // A timed stray takes its own edge or fails, and never answers a live read
    if (timed_strays.size() > 0 && timed_strays[0].sample <= sample) begin
      stray_t stray = timed_strays.pop_front();
      if (stray.sample != sample)
        fail($sformatf("bench: stray for context %0d due at edge %0d, port free at edge %0d",
                       stray.context_id, stray.sample, sample));
      else if (!rst_n || outstanding[stray.context_id][stray.candidate] != 0)
        fail($sformatf("bench: stray for context %0d candidate %0d at edge %0d meets a read",
                       stray.context_id, stray.candidate, sample));
      else begin
        rsp_valid     <= 1'b1;
        rsp_last      <= 1'b0;
        rsp_context   <= stray.context_id;
        rsp_candidate <= stray.candidate;
        rsp_data      <= stray.data0;
        count_beat(sample, 1'b1);
        stray_second       = stray;
        stray_second_due   = 1'b1;
        stray_beat0_sample = sample;
        return;
      end
    end

    while (strays.size() > 0 && rst_n) begin
      stray_t stray = strays.pop_front();
      if (!stray_safe(stray))
        continue;
      rsp_valid     <= 1'b1;
      rsp_last      <= stray.lone;
      rsp_context   <= stray.context_id;
      rsp_candidate <= stray.candidate;
      rsp_data      <= stray.lone ? stray.data1 : stray.data0;
      count_beat(sample, 1'b1);
      stray_second       = stray;
      stray_second_due   = !stray.lone;
      stray_beat0_sample = sample;
      accept_at_stray    = stray.with_accept && !stray.lone;
      return;
    end

    if (gap_percent > 0 && chance(gap_percent)) begin
      drive_idle_response();
      return;
    end

    item = null;
    if (directed.size() > 0 && directed[0].due <= sample) begin
      item = directed.pop_front();
      foreach (in_flight[i])
        if (in_flight[i] == item) begin
          in_flight.delete(i);
          break;
        end
    end
    else begin
      index = pick_item(sample);
      if (index >= 0) begin
        item = in_flight[index];
        in_flight.delete(index);
      end
    end

    if (item == null) begin
      drive_idle_response();
      return;
    end

    rsp_valid     <= 1'b1;
    rsp_last      <= 1'b0;
    rsp_context   <= item.context_id;
    rsp_candidate <= item.candidate;
    rsp_data      <= item.data[511:0];
    item.sampled  = sample;
    beat1_item    = item;
    last_progress = cycle;
    if (item.stale)
      count_beat(sample, 1'b0);
    else begin
      note_delivery(item, sample);
      note_trip(item, sample);
    end
  endfunction

  function automatic void drive_ready();
    bit ready;
    ready = accept_at_stray || (!req_hold && chance(req_ready_percent));
    req_ready <= ready;
    accept_at_stray = 1'b0;
    ready = !result_hold && chance(result_ready_percent);
    result_ready <= ready;
    if (!ready)
      foreach (pending_order[i])
        pending_order[i].deadline = -1;
  endfunction

  // ===========================================================================
  // Core reset bookkeeping
  // ===========================================================================

  function automatic void core_reset_begin();
    key_busy.delete();
    foreach (offers[i])
      key_busy[{offers[i].table_id, offers[i].key}]++;
    pending.delete();
    pending_order.delete();
    foreach (context_owner[c]) begin
      context_owner[c]   = null;
      outstanding[c][0]  = 0;
      outstanding[c][1]  = 0;
    end
    directed.delete();
    if (!stale_deliver)
      in_flight.delete();
    foreach (in_flight[i]) begin
      in_flight[i].stale    = 1'b1;
      in_flight[i].directed = 1'b0;
      in_flight[i].owner    = null;
    end
    strays.delete();
    timed_strays.delete();
    stray_second_due = 1'b0;
    foreach (count_value[i])
      count_value[i] = 0;
    model.clear_tables();
    result_stalled  = 1'b0;
    req_stalled     = 1'b0;
  endfunction

  function automatic void check_latency();
    foreach (pending_order[i]) begin
      lookup_record record = pending_order[i];
      if (record.done || record.deadline < 0)
        continue;
      if (cycle >= record.deadline) begin
        fail($sformatf("result of tag %04h not out %0d edges after its second bucket (edge %0d)",
                       record.tag, latency_limit, record.final_cycle));
        record.deadline = -1;
      end
    end
  endfunction

  // ===========================================================================
  // Core clock process
  // ===========================================================================

  always @(posedge clk) begin
    longint low_before;
    longint high_before;
    bit     lookup_taken;
    bit     quiet;

    cycle++;
    low_before   = core_low_edges;
    high_before  = core_high_edges;
    lookup_taken = lookup_valid && lookup_ready;

    if (!rst_n) begin
      if (core_low_edges == 0)
        core_reset_begin();
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end
    else begin
      if (core_low_edges > 0) begin
        release_cycle         = cycle;
        lookups_since_release = 0;
      end
      core_low_edges = 0;
      core_high_edges++;
    end
    quiet = core_low_edges > 0 || (core_reset_seen && core_high_edges <= 4);
    if (core_high_edges > 4 && core_reset_seen)
      checks_on = 1'b1;

    if (checks_on) begin
      // Qualifiers held low in reset and in the drain window
      if (low_before >= 3 || (low_before == 0 && high_before < 4)) begin
        if (lookup_ready !== 1'b0)
          fail("lookup_ready not low while the core is in reset");
        if (result_valid !== 1'b0)
          fail("result_valid not low while the core is in reset");
        if (req_valid !== 1'b0)
          fail("req_valid not low while the core is in reset");
      end
      else if (low_before == 0 && high_before <= DRAIN_CYCLES && lookup_ready !== 1'b0)
        fail($sformatf("lookup_ready high %0d edges after core reset release", high_before));
      if (low_before == 0 && $isunknown({lookup_ready, result_valid, req_valid}))
        fail("ready/valid output unknown");

      // Lookups are taken again soon after the window
      if (high_before == DRAIN_CYCLES)
        offered_at_drain_end = lookup_valid;
      else if (high_before > DRAIN_CYCLES && !lookup_valid)
        offered_at_drain_end = 1'b0;
      if (high_before == DRAIN_CYCLES + 48 && offered_at_drain_end && lookups_since_release == 0)
        fail("no lookup accepted 48 edges after the drain window");

      monitor_lookup(quiet, high_before);
      monitor_result(quiet);
      monitor_request(quiet);
      check_latency();

      if (pending.size() > 0 && cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no progress for %0d cycles with %0d lookups pending",
                       PROGRESS_LIMIT, pending.size()));
        finish_run();
      end
      if (error_count > MAX_ERRORS)
        finish_run();
    end
    else begin
      last_progress = cycle;
      if (lookup_taken && offers.size() > 0) begin
        key_release(offers[0].key, offers[0].table_id);
        void'(offers.pop_front());
      end
    end

    drive_response();
    drive_lookup(lookup_taken);
    drive_ready();
  end

  // ===========================================================================
  // APB clock process
  // ===========================================================================

  always @(posedge pclk) begin
    longint low_before;
    longint high_before;

    pclk_cycle++;
    low_before  = apb_low_edges;
    high_before = apb_high_edges;
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      apb_reset_seen = 1'b1;
    end
    else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (apb_reset_seen && apb_high_edges > 4)
      apb_checks_on = 1'b1;

    // From a random start the first reset must act before apb_pready is
    // judged, as on the core side.
    if (apb_checks_on && (low_before >= 3 || (low_before == 0 && high_before < 4))
        && apb_pready !== 1'b0)
      fail("apb_pready not low while the APB side is in reset");
  end

  // ===========================================================================
  // Register model
  // ===========================================================================

  function automatic bit descriptor_read(bit [11:0] address, output bit [31:0] value);
    table_t desc;
    desc  = model.tables[address[7:5]];
    value = 32'd0;
    case (address[4:0])
      5'h00: value = {30'd0, desc.hopscotch, desc.enable};
      5'h04: value = desc.mask;
      5'h08: value = {desc.base[31:7], 7'd0};
      5'h0C: value = desc.base[63:32];
      5'h10: value = desc.seed0;
      5'h14: value = desc.seed1;
      default: value = 32'd0;
    endcase
    return 1'b1;
  endfunction

  function automatic void descriptor_write(bit [11:0] address, bit [31:0] data);
    int t = address[7:5];
    case (address[4:0])
      5'h00: begin
        model.tables[t].enable    = data[0];
        model.tables[t].hopscotch = data[1];
      end
      5'h04: model.tables[t].mask          = data;
      5'h08: model.tables[t].base[31:0]    = {data[31:7], 7'd0};
      5'h0C: model.tables[t].base[63:32]   = data;
      5'h10: model.tables[t].seed0         = data;
      5'h14: model.tables[t].seed1         = data;
      default: ;
    endcase
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    return address >= 12'h200 && address <= 12'h21C;
  endfunction

  function automatic bit read_error_of(bit [11:0] address);
    return !(address < 12'h100 || address == 12'h100 || is_counter(address));
  endfunction

  function automatic bit write_error_of(bit [11:0] address);
    return address >= 12'h100;
  endfunction

  function automatic void apb_check(bit write, bit [11:0] address, bit [31:0] wdata,
                                    bit [31:0] rdata, bit error, longint start_counts[8],
                                    bit reset_near);
    bit [31:0] expected;
    int        index;
    longint    low;
    longint    high;

    if (reset_near) begin
      if (write && !error && rst_n && address < 12'h100)
        descriptor_write(address, wdata);
      return;
    end

    if (write) begin
      if (error != write_error_of(address))
        fail($sformatf("APB write %03h: pslverr %0d, expected %0d", address, error,
                       write_error_of(address)));
      if (!error && address < 12'h100)
        descriptor_write(address, wdata);
      return;
    end

    if (error != read_error_of(address))
      fail($sformatf("APB read %03h: pslverr %0d, expected %0d", address, error,
                     read_error_of(address)));
    if (address < 12'h100) begin
      void'(descriptor_read(address, expected));
      if (rdata !== expected)
        fail($sformatf("APB read %03h: %08h, expected %08h", address, rdata, expected));
    end
    else if (address == 12'h100) begin
      if (rdata !== ID_VALUE)
        fail($sformatf("APB read of ID: %08h", rdata));
    end
    else if (is_counter(address)) begin
      index = (address - 12'h200) >> 2;
      low   = start_counts[index];
      high  = count_value[index];
      if (index == COUNT_HITS || index == COUNT_HOPLIMIT || index == COUNT_DISABLED)
        high += pending.size();
      if (longint'(rdata) < low || longint'(rdata) > high)
        fail($sformatf("counter %03h read %0d, expected %0d to %0d", address, rdata, low, high));
    end
    else if (rdata !== 32'd0)
      fail($sformatf("APB read of unmapped %03h returned %08h", address, rdata));
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================

  // One process drives the bus, so that the access sequence exists once
  class apb_operation;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        unchecked;
    bit        done;
  endclass

  apb_operation apb_queue[$];

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit aborted);
    apb_operation operation = new;
    operation.write     = write;
    operation.address   = address;
    operation.wdata     = wdata;
    operation.unchecked = apb_unchecked;
    apb_queue.push_back(operation);
    while (!operation.done)
      @(negedge pclk);
    rdata   = operation.rdata;
    error   = operation.error;
    aborted = operation.aborted;
  endtask

  initial begin : apb_master
    apb_operation operation;
    longint       start_counts[8];
    realtime      started;
    int           waits;
    bit           reset_near;

    forever begin
      @(posedge pclk);
      if (apb_queue.size() == 0)
        continue;
      operation = apb_queue.pop_front();
      if (!presetn) begin
        operation.aborted = 1'b1;
        operation.done    = 1'b1;
        continue;
      end

      // Setup and access phases
      apb_psel     <= 1'b1;
      apb_penable  <= 1'b0;
      apb_pwrite   <= operation.write;
      apb_paddr    <= operation.address;
      apb_pwdata   <= operation.wdata;
      start_counts  = count_value;
      started       = $realtime;
      @(posedge pclk);
      if (!presetn)
        operation.aborted = 1'b1;
      else begin
        apb_penable <= 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            operation.aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            operation.rdata = apb_prdata;
            operation.error = apb_pslverr;
            break;
          end
          waits++;
          if (waits > 4000) begin
            fail($sformatf("APB access to %03h never completed", operation.address));
            finish_run();
          end
        end
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= random32() & 1;
      apb_paddr   <= 12'(random32());
      apb_pwdata  <= random32();

      if (!operation.aborted) begin
        if ($isunknown({operation.error, operation.write ? 32'd0 : operation.rdata}))
          fail($sformatf("APB access to %03h completed with unknown pslverr or prdata",
                         operation.address));
        reset_near = !rst_n || core_rise_time >= started - RESET_MIN_NS;
        if (!operation.unchecked)
          apb_check(operation.write, operation.address, operation.wdata, operation.rdata,
                    operation.error, start_counts, reset_near);
      end
      operation.done = 1'b1;
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    apb_access(1'b1, address, data, rdata, error, aborted);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
  endtask

  // Waits until a core reset can no longer be seen on the APB side
  task automatic wait_reset_settled();
    while (!rst_n || !presetn || $realtime - core_rise_time < RESET_MIN_NS + 40.0)
      @(posedge pclk);
  endtask

  task automatic apb_read_settled(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    wait_reset_settled();
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(1'b0, address, 32'd0, data, error, aborted);
      if (!error && !aborted)
        return;
      if (rst_n && $realtime - core_rise_time > 100.0 && presetn)
        return;
    end
    fail($sformatf("APB read of %03h kept failing", address));
  endtask

  task automatic apb_write_settled(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    wait_reset_settled();
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(1'b1, address, value, rdata, error, aborted);
      if (!error && !aborted)
        return;
      if (rst_n && $realtime - core_rise_time > 100.0 && presetn)
        return;
    end
    fail($sformatf("APB write of %03h kept failing", address));
  endtask

  task automatic check_all_registers(string where);
    bit [31:0] value;
    for (int t = 0; t < 8; t++)
      for (int offset = 0; offset < 32; offset += 4)
        apb_read_settled(12'(32 * t + offset), value);
    apb_read_settled(12'h100, value);
    for (int offset = 0; offset < 32; offset += 4)
      apb_read_settled(12'(12'h200 + offset), value);
  endtask

  task automatic program_table(int t, bit enable, bit hopscotch, bit [31:0] mask,
                               bit [63:0] base, bit [31:0] seed0, bit [31:0] seed1);
    apb_write_settled(12'(32 * t + 5'h04), mask);
    apb_write_settled(12'(32 * t + 5'h08), base[31:0] | (random32() & 32'h7F));
    apb_write_settled(12'(32 * t + 5'h0C), base[63:32]);
    apb_write_settled(12'(32 * t + 5'h10), seed0);
    apb_write_settled(12'(32 * t + 5'h14), seed1);
    apb_write_settled(12'(32 * t), {random32() & 32'hFFFF_FFFC} | {30'd0, hopscotch, enable});
  endtask

  // Injected beats still queued go out before a check
  task automatic wait_strays_sent();
    int waited = 0;
    while (strays.size() > 0 || timed_strays.size() > 0 || stray_second_due) begin
      @(negedge clk);
      if (++waited > 20000) begin
        fail($sformatf("%0d stray beats never sent", strays.size() + timed_strays.size()));
        return;
      end
    end
  endtask

  // A counter reads as its count at some cycle of the access
  task automatic check_counters(string where);
    bit [31:0] value;
    longint    low;
    wait_strays_sent();
    for (int i = 0; i < 8; i++) begin
      wait_reset_settled();
      low = count_value[i];
      apb_read_settled(12'(12'h200 + 4 * i), value);
      if (longint'(value) < low || longint'(value) > count_value[i])
        fail($sformatf("%s: counter %03h is %0d, expected %0d to %0d", where,
                       12'h200 + 4 * i, value, low, count_value[i]));
    end
  endtask

  // ===========================================================================
  // Reset drivers
  // ===========================================================================

  // Moves off the clock edges so that every reset change has one sampling edge
  task automatic clear_of_edges();
    forever begin
      realtime since_clk  = $realtime - last_clk_rise;
      realtime since_pclk = $realtime - last_pclk_rise;
      if (since_clk > 0.1 && since_clk < clk_high + clk_low - 0.1
          && since_pclk > 0.1 && since_pclk < PCLK_PERIOD - 0.1)
        return;
      #(0.13);
    end
  endtask

  task automatic pulse_resets(bit core, bit apb, realtime length);
    clear_of_edges();
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length);
    clear_of_edges();
    if (core) begin
      rst_n          = 1'b1;
      core_rise_time = $realtime;
    end
    if (apb)
      presetn = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drain();
    wait_cycles(DRAIN_QUIET_END + 20);
  endtask

  // Waits until every offered lookup has its result
  task automatic wait_idle(int limit);
    int waited = 0;
    while (offers.size() > 0 || pending.size() > 0 || beat1_item != null) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d lookups still pending and %0d offered after %0d cycles",
                       pending.size(), offers.size(), limit));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  `include "natrolite_hpe_tests.svh"

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slot_comparators=%d", slot_comparators));
    latency_limit = slot_comparators == 4 ? 7 : 6;
    builder.model     = model;
    builder.rng_state = builder.rng_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    for (int i = 0; i < 8; i++)
      void'(random32());
    pclk_phase = realtime'(random_range(500, 9400)) / 1000.0;
    $display("bench: test %s seed %0d period %0.4f ns slot comparators %0d",
             test_name, seed, period_ns, slot_comparators);

    // Reference model
    if (crc32c_string("123456789") != 32'hE306_9283)
      fail("model: CRC-32C check value of \"123456789\" is wrong");
    if (crc32c_zeros(32) != 32'h8A91_36AA)
      fail("model: CRC-32C of 32 zero bytes is wrong");
    model.clear_tables();

    // Both resets from power-up
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(60.0);
    clear_of_edges();
    rst_n          = 1'b1;
    presetn        = 1'b1;
    core_rise_time = $realtime;
    wait_cycles(8);
    run_test(test_name);
    wait_cycles(20);
    finish_run();
  end

  // Absolute limit on simulated time
  initial begin : watchdog
    #(3_000_000.0);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule

// =============================================================================
// natrolite_hpe_tests.svh
// Test runs of the probe engine testbench
// =============================================================================

  // ===========================================================================
  // Table images
  // ===========================================================================

  // Placements of a key
  localparam int PLACE_ABSENT     = -1;
  localparam int PLACE_CANDIDATE0 = 0;
  localparam int PLACE_CANDIDATE1 = 1;

  typedef struct {
    bit [127:0] key;
    bit [2:0]   table_id;
  } entry_t;

  // Image builder, a class so that Verilator does not inline it at every call
  class image_builder;
    hpe_model  model;
    table_t    planned[8];
    entry_t    pool[$];
    int        hop_clear_copies;
    bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
    bit [63:0] copy_state;

    function bit [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    function bit [127:0] random128();
      return {random64(), random64()};
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction


    // Ignored fields carry noise so that a decoder that reads them is caught
    function bucket_t fresh_bucket(bit hopscotch);
      bucket_t bucket;
      for (int slot = 0; slot < 4; slot++) begin
        bucket[128*slot +: 128]     = random128();
        bucket[512 + 64*slot +: 64] = random64();
      end
      bucket[768 +: 64]  = random64();
      bucket[768 +: 4]   = 4'd0;
      bucket[776 +: 8]   = hopscotch ? 8'd0 : 8'(random32());
      bucket[832 +: 32]  = 32'd0;
      bucket[864 +: 32]  = random32();
      bucket[896 +: 128] = random128();
      return bucket;
    endfunction

    function bit [63:0] address_of(int t, bit [31:0] index);
      return bucket_address(planned[t], index);
    endfunction

    function bucket_t get_bucket(int t, bit [31:0] index);
      bit [63:0] address = address_of(t, index);
      if (!model.image.exists(address))
        model.image[address] = fresh_bucket(planned[t].hopscotch);
      return model.image[address];
    endfunction

    function void put_bucket(int t, bit [31:0] index, bucket_t bucket);
      model.image[address_of(t, index)] = bucket;
    endfunction

    function bit [31:0] fresh_index(int t);
      bit [31:0] index;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        index = random32() & planned[t].mask;
        if (index != 0 && !model.image.exists(address_of(t, index)))
          return index;
      end
      return 32'd0;
    endfunction

    function int free_slot(bucket_t bucket);
      int start = random_range(0, 3);
      for (int i = 0; i < 4; i++)
        if (!slot_valid(bucket, (start + i) % 4))
          return (start + i) % 4;
      return -1;
    endfunction

    // Index of overflow bucket n of the chain from a bucket, linking new buckets as needed
    function bit [31:0] chain_index(int t, bit [31:0] start, int n);
      bit [31:0] current = start;
      bit [31:0] next;
      bucket_t   bucket;
      for (int hop = 1; hop <= n; hop++) begin
        bucket = get_bucket(t, current);
        next   = overflow_index(bucket);
        if (next == 0) begin
          next = fresh_index(t);
          if (next == 0)
            return 32'd0;
          put_bucket(t, current, set_overflow(bucket, next));
          void'(get_bucket(t, next));
        end
        current = next;
      end
      return current;
    endfunction

    // Lookups on req_ carry no tag, so the bench tells reads apart by address. Every key of
    // a pool therefore gets candidate buckets that no other pool key uses as a candidate or
    // overflow bucket, and both are created here so that no later chain links into them.
    // Two pool keys never share a bucket or a chain, which is a limit of the bench and not
    // of the table format.
    function bit [127:0] fresh_key(int t);
      bit [127:0] key;
      bit [31:0]  index0;
      bit [31:0]  index1;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        key    = random128();
        index0 = index0_of(planned[t], key);
        index1 = index1_of(planned[t], key);
        if (!model.image.exists(address_of(t, index0))
            && !model.image.exists(address_of(t, index1)))
          break;
      end
      void'(get_bucket(t, index0));
      void'(get_bucket(t, index1));
      return key;
    endfunction

    function bit [63:0] new_pointer();
      bit [63:0] pointer = random64();
      if (pointer == 0)
        pointer = 64'd1;
      return pointer;
    endfunction

    // Puts a key in candidate 0 or 1 (where 0, 1) or in overflow bucket where-1 of a chain
    function bit place_key(int t, bit [127:0] key, int where, bit from_candidate1 = 1'b0);
      bit [31:0] index0 = index0_of(planned[t], key);
      bit [31:0] index1 = index1_of(planned[t], key);
      bit [31:0] index;
      bucket_t   bucket;
      int        slot;

      if (where == PLACE_ABSENT)
        return 1'b1;
      if (where <= PLACE_CANDIDATE1)
        index = where == PLACE_CANDIDATE0 ? index0 : index1;
      else begin
        index = chain_index(t, from_candidate1 ? index1 : index0, where - 1);
        if (index == 0)
          return 1'b0;
      end
      bucket = get_bucket(t, index);
      slot   = free_slot(bucket);
      if (slot < 0)
        return 1'b0;
      put_bucket(t, index, set_slot(bucket, slot, key, new_pointer(), 1'b1));
      if (planned[t].hopscotch && where <= PLACE_CANDIDATE1) begin
        bucket = get_bucket(t, index0);
        put_bucket(t, index0, set_hop_bit(bucket, 4 * where + slot, 1'b1));
      end
      return 1'b1;
    endfunction

    // Other keys in free slots, some of them one bit away from a real key
    function void add_decoys(int t, bit [31:0] index, int count, bit [127:0] near);
      bucket_t bucket;
      int      slot;
      bit [127:0] key;
      for (int i = 0; i < count; i++) begin
        bucket = get_bucket(t, index);
        slot   = free_slot(bucket);
        if (slot < 0)
          return;
        key = chance(50) ? near ^ (128'd1 << random_range(0, 127)) : random128();
        bucket = set_slot(bucket, slot, key, new_pointer(), 1'b1);
        if (planned[t].hopscotch)
          bucket = set_hop_bit(bucket, slot, chance(50));
        put_bucket(t, index, bucket);
      end
    endfunction

    // A key equal to the lookup key in a slot that must not match
    function void add_invalid_copy(int t, bit [31:0] index, bit [127:0] key);
      bucket_t bucket = get_bucket(t, index);
      int      slot   = free_slot(bucket);
      if (slot < 0)
        return;
      bucket = set_slot(bucket, slot, key, new_pointer(), 1'b0);
      put_bucket(t, index, bucket);
    endfunction

    // Hop-clear copies draw from their own generator, so that the other runs keep their
    // timing and only the table contents change
    function bit [31:0] copy_random32();
      if (copy_state == 0)
        copy_state = rng_state ^ 64'h2545_F491_4F6C_DD1D;
      copy_state ^= copy_state << 13;
      copy_state ^= copy_state >> 7;
      copy_state ^= copy_state << 17;
      return copy_state[63:32] ^ copy_state[31:0];
    endfunction

    // A valid copy of the key in a home or successor slot whose hop bit is clear
    function void add_hop_clear_copy(int t, bit [127:0] key);
      bit        successor = copy_random32() & 1;
      bit [31:0] index0    = index0_of(planned[t], key);
      bit [31:0] index     = successor ? index1_of(planned[t], key) : index0;
      bucket_t   bucket    = get_bucket(t, index);
      int        start     = int'(copy_random32() % 4);
      int        slot      = -1;
      for (int i = 3; i >= 0; i--)
        if (!slot_valid(bucket, (start + i) % 4))
          slot = (start + i) % 4;
      if (slot < 0)
        return;
      bucket = set_slot(bucket, slot, key, {copy_random32(), copy_random32() | 32'd1}, 1'b1);
      put_bucket(t, index, bucket);
      bucket = get_bucket(t, index0);
      put_bucket(t, index0, set_hop_bit(bucket, 4 * successor + slot, 1'b0));
      hop_clear_copies++;
    endfunction

    function void fill_bucket(int t, bit [31:0] index);
      add_decoys(t, index, 4, random128());
    endfunction

    // ===========================================================================
    // Tables
    // ===========================================================================

    function void plan_table(int t, bit hopscotch, bit [31:0] mask, bit [63:0] base);
      planned[t].enable    = 1'b1;
      planned[t].hopscotch = hopscotch;
      planned[t].mask      = mask;
      planned[t].base      = {base[63:7], 7'd0};
      planned[t].seed0     = random32();
      planned[t].seed1     = random32();
    endfunction

    function void plan_tables();
      plan_table(0, 1'b0, 32'h000F_FFFF, {24'h000010, random32(), 8'h00});
      plan_table(1, 1'b1, 32'h000F_FFFF, {24'h000020, random32(), 8'h00});
      plan_table(2, 1'b0, 32'h0000_0FFF, 64'hFFFF_FFFF_FFFF_C000);
      plan_table(3, 1'b1, 32'h000F_FFFF, {24'h000040, random32(), 8'h00});
      plan_table(4, 1'b0, 32'h0000_FFFF, {24'h000050, random32(), 8'h00});
      plan_table(5, 1'b0, 32'h0000_FFFF, {24'h000060, random32(), 8'h00});
      planned[5].enable = 1'b0;
    endfunction

    // Expected outcome under the planned descriptors, whatever is programmed now
    function result_t planned_lookup(bit [127:0] key, bit [2:0] table_id,
                                               ref read_t reads[$]);
      table_t  saved[8];
      result_t result;
      saved        = model.tables;
      model.tables = planned;
      result       = model.lookup(key, table_id, 16'd0, reads);
      model.tables = saved;
      return result;
    endfunction


    // Random keys over the given tables, placed by weight, none in a chain
    function void build_pool(int count, int tables, int chain_percent);
      bit [127:0] key;
      int         t;
      int         where;
      int         roll;
      for (int i = 0; i < count; i++) begin
        t    = random_range(0, tables - 1);
        key  = fresh_key(t);
        roll = random_range(0, 99);
        if (roll < chain_percent)
          where = random_range(2, 5);
        else if (roll < chain_percent + (100 - chain_percent) * 45 / 100)
          where = PLACE_CANDIDATE0;
        else if (roll < chain_percent + (100 - chain_percent) * 80 / 100)
          where = PLACE_CANDIDATE1;
        else
          where = PLACE_ABSENT;
        if (!place_key(t, key, where))
          void'(place_key(t, key, PLACE_CANDIDATE0));
        if (chance(30))
          add_decoys(t, index0_of(planned[t], key), 1, key);
        if (chance(15))
          add_invalid_copy(t, index1_of(planned[t], key), key);
        if (planned[t].hopscotch && copy_random32() % 4 == 0)
          add_hop_clear_copy(t, key);
        if (chain_percent > 0 && where <= PLACE_CANDIDATE1 && chance(chain_percent))
          void'(chain_index(t, index0_of(planned[t], key), random_range(1, 4)));
        pool.push_back('{key, 3'(t)});
      end
      $display("bench: pool of %0d keys, %0d copies behind a clear hop bit so far", pool.size(),
               hop_clear_copies);
    endfunction
  endclass

  image_builder builder = new;

  task automatic program_planned(int count);
    for (int t = 0; t < count; t++)
      program_table(t, builder.planned[t].enable, builder.planned[t].hopscotch,
                    builder.planned[t].mask, builder.planned[t].base, builder.planned[t].seed0,
                    builder.planned[t].seed1);
  endtask

  function automatic bit key_idle(entry_t entry);
    return !key_busy.exists({entry.table_id, entry.key});
  endfunction

  // A pool entry whose key is neither offered nor pending, if there is one
  function automatic bit pick_idle(output entry_t entry);
    int start;
    for (int attempt = 0; attempt < 8; attempt++) begin
      entry = builder.pool[random_range(0, builder.pool.size() - 1)];
      if (key_idle(entry))
        return 1'b1;
    end
    start = random_range(0, builder.pool.size() - 1);
    for (int i = 0; i < builder.pool.size(); i++) begin
      entry = builder.pool[(start + i) % builder.pool.size()];
      if (key_idle(entry))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Two lookups of one key in flight cannot be told apart on req_, so a busy key is never
  // offered. The offer waits for a key to come free instead.
  task automatic offer_from_pool();
    entry_t entry;
    while (!pick_idle(entry))
      @(negedge clk);
    void'(offer(entry.key, entry.table_id));
  endtask

  task automatic run_pool(int lookups, int limit);
    for (int i = 0; i < lookups; i++) begin
      while (offers.size() > 32)
        @(negedge clk);
      offer_from_pool();
    end
    wait_idle(limit);
  endtask

  function automatic void default_knobs();
    offer_percent        = 100;
    result_ready_percent = 100;
    result_hold          = 1'b0;
    req_ready_percent    = 100;
    req_hold             = 1'b0;
    rt_min               = 8;
    rt_max               = 40;
    gap_percent          = 0;
    random_order         = 1'b1;
    first_early          = 1'b0;
    auto_deliver         = 1'b1;
    stale_deliver        = 1'b0;
  endfunction

  // ===========================================================================
  // Directed delivery
  // ===========================================================================

  task automatic wait_accepted(bit [15:0] tag, output lookup_record record);
    int waited = 0;
    while (!pending.exists(tag)) begin
      @(negedge clk);
      if (++waited > 20000) begin
        fail($sformatf("lookup %04h never accepted", tag));
        finish_run();
      end
    end
    record = pending[tag];
  endtask

  // Waits for read k of a lookup to be requested and returns its transport item
  task automatic wait_read(lookup_record record, int k, output read_item item);
    int waited = 0;
    item = null;
    while (item == null) begin
      foreach (in_flight[i])
        if (in_flight[i].owner == record && in_flight[i].read_number == k)
          item = in_flight[i];
      if (item == null) begin
        @(negedge clk);
        if (++waited > 20000) begin
          fail($sformatf("read %0d of tag %04h never requested", k, record.tag));
          finish_run();
        end
      end
    end
  endtask

  task automatic deliver(lookup_record record, int k);
    read_item item;
    wait_read(record, k, item);
    item.directed = 1'b1;
    directed.push_back(item);
  endtask

  task automatic wait_directed();
    while (directed.size() > 0 || beat1_item != null)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic measure_rate(int settle, int window, string figure);
    longint first_cycle;
    longint first_count;
    real    rate;
    wait_cycles(settle);
    first_cycle = cycle;
    first_count = result_total;
    clear_trips();
    wait_cycles(window);
    rate = real'(cycle - first_cycle) / real'(result_total - first_count);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("bench: %0d results in %0d cycles", result_total - first_count, cycle - first_cycle);
    $display("bench: round trips in the window, first read %0d to %0d (%0d reads), second read %0d to %0d (%0d reads)",
             trip_low[0], trip_high[0], trip_count[0], trip_low[1], trip_high[1], trip_count[1]);
  endtask

  bit traffic_on;

  task automatic feed_pool();
    while (traffic_on) begin
      while (offers.size() < 64)
        offer_from_pool();
      @(negedge clk);
    end
  endtask

  task automatic test_workload();
    builder.plan_tables();
    program_planned(2);
    builder.build_pool(1500, 2, 0);
    default_knobs();
    rt_min = 8;
    rt_max = 1000;
    traffic_on = 1'b1;
    fork
      feed_pool();
    join_none
    measure_rate(4000, 27000, "cycles_per_lookup");
    traffic_on = 1'b0;
    wait_idle(20000);
    check_counters("workload");
  endtask

  // Lookup rate at a constant round trip. A read is answered the round trip
  // after its acceptance, or the first read of a lookup one cycle sooner when
  // early is set, and takes the next free beat pair when the port is in use.
  bit rate_pool_built;

  task automatic rate_at(string name, int trip, bit early);
    if (!rate_pool_built) begin
      builder.plan_tables();
      program_planned(2);
      builder.build_pool(600, 2, 0);
      rate_pool_built = 1'b1;
    end
    default_knobs();
    rt_min       = trip;
    rt_max       = trip;
    random_order = 1'b0;
    first_early  = early;
    traffic_on = 1'b1;
    fork
      feed_pool();
    join_none
    measure_rate(3500, 8000, {name, "_cycles_per_lookup"});

    // Round trips exactly as the run is named
    if (trip_count[0] == 0 || trip_low[0] != trip - early || trip_high[0] != trip - early)
      fail($sformatf("first reads took %0d to %0d cycles, expected %0d", trip_low[0],
                     trip_high[0], trip - early));
    if (trip_count[1] == 0 || trip_low[1] != trip + 1 - early || trip_high[1] != trip + 1 - early)
      fail($sformatf("second reads took %0d to %0d cycles, expected %0d", trip_low[1],
                     trip_high[1], trip + 1 - early));
    traffic_on = 1'b0;
    wait_idle(20000);
    check_counters(name);
  endtask

  // Two buckets of one context on consecutive beats, and interleaved contexts
  task automatic test_join();
    bit [15:0]    tags[4];
    lookup_record records[4];
    int           order[8];
    builder.plan_tables();
    program_planned(4);
    builder.build_pool(200, 4, 0);
    default_knobs();
    auto_deliver = 1'b0;
    rt_min       = 8;
    rt_max       = 8;

    for (int round = 0; round < 32; round++) begin
      for (int i = 0; i < 4; i++)
        tags[i] = offer(builder.pool[4 * round + i].key, builder.pool[4 * round + i].table_id);
      for (int i = 0; i < 4; i++)
        wait_accepted(tags[i], records[i]);
      case (round % 4)
        0: order = '{0, 1, 2, 3, 5, 4, 7, 6};
        1: order = '{0, 2, 4, 6, 1, 3, 5, 7};
        2: order = '{1, 2, 0, 4, 3, 6, 7, 5};
        default: begin
          for (int i = 0; i < 8; i++)
            order[i] = i;
          for (int i = 7; i > 0; i--) begin
            int j = random_range(0, i);
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
      endcase
      gap_percent = round >= 16 ? 30 : 0;
      for (int i = 0; i < 8; i++)
        deliver(records[order[i] / 2], order[i] % 2);
      wait_idle(5000);
    end

    // Streams of back-to-back joins
    auto_deliver = 1'b1;
    gap_percent  = 0;
    rt_min       = 8;
    rt_max       = 24;
    random_order = 1'b0;
    run_pool(120, 20000);
    random_order = 1'b1;
    rt_max       = 60;
    run_pool(120, 20000);
    check_counters("join");
  endtask

  // One case of the chain tests: placement and the expected outcome kind
  task automatic chain_cases(int t);
    bit [127:0] key;
    bit [31:0]  index0;
    bit [31:0]  index1;
    result_t    expected;
    read_t      reads[$];

    // Key in overflow bucket 1 to 3, and beyond the hop limit
    for (int n = 1; n <= 4; n++) begin
      key = builder.fresh_key(t);
      void'(builder.place_key(t, key, n + 1));
      builder.add_decoys(t, index0_of(builder.planned[t], key), 2, key);
      builder.add_decoys(t, builder.chain_index(t, index0_of(builder.planned[t], key), n), 1, key);
      builder.pool.push_back('{key, 3'(t)});
    end

    // Absent key at the end of chains of 1 to 4 buckets
    for (int n = 1; n <= 4; n++) begin
      key = builder.fresh_key(t);
      void'(builder.chain_index(t, index0_of(builder.planned[t], key), n));
      builder.pool.push_back('{key, 3'(t)});
    end

    // Chain reached through candidate 1 when candidate 0 has none
    key    = builder.fresh_key(t);
    index0 = index0_of(builder.planned[t], key);
    index1 = index1_of(builder.planned[t], key);
    if (index1 != index0) begin
      void'(builder.place_key(t, key, 3, 1'b1));
      builder.pool.push_back('{key, 3'(t)});
    end

    // Both candidates full with chains; the key in candidate 0's chain
    for (int n = 1; n <= 2; n++) begin
      key    = builder.fresh_key(t);
      index0 = index0_of(builder.planned[t], key);
      index1 = index1_of(builder.planned[t], key);
      builder.fill_bucket(t, index0);
      builder.fill_bucket(t, index1);
      void'(builder.chain_index(t, index1, 2));
      void'(builder.place_key(t, key, n + 1));
      builder.pool.push_back('{key, 3'(t)});
    end

    // The same, with the key only in candidate 1's chain: a miss by the table-format rule
    key    = builder.fresh_key(t);
    index0 = index0_of(builder.planned[t], key);
    index1 = index1_of(builder.planned[t], key);
    builder.fill_bucket(t, index0);
    builder.fill_bucket(t, index1);
    void'(builder.chain_index(t, index0, 1));
    void'(builder.place_key(t, key, 2, 1'b1));
    builder.pool.push_back('{key, 3'(t)});
    expected = builder.planned_lookup(key, 3'(t), reads);
    if (expected.hit)
      fail("model finds a key that sits only in candidate 1's chain");
    else
      $display("bench: table %0d key only in candidate 1's chain reads as a miss (hops %0d)",
               t, expected.hops);

    // Key in both candidates, and twice in one bucket
    key = builder.fresh_key(t);
    void'(builder.place_key(t, key, PLACE_CANDIDATE1));
    void'(builder.place_key(t, key, PLACE_CANDIDATE0));
    builder.pool.push_back('{key, 3'(t)});
    key = builder.fresh_key(t);
    void'(builder.place_key(t, key, PLACE_CANDIDATE1));
    void'(builder.place_key(t, key, PLACE_CANDIDATE1));
    builder.pool.push_back('{key, 3'(t)});

    // Matching key with its valid bit clear
    key = builder.fresh_key(t);
    builder.add_invalid_copy(t, index0_of(builder.planned[t], key), key);
    builder.add_invalid_copy(t, index1_of(builder.planned[t], key), key);
    builder.pool.push_back('{key, 3'(t)});

    if (builder.planned[t].hopscotch) begin
      bucket_t bucket;
      int      slot;

      // Home slot without its hop bit
      key    = builder.fresh_key(t);
      index0 = index0_of(builder.planned[t], key);
      bucket = builder.get_bucket(t, index0);
      slot   = builder.free_slot(bucket);
      if (slot >= 0) begin
        bucket = set_slot(bucket, slot, key, builder.new_pointer(), 1'b1);
        bucket = set_hop_bit(bucket, slot, 1'b0);
        builder.put_bucket(t, index0, bucket);
        builder.pool.push_back('{key, 3'(t)});
      end

      // Successor slot whose own hop map would allow it
      key    = builder.fresh_key(t);
      index0 = index0_of(builder.planned[t], key);
      index1 = index1_of(builder.planned[t], key);
      bucket = builder.get_bucket(t, index1);
      slot   = builder.free_slot(bucket);
      if (slot >= 0) begin
        bucket = set_slot(bucket, slot, key, builder.new_pointer(), 1'b1);
        bucket = set_hop_bit(bucket, 4 + slot, 1'b1);
        bucket = set_hop_bit(bucket, slot, 1'b1);
        builder.put_bucket(t, index1, bucket);
        bucket = builder.get_bucket(t, index0);
        builder.put_bucket(t, index0, set_hop_bit(bucket, 4 + slot, 1'b0));
        builder.pool.push_back('{key, 3'(t)});
      end

      // Key in overflow buckets with every hop bit of the home bucket clear
      for (int n = 1; n <= 3; n++) begin
        key    = builder.fresh_key(t);
        index0 = index0_of(builder.planned[t], key);
        void'(builder.place_key(t, key, n + 1));
        bucket = builder.get_bucket(t, index0);
        bucket[776 +: 8] = 8'd0;
        builder.put_bucket(t, index0, bucket);
        builder.pool.push_back('{key, 3'(t)});
      end
    end
  endtask

  task automatic test_overflow();
    int directed_cases;
    builder.plan_tables();
    program_planned(6);
    for (int t = 0; t < 4; t++)
      chain_cases(t);
    directed_cases = builder.pool.size();
    default_knobs();
    rt_min = 8;
    rt_max = 200;

    // Directed cases one at a time, then all together
    rt_max = 40;
    for (int i = 0; i < directed_cases; i++) begin
      void'(offer(builder.pool[i].key, builder.pool[i].table_id));
      wait_idle(5000);
    end
    rt_max = 200;
    for (int i = 0; i < directed_cases; i++)
      void'(offer(builder.pool[i].key, builder.pool[i].table_id));
    wait_idle(20000);

    // Mixed chains with stalls and gaps
    builder.build_pool(300, 4, 40);
    gap_percent          = 10;
    result_ready_percent = 80;
    req_ready_percent    = 80;
    run_pool(400, 40000);
    default_knobs();
    rt_max = 30;
    run_pool(200, 20000);
    check_counters("overflow");
  endtask

  // Distinct idle pool keys with exactly two reads, or with overflow reads (reads above 2)
  function automatic void pick_unused(ref entry_t chosen[$], input int count, input int reads_of);
    read_t   reads[$];
    result_t expected;
    int      start;
    bit      taken;
    start = random_range(0, builder.pool.size() - 1);
    for (int i = 0; i < builder.pool.size() && chosen.size() < count; i++) begin
      entry_t entry = builder.pool[(start + i) % builder.pool.size()];
      if (!key_idle(entry))
        continue;
      expected = builder.planned_lookup(entry.key, entry.table_id, reads);
      if (reads_of == 2 ? reads.size() != 2 : reads.size() <= 2)
        continue;
      taken = 1'b0;
      foreach (chosen[j])
        taken |= chosen[j].key == entry.key && chosen[j].table_id == entry.table_id;
      if (!taken)
        chosen.push_back(entry);
    end
    if (chosen.size() < count)
      fail($sformatf("only %0d of %0d idle pool keys of the kind needed", chosen.size(), count));
  endfunction

  // Stalls of both output ports, and the second review's cases (a) and (c)
  task automatic test_stall();
    bit [15:0]    tags[$];
    lookup_record records[$];
    lookup_record record;
    entry_t       chained[$];
    read_t        reads[$];
    result_t      expected;

    builder.plan_tables();
    program_planned(4);
    builder.build_pool(400, 4, 35);
    default_knobs();
    rt_min = 8;
    rt_max = 300;

    // Long request stall
    for (int i = 0; i < 150; i++)
      offer_from_pool();
    wait_cycles(200);
    req_hold = 1'b1;
    wait_cycles(2500);
    req_hold = 1'b0;
    wait_idle(30000);

    // Long result stall
    result_hold = 1'b1;
    for (int i = 0; i < 200; i++)
      offer_from_pool();
    wait_cycles(3000);
    result_hold = 1'b0;
    wait_idle(30000);

    // Both ports toggling
    req_ready_percent    = 25;
    result_ready_percent = 25;
    run_pool(300, 40000);
    default_knobs();

    // Case (a): a request held on the port while four lookups need overflow reads
    pick_unused(chained, 4, 3);
    auto_deliver = 1'b0;
    rt_min       = 8;
    rt_max       = 8;
    for (int i = 0; i < 4; i++)
      tags.push_back(offer(chained[i].key, chained[i].table_id));
    for (int i = 0; i < 4; i++) begin
      wait_accepted(tags[i], record);
      records.push_back(record);
      deliver(record, 0);
    end
    wait_directed();
    for (int i = 0; i < 4; i++) begin
      read_item item;
      wait_read(records[i], 1, item);
    end
    req_hold = 1'b1;
    offer_from_pool();
    while (!req_valid)
      @(negedge clk);
    for (int i = 0; i < 4; i++)
      deliver(records[i], 1);
    wait_directed();
    wait_cycles(400);
    req_hold     = 1'b0;
    auto_deliver = 1'b1;
    wait_idle(20000);

    // Case (c): results queue up while 150 second buckets arrive back to back
    tags.delete();
    records.delete();
    result_hold = 1'b1;
    rt_max      = 30;
    for (int i = 0; i < 40; i++)
      offer_from_pool();
    while (offers.size() > 0)
      @(negedge clk);
    wait_cycles(400);
    auto_deliver = 1'b0;
    rt_max       = 8;
    chained.delete();
    pick_unused(chained, 150, 2);
    foreach (chained[i])
      tags.push_back(offer(chained[i].key, chained[i].table_id));
    foreach (tags[i]) begin
      wait_accepted(tags[i], record);
      records.push_back(record);
      deliver(record, 0);
    end
    wait_directed();
    foreach (records[i]) begin
      read_item item;
      wait_read(records[i], 1, item);
    end
    for (int i = 0; i < 50; i++)
      offer_from_pool();
    foreach (records[i])
      deliver(records[i], 1);
    wait_directed();
    auto_deliver = 1'b1;
    wait_cycles(300);
    result_hold = 1'b0;
    wait_idle(30000);
    check_counters("stall");
  endtask

  function automatic int busy_contexts();
    int busy = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (outstanding[c][0] != 0 || outstanding[c][1] != 0)
        busy++;
    return busy;
  endfunction

  // Edge E samples the last beat 0, so R0 holds it and the context is released in the
  // cycle after E. The context is attached in the next cycle, which loads its first request
  // into the request register at edge E + 2, and with req_ready high the port takes the
  // request at edge E + 3. The design gives exactly 3 on every round, and a release at the
  // join's outcome instead of at R0 would give 8.
  localparam int REUSE_EDGES = 3;

  // Every context held, then one released at a time (DR-1)
  task automatic test_reuse();
    longint quiet_since;
    longint seen_requests;
    int     context_id;
    longint released;
    longint reuse_edges;
    longint reuse_slowest = 0;

    builder.plan_tables();
    program_planned(2);
    builder.build_pool(600, 2, 0);
    default_knobs();
    while (core_high_edges < DRAIN_CYCLES + 20)
      @(negedge clk);
    auto_deliver = 1'b0;
    rt_min       = 8;
    rt_max       = 8;
    for (int i = 0; i < 300; i++)
      offer_from_pool();

    seen_requests = -1;
    quiet_since   = cycle;
    while (cycle - quiet_since < 400) begin
      if (request_total != seen_requests) begin
        seen_requests = request_total;
        quiet_since   = cycle;
      end
      @(negedge clk);
    end
    if (busy_contexts() != CONTEXTS)
      fail($sformatf("%0d contexts busy with 300 lookups offered and no bucket returned",
                     busy_contexts()));

    for (int round = 0; round < 8; round++) begin
      lookup_record record;
      int           choices[$];
      for (int c = 0; c < CONTEXTS; c++)
        if (context_owner[c] != null && outstanding[c][0] != 0 && outstanding[c][1] != 0)
          choices.push_back(c);
      if (choices.size() == 0) begin
        fail("no context holds both candidate reads");
        break;
      end
      context_id    = choices[random_range(0, choices.size() - 1)];
      record        = context_owner[context_id];
      seen_requests = request_total;
      deliver(record, round % 2);
      deliver(record, 1 - round % 2);
      wait_directed();
      released = cycle;
      while (request_total == seen_requests) begin
        @(negedge clk);
        if (cycle - released > 2000) begin
          fail("no request after a context was released");
          break;
        end
      end
      if (last_request_context != context_id)
        fail($sformatf("context %0d released, next request on context %0d",
                       context_id, last_request_context));
      reuse_edges = last_request_cycle - record.final_cycle;
      if (reuse_edges != REUSE_EDGES)
        fail($sformatf("context %0d requested again %0d edges after its last beat 0, expected %0d",
                       context_id, reuse_edges, REUSE_EDGES));
      reuse_slowest = reuse_edges > reuse_slowest ? reuse_edges : reuse_slowest;
      wait_cycles(40);
    end
    $display("bench: released context requested again at most %0d edges after its last beat 0",
             reuse_slowest);

    auto_deliver = 1'b1;
    rt_max       = 100;
    wait_idle(40000);
    check_counters("reuse");
  endtask

  // Strays and disabled tables (DR-5)
  function automatic void inject_stray(int kind);
    stray_t stray;
    stray.data0 = {16{random32()}};
    stray.data1 = {16{random32()}};
    stray.lone  = 1'b0;
    case (kind)
      0: begin
        // Idle context
        for (int attempt = 0; attempt < 64; attempt++) begin
          int c = random_range(0, CONTEXTS - 1);
          if (outstanding[c][0] == 0 && outstanding[c][1] == 0) begin
            stray.context_id = 8'(c);
            stray.candidate  = random32() & 1;
            strays.push_back(stray);
            return;
          end
        end
      end
      1: begin
        // Candidate with no outstanding read on a busy context
        for (int c = 0; c < CONTEXTS; c++)
          if (outstanding[c][0] != outstanding[c][1] && context_owner[c] != null
              && context_owner[c].read_delivered[outstanding[c][0] == 0 ? 0 : 1]) begin
            stray.context_id = 8'(c);
            stray.candidate  = outstanding[c][0] == 0 ? 1'b0 : 1'b1;
            strays.push_back(stray);
            return;
          end
      end
      default: begin
        // Lone second beat
        stray.context_id = 8'(random32());
        stray.candidate  = random32() & 1;
        stray.lone       = 1'b1;
        strays.push_back(stray);
      end
    endcase
  endfunction

  // The injector is stopped through module variables, which a forked loop sees
  bit stray_injection;
  bit stray_injector_running;

  task automatic stray_injector();
    stray_injector_running = 1'b1;
    while (stray_injection) begin
      wait_cycles(random_range(20, 60));
      if (stray_injection)
        inject_stray(random_range(0, 2));
    end
    stray_injector_running = 1'b0;
  endtask

  task automatic stop_strays();
    stray_injection = 1'b0;
    while (stray_injector_running)
      @(negedge clk);
    wait_strays_sent();
  endtask

  // ===========================================================================
  // Strays for reads that req_ has not accepted
  // ===========================================================================

  // A read is outstanding from its acceptance on req_, not from its attach
  // (Natrolite-HPE Interface, section 9), so each of these buckets must be
  // dropped and the lookup must take its result from the real buckets.
  localparam int UNACCEPTED_CANDIDATE0 = 0;
  localparam int UNACCEPTED_SKID       = 1;
  localparam int UNACCEPTED_CANDIDATE1 = 2;
  localparam int UNACCEPTED_OVERFLOW   = 3;
  localparam int UNACCEPTED_REISSUED   = 4;

  // Release of the held read after the stray. A beat 0 sampled at the edge
  // that accepts its read is dropped as well, because the read is outstanding
  // only after its acceptance and its own beat 0 comes at least 8 cycles later
  // (Natrolite-HPE Interface, sections 6 and 9).
  localparam int RELEASE_LATE  = 0;
  localparam int RELEASE_BEAT1 = 1;
  localparam int RELEASE_BEAT0 = 2;

  localparam bit [63:0] STRAY_POINTER = 64'hBADB_ADBA_D000_0000;

  // Waits for a read to be presented on req_ and held there
  task automatic wait_presented(bit [63:0] address, output bit [7:0] context_id);
    int waited = 0;
    while (!(req_valid === 1'b1 && req_ready === 1'b0 && req_addr === address)) begin
      @(negedge clk);
      if (++waited > 5000) begin
        fail($sformatf("read of %016h never held on req_", address));
        finish_run();
      end
    end
    context_id = req_context;
  endtask

  // Lets req_ take the reads ahead of this one, one edge at a time
  task automatic step_to_presented(bit [63:0] address, output bit [7:0] context_id);
    int waited = 0;
    forever begin
      @(negedge clk);
      if (req_valid === 1'b1 && req_addr === address)
        break;
      if (req_valid === 1'b1) begin
        req_hold = 1'b0;
        @(negedge clk);
        req_hold = 1'b1;
      end
      if (++waited > 2000) begin
        fail($sformatf("read of %016h never reached req_", address));
        finish_run();
      end
    end
    wait_presented(address, context_id);
  endtask

  // The lookup's key, valid, with a pointer that no table holds
  function automatic stray_t stray_bucket(bit [7:0] context_id, bit candidate, bit [127:0] key);
    bucket_t bucket;
    stray_t  stray;
    bucket = builder.fresh_bucket(1'b0);
    bucket = set_slot(bucket, random_range(0, 3), key, STRAY_POINTER, 1'b1);
    stray.context_id  = context_id;
    stray.candidate   = candidate;
    stray.lone        = 1'b0;
    stray.with_accept = 1'b0;
    stray.data0       = bucket[511:0];
    stray.data1       = bucket[1023:512];
    return stray;
  endfunction

  // Four lookups' overflow reads fill the overflow queue while both request
  // slots hold a lookup's reads. The target's join then finds no entry, so its
  // context is held and its overflow read is parked in the record, to be
  // requested again on that context (Natrolite-HPE Interface, section 9).
  task automatic park_overflow_read(bit [127:0] key, output bit [15:0] tag,
                                    output lookup_record record);
    entry_t       chained[$];
    entry_t       plain[$];
    lookup_record blockers[$];
    lookup_record other;
    read_item     item;
    bit [15:0]    other_tag;
    bit [7:0]     held_context;

    pick_unused(chained, 4, 3);
    pick_unused(plain, 1, 2);
    auto_deliver = 1'b0;
    rt_max       = 8;
    foreach (chained[i]) begin
      other_tag = offer(chained[i].key, chained[i].table_id);
      wait_accepted(other_tag, other);
      blockers.push_back(other);
    end
    tag = offer(key, 3'd4);
    wait_accepted(tag, record);
    for (int k = 0; k < 2; k++) begin
      wait_read(record, k, item);
      foreach (blockers[i])
        wait_read(blockers[i], k, item);
    end

    // Request register and skid entry taken by one lookup
    req_hold  = 1'b1;
    other_tag = offer(plain[0].key, plain[0].table_id);
    wait_accepted(other_tag, other);
    wait_presented(other.reads[0].address, held_context);
    wait_cycles(4);

    // Overflow queue filled, then the target's join
    foreach (blockers[i]) begin
      deliver(blockers[i], 0);
      deliver(blockers[i], 1);
    end
    wait_directed();
    deliver(record, 0);
    deliver(record, 1);
    wait_directed();
    wait_cycles(12);
    if (record.read_context[2] >= 0)
      fail($sformatf("overflow read of tag %04h requested while the request slots were full",
                     tag));
  endtask

  task automatic stray_unaccepted(int kind, int timing);
    string        name;
    string        timing_name;
    bit [127:0]   key;
    bit [15:0]    tag;
    bit [7:0]     context_id;
    bit [7:0]     held_context;
    bit           candidate;
    bit [31:0]    beats_before;
    bit [31:0]    beats_after;
    bit [31:0]    beats_expected;
    int           held_read;
    longint       counted;
    lookup_record record;
    read_item     item;
    stray_t       stray;

    // Lookup on table 4, a cuckoo table
    key = builder.fresh_key(4);
    case (kind)
      UNACCEPTED_CANDIDATE0: begin
        name = "candidate 0 on req_";
        void'(builder.place_key(4, key, PLACE_CANDIDATE0));
      end
      UNACCEPTED_SKID:
        name = "candidate 1 behind req_";
      UNACCEPTED_CANDIDATE1: begin
        name = "candidate 1 on req_";
        void'(builder.place_key(4, key, PLACE_CANDIDATE1));
      end
      UNACCEPTED_OVERFLOW: begin
        name = "overflow read on req_";
        void'(builder.place_key(4, key, 2));
      end
      default: begin
        name = "re-issued parked overflow read on req_";
        void'(builder.place_key(4, key, 2));
      end
    endcase
    builder.add_decoys(4, index0_of(builder.planned[4], key), 1, key);
    held_read = kind == UNACCEPTED_CANDIDATE1 ? 1 : kind >= UNACCEPTED_OVERFLOW ? 2 : 0;

    // Stray count with the engine idle
    default_knobs();
    wait_strays_sent();
    wait_idle(10000);
    apb_read(12'h214, beats_before);
    counted        = count_value[COUNT_STRAY];
    beats_expected = 2;

    // Hold the read that the stray must not answer
    req_hold = kind != UNACCEPTED_OVERFLOW && kind != UNACCEPTED_REISSUED;
    wait_cycles(2);
    if (kind == UNACCEPTED_REISSUED)
      park_overflow_read(key, tag, record);
    else begin
      tag = offer(key, 3'd4);
      wait_accepted(tag, record);
    end
    if (record.reads.size() != (kind >= UNACCEPTED_OVERFLOW ? 3 : 2))
      fail($sformatf("%s: lookup %04h has %0d reads", name, tag, record.reads.size()));
    candidate = kind == UNACCEPTED_SKID || kind == UNACCEPTED_CANDIDATE1;
    case (kind)
      UNACCEPTED_CANDIDATE0, UNACCEPTED_SKID:
        wait_presented(record.reads[0].address, context_id);
      UNACCEPTED_CANDIDATE1: begin
        wait_presented(record.reads[0].address, context_id);

        // req_ready high at one edge takes candidate 0 only
        req_hold = 1'b0;
        @(negedge clk);
        req_hold = 1'b1;
        wait_presented(record.reads[1].address, held_context);
        if (held_context != context_id)
          fail($sformatf("%s: candidates on contexts %0d and %0d", name, context_id,
                         held_context));
      end
      UNACCEPTED_OVERFLOW: begin
        while (record.read_context[0] < 0 || record.read_context[1] < 0)
          @(negedge clk);
        req_hold = 1'b1;
        wait_presented(record.reads[2].address, context_id);
      end
      default: begin
        // A bucket while the read is parked, then the read on its own context
        strays.push_back(stray_bucket(8'(record.read_context[0]), 1'b0, key));
        wait_strays_sent();
        if (count_value[COUNT_STRAY] != counted + 2)
          fail($sformatf("%s: stray bucket for parked context %0d not sent", name,
                         record.read_context[0]));
        if (record.read_context[2] >= 0)
          fail($sformatf("%s: read requested before the stray for its parked context", name));
        wait_cycles(8);
        if (record.done)
          fail($sformatf("%s: result of tag %04h out after the stray for its parked context",
                         name, tag));
        counted        = count_value[COUNT_STRAY];
        beats_expected = 4;
        step_to_presented(record.reads[2].address, context_id);
        if (context_id != 8'(record.read_context[0]))
          fail($sformatf("%s: parked read of tag %04h requested on context %0d, its candidates on %0d",
                         name, tag, context_id, record.read_context[0]));
        auto_deliver = 1'b1;
      end
    endcase

    stray             = stray_bucket(context_id, candidate, key);
    stray.with_accept = timing == RELEASE_BEAT0;
    strays.push_back(stray);
    while (strays.size() > 0)
      @(negedge clk);
    if (count_value[COUNT_STRAY] != counted + 1)
      fail($sformatf("%s: stray bucket for context %0d not sent", name, context_id));

    case (timing)
      RELEASE_LATE: begin
        timing_name = "late release";
        wait_cycles(10);
      end
      RELEASE_BEAT1:
        timing_name = "taken at the edge of its beat 1";
      default: begin
        // The bench raised req_ready for the edge of beat 0
        timing_name = "taken at the edge of its beat 0";
        @(negedge clk);
        item = null;
        foreach (in_flight[i])
          if (in_flight[i].owner == record && in_flight[i].read_number == held_read)
            item = in_flight[i];
        if (item == null)
          fail($sformatf("%s: read not taken at the edge %0d of the stray's beat 0", name,
                         stray_beat0_sample));
        else if (item.accepted != stray_beat0_sample)
          fail($sformatf("%s: read taken at edge %0d, stray beat 0 sampled at edge %0d", name,
                         item.accepted, stray_beat0_sample));
      end
    endcase
    req_hold = 1'b0;

    // The strays counted, and the result from the real buckets
    wait_idle(10000);
    wait_cycles(8);
    apb_read(12'h214, beats_after);
    if (beats_after - beats_before != beats_expected)
      fail($sformatf("%s, %s: STRAY_BEATS went from %0d to %0d, expected %0d more", name,
                     timing_name, beats_before, beats_after, beats_expected));
    $display("bench: stray bucket for the unaccepted %s, context %0d, %s: STRAY_BEATS %0d to %0d, expected %s",
             name, context_id, timing_name, beats_before, beats_after,
             result_text(record.expected));
  endtask

  // ===========================================================================
  // Beats 0 at the edges of a context's life
  // ===========================================================================

  // Every context is held and two-read lookups wait, so a context released at
  // R0 is attached again at once. With E the edge that samples the last beat 0
  // of its owner, the release lands at E + 1 and the attach at E + 2, and req_
  // takes the new owner's reads at E + 3 and E + 4 (Natrolite-HPE
  // Specification, section 2.4). Each round places beats 0 at these edges:
  //
  //   round % 4  E + 2                      E + 3             E + 4 or E + 5
  //   0          repeat of the last bucket  -                 X, second read, at its acceptance
  //   1          -                          X, candidate 0/1  Y, after the second acceptance
  //   2          X, other candidate         -                 Y, after the first acceptance
  //   3          bucket of another context  -                 X, second read, at its acceptance
  //
  // X is the released context and Y a context whose bucket of that candidate
  // is already in, so every beat 0 for X or Y is a stray (Natrolite-HPE
  // Interface, section 9). The new owner's first bucket comes at the 8-cycle
  // round trip. In odd rounds a repeat of it follows right behind, ahead of
  // the second bucket, and in even rounds the two buckets are back to back.
  localparam int EDGE_ROUNDS = 8;

  function automatic void push_timed(stray_t stray, longint sample);
    int at = timed_strays.size();
    stray.sample = sample;
    while (at > 0 && timed_strays[at - 1].sample > sample)
      at--;
    timed_strays.insert(at, stray);
  endfunction

  // A context held by a two-read lookup with both reads outstanding
  function automatic int held_context(int skip[$]);
    int start = random_range(0, CONTEXTS - 1);
    for (int i = 0; i < CONTEXTS; i++) begin
      int           c       = (start + i) % CONTEXTS;
      lookup_record owner   = context_owner[c];
      bit           skipped = 1'b0;
      foreach (skip[j])
        skipped |= skip[j] == c;
      if (!skipped && owner != null && !owner.done && owner.reads.size() == 2
          && outstanding[c][0] != 0 && outstanding[c][1] != 0)
        return c;
    end
    return -1;
  endfunction

  function automatic lookup_record reader_of(bit [63:0] address, bit candidate);
    foreach (pending_order[i])
      if (find_read(pending_order[i], address, candidate) >= 0)
        return pending_order[i];
    return null;
  endfunction

  task automatic read_of_candidate(lookup_record record, bit candidate, output read_item item);
    foreach (record.reads[k])
      if (record.reads[k].candidate == candidate) begin
        wait_read(record, k, item);
        return;
      end
    fail($sformatf("tag %04h has no read of candidate %0d", record.tag, candidate));
    finish_run();
  endtask

  task automatic stray_edges();
    entry_t       waiting[$];
    entry_t       fillers[$];
    lookup_record owners[$];
    lookup_record record;
    lookup_record next_owner;
    lookup_record helper[2];
    int           helper_context[2];
    int           skip[$];
    read_item     first;
    read_item     second;
    read_item     item;
    bit [31:0]    beats_before;
    bit [31:0]    beats_after;
    bit [127:0]   next_key;
    longint       counted;
    longint       quiet_since;
    longint       seen_requests;
    longint       first_edge;
    longint       last_edge;
    int           context_id;
    int           other_context;
    int           kind;
    bit           first_candidate;

    default_knobs();
    wait_idle(10000);
    apb_read(12'h214, beats_before);
    counted = count_value[COUNT_STRAY];

    // Every context held, two-read lookups behind
    pick_unused(waiting, EDGE_ROUNDS, 2);
    foreach (builder.pool[i]) begin
      entry_t entry  = builder.pool[i];
      bit     chosen = 1'b0;
      foreach (waiting[j])
        chosen |= waiting[j].key == entry.key && waiting[j].table_id == entry.table_id;
      if (!chosen && entry.table_id < 4 && key_idle(entry) && fillers.size() < CONTEXTS)
        fillers.push_back(entry);
    end
    if (fillers.size() < CONTEXTS)
      fail($sformatf("only %0d idle pool keys to hold the contexts", fillers.size()));
    auto_deliver = 1'b0;
    foreach (fillers[i])
      void'(offer(fillers[i].key, fillers[i].table_id));
    foreach (waiting[i])
      void'(offer(waiting[i].key, waiting[i].table_id));
    seen_requests = -1;
    quiet_since   = cycle;
    while (cycle - quiet_since < 400) begin
      if (request_total != seen_requests) begin
        seen_requests = request_total;
        quiet_since   = cycle;
      end
      @(negedge clk);
    end
    if (busy_contexts() != CONTEXTS)
      fail($sformatf("%0d contexts busy with %0d lookups offered and no bucket returned",
                     busy_contexts(), fillers.size() + waiting.size()));

    // Contexts with candidate 0 or candidate 1 in
    for (int c = 0; c < 2; c++) begin
      helper_context[c] = held_context(skip);
      if (helper_context[c] < 0) begin
        fail("no held context with both reads outstanding");
        finish_run();
      end
      skip.push_back(helper_context[c]);
      helper[c] = context_owner[helper_context[c]];
      read_of_candidate(helper[c], c, item);
      item.directed = 1'b1;
      directed.push_back(item);
    end
    wait_directed();
    context_id = held_context(skip);
    skip.push_back(context_id);

    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      kind   = round % 4;
      record = context_owner[context_id];
      owners.push_back(record);
      read_of_candidate(record, 1'b0, first);
      read_of_candidate(record, 1'b1, second);
      if (second.accepted < first.accepted) begin
        item   = first;
        first  = second;
        second = item;
      end

      // The owner's buckets
      first_edge = first.accepted + 8;
      if (first_edge < cycle + 3)
        first_edge = cycle + 3;
      last_edge = first_edge + (round % 2 == 1 ? 4 : 2);
      first.directed  = 1'b1;
      first.due       = first_edge;
      second.directed = 1'b1;
      second.due      = last_edge;
      directed.push_back(first);
      if (round % 2 == 1)
        push_timed(stray_bucket(8'(context_id), first.candidate, record.key), first_edge + 2);
      directed.push_back(second);

      // Release and attach edges
      case (kind)
        0: push_timed(stray_bucket(8'(context_id), second.candidate, record.key), last_edge + 2);
        1: push_timed(stray_bucket(8'(context_id), 1'(round / 4), record.key), last_edge + 3);
        2: push_timed(stray_bucket(8'(context_id), !second.candidate, record.key), last_edge + 2);
        default: begin
          other_context = held_context(skip);
          if (other_context < 0) begin
            fail("no held context left for a bucket at the attach edge");
            finish_run();
          end
          read_of_candidate(context_owner[other_context], 1'(round / 4), item);
          item.directed = 1'b1;
          item.due      = last_edge + 2;
          directed.push_back(item);
        end
      endcase

      // The new owner's requests
      while (cycle < last_edge + 2)
        @(negedge clk);
      if (first.sampled != first_edge || second.sampled != last_edge)
        fail($sformatf("bench: buckets of tag %04h at edges %0d and %0d, planned %0d and %0d",
                       record.tag, first.sampled, second.sampled, first_edge, last_edge));
      if (round > 0 && first.sampled - first.accepted != 8)
        fail($sformatf("bench: first bucket of tag %04h after %0d cycles, planned 8", record.tag,
                       first.sampled - first.accepted));
      if (req_valid !== 1'b1 || req_context !== 8'(context_id)) begin
        fail($sformatf("context %0d not on req_ after edge %0d, its last beat 0 at edge %0d",
                       context_id, last_edge + 2, last_edge));
        finish_run();
      end
      first_candidate = req_candidate;
      next_owner      = reader_of(req_addr, req_candidate);
      next_key        = next_owner != null ? next_owner.key : random128();
      case (kind)
        1: push_timed(stray_bucket(8'(helper_context[!first_candidate]), !first_candidate,
                                   helper[!first_candidate].key), last_edge + 5);
        2: push_timed(stray_bucket(8'(helper_context[first_candidate]), first_candidate,
                                   helper[first_candidate].key), last_edge + 4);
        default: push_timed(stray_bucket(8'(context_id), !first_candidate, next_key), last_edge + 4);
      endcase
      while (context_owner[context_id] == record || outstanding[context_id][0] == 0
             || outstanding[context_id][1] == 0) begin
        @(negedge clk);
        if (cycle - last_edge > 200) begin
          fail($sformatf("context %0d: new owner's reads not taken", context_id));
          finish_run();
        end
      end
      next_owner = context_owner[context_id];
      read_of_candidate(next_owner, first_candidate, first);
      read_of_candidate(next_owner, !first_candidate, second);
      if (first.accepted != last_edge + REUSE_EDGES
          || second.accepted != last_edge + REUSE_EDGES + 1)
        fail($sformatf("context %0d requested again at edges %0d and %0d, its last beat 0 at edge %0d",
                       context_id, first.accepted, second.accepted, last_edge));
    end

    // Every owner's result, then every stray counted
    wait_strays_sent();
    wait_directed();
    wait_cycles(12);
    foreach (owners[i])
      if (!owners[i].done)
        fail($sformatf("context %0d, round %0d: no result for tag %04h after both buckets",
                       context_id, i, owners[i].tag));
    auto_deliver = 1'b1;
    wait_idle(40000);
    apb_read(12'h214, beats_after);
    if (longint'(beats_after - beats_before) != count_value[COUNT_STRAY] - counted)
      fail($sformatf("beats 0 at the edges of context %0d: STRAY_BEATS went from %0d to %0d, expected %0d more",
                     context_id, beats_before, beats_after, count_value[COUNT_STRAY] - counted));
    $display("bench: %0d rounds of beats 0 at the release and attach edges of context %0d: STRAY_BEATS %0d to %0d",
             EDGE_ROUNDS, context_id, beats_before, beats_after);
  endtask

  task automatic test_stray();
    bit [31:0]    value;
    lookup_record record;
    bit [15:0]    tag;
    bit           reading = 1'b0;

    builder.plan_tables();
    program_planned(6);
    builder.build_pool(300, 4, 25);
    for (int i = 0; i < 40; i++)
      builder.pool.push_back('{random128(), 3'(random_range(5, 7))});
    default_knobs();
    rt_min = 8;
    rt_max = 200;

    // Strays of each kind in traffic
    stray_injection = 1'b1;
    fork
      stray_injector();
    join_none
    for (int i = 0; i < 400; i++) begin
      while (offers.size() > 32)
        @(negedge clk);
      offer_from_pool();
      if (i % 100 == 50 && !reading) begin
        reading = 1'b1;
        fork
          begin
            for (int c = 0; c < 8; c++)
              apb_read(12'(12'h200 + 4 * c), value);
            reading = 1'b0;
          end
        join_none
      end
    end
    wait_idle(40000);
    stop_strays();
    wait_cycles(100);
    wait_idle(1000);

    // Strays for idle contexts with the engine idle
    for (int i = 0; i < 24; i++) begin
      inject_stray(i % 3 == 2 ? 2 : 0);
      wait_cycles(4);
    end
    run_pool(40, 10000);

    // A repeat of a candidate that has already arrived, between the two buckets
    default_knobs();
    auto_deliver = 1'b0;
    rt_max       = 8;
    for (int round = 0; round < 8; round++) begin
      entry_t entry = builder.pool[random_range(0, 299)];
      tag = offer(entry.key, entry.table_id);
      wait_accepted(tag, record);
      if (record.reads.size() == 0) begin
        wait_idle(2000);
        continue;
      end
      deliver(record, round % 2);
      wait_directed();
      inject_stray(1);
      inject_stray(2);
      wait_cycles(6);
      deliver(record, 1 - round % 2);
      auto_deliver = 1'b1;
      wait_idle(4000);
      auto_deliver = 1'b0;
    end

    // Buckets for reads attached, parked or presented but not accepted
    for (int kind = UNACCEPTED_CANDIDATE0; kind <= UNACCEPTED_REISSUED; kind++)
      for (int timing = RELEASE_LATE; timing <= RELEASE_BEAT0; timing++)
        if (kind != UNACCEPTED_SKID || timing != RELEASE_BEAT0)
          stray_unaccepted(kind, timing);

    // Beats 0 around a release and an attach
    stray_edges();

    // Table disabled and enabled again
    default_knobs();
    apb_write(12'h000, 32'd0);
    run_pool(60, 10000);
    apb_write(12'h000, {31'd0, 1'b1});
    run_pool(60, 10000);
    check_counters("stray");
  endtask

  // Every register, unmapped addresses and read-only writes
  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    bit [11:0] unmapped[$];

    check_all_registers("after reset");
    for (int t = 0; t < 8; t++)
      for (int offset = 0; offset < 32; offset += 4)
        apb_write(12'(32 * t + offset), random32());
    check_all_registers("after writes");

    unmapped = '{12'h104, 12'h108, 12'h1FC, 12'h220, 12'h224, 12'h2FC, 12'h300, 12'h400,
                 12'h800, 12'hFFC, 12'h120, 12'h180};
    for (int i = 0; i < 12; i++)
      unmapped.push_back({4'(random_range(3, 15)), 8'(random32() & 32'hFC)});
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value);
      apb_write(unmapped[i], random32());
    end
    apb_write(12'h100, random32());
    for (int i = 0; i < 8; i++)
      apb_write(12'(12'h200 + 4 * i), random32());
    check_all_registers("after refused writes");

    // Counters in traffic
    builder.plan_tables();
    program_planned(6);
    builder.build_pool(200, 4, 30);
    for (int i = 0; i < 20; i++)
      builder.pool.push_back('{random128(), 3'(5)});
    default_knobs();
    rt_max = 300;
    traffic_on = 1'b1;
    fork
      begin
        run_pool(300, 40000);
        traffic_on = 1'b0;
      end
      while (traffic_on)
        for (int c = 0; c < 8; c++)
          apb_read(12'(12'h200 + 4 * c), value);
    join
    check_counters("apb");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Traffic in the background until stopped
  task automatic background_traffic();
    while (traffic_on) begin
      while (offers.size() > 16 && traffic_on)
        @(negedge clk);
      if (traffic_on)
        offer_from_pool();
      @(negedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  // After a core reset: registers at reset values, drain, tables again, lookups right
  task automatic after_core_reset(string where, int tables);
    check_all_registers(where);
    wait_drain();
    wait_idle(20000);
    check_counters(where);
    program_planned(tables);
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    bit        aborted;

    builder.plan_tables();
    program_planned(4);
    builder.build_pool(300, 4, 30);

    for (int round = 0; round < 4; round++) begin
      default_knobs();
      rt_min               = 8;
      rt_max               = 600;
      result_ready_percent = round == 3 ? 0 : 70;
      req_ready_percent    = round == 3 ? 0 : 70;
      stale_deliver        = round % 2 == 0;
      start_traffic();
      wait_cycles(random_range(300, 1500));
      if (round == 3) begin
        result_ready_percent = 100;
        req_ready_percent    = 100;
      end

      // Reset in mid-traffic with an APB access in flight
      fork
        apb_read(12'h204, value);
        begin
          wait_cycles(random_range(0, 30));
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS + random_range(0, 80));
        end
      join
      traffic_on = 1'b0;

      // Accesses in the first cycle after the release
      fork
        apb_access(1'b1, 12'h044, 32'h0000_0F0F, data, error, aborted);
        offer_from_pool();
      join
      after_core_reset($sformatf("core reset %0d", round), 4);
    end
    default_knobs();
    run_pool(100, 20000);
    check_counters("reset_core");
  endtask

  // What a descriptor register reads back after a write
  function automatic bit [31:0] register_image(bit [11:0] address, bit [31:0] data);
    case (address[4:0])
      5'h00:        return data & 32'h3;
      5'h08:        return data & 32'hFFFF_FF80;
      5'h18, 5'h1C: return 32'd0;
      default:      return data;
    endcase
  endfunction

  // Reads a register whose value is one of two after an interrupted write
  task automatic resolve_register(bit [11:0] address, bit [31:0] old_value, bit [31:0] written,
                                  string where);
    bit [31:0] first;
    bit [31:0] second;
    bit        error;
    bit        aborted;
    apb_unchecked = 1'b1;
    apb_access(1'b0, address, 32'd0, first, error, aborted);
    if (error || aborted)
      fail($sformatf("%s: read of %03h failed after the reset", where, address));
    apb_access(1'b0, address, 32'd0, second, error, aborted);
    apb_unchecked = 1'b0;
    written = register_image(address, written);
    if (first != old_value && first != written)
      fail($sformatf("%s: register %03h is %08h, neither %08h nor %08h", where, address, first,
                     old_value, written));
    if (second != first)
      fail($sformatf("%s: register %03h read %08h then %08h", where, address, first, second));
    descriptor_write(address, first);
  endtask

  task automatic apb_interrupted(bit [11:0] address, int delay, realtime length,
                                 bit core, bit apb, output bit error,
                                 output bit aborted, output realtime completed);
    bit [31:0] data;
    bit [31:0] written = random32();
    apb_unchecked = 1'b1;
    fork
      begin
        apb_access(1'b1, address, written, data, error, aborted);
        completed = $realtime;
      end
      begin
        @(posedge apb_psel);
        wait_cycles(delay);
        pulse_resets(core, apb, length);
      end
    join
    apb_unchecked = 1'b0;
    last_written = written;
  endtask

  bit [31:0] last_written;

  task automatic test_reset_apb();
    bit        error;
    bit        aborted;
    realtime   completed;
    bit [31:0] old_value;
    bit [31:0] value;
    bit [11:0] address;

    builder.plan_tables();
    program_planned(4);
    builder.build_pool(300, 4, 30);
    default_knobs();
    rt_max  = 300;
    start_traffic();

    // APB reset alone, swept across a write crossing, traffic running
    for (int delay = 0; delay < 72; delay++) begin
      address = 12'(32 * random_range(4, 7) + 4 * random_range(1, 5));
      void'(descriptor_read(address, old_value));
      apb_interrupted(address, delay, RESET_MIN_NS + (delay % 4 == 3 ? 30.0 : 0.0),
                      1'b0, 1'b1, error, aborted, completed);
      if (!aborted && error)
        fail($sformatf("APB reset at %0d: write completed with pslverr", delay));
      resolve_register(address, aborted ? old_value : last_written, last_written,
                       $sformatf("APB reset at %0d", delay));
      if (delay % 8 == 0)
        for (int c = 0; c < 8; c++)
          apb_read(12'(12'h200 + 4 * c), value);
    end

    // Reads of counters cut by an APB reset
    for (int delay = 0; delay < 40; delay += 3) begin
      fork
        apb_read(12'h200, value);
        begin
          @(posedge apb_psel);
          wait_cycles(delay);
          pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      apb_read(12'h204, value);
    end

    traffic_on = 1'b0;
    wait_idle(40000);
    check_counters("reset_apb");
  endtask

  task automatic test_reset_min();
    bit        error;
    bit        aborted;
    realtime   completed;
    bit [31:0] value;
    bit [11:0] address;
    int        kind;

    // Core reset at its minimum length across a write crossing
    for (int delay = 0; delay < 72; delay++) begin
      apb_write_settled(12'h0D4, 32'hA5A5_0000 | delay);
      address = 12'(32 * random_range(0, 3) + 4 * random_range(1, 5));
      apb_interrupted(address, delay, RESET_MIN_NS, 1'b1, 1'b0, error, aborted, completed);
      if (!error && !aborted && completed > core_rise_time)
        descriptor_write(address, last_written);
      apb_read_settled(address, value);
      apb_read_settled(12'h0D4, value);
    end

    // Both resets together across a write crossing
    for (int delay = 0; delay < 72; delay += 2) begin
      apb_write_settled(12'h0D4, 32'h5A5A_0000 | delay);
      address = 12'(32 * random_range(0, 3) + 4 * random_range(1, 5));
      apb_interrupted(address, delay, RESET_MIN_NS, 1'b1, 1'b1, error, aborted, completed);
      if (!error && !aborted && completed > core_rise_time)
        descriptor_write(address, last_written);
      apb_read_settled(address, value);
      apb_read_settled(12'h0D4, value);
    end
    check_all_registers("after crossing sweeps");

    // Minimum-length resets from random states
    builder.plan_tables();
    builder.build_pool(300, 4, 30);
    for (int round = 0; round < 6; round++) begin
      for (int t = 4; t < 8; t++)
        for (int offset = 0; offset < 24; offset += 4)
          apb_write_settled(12'(32 * t + offset), random32());
      program_planned(4);
      default_knobs();
      rt_max               = random_range(8, 800);
      result_ready_percent = random_range(10, 100);
      req_ready_percent    = random_range(10, 100);
      stale_deliver        = chance(50);
      start_traffic();
      if (chance(50))
        for (int i = 0; i < 6; i++)
          inject_stray(random_range(0, 2));
      wait_cycles(random_range(100, 1200));
      kind = round % 3;
      pulse_resets(kind != 1, kind != 0, RESET_MIN_NS);
      traffic_on = 1'b0;
      if (kind != 1)
        after_core_reset($sformatf("minimum reset %0d", round), 4);
      else begin
        for (int t = 0; t < 8; t++)
          for (int offset = 0; offset < 32; offset += 4)
            apb_read_settled(12'(32 * t + offset), value);
        default_knobs();
      end
      run_pool(60, 30000);
    end
    check_counters("reset_min");
  endtask

  task automatic run_one(string name);
    case (name)
      "workload":   test_workload();
      "rt1019":     rate_at(name, 1019, 1'b0);
      "rt1020":     rate_at(name, 1020, 1'b0);
      "rt1020e":    rate_at(name, 1020, 1'b1);
      "rt1021e":    rate_at(name, 1021, 1'b1);
      "rt1023":     rate_at(name, 1023, 1'b0);
      "join":       test_join();
      "overflow":   test_overflow();
      "stall":      test_stall();
      "reuse":      test_reuse();
      "stray":      test_stray();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_min":  test_reset_min();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run can name several tests, separated by commas, which run in turn
  task automatic run_test(string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_name = names.substr(start, i - 1);
        run_one(test_name);
        start = i + 1;
      end
    test_name = names;
  endtask

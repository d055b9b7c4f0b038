// =============================================================================
// hpe_ref_pkg.sv
// Reference model of the probe engine's lookups
// =============================================================================

package hpe_ref_pkg;

  // ===========================================================================
  // Types and constants
  // ===========================================================================

  localparam bit [1:0] STATUS_DONE      = 2'd0;
  localparam bit [1:0] STATUS_HOP_LIMIT = 2'd1;
  localparam bit [1:0] STATUS_DISABLED  = 2'd2;

  localparam int MAX_OVERFLOW_READS = 3;

  // Read kinds
  localparam int READ_CANDIDATE0 = 0;
  localparam int READ_CANDIDATE1 = 1;
  localparam int READ_OVERFLOW   = 2;

  typedef bit [1023:0] bucket_t;

  typedef struct {
    bit        enable;
    bit        hopscotch;
    bit [31:0] mask;
    bit [63:0] base;
    bit [31:0] seed0;
    bit [31:0] seed1;
  } table_t;

  typedef struct {
    bit        hit;
    bit [2:0]  slot;
    bit [63:0] pointer;
    bit [31:0] bucket;
    bit [1:0]  hops;
    bit [1:0]  status;
    bit [15:0] tag;
  } result_t;

  typedef struct {
    bit [63:0] address;
    bit        candidate;
    int        kind;
    int        hop;
  } read_t;

  // ===========================================================================
  // Hash
  // ===========================================================================

  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_string(string text);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32c_byte(crc, text[i]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic bit [31:0] crc32c_zeros(int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_byte(crc, 8'h00);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic bit [31:0] key_hash(bit [31:0] seed, bit [127:0] key);
    bit [31:0] crc = seed;
    for (int i = 0; i < 16; i++)
      crc = crc32c_byte(crc, key[8*i +: 8]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // ===========================================================================
  // Indexes and addresses
  // ===========================================================================

  function automatic bit [31:0] index0_of(table_t desc, bit [127:0] key);
    return key_hash(desc.seed0, key) & desc.mask;
  endfunction

  function automatic bit [31:0] index1_of(table_t desc, bit [127:0] key);
    if (desc.hopscotch)
      return (index0_of(desc, key) + 32'd1) & desc.mask;
    return key_hash(desc.seed1, key) & desc.mask;
  endfunction

  function automatic bit [63:0] bucket_address(table_t desc, bit [31:0] index);
    return {desc.base[63:7], 7'd0} + ({32'd0, index} << 7);
  endfunction

  // ===========================================================================
  // Bucket fields
  // ===========================================================================

  function automatic bit [127:0] slot_key(bucket_t bucket, int slot);
    return bucket[128*slot +: 128];
  endfunction

  function automatic bit [63:0] slot_pointer(bucket_t bucket, int slot);
    return bucket[512 + 64*slot +: 64];
  endfunction

  function automatic bit [63:0] hop_valid_word(bucket_t bucket);
    return bucket[768 +: 64];
  endfunction

  function automatic bit slot_valid(bucket_t bucket, int slot);
    return bucket[768 + slot];
  endfunction

  function automatic bit [7:0] hop_map(bucket_t bucket);
    return bucket[768 + 8 +: 8];
  endfunction

  function automatic bit [31:0] overflow_index(bucket_t bucket);
    return bucket[832 +: 32];
  endfunction

  function automatic bucket_t set_slot(bucket_t bucket, int slot, bit [127:0] key,
                                       bit [63:0] pointer, bit valid);
    bucket[128*slot +: 128]       = key;
    bucket[512 + 64*slot +: 64]   = pointer;
    bucket[768 + slot]            = valid;
    return bucket;
  endfunction

  function automatic bucket_t set_hop_bit(bucket_t bucket, int bit_number, bit value);
    bucket[768 + 8 + bit_number] = value;
    return bucket;
  endfunction

  function automatic bucket_t set_overflow(bucket_t bucket, bit [31:0] index);
    bucket[832 +: 32] = index;
    return bucket;
  endfunction

  // Lowest matching slot, or -1
  function automatic int match_slot(bucket_t bucket, bit [127:0] key, bit use_hops,
                                    bit [7:0] hops, int candidate);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_valid(bucket, slot) && slot_key(bucket, slot) == key
          && (!use_hops || hops[4*candidate + slot]))
        return slot;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Memory image and lookup model
  // ===========================================================================

  class hpe_model;
    table_t  tables[8];
    bucket_t image[bit [63:0]];

    function bucket_t read_bucket(bit [63:0] address);
      if (image.exists(address))
        return image[address];
      return '0;
    endfunction

    function void write_bucket(bit [63:0] address, bucket_t bucket);
      image[address] = bucket;
    endfunction

    function void clear_tables();
      foreach (tables[t])
        tables[t] = '{default: '0};
    endfunction

    // Expected result of one lookup and the reads it needs, in order
    function result_t lookup(bit [127:0] key, bit [2:0] table_id, bit [15:0] tag,
                             ref read_t reads[$]);
      result_t   result;
      table_t    desc;
      bucket_t   bucket0;
      bucket_t   bucket1;
      bucket_t   bucket;
      bit [31:0] index0;
      bit [31:0] index1;
      bit [31:0] next;
      int        slot;

      reads.delete();
      result     = '{default: '0};
      result.tag = tag;
      desc       = tables[table_id];

      if (!desc.enable) begin
        result.status = STATUS_DISABLED;
        return result;
      end

      // Candidates
      index0  = index0_of(desc, key);
      index1  = index1_of(desc, key);
      bucket0 = read_bucket(bucket_address(desc, index0));
      bucket1 = read_bucket(bucket_address(desc, index1));
      reads.push_back('{bucket_address(desc, index0), 1'b0, READ_CANDIDATE0, 0});
      reads.push_back('{bucket_address(desc, index1), 1'b1, READ_CANDIDATE1, 0});

      slot = match_slot(bucket0, key, desc.hopscotch, hop_map(bucket0), 0);
      if (slot >= 0) begin
        result.hit     = 1'b1;
        result.slot    = 3'(slot);
        result.pointer = slot_pointer(bucket0, slot);
        result.bucket  = index0;
        return result;
      end
      slot = match_slot(bucket1, key, desc.hopscotch, hop_map(bucket0), 1);
      if (slot >= 0) begin
        result.hit     = 1'b1;
        result.slot    = 3'(4 + slot);
        result.pointer = slot_pointer(bucket1, slot);
        result.bucket  = index1;
        return result;
      end

      // Overflow chain
      result.bucket = index0;
      next = overflow_index(bucket0);
      if (next == 0)
        next = overflow_index(bucket1);

      for (int hop = 1; hop <= MAX_OVERFLOW_READS; hop++) begin
        if (next == 0)
          return result;
        bucket = read_bucket(bucket_address(desc, next));
        reads.push_back('{bucket_address(desc, next), 1'b0, READ_OVERFLOW, hop});
        result.bucket = next;
        result.hops   = 2'(hop);
        slot = match_slot(bucket, key, 1'b0, 8'd0, 0);
        if (slot >= 0) begin
          result.hit     = 1'b1;
          result.slot    = 3'(slot);
          result.pointer = slot_pointer(bucket, slot);
          return result;
        end
        next = overflow_index(bucket);
      end

      if (next != 0)
        result.status = STATUS_HOP_LIMIT;
      return result;
    endfunction
  endclass

  function automatic string result_text(result_t result);
    return $sformatf("tag %04h hit %0d slot %0d pointer %016h bucket %08h hops %0d status %0d",
                     result.tag, result.hit, result.slot, result.pointer, result.bucket,
                     result.hops, result.status);
  endfunction

endpackage

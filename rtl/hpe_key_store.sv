// =============================================================================
// hpe_key_store.sv
// Key and record memories with their access arbitration
// =============================================================================

module hpe_key_store (
  input  logic         clk,
  input  logic         reset,

  // Join read, decided at R0
  input  logic         read_valid,
  input  logic [7:0]   read_context,

  // Key and record of an attached context
  input  logic         write_valid,
  input  logic [7:0]   write_context,
  input  logic [127:0] write_key,
  input  logic [127:0] write_record,

  // Park writes
  input  logic         park_result_valid,
  input  logic [7:0]   park_result_context,
  input  logic [127:0] park_result_data,
  input  logic         park_overflow_valid,
  input  logic [7:0]   park_overflow_context,
  input  logic [127:0] park_overflow_data,

  // Parked-word reads
  input  logic         unpark_result_valid,
  input  logic [7:0]   unpark_result_context,
  output logic         unpark_result_grant,
  output logic         unpark_result_done,
  input  logic         unpark_overflow_valid,
  input  logic [7:0]   unpark_overflow_context,
  output logic         unpark_overflow_grant,
  output logic         unpark_overflow_done,

  output logic         attach_allowed,

  // R3 registers
  output logic [127:0] key,
  output logic [127:0] record
);

  localparam int WRITE_DEPTH = 2;
  localparam int PARK_DEPTH  = 4;

  // ===========================================================================
  // Write queue
  // ===========================================================================

  logic [7:0]   write_queue_context [WRITE_DEPTH];
  logic [127:0] write_queue_key     [WRITE_DEPTH];
  logic [127:0] write_queue_record  [WRITE_DEPTH];
  logic [1:0]   write_count;
  logic         write_pop;
  logic         write_slot;

  // Entries stay where they were written and two pointers move, so a pop,
  // which follows the R0 decision, switches no entry's load enable
  logic write_head;
  logic write_tail;

  assign write_slot = write_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
    end else begin
      if (write_pop)
        write_head <= !write_head;
      if (write_valid)
        write_tail <= !write_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_count <= '0;
    else
      write_count <= write_count + 2'(write_valid) - 2'(write_pop);
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_queue_context[write_slot] <= write_context;
      write_queue_key[write_slot]     <= write_key;
      write_queue_record[write_slot]  <= write_record;
    end
  end

  // ===========================================================================
  // Park queue
  // ===========================================================================

  logic         park_valid;
  logic [7:0]   park_context;
  logic [127:0] park_data;

  // Results and overflow reads come from one join outcome, so they never park
  // in the same cycle.
  assign park_valid   = park_result_valid || park_overflow_valid;
  assign park_context = park_result_valid ? park_result_context : park_overflow_context;
  assign park_data    = park_result_valid ? park_result_data : park_overflow_data;

  logic [7:0]   park_queue_context [PARK_DEPTH];
  logic [127:0] park_queue_data    [PARK_DEPTH];
  logic [2:0]   park_count;
  logic         park_pop;

  always_ff @(posedge clk) begin
    if (reset)
      park_count <= '0;
    else
      park_count <= park_count + 3'(park_valid) - 3'(park_pop);
  end

  logic [1:0] park_head;
  logic [1:0] park_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      park_head <= '0;
      park_tail <= '0;
    end else begin
      if (park_pop)
        park_head <= park_head + 2'd1;
      if (park_valid)
        park_tail <= park_tail + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      park_queue_context[park_tail] <= park_context;
      park_queue_data[park_tail]    <= park_data;
    end
  end

  // ===========================================================================
  // Slot selection
  // ===========================================================================

  // Order: join read, attach write, park write, parked-word read. Attach writes
  // go ahead of park writes so that they land before their own join reads.
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_JOIN,
    SLOT_WRITE,
    SLOT_PARK,
    SLOT_UNPARK_RESULT,
    SLOT_UNPARK_OVERFLOW
  } slot_t;

  slot_t slot;

  always_comb begin
    if (read_valid)
      slot = SLOT_JOIN;
    else if (write_count != '0)
      slot = SLOT_WRITE;
    else if (park_count != '0)
      slot = SLOT_PARK;
    else if (unpark_result_valid)
      slot = SLOT_UNPARK_RESULT;
    else if (unpark_overflow_valid)
      slot = SLOT_UNPARK_OVERFLOW;
    else
      slot = SLOT_IDLE;
  end

  assign write_pop             = slot == SLOT_WRITE;
  assign park_pop              = slot == SLOT_PARK;
  assign unpark_result_grant   = slot == SLOT_UNPARK_RESULT;
  assign unpark_overflow_grant = slot == SLOT_UNPARK_OVERFLOW;

  // New lookups wait while a park write or a parked-word read waits
  assign attach_allowed = write_count < 2'(WRITE_DEPTH) && park_count == '0
                          && !unpark_result_valid && !unpark_overflow_valid;

  // ===========================================================================
  // Macro command registers (R1)
  // ===========================================================================

  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [127:0] key_wdata;
  logic         record_ce;
  logic         record_we;
  logic [7:0]   record_addr;
  logic [127:0] record_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_ce    <= 1'b0;
      key_we    <= 1'b0;
      record_ce <= 1'b0;
      record_we <= 1'b0;
    end else begin
      key_ce    <= slot == SLOT_JOIN || slot == SLOT_WRITE;
      key_we    <= slot == SLOT_WRITE;
      record_ce <= slot != SLOT_IDLE;
      record_we <= slot == SLOT_WRITE || slot == SLOT_PARK;
    end
  end

  always_ff @(posedge clk) begin
    case (slot)
      SLOT_JOIN: begin
        key_addr    <= read_context;
        record_addr <= read_context;
      end
      SLOT_WRITE: begin
        key_addr    <= write_queue_context[write_head];
        record_addr <= write_queue_context[write_head];
      end
      SLOT_PARK: begin
        record_addr <= park_queue_context[park_head];
      end
      SLOT_UNPARK_RESULT: begin
        record_addr <= unpark_result_context;
      end
      SLOT_UNPARK_OVERFLOW: begin
        record_addr <= unpark_overflow_context;
      end
      default: begin
      end
    endcase
  end

  // The write data follow the queues' heads alone, in the order of the slot
  // choice, and load in every cycle; only address and enables wait for it
  always_ff @(posedge clk) begin
    key_wdata    <= write_queue_key[write_head];
    record_wdata <= write_count != '0 ? write_queue_record[write_head] : park_queue_data[park_head];
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [127:0] key_rdata;
  logic [127:0] record_rdata;

  hpe_sram_256x128 u_key_ram (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  hpe_sram_256x128 u_record_ram (
    .clk   (clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_addr),
    .wdata (record_wdata),
    .rdata (record_rdata)
  );

  // ===========================================================================
  // Read stages and R3 registers
  // ===========================================================================

  logic read_r1;
  logic read_r2;
  logic result_r1;
  logic result_r2;
  logic overflow_r1;
  logic overflow_r2;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_r1              <= 1'b0;
      read_r2              <= 1'b0;
      result_r1            <= 1'b0;
      result_r2            <= 1'b0;
      overflow_r1          <= 1'b0;
      overflow_r2          <= 1'b0;
      unpark_result_done   <= 1'b0;
      unpark_overflow_done <= 1'b0;
    end else begin
      read_r1              <= slot == SLOT_JOIN || unpark_result_grant || unpark_overflow_grant;
      read_r2              <= read_r1;
      result_r1            <= unpark_result_grant;
      result_r2            <= result_r1;
      overflow_r1          <= unpark_overflow_grant;
      overflow_r2          <= overflow_r1;
      unpark_result_done   <= result_r2;
      unpark_overflow_done <= overflow_r2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_r2) begin
      key    <= key_rdata;
      record <= record_rdata;
    end
  end

endmodule

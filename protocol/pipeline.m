-- =============================================================================
-- pipeline.m
-- Response pipeline, context table and record memory by cycle
-- =============================================================================

-- Sizes
const
  CONTEXTS       : 2;
  TRANSPORT_SLOTS: 4;
  RESULT_DEPTH   : 1;
  OVERFLOW_DEPTH : 1;
  LOOKUP_DEPTH   : 1;
  WRITE_DEPTH    : 2;
  PARK_DEPTH     : 4;
  MAX_HOPS       : 1;
  MAX_IN_FLIGHT  : 8;

  -- Cycles from the attach (request register loaded) to the earliest beat 0
  -- on rsp_: one cycle to present the request, eight of round trip.
  EARLIEST_BEAT  : 9;

type
  Context    : 0..CONTEXTS - 1;
  Candidate  : 0..1;
  Generation : 0..1;
  Hops       : 0..MAX_HOPS;
  Age        : 0..EARLIEST_BEAT;
  Slot       : 0..TRANSPORT_SLOTS - 1;
  Stray      : TRANSPORT_SLOTS + 1..TRANSPORT_SLOTS + 2 * CONTEXTS;
  ContextMap : array[Context] of boolean;
  Format     : enum { F_LOOKUP, F_OVERFLOW, F_RESULT };
  Access     : enum { A_JOIN_READ, A_LOOKUP_WRITE, A_PARK_WRITE, A_UNPARK_READ };
  Owner      : enum { O_RESULT, O_ISSUE };
  Phase      : enum { P_FREE, P_WAIT, P_JOIN, P_PARKED_RESULT, P_PARKED_OVERFLOW };
  Unpark     : enum { U_IDLE, U_WAIT, U_READ, U_READY };

  -- stray marks a beat that answers no accepted read, for the checks only
  Beat : record
    valid     : boolean;
    last      : boolean;
    context   : Context;
    candidate : Candidate;
    stray     : boolean;
  end;

  -- expect is set at attach, outstanding one edge after the read's
  -- acceptance on req_. Both clear at the candidate's beat 0.
  Flags : record
    expect      : array[Candidate] of boolean;
    outstanding : array[Candidate] of boolean;
    overflow    : boolean;
  end;

  -- Reference state of each context, used by the checks only
  Shadow : record
    phase      : Phase;
    generation : Generation;
    hops       : Hops;
    written    : boolean;
    age        : Age;
  end;

  BucketCommand : record
    valid      : boolean;
    write      : boolean;
    beat       : Candidate;
    context    : Context;
    generation : Generation;
  end;

  Lanes : record
    low  : Generation;
    high : Generation;
  end;

  JoinStage : record
    valid      : boolean;
    context    : Context;
    generation : Generation;
    released   : boolean;
    overflow   : boolean;
    hops       : Hops;
  end;

  KeyCommand : record
    valid      : boolean;
    access     : Access;
    context    : Context;
    generation : Generation;
    format     : Format;
    hops       : Hops;
    owner      : Owner;
  end;

  RecordWord : record
    generation : Generation;
    format     : Format;
    hops       : Hops;
  end;

  WriteEntry : record
    context    : Context;
    generation : Generation;
    format     : Format;
    hops       : Hops;
  end;

  ParkEntry : record
    context : Context;
    format  : Format;
    hops    : Hops;
  end;

  ReadBack : record
    valid   : boolean;
    owner   : Owner;
    context : Context;
  end;

  UnparkState : record
    state   : Unpark;
    context : Context;
  end;

  Request : record
    valid     : boolean;
    context   : Context;
    candidate : Candidate;
  end;

  Outstanding : record
    valid     : boolean;
    context   : Context;
    candidate : Candidate;
  end;

var
  -- Transport engine
  transport         : array[Slot] of Outstanding;
  next_beat         : Beat;

  -- Response register and context table (hpe_context)
  r0                : Beat;
  beat0_accepted    : Beat;
  accepted          : Request;
  beat0_join        : boolean;
  flags             : array[Context] of Flags;

  -- Bucket memory (hpe_bucket_store)
  bucket_command    : BucketCommand;
  bucket_memory     : array[Context] of Lanes;

  -- Join pipeline R1 to R4 (hpe_join)
  join_stage        : array[1..4] of JoinStage;

  -- Key and record memories (hpe_key_store)
  key_command       : KeyCommand;
  record_memory     : array[Context] of RecordWord;
  key_memory        : array[Context] of Generation;
  write_queue       : array[0..WRITE_DEPTH - 1] of WriteEntry;
  write_count       : 0..WRITE_DEPTH;
  park_queue        : array[0..PARK_DEPTH - 1] of ParkEntry;
  park_count        : 0..PARK_DEPTH;
  read_back         : array[1..2] of ReadBack;

  -- Result queue and parked results (hpe_result)
  result_count      : 0..RESULT_DEPTH;
  result_reserved   : 0..RESULT_DEPTH;
  pending_result    : array[Context] of boolean;
  result_unpark     : UnparkState;

  -- Lookup queue, overflow queue, allocation and request port (hpe_issue)
  lookup_count      : 0..LOOKUP_DEPTH;
  overflow_queue    : array[0..OVERFLOW_DEPTH - 1] of Hops;
  overflow_count    : 0..OVERFLOW_DEPTH;
  overflow_reserved : 0..OVERFLOW_DEPTH;
  pending_overflow  : array[Context] of boolean;
  issue_unpark      : UnparkState;
  issue_unpark_hops : Hops;
  free_map          : array[Context] of boolean;
  hint_valid        : boolean;
  hint              : Context;
  request           : Request;
  second            : Request;

  -- Reference state
  shadow            : array[Context] of Shadow;
  in_flight         : 0..MAX_IN_FLIGHT;
  stray_taken       : boolean;

-- =============================================================================
-- Functions and procedures
-- =============================================================================

function eligible(c: Context) : boolean;
begin
  return shadow[c].written | shadow[c].age = EARLIEST_BEAT;
end;

function read_due(c: Context; k: Candidate) : boolean;
begin
  return exists s: Slot do
    transport[s].valid & transport[s].context = c & transport[s].candidate = k
  end;
end;

-- Values of pick above TRANSPORT_SLOTS send a stray bucket, two per context
function stray_context(pick: Stray) : Context;
begin
  return (pick - TRANSPORT_SLOTS - 1) / 2;
end;

function stray_candidate(pick: Stray) : Candidate;
begin
  return (pick - TRANSPORT_SLOTS - 1) % 2;
end;

function first_pending_result() : Context;
begin
  for c: Context do
    if pending_result[c] then
      return c;
    end;
  end;
  error "no pending result";
end;

function first_pending_overflow() : Context;
begin
  for c: Context do
    if pending_overflow[c] then
      return c;
    end;
  end;
  error "no pending overflow read";
end;

procedure release(c: Context; var taken: boolean; var hint_next: Context;
                  var hint_next_valid: boolean; var map_next: ContextMap);
begin
  assert shadow[c].phase != P_FREE "context released twice";
  shadow[c].phase := P_FREE;
  undefine shadow[c].hops;
  if !taken & !hint_next_valid then
    -- A released context goes straight into the empty hint register
    taken := true;
    hint_next_valid := true;
    hint_next := c;
  else
    map_next[c] := true;
  end;
end;

procedure push_park(c: Context; format: Format; hops: Hops);
begin
  assert park_count < PARK_DEPTH "park queue overflow";
  park_queue[park_count].context := c;
  park_queue[park_count].format := format;
  park_queue[park_count].hops := hops;
  park_count := park_count + 1;
end;

-- =============================================================================
-- Startstate
-- =============================================================================

startstate
begin
  for s: Slot do
    transport[s].valid := false;
    undefine transport[s].context;
    undefine transport[s].candidate;
  end;
  next_beat.valid := false;
  undefine next_beat.last;
  undefine next_beat.context;
  undefine next_beat.candidate;
  undefine next_beat.stray;
  r0 := next_beat;
  beat0_accepted := next_beat;
  undefine beat0_join;
  accepted.valid := false;
  undefine accepted.context;
  undefine accepted.candidate;
  stray_taken := false;
  for c: Context do
    flags[c].expect[0] := false;
    flags[c].expect[1] := false;
    flags[c].outstanding[0] := false;
    flags[c].outstanding[1] := false;
    flags[c].overflow := false;
    shadow[c].phase := P_FREE;
    shadow[c].generation := 0;
    undefine shadow[c].hops;
    shadow[c].written := true;
    undefine shadow[c].age;
    undefine bucket_memory[c];
    undefine record_memory[c];
    undefine key_memory[c];
    pending_result[c] := false;
    pending_overflow[c] := false;
    free_map[c] := true;
  end;
  bucket_command.valid := false;
  undefine bucket_command.write;
  undefine bucket_command.beat;
  undefine bucket_command.context;
  undefine bucket_command.generation;
  for i: 1..4 do
    join_stage[i].valid := false;
    undefine join_stage[i].context;
    undefine join_stage[i].generation;
    undefine join_stage[i].released;
    undefine join_stage[i].overflow;
    undefine join_stage[i].hops;
  end;
  key_command.valid := false;
  undefine key_command.access;
  undefine key_command.context;
  undefine key_command.generation;
  undefine key_command.format;
  undefine key_command.hops;
  undefine key_command.owner;
  undefine write_queue;
  write_count := 0;
  undefine park_queue;
  park_count := 0;
  for i: 1..2 do
    read_back[i].valid := false;
    undefine read_back[i].owner;
    undefine read_back[i].context;
  end;
  result_count := 0;
  result_reserved := 0;
  result_unpark.state := U_IDLE;
  undefine result_unpark.context;
  lookup_count := 0;
  undefine overflow_queue;
  overflow_count := 0;
  overflow_reserved := 0;
  issue_unpark.state := U_IDLE;
  undefine issue_unpark.context;
  undefine issue_unpark_hops;
  hint_valid := false;
  undefine hint;
  request.valid := false;
  undefine request.context;
  undefine request.candidate;
  second := request;
  in_flight := 0;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- A stray bucket is sent only for an attached candidate whose read the
-- transport engine does not hold: the read is not yet presented, presented on
-- req_ but not accepted, or accepted at the edge that samples the stray.
-- Strays for idle, held or answered reads depend on no timing and are left to
-- the message model, which keeps this model under five minutes.
ruleset offer: boolean; req_ready: boolean; result_ready: boolean;
        pick: 0..TRANSPORT_SLOTS + 2 * CONTEXTS; follow: boolean do
rule "clock"
  (offer -> lookup_count < LOOKUP_DEPTH)
  & (req_ready -> request.valid)
  & (result_ready -> result_count > 0)
  & (follow -> (join_stage[4].valid & join_stage[4].hops < MAX_HOPS))
  & (pick < TRANSPORT_SLOTS ->
       (!next_beat.valid & transport[pick].valid & eligible(transport[pick].context)))
  & (pick > TRANSPORT_SLOTS ->
       (!next_beat.valid & flags[stray_context(pick)].expect[stray_candidate(pick)]
        & !read_due(stray_context(pick), stray_candidate(pick))))
==>
var
  rsp              : Beat;
  beat1_next       : Beat;
  accepted_next    : Request;
  start            : boolean;
  start_overflow   : boolean;
  store            : boolean;
  released         : boolean;
  c                : Context;
  k                : Candidate;
  join_next        : JoinStage;
  bucket_next      : BucketCommand;
  key_next         : KeyCommand;
  r0_reserve       : boolean;
  result_free      : 0..RESULT_DEPTH + 1;
  overflow_free    : 0..OVERFLOW_DEPTH + 1;
  final_hops       : Hops;
  taken            : boolean;
  hint_next        : Context;
  hint_next_valid  : boolean;
  map_next         : ContextMap;
  result_grant     : boolean;
  issue_grant      : boolean;
  attach_allowed   : boolean;
  internal         : boolean;
  hops             : Hops;
  request_free     : boolean;
  parked_ready     : boolean;
  attach           : boolean;
  attach_hops      : Hops;
begin
  -- Decisions taken on the registers at the start of the cycle
  request_free := !request.valid | req_ready;
  parked_ready := issue_unpark.state = U_READY;

  -- New lookups wait while a park write or a parked-word read waits
  attach_allowed := write_count < WRITE_DEPTH & park_count = 0
                    & result_unpark.state != U_WAIT & issue_unpark.state = U_IDLE;
  attach := request_free & !second.valid & !parked_ready & attach_allowed & hint_valid
            & (overflow_count > 0 | lookup_count > 0);
  internal := overflow_count > 0;
  if internal then
    attach_hops := overflow_queue[0];
  else
    attach_hops := 0;
  end;

  -- ===========================================================================
  -- Transport engine: beats on rsp_ and requests taken from req_
  -- ===========================================================================

  rsp.valid := false;
  undefine rsp.last;
  undefine rsp.context;
  undefine rsp.candidate;
  undefine rsp.stray;
  beat1_next := rsp;
  if next_beat.valid then
    rsp := next_beat;
  elsif pick < TRANSPORT_SLOTS then
    rsp.valid := true;
    rsp.last := false;
    rsp.context := transport[pick].context;
    rsp.candidate := transport[pick].candidate;
    rsp.stray := false;
    beat1_next := rsp;
    beat1_next.last := true;
    transport[pick].valid := false;
    undefine transport[pick].context;
    undefine transport[pick].candidate;
  elsif pick > TRANSPORT_SLOTS then
    rsp.valid := true;
    rsp.last := false;
    rsp.context := stray_context(pick);
    rsp.candidate := stray_candidate(pick);
    rsp.stray := true;
    beat1_next := rsp;
    beat1_next.last := true;
  end;

  accepted_next.valid := false;
  undefine accepted_next.context;
  undefine accepted_next.candidate;
  if request.valid & req_ready then
    accepted_next := request;
    taken := false;
    for s: Slot do
      if !taken & !transport[s].valid then
        taken := true;
        transport[s].valid := true;
        transport[s].context := request.context;
        transport[s].candidate := request.candidate;
      end;
    end;
    assert taken "transport slots exhausted";
  end;

  -- ===========================================================================
  -- R0: test and update of the context flags, join start, release
  -- ===========================================================================

  start := false;
  start_overflow := false;
  store := false;
  released := false;
  r0_reserve := false;
  join_next.valid := false;
  undefine join_next.context;
  undefine join_next.generation;
  undefine join_next.released;
  undefine join_next.overflow;
  undefine join_next.hops;
  bucket_next.valid := false;
  undefine bucket_next.write;
  undefine bucket_next.beat;
  undefine bucket_next.context;
  undefine bucket_next.generation;

  if r0.valid & !r0.last then
    c := r0.context;
    k := r0.candidate;
    if flags[c].outstanding[k] then
      assert shadow[c].phase = P_WAIT "flags set for a context that waits for nothing";
      if r0.stray then
        stray_taken := true;
      end;
      flags[c].expect[k] := false;
      flags[c].outstanding[k] := false;
      if flags[c].overflow then
        start := true;
        start_overflow := true;
      elsif flags[c].expect[1 - k] then
        store := true;
      else
        start := true;
      end;

      if store then
        bucket_next.valid := true;
        bucket_next.write := true;
        bucket_next.beat := 0;
        bucket_next.context := c;
        bucket_next.generation := shadow[c].generation;
      elsif !start_overflow then
        bucket_next.valid := true;
        bucket_next.write := false;
        bucket_next.beat := 0;
        bucket_next.context := c;
        bucket_next.generation := shadow[c].generation;
      end;

      if start then
        -- Early release needs a result entry and an overflow entry
        released := result_count + result_reserved < RESULT_DEPTH
                    & overflow_count + overflow_reserved < OVERFLOW_DEPTH;
        r0_reserve := released;
        join_next.valid := true;
        join_next.context := c;
        join_next.generation := shadow[c].generation;
        join_next.released := released;
        join_next.overflow := start_overflow;
        join_next.hops := shadow[c].hops;
        flags[c].overflow := false;
      end;
    end;
  elsif r0.valid & r0.last then
    if beat0_accepted.valid & beat0_accepted.context = r0.context
       & beat0_accepted.candidate = r0.candidate & !beat0_join then
      bucket_next.valid := true;
      bucket_next.write := true;
      bucket_next.beat := 1;
      bucket_next.context := r0.context;
      bucket_next.generation := shadow[r0.context].generation;
    end;
  end;

  -- Beat 1 is accepted only right after its own beat 0
  if r0.valid & !r0.last & (store | start) then
    beat0_accepted := r0;
    beat0_join := start;
  else
    beat0_accepted.valid := false;
    undefine beat0_accepted.last;
    undefine beat0_accepted.context;
    undefine beat0_accepted.candidate;
    undefine beat0_accepted.stray;
    undefine beat0_join;
  end;

  -- A read accepted at the last edge is outstanding from the end of this cycle
  if accepted.valid then
    flags[accepted.context].outstanding[accepted.candidate] := true;
  end;

  -- ===========================================================================
  -- R1: bucket memory write or read
  -- ===========================================================================

  if bucket_command.valid then
    c := bucket_command.context;
    if bucket_command.write & bucket_command.beat = 0 then
      bucket_memory[c].low := bucket_command.generation;
    elsif bucket_command.write then
      bucket_memory[c].high := bucket_command.generation;
    else
      assert !isundefined(bucket_memory[c].low) & !isundefined(bucket_memory[c].high)
             "join reads an unwritten bucket";
      assert bucket_memory[c].low = bucket_command.generation
             & bucket_memory[c].high = bucket_command.generation
             "join reads another owner's bucket";
    end;
  end;
  bucket_command := bucket_next;

  -- ===========================================================================
  -- Key and record memories: this cycle's access, then the next slot
  -- ===========================================================================

  read_back[2] := read_back[1];
  read_back[1].valid := false;
  undefine read_back[1].owner;
  undefine read_back[1].context;

  if key_command.valid then
    c := key_command.context;
    switch key_command.access
    case A_JOIN_READ:
      assert !isundefined(record_memory[c].generation) "join reads an unwritten record";
      assert record_memory[c].generation = key_command.generation
             & key_memory[c] = key_command.generation
             "join reads another owner's key or record";
      assert record_memory[c].format = key_command.format
             & record_memory[c].hops = key_command.hops
             "join reads a stale record";
    case A_LOOKUP_WRITE:
      record_memory[c].generation := key_command.generation;
      record_memory[c].format := key_command.format;
      record_memory[c].hops := key_command.hops;
      key_memory[c] := key_command.generation;
      if shadow[c].generation = key_command.generation then
        shadow[c].written := true;
        undefine shadow[c].age;
      end;
    case A_PARK_WRITE:
      assert record_memory[c].generation = shadow[c].generation "park write to another owner";
      record_memory[c].format := key_command.format;
      record_memory[c].hops := key_command.hops;
    case A_UNPARK_READ:
      assert record_memory[c].generation = shadow[c].generation "parked word of another owner";
      if key_command.owner = O_RESULT then
        assert record_memory[c].format = F_RESULT "parked result not written";
      else
        assert record_memory[c].format = F_OVERFLOW "parked overflow read not written";
      end;
      read_back[1].valid := true;
      read_back[1].owner := key_command.owner;
      read_back[1].context := c;
    end;
  end;

  -- Slot order: join read, lookup write, park write, parked-word read
  result_grant := false;
  issue_grant := false;
  key_next.valid := false;
  undefine key_next.access;
  undefine key_next.context;
  undefine key_next.generation;
  undefine key_next.format;
  undefine key_next.hops;
  undefine key_next.owner;
  if start then
    key_next.valid := true;
    key_next.access := A_JOIN_READ;
    key_next.context := join_next.context;
    key_next.generation := join_next.generation;
    key_next.format := start_overflow ? F_OVERFLOW : F_LOOKUP;
    key_next.hops := join_next.hops;
  elsif write_count > 0 then
    key_next.valid := true;
    key_next.access := A_LOOKUP_WRITE;
    key_next.context := write_queue[0].context;
    key_next.generation := write_queue[0].generation;
    key_next.format := write_queue[0].format;
    key_next.hops := write_queue[0].hops;
    for i: 0..WRITE_DEPTH - 1 do
      if i + 1 < WRITE_DEPTH then
        write_queue[i] := write_queue[i + 1];
      end;
    end;
    undefine write_queue[WRITE_DEPTH - 1];
    write_count := write_count - 1;
  elsif park_count > 0 then
    key_next.valid := true;
    key_next.access := A_PARK_WRITE;
    key_next.context := park_queue[0].context;
    key_next.format := park_queue[0].format;
    key_next.hops := park_queue[0].hops;
    for i: 0..PARK_DEPTH - 1 do
      if i + 1 < PARK_DEPTH then
        park_queue[i] := park_queue[i + 1];
      end;
    end;
    undefine park_queue[PARK_DEPTH - 1];
    park_count := park_count - 1;
  elsif result_unpark.state = U_WAIT then
    result_grant := true;
    key_next.valid := true;
    key_next.access := A_UNPARK_READ;
    key_next.context := result_unpark.context;
    key_next.owner := O_RESULT;
  elsif issue_unpark.state = U_WAIT then
    issue_grant := true;
    key_next.valid := true;
    key_next.access := A_UNPARK_READ;
    key_next.context := issue_unpark.context;
    key_next.owner := O_ISSUE;
  end;
  key_command := key_next;

  -- ===========================================================================
  -- Free map and allocation hint
  -- ===========================================================================

  taken := false;
  hint_next_valid := hint_valid & !attach;
  if hint_next_valid then
    hint_next := hint;
  else
    undefine hint_next;
  end;
  for x: Context do
    map_next[x] := free_map[x];
  end;

  if released then
    release(r0.context, taken, hint_next, hint_next_valid, map_next);
  end;

  -- ===========================================================================
  -- R4: join outcome into the result queue, the overflow queue or a park write
  -- ===========================================================================

  result_free := RESULT_DEPTH - result_count - result_reserved;
  overflow_free := OVERFLOW_DEPTH - overflow_count - overflow_reserved;
  if r0_reserve then
    result_reserved := result_reserved + 1;
    overflow_reserved := overflow_reserved + 1;
    result_free := result_free - 1;
    overflow_free := overflow_free - 1;
  end;

  if join_stage[4].valid then
    c := join_stage[4].context;
    hops := join_stage[4].hops;
    if join_stage[4].released then
      result_reserved := result_reserved - 1;
      overflow_reserved := overflow_reserved - 1;
      if follow then
        assert overflow_count < OVERFLOW_DEPTH "overflow queue overflow";
        overflow_queue[overflow_count] := hops + 1;
        overflow_count := overflow_count + 1;
      else
        assert result_count < RESULT_DEPTH "result queue overflow";
        result_count := result_count + 1;
      end;
    else
      assert shadow[c].phase = P_JOIN & shadow[c].generation = join_stage[4].generation
             "held context lost its owner";
      if follow & overflow_free > 0 then
        overflow_queue[overflow_count] := hops + 1;
        overflow_count := overflow_count + 1;
        overflow_free := overflow_free - 1;
        release(c, taken, hint_next, hint_next_valid, map_next);
      elsif follow then
        -- The record is rewritten as an overflow read of the same context
        push_park(c, F_OVERFLOW, hops + 1);
        pending_overflow[c] := true;
        shadow[c].phase := P_PARKED_OVERFLOW;
        shadow[c].hops := hops + 1;
      elsif result_free > 0 then
        result_count := result_count + 1;
        result_free := result_free - 1;
        release(c, taken, hint_next, hint_next_valid, map_next);
      else
        push_park(c, F_RESULT, hops);
        pending_result[c] := true;
        shadow[c].phase := P_PARKED_RESULT;
      end;
    end;
  end;

  for i: 0..2 do
    join_stage[4 - i] := join_stage[3 - i];
  end;
  join_stage[1] := join_next;
  if start then
    shadow[join_next.context].phase := released ? P_FREE : P_JOIN;
  end;

  -- ===========================================================================
  -- Result port and parked results
  -- ===========================================================================

  if result_ready then
    assert in_flight > 0 "result for no lookup";
    result_count := result_count - 1;
    in_flight := in_flight - 1;
  end;

  if result_unpark.state = U_READ & read_back[2].valid & read_back[2].owner = O_RESULT then
    result_reserved := result_reserved - 1;
    result_count := result_count + 1;
    release(result_unpark.context, taken, hint_next, hint_next_valid, map_next);
    result_unpark.state := U_IDLE;
    undefine result_unpark.context;
  elsif result_grant then
    result_unpark.state := U_READ;
  elsif result_unpark.state = U_IDLE & result_free > 0
        & exists x: Context do pending_result[x] end then
    result_unpark.state := U_WAIT;
    result_unpark.context := first_pending_result();
    pending_result[result_unpark.context] := false;
    result_reserved := result_reserved + 1;
  end;

  -- ===========================================================================
  -- Issue: parked overflow reads, attach, requests on req_
  -- ===========================================================================

  if issue_unpark.state = U_READ & read_back[2].valid & read_back[2].owner = O_ISSUE then
    issue_unpark.state := U_READY;
    issue_unpark_hops := record_memory[issue_unpark.context].hops;
  elsif issue_grant then
    issue_unpark.state := U_READ;
  elsif issue_unpark.state = U_IDLE & exists x: Context do pending_overflow[x] end then
    issue_unpark.state := U_WAIT;
    issue_unpark.context := first_pending_overflow();
    pending_overflow[issue_unpark.context] := false;
  end;

  if request_free then
    request.valid := false;
    undefine request.context;
    undefine request.candidate;
  end;

  if request_free & second.valid then
    request := second;
    second.valid := false;
    undefine second.context;
    undefine second.candidate;
  elsif request_free & parked_ready then
    c := issue_unpark.context;
    assert shadow[c].phase = P_PARKED_OVERFLOW & shadow[c].hops = issue_unpark_hops
           "parked overflow read of another owner";
    request.valid := true;
    request.context := c;
    request.candidate := 0;
    flags[c].expect[0] := true;
    flags[c].expect[1] := false;
    flags[c].outstanding[0] := false;
    flags[c].outstanding[1] := false;
    flags[c].overflow := true;
    shadow[c].phase := P_WAIT;
    issue_unpark.state := U_IDLE;
    undefine issue_unpark.context;
    undefine issue_unpark_hops;
  elsif attach then
    c := hint;
    hops := attach_hops;
    assert shadow[c].phase = P_FREE "attach to an owned context";
    if internal then
      for i: 0..OVERFLOW_DEPTH - 1 do
        if i + 1 < OVERFLOW_DEPTH then
          overflow_queue[i] := overflow_queue[i + 1];
        end;
      end;
      undefine overflow_queue[OVERFLOW_DEPTH - 1];
      overflow_count := overflow_count - 1;
    else
      hops := 0;
      lookup_count := lookup_count - 1;
    end;
    request.valid := true;
    request.context := c;
    request.candidate := 0;
    if !internal then
      second.valid := true;
      second.context := c;
      second.candidate := 1;
    end;
    flags[c].expect[0] := true;
    flags[c].expect[1] := !internal;
    flags[c].outstanding[0] := false;
    flags[c].outstanding[1] := false;
    flags[c].overflow := internal;
    shadow[c].phase := P_WAIT;
    shadow[c].generation := 1 - shadow[c].generation;
    shadow[c].hops := hops;
    shadow[c].written := false;
    shadow[c].age := 0;
    assert write_count < WRITE_DEPTH "write queue overflow";
    write_queue[write_count].context := c;
    write_queue[write_count].generation := shadow[c].generation;
    write_queue[write_count].format := internal ? F_OVERFLOW : F_LOOKUP;
    write_queue[write_count].hops := hops;
    write_count := write_count + 1;
  end;

  -- Refill the hint from the free map when it is empty
  if !hint_next_valid then
    for x: Context do
      if !hint_next_valid & free_map[x] then
        hint_next_valid := true;
        hint_next := x;
        map_next[x] := false;
      end;
    end;
  end;
  hint_valid := hint_next_valid;
  if hint_valid then
    hint := hint_next;
  else
    undefine hint;
  end;
  for x: Context do
    free_map[x] := map_next[x];
  end;

  if offer then
    lookup_count := lookup_count + 1;
    in_flight := in_flight + 1;
  end;

  -- ===========================================================================
  -- Registers at the edge
  -- ===========================================================================

  r0 := rsp;
  next_beat := beat1_next;
  accepted := accepted_next;
  for x: Context do
    if !shadow[x].written & shadow[x].age < EARLIEST_BEAT then
      shadow[x].age := shadow[x].age + 1;
    end;
  end;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "free contexts are exactly those in the map or the hint"
  forall c: Context do
    (shadow[c].phase = P_FREE) = (free_map[c] | (hint_valid & hint = c))
  end;

invariant "a context is in the map or the hint, not both"
  forall c: Context do
    !(free_map[c] & hint_valid & hint = c)
  end;

invariant "requests only for waiting contexts"
  forall s: Slot do
    transport[s].valid ->
      (shadow[transport[s].context].phase = P_WAIT
       & flags[transport[s].context].expect[transport[s].candidate])
  end;

invariant "reservations cover released joins"
  result_reserved
    = (join_stage[1].valid & join_stage[1].released ? 1 : 0)
    + (join_stage[2].valid & join_stage[2].released ? 1 : 0)
    + (join_stage[3].valid & join_stage[3].released ? 1 : 0)
    + (join_stage[4].valid & join_stage[4].released ? 1 : 0)
    + (result_unpark.state != U_IDLE ? 1 : 0);

invariant "outstanding flags are exactly the accepted, unanswered reads"
  forall c: Context do
    forall k: Candidate do
      flags[c].outstanding[k]
        = ((read_due(c, k) & !(accepted.valid & accepted.context = c & accepted.candidate = k))
           | (r0.valid & !r0.last & !r0.stray & r0.context = c & r0.candidate = k))
    end
  end;

invariant "a beat is taken only for an accepted, unanswered read"
  !stray_taken;

liveness "every lookup answered"
  in_flight = 0 & lookup_count = 0;

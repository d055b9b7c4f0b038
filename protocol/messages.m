-- =============================================================================
-- messages.m
-- Lookup, bucket and result messages of the probe engine
-- =============================================================================

-- Sizes
const
  CONTEXTS      : 2;
  TAGS          : 3;
  RESULT_DEPTH  : 1;
  OVERFLOW_DEPTH: 1;
  LOOKUP_DEPTH  : 1;
  JOIN_SLOTS    : 2;
  TRANSPORT_SLOTS: 4;
  MAX_HOPS      : 3;

type
  Context   : scalarset(CONTEXTS);
  Tag       : scalarset(TAGS);
  Candidate : 0..1;
  Hops      : 0..MAX_HOPS;
  Follows   : 0..MAX_HOPS + 1;
  Status    : enum { DONE, HOP_LIMIT };

  -- A lookup's table contents are reduced to the number of overflow pointers
  -- that its chain follows: 0 to 3 ends with a final answer, 4 ends at the
  -- hop limit.
  Lookup : record
    active  : boolean;
    follows : Follows;
  end;

  ContextState : enum {
    C_FREE,
    C_WAIT,
    C_JOIN,
    C_PARKING_RESULT,
    C_PARKED_RESULT,
    C_PARKING_OVERFLOW,
    C_PARKED_OVERFLOW
  };

  -- Bucket contents carry the lookup and hop that the address was formed for
  Bucket : record
    tag  : Tag;
    hops : Hops;
  end;

  -- expect is set at attach and outstanding at the read's acceptance on req_.
  -- Both clear at the candidate's beat 0.
  ContextEntry : record
    state        : ContextState;
    expect       : array[Candidate] of boolean;
    outstanding  : array[Candidate] of boolean;
    overflow     : boolean;
    tag          : Tag;
    hops         : Hops;
    stored_valid : boolean;
    stored       : Bucket;
    status       : Status;
  end;

  Join : record
    valid    : boolean;
    released : boolean;
    context  : Context;
    tag      : Tag;
    hops     : Hops;
    follow   : boolean;
  end;

  Request : record
    valid     : boolean;
    stale     : boolean;
    context   : Context;
    candidate : Candidate;
    bucket    : Bucket;
  end;

  ResultEntry : record
    tag    : Tag;
    hops   : Hops;
    status : Status;
  end;

  OverflowEntry : record
    tag  : Tag;
    hops : Hops;
  end;

  Mode : enum { RUN, DRAIN };

var
  lookups          : array[Tag] of Lookup;
  lookup_queue     : array[0..LOOKUP_DEPTH - 1] of Tag;
  lookup_count     : 0..LOOKUP_DEPTH;
  contexts         : array[Context] of ContextEntry;
  joins            : array[0..JOIN_SLOTS - 1] of Join;
  transport        : array[0..TRANSPORT_SLOTS - 1] of Request;
  result_queue     : array[0..RESULT_DEPTH - 1] of ResultEntry;
  result_count     : 0..RESULT_DEPTH;
  result_reserved  : 0..RESULT_DEPTH;
  overflow_queue   : array[0..OVERFLOW_DEPTH - 1] of OverflowEntry;
  overflow_count   : 0..OVERFLOW_DEPTH;
  overflow_reserved: 0..OVERFLOW_DEPTH;
  issue_valid      : boolean;
  issue_context    : Context;
  issue_pending    : array[Candidate] of boolean;
  mode             : Mode;
  resets_enabled   : boolean;
  stray_taken      : boolean;

-- =============================================================================
-- Functions and procedures
-- =============================================================================

function result_space() : boolean;
begin
  return result_count + result_reserved < RESULT_DEPTH;
end;

function overflow_space() : boolean;
begin
  return overflow_count + overflow_reserved < OVERFLOW_DEPTH;
end;

function join_slot_free() : boolean;
begin
  return exists j: 0..JOIN_SLOTS - 1 do !joins[j].valid end;
end;

function released_joins() : 0..JOIN_SLOTS;
var count: 0..JOIN_SLOTS;
begin
  count := 0;
  for j: 0..JOIN_SLOTS - 1 do
    if joins[j].valid & joins[j].released then
      count := count + 1;
    end;
  end;
  return count;
end;

function transport_slot_free() : boolean;
begin
  return exists i: 0..TRANSPORT_SLOTS - 1 do !transport[i].valid end;
end;

-- Reference: the transport engine holds an accepted read of the current owner
function read_due(c: Context; k: Candidate) : boolean;
begin
  return exists i: 0..TRANSPORT_SLOTS - 1 do
    transport[i].valid & !transport[i].stale
    & transport[i].context = c & transport[i].candidate = k
  end;
end;

-- R0 test of a beat 0
function beat_taken(c: Context; k: Candidate) : boolean;
begin
  return mode = RUN & contexts[c].outstanding[k];
end;

procedure clear_context(c: Context);
begin
  contexts[c].state := C_FREE;
  contexts[c].expect[0] := false;
  contexts[c].expect[1] := false;
  contexts[c].outstanding[0] := false;
  contexts[c].outstanding[1] := false;
  contexts[c].overflow := false;
  contexts[c].stored_valid := false;
  undefine contexts[c].tag;
  undefine contexts[c].hops;
  undefine contexts[c].stored;
  undefine contexts[c].status;
end;

procedure push_result(tag: Tag; hops: Hops; status: Status);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  result_queue[result_count].tag := tag;
  result_queue[result_count].hops := hops;
  result_queue[result_count].status := status;
  result_count := result_count + 1;
end;

procedure push_overflow(tag: Tag; hops: Hops);
begin
  assert overflow_count < OVERFLOW_DEPTH "overflow queue overflow";
  overflow_queue[overflow_count].tag := tag;
  overflow_queue[overflow_count].hops := hops;
  overflow_count := overflow_count + 1;
end;

procedure pop_overflow();
begin
  for i: 0..OVERFLOW_DEPTH - 1 do
    if i + 1 < OVERFLOW_DEPTH then
      overflow_queue[i] := overflow_queue[i + 1];
    end;
  end;
  undefine overflow_queue[OVERFLOW_DEPTH - 1];
  overflow_count := overflow_count - 1;
end;

procedure attach(c: Context; tag: Tag; hops: Hops; overflow: boolean);
begin
  assert contexts[c].state = C_FREE | contexts[c].state = C_PARKED_OVERFLOW "attach to an owned context";
  contexts[c].state := C_WAIT;
  contexts[c].tag := tag;
  contexts[c].hops := hops;
  contexts[c].overflow := overflow;
  contexts[c].expect[0] := true;
  contexts[c].expect[1] := !overflow;
  contexts[c].outstanding[0] := false;
  contexts[c].outstanding[1] := false;
  contexts[c].stored_valid := false;
  undefine contexts[c].stored;
  undefine contexts[c].status;
  issue_valid := true;
  issue_context := c;
  issue_pending[0] := true;
  issue_pending[1] := !overflow;
end;

-- =============================================================================
-- Startstate
-- =============================================================================

startstate
begin
  for t: Tag do
    lookups[t].active := false;
    undefine lookups[t].follows;
  end;
  undefine lookup_queue;
  lookup_count := 0;
  for c: Context do
    clear_context(c);
  end;
  for j: 0..JOIN_SLOTS - 1 do
    joins[j].valid := false;
    undefine joins[j].released;
    undefine joins[j].context;
    undefine joins[j].tag;
    undefine joins[j].hops;
    undefine joins[j].follow;
  end;
  for i: 0..TRANSPORT_SLOTS - 1 do
    transport[i].valid := false;
    undefine transport[i].stale;
    undefine transport[i].context;
    undefine transport[i].candidate;
    undefine transport[i].bucket;
  end;
  undefine result_queue;
  result_count := 0;
  result_reserved := 0;
  undefine overflow_queue;
  overflow_count := 0;
  overflow_reserved := 0;
  issue_valid := false;
  undefine issue_context;
  issue_pending[0] := false;
  issue_pending[1] := false;
  mode := RUN;
  resets_enabled := true;
  stray_taken := false;
end;

-- =============================================================================
-- Lookup port and issue
-- =============================================================================

ruleset t: Tag; f: Follows do
  rule "lookup accepted"
    mode = RUN & !lookups[t].active & lookup_count < LOOKUP_DEPTH
  ==>
  begin
    lookups[t].active := true;
    lookups[t].follows := f;
    lookup_queue[lookup_count] := t;
    lookup_count := lookup_count + 1;
  end;
end;

-- Internal lookups and parked overflow reads go ahead of external lookups
ruleset c: Context do
  rule "attach external lookup"
    !issue_valid & lookup_count > 0 & overflow_count = 0
    & contexts[c].state = C_FREE
    & !(exists d: Context do contexts[d].state = C_PARKED_OVERFLOW end)
  ==>
  begin
    attach(c, lookup_queue[0], 0, false);
    for i: 0..LOOKUP_DEPTH - 1 do
      if i + 1 < LOOKUP_DEPTH then
        lookup_queue[i] := lookup_queue[i + 1];
      end;
    end;
    undefine lookup_queue[LOOKUP_DEPTH - 1];
    lookup_count := lookup_count - 1;
  end;

  rule "attach internal lookup"
    !issue_valid & overflow_count > 0 & contexts[c].state = C_FREE
  ==>
  begin
    attach(c, overflow_queue[0].tag, overflow_queue[0].hops, true);
    pop_overflow();
  end;

  -- A held context reads its next overflow bucket on its own context
  rule "issue parked overflow read"
    !issue_valid & contexts[c].state = C_PARKED_OVERFLOW
  ==>
  begin
    attach(c, contexts[c].tag, contexts[c].hops, true);
  end;
end;

ruleset k: Candidate do
  rule "request accepted"
    issue_valid & issue_pending[k] & transport_slot_free()
  ==>
  var c: Context;
  begin
    c := issue_context;
    for i: 0..TRANSPORT_SLOTS - 1 do
      if !transport[i].valid then
        transport[i].valid := true;
        transport[i].stale := false;
        transport[i].context := c;
        transport[i].candidate := k;
        transport[i].bucket.tag := contexts[c].tag;
        transport[i].bucket.hops := contexts[c].hops;
        contexts[c].outstanding[k] := true;
        issue_pending[k] := false;
        if !issue_pending[0] & !issue_pending[1] then
          issue_valid := false;
          undefine issue_context;
        end;
        return;
      end;
    end;
  end;
end;

-- =============================================================================
-- Response port: test and update at R0, join start and release
-- =============================================================================

-- The beat is taken as the bucket of read (c, k)
procedure take_bucket(c: Context; k: Candidate; b: Bucket);
var released: boolean;
    follow: boolean;
    placed: boolean;
begin
  assert contexts[c].state = C_WAIT & contexts[c].expect[k] "unexpected bucket";
  contexts[c].expect[k] := false;
  contexts[c].outstanding[k] := false;

  if !contexts[c].overflow & contexts[c].expect[1 - k] then
    -- First bucket of two is stored
    contexts[c].stored_valid := true;
    contexts[c].stored := b;
  else
    -- Data: both buckets and the record belong to the same lookup and hop
    assert b.tag = contexts[c].tag & b.hops = contexts[c].hops "bucket of another lookup";
    if !contexts[c].overflow then
      assert contexts[c].stored_valid "join without a stored bucket";
      assert contexts[c].stored.tag = contexts[c].tag & contexts[c].stored.hops = 0 "stored bucket of another lookup";
    end;
    follow := b.hops < lookups[b.tag].follows;

    -- Release early only with both a result and an overflow entry reserved
    released := result_space() & overflow_space();
    placed := false;
    for j: 0..JOIN_SLOTS - 1 do
      if !placed & !joins[j].valid then
        placed := true;
        joins[j].valid := true;
        joins[j].released := released;
        joins[j].context := c;
        joins[j].tag := contexts[c].tag;
        joins[j].hops := contexts[c].hops;
        joins[j].follow := follow;
        if released then
          result_reserved := result_reserved + 1;
          overflow_reserved := overflow_reserved + 1;
          clear_context(c);
        else
          contexts[c].state := C_JOIN;
          contexts[c].stored_valid := false;
          undefine contexts[c].stored;
        end;
      end;
    end;
  end;
end;

ruleset i: 0..TRANSPORT_SLOTS - 1 do
  rule "bucket returned"
    transport[i].valid & join_slot_free()
  ==>
  var c: Context;
      k: Candidate;
  begin
    c := transport[i].context;
    k := transport[i].candidate;

    if mode = DRAIN then
      -- Dropped and counted as a drain beat
      assert transport[i].stale "fresh bucket in the drain window";
    else
      assert !transport[i].stale "stale bucket after the drain window";
      assert beat_taken(c, k) "bucket of an accepted read dropped";
      take_bucket(c, k, transport[i].bucket);
    end;

    transport[i].valid := false;
    undefine transport[i].stale;
    undefine transport[i].context;
    undefine transport[i].candidate;
    undefine transport[i].bucket;
  end;
end;

-- A stray can name any context and candidate without an accepted, unanswered
-- read: an idle or held context, a read that is attached or presented but not
-- accepted, an overflow read's candidate 1, a read already answered, and any
-- beat in the drain window. It must be dropped and counted. A stray that is
-- taken carries its read's own lookup and hop, so that only stray_taken and
-- not the data check can catch it.
ruleset c: Context; k: Candidate do
  rule "stray bucket"
    !read_due(c, k) & join_slot_free()
  ==>
  var b: Bucket;
  begin
    if beat_taken(c, k) then
      stray_taken := true;
      b.tag := contexts[c].tag;
      b.hops := contexts[c].hops;
      take_bucket(c, k, b);
    end;
  end;
end;

-- =============================================================================
-- Join outcome
-- =============================================================================

ruleset j: 0..JOIN_SLOTS - 1 do
  rule "join outcome"
    joins[j].valid
  ==>
  var c: Context;
      tag: Tag;
      hops: Hops;
      last_hop: boolean;
  begin
    c := joins[j].context;
    tag := joins[j].tag;
    hops := joins[j].hops;
    last_hop := hops = MAX_HOPS;

    if joins[j].released then
      result_reserved := result_reserved - 1;
      overflow_reserved := overflow_reserved - 1;
      if joins[j].follow & !last_hop then
        push_overflow(tag, hops + 1);
      elsif joins[j].follow then
        push_result(tag, hops, HOP_LIMIT);
      else
        push_result(tag, hops, DONE);
      end;
    else
      assert contexts[c].state = C_JOIN & contexts[c].tag = tag "held context lost its owner";
      if joins[j].follow & !last_hop then
        if overflow_space() then
          push_overflow(tag, hops + 1);
          clear_context(c);
        else
          -- Record rewritten as an overflow read on the same context
          contexts[c].state := C_PARKING_OVERFLOW;
          contexts[c].hops := hops + 1;
        end;
      else
        if result_space() then
          push_result(tag, hops, joins[j].follow ? HOP_LIMIT : DONE);
          clear_context(c);
        else
          contexts[c].state := C_PARKING_RESULT;
          contexts[c].status := joins[j].follow ? HOP_LIMIT : DONE;
        end;
      end;
    end;

    joins[j].valid := false;
    undefine joins[j].released;
    undefine joins[j].context;
    undefine joins[j].tag;
    undefine joins[j].hops;
    undefine joins[j].follow;
  end;
end;

-- =============================================================================
-- Parking in the record memory
-- =============================================================================

ruleset c: Context do
  rule "park write lands"
    contexts[c].state = C_PARKING_RESULT | contexts[c].state = C_PARKING_OVERFLOW
  ==>
  begin
    if contexts[c].state = C_PARKING_RESULT then
      contexts[c].state := C_PARKED_RESULT;
    else
      contexts[c].state := C_PARKED_OVERFLOW;
    end;
  end;

  rule "parked result read back"
    contexts[c].state = C_PARKED_RESULT & result_space()
  ==>
  begin
    push_result(contexts[c].tag, contexts[c].hops, contexts[c].status);
    clear_context(c);
  end;
end;

-- =============================================================================
-- Result port
-- =============================================================================

rule "result delivered"
  result_count > 0
==>
var r: ResultEntry;
    f: Follows;
begin
  r := result_queue[0];
  assert lookups[r.tag].active "result for no lookup";
  f := lookups[r.tag].follows;
  if f > MAX_HOPS then
    assert r.hops = MAX_HOPS & r.status = HOP_LIMIT "wrong hop-limit result";
  else
    assert r.hops = f & r.status = DONE "wrong result";
  end;
  lookups[r.tag].active := false;
  undefine lookups[r.tag].follows;
  for i: 0..RESULT_DEPTH - 1 do
    if i + 1 < RESULT_DEPTH then
      result_queue[i] := result_queue[i + 1];
    end;
  end;
  undefine result_queue[RESULT_DEPTH - 1];
  result_count := result_count - 1;
end;

-- =============================================================================
-- Core reset and drain window
-- =============================================================================

-- Accepted lookups are lost. Outstanding reads become stale: the transport
-- engine either discards them or answers them inside the drain window.
rule "core reset"
  resets_enabled
==>
begin
  for t: Tag do
    lookups[t].active := false;
    undefine lookups[t].follows;
  end;
  undefine lookup_queue;
  lookup_count := 0;
  for c: Context do
    clear_context(c);
  end;
  for j: 0..JOIN_SLOTS - 1 do
    joins[j].valid := false;
    undefine joins[j].released;
    undefine joins[j].context;
    undefine joins[j].tag;
    undefine joins[j].hops;
    undefine joins[j].follow;
  end;
  for i: 0..TRANSPORT_SLOTS - 1 do
    if transport[i].valid then
      transport[i].stale := true;
    end;
  end;
  undefine result_queue;
  result_count := 0;
  result_reserved := 0;
  undefine overflow_queue;
  overflow_count := 0;
  overflow_reserved := 0;
  issue_valid := false;
  undefine issue_context;
  issue_pending[0] := false;
  issue_pending[1] := false;
  mode := DRAIN;
end;

ruleset i: 0..TRANSPORT_SLOTS - 1 do
  rule "stale read discarded"
    transport[i].valid & transport[i].stale
  ==>
  begin
    transport[i].valid := false;
    undefine transport[i].stale;
    undefine transport[i].context;
    undefine transport[i].candidate;
    undefine transport[i].bucket;
  end;
end;

-- The drain window outlasts every stale read, by the integration condition
rule "drain window ends"
  mode = DRAIN & !(exists i: 0..TRANSPORT_SLOTS - 1 do transport[i].valid end)
==>
begin
  mode := RUN;
end;

-- Liveness is judged on the runs that have no further reset
rule "resets stop"
  resets_enabled
==>
begin
  resets_enabled := false;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one owner per context"
  forall c: Context do
    contexts[c].state != C_FREE ->
      (lookups[contexts[c].tag].active
       & forall d: Context do
           (d != c & contexts[d].state != C_FREE) -> contexts[d].tag != contexts[c].tag
         end)
  end;

invariant "reservations cover joins in flight"
  result_reserved = released_joins()
  & overflow_reserved = result_reserved;

invariant "reads only for owned contexts"
  forall i: 0..TRANSPORT_SLOTS - 1 do
    (transport[i].valid & !transport[i].stale) ->
      (contexts[transport[i].context].state = C_WAIT
       & contexts[transport[i].context].expect[transport[i].candidate])
  end;

invariant "outstanding flags are exactly the accepted, unanswered reads"
  forall c: Context do
    forall k: Candidate do
      contexts[c].outstanding[k] = read_due(c, k)
    end
  end;

invariant "a bucket is taken only for an accepted, unanswered read"
  !stray_taken;

liveness "every lookup answered"
  !resets_enabled & mode = RUN
  & forall t: Tag do !lookups[t].active end;

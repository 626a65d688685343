-- ============================================================================
-- link.m : L2 fill and evict link, message-level model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  ADDRESSES : 3;
  WAYS      : 2;
  CREDITS   : 2;
  WIRE      : 4;
  RESETS    : 1;

  -- The block drops l2_req_credit and l2_fill_valid until its tag
  -- invalidation ends, because pulses sent before a core reset can still be
  -- on the link when it restarts with 2 credits.
  IGNORE_IN_SWEEP : true;

  -- The tag invalidation ends only after every message sent before the core
  -- reset, and every answer to one, has arrived. This stands for the
  -- integration rule that the L2 answers within the 256-cycle sweep.
  DRAIN_IN_SWEEP  : true;

  -- The L2 end serves requests in the order in which they were sent.
  L2_IN_ORDER     : true;

type
  Address : 0..ADDRESSES-1;
  Way     : 0..WAYS-1;
  Count   : 0..WIRE;
  Kind    : enum { Evict, FillRequest };

  Request : record
    kind  : Kind;
    addr  : Address;
    fresh : boolean;   -- evict data equals the latest value
    old   : boolean;   -- sent before the last core reset
  end;

  Fill : record
    addr  : Address;
    fresh : boolean;
    same  : boolean;   -- data still equals the L2 copy
    old   : boolean;
  end;

  RequestQueue : record
    count : Count;
    entry : array [0..WIRE-1] of Request;
  end;

  FillQueue : record
    count : Count;
    entry : array [0..WIRE-1] of Fill;
  end;

  Line : record
    valid : boolean;
    addr  : Address;
    dirty : boolean;
    fresh : boolean;
  end;

  Phase : enum { Sweep, Idle, MissEvict, MissFill, MissWait, Flush };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- block end
  phase       : Phase;
  line        : array [Way] of Line;
  lru         : Way;
  credits     : 0..CREDITS;
  miss_addr   : Address;
  victim      : Way;
  flush_way   : Way;
  resets_left : 0..RESETS;

  -- link
  request_wire : RequestQueue;
  fill_wire    : FillQueue;
  credit_wire  : 0..WIRE;
  credit_old   : 0..WIRE;

  -- L2 end
  l2_buffer : RequestQueue;
  l2_fresh  : array [Address] of boolean;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_request(var queue : RequestQueue; request : Request);
begin
  assert queue.count < WIRE "request queue overflow";
  queue.entry[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure remove_request(var queue : RequestQueue; index : 0..WIRE-1);
begin
  for i : 0..WIRE-2 do
    if i >= index & i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure push_fill(fill : Fill);
begin
  assert fill_wire.count < WIRE "fill queue overflow";
  fill_wire.entry[fill_wire.count] := fill;
  fill_wire.count := fill_wire.count + 1;
end;

procedure pop_fill();
begin
  for i : 0..WIRE-2 do
    if i + 1 < fill_wire.count then
      fill_wire.entry[i] := fill_wire.entry[i + 1];
    end;
  end;
  fill_wire.count := fill_wire.count - 1;
  undefine fill_wire.entry[fill_wire.count];
end;

procedure send(kind : Kind; addr : Address; fresh : boolean);
var request : Request;
begin
  assert credits > 0 "request without a credit";
  request.kind := kind;
  request.addr := addr;
  request.fresh := fresh;
  request.old := false;
  push_request(request_wire, request);
  credits := credits - 1;
end;

-- ----------------------------------------------------------------------------
-- Ghost data
-- ----------------------------------------------------------------------------

-- A tile write makes the cache line the only copy of the latest value.
procedure make_others_stale(addr : Address);
begin
  l2_fresh[addr] := false;
  for i : 0..WIRE-1 do
    if i < request_wire.count then
      if request_wire.entry[i].addr = addr then
        request_wire.entry[i].fresh := false;
      end;
    end;
    if i < l2_buffer.count then
      if l2_buffer.entry[i].addr = addr then
        l2_buffer.entry[i].fresh := false;
      end;
    end;
    if i < fill_wire.count then
      if fill_wire.entry[i].addr = addr then
        fill_wire.entry[i].fresh := false;
      end;
    end;
  end;
end;

procedure write_line(way : Way);
begin
  line[way].dirty := true;
  line[way].fresh := true;
  lru := 1 - way;
  make_others_stale(line[way].addr);
end;

function evicts_in_flight(addr : Address; fresh_only : boolean) : 0..2*WIRE;
var total : 0..2*WIRE;
begin
  total := 0;
  for i : 0..WIRE-1 do
    if i < request_wire.count then
      if request_wire.entry[i].kind = Evict & request_wire.entry[i].addr = addr
         & (!fresh_only | request_wire.entry[i].fresh) then
        total := total + 1;
      end;
    end;
    if i < l2_buffer.count then
      if l2_buffer.entry[i].kind = Evict & l2_buffer.entry[i].addr = addr
         & (!fresh_only | l2_buffer.entry[i].fresh) then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function old_in_flight() : boolean;
begin
  return credit_old > 0
    | exists i : 0..WIRE-1 do
        (i < request_wire.count & request_wire.entry[i].old)
        | (i < l2_buffer.count & l2_buffer.entry[i].old)
        | (i < fill_wire.count & fill_wire.entry[i].old)
      endexists;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  phase := Idle;
  for w : Way do
    line[w].valid := false;
    undefine line[w].addr;
    undefine line[w].dirty;
    undefine line[w].fresh;
  end;
  lru := 0;
  credits := CREDITS;
  undefine miss_addr;
  undefine victim;
  undefine flush_way;
  resets_left := RESETS;
  request_wire.count := 0;
  l2_buffer.count := 0;
  fill_wire.count := 0;
  for i : 0..WIRE-1 do
    undefine request_wire.entry[i];
    undefine l2_buffer.entry[i];
    undefine fill_wire.entry[i];
  end;
  credit_wire := 0;
  credit_old := 0;
  for a : Address do
    l2_fresh[a] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Tiles and flush requests
-- ----------------------------------------------------------------------------

ruleset a : Address do
  rule "tile"
    phase = Idle
  ==>
  var hit : boolean;
  var way : Way;
  begin
    hit := false;
    for w : Way do
      if line[w].valid & line[w].addr = a then
        hit := true;
        way := w;
      end;
    end;

    if hit then
      assert line[way].fresh "tile reads a stale entry";
      write_line(way);
    else
      miss_addr := a;
      if !line[0].valid then
        victim := 0;
      elsif !line[1].valid then
        victim := 1;
      else
        victim := lru;
      end;
      phase := MissEvict;
    end;
  end;
end;

rule "flush request"
  phase = Idle
==>
begin
  flush_way := 0;
  phase := Flush;
end;

-- ----------------------------------------------------------------------------
-- Miss engine
-- ----------------------------------------------------------------------------

rule "evict victim"
  phase = MissEvict & credits > 0
==>
begin
  if line[victim].valid & line[victim].dirty then
    send(Evict, line[victim].addr, line[victim].fresh);
  end;
  line[victim].valid := false;
  undefine line[victim].addr;
  undefine line[victim].dirty;
  undefine line[victim].fresh;
  phase := MissFill;
end;

rule "request fill"
  phase = MissFill & credits > 0
==>
begin
  send(FillRequest, miss_addr, false);
  phase := MissWait;
end;

rule "flush way"
  phase = Flush & (credits > 0 | !(line[flush_way].valid & line[flush_way].dirty))
==>
begin
  if line[flush_way].valid then
    assert line[flush_way].fresh "flush finds a stale entry";
    if line[flush_way].dirty then
      send(Evict, line[flush_way].addr, true);
    end;
  end;
  line[flush_way].valid := false;
  undefine line[flush_way].addr;
  undefine line[flush_way].dirty;
  undefine line[flush_way].fresh;
  if flush_way = WAYS - 1 then
    undefine flush_way;
    phase := Idle;
  else
    flush_way := flush_way + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block end of the link
-- ----------------------------------------------------------------------------

rule "credit arrives"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if credit_old > 0 then
    credit_old := credit_old - 1;
  end;
  if !(phase = Sweep & IGNORE_IN_SWEEP) then
    assert credits < CREDITS "credit returned above the initial count";
    credits := credits + 1;
  end;
end;

rule "fill arrives"
  fill_wire.count > 0
==>
var fill : Fill;
begin
  fill := fill_wire.entry[0];
  pop_fill();

  if phase = Sweep & IGNORE_IN_SWEEP then
    -- dropped during the tag invalidation
  elsif phase = MissWait & fill.addr = miss_addr then
    assert fill.fresh "fill installs a value other than the latest";
    line[victim].valid := true;
    line[victim].addr := miss_addr;
    line[victim].dirty := false;
    line[victim].fresh := true;
    undefine miss_addr;

    -- replay of the held tile, which now hits
    write_line(victim);
    undefine victim;
    phase := Idle;
  else
    assert fill.old "fill that no state expects";
  end;
end;

-- ----------------------------------------------------------------------------
-- L2 end
-- ----------------------------------------------------------------------------

rule "L2 takes a request"
  request_wire.count > 0
==>
begin
  assert l2_buffer.count < CREDITS "L2 request buffer overflow";
  push_request(l2_buffer, request_wire.entry[0]);
  remove_request(request_wire, 0);
end;

ruleset index : 0..WIRE-1 do
  rule "L2 serves a request"
    index < l2_buffer.count & (index = 0 | !L2_IN_ORDER)
  ==>
  var request : Request;
  var fill : Fill;
  begin
    request := l2_buffer.entry[index];
    remove_request(l2_buffer, index);

    if request.kind = Evict then
      l2_fresh[request.addr] := request.fresh;
      for i : 0..WIRE-1 do
        if i < fill_wire.count then
          if fill_wire.entry[i].addr = request.addr then
            fill_wire.entry[i].same := false;
          end;
        end;
      end;
    else
      fill.addr := request.addr;
      fill.fresh := l2_fresh[request.addr];
      fill.same := true;
      fill.old := request.old;
      push_fill(fill);
    end;

    assert credit_wire < WIRE "credit wire overflow";
    credit_wire := credit_wire + 1;
    if request.old then
      credit_old := credit_old + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset of the block and the L2 end
-- ----------------------------------------------------------------------------

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for w : Way do
    line[w].valid := false;
    undefine line[w].addr;
    undefine line[w].dirty;
    undefine line[w].fresh;
  end;
  lru := 0;
  credits := CREDITS;
  undefine miss_addr;
  undefine victim;
  undefine flush_way;
  phase := Sweep;

  -- The L2 end loses its buffer. Messages on the wires survive.
  l2_buffer.count := 0;
  for i : 0..WIRE-1 do
    undefine l2_buffer.entry[i];
    if i < request_wire.count then
      request_wire.entry[i].old := true;
    end;
    if i < fill_wire.count then
      fill_wire.entry[i].old := true;
    end;
  end;
  credit_old := credit_wire;
end;

rule "tag invalidation ends"
  phase = Sweep & (!DRAIN_IN_SWEEP | !old_in_flight())
==>
begin
  phase := Idle;

  -- Dirty values died with the reset, so the L2 copy is now the latest.
  for a : Address do
    l2_fresh[a] := true;
  end;
  for i : 0..WIRE-1 do
    if i < request_wire.count then
      request_wire.entry[i].fresh := false;
    end;
    if i < fill_wire.count then
      fill_wire.entry[i].fresh := fill_wire.entry[i].same;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every resident entry holds the latest value"
  phase = Sweep
  | forall w : Way do
      line[w].valid -> line[w].fresh
    endforall;

invariant "one owner of the latest value"
  phase = Sweep
  | forall a : Address do
      (exists w : Way do line[w].valid & line[w].addr = a & line[w].dirty endexists
       | evicts_in_flight(a, true) > 0
       | l2_fresh[a])
      &
      ((exists w : Way do line[w].valid & line[w].addr = a & line[w].dirty endexists)
       -> evicts_in_flight(a, false) = 0)
      &
      ((exists w : Way do line[w].valid & line[w].addr = a & !line[w].dirty endexists)
       -> (l2_fresh[a] & evicts_in_flight(a, false) = 0))
    endforall;

function current_requests() : 0..2*WIRE;
var total : 0..2*WIRE;
begin
  total := 0;
  for i : 0..WIRE-1 do
    if i < request_wire.count then
      if !request_wire.entry[i].old then
        total := total + 1;
      end;
    end;
    if i < l2_buffer.count then
      if !l2_buffer.entry[i].old then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "credits are conserved"
  phase = Sweep
  | credits + current_requests() + credit_wire - credit_old = CREDITS;

liveness "the miss engine returns to idle"
  phase = Idle;

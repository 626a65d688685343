-- ============================================================================
-- pipe.m : ingress and read-modify-write pipe, cycle model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

const
  ADDRESSES : 3;
  WAYS      : 2;
  HELD      : 2;
  SLOTS     : 7;
  OLDEST    : 7;

  -- The tag rewrite at +1 writes only the hit way's dirty bit and the LRU
  -- bit. A whole-word write would put back the dirty bit of the other way as
  -- read at -2, before an older tile's rewrite.
  MASKED_TAG_WRITE : true;

  -- in_ready rises at an H0 edge only when no other tile is held behind the
  -- one that enters the pipe at that edge.
  READY_ONE_HELD   : true;

  -- in_ready does not assume that a replayed lookup hits. A replay that
  -- misses would start a stall more than 4 edges after the tile's H1, which
  -- the latency formula does not count as W.
  READY_NO_REPLAY_GUESS : true;

type
  Address : scalarset(ADDRESSES);
  Offer   : enum { OfferNothing, OfferH0, OfferH1 };
  Way     : 0..WAYS-1;
  Age     : 0..OLDEST;
  Select  : 0..5;
  Lead    : 0..3;
  Since   : 0..5;
  Lookup  : enum { Unread, Reading, Hit, Miss };
  MissState  : enum { MissIdle, MissDrain, MissRead, MissWait, MissInstall };
  FlushState : enum { FlushIdle, FlushDrain, FlushRead, FlushWrite };

  TagWord : record
    valid : array [Way] of boolean;
    tag   : array [Way] of Address;
    dirty : array [Way] of boolean;
    lru   : Way;
  end;

  -- Ages count the same-address tiles issued since a version was written,
  -- so 0 is the latest version of an address.
  Tile : record
    valid  : boolean;
    addr   : Address;
    way    : Way;
    age    : Age;
    entry  : Age;
    select : Select;
    word   : TagWord;
  end;

  HeldTile : record
    addr   : Address;
    second : boolean;
    lookup : Lookup;
    replay : boolean;
    way    : Way;
    lead   : Lead;      -- edges since max(E0, E1 - 1, W)
    since  : Since;     -- edges since max(E0, E1 - 1)
    stall  : boolean;   -- in a run of low H0 edges that counts as W
    word   : TagWord;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- clock and west link
  phase       : 0..1;   -- kind of the last edge, 0 for an H0 edge
  ready       : boolean;
  last_low    : boolean;   -- in_ready was low at the last H0 edge
  offer_valid : boolean;
  offer_half  : 0..1;
  offer_addr  : Address;
  source_half : 0..1;
  source_addr : Address;

  -- ingress skid buffer
  held_count : 0..HELD;
  held       : array [0..HELD-1] of HeldTile;

  -- pipe, slot j holding the tile whose H0 is at stage 2j + phase
  slot : array [0..SLOTS-1] of Tile;

  -- memories
  tags   : TagWord;
  store  : array [Way] of Age;
  written : array [Way] of boolean;   -- entry differs from the L2 copy

  -- miss and flush engines
  miss          : MissState;
  flush         : FlushState;
  flush_pending : boolean;
  flush_way     : Way;
  victim        : Way;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function older(age : Age) : Age;
begin
  if age = OLDEST then
    return OLDEST;
  end;
  return age + 1;
end;

procedure clear_slot(j : 0..SLOTS-1);
begin
  slot[j].valid := false;
  undefine slot[j].addr;
  undefine slot[j].way;
  undefine slot[j].age;
  undefine slot[j].entry;
  undefine slot[j].select;
  undefine slot[j].word;
end;

procedure clear_held(i : 0..HELD-1);
begin
  undefine held[i];
end;

procedure pop_held();
begin
  for i : 0..HELD-2 do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    end;
  end;
  held_count := held_count - 1;
  clear_held(held_count);
end;

function pipe_busy() : boolean;
begin
  return exists j : 0..5 do slot[j].valid endexists;
end;

function lookup_due() : boolean;
begin
  return exists i : 0..HELD-1 do i < held_count & held[i].lookup = Reading endexists;
end;

procedure replay_lookups();
begin
  for i : 0..HELD-1 do
    if i < held_count then
      held[i].lookup := Unread;
      held[i].replay := true;
      undefine held[i].way;
      undefine held[i].word;
    end;
  end;
end;

-- A way that is dropped without an evict must hold the L2 copy.
procedure drop_or_evict(way : Way);
begin
  if tags.valid[way] then
    if tags.dirty[way] then
      assert store[way] = 0 "evict carries a version other than the latest";
    else
      assert !written[way] "dirty entry dropped without an evict";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "tag invalidation done"
begin
  phase := 1;
  ready := true;
  last_low := false;
  offer_valid := false;
  undefine offer_half;
  undefine offer_addr;
  source_half := 0;
  undefine source_addr;

  held_count := 0;
  for i : 0..HELD-1 do
    clear_held(i);
  end;
  for j : 0..SLOTS-1 do
    clear_slot(j);
  end;

  for w : Way do
    tags.valid[w] := false;
    undefine tags.tag[w];
    undefine tags.dirty[w];
    undefine store[w];
    undefine written[w];
  end;
  tags.lru := 0;

  miss := MissIdle;
  flush := FlushIdle;
  flush_pending := false;
  undefine flush_way;
  undefine victim;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- The source keeps an offer that was not taken, and otherwise chooses the
-- next offer: nothing, an H0 to address a, or the H1 of its current tile.
procedure clock_edge(choice : Offer; a : Address; fill : boolean; flush_write : boolean);
  var cycle      : 0..1;   -- slot kind of the cycle that ends at this edge
  var edge       : 0..1;   -- kind of this edge
  var accept     : boolean;
  var was_ready  : boolean;
  var issue      : boolean;
  var distance   : Select;
  var base       : Age;
  var tag_reads  : 0..3;
  var tag_writes : 0..3;
  var entry_ops  : 0..3;
  var old_held   : array [0..HELD-1] of HeldTile;
  var old_count  : 0..HELD;
  var old_miss   : MissState;
  var old_flush  : boolean;
  var hit_way    : Way;
  var hit        : boolean;
  var oldest     : 0..HELD-1;
  begin
    cycle := phase;
    edge := 1 - phase;
    accept := offer_valid & ready;
    was_ready := ready;
    old_held := held;
    old_count := held_count;
    old_miss := miss;
    old_flush := flush_pending | flush != FlushIdle;
    tag_reads := 0;
    tag_writes := 0;
    entry_ops := 0;

    -- ------------------------------------------------------------------------
    -- Memory operations of the cycle that ends
    -- ------------------------------------------------------------------------

    if cycle = 0 then
      -- read slot
      for i : 0..HELD-1 do
        if i < held_count then
          if held[i].lookup = Reading then
            tag_reads := tag_reads + 1;
            hit := false;
            for w : Way do
              if tags.valid[w] & tags.tag[w] = held[i].addr then
                hit := true;
                hit_way := w;
              end;
            end;
            if hit then
              held[i].lookup := Hit;
              held[i].way := hit_way;
              if !MASKED_TAG_WRITE then
                held[i].word := tags;
              end;
            else
              held[i].lookup := Miss;
            end;
          end;
        end;
      end;

      if slot[0].valid then
        entry_ops := entry_ops + 1;
        slot[0].entry := store[slot[0].way];
      end;

      if miss = MissRead then
        tag_reads := tag_reads + 1;
        entry_ops := entry_ops + 1;
        if !tags.valid[0] then
          hit_way := 0;
        elsif !tags.valid[1] then
          hit_way := 1;
        else
          hit_way := tags.lru;
        end;
        drop_or_evict(hit_way);
        victim := hit_way;
        miss := MissWait;
      end;

      if flush = FlushRead then
        tag_reads := tag_reads + 1;
        entry_ops := entry_ops + 1;
        drop_or_evict(flush_way);
        flush := FlushWrite;
      end;
    else
      -- write slot
      if slot[5].valid then
        entry_ops := entry_ops + 1;
        assert tags.valid[slot[5].way] & tags.tag[slot[5].way] = slot[5].addr
          "entry written to a way that no longer holds its address";
        store[slot[5].way] := slot[5].age;
        written[slot[5].way] := true;
      end;

      if slot[0].valid then
        tag_writes := tag_writes + 1;
        if !MASKED_TAG_WRITE then
          tags := slot[0].word;
        end;
        tags.dirty[slot[0].way] := true;
        tags.lru := 1 - slot[0].way;
        undefine slot[0].word;
      end;

      if miss = MissInstall then
        tag_writes := tag_writes + 1;
        entry_ops := entry_ops + 1;
        tags.valid[victim] := true;
        tags.tag[victim] := held[0].addr;
        tags.dirty[victim] := false;
        store[victim] := 0;
        written[victim] := false;
        undefine victim;
        miss := MissIdle;
        replay_lookups();
      end;

      if flush = FlushWrite then
        tag_writes := tag_writes + 1;
        tags.valid[flush_way] := false;
        undefine tags.tag[flush_way];
        undefine tags.dirty[flush_way];
        undefine store[flush_way];
        undefine written[flush_way];
        if flush_way = WAYS - 1 then
          undefine flush_way;
          flush := FlushIdle;
          flush_pending := false;
          replay_lookups();
        else
          flush_way := flush_way + 1;
          flush := FlushRead;
        end;
      end;
    end;

    assert tag_reads + tag_writes <= 1 "tag SRAM port conflict";
    assert entry_ops <= 1 "entry SRAM port conflict";

    -- ------------------------------------------------------------------------
    -- Pipe registers
    -- ------------------------------------------------------------------------

    phase := edge;

    if edge = 0 then
      for j := SLOTS-1 to 1 by -1 do
        slot[j] := slot[j - 1];
      end;
      clear_slot(0);
      if slot[6].valid then
        undefine slot[6].way;
        undefine slot[6].entry;
        undefine slot[6].select;
      end;
    end;

    -- Latency reference of held tiles. W counts only from a run of low H0
    -- edges that starts at most 4 edges after max(E0, E1 - 1).
    for i : 0..HELD-1 do
      if i < held_count then
        if held[i].lead < 3 then
          held[i].lead := held[i].lead + 1;
        end;
        if held[i].since < 5 then
          held[i].since := held[i].since + 1;
        end;
        if edge = 0 then
          if was_ready then
            held[i].stall := false;
          elsif !last_low then
            held[i].stall := held[i].since <= 4;
          end;
          if held[i].stall then
            held[i].lead := 0;
          end;
        end;
      end;
    end;
    if edge = 0 then
      last_low := !was_ready;
    end;

    -- issue from the skid buffer into IN
    issue := edge = 0 & held_count > 0 & miss = MissIdle & !old_flush;
    if issue then
      issue := held[0].lookup = Hit & held[0].second;
    end;
    if issue then
      assert held[0].lead <= 2 "tile enters the pipe more than 13 cycles before its result";
      for j : 0..SLOTS-1 do
        if slot[j].valid then
          if slot[j].addr = held[0].addr then
            slot[j].age := older(slot[j].age);
            if !isundefined(slot[j].entry) then
              slot[j].entry := older(slot[j].entry);
            end;
          end;
        end;
      end;
      for w : Way do
        if tags.valid[w] then
          if tags.tag[w] = held[0].addr then
            store[w] := older(store[w]);
          end;
        end;
      end;
      slot[0].valid := true;
      slot[0].addr := held[0].addr;
      slot[0].way := held[0].way;
      slot[0].age := 0;
      if !MASKED_TAG_WRITE then
        slot[0].word := held[0].word;
      end;
      pop_held();
    end;

    -- LK: forwarding match against the five older slots
    if edge = 1 & slot[0].valid then
      distance := 0;
      for d := 5 to 1 by -1 do
        if slot[d].valid then
          if slot[d].addr = slot[0].addr then
            distance := d;
          end;
        end;
      end;
      slot[0].select := distance;
      if distance = 5 then
        slot[0].entry := slot[5].age;
      elsif distance >= 1 then
        undefine slot[0].entry;
      end;
    end;

    -- MRG: H0 at an H0 edge, H1 at the following H1 edge
    if slot[2].valid then
      distance := slot[2].select;
      if distance >= 1 & distance <= 4 then
        assert slot[2 + distance].valid & slot[2 + distance].addr = slot[2].addr
          "forwarding source has left its register";
        base := slot[2 + distance].age;
      else
        base := slot[2].entry;
      end;
      assert base = older(slot[2].age) "merge sees a version other than the previous write";
    end;

    -- FIT: the result state comes from the tile that supplied the merge
    if edge = 0 & slot[5].valid then
      undefine slot[5].select;
    end;

    -- ------------------------------------------------------------------------
    -- Ingress
    -- ------------------------------------------------------------------------

    -- lookups replayed after a fill or a flush, oldest first, in read slots
    if edge = 0 & miss = MissIdle & flush = FlushIdle & !flush_pending then
      for i := HELD-1 to 0 by -1 do
        if i < held_count then
          if held[i].lookup = Unread then
            oldest := i;
          end;
        end;
      end;
      if exists i : 0..HELD-1 do i < held_count & held[i].lookup = Unread endexists then
        held[oldest].lookup := Reading;
      end;
    end;

    if accept then
      assert offer_half = edge "half accepted at an edge of the other kind";
      if offer_half = 0 then
        assert held_count < HELD "skid buffer overflow";
        held[held_count].addr := offer_addr;
        held[held_count].second := false;
        held[held_count].lookup := Reading;
        held[held_count].replay := false;
        held[held_count].lead := 0;
        held[held_count].since := 0;
        held[held_count].stall := false;
        held_count := held_count + 1;
      else
        assert held_count > 0 & !held[held_count - 1].second "H1 without its H0";
        held[held_count - 1].second := true;
        if held[held_count - 1].lead > 1 then
          held[held_count - 1].lead := 1;
        end;
        held[held_count - 1].since := 1;
        if last_low then
          held[held_count - 1].stall := true;
        end;
      end;
    end;

    -- ------------------------------------------------------------------------
    -- Miss and flush engines
    -- ------------------------------------------------------------------------

    if miss = MissIdle & flush = FlushIdle & held_count > 0 then
      if held[0].lookup = Miss then
        miss := MissDrain;
      end;
    end;
    -- Lookups keep the tag port, so the engines read in a free read slot.
    if miss = MissDrain & !pipe_busy() & edge = 0 & !lookup_due() then
      miss := MissRead;
    end;
    if fill then
      miss := MissInstall;
    end;

    if flush_write then
      flush_pending := true;
    end;
    if flush_pending & flush = FlushIdle & miss = MissIdle & !issue then
      flush := FlushDrain;
    end;
    if flush = FlushDrain & !pipe_busy() & edge = 0 & !lookup_due() then
      flush_way := 0;
      flush := FlushRead;
    end;

    -- ------------------------------------------------------------------------
    -- in_ready for the next edge
    -- ------------------------------------------------------------------------

    if edge = 0 then
      ready := held_count > 0 & !held[held_count - 1].second;
    else
      ready := old_miss = MissIdle & !old_flush
        & (held_count = 0
           | (held[0].second & held[held_count - 1].second
              & (old_held[0].lookup = Hit
                 | (old_held[0].lookup = Reading
                    & (!old_held[0].replay | !READY_NO_REPLAY_GUESS)))
              & (held_count = 1 | !READY_ONE_HELD)));
    end;

    -- ------------------------------------------------------------------------
    -- Source of the west link
    -- ------------------------------------------------------------------------

    if accept then
      source_half := 1 - source_half;
      if offer_half = 0 then
        source_addr := offer_addr;
      else
        undefine source_addr;
      end;
      offer_valid := false;
      undefine offer_half;
      undefine offer_addr;
    end;
    if choice = OfferH0 then
      offer_valid := true;
      offer_half := 0;
      offer_addr := a;
    elsif choice = OfferH1 then
      offer_valid := true;
      offer_half := 1;
      offer_addr := source_addr;
    end;
end;

function inputs_allowed(choice : Offer; fill : boolean; flush_write : boolean) : boolean;
begin
  return (fill -> miss = MissWait)
    & (flush_write -> !flush_pending)
    & (choice = OfferNothing | !(offer_valid & !ready))
    & (choice = OfferH1 -> ((offer_valid & ready) != (source_half = 1)))
    & (choice = OfferH0 -> ((offer_valid & ready) != (source_half = 0)));
end;

ruleset fill : boolean; flush_write : boolean do
  rule "clock edge, nothing offered next"
    inputs_allowed(OfferNothing, fill, flush_write)
  ==>
  var a : Address;
  begin
    undefine a;
    clock_edge(OfferNothing, a, fill, flush_write);
  end;

  rule "clock edge, H1 offered next"
    inputs_allowed(OfferH1, fill, flush_write)
  ==>
  var a : Address;
  begin
    undefine a;
    clock_edge(OfferH1, a, fill, flush_write);
  end;

  ruleset a : Address do
    rule "clock edge, H0 offered next"
      inputs_allowed(OfferH0, fill, flush_write)
    ==>
    begin
      clock_edge(OfferH0, a, fill, flush_write);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "entry store ends with the last version"
  forall w : Way do
    (tags.valid[w]
     & !(exists j : 0..5 do slot[j].valid & slot[j].addr = tags.tag[w] endexists))
    -> store[w] = 0
  endforall;

invariant "one way per address"
  !(tags.valid[0] & tags.valid[1] & tags.tag[0] = tags.tag[1]);

-- ============================================================================
-- cad_messages.m  Cache request, miss and fill message model
-- ============================================================================
-- The model is cut down to finish in under five minutes. It holds two ports
-- with two reorder slots each and at most three requests in flight, one set
-- of two ways, three lines of two beats, two miss entries with two waiters
-- each and a fill FIFO of one beat. The FIFO depth is checked in the pipeline
-- model. A run holds at most one invalidation, error beat or core reset, and
-- nothing of the three after the reset, so the state space is the sum of the
-- cases and not their product. One tag array stands for both copies, which
-- are always written together. The victim is any way that no entry owns,
-- which covers the round-robin choice.
--
-- Cycle timing is left to the pipeline model. Its result enters here as one
-- rule: a fill beat is not written while a lookup made before the allocation
-- of its entry is still unresolved.

-- ============================================================================
-- Sizes and types
-- ============================================================================
const
  PORTS   : 2;
  SLOTS   : 2;
  LINES   : 3;
  WAYS    : 2;
  ENTRIES : 2;
  WAITERS : 2;
  BEATS   : 2;
  FIFO    : 1;

type
  port_t    : scalarset(PORTS);
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  line_t    : scalarset(LINES);
  way_t     : scalarset(WAYS);
  entry_t   : scalarset(ENTRIES);
  waiter_t  : 0..WAITERS-1;
  nwait_t   : 0..WAITERS;
  beat_t    : 0..BEATS-1;
  nbeat_t   : 0..BEATS;
  fifo_t    : 0..FIFO-1;
  nfifo_t   : 0..FIFO;
  version_t : 0..1;

  slot_state_t  : enum { S_FREE, S_QUEUED, S_LOOKED, S_WAITING, S_RETURNED };
  entry_state_t : enum { E_FREE, E_FILL, E_REPLAY };

  word_t : record
    line    : line_t;
    version : version_t;
  end;

  block_t : array [beat_t] of word_t;

  slot_rec : record
    state      : slot_state_t;
    line       : line_t;
    version    : version_t;
    hit        : boolean;
    hit_way    : way_t;
    guard      : array [entry_t] of boolean;
    stale      : boolean;
    ret_err    : boolean;
  end;

  waiter_rec : record
    port : port_t;
    slot : slot_t;
  end;

  entry_rec : record
    state     : entry_state_t;
    line      : line_t;
    way       : way_t;
    ar_sent   : boolean;
    written   : nbeat_t;
    err       : boolean;
    noinstall : boolean;
    count     : nwait_t;
    waiters   : array [waiter_t] of waiter_rec;
  end;

  burst_rec : record
    active  : boolean;
    line    : line_t;
    version : version_t;
    sent    : nbeat_t;
  end;

  beat_rec : record
    id      : entry_t;
    beat    : beat_t;
    err     : boolean;
    version : version_t;
  end;

  tag_rec : record
    valid : boolean;
    line  : line_t;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  slots      : array [port_t] of array [slot_t] of slot_rec;
  rob_head   : array [port_t] of slot_t;
  rob_count  : array [port_t] of count_t;
  entries    : array [entry_t] of entry_rec;
  tags       : array [way_t] of tag_rec;
  data       : array [way_t] of array [beat_t] of word_t;
  bursts     : array [entry_t] of burst_rec;
  fill       : array [fifo_t] of beat_rec;
  fill_count : nfifo_t;
  inval_busy : boolean;
  store      : version_t;
  invals     : 0..1;
  resets     : 0..1;
  errors     : 0..1;

-- ============================================================================
-- Utility functions
-- ============================================================================
procedure clear_slot(p : port_t; s : slot_t);
begin
  undefine slots[p][s];
  slots[p][s].state := S_FREE;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
  undefine bursts[e];
  bursts[e].active := false;
end;

procedure reset_core();
begin
  for p : port_t do
    for s : slot_t do
      clear_slot(p, s);
    endfor;
    rob_head[p] := 0;
    rob_count[p] := 0;
  endfor;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for w : way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine data[w];
  endfor;
  undefine fill;
  fill_count := 0;
  inval_busy := true;
end;

function way_owned(w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].way = w
  endexists;
end;

function way_filling(w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state = E_FILL & entries[e].way = w
  endexists;
end;

function line_entry_exists(l : line_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].line = l
  endexists;
end;

function guarded(e : entry_t) : boolean;
begin
  return exists p : port_t do exists s : slot_t do
    slots[p][s].state = S_LOOKED & slots[p][s].guard[e]
  endexists endexists;
end;

procedure send_return(p : port_t; s : slot_t; err : boolean; block : block_t);
begin
  assert slots[p][s].state = S_LOOKED | slots[p][s].state = S_WAITING
    "return for a slot that is not waiting";
  slots[p][s].state := S_RETURNED;
  undefine slots[p][s].hit;
  undefine slots[p][s].hit_way;
  undefine slots[p][s].guard;
  undefine slots[p][s].stale;
  slots[p][s].ret_err := err;
  if err then
    assert errors > 0 "error returned without an error response";
  else
    for b : beat_t do
      assert block[b].line = slots[p][s].line
        "returned data is from another line";
      assert block[b].version >= slots[p][s].version
        "returned data is older than the request";
    endfor;
  endif;
end;

procedure requeue(p : port_t; s : slot_t);
begin
  slots[p][s].state := S_QUEUED;
  undefine slots[p][s].hit;
  undefine slots[p][s].hit_way;
  undefine slots[p][s].guard;
  undefine slots[p][s].stale;
end;

-- ============================================================================
-- Ports
-- ============================================================================
ruleset p : port_t; l : line_t do
  rule "port issues a request"
    rob_count[p] < SLOTS & (forall q : port_t do q = p | rob_count[q] < SLOTS endforall)
  ==>
  var s : slot_t;
  begin
    s := (rob_head[p] + rob_count[p]) % SLOTS;
    assert slots[p][s].state = S_FREE "request into a busy slot";
    slots[p][s].state := S_QUEUED;
    slots[p][s].line := l;
    slots[p][s].version := store;
    rob_count[p] := rob_count[p] + 1;
  end;
end;

ruleset p : port_t do
  rule "port retires its oldest slot"
    rob_count[p] > 0 & slots[p][rob_head[p]].state = S_RETURNED
  ==>
  begin
    clear_slot(p, rob_head[p]);
    rob_head[p] := (rob_head[p] + 1) % SLOTS;
    rob_count[p] := rob_count[p] - 1;
  end;
end;

-- ============================================================================
-- Tag pipeline
-- ============================================================================
ruleset p : port_t; s : slot_t do
  rule "lookup reads tags"
    slots[p][s].state = S_QUEUED & !inval_busy
  ==>
  begin
    slots[p][s].state := S_LOOKED;
    slots[p][s].hit := false;
    undefine slots[p][s].hit_way;
    for w : way_t do
      if !slots[p][s].hit & tags[w].valid & !way_filling(w) then
        if tags[w].line = slots[p][s].line then
          slots[p][s].hit := true;
          slots[p][s].hit_way := w;
        endif;
      endif;
    endfor;
    for e : entry_t do
      slots[p][s].guard[e] := false;
    endfor;
    slots[p][s].stale := false;
  end;
end;

ruleset p : port_t; s : slot_t; v : way_t do
  rule "lookup resolves"
    slots[p][s].state = S_LOOKED &
    (!way_owned(v) | forall w : way_t do way_owned(w) endforall)
  ==>
  var hit   : boolean;
      way   : way_t;
      found : boolean;
      entry : entry_t;
      free  : boolean;
      spare : entry_t;
  begin
    alias slot : slots[p][s] do
      hit := slot.hit;
      if hit then
        way := slot.hit_way;
      endif;

      if hit then
        assert forall e : entry_t do
          entries[e].state != E_FILL | entries[e].way != way | slot.guard[e]
        endforall "hit on a way that was filling at its lookup";
        send_return(p, s, false, data[way]);
      else
        found := false;
        free := false;
        for e : entry_t do
          if entries[e].state != E_FREE & entries[e].line = slot.line then
            found := true;
            entry := e;
          endif;
          if entries[e].state = E_FREE then
            free := true;
            spare := e;
          endif;
        endfor;

        if found then
          alias ent : entries[entry] do
            if ent.state = E_FILL & !ent.noinstall & ent.count < WAITERS then
              ent.waiters[ent.count].port := p;
              ent.waiters[ent.count].slot := s;
              ent.count := ent.count + 1;
              slot.state := S_WAITING;
              undefine slot.hit;
              undefine slot.hit_way;
              undefine slot.guard;
          undefine slot.stale;
              undefine slot.stale;
            else
              requeue(p, s);
            endif;
          endalias;
        elsif free & !slot.stale & !way_owned(v) then
          way := v;
          alias ent : entries[spare] do
            ent.state := E_FILL;
            ent.line := slot.line;
            ent.way := way;
            ent.ar_sent := false;
            ent.written := 0;
            ent.err := false;
            ent.noinstall := false;
            ent.count := 1;
            ent.waiters[0].port := p;
            ent.waiters[0].slot := s;
            undefine ent.waiters[1];
          endalias;
          slot.state := S_WAITING;
          undefine slot.hit;
          undefine slot.hit_way;
          undefine slot.guard;
          undefine slot.stale;
          for q : port_t do
            for t : slot_t do
              if slots[q][t].state = S_LOOKED then
                slots[q][t].guard[spare] := true;
              endif;
            endfor;
          endfor;
        else
          requeue(p, s);
        endif;
      endif;
    endalias;
  end;
end;

-- ============================================================================
-- AXI read master and slave
-- ============================================================================
ruleset e : entry_t do
  rule "AR is accepted"
    entries[e].state = E_FILL & !entries[e].ar_sent
  ==>
  begin
    assert !bursts[e].active "AR for an ID that is still active";
    entries[e].ar_sent := true;
    bursts[e].active := true;
    bursts[e].line := entries[e].line;
    bursts[e].version := store;
    bursts[e].sent := 0;
  end;
end;

ruleset e : entry_t; bad : boolean do
  rule "R beat is accepted into the fill FIFO"
    bursts[e].active & fill_count < FIFO & (!bad | errors = 0 & invals = 0)
  ==>
  begin
    fill[fill_count].id := e;
    fill[fill_count].beat := bursts[e].sent;
    fill[fill_count].err := bad;
    fill[fill_count].version := bursts[e].version;
    fill_count := fill_count + 1;
    if bad then
      errors := 1;
      invals := 1;
    endif;
    if bursts[e].sent = BEATS - 1 then
      undefine bursts[e];
      bursts[e].active := false;
    else
      bursts[e].sent := bursts[e].sent + 1;
    endif;
  end;
end;

rule "fill FIFO head is written to its bank"
  fill_count > 0 & !guarded(fill[0].id)
==>
begin
  alias head : fill[0] do
    alias ent : entries[head.id] do
      assert ent.state = E_FILL "fill beat for an entry that is not filling";
      assert ent.ar_sent "fill beat before its AR";
      assert head.beat = ent.written "fill beat out of order within its burst";
      assert bursts[head.id].active -> bursts[head.id].line = ent.line
        "fill beat from another burst";
      data[ent.way][head.beat].line := ent.line;
      data[ent.way][head.beat].version := head.version;
      ent.written := ent.written + 1;
      if head.err then
        ent.err := true;
      endif;
    endalias;
  endalias;
  for i : fifo_t do
    if i < FIFO - 1 then
      fill[i] := fill[i + 1];
    endif;
  endfor;
  undefine fill[FIFO - 1];
  fill_count := fill_count - 1;
end;

ruleset e : entry_t do
  rule "last beat written, tag written"
    entries[e].state = E_FILL & entries[e].written = BEATS
  ==>
  begin
    alias ent : entries[e] do
      if ent.err | ent.noinstall then
        undefine tags[ent.way];
        tags[ent.way].valid := false;
      else
        tags[ent.way].valid := true;
        tags[ent.way].line := ent.line;
      endif;
      ent.state := E_REPLAY;
      for q : port_t do
        for t : slot_t do
          if slots[q][t].state = S_LOOKED then
            slots[q][t].stale := true;
          endif;
        endfor;
      endfor;
    endalias;
  end;
end;

ruleset e : entry_t do
  rule "waiting request is replayed"
    entries[e].state = E_REPLAY
  ==>
  begin
    alias ent : entries[e] do
      assert ent.count > 0 "replaying entry without waiters";
      assert slots[ent.waiters[0].port][ent.waiters[0].slot].state = S_WAITING
        "replay for a slot that is not waiting";
      send_return(ent.waiters[0].port, ent.waiters[0].slot, ent.err, data[ent.way]);
      for i : waiter_t do
        if i < WAITERS - 1 then
          ent.waiters[i] := ent.waiters[i + 1];
        endif;
      endfor;
      undefine ent.waiters[WAITERS - 1];
      ent.count := ent.count - 1;
      if ent.count = 0 then
        clear_entry(e);
      endif;
    endalias;
  end;
end;

-- ============================================================================
-- Invalidation and reset
-- ============================================================================
rule "software invalidation after a store update"
  !inval_busy & invals = 0 & errors = 0
==>
begin
  invals := 1;
  store := 1;
  inval_busy := true;
  for e : entry_t do
    if entries[e].state != E_FREE then
      entries[e].noinstall := true;
    endif;
  endfor;
end;

rule "invalidation walk"
  inval_busy
==>
begin
  for w : way_t do
    undefine tags[w];
    tags[w].valid := false;
  endfor;
  inval_busy := false;
end;

rule "core reset"
  resets = 0 & invals = 0
==>
begin
  resets := 1;
  invals := 1;
  errors := 1;
  reset_core();
end;

-- ============================================================================
-- Start and properties
-- ============================================================================
startstate
begin
  store := 0;
  invals := 0;
  resets := 0;
  errors := 0;
  undefine bursts;
  reset_core();
end;

invariant "two entries own one way"
  forall e : entry_t do forall f : entry_t do
    e = f | entries[e].state = E_FREE | entries[f].state = E_FREE | entries[e].way != entries[f].way
  endforall endforall;

invariant "two entries hold one line"
  forall e : entry_t do forall f : entry_t do
    e = f | entries[e].state = E_FREE | entries[f].state = E_FREE | entries[e].line != entries[f].line
  endforall endforall;

invariant "one line valid in both ways"
  forall w : way_t do forall x : way_t do
    w = x | way_filling(w) | way_filling(x) |
    !(tags[w].valid & tags[x].valid & tags[w].line = tags[x].line)
  endforall endforall;

invariant "valid tag without its data"
  forall w : way_t do
    !tags[w].valid | way_filling(w) |
    forall b : beat_t do data[w][b].line = tags[w].line endforall
  endforall;

invariant "waiting slot missing from its entry"
  forall p : port_t do forall s : slot_t do
    slots[p][s].state != S_WAITING |
    exists e : entry_t do exists i : waiter_t do
      entries[e].state != E_FREE & i < entries[e].count &
      entries[e].waiters[i].port = p & entries[e].waiters[i].slot = s
    endexists endexists
  endforall endforall;

liveness "every request returns and retires"
  forall p : port_t do rob_count[p] = 0 endforall;

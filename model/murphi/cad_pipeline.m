-- ============================================================================
-- cad_pipeline.m  Cycle model of the tag and bank pipeline
-- ============================================================================
-- One rule is one core clock edge. The model is cut down to finish in under
-- five minutes. It holds two ports, port 0 on tag copy A and port 1 on copy
-- B, with one request in flight each, so in-order retirement of several
-- requests per port is left to the message model. There is one set of two
-- ways, two lines of two beats with one bank per beat, two miss entries with
-- two waiters each and a fill FIFO of two beats. axi_rready falls while no
-- FIFO place is free. The AXI slave accepts AR at once and returns the beats
-- of different IDs in any order from the next cycle on, one cycle sooner
-- than the design allows. The top request register, the return crossbar
-- register and the partition registers add latency only and are left out,
-- as are the follower issue of the two beats after a lookup and the
-- invalidation walk over more than one set. Reuse ends here at the edge of
-- the victim choice. The design ends it one edge later, which is safe
-- because its first fill write comes at least five edges after the choice,
-- against three here. A run holds at most one
-- invalidation, error beat or core reset, and nothing of the three after the
-- reset.

-- ============================================================================
-- Sizes and types
-- ============================================================================
const
  PORTS   : 2;
  SLOTS   : 1;
  LINES   : 2;
  BEATS   : 2;
  WAYS    : 2;
  ENTRIES : 2;
  WAITERS : 2;
  FIFO    : 2;

type
  port_t    : 0..PORTS-1;
  slot_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  line_t    : 0..LINES-1;
  beat_t    : 0..BEATS-1;
  nbeat_t   : 0..BEATS;
  way_t     : 0..WAYS-1;
  entry_t   : 0..ENTRIES-1;
  waiter_t  : 0..WAITERS-1;
  nwait_t   : 0..WAITERS;
  fifo_t    : 0..FIFO-1;
  nfifo_t   : 0..FIFO;
  version_t : 0..1;
  wait_t    : 0..2;
  choice_t  : 0..4;

  slot_state_t  : enum { S_FREE, S_QUEUED, S_PIPE, S_WAITING, S_RETURNED };
  entry_state_t : enum { E_FREE, E_FILL, E_REPLAY };
  kind_t        : enum { K_LOOKUP, K_REUSE, K_REPLAY };

  slot_rec : record
    state   : slot_state_t;
    line    : line_t;
    beat    : beat_t;
    version : version_t;
    err     : boolean;
  end;

  op_rec : record
    valid : boolean;
    kind  : kind_t;
    slot  : slot_t;
    match : array [way_t] of boolean;
    hit   : boolean;
    way   : way_t;
    err   : boolean;
  end;

  reuse_rec : record
    valid : boolean;
    line  : line_t;
    way   : way_t;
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

  word_t : record
    line    : line_t;
    version : version_t;
  end;

  tag_rec : record
    valid : boolean;
    line  : line_t;
  end;

  slots_t   : array [port_t] of array [slot_t] of slot_rec;
  stage_t   : array [port_t] of op_rec;
  entries_t : array [entry_t] of entry_rec;

-- ============================================================================
-- State
-- ============================================================================
var
  slots      : slots_t;
  rob_head   : array [port_t] of slot_t;
  rob_count  : array [port_t] of count_t;
  tag_stage  : stage_t;
  hit_stage  : stage_t;
  reuse      : array [port_t] of reuse_rec;
  entries    : entries_t;
  tags       : array [way_t] of tag_rec;
  data       : array [way_t] of array [beat_t] of word_t;
  victim     : way_t;
  miss_first : port_t;
  bank_first : port_t;
  bursts     : array [entry_t] of burst_rec;
  fill       : array [fifo_t] of beat_rec;
  fill_count : nfifo_t;
  fill_wait  : wait_t;
  rready     : boolean;
  inval_busy : boolean;
  store      : version_t;
  invals     : 0..1;
  resets     : 0..1;
  errors     : 0..1;

-- ============================================================================
-- Utility functions
-- ============================================================================
procedure clear_op(var op : op_rec);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry : entry_rec);
begin
  undefine entry;
  entry.state := E_FREE;
end;

procedure reset_core();
begin
  for p : port_t do
    for s : slot_t do
      undefine slots[p][s];
      slots[p][s].state := S_FREE;
    endfor;
    rob_head[p] := 0;
    rob_count[p] := 0;
    clear_op(tag_stage[p]);
    clear_op(hit_stage[p]);
    undefine reuse[p];
    reuse[p].valid := false;
  endfor;
  for e : entry_t do
    clear_entry(entries[e]);
    undefine bursts[e];
    bursts[e].active := false;
  endfor;
  for w : way_t do
    undefine tags[w];
    tags[w].valid := false;
  endfor;
  undefine data;
  victim := 0;
  miss_first := 0;
  bank_first := 0;
  undefine fill;
  fill_count := 0;
  fill_wait := 0;
  rready := false;
  inval_busy := true;
end;

function filling(ents : entries_t; w : way_t) : boolean;
begin
  return exists e : entry_t do ents[e].state = E_FILL & ents[e].way = w endexists;
end;

function owned(ents : entries_t; w : way_t) : boolean;
begin
  return exists e : entry_t do ents[e].state != E_FREE & ents[e].way = w endexists;
end;

function oldest_queued(table : slots_t; p : port_t) : count_t;
var s : slot_t;
begin
  for i : 0..SLOTS-1 do
    s := (rob_head[p] + i) % SLOTS;
    if i < rob_count[p] & table[p][s].state = S_QUEUED then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================
-- new0 and new1 choose each port's new request (0 for none, then line and
-- beat in turn), r_choice the AXI slave's R beat (0 for none, then entry and
-- response in turn).
ruleset new0 : choice_t; new1 : choice_t; r_choice : choice_t; inval : boolean do
  rule "clock edge"
    (!inval | !inval_busy & invals = 0 & errors = 0) &
    (r_choice = 0 | rready & bursts[(r_choice - 1) / 2].active &
                    ((r_choice - 1) % 2 = 0 | errors = 0 & invals = 0)) &
    (new0 = 0 | rob_count[0] < SLOTS) &
    (new1 = 0 | rob_count[1] < SLOTS)
  ==>
  var
    old_slots   : slots_t;
    old_tags    : stage_t;
    old_hits    : stage_t;
    old_entries : entries_t;
    old_reuse   : array [port_t] of reuse_rec;
    old_busy    : boolean;
    alloc       : boolean;
    alloc_way   : way_t;
    next_tags   : stage_t;
    next_hits   : stage_t;
    end_way     : array [port_t] of boolean;
    bank_read   : array [beat_t] of boolean;
    blocked     : array [beat_t] of boolean;
    miss_port   : port_t;
    misses      : 0..PORTS;
    found       : boolean;
    free        : boolean;
    entry       : entry_t;
    spare       : entry_t;
    way         : way_t;
    tag_write   : boolean;
    tag_entry   : entry_t;
    walk        : boolean;
    replay      : boolean;
    replay_port : port_t;
    replay_op   : op_rec;
    cand        : count_t;
    first       : port_t;
    p           : port_t;
    s           : slot_t;
    want        : array [port_t] of boolean;
    want_op     : array [port_t] of op_rec;
    conflict    : boolean;
    word        : word_t;
    choice      : choice_t;
    e           : entry_t;
    bad         : boolean;
    head        : beat_rec;
  begin
    old_slots := slots;
    old_tags := tag_stage;
    old_hits := hit_stage;
    old_entries := entries;
    old_reuse := reuse;
    old_busy := inval_busy;
    alloc := false;
    for q : port_t do
      end_way[q] := false;
      clear_op(next_tags[q]);
      clear_op(next_hits[q]);
    endfor;

    -- Bank read of the hit stage (edge 4), data check
    for b : beat_t do
      bank_read[b] := false;
    endfor;
    for q : port_t do
      if old_hits[q].valid & old_hits[q].hit then
        s := old_hits[q].slot;
        assert !bank_read[old_slots[q][s].beat] "two reads of one bank in one cycle";
        bank_read[old_slots[q][s].beat] := true;
        assert old_slots[q][s].state = S_PIPE "return for a slot not in the pipeline";
        if !old_hits[q].err then
          word := data[old_hits[q].way][old_slots[q][s].beat];
          assert !isundefined(word.line) "hit reads a bank entry never written";
          assert word.line = old_slots[q][s].line "hit returns another line";
          assert word.version >= old_slots[q][s].version "hit returns data older than the request";
        endif;
        slots[q][s].state := S_RETURNED;
        slots[q][s].err := old_hits[q].err;
      endif;
    endfor;

    -- Miss action, one per cycle
    misses := 0;
    for i : 0..PORTS-1 do
      p := (miss_first + i) % PORTS;
      if old_hits[p].valid & !old_hits[p].hit then
        if misses = 0 then
          misses := 1;
          miss_port := p;
        else
          slots[p][old_hits[p].slot].state := S_QUEUED;
          miss_first := p;
        endif;
      endif;
    endfor;
    if misses = 1 then
      p := miss_port;
      s := old_hits[p].slot;
      found := false;
      free := false;
      for f : entry_t do
        if old_entries[f].state != E_FREE & old_entries[f].line = old_slots[p][s].line then
          found := true;
          entry := f;
        endif;
        if old_entries[f].state = E_FREE & !free then
          free := true;
          spare := f;
        endif;
      endfor;
      if found then
        if old_entries[entry].state = E_FILL & !old_entries[entry].noinstall &
           old_entries[entry].count < WAITERS then
          entries[entry].waiters[old_entries[entry].count].port := p;
          entries[entry].waiters[old_entries[entry].count].slot := s;
          entries[entry].count := old_entries[entry].count + 1;
          slots[p][s].state := S_WAITING;
        else
          slots[p][s].state := S_QUEUED;
        endif;
      elsif free & !(owned(old_entries, 0) & owned(old_entries, 1)) then
        if owned(old_entries, victim) then
          way := 1 - victim;
        else
          way := victim;
        endif;
        victim := 1 - way;
        entries[spare].state := E_FILL;
        entries[spare].line := old_slots[p][s].line;
        entries[spare].way := way;
        entries[spare].ar_sent := false;
        entries[spare].written := 0;
        entries[spare].err := false;
        entries[spare].noinstall := false;
        entries[spare].count := 1;
        entries[spare].waiters[0].port := p;
        entries[spare].waiters[0].slot := s;
        slots[p][s].state := S_WAITING;
        alloc := true;
        alloc_way := way;
      else
        slots[p][s].state := S_QUEUED;
      endif;
    endif;

    -- Banks blocked by a fill beat that has waited two cycles
    for b : beat_t do
      blocked[b] := fill_count > 0 & fill_wait = 2 & fill[0].beat = b;
    endfor;

    -- Fill FIFO head written to its bank when no hit reads that bank
    if fill_count > 0 then
      head := fill[0];
      if !bank_read[head.beat] then
        alias ent : entries[head.id] do
          assert old_entries[head.id].state = E_FILL "fill beat for an entry that is not filling";
          assert head.beat = old_entries[head.id].written "fill beat out of order";
          data[ent.way][head.beat].line := ent.line;
          data[ent.way][head.beat].version := head.version;
          ent.written := old_entries[head.id].written + 1;
          if head.err then
            ent.err := true;
          endif;
        endalias;
        for i : fifo_t do
          if i < FIFO - 1 then
            fill[i] := fill[i + 1];
          endif;
        endfor;
        undefine fill[FIFO - 1];
        fill_count := fill_count - 1;
        fill_wait := 0;
      elsif fill_wait < 2 then
        fill_wait := fill_wait + 1;
      endif;
    endif;

    -- Tag write: end of a fill first, then the invalidation walk
    tag_write := false;
    for f : entry_t do
      if !tag_write & old_entries[f].state = E_FILL & old_entries[f].written = BEATS then
        tag_write := true;
        tag_entry := f;
      endif;
    endfor;
    walk := !tag_write & inval_busy;
    if tag_write then
      alias ent : entries[tag_entry] do
        if old_entries[tag_entry].err | old_entries[tag_entry].noinstall then
          undefine tags[ent.way];
          tags[ent.way].valid := false;
        else
          tags[ent.way].valid := true;
          tags[ent.way].line := ent.line;
        endif;
        ent.state := E_REPLAY;
      endalias;
      for q : port_t do
        end_way[q] := true;
      endfor;
    elsif walk then
      for w : way_t do
        undefine tags[w];
        tags[w].valid := false;
      endfor;
      inval_busy := false;
    endif;

    -- Tag compare and hit register (edge 3)
    for q : port_t do
      if old_tags[q].valid then
        next_hits[q] := old_tags[q];
        if old_tags[q].kind = K_LOOKUP then
          next_hits[q].hit := false;
          for w : way_t do
            if !next_hits[q].hit & old_tags[q].match[w] & !filling(old_entries, w) then
              next_hits[q].hit := true;
              next_hits[q].way := w;
            endif;
          endfor;
          if next_hits[q].hit & !old_busy then
            reuse[q].valid := true;
            reuse[q].line := old_slots[q][old_tags[q].slot].line;
            reuse[q].way := next_hits[q].way;
          endif;
        endif;
        undefine next_hits[q].match;
      endif;
    endfor;

    -- Reuse ends at a victim choice of its way or a fill in the set
    for q : port_t do
      if alloc & reuse[q].valid then
        if reuse[q].way = alloc_way then
          end_way[q] := true;
        endif;
      endif;
      if end_way[q] then
        undefine reuse[q];
        reuse[q].valid := false;
      endif;
    endfor;

    -- Replay, one per cycle, ahead of new requests
    replay := false;
    for f : entry_t do
      if !replay & old_entries[f].state = E_REPLAY then
        alias ent : entries[f] do
          p := ent.waiters[0].port;
          s := ent.waiters[0].slot;
          if !blocked[old_slots[p][s].beat] then
            replay := true;
            replay_port := p;
            clear_op(replay_op);
            replay_op.valid := true;
            replay_op.kind := K_REPLAY;
            replay_op.slot := s;
            replay_op.hit := true;
            replay_op.way := ent.way;
            replay_op.err := ent.err;
            assert old_slots[p][s].state = S_WAITING "replay for a slot that is not waiting";
            slots[p][s].state := S_PIPE;
            for i : waiter_t do
              if i < WAITERS - 1 then
                ent.waiters[i] := ent.waiters[i + 1];
              endif;
            endfor;
            undefine ent.waiters[WAITERS - 1];
            ent.count := ent.count - 1;
            if ent.count = 0 then
              clear_entry(ent);
            endif;
          endif;
        endalias;
      endif;
    endfor;

    -- Request arbitration: reuse, tag copy and bank slot
    for q : port_t do
      want[q] := false;
      clear_op(want_op[q]);
      cand := oldest_queued(old_slots, q);
      if cand < SLOTS & !(replay & replay_port = q) & !old_busy then
        s := cand;
        if old_reuse[q].valid & old_reuse[q].line = old_slots[q][s].line then
          want[q] := true;
          want_op[q].kind := K_REUSE;
          want_op[q].hit := true;
          want_op[q].way := old_reuse[q].way;
        elsif !tag_write & !walk then
          want[q] := true;
          want_op[q].kind := K_LOOKUP;
          for w : way_t do
            want_op[q].match[w] := tags[w].valid & tags[w].line = old_slots[q][s].line;
          endfor;
        endif;
        if want[q] then
          want_op[q].valid := true;
          want_op[q].slot := s;
          want_op[q].err := false;
          if blocked[old_slots[q][s].beat] then
            want[q] := false;
          endif;
        endif;
      endif;
    endfor;
    if replay then
      next_tags[replay_port] := replay_op;
    endif;
    for i : 0..PORTS-1 do
      p := (bank_first + i) % PORTS;
      if want[p] then
        conflict := false;
        for r : port_t do
          if next_tags[r].valid &
             slots[r][next_tags[r].slot].beat = old_slots[p][want_op[p].slot].beat then
            conflict := true;
          endif;
        endfor;
        if conflict then
          bank_first := p;
        else
          next_tags[p] := want_op[p];
          slots[p][want_op[p].slot].state := S_PIPE;
        endif;
      endif;
    endfor;

    tag_stage := next_tags;
    hit_stage := next_hits;

    -- AXI slave
    for f : entry_t do
      if old_entries[f].state = E_FILL & !old_entries[f].ar_sent then
        assert !bursts[f].active "AR for an ID that is still active";
        entries[f].ar_sent := true;
        bursts[f].active := true;
        bursts[f].line := old_entries[f].line;
        bursts[f].version := store;
        bursts[f].sent := 0;
      endif;
    endfor;
    if r_choice != 0 then
      e := (r_choice - 1) / 2;
      bad := (r_choice - 1) % 2 = 1;
      assert fill_count < FIFO "R beat accepted into a full fill FIFO";
      fill[fill_count].id := e;
      fill[fill_count].beat := bursts[e].sent;
      fill[fill_count].err := bad;
      fill[fill_count].version := bursts[e].version;
      if fill_count = 0 then
        fill_wait := 0;
      endif;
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
    endif;
    rready := fill_count < FIFO;

    -- Invalidation request
    if inval then
      invals := 1;
      store := 1;
      inval_busy := true;
      for f : entry_t do
        if old_entries[f].state != E_FREE then
          entries[f].noinstall := true;
        endif;
      endfor;
      for q : port_t do
        undefine reuse[q];
        reuse[q].valid := false;
      endfor;
    endif;

    -- Ports: in-order retirement and new requests
    for q : port_t do
      if rob_count[q] > 0 & old_slots[q][rob_head[q]].state = S_RETURNED then
        undefine slots[q][rob_head[q]];
        slots[q][rob_head[q]].state := S_FREE;
        rob_head[q] := (rob_head[q] + 1) % SLOTS;
        rob_count[q] := rob_count[q] - 1;
      endif;
      if q = 0 then
        choice := new0;
      else
        choice := new1;
      endif;
      if choice != 0 & rob_count[q] < SLOTS then
        s := (rob_head[q] + rob_count[q]) % SLOTS;
        slots[q][s].state := S_QUEUED;
        slots[q][s].line := (choice - 1) / 2;
        slots[q][s].beat := (choice - 1) % 2;
        slots[q][s].version := store;
        undefine slots[q][s].err;
        rob_count[q] := rob_count[q] + 1;
      endif;
    endfor;
  end;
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
  filling(entries, 0) | filling(entries, 1) |
  !(tags[0].valid & tags[1].valid & tags[0].line = tags[1].line);

invariant "reuse of a way that is filling"
  forall p : port_t do !reuse[p].valid | !filling(entries, reuse[p].way) endforall;

invariant "reuse of a line the way does not hold"
  forall p : port_t do
    !reuse[p].valid | tags[reuse[p].way].valid & tags[reuse[p].way].line = reuse[p].line
  endforall;

liveness "every request returns and retires"
  forall p : port_t do rob_count[p] = 0 endforall;

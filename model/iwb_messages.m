-- Punakha-IWB ordering protocol at message level

-- Each rule is one message taken by one unit: a write accepted, a lookup
-- outcome, the write stage landing in the store, a grant, an AXI issue and a
-- response. The lookup's outcome waits in the write stage while grants,
-- issues and frees run, which is where the chain rules meet.

const
  LINES: 2;
  ENTRIES: 4;
  EPOCHS: 4;
  QUEUE: 1;
  SLOTS: 2;
  IDS: 4;
  FAULT: 0;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  epoch_t: 0..EPOCHS-1;
  id_t: 0..IDS-1;
  queue_count_t: 0..QUEUE;
  slot_count_t: 0..SLOTS;
  entry_count_t: 0..ENTRIES;

  write_t: record
    line: line_t;
    strict: boolean;
    id: id_t;
  end;

  outcome_t: enum { merge, alloc };

  stage_t: record
    busy: boolean;
    outcome: outcome_t;
    entry: entry_t;
    pred_valid: boolean;
    pred: entry_t;
    epoch: epoch_t;
    write: write_t;
  end;

  -- first and older are checker state only
  entry_rec: record
    valid: boolean;
    granted: boolean;
    issued: boolean;
    head: boolean;
    strict: boolean;
    has_next: boolean;
    next: entry_t;
    line: line_t;
    epoch: epoch_t;
    data: id_t;
    first: id_t;
    older: array [entry_t] of boolean;
  end;

  way_rec: record
    valid: boolean;
    tail: entry_t;
  end;

-- Epochs are kept relative to the lookup's current epoch, which is always 0
-- here, and write ids count from the newest write delivered on their line.
-- Absolute values would multiply the states without adding a case.

var
  line_queue: array [0..QUEUE-1] of write_t;
  queue_count: queue_count_t;
  write_stage: stage_t;
  entries: array [entry_t] of entry_rec;
  ways: array [line_t] of way_rec;
  ungranted: array [epoch_t] of entry_count_t;
  strict_busy: array [epoch_t] of boolean;
  last_alloc_valid: boolean;
  last_alloc: entry_t;
  out_queue: array [0..SLOTS-1] of entry_t;
  out_count: slot_count_t;
  response_queue: array [0..ENTRIES-1] of entry_t;
  response_count: entry_count_t;
  accepted: array [line_t] of id_t;

-- functions

function eligible(e: entry_t): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  if entries[e].granted | !entries[e].head then
    return false;
  end;
  if entries[e].strict then
    return ungranted[(entries[e].epoch + EPOCHS - 1) % EPOCHS] = 0;
  end;
  return true;
end;

function pickable(e: entry_t): boolean;
begin
  return eligible(e) & out_count < SLOTS;
end;

-- An entry is closed to merges from the first moment at which it could be
-- picked, so the lookup takes pickable as closed.
function is_open(e: entry_t): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  return !entries[e].granted & !pickable(e);
end;

function stage_allocates(e: entry_t): boolean;
begin
  return write_stage.busy & write_stage.outcome = alloc & write_stage.entry = e;
end;

function is_newest(e: entry_t): boolean;
begin
  if write_stage.busy & write_stage.outcome = alloc & FAULT != 4 then
    return write_stage.entry = e;
  end;
  return last_alloc_valid & last_alloc = e;
end;

function ungranted_entries(k: epoch_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid then
      if !entries[e].granted & entries[e].epoch = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do
    !entries[e].valid & (FAULT = 5 | !stage_allocates(e))
  endexists;
end;

function lowest_free_entry(): entry_t;
begin
  for e: entry_t do
    if !entries[e].valid & (FAULT = 5 | !stage_allocates(e)) then
      return e;
    end;
  end;
  error "no free entry";
end;

function merge_target(w: write_t): boolean;
var e: entry_t;
begin
  if !ways[w.line].valid then
    return false;
  end;
  e := ways[w.line].tail;
  if !is_open(e) then
    return false;
  end;
  return !w.strict | (entries[e].strict & is_newest(e));
end;

function must_wait(w: write_t): boolean;
begin
  if merge_target(w) then
    return false;
  end;
  if !free_entry_exists() then
    return true;
  end;
  if !w.strict | FAULT = 3 then
    return false;
  end;

  -- The strict entry that opened the epoch after the new one must be
  -- granted as well, because it tests the new epoch as its predecessor.
  return ungranted[1] != 0 | (FAULT != 7 & strict_busy[2 % EPOCHS]);
end;

-- a strict write must not leave before any write already in the store
procedure mark_older(e: entry_t);
begin
  for f: entry_t do
    if f != e & entries[f].valid then
      if !entries[f].issued then
        entries[e].older[f] := true;
      end;
    end;
  end;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure open_epoch();
var first: entry_count_t;
    first_busy: boolean;
begin
  for e: entry_t do
    if entries[e].valid then
      if !entries[e].granted then
        entries[e].epoch := (entries[e].epoch + EPOCHS - 1) % EPOCHS;
      end;
    end;
  end;
  if write_stage.busy & write_stage.outcome = alloc then
    write_stage.epoch := (write_stage.epoch + EPOCHS - 1) % EPOCHS;
  end;
  first := ungranted[0];
  first_busy := strict_busy[0];
  for k: 0..EPOCHS-2 do
    ungranted[k] := ungranted[k + 1];
    strict_busy[k] := strict_busy[k + 1];
  end;
  ungranted[EPOCHS - 1] := first;
  strict_busy[EPOCHS - 1] := first_busy;
end;

procedure shift_ids(l: line_t; k: id_t);
begin
  accepted[l] := accepted[l] - k;
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if line_queue[i].line = l then
        line_queue[i].id := line_queue[i].id - k;
      end;
    end;
  end;
  if write_stage.busy then
    if write_stage.write.line = l then
      write_stage.write.id := write_stage.write.id - k;
    end;
  end;
  for e: entry_t do
    if entries[e].valid then
      if !entries[e].issued & entries[e].line = l then
        entries[e].data := entries[e].data - k;
        entries[e].first := entries[e].first - k;
      end;
    end;
  end;
end;

-- write stage lands in the store

procedure land_write_stage();
var e: entry_t;
    p: entry_t;
    w: write_t;
begin
  e := write_stage.entry;
  w := write_stage.write;

  if write_stage.outcome = merge then
    if !entries[e].valid then
      error "merge into a free entry";
    end;
    if entries[e].granted then
      error "merge lands after the entry was read, bytes lost";
    end;
    if w.id != entries[e].data + 1 then
      error "merge out of line order";
    end;
    entries[e].data := w.id;
    if w.strict then
      mark_older(e);
    end;
  else
    if entries[e].valid then
      error "allocation of an entry in use";
    end;
    entries[e].valid := true;
    entries[e].granted := false;
    entries[e].issued := false;
    entries[e].strict := w.strict;
    entries[e].has_next := false;
    entries[e].line := w.line;
    entries[e].epoch := write_stage.epoch;
    entries[e].data := w.id;
    entries[e].first := w.id;
    for f: entry_t do
      entries[e].older[f] := false;
    end;
    if w.strict then
      mark_older(e);
    end;

    -- R2: a predecessor already granted no longer promotes its successor
    entries[e].head := true;
    if write_stage.pred_valid then
      p := write_stage.pred;
      if entries[p].valid then
        if entries[p].line != w.line then
          error "append behind an entry of another line";
        end;
        if entries[p].has_next then
          error "second successor for one entry";
        end;
        entries[p].has_next := true;
        if !entries[p].granted then
          entries[p].next := e;
        end;
        entries[e].head := entries[p].granted & FAULT != 1;
      end;
    end;

    ungranted[write_stage.epoch] := ungranted[write_stage.epoch] + 1;
    if w.strict then
      strict_busy[write_stage.epoch] := true;
    end;
    last_alloc_valid := true;
    last_alloc := e;
  end;

  undefine write_stage;
  write_stage.busy := false;
end;

-- environment: new writes

ruleset l: line_t; s: boolean do
  rule "accept write"
    queue_count < QUEUE & accepted[l] < IDS - 1
  ==>
  begin
    accepted[l] := accepted[l] + 1;
    line_queue[queue_count].line := l;
    line_queue[queue_count].strict := s;
    line_queue[queue_count].id := accepted[l];
    queue_count := queue_count + 1;
  end;
endruleset;

-- lookup: merge, append or new chain, then the previous outcome lands

rule "lookup"
  queue_count > 0 & !must_wait(line_queue[0])
==>
var w: write_t;
    merging: boolean;
    e: entry_t;
    pred_valid: boolean;
    pred: entry_t;
begin
  w := line_queue[0];
  merging := merge_target(w);
  pred_valid := false;

  if merging then
    e := ways[w.line].tail;
  else
    e := lowest_free_entry();
    if ways[w.line].valid then
      pred_valid := true;
      pred := ways[w.line].tail;
    end;
    if w.strict then
      open_epoch();
    end;
    ways[w.line].valid := true;
    ways[w.line].tail := e;
  end;

  if write_stage.busy then
    land_write_stage();
  end;

  write_stage.busy := true;
  write_stage.write := w;
  write_stage.entry := e;
  if merging then
    write_stage.outcome := merge;
  else
    write_stage.outcome := alloc;
    write_stage.epoch := 0;
    write_stage.pred_valid := pred_valid;
    if pred_valid then
      write_stage.pred := pred;
    end;
  end;

  for i: 0..QUEUE-1 do
    if i + 1 < queue_count then
      line_queue[i] := line_queue[i + 1];
    else
      undefine line_queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

rule "write stage"
  write_stage.busy
==>
begin
  land_write_stage();
end;

-- scheduler

-- The read follows the last merge that the lookup decided while the entry
-- was open. The pipeline model checks the timing behind this.
ruleset e: entry_t do
  rule "grant"
    pickable(e)
    & (FAULT = 6 | !(write_stage.busy & write_stage.outcome = merge & write_stage.entry = e))
  ==>
  var n: entry_t;
  begin
    entries[e].granted := true;
    if entries[e].has_next then
      n := entries[e].next;
      entries[n].head := true;
    end;
    ungranted[entries[e].epoch] := ungranted[entries[e].epoch] - 1;
    if entries[e].strict | FAULT = 8 then
      strict_busy[entries[e].epoch] := false;
    end;
    undefine entries[e].head;
    undefine entries[e].strict;
    undefine entries[e].epoch;
    undefine entries[e].next;
    out_queue[out_count] := e;
    out_count := out_count + 1;
  end;
endruleset;

-- AXI issue in grant order

rule "axi issue"
  out_count > 0
==>
var e: entry_t;
    l: line_t;
    k: id_t;
begin
  e := out_queue[0];
  for i: 0..SLOTS-1 do
    if i + 1 < out_count then
      out_queue[i] := out_queue[i + 1];
    else
      undefine out_queue[i];
    end;
  end;
  out_count := out_count - 1;

  if !entries[e].valid then
    error "issue of a free entry";
  end;
  if !entries[e].granted | entries[e].issued then
    error "issue of an entry that is not granted";
  end;
  if entries[e].first != 1 then
    error "line issued out of acceptance order";
  end;
  for f: entry_t do
    if entries[e].older[f] then
      error "strict write issued before an older write";
    end;
  end;

  l := entries[e].line;
  k := entries[e].data;
  undefine entries[e].data;
  undefine entries[e].first;
  undefine entries[e].older;
  entries[e].issued := true;
  shift_ids(l, k);
  for f: entry_t do
    if entries[f].valid then
      if !entries[f].issued then
        entries[f].older[e] := false;
      end;
    end;
  end;

  response_queue[response_count] := e;
  response_count := response_count + 1;
end;

-- responses in issue order free entries

rule "response"
  response_count > 0
==>
var e: entry_t;
    l: line_t;
begin
  e := response_queue[0];
  for i: 0..ENTRIES-1 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    else
      undefine response_queue[i];
    end;
  end;
  response_count := response_count - 1;

  if !entries[e].valid then
    error "second free of one entry";
  end;
  if !entries[e].issued then
    error "response frees an entry that is not issued";
  end;

  -- R5: clear the way only if the entry is still the tail of its line
  l := entries[e].line;
  if ways[l].valid then
    if (FAULT = 2 & !entries[e].has_next) | ways[l].tail = e then
      undefine ways[l];
      ways[l].valid := false;
    end;
  end;
  clear_entry(e);
end;

startstate
begin
  undefine line_queue;
  queue_count := 0;
  undefine write_stage;
  write_stage.busy := false;
  for e: entry_t do
    clear_entry(e);
  end;
  for l: line_t do
    undefine ways[l];
    ways[l].valid := false;
    accepted[l] := 0;
  end;
  for k: epoch_t do
    ungranted[k] := 0;
    strict_busy[k] := false;
  end;
  last_alloc_valid := false;
  undefine last_alloc;
  undefine out_queue;
  out_count := 0;
  undefine response_queue;
  response_count := 0;
end;

-- ownership

invariant "successor belongs to the chain"
  forall e: entry_t do
    (entries[e].valid & entries[e].has_next & !entries[e].granted) ->
      (entries[entries[e].next].valid
       & entries[entries[e].next].line = entries[e].line
       & !entries[entries[e].next].head
       & forall f: entry_t do
           (f != e & entries[f].valid & entries[f].has_next & !entries[f].granted)
           -> entries[f].next != entries[e].next
         endforall)
  endforall;

invariant "way tail belongs to its line"
  forall l: line_t do
    ways[l].valid ->
      ((entries[ways[l].tail].valid & entries[ways[l].tail].line = l
        & !entries[ways[l].tail].has_next)
       | stage_allocates(ways[l].tail))
  endforall;

invariant "epoch counters match the entries"
  forall k: epoch_t do
    ungranted[k] = ungranted_entries(k)
  endforall;

invariant "strict busy matches the entries"
  forall k: epoch_t do
    strict_busy[k] = exists e: entry_t do
                       entries[e].valid & !entries[e].granted & entries[e].strict
                       & entries[e].epoch = k
                     endexists
  endforall;

-- The strict-busy test leaves out the write stage, which is safe because
-- the write stage's allocation is always in the current epoch.
invariant "write stage allocates in the current epoch"
  (write_stage.busy & write_stage.outcome = alloc) -> write_stage.epoch = 0;

-- data

invariant "every accepted write delivered once the buffer is empty"
  (queue_count = 0 & !write_stage.busy & forall e: entry_t do !entries[e].valid endforall)
  -> forall l: line_t do accepted[l] = 0 endforall;

-- deadlock

liveness "buffer drains"
  queue_count = 0 & !write_stage.busy & forall e: entry_t do !entries[e].valid endforall;

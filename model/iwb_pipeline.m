-- Punakha-IWB lookup, store and scheduler, cycle by cycle

-- One rule firing is one clock edge. The rule's parameters are what the
-- environment and the round-robin arbiter choose in the cycle before it: a
-- new line, AXI ready, a write response and the entry granted (any pickable
-- entry, so every round-robin order is covered). Every next value is worked
-- out from the present state first and written afterwards, as flops would.

const
  LINES: 3;
  SETS: 2;
  WAYS: 1;
  ENTRIES: 3;
  EPOCHS: 2;
  QUEUE: 3;
  SLOTS: 1;
  IDS: 3;
  FAULT: 0;

type
  line_t: 0..LINES-1;
  line_choice_t: 0..LINES;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  epoch_t: 0..EPOCHS-1;
  id_t: 0..IDS-1;
  queue_count_t: 0..QUEUE;
  slot_count_t: 0..SLOTS;
  entry_count_t: 0..ENTRIES;

  line_rec: record
    line: line_t;
    strict: boolean;
    id: id_t;
  end;

  word_rec: record
    line: line_t;
    tail: entry_t;
  end;

  read_rec: record
    corrupt: boolean;
    word: word_rec;
  end;

  -- lookup outcome register
  stage_rec: record
    valid: boolean;
    merge: boolean;
    entry: entry_t;
    pred_valid: boolean;
    pred: entry_t;
    way: way_t;
    epoch: epoch_t;
    write: line_rec;
  end;

  way_write_rec: record
    valid: boolean;
    set: set_t;
    way: way_t;
    word: word_rec;
  end;

  -- first and older are checker state only
  entry_rec: record
    valid: boolean;
    closed: boolean;
    granted: boolean;
    issued: boolean;
    head: boolean;
    strict: boolean;
    has_next: boolean;
    next: entry_t;
    way: way_t;
    line: line_t;
    epoch: epoch_t;
    data: id_t;
    first: id_t;
    older: array [entry_t] of boolean;
  end;

  grant_rec: record
    valid: boolean;
    entry: entry_t;
    strict: boolean;
    epoch: epoch_t;
  end;

-- Epochs are kept relative to the lookup's epoch register, which is always 0
-- here, and write ids count from the newest write delivered on their line.
-- Absolute values would multiply the states without adding a case.

var
  line_queue: array [0..QUEUE-1] of line_rec;
  queue_count: queue_count_t;
  index_valid: boolean;
  lookup_valid: boolean;
  lookup_read: array [way_t] of read_rec;
  stall_q: boolean;
  write_stage: stage_rec;
  last_way_write: way_write_rec;
  way_word: array [set_t] of array [way_t] of word_rec;
  way_valid: array [set_t] of array [way_t] of boolean;
  entries: array [entry_t] of entry_rec;
  ungranted: array [epoch_t] of entry_count_t;
  strict_busy: array [epoch_t] of boolean;
  last_alloc_valid: boolean;
  last_alloc: entry_t;
  alloc_next_valid: boolean;
  alloc_next: entry_t;
  grant_q: grant_rec;
  out_queue: array [0..SLOTS-1] of entry_t;
  out_count: slot_count_t;
  credit: slot_count_t;
  response_queue: array [0..ENTRIES-1] of entry_t;
  response_count: entry_count_t;
  accepted: array [line_t] of id_t;

-- helpers

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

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
  return eligible(e) & credit > 0;
end;

function any_pickable(): boolean;
begin
  return exists e: entry_t do pickable(e) endexists;
end;

function is_open(e: entry_t): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  if entries[e].granted then
    return false;
  end;
  if entries[e].closed then
    return false;
  end;
  return FAULT = 1 | !pickable(e);
end;

function stage_allocates(): boolean;
begin
  return write_stage.valid & !write_stage.merge;
end;

function is_newest(e: entry_t): boolean;
begin
  if stage_allocates() & FAULT != 5 then
    return alloc_next_valid & alloc_next = e;
  end;
  return last_alloc_valid & last_alloc = e;
end;

-- The scheduler's counter takes the registered grant off one edge later.
function epoch_busy(k: epoch_t): boolean;
begin
  if ungranted[k] != 0 then
    return true;
  end;
  return grant_q.valid & grant_q.epoch = k;
end;

-- With a 1-bit epoch the epoch after next is the current one, whose strict
-- entry may still be in the write stage, so that allocation counts here. At
-- 4 bits the write stage is never in the epoch after next.
function strict_epoch_busy(k: epoch_t): boolean;
begin
  if strict_busy[k] then
    return true;
  end;
  return FAULT != 15 & stage_allocates() & write_stage.write.strict & write_stage.epoch = k;
end;

function free_entries(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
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

function lookup_position(): queue_count_t;
begin
  return write_stage.valid ? 1 : 0;
end;

function index_position(): queue_count_t;
begin
  return lookup_position() + (lookup_valid ? 1 : 0);
end;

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
  if grant_q.valid then
    grant_q.epoch := (grant_q.epoch + EPOCHS - 1) % EPOCHS;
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
  if write_stage.valid then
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

-- one clock edge

ruleset new_line: line_choice_t; strict: boolean; axi_ready: boolean;
        response: boolean; grant: entry_choice_t do
  rule "edge"
    (new_line < LINES | !strict)
    & (new_line = LINES
       | (accepted[new_line] < IDS - 1 & queue_count - (write_stage.valid ? 1 : 0) < QUEUE))
    & (out_count > 0 | !axi_ready)
    & (response_count > 0 | !response)
    & (grant = ENTRIES ? !any_pickable() : pickable(grant))
  ==>
  var
    pick: array [entry_t] of boolean;
    grant_strict: boolean;
    grant_epoch: epoch_t;
    promote_valid: boolean;
    promote: entry_t;

    -- lookup
    decide: boolean;
    look: line_rec;
    look_set: set_t;
    hit: boolean;
    hit_way: way_t;
    target: entry_t;
    word_valid: array [way_t] of boolean;
    word: array [way_t] of word_rec;
    corrupt: array [way_t] of boolean;
    do_merge: boolean;
    do_alloc: boolean;
    do_stall: boolean;
    free_way_found: boolean;
    free_way: way_t;
    taken: entry_count_t;

    -- write stage
    land: boolean;
    land_entry: entry_t;
    land_set: set_t;
    head_now: boolean;
    link_pred: boolean;

    -- read, issue and free
    read_valid: boolean;
    read_entry: entry_t;
    issue_entry: entry_t;
    issue_line: line_t;
    issue_count: id_t;
    free_valid: boolean;
    free_entry: entry_t;
    clear_way: boolean;
    clear_set: set_t;
    clear_way_index: way_t;

    -- index to lookup
    advance: boolean;
    advance_pos: queue_count_t;
    advance_set: set_t;
    next_read: array [way_t] of read_rec;
    retire: boolean;
    next_stage: stage_rec;
    stale_next_valid: boolean;
    stale_next: entry_t;
  begin
    stale_next_valid := false;
    for e: entry_t do
      if !entries[e].valid & !stale_next_valid then
        stale_next_valid := true;
        stale_next := e;
      end;
    end;

    -- scheduler view of this cycle
    for e: entry_t do
      pick[e] := pickable(e);
    end;
    promote_valid := false;
    if grant < ENTRIES then
      if entries[grant].has_next then
        promote_valid := true;
        promote := entries[grant].next;
      end;
    end;

    -- lookup decision
    decide := lookup_valid & !stall_q;
    do_merge := false;
    do_alloc := false;
    do_stall := false;
    hit := false;
    if decide then
      look := line_queue[lookup_position()];
      look_set := set_of(look.line);
      for w: way_t do
        word_valid[w] := way_valid[look_set][w];
        corrupt[w] := lookup_read[w].corrupt;
        if !corrupt[w] then
          word[w] := lookup_read[w].word;
        end;

        -- R4: two ahead, the way word written on the edge of our read
        if FAULT != 6 & last_way_write.valid then
          if last_way_write.set = look_set & last_way_write.way = w then
            corrupt[w] := false;
            word[w] := last_way_write.word;
          end;
        end;

        -- R4: one ahead, the way that the write stage is taking
        if FAULT != 7 & stage_allocates() then
          if set_of(write_stage.write.line) = look_set & write_stage.way = w then
            word_valid[w] := true;
            corrupt[w] := false;
            word[w].line := write_stage.write.line;
            word[w].tail := alloc_next;
          end;
        end;

        if word_valid[w] then
          if corrupt[w] then
            error "lookup used a way word read on the edge it was written";
          end;
          if word[w].line = look.line then
            hit := true;
            hit_way := w;
            target := word[w].tail;
          end;
        end;
      end;

      if hit then
        if is_open(target) then
          if !look.strict then
            do_merge := true;
          elsif entries[target].strict & is_newest(target) then
            do_merge := true;
          end;
        end;
      end;

      if !do_merge then
        free_way_found := false;
        if hit then
          free_way_found := true;
          free_way := hit_way;
        else
          for w: way_t do
            if !word_valid[w] & !free_way_found then
              free_way_found := true;
              free_way := w;
            end;
          end;
        end;
        taken := stage_allocates() ? 1 : 0;
        if !free_way_found then
          do_stall := true;
        elsif free_entries() < taken + 1 then
          do_stall := true;

        -- The strict entry that opened the epoch after the new one must be
        -- granted as well, because it tests the new epoch as its predecessor.
        elsif look.strict & FAULT != 3
              & (epoch_busy(1) | (FAULT != 8 & strict_epoch_busy(2 % EPOCHS))) then
          do_stall := true;
        else
          do_alloc := true;
        end;
      end;
    end;

    -- write stage view of this cycle
    land := write_stage.valid;
    link_pred := false;
    head_now := true;
    if land then
      if write_stage.merge then
        land_entry := write_stage.entry;
      else
        if !alloc_next_valid then
          error "allocation with no free entry";
        end;
        land_entry := alloc_next;
        land_set := set_of(write_stage.write.line);
        if write_stage.pred_valid then
          if entries[write_stage.pred].valid then
            link_pred := true;

            -- R2: a predecessor granted before or on this edge
            head_now := (FAULT != 2 & entries[write_stage.pred].granted)
                        | (FAULT != 9 & grant = write_stage.pred);
          end;
        end;
      end;
    end;

    -- issue stage reads the store on this edge
    read_valid := grant_q.valid;
    if read_valid then
      read_entry := grant_q.entry;
      if land & land_entry = read_entry then
        error "store macro written and read on the same edge";
      end;
    end;

    -- response frees the oldest issued entry
    free_valid := response;
    clear_way := false;
    if free_valid then
      free_entry := response_queue[0];
      if !entries[free_entry].valid then
        error "second free of one entry";
      end;
      if !entries[free_entry].issued then
        error "response frees an entry that is not issued";
      end;

      -- R5: only a tail with no append behind it in the write stage
      if !entries[free_entry].has_next then
        clear_way := true;
        if FAULT != 4 & FAULT != 13 & land & link_pred then
          if write_stage.pred = free_entry then
            clear_way := false;
          end;
        end;
      end;
      clear_set := set_of(entries[free_entry].line);
      clear_way_index := entries[free_entry].way;
    end;

    -- index stage moves to lookup; way words captured on this edge
    advance := index_valid & !stall_q;
    if advance then
      advance_pos := index_position();
      advance_set := set_of(line_queue[advance_pos].line);
      for w: way_t do
        if land & !write_stage.merge & land_set = advance_set & write_stage.way = w then
          next_read[w].corrupt := true;
        else
          next_read[w].corrupt := false;
          next_read[w].word := way_word[advance_set][w];
        end;
      end;
    end;

    -- AXI issue in grant order
    if axi_ready then
      issue_entry := out_queue[0];
      for i: 0..SLOTS-1 do
        if i + 1 < out_count then
          out_queue[i] := out_queue[i + 1];
        else
          undefine out_queue[i];
        end;
      end;
      out_count := out_count - 1;
      credit := credit + 1;

      if entries[issue_entry].first != 1 then
        error "line issued out of acceptance order";
      end;
      for f: entry_t do
        if entries[issue_entry].older[f] then
          error "strict write issued before an older write";
        end;
      end;
      issue_line := entries[issue_entry].line;
      issue_count := entries[issue_entry].data;
      undefine entries[issue_entry].data;
      undefine entries[issue_entry].first;
      undefine entries[issue_entry].older;
      entries[issue_entry].issued := true;
      shift_ids(issue_line, issue_count);
      for f: entry_t do
        if entries[f].valid then
          if !entries[f].issued then
            entries[f].older[issue_entry] := false;
          end;
        end;
      end;
      response_queue[response_count] := issue_entry;
      response_count := response_count + 1;
    end;

    -- read data into the output queue
    if read_valid then
      out_queue[out_count] := read_entry;
      out_count := out_count + 1;
    end;

    -- write stage lands
    if land then
      if write_stage.merge then
        if !entries[land_entry].valid then
          error "merge into a free entry";
        end;
        if entries[land_entry].granted then
          error "merge lands after the entry was read, bytes lost";
        end;
        if write_stage.write.id != entries[land_entry].data + 1 then
          error "merge out of line order";
        end;
        entries[land_entry].data := write_stage.write.id;
        if write_stage.write.strict then
          mark_older(land_entry);
        end;
      else
        if entries[land_entry].valid then
          error "allocation of an entry in use";
        end;
        if link_pred then
          if entries[write_stage.pred].line != write_stage.write.line then
            error "append behind an entry of another line";
          end;
          if entries[write_stage.pred].has_next then
            error "second successor for one entry";
          end;
          entries[write_stage.pred].has_next := true;
          if !entries[write_stage.pred].granted then
            entries[write_stage.pred].next := land_entry;
          end;
        end;
        entries[land_entry].valid := true;
        entries[land_entry].closed := false;
        entries[land_entry].granted := false;
        entries[land_entry].issued := false;
        entries[land_entry].head := head_now;
        entries[land_entry].strict := write_stage.write.strict;
        entries[land_entry].has_next := false;
        entries[land_entry].way := write_stage.way;
        entries[land_entry].line := write_stage.write.line;
        entries[land_entry].epoch := write_stage.epoch;
        entries[land_entry].data := write_stage.write.id;
        entries[land_entry].first := write_stage.write.id;
        for f: entry_t do
          entries[land_entry].older[f] := false;
        end;
        if write_stage.write.strict then
          mark_older(land_entry);
        end;
        ungranted[write_stage.epoch] := ungranted[write_stage.epoch] + 1;
        last_alloc_valid := true;
        last_alloc := land_entry;
      end;
    end;

    -- strict busy, cleared by the registered grant, a set wins
    if grant_q.valid then
      if grant_q.strict | FAULT = 14 then
        strict_busy[grant_q.epoch] := false;
      end;
    end;
    if land & !write_stage.merge & write_stage.write.strict then
      strict_busy[write_stage.epoch] := true;
    end;

    -- grant registered
    for e: entry_t do
      if pick[e] & entries[e].valid then
        entries[e].closed := true;
      end;
    end;
    if grant < ENTRIES then
      if promote_valid then
        entries[promote].head := true;
      end;
      grant_strict := entries[grant].strict;
      grant_epoch := entries[grant].epoch;
      ungranted[entries[grant].epoch] := ungranted[entries[grant].epoch] - 1;
      entries[grant].granted := true;
      undefine entries[grant].closed;
      undefine entries[grant].head;
      undefine entries[grant].strict;
      undefine entries[grant].epoch;
      undefine entries[grant].next;
      credit := credit - 1;
      grant_q.valid := true;
      grant_q.entry := grant;
      grant_q.strict := grant_strict;
      grant_q.epoch := grant_epoch;
    else
      undefine grant_q;
      grant_q.valid := false;
    end;

    -- way valid bits and way macro, the set wins over a clear
    if (FAULT = 10 | FAULT = 13) & land & !write_stage.merge then
      way_valid[land_set][write_stage.way] := true;
    end;
    if clear_way then
      way_valid[clear_set][clear_way_index] := false;
    end;
    undefine last_way_write;
    last_way_write.valid := false;
    if land & !write_stage.merge then
      if FAULT != 10 & FAULT != 13 & (FAULT != 12 | !write_stage.pred_valid) then
        way_valid[land_set][write_stage.way] := true;
      end;
      way_word[land_set][write_stage.way].line := write_stage.write.line;
      way_word[land_set][write_stage.way].tail := land_entry;
      last_way_write.valid := true;
      last_way_write.set := land_set;
      last_way_write.way := write_stage.way;
      last_way_write.word.line := write_stage.write.line;
      last_way_write.word.tail := land_entry;
    end;

    -- response frees the entry
    if free_valid then
      for i: 0..ENTRIES-1 do
        if i + 1 < response_count then
          response_queue[i] := response_queue[i + 1];
        else
          undefine response_queue[i];
        end;
      end;
      response_count := response_count - 1;
      clear_entry(free_entry);
    end;

    -- lookup outcome registered
    undefine next_stage;
    next_stage.valid := false;
    if do_merge then
      next_stage.valid := true;
      next_stage.merge := true;
      next_stage.entry := target;
      next_stage.write := line_queue[lookup_position()];
    elsif do_alloc then
      if look.strict then
        open_epoch();
      end;
      next_stage.valid := true;
      next_stage.merge := false;
      next_stage.pred_valid := hit;
      if hit then
        next_stage.pred := target;
      end;
      next_stage.way := free_way;
      next_stage.epoch := 0;
      next_stage.write := line_queue[lookup_position()];
    end;

    -- retire the line of the write stage
    retire := land;
    if retire then
      for i: 0..QUEUE-1 do
        if i + 1 < queue_count then
          line_queue[i] := line_queue[i + 1];
        else
          undefine line_queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;

    -- replay squashes lookup and index, the stalled line issues again
    write_stage := next_stage;
    if stall_q then
      lookup_valid := false;
      undefine lookup_read;
    else
      lookup_valid := advance;
      if advance then
        lookup_read := next_read;
      else
        undefine lookup_read;
      end;
    end;
    stall_q := do_stall;

    -- new line from the ingress, issued at once when the queue is empty
    if new_line < LINES then
      if queue_count = QUEUE then
        error "line queue overflow";
      end;
      accepted[new_line] := accepted[new_line] + 1;
      line_queue[queue_count].line := new_line;
      line_queue[queue_count].strict := strict;
      line_queue[queue_count].id := accepted[new_line];
      queue_count := queue_count + 1;
    end;
    index_valid := queue_count > index_position();

    -- allocation entry for the next cycle
    if FAULT = 11 then
      alloc_next_valid := stale_next_valid;
      if stale_next_valid then
        alloc_next := stale_next;
      else
        undefine alloc_next;
      end;
    else
      alloc_next_valid := false;
      undefine alloc_next;
      for e: entry_t do
        if !entries[e].valid & !alloc_next_valid then
          alloc_next_valid := true;
          alloc_next := e;
        end;
      end;
    end;
  end;
endruleset;

startstate
begin
  undefine line_queue;
  queue_count := 0;
  index_valid := false;
  lookup_valid := false;
  undefine lookup_read;
  stall_q := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine last_way_write;
  last_way_write.valid := false;
  undefine way_word;
  for s: set_t do
    for w: way_t do
      way_valid[s][w] := false;
    end;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  for k: epoch_t do
    ungranted[k] := 0;
    strict_busy[k] := false;
  end;
  last_alloc_valid := false;
  undefine last_alloc;
  alloc_next_valid := true;
  alloc_next := 0;
  undefine grant_q;
  grant_q.valid := false;
  undefine out_queue;
  out_count := 0;
  credit := SLOTS;
  undefine response_queue;
  response_count := 0;
  for l: line_t do
    accepted[l] := 0;
  end;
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

invariant "one chain per line"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entries[e].valid & entries[f].valid) ->
        !(entries[e].line = entries[f].line & !entries[e].has_next & !entries[f].has_next)
    endforall
  endforall;

invariant "way tail belongs to its line"
  forall s: set_t do
    forall w: way_t do
      way_valid[s][w] ->
        ((entries[way_word[s][w].tail].valid
          & entries[way_word[s][w].tail].line = way_word[s][w].line
          & entries[way_word[s][w].tail].way = w
          & !entries[way_word[s][w].tail].has_next))
    endforall
  endforall;

invariant "epoch counters match the entries"
  forall k: epoch_t do
    ungranted[k] = ungranted_entries(k)
  endforall;

invariant "strict busy matches the entries"
  forall k: epoch_t do
    strict_busy[k] = ((exists e: entry_t do
                         entries[e].valid & !entries[e].granted & entries[e].strict
                         & entries[e].epoch = k
                       endexists)
                      | (grant_q.valid & grant_q.strict & grant_q.epoch = k))
  endforall;

-- So at 4 bits neither epoch test can see the write stage's allocation.
invariant "write stage allocates in the current epoch"
  stage_allocates() -> write_stage.epoch = 0;

invariant "output queue credit"
  credit + out_count + (grant_q.valid ? 1 : 0) = SLOTS;

-- data

invariant "every accepted write delivered once the buffer is empty"
  (queue_count = 0 & !write_stage.valid & forall e: entry_t do !entries[e].valid endforall)
  -> forall l: line_t do accepted[l] = 0 endforall;

-- deadlock

-- An entry waits for its chain predecessor and, when strict, for every
-- ungranted entry of the epoch before its own. Every ungranted entry must be
-- reachable through these waits from one that is eligible now, so the wait
-- graph has no cycle. Lines in the lookup only wait for entries and ways.
function can_drain(): boolean;
var drains: array [entry_t] of boolean;
    changed: boolean;
    ready: boolean;
begin
  for e: entry_t do
    drains[e] := !entries[e].valid;
    if entries[e].valid then
      drains[e] := entries[e].granted;
    end;
  end;
  changed := true;
  while changed do
    changed := false;
    for e: entry_t do
      if !drains[e] then
        ready := entries[e].head
                 | exists f: entry_t do
                     entries[f].valid & drains[f] & entries[f].has_next & !entries[f].granted
                     & entries[f].next = e
                   endexists;
        if ready & entries[e].strict then
          ready := forall f: entry_t do
                     (f != e & entries[f].valid & !drains[f])
                     -> entries[f].epoch != (entries[e].epoch + EPOCHS - 1) % EPOCHS
                   endforall;
        end;
        if ready then
          drains[e] := true;
          changed := true;
        end;
      end;
    end;
  end;
  return forall e: entry_t do drains[e] endforall;
end;

invariant "every ungranted entry can be granted"
  can_drain();

-- =============================================================================
-- ilb_pipeline.m
-- Tracker pipeline from S1 to S3, cycle by cycle
-- =============================================================================
--
-- Left out of this model:
--   Two IDs, two links and four order-queue entries. Counts wrap at 8.
--   The link of a request is chosen freely, so the hash and mask updates
--   are left out. TX FIFO and line credits, S4, S5 and the links themselves
--   are left out: a written entry is answered at any later time, in the
--   order of its link.
--   The merge reads a response in one cycle, which is its last beat, and may
--   take any eligible link head or none (rsp_ready low).
--   A request enters S1 at any time while S1 is free.
--   Resets, error beats and the per-ID valid flags of the count tables are
--   left out.
--   Counts are shifted after each step so that the completion registers
--   read zero. The design compares counts only by difference, so the shift
--   changes no outcome and keeps the state space finite and small.
--   The order queue is kept with its head in slot 0 for the same reason.

-- -----------------------------------------------------------------------------
-- Sizes and variants
-- -----------------------------------------------------------------------------

const
  ID_COUNT    : 2;
  LINK_COUNT  : 2;
  QUEUE_DEPTH : 4;
  COUNT_RANGE : 8;

  -- 0 is the design. Each other value breaks one rule so that a check is
  -- seen to fail:
  --   1  completion counted at receive for tracking, at the last beat for
  --      wake-up
  --   2  completion counted at the last beat for tracking, at receive for
  --      wake-up
  --   3  S2 does not forward the update written last cycle
  --   4  S2 does not forward the completion in flight
  --   5  the wake broadcast misses the entry written by S3 in that cycle
  --   6  a slot that completes and retires in one cycle returns no credit
  VARIANT     : 0;

type
  Id    : scalarset(ID_COUNT);
  Link  : scalarset(LINK_COUNT);
  Kind  : enum { READ, WRITE };
  Slot  : 0 .. QUEUE_DEPTH - 1;
  Fill  : 0 .. QUEUE_DEPTH;
  Count : 0 .. COUNT_RANGE - 1;
  Word  : array [Link] of Count;
  Words : array [Kind] of Word;
  State : enum { ALLOCATED, WRITTEN, RECEIVED, DONE };

  Entry : record
    state   : State;
    id      : Id;
    kind    : Kind;
    link    : Link;
    waiting : boolean;
    pred    : Slot;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- count tables (one macro per kind) and completion registers
  table      : array [Kind] of array [Id] of Word;
  completed  : array [Kind] of array [Id] of Word;

  -- predecessor table: slot of the youngest request of each ID
  pred_table : array [Id] of Slot;

  -- pipeline registers
  s1 : record
    valid : boolean;
    id    : Id;
    kind  : Kind;
    link  : Link;
  end;
  s2 : record
    valid : boolean;
    id    : Id;
    kind  : Kind;
    link  : Link;
    word  : Words;
  end;
  last : record
    valid : boolean;
    id    : Id;
    kind  : Kind;
    word  : Word;
  end;
  s3 : record
    valid   : boolean;
    id      : Id;
    kind    : Kind;
    link    : Link;
    slot    : Slot;
    waiting : boolean;
    pred    : Slot;
  end;

  -- order queue, head in slot 0
  queue   : array [Slot] of Entry;
  fill    : Fill;
  credits : Fill;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function increment(count : Count) : Count;
begin
  return (count + 1) % COUNT_RANGE;
end;

function difference(issued : Count; done : Count) : Count;
begin
  return (issued + COUNT_RANGE - done) % COUNT_RANGE;
end;

function written(s : Fill) : boolean;
begin
  return s < fill & (queue[s].state = WRITTEN | queue[s].state = RECEIVED);
end;

-- oldest written entry of a link that has not responded, or QUEUE_DEPTH
function link_head(link : Link) : Fill;
var result : Fill;
begin
  result := QUEUE_DEPTH;
  for s := QUEUE_DEPTH - 1 to 0 by -1 do
    if written(s) & queue[s].link = link then
      result := s;
    end;
  end;
  return result;
end;

-- oldest written entry of a link without an answer, or QUEUE_DEPTH
function link_expects(link : Link) : Fill;
var result : Fill;
begin
  result := QUEUE_DEPTH;
  for s := QUEUE_DEPTH - 1 to 0 by -1 do
    if s < fill & queue[s].state = WRITTEN & queue[s].link = link then
      result := s;
    end;
  end;
  return result;
end;

-- oldest entry that has not responded, or QUEUE_DEPTH
function oldest_outstanding() : Fill;
var result : Fill;
begin
  result := QUEUE_DEPTH;
  for s := QUEUE_DEPTH - 1 to 0 by -1 do
    if s < fill & queue[s].state != DONE then
      result := s;
    end;
  end;
  return result;
end;

-- wake broadcast from slot done, reaching the entry S3 writes in this cycle
procedure wake(done : Slot; reach_s3 : boolean);
begin
  for s := 0 to QUEUE_DEPTH - 1 do
    if written(s) & queue[s].waiting & !isundefined(queue[s].pred)
       & queue[s].pred = done then
      queue[s].waiting := false;
      undefine queue[s].pred;
    end;
  end;
  if reach_s3 & s3.valid & s3.waiting & !isundefined(s3.pred)
     & s3.pred = done then
    s3.waiting := false;
    undefine s3.pred;
  end;
end;

-- Shift every count of (kind, ID, link) by its completion register. Only
-- differences between issued and completed counts are ever used.
procedure shift_counts();
var offset : Count;
begin
  for k : Kind do
    for i : Id do
      for l : Link do
        offset := completed[k][i][l];
        table[k][i][l] := difference(table[k][i][l], offset);
        if s2.valid & s2.id = i then
          s2.word[k][l] := difference(s2.word[k][l], offset);
        end;
        if last.valid & last.id = i & last.kind = k then
          last.word[l] := difference(last.word[l], offset);
        end;
        completed[k][i][l] := 0;
      end;
    end;
  end;
end;

-- Retire finished entries from the head, returning their credits, and move
-- the head back to slot 0. A waiting entry whose predecessor retires keeps
-- waiting with no predecessor left to wake it.
procedure retire(complete : boolean; completed_slot : Slot);
var retired : Fill;
begin
  retired := 0;
  while fill > 0 & queue[0].state = DONE do
    if !(VARIANT = 6 & complete & completed_slot = retired) then
      credits := credits + 1;
    end;
    for s := 0 to QUEUE_DEPTH - 2 do
      if s + 1 < fill then
        queue[s] := queue[s + 1];
      end;
    end;
    fill := fill - 1;
    undefine queue[fill];
    retired := retired + 1;
  end;

  if retired > 0 then
    for s := 0 to QUEUE_DEPTH - 1 do
      if written(s) & queue[s].waiting & !isundefined(queue[s].pred) then
        if queue[s].pred < retired then
          undefine queue[s].pred;
        else
          queue[s].pred := queue[s].pred - retired;
        end;
      end;
    end;
    for i : Id do
      if !isundefined(pred_table[i]) then
        if pred_table[i] < retired then
          undefine pred_table[i];
        else
          pred_table[i] := pred_table[i] - retired;
        end;
      end;
    end;
    if s3.valid then
      s3.slot := s3.slot - retired;
      if s3.waiting & !isundefined(s3.pred) then
        if s3.pred < retired then
          undefine s3.pred;
        else
          s3.pred := s3.pred - retired;
        end;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for k : Kind do
    for i : Id do
      for l : Link do
        table[k][i][l] := 0;
        completed[k][i][l] := 0;
      end;
    end;
  end;
  undefine pred_table;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine last;
  last.valid := false;
  undefine s3;
  s3.valid := false;
  undefine queue;
  fill := 0;
  credits := QUEUE_DEPTH;
end;

-- -----------------------------------------------------------------------------
-- Request port and link answers, between clock edges
-- -----------------------------------------------------------------------------

ruleset id : Id; kind : Kind; link : Link do
  rule "request"
    !s1.valid
  ==>
  begin
    s1.valid := true;
    s1.id := id;
    s1.kind := kind;
    s1.link := link;
  end;
end;

ruleset link : Link do
  rule "answer"
    link_expects(link) < QUEUE_DEPTH
  ==>
  var s : Slot;
  begin
    s := link_expects(link);
    queue[s].state := RECEIVED;
    if VARIANT = 1 then
      completed[queue[s].kind][queue[s].id][link] :=
        increment(completed[queue[s].kind][queue[s].id][link]);
      shift_counts();
    end;
    if VARIANT = 2 then
      wake(s, true);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset pick : Link; respond : boolean do
  rule "clock"
    true
  ==>
  var complete       : boolean;
      completed_slot : Slot;
      completed_id   : Id;
      completed_kind : Kind;
      head           : Fill;
      word           : Words;
      finished       : Words;
      holds          : boolean;
      slot           : Fill;
      next_s2        : Words;
      advance        : boolean;
  begin
    -- merge: the completion event is the read of the last beat
    complete := false;
    if respond then
      head := link_head(pick);
      if head < QUEUE_DEPTH & queue[head].state = RECEIVED
         & !queue[head].waiting then
        complete := true;
        completed_slot := head;
        completed_id := queue[head].id;
        completed_kind := queue[head].kind;
        assert !(exists s : Slot do
                   s < head & queue[s].state != DONE & queue[s].id = completed_id
                 endexists)
          "response leaves ahead of an older request of its ID";
      end;
    end;

    -- S2: forward, check the holding links, increment
    if s2.valid then
      for k : Kind do
        word[k] := s2.word[k];
        if VARIANT != 3 & last.valid & last.id = s2.id & last.kind = k then
          word[k] := last.word;
        end;
        for l : Link do
          finished[k][l] := completed[k][s2.id][l];
          if VARIANT != 1 & VARIANT != 4 & complete
             & completed_id = s2.id & completed_kind = k & pick = l then
            finished[k][l] := increment(finished[k][l]);
          end;
        end;
      end;
      holds := exists l : Link do
                 l != s2.link
                 & (difference(word[READ][l], finished[READ][l]) != 0
                    | difference(word[WRITE][l], finished[WRITE][l]) != 0)
               endexists;
      word[s2.kind][s2.link] := increment(word[s2.kind][s2.link]);
    end;

    -- S1: macro read of both tables, before this edge writes them
    advance := s1.valid & credits > 0;
    if advance then
      for k : Kind do
        next_s2[k] := table[k][s1.id];
      end;
    end;

    -- wake broadcast, which also reaches the entry S3 writes in this cycle
    if complete & VARIANT != 2 then
      wake(completed_slot, VARIANT != 5);
    end;

    -- S3: write the entry
    if s3.valid then
      alias e : queue[s3.slot] do
        e.state := WRITTEN;
        e.id := s3.id;
        e.kind := s3.kind;
        e.link := s3.link;
        e.waiting := s3.waiting;
        if s3.waiting & !isundefined(s3.pred) then
          e.pred := s3.pred;
        end;
      end;
    end;

    -- completion register
    if complete then
      if VARIANT != 1 then
        completed[completed_kind][completed_id][pick] :=
          increment(completed[completed_kind][completed_id][pick]);
      end;
      undefine queue[completed_slot];
      queue[completed_slot].state := DONE;
    end;

    -- S2 results: table write, slot allocation, S3
    undefine s3;
    s3.valid := false;
    undefine last;
    last.valid := false;
    if s2.valid then
      slot := fill;
      table[s2.kind][s2.id] := word[s2.kind];
      last.valid := true;
      last.id := s2.id;
      last.kind := s2.kind;
      last.word := word[s2.kind];

      s3.valid := true;
      s3.id := s2.id;
      s3.kind := s2.kind;
      s3.link := s2.link;
      s3.slot := slot;
      s3.waiting := holds;
      if holds then
        s3.pred := pred_table[s2.id];
      end;
      pred_table[s2.id] := slot;

      queue[slot].state := ALLOCATED;
      fill := fill + 1;
    end;

    -- S1 to S2
    if advance then
      s2.id := s1.id;
      s2.kind := s1.kind;
      s2.link := s1.link;
      s2.word := next_s2;
      s2.valid := true;
      credits := credits - 1;
      undefine s1;
      s1.valid := false;
    else
      undefine s2;
      s2.valid := false;
    end;

    retire(complete, completed_slot);
    shift_counts();
  end;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "the oldest outstanding request is never waiting"
  oldest_outstanding() = QUEUE_DEPTH
  | (queue[oldest_outstanding()].state = ALLOCATED
     -> s3.slot = oldest_outstanding() & !s3.waiting)
  & (queue[oldest_outstanding()].state != ALLOCATED
     -> !queue[oldest_outstanding()].waiting);

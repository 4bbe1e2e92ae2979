-- =============================================================================
-- ilb_messages.m
-- Request and response messages across the links
-- =============================================================================
--
-- Left out of this model:
--   Two IDs, two links, two addresses and two data values. The order queue
--   has four entries. Each link holds two requests in flight (TX FIFO and
--   adapter together) and has two response-buffer lines.
--   The hash is a map from address to link, and a mask change replaces the
--   map with any other map once the update has drained.
--   A response is one message. Flits, beats, rsp_ready and the output FIFO
--   are not modelled, and the merge may take any eligible link head.
--   The adapter performs a request at memory and answers it in one step.
--   Only one link is ever reset (either one, any number of times).
--   Clock domains, synchronizers, core reset and the ring are not modelled.
--   The received-response count is abstracted to a state of the entry.
--   The tracker is its transaction-level rule: wait when another link holds
--   the ID, wake when the predecessor responds. The pipeline model checks
--   its cycles.

-- -----------------------------------------------------------------------------
-- Sizes and variants
-- -----------------------------------------------------------------------------

const
  ID_COUNT      : 2;
  LINK_COUNT    : 2;
  ADDRESS_COUNT : 2;
  DATA_COUNT    : 2;
  QUEUE_DEPTH   : 4;
  FLIGHT_DEPTH  : 2;
  LINE_COUNT    : 2;

  -- 0 is the design. Each other value breaks one rule so that a check is
  -- seen to fail:
  --   1  masks load while a link that went down has not reported idle
  --   2  S1 issues to a recovering link instead of holding the request
  --   3  the tracker never marks an entry waiting
  --   4  a response wakes no waiting entry
  --   5  answers that arrive while the link is down are taken
  --   6  masks load without draining the order queue
  VARIANT       : 0;

type
  Id      : scalarset(ID_COUNT);
  Link    : scalarset(LINK_COUNT);
  Address : scalarset(ADDRESS_COUNT);
  Data    : scalarset(DATA_COUNT);
  Kind    : enum { READ, WRITE };
  Slot    : 0 .. QUEUE_DEPTH - 1;
  Fill    : 0 .. QUEUE_DEPTH;
  Line    : 0 .. LINE_COUNT - 1;
  Phase   : enum { UP, DOWN, RECOVERING };
  Status  : enum { PENDING, RECEIVED, ERRORED, DONE };

  Request : record
    id      : Id;
    kind    : Kind;
    address : Address;
    data    : Data;
  end;

  -- expected is the value a read must return, undefined when unknown
  Entry : record
    id       : Id;
    kind     : Kind;
    link     : Link;
    line     : Line;
    status   : Status;
    waiting  : boolean;
    pred     : Slot;
    expected : Data;
  end;

  Flight : record
    count : 0 .. FLIGHT_DEPTH;
    item  : array [0 .. FLIGHT_DEPTH - 1] of Request;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- S1 holds a request it cannot issue yet
  s1_valid       : boolean;
  s1             : Request;

  -- order queue, oldest entry in slot 0
  queue          : array [Slot] of Entry;
  fill           : Fill;

  hash           : array [Address] of Link;
  update_pending : boolean;

  phase          : array [Link] of Phase;
  flight         : array [Link] of Flight;
  reset_link     : Link;

  line_alloc     : array [Link] of Line;
  line_busy      : array [Link] of array [Line] of boolean;
  buffer         : array [Link] of array [Line] of Data;

  -- memory behind the links, and the value each address should hold
  memory         : array [Address] of Data;
  shadow         : array [Address] of Data;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function other_link(link : Link) : Link;
var result : Link;
begin
  for l : Link do
    if l != link then
      result := l;
    end;
  end;
  return result;
end;

procedure load_hash(first : Address; first_link : Link; split : boolean);
begin
  for a : Address do
    if a = first | !split then
      hash[a] := first_link;
    else
      hash[a] := other_link(first_link);
    end;
  end;
end;

function next_line(line : Line) : Line;
begin
  return (line + 1) % LINE_COUNT;
end;

-- oldest entry of a link that has not responded, or QUEUE_DEPTH
function link_head(link : Link) : Fill;
var result : Fill;
begin
  result := QUEUE_DEPTH;
  for s := QUEUE_DEPTH - 1 to 0 by -1 do
    if s < fill & queue[s].status != DONE & queue[s].link = link then
      result := s;
    end;
  end;
  return result;
end;

-- oldest entry of a link that has no answer yet, or QUEUE_DEPTH
function link_expects(link : Link) : Fill;
var result : Fill;
begin
  result := QUEUE_DEPTH;
  for s := QUEUE_DEPTH - 1 to 0 by -1 do
    if s < fill & queue[s].status = PENDING & queue[s].link = link then
      result := s;
    end;
  end;
  return result;
end;

procedure flight_pop(link : Link);
begin
  for i := 0 to FLIGHT_DEPTH - 1 do
    if i + 1 < flight[link].count then
      flight[link].item[i] := flight[link].item[i + 1];
    end;
  end;
  flight[link].count := flight[link].count - 1;
  undefine flight[link].item[flight[link].count];
end;

-- Line numbers count from the write pointer of the receive unit, so that
-- pointer is always line 0. The design uses only pointer differences.
procedure rotate_lines(link : Link);
var busy : array [Line] of boolean;
    data : array [Line] of Data;
begin
  busy := line_busy[link];
  data := buffer[link];
  for k : Line do
    line_busy[link][k] := busy[next_line(k)];
    if isundefined(data[next_line(k)]) then
      undefine buffer[link][k];
    else
      buffer[link][k] := data[next_line(k)];
    end;
  end;
  line_alloc[link] := (line_alloc[link] + LINE_COUNT - 1) % LINE_COUNT;
  for s := 0 to QUEUE_DEPTH - 1 do
    if s < fill & queue[s].status != DONE & queue[s].link = link
       & !isundefined(queue[s].line) then
      queue[s].line := (queue[s].line + LINE_COUNT - 1) % LINE_COUNT;
    end;
  end;
end;

-- receive unit: an answer belongs to the oldest entry of its link without one
procedure receive(link : Link; answer : Request);
var s : Fill;
begin
  s := link_expects(link);
  if s = QUEUE_DEPTH then
    error "answer arrives on a link that expects none";
  end;
  assert queue[s].id = answer.id & queue[s].kind = answer.kind
    "answer does not match the request it is taken for";

  if answer.kind = READ then
    buffer[link][0] := answer.data;
    rotate_lines(link);
  end;
  queue[s].status := RECEIVED;
end;

procedure retire();
begin
  while fill > 0 & queue[0].status = DONE do
    for s := 0 to QUEUE_DEPTH - 2 do
      if s + 1 < fill then
        queue[s] := queue[s + 1];
        -- an entry whose predecessor retires without waking it waits for ever
        if queue[s].status != DONE & queue[s].waiting
           & !isundefined(queue[s].pred) then
          if queue[s].pred = 0 then
            undefine queue[s].pred;
          else
            queue[s].pred := queue[s].pred - 1;
          end;
        end;
      end;
    end;
    fill := fill - 1;
    undefine queue[fill];
  end;
end;

-- -----------------------------------------------------------------------------
-- Guards of the design's own steps
-- -----------------------------------------------------------------------------

function can_accept() : boolean;
begin
  return !s1_valid & !update_pending;
end;

-- S1 takes a request for a down link (it gets an error beat), or for a link
-- that is up when the link and, for a read, a line have room. It holds a
-- request for a recovering link, and every request behind it.
function can_issue(request : Request) : boolean;
var link : Link;
begin
  link := hash[request.address];
  return fill < QUEUE_DEPTH
         & (phase[link] = DOWN
            | ((phase[link] = UP | (VARIANT = 2 & phase[link] = RECOVERING))
               & flight[link].count < FLIGHT_DEPTH
               & (request.kind = WRITE | !line_busy[link][line_alloc[link]])));
end;

function can_answer(link : Link) : boolean;
begin
  return phase[link] = UP & flight[link].count > 0;
end;

function can_drain(link : Link) : boolean;
begin
  return phase[link] = DOWN & flight[link].count > 0;
end;

function can_recover(link : Link) : boolean;
begin
  return phase[link] = DOWN & flight[link].count = 0;
end;

function can_come_up(link : Link) : boolean;
begin
  return phase[link] = RECOVERING
         & !(exists s : Slot do
               s < fill & queue[s].status = ERRORED & queue[s].link = link
             endexists);
end;

function eligible(link : Link) : boolean;
var h : Fill;
begin
  h := link_head(link);
  return h < QUEUE_DEPTH
         & (queue[h].status = RECEIVED | queue[h].status = ERRORED)
         & !queue[h].waiting;
end;

-- A link that went down has reported idle once its adapter holds nothing.
function can_load_masks() : boolean;
begin
  return update_pending
         & ((!s1_valid & fill = 0) | VARIANT = 6)
         & ((forall l : Link do phase[l] = UP | flight[l].count = 0 endforall)
            | VARIANT = 1);
end;

-- PHY resets and mask updates happen only while the design can move, so a
-- state with no enabled rule is a deadlock of the design.
function design_can_move() : boolean;
begin
  return can_accept()
         | (s1_valid & can_issue(s1))
         | can_load_masks()
         | (exists l : Link do
              can_answer(l) | can_drain(l) | can_recover(l) | can_come_up(l)
              | eligible(l)
            endexists);
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

ruleset first : Address; first_link : Link; split : boolean; value : Data do
  startstate "reset"
  begin
    s1_valid := false;
    undefine s1;
    undefine queue;
    fill := 0;
    load_hash(first, first_link, split);
    update_pending := false;
    for l : Link do
      phase[l] := UP;
      flight[l].count := 0;
      undefine flight[l].item;
      line_alloc[l] := 0;
      for k : Line do
        line_busy[l][k] := false;
      end;
      undefine buffer[l];
    end;
    undefine reset_link;
    for a : Address do
      memory[a] := value;
      undefine shadow[a];
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Request port and S1
-- -----------------------------------------------------------------------------

procedure issue(request : Request);
var link : Link;
    youngest : Fill;
begin
  link := hash[request.address];
  alias e : queue[fill] do
    e.id := request.id;
    e.kind := request.kind;
    e.link := link;

    -- tracker
    youngest := QUEUE_DEPTH;
    e.waiting := false;
    for s := 0 to QUEUE_DEPTH - 1 do
      if s < fill & queue[s].status != DONE & queue[s].id = request.id then
        youngest := s;
        if queue[s].link != link then
          e.waiting := VARIANT != 3;
        end;
      end;
    end;
    if e.waiting then
      e.pred := youngest;
    end;

    if phase[link] = DOWN then
      e.status := ERRORED;
      undefine e.kind;
    else
      e.status := PENDING;
      flight[link].item[flight[link].count] := request;
      flight[link].count := flight[link].count + 1;
      if request.kind = READ then
        if !isundefined(shadow[request.address]) then
          e.expected := shadow[request.address];
        end;
        e.line := line_alloc[link];
        line_busy[link][line_alloc[link]] := true;
        line_alloc[link] := next_line(line_alloc[link]);
      else
        shadow[request.address] := request.data;
      end;
    end;
  end;
  fill := fill + 1;
end;

-- A request that S1 can take at once is issued in the same step, which
-- leaves out states that differ only in S1 timing.
procedure accept(request : Request);
begin
  if can_issue(request) then
    issue(request);
  else
    s1_valid := true;
    s1 := request;
  end;
end;

ruleset id : Id; address : Address do
  rule "accept read"
    can_accept()
  ==>
  var request : Request;
  begin
    request.id := id;
    request.kind := READ;
    request.address := address;
    accept(request);
  end;

  -- a write always changes the value, so a lost or late write shows
  ruleset data : Data do
    rule "accept write"
      can_accept()
      & (isundefined(shadow[address]) | data != shadow[address])
    ==>
    var request : Request;
    begin
      request.id := id;
      request.kind := WRITE;
      request.address := address;
      request.data := data;
      accept(request);
    end;
  end;
end;

rule "issue held request"
  s1_valid & can_issue(s1)
==>
begin
  issue(s1);
  s1_valid := false;
  undefine s1;
end;

-- -----------------------------------------------------------------------------
-- Links
-- -----------------------------------------------------------------------------

ruleset link : Link do
  rule "answer"
    can_answer(link)
  ==>
  var request : Request;
  begin
    request := flight[link].item[0];
    flight_pop(link);
    if request.kind = WRITE then
      memory[request.address] := request.data;
    else
      request.data := memory[request.address];
    end;
    receive(link, request);
  end;

  -- A link that is down performs or drops each request in flight, and its
  -- answers are ignored.
  ruleset perform : boolean do
    rule "drain"
      can_drain(link)
    ==>
    var request : Request;
    begin
      request := flight[link].item[0];
      flight_pop(link);
      if perform then
        if request.kind = WRITE then
          memory[request.address] := request.data;
        else
          request.data := memory[request.address];
        end;
        if VARIANT = 5 then
          receive(link, request);
        end;
      end;
    end;
  end;

  -- Every request of the link without an answer gets an error beat. A write
  -- among them may or may not be performed.
  rule "phy reset"
    phase[link] != DOWN
    & (isundefined(reset_link) | reset_link = link)
    & design_can_move()
  ==>
  begin
    reset_link := link;
    phase[link] := DOWN;
    for i := 0 to FLIGHT_DEPTH - 1 do
      if i < flight[link].count & flight[link].item[i].kind = WRITE then
        undefine shadow[flight[link].item[i].address];
      end;
    end;
    for s := 0 to QUEUE_DEPTH - 1 do
      if s < fill & queue[s].status = PENDING & queue[s].link = link then
        queue[s].status := ERRORED;
        undefine queue[s].expected;
        if isundefined(queue[s].line) then
          undefine queue[s].kind;
        end;
      end;
    end;
  end;

  -- The PHY reset may end before or after the link drains. Recovery starts
  -- once it has ended and lnk_idle is high.
  rule "reset over and link idle"
    can_recover(link)
  ==>
  begin
    phase[link] := RECOVERING;
  end;

  -- Lines of dropped reads were never written, so the core takes the write
  -- pointer of the receive unit before the link comes up.
  rule "link up"
    can_come_up(link)
  ==>
  begin
    line_alloc[link] := 0;
    phase[link] := UP;
  end;
end;

-- -----------------------------------------------------------------------------
-- Merge and response port
-- -----------------------------------------------------------------------------

ruleset link : Link do
  rule "respond"
    eligible(link)
  ==>
  var h : Slot;
  begin
    h := link_head(link);
    alias e : queue[h] do
      assert !(exists s : Slot do
                 s < h & queue[s].status != DONE & queue[s].id = e.id
               endexists)
        "response leaves ahead of an older request of its ID";

      if e.status = RECEIVED & e.kind = READ then
        assert !isundefined(buffer[link][e.line])
          "read data taken from a line that holds no answer";
        if !isundefined(e.expected) then
          assert buffer[link][e.line] = e.expected
            "read returns a value other than the last write";
        end;
        undefine buffer[link][e.line];
      end;
      if !isundefined(e.line) then
        line_busy[link][e.line] := false;
      end;

      undefine e;
      e.status := DONE;
    end;

    -- wake-up
    if VARIANT != 4 then
      for s := 0 to QUEUE_DEPTH - 1 do
        if s < fill & queue[s].status != DONE & queue[s].waiting
           & !isundefined(queue[s].pred) & queue[s].pred = h then
          queue[s].waiting := false;
          undefine queue[s].pred;
        end;
      end;
    end;

    retire();
  end;
end;

-- -----------------------------------------------------------------------------
-- Mask update
-- -----------------------------------------------------------------------------

rule "request mask update"
  !update_pending & design_can_move()
==>
begin
  update_pending := true;
end;

ruleset first : Address; first_link : Link; split : boolean do
  rule "load masks"
    can_load_masks()
  ==>
  begin
    load_hash(first, first_link, split);
    update_pending := false;
  end;
end;

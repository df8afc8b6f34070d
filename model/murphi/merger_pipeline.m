-- merger context pipeline from the S2 register to the write queues,
-- one clock edge per firing of rule "clock"

const
  -- the last context sits in bank 1, all others in bank 0
  CONTEXTS: 3;
  DEPTH: 2;
  RESPONSE_DEPTH: 3;
  IN_FLIGHT: 3;

  -- refused cycles before a waiting creation holds S2, and the checked bound
  PATIENCE: 2;
  WAIT_BOUND: 8;

  -- fault switch for the self-test of the model, 0 in the checked design
  FAULT: 0;

type
  context_t: 0..CONTEXTS-1;
  bank_t: 0..1;
  count_t: 0..IN_FLIGHT;
  slot_t: 0..DEPTH-1;
  status_t: enum { GOOD, ERROR_A, ERROR_B };

  value_t: record
    count: count_t;
    status: status_t;
  end;

  stage_t: record
    valid: boolean;
    context: context_t;
    status: status_t;
  end;

  result_t: record
    valid: boolean;
    context: context_t;
    value: value_t;
  end;

  -- stale marks a write-back whose request has finished, for the checks only
  entry_t: record
    context: context_t;
    value: value_t;
    creation: boolean;
    stale: boolean;
  end;

  life_t: enum { FREE, CREATING, LIVE };

var
  -- pipeline registers
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s4_value: value_t;
  s5: stage_t;
  s5_value: value_t;
  last1: result_t;
  last2: result_t;

  -- context banks and their write queues, slot 0 is the head
  queue: array[bank_t] of array[slot_t] of entry_t;
  queue_count: array[bank_t] of 0..DEPTH;
  sram: array[context_t] of value_t;

  -- split engine creation write waiting for its queue, with its refused cycles
  create: result_t;
  create_wait: 0..WAIT_BOUND;

  -- response queue towards the response builder
  response_count: 0..RESPONSE_DEPTH;

  -- context pool, SSD and the sequential reference
  life: array[context_t] of life_t;
  at_ssd: array[context_t] of count_t;
  expected: array[context_t] of value_t;

function bank(c: context_t): bank_t;
begin
  if c = CONTEXTS-1 then
    return 1;
  end;
  return 0;
end;

function find(b: bank_t; c: context_t): 0..DEPTH;
begin
  for k: slot_t do
    if k < queue_count[b] then
      if queue[b][k].context = c then
        return k;
      end;
    end;
  end;
  return DEPTH;
end;

function queued(c: context_t): boolean;
begin
  return find(bank(c), c) < DEPTH;
end;

function same(a: stage_t; c: context_t): boolean;
begin
  return a.valid & a.context = c;
end;

-- contexts that will write back into bank b and hold no queue entry yet
function writers(b: bank_t; with_s2: boolean): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for c: context_t do
    if bank(c) = b & !queued(c) then
      if FAULT = 6 then
        if same(s3, c) then
          n := n + 1;
        end;
        if same(s4, c) then
          n := n + 1;
        end;
        if same(s5, c) then
          n := n + 1;
        end;
        if with_s2 & same(s2, c) then
          n := n + 1;
        end;
      elsif same(s3, c) | same(s4, c) | same(s5, c) | (with_s2 & same(s2, c)) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- contexts that may still send a response
function responders(with_s2: boolean): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for c: context_t do
    if same(s3, c) | same(s4, c) | same(s5, c) | (with_s2 & same(s2, c)) then
      n := n + 1;
    end;
  end;
  return n;
end;

function urgent(): boolean;
begin
  return create.valid & create_wait > PATIENCE & FAULT != 7;
end;

-- an urgent creation holds the S2 completion of its bank, except one directly
-- behind a completion of its own request
function held_for_creation(): boolean;
begin
  return urgent() & bank(create.context) = bank(s2.context)
    & (!same(s3, s2.context) | FAULT = 8);
end;

-- a head that drains in this cycle is room, unless S2, S3 or S4 holds its context,
-- which would then have to append again
function drains(b: bank_t): boolean;
begin
  return queue_count[b] > 0
    & !(s3.valid & bank(s3.context) = b & !queued(s3.context))
    & !(s5.valid & bank(s5.context) = b & find(b, s5.context) = 0)
    & (FAULT = 9
       | (!(s2.valid & bank(s2.context) = b & find(b, s2.context) = 0)
          & !(s3.valid & bank(s3.context) = b & find(b, s3.context) = 0)
          & !(s4.valid & bank(s4.context) = b & find(b, s4.context) = 0)));
end;

function admit(): boolean;
var
  b: bank_t;
begin
  if !s2.valid then
    return false;
  end;
  b := bank(s2.context);
  return (queue_count[b] + writers(b, true) <= DEPTH + (drains(b) ? 1 : 0) | FAULT = 2)
    & (response_count + responders(true) <= RESPONSE_DEPTH | FAULT = 5)
    & !held_for_creation();
end;

-- the creation's room counts S2 whenever it is not held for the creation, admitted or not,
-- and counts it again when a later stage holds the same context
function creation_room(): boolean;
var
  n: 0..5;
  b: bank_t;
begin
  b := bank(create.context);
  n := writers(b, false);
  if s2.valid & !urgent() & bank(s2.context) = b & !queued(s2.context) then
    n := n + 1;
  end;
  return queue_count[b] + n < DEPTH;
end;

function fragments(): 0..CONTEXTS * IN_FLIGHT;
var
  n: 0..CONTEXTS * IN_FLIGHT;
begin
  n := 0;
  for c: context_t do
    if life[c] != FREE then
      n := n + expected[c].count;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  s2.valid := false;
  undefine s2.context;
  undefine s2.status;
  s3 := s2;
  s4 := s2;
  s5 := s2;
  undefine s4_value;
  undefine s5_value;
  last1.valid := false;
  undefine last1.context;
  undefine last1.value;
  last2 := last1;
  create := last1;
  undefine create_wait;
  undefine queue;
  for b: bank_t do
    queue_count[b] := 0;
  end;
  undefine sram;
  response_count := 0;
  for c: context_t do
    life[c] := FREE;
    at_ssd[c] := 0;
    undefine expected[c];
  end;
end;

-- inputs between clock edges

ruleset c: context_t; n: 1..IN_FLIGHT do
  rule "split engine takes a context"
    life[c] = FREE & !create.valid & fragments() + n <= IN_FLIGHT
  ==>
  begin
    life[c] := CREATING;
    expected[c].count := n;
    expected[c].status := GOOD;
    create.valid := true;
    create.context := c;
    create.value := expected[c];
    create_wait := 0;
    if FAULT = 4 then
      life[c] := LIVE;
      at_ssd[c] := n;
    end;
  end;
end;

ruleset c: context_t; s: status_t do
  rule "completion enters S2"
    life[c] = LIVE & at_ssd[c] > 0 & !s2.valid
  ==>
  begin
    s2.valid := true;
    s2.context := c;
    s2.status := s;
    at_ssd[c] := at_ssd[c] - 1;
  end;
end;

-- one cycle

ruleset sink_ready: boolean do
  rule "clock"
    true
  ==>
  var
    admitted: boolean;
    room: boolean;
    b: bank_t;
    c: context_t;
    k: 0..DEPTH;
    read: array[bank_t] of boolean;
    blocked: array[bank_t] of boolean;
    head: array[bank_t] of entry_t;
    old_count: array[bank_t] of 0..DEPTH;
    next_value: value_t;
    input: value_t;
    merged: value_t;
    result: result_t;
  begin
    admitted := admit();
    if create.valid then
      room := creation_room();
    end;
    for x: bank_t do
      read[x] := false;
      blocked[x] := false;
      head[x] := queue[x][0];
      old_count[x] := queue_count[x];
    end;

    -- S3 queue lookup or bank read
    undefine next_value;
    if s3.valid then
      c := s3.context;
      b := bank(c);
      k := find(b, c);
      if k < DEPTH then
        next_value := queue[b][k].value;
      else
        assert !isundefined(sram[c].count) "S3 reads a context word that was never written";
        next_value := sram[c];
        read[b] := true;
      end;
    end;

    -- S5 merge with forwarding, newest first
    result.valid := false;
    undefine result.context;
    undefine result.value;
    if s5.valid then
      c := s5.context;
      b := bank(c);
      if last1.valid & last1.context = c then
        input := last1.value;
      elsif last2.valid & last2.context = c & FAULT != 1 then
        input := last2.value;
      else
        input := s5_value;
      end;
      assert input = expected[c] "merge input differs from the sequential result";
      assert input.count > 0 "merge of a context with no fragment left";

      merged.count := input.count - 1;
      if input.status = GOOD then
        merged.status := s5.status;
      else
        merged.status := input.status;
      end;
      expected[c] := merged;
      result.valid := true;
      result.context := c;
      result.value := merged;

      if merged.count = 0 then
        assert response_count < RESPONSE_DEPTH "response queue overflow";
        response_count := response_count + 1;
        life[c] := FREE;
        undefine expected[c];
        undefine sram[c];
        for j: slot_t do
          if j < queue_count[b] then
            if queue[b][j].context = c then
              queue[b][j].stale := true;
            end;
          end;
        end;
        -- the head also keeps its slot when S5 finishes its context
        if find(b, c) = 0 then
          blocked[b] := true;
        end;
      else
        k := find(b, c);
        if k < DEPTH then
          queue[b][k].value := merged;
          -- the head keeps its slot for a cycle when S5 rewrites it,
          -- because the drain would write the value it held before
          if k = 0 & FAULT != 3 then
            blocked[b] := true;
          end;
        else
          assert queue_count[b] < DEPTH "context write queue overflow";
          k := queue_count[b];
          queue[b][k].context := c;
          queue[b][k].value := merged;
          queue[b][k].creation := false;
          queue[b][k].stale := false;
          queue_count[b] := queue_count[b] + 1;
        end;
      end;
    end;

    -- drain a queue head into an idle bank
    for x: bank_t do
      if old_count[x] > 0 & !read[x] & !blocked[x] then
        c := head[x].context;
        if head[x].creation then
          if FAULT != 4 then
            assert life[c] = CREATING "creation write for a context not being created";
            life[c] := LIVE;
            at_ssd[c] := head[x].value.count;
          end;
          sram[c] := head[x].value;
        elsif head[x].stale then
          assert life[c] != LIVE "stale write-back reaches a reallocated context";
        else
          sram[c] := head[x].value;
        end;
        for j: slot_t do
          if j + 1 < DEPTH then
            queue[x][j] := queue[x][j+1];
          end;
        end;
        undefine queue[x][DEPTH-1];
        queue_count[x] := queue_count[x] - 1;
      end;
    end;

    -- creation write, after write-backs
    if create.valid then
      c := create.context;
      b := bank(c);
      if room then
        assert queue_count[b] < DEPTH "context write queue overflow";
        k := queue_count[b];
        queue[b][k].context := c;
        queue[b][k].value := create.value;
        queue[b][k].creation := true;
        queue[b][k].stale := false;
        queue_count[b] := queue_count[b] + 1;
        create.valid := false;
        undefine create.context;
        undefine create.value;
        undefine create_wait;
      else
        assert create_wait < WAIT_BOUND "creation refused for more than WAIT_BOUND cycles";
        create_wait := create_wait + 1;
      end;
    end;

    -- response sink
    if sink_ready & response_count > 0 then
      response_count := response_count - 1;
    end;

    -- advance
    last2 := last1;
    last1 := result;
    s5 := s4;
    s5_value := s4_value;
    s4 := s3;
    s4_value := next_value;
    if admitted then
      s3 := s2;
      s2.valid := false;
      undefine s2.context;
      undefine s2.status;
    else
      s3.valid := false;
      undefine s3.context;
      undefine s3.status;
    end;
  end;
end;

-- checks

invariant "queued and stored words follow the sequential result"
  forall c: context_t do
    life[c] = LIVE ->
      (queued(c)
        ? queue[bank(c)][find(bank(c), c)].value = expected[c]
        : sram[c] = expected[c])
  end;

invariant "no stale write-back is queued for a live context"
  forall b: bank_t do
    forall j: slot_t do
      j >= queue_count[b] | !queue[b][j].stale | life[queue[b][j].context] != LIVE
    end
  end;

invariant "write queue room covers the writers in flight"
  forall b: bank_t do
    queue_count[b] + writers(b, false) <= DEPTH
  end;

invariant "a completion behind one of its own request is never held"
  s2.valid & s3.valid & s2.context = s3.context -> admit();

liveness "pipeline drains to idle"
  !s2.valid & !s3.valid & !s4.valid & !s5.valid & !create.valid
  & response_count = 0 & queue_count[0] = 0 & queue_count[1] = 0
  & (forall c: context_t do life[c] = FREE end);

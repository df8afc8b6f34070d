-- CID life cycle across the split engine, the SSD, the completion engine,
-- the completion FIFO and the merger, with credits, tag and core reset

const
  INDICES: 2;
  TAGS: 3;
  DEPTH: 2;
  COMMANDS: 3;
  RESETS: 1;
  CHANGES: 1;
  HELD: (RESETS + 1) * INDICES;

  -- fault switch for the self-test of the model, 0 in the checked design
  FAULT: 0;

type
  index_t: 0..INDICES-1;
  tag_t: scalarset(TAGS);
  command_t: 0..COMMANDS-1;
  credit_t: 0..DEPTH;
  held_count_t: 0..HELD;

  -- command and epoch are not sent by the SSD, they only check the match
  completion_t: record
    tag: tag_t;
    index: index_t;
    command: command_t;
    epoch: boolean;
  end;

  -- PENDING is allocated with the entry write still to come
  cid_state_t: enum { FREE, PENDING, WRITTEN, ISSUED };

  cid_entry_t: record
    state: cid_state_t;
    owner: command_t;
  end;

  held_t: record
    valid: boolean;
    command: command_t;
    epoch: boolean;
  end;

var
  -- block
  core_reset: boolean;
  enable: boolean;
  tag: tag_t;
  granted: boolean;
  epoch: boolean;
  resets_left: 0..RESETS;
  cid: array[index_t] of cid_entry_t;
  fifo: array[0..DEPTH-1] of completion_t;
  fifo_count: 0..DEPTH;
  grant_left: credit_t;

  -- CID store word, kept through free and reset
  entry_tag: array[index_t] of tag_t;

  -- host requests inside the block
  active: array[command_t] of boolean;

  -- wires between the tile's completion engine and the block
  credit_link: credit_t;
  cq_link: array[0..DEPTH-1] of completion_t;
  cq_link_count: 0..DEPTH;

  -- SSD, one slot per CID value
  ssd: array[tag_t] of array[index_t] of held_t;

  -- completion engine
  ce_credits: credit_t;
  ce_queue: array[0..HELD-1] of completion_t;
  ce_count: held_count_t;
  ce_discard: boolean;

  -- firmware
  changes_left: 0..CHANGES;
  outstanding_at_reset: array[tag_t] of boolean;

procedure free_cid(i: index_t);
begin
  cid[i].state := FREE;
  undefine cid[i].owner;
end;

procedure fifo_pop();
begin
  for k: 0..DEPTH-2 do
    fifo[k] := fifo[k+1];
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure cq_link_pop();
begin
  for k: 0..DEPTH-2 do
    cq_link[k] := cq_link[k+1];
  end;
  undefine cq_link[DEPTH-1];
  cq_link_count := cq_link_count - 1;
end;

procedure ce_pop();
begin
  for k: 0..HELD-2 do
    ce_queue[k] := ce_queue[k+1];
  end;
  undefine ce_queue[HELD-1];
  ce_count := ce_count - 1;
end;

startstate "power-on reset released"
begin
  core_reset := false;
  enable := false;
  undefine tag;
  granted := false;
  epoch := false;
  resets_left := RESETS;
  for i: index_t do
    free_cid(i);
  end;
  undefine entry_tag;
  undefine fifo;
  fifo_count := 0;
  grant_left := 0;
  for c: command_t do
    active[c] := false;
  end;
  credit_link := 0;
  undefine cq_link;
  cq_link_count := 0;
  for t: tag_t do
    for i: index_t do
      ssd[t][i].valid := false;
      undefine ssd[t][i].command;
      undefine ssd[t][i].epoch;
    end;
  end;
  ce_credits := 0;
  undefine ce_queue;
  ce_count := 0;
  ce_discard := false;
  changes_left := CHANGES;
  for t: tag_t do
    outstanding_at_reset[t] := false;
  end;
end;

-- split engine

ruleset c: command_t; i: index_t do
  rule "request accepted and a CID allocated"
    enable & !active[c] & cid[i].state = FREE
  ==>
  begin
    cid[i].state := PENDING;
    cid[i].owner := c;
    active[c] := true;
  end;
end;

-- the engines go on after ENABLE is cleared, so an entry can take a new tag

ruleset i: index_t do
  rule "split writes the CID entry with the live tag"
    cid[i].state = PENDING
  ==>
  begin
    entry_tag[i] := tag;
    cid[i].state := WRITTEN;
  end;

  rule "split issues the submission"
    cid[i].state = WRITTEN
  ==>
  var
    t: tag_t;
  begin
    t := entry_tag[i];
    assert !ssd[t][i].valid "SSD receives a CID that it already holds";
    ssd[t][i].valid := true;
    ssd[t][i].command := cid[i].owner;
    ssd[t][i].epoch := epoch;
    cid[i].state := ISSUED;
  end;
end;

-- SSD, in any order

ruleset t: tag_t; i: index_t do
  rule "SSD completes a command"
    ssd[t][i].valid
  ==>
  begin
    if !ce_discard then
      assert ce_count < HELD "completion engine queue overflow";
      ce_queue[ce_count].tag := t;
      ce_queue[ce_count].index := i;
      ce_queue[ce_count].command := ssd[t][i].command;
      ce_queue[ce_count].epoch := ssd[t][i].epoch;
      ce_count := ce_count + 1;
    end;
    ssd[t][i].valid := false;
    undefine ssd[t][i].command;
    undefine ssd[t][i].epoch;
  end;
end;

-- completion engine

rule "completion engine sends with a credit"
  ce_count > 0 & ce_credits > 0
==>
begin
  assert cq_link_count < DEPTH "more completions in flight than credits";
  cq_link[cq_link_count] := ce_queue[0];
  cq_link_count := cq_link_count + 1;
  ce_pop();
  ce_credits := ce_credits - 1;
end;

rule "credit reaches the completion engine"
  credit_link > 0
==>
begin
  credit_link := credit_link - 1;
  if core_reset & FAULT != 1 then
    -- the engine holds its count at zero while the block is in reset
  else
    assert ce_credits < DEPTH "completion engine holds more credits than FIFO entries";
    ce_credits := ce_credits + 1;
    if FAULT = 4 then
      ce_discard := false;
    end;
  end;
end;

-- block input side

rule "completion reaches the block"
  cq_link_count > 0
==>
begin
  if !core_reset then
    assert fifo_count < DEPTH "completion FIFO overflow";
    fifo[fifo_count] := cq_link[0];
    fifo_count := fifo_count + 1;
  end;
  cq_link_pop();
end;

rule "block grants a credit"
  grant_left > 0
==>
begin
  assert credit_link < DEPTH "credit wire holds more than FIFO depth";
  credit_link := credit_link + 1;
  grant_left := grant_left - 1;
end;

-- cq_in drain and merger lookup

-- an index held by an engine still has its previous owner's entry
function allocated(i: index_t): boolean;
begin
  if FAULT = 6 then
    return cid[i].state != FREE;
  end;
  return cid[i].state = WRITTEN | cid[i].state = ISSUED;
end;

function matches(head: completion_t): boolean;
begin
  if !allocated(head.index) then
    return false;
  elsif FAULT = 2 then
    return true;
  elsif FAULT = 5 then
    return !isundefined(tag) & head.tag = tag;
  elsif isundefined(entry_tag[head.index]) then
    return false;
  end;
  return head.tag = entry_tag[head.index];
end;

rule "merger takes a completion"
  !core_reset & fifo_count > 0
==>
var
  head: completion_t;
  owner: command_t;
begin
  head := fifo[0];
  fifo_pop();
  assert credit_link < DEPTH "credit wire holds more than FIFO depth";
  credit_link := credit_link + 1;

  if matches(head) then
    assert cid[head.index].state = ISSUED "completion for a CID not yet issued";
    owner := cid[head.index].owner;
    assert head.command = owner "completion retires another command";
    assert head.epoch = epoch "stale completion from before the reset is matched";
    active[owner] := false;
    free_cid(head.index);
  end;
end;

-- core reset and firmware

rule "core reset asserted"
  resets_left > 0 & !core_reset
==>
begin
  resets_left := resets_left - 1;
  core_reset := true;
  enable := false;
  granted := false;
  epoch := !epoch;

  -- CID_TAG resets to 0, which a scalarset cannot hold, and only fault 5
  -- reads it before firmware writes it
  undefine tag;

  for i: index_t do
    free_cid(i);
  end;
  undefine fifo;
  fifo_count := 0;
  grant_left := 0;

  -- firmware notes the tags of the commands still at the SSD
  for t: tag_t do
    outstanding_at_reset[t] := exists i: index_t do ssd[t][i].valid end;
  end;

  -- firmware fails the block's requests back to the driver
  for c: command_t do
    active[c] := false;
  end;

  if FAULT != 1 then
    ce_credits := 0;
  end;
  undefine ce_queue;
  ce_count := 0;
  ce_discard := true;
end;

rule "core reset released"
  core_reset & ((credit_link = 0 & cq_link_count = 0) | FAULT = 3)
==>
begin
  core_reset := false;

  -- the engine stops discarding at reset release, not at the first credit,
  -- because a command issued after enable can complete before that credit
  if FAULT != 4 then
    ce_discard := false;
  end;
end;

-- the credits are granted once after each reset, not at every enable

ruleset t: tag_t do
  rule "firmware writes the tag and sets enable"
    !core_reset & !enable & (!outstanding_at_reset[t] | FAULT = 7)
  ==>
  begin
    tag := t;
    enable := true;
    if !granted then
      grant_left := DEPTH;
      granted := true;
    end;
  end;
end;

rule "firmware clears enable"
  enable & changes_left > 0
==>
begin
  enable := false;
  changes_left := changes_left - 1;
end;

-- checks

invariant "credits match free FIFO entries"
  core_reset
  | ce_credits + credit_link + cq_link_count + fifo_count + grant_left
    = (granted ? DEPTH : 0);

invariant "a CID has one owner and a request holds one CID"
  forall i: index_t do
    forall j: index_t do
      i = j | cid[i].state = FREE | cid[j].state = FREE
      | cid[i].owner != cid[j].owner
    end
  end;

invariant "an active request holds a CID"
  forall c: command_t do
    active[c] = exists i: index_t do cid[i].state != FREE & cid[i].owner = c end
  end;

liveness "block drains to idle"
  enable & !core_reset & grant_left = 0 & ce_credits = DEPTH & ce_count = 0
  & credit_link = 0 & cq_link_count = 0 & fifo_count = 0
  & (forall i: index_t do cid[i].state = FREE end)
  & (forall t: tag_t do forall i: index_t do !ssd[t][i].valid end end);

-- Lane request and return messages

const
  LANES: 2;
  TAGS: 2;
  BEAT_IDS: 4;
  QUEUE_DEPTH: 2;
  PART_CREDITS: 1;
  PARTIAL_DEPTH: 1;
  ROW_QUEUE_DEPTH: 2;
  ROW_IDS: 2;

  -- Set to true to mix in LOAD_X beats, whose slots retire on arrival.
  WRITE_BEATS: false;

  -- Set to true to let a slot make no bank request, as a dropped slot does.
  DROPPED_SLOTS: false;

  -- Set to true to reserve one queue entry per targeted bank instead of one per request.
  SEED_ONE_ENTRY_PER_BANK: false;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  beat_t: 0..BEAT_IDS-1;
  row_t: 0..ROW_IDS-1;
  entry_t: 0..QUEUE_DEPTH-1;
  occupancy_t: 0..QUEUE_DEPTH;
  window_t: 0..TAGS;
  credit_t: 0..PART_CREDITS;
  rank_t: 0..LANES-1;

  -- bank b sits in lane b, and LANES stands for a slot without a bank request
  target_t: 0..LANES;

  request_t: record
    valid: boolean;
    write: boolean;
    lane: lane_t;
    tag: tag_t;
    beat: beat_t;
  end;

  slot_request_t: record
    valid: boolean;
    rank: rank_t;
  end;

  group_t: record
    valid: boolean;
    write: boolean;
    tag: tag_t;
    beat: beat_t;
    count: 0..LANES;
    slot: array [lane_t] of slot_request_t;
  end;

  queue_t: record
    head: entry_t;
    tail: entry_t;
    entry: array [entry_t] of request_t;
  end;

  rob_state_t: enum { FREE, WAITING, FILLED };

  rob_entry_t: record
    state: rob_state_t;
    beat: beat_t;
    row_end: boolean;
    row: row_t;
  end;

  partial_fifo_t: record
    count: 0..PARTIAL_DEPTH;
    row: array [0..PARTIAL_DEPTH-1] of row_t;
  end;

  receive_fifo_t: record
    count: 0..PART_CREDITS;
    row: array [0..PART_CREDITS-1] of row_t;
  end;

  mask_t: array [lane_t] of boolean;

  descriptor_t: record
    mask: mask_t;
    row: row_t;
  end;

  row_queue_t: record
    count: 0..ROW_QUEUE_DEPTH;
    entry: array [0..ROW_QUEUE_DEPTH-1] of descriptor_t;
  end;

var
  -- top: conflict unit and front end
  issued: beat_t;
  outstanding: array [lane_t] of window_t;
  occupancy: array [lane_t] of occupancy_t;
  open_mask: mask_t;
  pending_end: boolean;
  next_row: row_t;
  rows: row_queue_t;
  receive: array [lane_t] of receive_fifo_t;

  -- messages in flight
  pop_credits: array [lane_t] of occupancy_t;
  retire_pulses: array [lane_t] of window_t;
  part_credits: array [lane_t] of credit_t;

  -- lanes
  queue: array [lane_t] of queue_t;
  rob: array [lane_t] of array [tag_t] of rob_entry_t;
  retired: array [lane_t] of beat_t;
  partial: array [lane_t] of partial_fifo_t;
  credits: array [lane_t] of credit_t;

-- Count the requests of a beat to one bank
function Requests(target0: target_t; target1: target_t; bank: lane_t): 0..LANES;
var
  count: 0..LANES;
begin
  count := 0;
  if target0 = bank then
    count := count + 1;
  end;
  if target1 = bank then
    count := count + 1;
  end;
  return count;
end;

-- Count the entries that the top reserves in one bank queue
function Reserved(target0: target_t; target1: target_t; bank: lane_t): 0..LANES;
begin
  if SEED_ONE_ENTRY_PER_BANK & Requests(target0, target1, bank) > 0 then
    return 1;
  end;
  return Requests(target0, target1, bank);
end;

-- Count the valid entries of a bank queue
function QueueLevel(bank: lane_t): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: entry_t do
    if queue[bank].entry[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Push one row descriptor
procedure PushRow(mask: mask_t);
begin
  rows.entry[rows.count].mask := mask;
  rows.entry[rows.count].row := next_row;
  rows.count := rows.count + 1;
  next_row := (next_row + 1) % ROW_IDS;
end;

-- Fill one reorder buffer entry when the slot arrives
procedure ArriveSlot(lane: lane_t; tag: tag_t; beat: beat_t; waits: boolean; row_end: boolean; row: row_t);
begin
  if rob[lane][tag].state != FREE then
    error "slot arrives at a tag that is still in flight";
  end;
  if waits then
    rob[lane][tag].state := WAITING;
  else
    rob[lane][tag].state := FILLED;
  end;
  rob[lane][tag].beat := beat;
  rob[lane][tag].row_end := row_end;
  if row_end then
    rob[lane][tag].row := row;
  else
    undefine rob[lane][tag].row;
  end;
end;

-- Guards of the rules that need no new beat
function CanRead(b: lane_t): boolean;
begin
  return queue[b].entry[queue[b].head].valid;
end;

function CanRetire(l: lane_t): boolean;
begin
  return rob[l][retired[l] % TAGS].state = FILLED
         & (rob[l][retired[l] % TAGS].row_end -> partial[l].count < PARTIAL_DEPTH);
end;

function CanSendPartial(l: lane_t): boolean;
begin
  return partial[l].count > 0 & credits[l] > 0;
end;

function CanReduce(): boolean;
begin
  return rows.count > 0
         & forall l: lane_t do
             !rows.entry[0].mask[l] | receive[l].count > 0
           end;
end;

-- True when no message is left to deliver and no rule but issue can fire
function Quiet(): boolean;
begin
  return !CanReduce()
         & forall l: lane_t do
             !CanRead(l) & !CanRetire(l) & !CanSendPartial(l)
             & pop_credits[l] = 0 & retire_pulses[l] = 0 & part_credits[l] = 0
           end;
end;

-- Write one beat's requests at tail plus rank
procedure WriteQueue(b: lane_t; group: group_t);
var
  position: entry_t;
begin
  for s: lane_t do
    if group.slot[s].valid then
      position := (queue[b].tail + group.slot[s].rank) % QUEUE_DEPTH;
      if queue[b].entry[position].valid then
        error "request written into a full queue entry";
      end;
      queue[b].entry[position].valid := true;
      queue[b].entry[position].write := group.write;
      queue[b].entry[position].lane := s;
      queue[b].entry[position].tag := group.tag;
      queue[b].entry[position].beat := group.beat;
    end;
  end;
  queue[b].tail := (queue[b].tail + group.count) % QUEUE_DEPTH;
end;

startstate "reset"
begin
  issued := 0;
  pending_end := false;
  next_row := 0;
  undefine rows;
  rows.count := 0;
  for l: lane_t do
    outstanding[l] := 0;
    occupancy[l] := 0;
    open_mask[l] := false;
    undefine receive[l];
    receive[l].count := 0;
    for t: tag_t do
      undefine rob[l][t];
      rob[l][t].state := FREE;
    end;
    pop_credits[l] := 0;
    retire_pulses[l] := 0;
    part_credits[l] := 0;
    undefine queue[l];
    queue[l].head := 0;
    queue[l].tail := 0;
    for i: entry_t do
      queue[l].entry[i].valid := false;
    end;
    retired[l] := 0;
    undefine partial[l];
    partial[l].count := 0;
    credits[l] := PART_CREDITS;
  end;
end;

-- Issue one beat. Slot s goes to lane s. A read beat (GATHER or MAC) may end
-- a row at slot 1 and may announce that the next beat ends a row at slot 0,
-- so that each lane can mark its own last slot of every row.
ruleset target0: target_t; target1: target_t; write: boolean; end_one: boolean; end_next: boolean do
  rule "issue beat"
    (forall l: lane_t do outstanding[l] < TAGS end)
    & (forall b: lane_t do occupancy[b] + Reserved(target0, target1, b) <= QUEUE_DEPTH end)
    & (target0 = LANES -> DROPPED_SLOTS)
    & (target1 = LANES -> DROPPED_SLOTS)
    & (write -> (WRITE_BEATS & !end_one & !end_next & !pending_end & forall l: lane_t do !open_mask[l] end))
    & rows.count + (pending_end ? 1 : 0) + (end_one ? 1 : 0) <= ROW_QUEUE_DEPTH
  ==>
  var
    tag: tag_t;
    mask: mask_t;
    row_zero: row_t;
    row_one: row_t;
    group: group_t;
    count: 0..LANES;
  begin
    tag := issued % TAGS;

    -- reserve queue space and write the requests, whose broadcast keeps issue order
    for b: lane_t do
      count := Requests(target0, target1, b);
      occupancy[b] := occupancy[b] + Reserved(target0, target1, b);
      if count > 0 then
        group.valid := true;
        group.write := write;
        group.tag := tag;
        group.beat := issued;
        group.count := count;
        undefine group.slot;
        group.slot[0].valid := target0 = b;
        if target0 = b then
          group.slot[0].rank := 0;
        end;
        group.slot[1].valid := target1 = b;
        if target1 = b then
          group.slot[1].rank := (target0 = b) ? 1 : 0;
        end;
        WriteQueue(b, group);
      end;
    end;

    -- split the beat into rows
    row_zero := next_row;
    if pending_end then
      mask := open_mask;
      mask[0] := true;
      PushRow(mask);
      for l: lane_t do
        open_mask[l] := false;
      end;
    else
      open_mask[0] := !write;
    end;
    row_one := next_row;
    open_mask[1] := !write;
    if end_one then
      PushRow(open_mask);
      for l: lane_t do
        open_mask[l] := false;
      end;
    end;

    -- hand each lane its slot, which reaches the lane well before any return
    ArriveSlot(0, tag, issued, !write & target0 != LANES, pending_end | end_one, row_zero);
    ArriveSlot(1, tag, issued, !write & target1 != LANES, end_one | end_next, row_one);

    pending_end := end_next;
    for l: lane_t do
      outstanding[l] := outstanding[l] + 1;
    end;
    issued := (issued + 1) % BEAT_IDS;
  end;
end;

-- Pop the queue head and write its return into the reorder buffer by tag
ruleset b: lane_t do
  rule "bank read"
    CanRead(b)
  ==>
  var
    request: request_t;
  begin
    request := queue[b].entry[queue[b].head];
    undefine queue[b].entry[queue[b].head];
    queue[b].entry[queue[b].head].valid := false;
    queue[b].head := (queue[b].head + 1) % QUEUE_DEPTH;
    pop_credits[b] := pop_credits[b] + 1;
    if !request.write then
      if rob[request.lane][request.tag].state != WAITING then
        error "return to a tag that is not waiting";
      end;
      if rob[request.lane][request.tag].beat != request.beat then
        error "return carries the data of another beat";
      end;
      rob[request.lane][request.tag].state := FILLED;
    end;
  end;
end;

-- Deliver a delayed pop credit to the top
ruleset b: lane_t do
  rule "pop credit"
    pop_credits[b] > 0
  ==>
  begin
    pop_credits[b] := pop_credits[b] - 1;
    if occupancy[b] = 0 then
      error "pop credit for a queue with nothing reserved";
    end;
    occupancy[b] := occupancy[b] - 1;
  end;
end;

-- Retire the oldest tag in order
ruleset l: lane_t do
  rule "retire"
    CanRetire(l)
  ==>
  var
    tag: tag_t;
  begin
    tag := retired[l] % TAGS;
    if rob[l][tag].beat != retired[l] then
      error "slot retired out of stream order";
    end;
    if rob[l][tag].row_end then
      partial[l].row[partial[l].count] := rob[l][tag].row;
      partial[l].count := partial[l].count + 1;
    end;
    undefine rob[l][tag];
    rob[l][tag].state := FREE;
    retired[l] := (retired[l] + 1) % BEAT_IDS;
    retire_pulses[l] := retire_pulses[l] + 1;
  end;
end;

-- Deliver a delayed retire pulse to the top
ruleset l: lane_t do
  rule "retire pulse"
    retire_pulses[l] > 0
  ==>
  begin
    retire_pulses[l] := retire_pulses[l] - 1;
    if outstanding[l] = 0 then
      error "retire pulse with no beat outstanding";
    end;
    outstanding[l] := outstanding[l] - 1;
  end;
end;

-- Send a partial sum on a credit
ruleset l: lane_t do
  rule "partial sum"
    CanSendPartial(l)
  ==>
  begin
    credits[l] := credits[l] - 1;
    if receive[l].count = PART_CREDITS then
      error "partial sum into a full receive FIFO";
    end;
    receive[l].row[receive[l].count] := partial[l].row[0];
    receive[l].count := receive[l].count + 1;
    for i: 0..PARTIAL_DEPTH-1 do
      if i + 1 < partial[l].count then
        partial[l].row[i] := partial[l].row[i + 1];
      end;
    end;
    partial[l].count := partial[l].count - 1;
    undefine partial[l].row[partial[l].count];
  end;
end;

-- Reduce the oldest row once every lane in its mask has sent its part
rule "row reduce"
  CanReduce()
==>
var
  descriptor: descriptor_t;
begin
  descriptor := rows.entry[0];
  for l: lane_t do
    if descriptor.mask[l] then
      if receive[l].row[0] != descriptor.row then
        error "partial sum of another row at the head";
      end;
      for i: 0..PART_CREDITS-1 do
        if i + 1 < receive[l].count then
          receive[l].row[i] := receive[l].row[i + 1];
        end;
      end;
      receive[l].count := receive[l].count - 1;
      undefine receive[l].row[receive[l].count];
      part_credits[l] := part_credits[l] + 1;
    elsif receive[l].count > 0 then
      if receive[l].row[0] = descriptor.row then
        error "partial sum from a lane outside the row mask";
      end;
    end;
  end;

  for i: 0..ROW_QUEUE_DEPTH-1 do
    if i + 1 < rows.count then
      rows.entry[i] := rows.entry[i + 1];
    end;
  end;
  rows.count := rows.count - 1;
  undefine rows.entry[rows.count];
end;

-- Deliver a delayed partial credit to the lane
ruleset l: lane_t do
  rule "part credit"
    part_credits[l] > 0
  ==>
  begin
    part_credits[l] := part_credits[l] - 1;
    if credits[l] = PART_CREDITS then
      error "partial credit beyond the initial count";
    end;
    credits[l] := credits[l] + 1;
  end;
end;

invariant "each tag is owned by at most one beat"
  forall l: lane_t do
    forall t: tag_t do
      rob[l][t].state = FREE
      | (rob[l][t].beat % TAGS = t
         & (rob[l][t].beat + BEAT_IDS - retired[l]) % BEAT_IDS < TAGS)
    end
  end;

invariant "the top never counts fewer entries than a queue holds"
  forall b: lane_t do
    occupancy[b] >= QueueLevel(b) + pop_credits[b]
  end;

invariant "the top never sees more retires than the lanes made"
  forall l: lane_t do
    outstanding[l] = (issued + BEAT_IDS - retired[l]) % BEAT_IDS + retire_pulses[l]
  end;

-- Every rule but issue consumes a message or a slot, so it fires only a
-- bounded number of times. A quiet state must therefore have retired every
-- beat and reduced every described row, or the protocol can stall.
invariant "a quiet state has retired every issued beat"
  Quiet()
  -> (rows.count = 0
      & forall l: lane_t do
          outstanding[l] = 0 & occupancy[l] = 0 & credits[l] = PART_CREDITS - receive[l].count
        end);

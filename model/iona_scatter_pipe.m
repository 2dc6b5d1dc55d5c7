-- Scatter read-add-write pipeline

const
  ADDRESSES: 2;
  MODULUS: 3;

  -- Set to true to drop the second history register from the forwarding.
  SEED_NO_SECOND_HISTORY: false;

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..MODULUS-1;
  kind_t: enum { TERM, DRAIN };

  head_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    term: value_t;
  end;

  read_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    term: value_t;
    data: value_t;
  end;

  sum_t: record
    valid: boolean;
    address: address_t;
    sum: value_t;
  end;

var
  memory: array [address_t] of value_t;
  head: head_t;
  read_stage: read_t;
  data_register: read_t;
  add_register: sum_t;
  write_register: sum_t;
  history_one: sum_t;
  history_two: sum_t;
  reference: array [address_t] of value_t;

-- Clear an idle stage so that its fields do not split states
procedure ClearHead(var stage: head_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearRead(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearSum(var stage: sum_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Value of an address once the sums in flight have landed
function CurrentValue(address: address_t): value_t;
begin
  if add_register.valid & add_register.address = address then
    return add_register.sum;
  end;
  if write_register.valid & write_register.address = address then
    return write_register.sum;
  end;
  return memory[address];
end;

-- Advance every stage by one clock edge
procedure Clock(next_head: head_t);
var
  next_read: read_t;
  next_add: sum_t;
  operand: value_t;
  address: address_t;
begin
  -- read the macro before this edge's write lands
  if head.valid then
    next_read.valid := true;
    next_read.kind := head.kind;
    next_read.address := head.address;
    next_read.term := head.term;
    next_read.data := memory[head.address];
  else
    ClearRead(next_read);
  end;

  -- add with forwarding, oldest source first so that the newest wins
  if data_register.valid then
    address := data_register.address;
    operand := data_register.data;
    if !SEED_NO_SECOND_HISTORY & history_two.valid & history_two.address = address then
      operand := history_two.sum;
    end;
    if history_one.valid & history_one.address = address then
      operand := history_one.sum;
    end;
    if write_register.valid & write_register.address = address then
      operand := write_register.sum;
    end;
    if add_register.valid & add_register.address = address then
      operand := add_register.sum;
    end;
    next_add.valid := true;
    next_add.address := address;
    if data_register.kind = DRAIN then
      assert operand = reference[address] "drain returns a stale value";
      next_add.sum := 0;
      reference[address] := 0;
    else
      next_add.sum := (operand + data_register.term) % MODULUS;
      reference[address] := (reference[address] + data_register.term) % MODULUS;
    end;
  else
    ClearSum(next_add);
  end;

  -- write the macro from the write register
  if write_register.valid then
    memory[write_register.address] := write_register.sum;
  end;

  -- shift the pipeline
  history_two := history_one;
  history_one := write_register;
  write_register := add_register;
  add_register := next_add;
  data_register := read_stage;
  read_stage := next_read;
  head := next_head;
end;

startstate "reset"
begin
  for a: address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
  ClearHead(head);
  ClearRead(read_stage);
  ClearRead(data_register);
  ClearSum(add_register);
  ClearSum(write_register);
  ClearSum(history_one);
  ClearSum(history_two);
end;

rule "idle cycle"
var
  next_head: head_t;
begin
  ClearHead(next_head);
  Clock(next_head);
end;

ruleset a: address_t; v: 1..MODULUS-1 do
  rule "term"
  var
    next_head: head_t;
  begin
    next_head.valid := true;
    next_head.kind := TERM;
    next_head.address := a;
    next_head.term := v;
    Clock(next_head);
  end;
end;

ruleset a: address_t do
  rule "drain"
  var
    next_head: head_t;
  begin
    next_head.valid := true;
    next_head.kind := DRAIN;
    next_head.address := a;
    next_head.term := 0;
    Clock(next_head);
  end;
end;

invariant "macro plus in-flight sums equal the reference"
  forall a: address_t do
    CurrentValue(a) = reference[a]
  end;

invariant "an idle pipeline leaves the macro equal to the reference"
  (head.valid | read_stage.valid | data_register.valid | add_register.valid | write_register.valid)
  | forall a: address_t do
      memory[a] = reference[a]
    end;

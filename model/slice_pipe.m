const
  QUEUE_DEPTH: 4;
  REPLY_DEPTH: 6;
  ADDRESS_COUNT: 2;
  VALUE_COUNT: 4;
  -- read leaves at issue, data back three cycles later, ALU and write one after
  READ_STAGES: 4;

type
  Address: 0..ADDRESS_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  QueueCount: 0..QUEUE_DEPTH;
  ReplyCount: 0..REPLY_DEPTH;
  Distance: 1..READ_STAGES-1;
  Instruction: 0..11;
  Source: enum { BANK, FORWARD, PENDING };
  BankChoice: 0..2;

  -- one operation between issue and its ALU cycle
  Stage: record
    valid: boolean;
    address: Address;
    source: Source;
    value: Value;
    distance: Distance;
  end;

  Write: record
    valid: boolean;
    address: Address;
    old: Value;
    new: Value;
  end;

var
  -- stage[k] issued k cycles ago
  stage: array [0..READ_STAGES-1] of Stage;
  last_write: Write;
  bank: array [Address] of Value;
  serial: array [Address] of Value;
  queue_count: QueueCount;
  credit: QueueCount;
  credit_return: boolean;
  reserved: ReplyCount;

function in_pipeline(): ReplyCount;
var n: ReplyCount;
begin
  n := 0;
  for k := 0 to READ_STAGES-1 do
    if stage[k].valid then n := n + 1; end;
  end;
  return n;
end;

-- load, store 0..3, add 1..3, compare-swap a with a+1 for a = 0..3
function execute(instruction: Instruction; old: Value): Value;
begin
  if instruction = 0 then
    return old;
  elsif instruction <= 4 then
    return instruction - 1;
  elsif instruction <= 7 then
    return (old + instruction - 4) % VALUE_COUNT;
  elsif old = instruction - 8 then
    return (old + 1) % VALUE_COUNT;
  else
    return old;
  end;
end;

function will_issue(arrive: boolean): boolean;
begin
  return (queue_count > 0 | arrive) & reserved < REPLY_DEPTH;
end;

procedure clear_stage(var entry: Stage);
begin
  entry.valid := false;
  undefine entry.address;
  undefine entry.source;
  undefine entry.value;
  undefine entry.distance;
end;

startstate "reset"
begin
  for k := 0 to READ_STAGES-1 do
    clear_stage(stage[k]);
  end;
  last_write.valid := false;
  undefine last_write.address;
  undefine last_write.old;
  undefine last_write.new;
  for x: Address do
    bank[x] := 0;
    serial[x] := 0;
  end;
  queue_count := 0;
  credit := QUEUE_DEPTH;
  credit_return := false;
  reserved := 0;
end;

-- One rule firing is one clock cycle. The choices are the dispatcher sending a
-- request, the merge popping a reply, the issuing request's address, the
-- operation reaching the ALU, and which writes in its window a bank read sees.
ruleset arrive: boolean; pop: boolean; address: Address;
        instruction: Instruction; choice: BankChoice do
  rule "cycle"
    (arrive -> credit > 0)
    & (pop -> reserved > in_pipeline())
    & (!stage[READ_STAGES-1].valid -> instruction = 0)
    & (!will_issue(arrive) -> address = 0 & choice = 0)
    & (choice != 0 -> ((stage[READ_STAGES-1].valid & stage[READ_STAGES-1].address = address)
                       | (last_write.valid & last_write.address = address)))
  ==>
  var
    alu: Stage;
    old: Value;
    this_write: Write;
    issue: boolean;
    bypass: boolean;
    entry: Stage;
    found: boolean;
    next: array [0..READ_STAGES-1] of Stage;
  begin
    alu := stage[READ_STAGES-1];

    -- forward select and ALU
    this_write.valid := false;
    undefine this_write.address;
    undefine this_write.old;
    undefine this_write.new;
    if alu.valid then
      if alu.source = PENDING then
        error "forwarding source never produced its result";
      end;
      old := alu.value;
      if old != serial[alu.address] then
        error "returned value differs from serial execution";
      end;
      serial[alu.address] := execute(instruction, serial[alu.address]);
      this_write.valid := true;
      this_write.address := alu.address;
      this_write.old := bank[alu.address];
      this_write.new := execute(instruction, old);
      bank[alu.address] := this_write.new;

      -- result goes to every younger operation waiting for it
      for k := 0 to READ_STAGES-2 do
        if stage[k].valid then
          if stage[k].source = PENDING & stage[k].distance = READ_STAGES-1-k then
            stage[k].source := FORWARD;
            stage[k].value := this_write.new;
            undefine stage[k].distance;
          end;
        end;
      end;
    end;

    -- issue, with the slot count as it stood at the start of the cycle
    bypass := arrive & queue_count = 0;
    issue := will_issue(arrive);
    clear_stage(entry);
    if issue then
      entry.valid := true;
      entry.address := address;
      found := false;

      -- operations that have not written yet, youngest first
      for k := 0 to READ_STAGES-2 do
        if !found & stage[k].valid then
          if stage[k].address = address then
            entry.source := PENDING;
            entry.distance := k + 1;
            found := true;
          end;
        end;
      end;

      -- write leaving in this cycle, then the one from the cycle before
      if !found & this_write.valid then
        if this_write.address = address then
          entry.source := FORWARD;
          entry.value := this_write.new;
          found := true;
        end;
      end;
      if !found & last_write.valid then
        if last_write.address = address then
          entry.source := FORWARD;
          entry.value := last_write.new;
          found := true;
        end;
      end;

      -- bank read, either answer inside the two-cycle window
      if !found then
        entry.source := BANK;
        entry.value := bank[address];
        if choice >= 1 & this_write.valid then
          if this_write.address = address then
            entry.value := this_write.old;
          end;
        end;
        if choice = 2 & last_write.valid then
          if last_write.address = address then
            entry.value := last_write.old;
          end;
        end;
      end;
      reserved := reserved + 1;
    end;

    -- reply buffer pop frees a slot for the next cycle
    if pop then
      reserved := reserved - 1;
    end;

    -- queue and credits
    if credit_return then
      credit := credit + 1;
    end;
    credit_return := issue;
    if arrive then
      credit := credit - 1;
      if !bypass | !issue then
        if queue_count = QUEUE_DEPTH then
          error "request queue overflow";
        end;
        queue_count := queue_count + 1;
      end;
    end;
    if issue & !bypass then
      queue_count := queue_count - 1;
    end;

    -- shift
    next[0] := entry;
    for k := 1 to READ_STAGES-1 do
      next[k] := stage[k-1];
    end;
    stage := next;
    last_write := this_write;
  end;
end;

invariant "bank differs from serial execution when idle"
  (forall k: 0..READ_STAGES-1 do !stage[k].valid end) -> bank = serial;

invariant "credits lost or duplicated"
  credit + queue_count + (credit_return ? 1 : 0) = QUEUE_DEPTH;

invariant "reply slots below the operations in flight"
  reserved >= in_pipeline();

const
  PORT_COUNT: 2;
  SLICE_COUNT: 2;
  OUTSTANDING_LIMIT: 2;
  -- as in the design, the sequence range equals the outstanding limit
  SEQ_COUNT: 2;
  TAG_COUNT: 2;
  QUEUE_DEPTH: 2;
  REPLY_DEPTH: 2;
  PATH_DEPTH: 1;

type
  Port: scalarset(PORT_COUNT);
  Slice: scalarset(SLICE_COUNT);
  Seq: 0..SEQ_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Outstanding: 0..OUTSTANDING_LIMIT;
  QueueCount: 0..QUEUE_DEPTH;
  ReplyCount: 0..REPLY_DEPTH;
  PathCount: 0..PATH_DEPTH;
  Power: enum { RUNNING, ASLEEP, WAKING };

  PortRegister: record
    valid: boolean;
    slice: Slice;
    tag: Tag;
  end;

  Request: record
    port: Port;
    seq: Seq;
    tag: Tag;
  end;

var
  -- router side
  request_ready: array [Port] of boolean;
  reply_ready: array [Port] of boolean;
  accept_tag: array [Port] of Tag;
  expect_tag: array [Port] of Tag;

  -- west edge and dispatch
  port_register: array [Port] of PortRegister;
  outstanding: array [Port] of Outstanding;
  dispatch_seq: array [Port] of Seq;
  credit: array [Slice] of QueueCount;
  credit_return: array [Slice] of QueueCount;

  -- slices
  queue: array [Slice] of array [0..QUEUE_DEPTH-1] of Request;
  queue_count: array [Slice] of QueueCount;
  reply: array [Slice] of array [0..REPLY_DEPTH-1] of Request;
  reply_count: array [Slice] of ReplyCount;
  completed: array [Slice] of ReplyCount;

  -- merge
  expected_copy: array [Slice] of array [Port] of Seq;
  pulse: array [Port] of boolean;
  path: array [Port] of array [0..PATH_DEPTH-1] of Tag;
  path_count: array [Port] of PathCount;

  -- power control
  sleep_request: boolean;
  sleep_seen: boolean;
  sleep_ack: boolean;
  power: Power;

function slices_clocked(): boolean;
begin
  return power = RUNNING;
end;

function stopped(p: Port): boolean;
begin
  return path_count[p] = PATH_DEPTH;
end;

function requests_inside(): 0..20;
var n: 0..20;
begin
  n := 0;
  for p: Port do
    if port_register[p].valid then n := n + 1; end;
    n := n + path_count[p];
  end;
  for s: Slice do
    n := n + queue_count[s] + reply_count[s];
  end;
  return n;
end;

function requests_of(p: Port): 0..20;
var n: 0..20;
begin
  n := path_count[p];
  if port_register[p].valid then n := n + 1; end;
  for s: Slice do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count[s] then
        if queue[s][i].port = p then n := n + 1; end;
      end;
    end;
    for i := 0 to REPLY_DEPTH-1 do
      if i < reply_count[s] then
        if reply[s][i].port = p then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

procedure reset_slices();
begin
  for s: Slice do
    if queue_count[s] != 0 | reply_count[s] != 0 then
      error "slice reset with a request inside";
    end;
    undefine queue[s];
    undefine reply[s];
    queue_count[s] := 0;
    reply_count[s] := 0;
    completed[s] := 0;
  end;
end;

startstate "reset"
begin
  for p: Port do
    request_ready[p] := true;
    reply_ready[p] := true;
    accept_tag[p] := 0;
    expect_tag[p] := 0;
    port_register[p].valid := false;
    undefine port_register[p].slice;
    undefine port_register[p].tag;
    outstanding[p] := 0;
    dispatch_seq[p] := 0;
    pulse[p] := false;
    undefine path[p];
    path_count[p] := 0;
  end;
  for s: Slice do
    credit[s] := QUEUE_DEPTH;
    credit_return[s] := 0;
    undefine queue[s];
    queue_count[s] := 0;
    undefine reply[s];
    reply_count[s] := 0;
    completed[s] := 0;
    for p: Port do
      expected_copy[s][p] := 0;
    end;
  end;
  sleep_request := false;
  sleep_seen := false;
  sleep_ack := false;
  power := RUNNING;
end;

-- router presents a request
ruleset p: Port; s: Slice do
  rule "accept"
    request_ready[p] & !port_register[p].valid & outstanding[p] < OUTSTANDING_LIMIT
  ==>
  begin
    port_register[p].valid := true;
    port_register[p].slice := s;
    port_register[p].tag := accept_tag[p];
    accept_tag[p] := (accept_tag[p] + 1) % TAG_COUNT;
    outstanding[p] := outstanding[p] + 1;
  end;
end;

-- dispatch, one grant per port head
ruleset p: Port do
  rule "dispatch"
    port_register[p].valid & credit[port_register[p].slice] > 0
  ==>
  var s: Slice;
  begin
    s := port_register[p].slice;
    credit[s] := credit[s] - 1;
    if queue_count[s] = QUEUE_DEPTH then
      error "request queue overflow";
    end;
    queue[s][queue_count[s]].port := p;
    queue[s][queue_count[s]].seq := dispatch_seq[p];
    queue[s][queue_count[s]].tag := port_register[p].tag;
    queue_count[s] := queue_count[s] + 1;
    dispatch_seq[p] := (dispatch_seq[p] + 1) % SEQ_COUNT;
    port_register[p].valid := false;
    undefine port_register[p].slice;
    undefine port_register[p].tag;
  end;
end;

ruleset s: Slice do
  rule "credit returns"
    credit_return[s] > 0
  ==>
  begin
    if credit[s] = QUEUE_DEPTH then
      error "credit returned to a full count";
    end;
    credit[s] := credit[s] + 1;
    credit_return[s] := credit_return[s] - 1;
  end;
end;

-- issue reserves the reply slot
ruleset s: Slice do
  rule "issue"
    slices_clocked() & queue_count[s] > 0 & reply_count[s] < REPLY_DEPTH
  ==>
  begin
    reply[s][reply_count[s]] := queue[s][0];
    reply_count[s] := reply_count[s] + 1;
    for i := 0 to QUEUE_DEPTH-2 do
      queue[s][i] := queue[s][i+1];
    end;
    undefine queue[s][QUEUE_DEPTH-1];
    queue_count[s] := queue_count[s] - 1;
    if credit_return[s] = QUEUE_DEPTH then
      error "credit return overflow";
    end;
    credit_return[s] := credit_return[s] + 1;
  end;
end;

ruleset s: Slice do
  rule "complete"
    slices_clocked() & completed[s] < reply_count[s]
  ==>
  begin
    completed[s] := completed[s] + 1;
  end;
end;

-- merge pop for the head reply
ruleset s: Slice do
  rule "pop"
    slices_clocked() & completed[s] > 0
    & reply[s][0].seq = expected_copy[s][reply[s][0].port]
    & !stopped(reply[s][0].port)
  ==>
  var p: Port;
  begin
    p := reply[s][0].port;
    if pulse[p] then
      error "second delivery pulse before the copies advanced";
    end;
    pulse[p] := true;
    if path_count[p] = PATH_DEPTH then
      error "reply path overflow";
    end;
    path[p][path_count[p]] := reply[s][0].tag;
    path_count[p] := path_count[p] + 1;
    for i := 0 to REPLY_DEPTH-2 do
      reply[s][i] := reply[s][i+1];
    end;
    undefine reply[s][REPLY_DEPTH-1];
    reply_count[s] := reply_count[s] - 1;
    completed[s] := completed[s] - 1;
  end;
end;

-- the ORed pulse advances every copy on one edge
ruleset p: Port do
  rule "copies advance"
    pulse[p]
  ==>
  begin
    for s: Slice do
      expected_copy[s][p] := (expected_copy[s][p] + 1) % SEQ_COUNT;
    end;
    pulse[p] := false;
  end;
end;

-- west output stage
-- The pulse reaches the copies one edge after the pop and the reply needs two
-- more to reach the port, so delivery waits for the copies. Without this a new
-- request can reuse the sequence number that a stale copy still expects.
ruleset p: Port do
  rule "deliver"
    path_count[p] > 0 & reply_ready[p] & !pulse[p]
  ==>
  begin
    if outstanding[p] = 0 then
      error "reply delivered with nothing owed";
    end;
    if path[p][0] != expect_tag[p] then
      error "reply delivered out of acceptance order";
    end;
    expect_tag[p] := (expect_tag[p] + 1) % TAG_COUNT;
    outstanding[p] := outstanding[p] - 1;
    for i := 0 to PATH_DEPTH-1 do
      if i + 1 < PATH_DEPTH then path[p][i] := path[p][i+1]; end;
    end;
    undefine path[p][PATH_DEPTH-1];
    path_count[p] := path_count[p] - 1;
  end;
end;

ruleset p: Port do
  rule "reply ready falls"
    reply_ready[p]
  ==>
  begin
    reply_ready[p] := false;
  end;

  rule "reply ready rises"
    !reply_ready[p]
  ==>
  begin
    reply_ready[p] := true;
  end;
end;

-- chip side of the sleep handshake
rule "sleep request rises"
  !sleep_request & !sleep_ack
==>
begin
  sleep_request := true;
end;

rule "sleep request falls"
  sleep_request
==>
begin
  sleep_request := false;
end;

rule "sleep request synchronized"
  sleep_seen != sleep_request
==>
begin
  sleep_seen := sleep_request;
  if sleep_seen then
    for p: Port do
      request_ready[p] := false;
    end;
  elsif power = RUNNING then
    for p: Port do
      request_ready[p] := true;
    end;
  end;
end;

rule "sleep acknowledge"
  sleep_seen & power = RUNNING & forall p: Port do outstanding[p] = 0 end
==>
begin
  if requests_inside() != 0 then
    error "sleep acknowledge with a request inside";
  end;
  power := ASLEEP;
  sleep_ack := true;
end;

rule "wake and reset slices"
  !sleep_seen & power = ASLEEP
==>
begin
  reset_slices();
  power := WAKING;
end;

rule "clamps released"
  power = WAKING
==>
begin
  power := RUNNING;
  sleep_ack := false;
  for p: Port do
    request_ready[p] := true;
  end;
end;

invariant "asleep with a request inside"
  power != RUNNING -> requests_inside() = 0;

invariant "sleep acknowledge with a request inside"
  sleep_ack -> requests_inside() = 0;

invariant "nothing in flight but something owed"
  requests_inside() = 0 -> forall p: Port do outstanding[p] = 0 end;

invariant "outstanding count matches requests inside"
  forall p: Port do outstanding[p] = requests_of(p) end;

liveness "every accepted request can be answered"
  forall p: Port do outstanding[p] = 0 end;

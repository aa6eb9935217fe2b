-- L1 line protocol of the load-store unit, at the level of messages

-- One id more than the response buffer holds lets the buffer fill while
-- the L1 still presents a response. One register-file entry more than the
-- ids lets a store be issued behind three outstanding loads.
const
  ENTRIES: 3;
  LINES: 2;
  REQUEST_DEPTH: 2;
  BUFFER_DEPTH: 2;
  L1_DEPTH: 3;
  RF_ENTRIES: 4;

type
  id_t: scalarset(ENTRIES);
  line_t: scalarset(LINES);
  entry_state_t: enum { Free, Waiting, Answered };

  entry_t: record
    state: entry_state_t;
    line: line_t;
    expected: boolean;
  end;

  request_t: record
    store: boolean;
    id: id_t;
    line: line_t;
    value: boolean;
  end;

  response_t: record
    id: id_t;
    line: line_t;
    value: boolean;
  end;

var
  -- block
  pending: array [id_t] of entry_t;
  request_queue: array [0 .. REQUEST_DEPTH - 1] of request_t;
  request_count: 0 .. REQUEST_DEPTH;
  buffer: array [0 .. BUFFER_DEPTH - 1] of response_t;
  buffer_count: 0 .. BUFFER_DEPTH;
  credits: 0 .. RF_ENTRIES;
  program_memory: array [line_t] of boolean;

  -- L1
  memory: array [line_t] of boolean;
  l1_loads: array [0 .. L1_DEPTH - 1] of response_t;
  l1_count: 0 .. L1_DEPTH;
  l1rsp_valid: boolean;
  l1rsp: response_t;

  -- register file
  rf_held: 0 .. RF_ENTRIES;
  rf_uncredited: 0 .. RF_ENTRIES;

  reset_used: boolean;

-- Queue operations

procedure push_load(id: id_t; line: line_t);
begin
  request_queue[request_count].store := false;
  request_queue[request_count].id := id;
  request_queue[request_count].line := line;
  request_count := request_count + 1;
end;

procedure push_store(line: line_t; value: boolean);
begin
  request_queue[request_count].store := true;
  request_queue[request_count].line := line;
  request_queue[request_count].value := value;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0 .. REQUEST_DEPTH - 2 do
    request_queue[i] := request_queue[i + 1];
  end;
  undefine request_queue[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure pop_buffer();
begin
  for i: 0 .. BUFFER_DEPTH - 2 do
    buffer[i] := buffer[i + 1];
  end;
  undefine buffer[BUFFER_DEPTH - 1];
  buffer_count := buffer_count - 1;
end;

procedure remove_l1_load(slot: 0 .. L1_DEPTH - 1);
begin
  for i: 0 .. L1_DEPTH - 2 do
    if i >= slot then
      l1_loads[i] := l1_loads[i + 1];
    end;
  end;
  undefine l1_loads[L1_DEPTH - 1];
  l1_count := l1_count - 1;
end;

procedure free_entry(id: id_t);
begin
  pending[id].state := Free;
  undefine pending[id].line;
  undefine pending[id].expected;
end;

-- Reset state of every agent; memory keeps its contents

procedure reset_all();
begin
  for id: id_t do
    free_entry(id);
  end;
  undefine request_queue;
  request_count := 0;
  undefine buffer;
  buffer_count := 0;
  credits := 0;
  undefine l1_loads;
  l1_count := 0;
  l1rsp_valid := false;
  undefine l1rsp;
  rf_held := 0;
  rf_uncredited := RF_ENTRIES;

  -- Stores lost in flight are simply not done, so program order restarts
  -- from what the L1 holds.
  for line: line_t do
    program_memory[line] := memory[line];
  end;
end;

startstate "power on"
begin
  for line: line_t do
    memory[line] := false;
  end;
  reset_all();
  reset_used := false;
end;

-- Block: issue

ruleset id: id_t; line: line_t do
  rule "issue load group"
    pending[id].state = Free & credits > 0 & request_count < REQUEST_DEPTH
  ==>
  begin
    pending[id].state := Waiting;
    pending[id].line := line;
    pending[id].expected := program_memory[line];
    credits := credits - 1;
    push_load(id, line);
  end;
end;

-- Every store writes the complement of the line's value, so that a load
-- which misses a store, or sees one issued after it, reads a wrong value.
ruleset line: line_t do
  rule "issue store group"
    credits > 0 & request_count < REQUEST_DEPTH
  ==>
  begin
    program_memory[line] := !program_memory[line];
    push_store(line, program_memory[line]);
  end;
end;

rule "issue shared beat"
  credits > 0
==>
begin
  assert rf_held + rf_uncredited < RF_ENTRIES "beat without a credited register-file entry";
  credits := credits - 1;
  rf_held := rf_held + 1;
end;

-- L1: accept in order, answer in any order

rule "l1 accepts request"
  request_count > 0 & !l1rsp_valid
==>
var request: request_t;
begin
  request := request_queue[0];
  if request.store then
    memory[request.line] := request.value;
  else
    for i: 0 .. L1_DEPTH - 1 do
      if i < l1_count then
        assert l1_loads[i].id != request.id "id reused while outstanding";
      end;
    end;
    assert l1_count < L1_DEPTH "L1 holds more loads than ids exist";
    l1_loads[l1_count].id := request.id;
    l1_loads[l1_count].line := request.line;
    l1_loads[l1_count].value := memory[request.line];
    l1_count := l1_count + 1;
  end;
  pop_request();
end;

ruleset slot: 0 .. L1_DEPTH - 1 do
  rule "l1 presents response"
    !l1rsp_valid & slot < l1_count
  ==>
  begin
    l1rsp := l1_loads[slot];
    l1rsp_valid := true;
    remove_l1_load(slot);
  end;
end;

-- Block: response buffer and line return

rule "block takes response"
  l1rsp_valid & buffer_count < BUFFER_DEPTH
==>
begin
  assert pending[l1rsp.id].state = Waiting "response without a request";
  pending[l1rsp.id].state := Answered;
  buffer[buffer_count] := l1rsp;
  buffer_count := buffer_count + 1;
  l1rsp_valid := false;
  undefine l1rsp;
end;

rule "line return"
  buffer_count > 0
==>
var response: response_t;
begin
  response := buffer[0];
  assert pending[response.id].state = Answered "line return without a buffered response";
  assert pending[response.id].line = response.line "beat carries another line";
  assert pending[response.id].expected = response.value "beat carries stale or early data";
  assert rf_held + rf_uncredited < RF_ENTRIES "beat without a credited register-file entry";
  rf_held := rf_held + 1;
  free_entry(response.id);
  pop_buffer();
end;

-- Register file

rule "register file frees entry"
  rf_held > 0
==>
begin
  rf_held := rf_held - 1;
  rf_uncredited := rf_uncredited + 1;
end;

rule "register file returns credit"
  rf_uncredited > 0
==>
begin
  assert credits < RF_ENTRIES "more credits than register-file entries";
  rf_uncredited := rf_uncredited - 1;
  credits := credits + 1;
end;

-- Reset of the block, the L1 and the register file together. One reset a
-- run keeps the drain property meaningful, because a free reset would make
-- every state reach the idle state.

rule "reset in mid-traffic"
  !reset_used
==>
begin
  reset_all();
  reset_used := true;
end;

-- Ownership

function copies(id: id_t): 0 .. REQUEST_DEPTH + L1_DEPTH + 1 + BUFFER_DEPTH;
var count: 0 .. REQUEST_DEPTH + L1_DEPTH + 1 + BUFFER_DEPTH;
begin
  count := 0;
  for i: 0 .. REQUEST_DEPTH - 1 do
    if i < request_count & !request_queue[i].store then
      if request_queue[i].id = id then count := count + 1; end;
    end;
  end;
  for i: 0 .. L1_DEPTH - 1 do
    if i < l1_count then
      if l1_loads[i].id = id then count := count + 1; end;
    end;
  end;
  if l1rsp_valid then
    if l1rsp.id = id then count := count + 1; end;
  end;
  for i: 0 .. BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].id = id then count := count + 1; end;
    end;
  end;
  return count;
end;

function busy_entries(): 0 .. ENTRIES;
var count: 0 .. ENTRIES;
begin
  count := 0;
  for id: id_t do
    if pending[id].state != Free then count := count + 1; end;
  end;
  return count;
end;

invariant "an id is held by exactly one message or buffer entry"
  forall id: id_t do
    copies(id) = (pending[id].state = Free ? 0 : 1)
  end;

invariant "an answered entry has its response in the buffer"
  forall id: id_t do
    pending[id].state = Answered
    -> exists i: 0 .. BUFFER_DEPTH - 1 do i < buffer_count & buffer[i].id = id end
  end;

-- Credits

invariant "every register-file entry is counted once"
  credits + rf_held + rf_uncredited + busy_entries() = RF_ENTRIES;

-- Order

invariant "memory follows program order when idle"
  request_count = 0 -> forall line: line_t do memory[line] = program_memory[line] end;

-- Deadlock

liveness "the protocol can always drain"
  request_count = 0 & buffer_count = 0 & l1_count = 0 & !l1rsp_valid
  & rf_held = 0 & rf_uncredited = 0 & credits = RF_ENTRIES;

-- Issue stage of the load-store unit, one rule firing per clock cycle

const
  MAX_ENTRIES: 3;
  MAX_CREDITS: 4;
  INPUT_DEPTH: 3;
  REQUEST_DEPTH: 2;
  BUFFER_DEPTH: 2;
  ALIGN_DELAY: 4;
  RESET_CYCLES: 3;

  -- A refused return stops new requests, so it waits for the passes of at
  -- most three instructions, after the cycle of the buffer's head lookup.
  -- The longest wait is an atomic, a global store and a second atomic (the
  -- store fills the bubble that would otherwise free the slot).
  RETURN_LIMIT: 8;

type
  line_t: scalarset(2);
  id_t: scalarset(MAX_ENTRIES);
  op_t: enum { LoadShared, StoreShared, Atomic, LoadGlobal, StoreGlobal };
  shared_choice_t: enum { SharedLoad, SharedStore, SharedAtomic };
  global_choice_t: enum { GlobalLoadOne, GlobalLoadTwo, GlobalStore };

  instruction_t: record
    op: op_t;
    lines: 1 .. 2;
    line: array [0 .. 1] of line_t;
  end;

  entry_t: record
    busy: boolean;
    outstanding: boolean;
    line: line_t;
    expected: boolean;
  end;

  request_t: record
    store: boolean;
    id: id_t;
    line: line_t;
    value: boolean;
    filled: boolean;
  end;

  response_t: record
    id: id_t;
    line: line_t;
  end;

  l1_load_t: record
    valid: boolean;
    line: line_t;
  end;

var
  -- sizes of this run
  entries: 1 .. MAX_ENTRIES;
  rf_size: 1 .. MAX_CREDITS;

  -- reset stages
  rst_q1: boolean;
  rst_q2: boolean;
  reset_low: 0 .. RESET_CYCLES;
  reset_used: boolean;

  -- handshake registers
  req_ready: boolean;
  l1req_valid: boolean;
  l1rsp_ready: boolean;

  -- stage 1: entries are counted, and an entry's instruction is chosen
  -- when it is compared, since nothing reads it earlier
  input_count: 0 .. INPUT_DEPTH;
  credits: 0 .. MAX_CREDITS;

  -- stage 2
  compared: boolean;
  head: instruction_t;
  progress: 0 .. 1;
  sram_busy: boolean;
  pending: array [id_t] of entry_t;
  request_queue: array [0 .. REQUEST_DEPTH - 1] of request_t;
  request_count: 0 .. REQUEST_DEPTH;
  align_pipe: array [0 .. ALIGN_DELAY - 1] of boolean;
  l1req: request_t;
  buffer: array [0 .. BUFFER_DEPTH - 1] of response_t;
  buffer_count: 0 .. BUFFER_DEPTH;
  return_offered: boolean;

  -- checker state, and this state's compare decision kept for the guards
  beat_open: boolean;
  program_memory: array [line_t] of boolean;
  return_wait: 0 .. RETURN_LIMIT;
  compare_due: boolean;

  -- L1
  memory: array [line_t] of boolean;
  l1_loads: array [id_t] of l1_load_t;
  l1rsp_valid: boolean;
  l1rsp: response_t;

  -- register file: entries that hold a beat or wait to be credited
  rf_owed: 0 .. MAX_CREDITS;

-- Reset of each stage

procedure reset_stage1();
begin
  input_count := 0;
  credits := 0;
end;

procedure reset_stage2();
begin
  compared := false;
  undefine head;
  undefine progress;
  sram_busy := false;
  for id: id_t do
    pending[id].busy := false;
    pending[id].outstanding := false;
    undefine pending[id].line;
    undefine pending[id].expected;
  end;
  undefine request_queue;
  request_count := 0;
  for i: 0 .. ALIGN_DELAY - 1 do
    align_pipe[i] := false;
  end;
  undefine l1req;
  undefine buffer;
  buffer_count := 0;
  return_offered := false;
  beat_open := false;
  undefine return_wait;

  -- A store lost in the reset is not done, so program order restarts from
  -- the L1's contents.
  for line: line_t do
    program_memory[line] := memory[line];
  end;
end;

procedure reset_environment();
begin
  for id: id_t do
    l1_loads[id].valid := false;
    undefine l1_loads[id].line;
  end;
  l1rsp_valid := false;
  undefine l1rsp;
  rf_owed := rf_size;
end;

-- Queue operations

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
  for i: 0 .. BUFFER_DEPTH - 1 do
    if i + 1 < BUFFER_DEPTH then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[BUFFER_DEPTH - 1];
  buffer_count := buffer_count - 1;
end;

function busy_entries(): 0 .. MAX_ENTRIES;
var count: 0 .. MAX_ENTRIES;
begin
  count := 0;
  for id: id_t do
    if pending[id].busy then count := count + 1; end;
  end;
  return count;
end;

-- Free entries hold nothing, so the choice among them only renames ids.
function free_entry(): id_t;
begin
  for id: id_t do
    if !pending[id].busy then
      return id;
    end;
  end;
  error "no free pending entry";
end;

-- Issue slot decisions, shared by the cycle rule's guard and body

function instruction_can_issue(): boolean;
begin
  if !rst_q1 | !rst_q2 | !compared then
    return false;
  end;
  switch head.op
    case LoadShared, StoreShared:
      return credits > 0 & !sram_busy;
    case Atomic:
      return !sram_busy & (progress > 0 | credits > 0);
    case LoadGlobal:
      return busy_entries() < entries & credits > 0 & request_count < REQUEST_DEPTH;
    case StoreGlobal:
      return credits > 0 & request_count < REQUEST_DEPTH;
  end;
end;

function head_retires(): boolean;
begin
  if !instruction_can_issue() then
    return false;
  end;
  switch head.op
    case LoadShared, StoreShared:
      return true;
    case Atomic:
      return progress = 1;
  else
    return progress + 1 = head.lines;
  end;
end;

-- The compare stage works on the entry that issues next. It is held off
-- while stage 1 resets, because that clears the entry and stage 2 follows
-- into reset one cycle later.
function compare_now(): boolean;
begin
  if !rst_q1 | !rst_q2 then
    return false;
  end;
  if compared then
    return input_count >= 2 & head_retires();
  end;
  return input_count >= 1;
end;

-- Values are only compared and inverted, so inverting every value of one
-- line gives an equivalent state. Each line is inverted so that the L1
-- holds false, which keeps equal states from differing by their values.
procedure normalize_values();
begin
  for line: line_t do
    if memory[line] then
      memory[line] := false;
      program_memory[line] := !program_memory[line];
      for id: id_t do
        if pending[id].busy then
          if pending[id].line = line & !isundefined(pending[id].expected) then
            pending[id].expected := !pending[id].expected;
          end;
        end;
      end;
      for i: 0 .. REQUEST_DEPTH - 1 do
        if i < request_count then
          if request_queue[i].store & request_queue[i].line = line then
            request_queue[i].value := !request_queue[i].value;
          end;
        end;
      end;
      if l1req_valid then
        if l1req.store & l1req.line = line then
          l1req.value := !l1req.value;
        end;
      end;
    end;
  end;
end;

-- One clock cycle

procedure clock(found: op_t; lines: 1 .. 2; first_line: line_t; accept: boolean;
                l1req_ready: boolean; present: boolean; answer: id_t;
                wb_credit: boolean; rst_n: boolean);
var
  issue: boolean;
  partial: boolean;
  line_return: boolean;
  return_refused: boolean;
  partition_pass: boolean;
  retire: boolean;
  new_compare: boolean;
  op: op_t;
  rmw: boolean;
  reserve: boolean;
  beat: boolean;
  allocate: boolean;
  align_issue: boolean;
  take: boolean;
  l1_accept: boolean;
  head_ready: boolean;
  filled: boolean;
  id: id_t;
  line: line_t;
  returned: response_t;
  taken: response_t;
  next_input_count: 0 .. INPUT_DEPTH;
begin
  take := l1rsp_valid & l1rsp_ready;
  l1_accept := l1req_valid & l1req_ready;
  issue := instruction_can_issue();
  retire := head_retires();
  new_compare := compare_now();
  partial := false;
  if rst_q2 & compared then
    op := head.op;
    partial := op = Atomic & progress > 0;
  end;

  -- A line return takes a slot in which the head issues nothing or only a
  -- global load group, which sends no pass to the partitions. It never
  -- takes one inside a partly issued shared instruction, because the
  -- writeback register still accumulates that instruction's lanes.
  line_return := false;
  if rst_q1 & rst_q2 & return_offered & !partial then
    line_return := true;
    if issue then
      line_return := op = LoadGlobal;
    end;
  end;
  return_refused := return_offered & !line_return;

  -- Shared load latency
  if rst_q1 & rst_q2 & compared then
    if op = LoadShared then
      assert issue | credits = 0 | sram_busy "conflict-free shared load delayed";
    end;
  end;

  -- Instruction pass
  rmw := false;
  reserve := false;
  beat := false;
  allocate := false;
  align_issue := false;
  partition_pass := issue;
  if issue then
    switch op
      case LoadShared:
        reserve := true;
        assert !beat_open "beat interleaved with another instruction's passes";
        beat := true;
      case StoreShared:
        assert !beat_open "pass inside another instruction's beat";
      case Atomic:
        rmw := true;
        if progress = 0 then
          reserve := true;
          assert !beat_open "beat interleaved with another instruction's passes";
          beat_open := true;
        else
          assert beat_open "last pass without its first";
          beat_open := false;
          beat := true;
        end;
      case LoadGlobal:
        line := head.line[progress];
        id := free_entry();
        reserve := true;
        allocate := true;
        partition_pass := false;
      case StoreGlobal:
        line := head.line[progress];
        program_memory[line] := !program_memory[line];
        align_issue := true;
    end;
  end;

  -- Line return pass
  if line_return then
    returned := buffer[0];
    assert pending[returned.id].busy & !pending[returned.id].outstanding
      "line return for an entry that is not waiting for it";
    assert pending[returned.id].line = returned.line "beat carries another line";
    assert !beat_open "line return inside an instruction's beat";
    assert !partition_pass "line return and a partition pass in one cycle";
    beat := true;
  end;

  -- Register file
  if rst_n then
    if wb_credit then
      rf_owed := rf_owed - 1;
    end;
    if beat then
      assert rf_owed < rf_size "beat without a credited register-file entry";
      rf_owed := rf_owed + 1;
    end;
  end;

  -- L1: a load reads the line as it is at acceptance
  if l1_accept then
    if l1req.store then
      memory[l1req.line] := l1req.value;
    else
      assert pending[l1req.id].busy & pending[l1req.id].outstanding
        "request for an entry not owned";
      assert !l1_loads[l1req.id].valid "id reused while outstanding";
      if l1rsp_valid & !take then
        assert l1rsp.id != l1req.id "id reused while outstanding";
      end;
      assert memory[l1req.line] = pending[l1req.id].expected
        "load misses an earlier store or sees a later one";
      undefine pending[l1req.id].expected;
      l1_loads[l1req.id].valid := true;
      l1_loads[l1req.id].line := l1req.line;
    end;
  end;
  if take then
    taken := l1rsp;
    l1rsp_valid := false;
    undefine l1rsp;
  end;
  if present then
    l1rsp.id := answer;
    l1rsp.line := l1_loads[answer].line;
    l1rsp_valid := true;
    l1_loads[answer].valid := false;
    undefine l1_loads[answer].line;
  end;
  if !rst_n then
    reset_environment();
  end;

  -- Stage 2 registers
  if !rst_q2 then
    reset_stage2();
  else
    -- compare register
    if new_compare then
      compared := true;
      progress := 0;
      undefine head;
      head.op := found;
      if found = LoadGlobal | found = StoreGlobal then
        head.lines := lines;
        head.line[0] := first_line;
        if lines = 2 then
          for other: line_t do
            if other != first_line then
              head.line[1] := other;
            end;
          end;
        end;
      end;
    elsif retire then
      compared := false;
      undefine head;
      undefine progress;
    elsif issue & (op = Atomic | op = LoadGlobal | op = StoreGlobal) then
      progress := progress + 1;
    end;
    sram_busy := rmw;

    -- pending table
    if allocate then
      pending[id].busy := true;
      pending[id].outstanding := true;
      pending[id].line := line;
      pending[id].expected := program_memory[line];
    end;
    -- The pending table reads the entry that heads the buffer in the next
    -- cycle, and the return is offered once that read is done.
    if line_return then
      return_offered := buffer_count > 1;
      pending[returned.id].busy := false;
      undefine pending[returned.id].line;
      undefine pending[returned.id].expected;
      pop_buffer();
    else
      return_offered := buffer_count > 0;
    end;

    -- response buffer: the id is checked, and stops being outstanding,
    -- when the response is taken
    if take then
      assert pending[taken.id].busy & pending[taken.id].outstanding "response without a request";
      pending[taken.id].outstanding := false;
      assert buffer_count < BUFFER_DEPTH "response buffer overflow";
      buffer[buffer_count] := taken;
      buffer_count := buffer_count + 1;
    end;

    -- Cycles since the last line return while a response is buffered. The
    -- cycle in which stage 1 is in reset and holds the issue stage is not
    -- counted, because stage 2 clears the buffer in the next one.
    if buffer_count = 0 then
      undefine return_wait;
    elsif line_return | isundefined(return_wait) then
      return_wait := 0;
    elsif rst_q1 then
      assert return_wait < RETURN_LIMIT "buffered response starved of the issue slot";
      return_wait := return_wait + 1;
    end;

    -- aligned store data fills the oldest unfilled store entry
    if align_pipe[ALIGN_DELAY - 1] then
      filled := false;
      for i: 0 .. REQUEST_DEPTH - 1 do
        if !filled & i < request_count then
          if request_queue[i].store & !request_queue[i].filled then
            request_queue[i].filled := true;
            filled := true;
          end;
        end;
      end;
      assert filled "aligned data without a store entry";
    end;
    for i := ALIGN_DELAY - 1 to 1 by -1 do
      align_pipe[i] := align_pipe[i - 1];
    end;
    align_pipe[0] := align_issue;

    -- request queue and L1 output register
    head_ready := false;
    if request_count > 0 then
      head_ready := !request_queue[0].store | request_queue[0].filled;
    end;
    if head_ready & (!l1req_valid | l1_accept) then
      l1req := request_queue[0];
      l1req_valid := true;
      pop_request();
    elsif l1_accept then
      l1req_valid := false;
      undefine l1req;
    end;
    if allocate | align_issue then
      assert request_count < REQUEST_DEPTH "request queue overflow";
      request_queue[request_count].store := align_issue;
      request_queue[request_count].line := line;
      if allocate then
        request_queue[request_count].id := id;
        request_queue[request_count].filled := true;
      else
        request_queue[request_count].value := program_memory[line];
        request_queue[request_count].filled := false;
      end;
      request_count := request_count + 1;
    end;
  end;

  -- Stage 1 registers
  next_input_count := 0;
  if !rst_q1 then
    reset_stage1();
  else
    if retire then
      input_count := input_count - 1;
    end;
    if accept then
      assert input_count < INPUT_DEPTH "input queue overflow";
      input_count := input_count + 1;
    end;
    next_input_count := input_count;
    if wb_credit then
      assert credits < rf_size "more credits than register-file entries";
      credits := credits + 1;
    end;
    if reserve then
      credits := credits - 1;
    end;
  end;

  -- Handshake registers take the pin directly, and the ready outputs rise
  -- only once every stage is out of reset. A refused line return holds
  -- req_ready low in the next cycle, so the queue drains and frees the slot.
  if !rst_n then
    req_ready := false;
    l1req_valid := false;
    l1rsp_ready := false;
  else
    req_ready := rst_q1 & rst_q2 & next_input_count < INPUT_DEPTH & !return_refused;
    l1rsp_ready := rst_q1 & rst_q2 & buffer_count < BUFFER_DEPTH;
  end;

  -- Reset pin stages
  if rst_n then
    reset_low := 0;
  else
    reset_used := true;
    if reset_low < RESET_CYCLES then
      reset_low := reset_low + 1;
    end;
  end;
  rst_q2 := rst_q1;
  rst_q1 := rst_n;
  normalize_values();
  compare_due := compare_now();
end;

-- Start in the first cycle after reset, with every stage cleared and the
-- register file still holding all its credits.

procedure start(entry_count: 1 .. MAX_ENTRIES; credit_count: 1 .. MAX_CREDITS);
begin
  entries := entry_count;
  rf_size := credit_count;
  for line: line_t do
    memory[line] := false;
  end;
  reset_stage1();
  reset_stage2();
  reset_environment();
  req_ready := false;
  l1req_valid := false;
  l1rsp_ready := false;
  rst_q1 := true;
  rst_q2 := false;
  reset_low := 0;
  reset_used := false;
  compare_due := compare_now();
end;

-- A two-line load needs more credits than exist.
startstate "one entry, one credit"
begin
  start(1, 1);
end;

-- Ids outnumber the response buffer, a store can follow three outstanding
-- loads, and the table fills before the credits run out.
startstate "three entries, four credits"
begin
  start(3, 4);
end;

-- Inputs of one cycle: a request offered while req_ready is high, the
-- instruction found by this cycle's compare, the L1's ready and the id it
-- answers, and the register file's credit pulse. The L1 refuses requests
-- while its response waits, and the register file pulses only from the
-- second cycle after the pin rises. Choices that matter only in some
-- cycles (a global instruction's first line, the id answered) have rules
-- of their own, so that other cycles are not repeated for each value.

function inputs_allowed(accept: boolean; l1req_ready: boolean; wb_credit: boolean): boolean;
begin
  return (accept -> req_ready)
    & (l1req_ready -> l1req_valid & !l1rsp_valid)
    & (wb_credit -> rst_q1 & rf_owed > 0);
end;

function answer_allowed(answer: id_t): boolean;
begin
  return l1_loads[answer].valid & (!l1rsp_valid | l1rsp_ready);
end;

function shared_choice(choice: shared_choice_t): boolean;
begin
  return choice = SharedLoad | compare_due;
end;

function shared_op(choice: shared_choice_t): op_t;
begin
  switch choice
    case SharedLoad:
      return LoadShared;
    case SharedStore:
      return StoreShared;
  else
    return Atomic;
  end;
end;

function global_op(choice: global_choice_t): op_t;
begin
  return choice = GlobalStore ? StoreGlobal : LoadGlobal;
end;

function global_lines(choice: global_choice_t): 1 .. 2;
begin
  return choice = GlobalLoadTwo ? 2 : 1;
end;

function pin_high_allowed(): boolean;
begin
  return reset_low = 0 | reset_low = RESET_CYCLES;
end;

function pin_low_allowed(): boolean;
begin
  return (reset_low = 0 & !reset_used) | (reset_low > 0 & reset_low < RESET_CYCLES);
end;

ruleset choice: shared_choice_t; accept: boolean; l1req_ready: boolean; wb_credit: boolean do
  rule "cycle"
    shared_choice(choice) & pin_high_allowed()
    & inputs_allowed(accept, l1req_ready, wb_credit)
  ==>
  var no_line: line_t;
  var no_answer: id_t;
  begin
    undefine no_line;
    undefine no_answer;
    clock(shared_op(choice), 1, no_line, accept, l1req_ready, false, no_answer, wb_credit, true);
  end;

  ruleset answer: id_t do
    rule "cycle with an L1 response"
      shared_choice(choice) & pin_high_allowed() & answer_allowed(answer)
      & inputs_allowed(accept, l1req_ready, wb_credit)
    ==>
    var no_line: line_t;
    begin
      undefine no_line;
      clock(shared_op(choice), 1, no_line, accept, l1req_ready, true, answer, wb_credit, true);
    end;
  end;
end;

ruleset choice: global_choice_t; first_line: line_t;
        accept: boolean; l1req_ready: boolean; wb_credit: boolean do
  rule "cycle comparing a global instruction"
    compare_due & pin_high_allowed()
    & inputs_allowed(accept, l1req_ready, wb_credit)
  ==>
  var no_answer: id_t;
  begin
    undefine no_answer;
    clock(global_op(choice), global_lines(choice), first_line, accept, l1req_ready,
          false, no_answer, wb_credit, true);
  end;

  ruleset answer: id_t do
    rule "cycle comparing a global instruction with an L1 response"
      compare_due & pin_high_allowed() & answer_allowed(answer)
      & inputs_allowed(accept, l1req_ready, wb_credit)
    ==>
    begin
      clock(global_op(choice), global_lines(choice), first_line, accept, l1req_ready,
            true, answer, wb_credit, true);
    end;
  end;
end;

-- The pin is low for exactly the minimum length, since a longer reset only
-- repeats the state reached once every stage is in reset. Transfers still
-- complete at the first low edge, because the handshake registers clear in
-- the cycle after it. The L1 and the register file are in reset and stay
-- silent.

ruleset choice: shared_choice_t; accept: boolean; l1req_ready: boolean do
  rule "cycle with reset asserted"
    shared_choice(choice) & pin_low_allowed()
    & inputs_allowed(accept, l1req_ready, false)
  ==>
  var no_line: line_t;
  var no_answer: id_t;
  begin
    undefine no_line;
    undefine no_answer;
    clock(shared_op(choice), 1, no_line, accept, l1req_ready, false, no_answer, false, false);
  end;
end;

ruleset choice: global_choice_t; first_line: line_t; accept: boolean; l1req_ready: boolean do
  rule "cycle with reset asserted comparing a global instruction"
    compare_due & pin_low_allowed()
    & inputs_allowed(accept, l1req_ready, false)
  ==>
  var no_answer: id_t;
  begin
    undefine no_answer;
    clock(global_op(choice), global_lines(choice), first_line, accept, l1req_ready,
          false, no_answer, false, false);
  end;
end;

-- Ownership

function copies(id: id_t): 0 .. REQUEST_DEPTH + 3 + BUFFER_DEPTH;
var count: 0 .. REQUEST_DEPTH + 3 + BUFFER_DEPTH;
begin
  count := 0;
  for i: 0 .. REQUEST_DEPTH - 1 do
    if i < request_count & !request_queue[i].store then
      if request_queue[i].id = id then count := count + 1; end;
    end;
  end;
  if l1req_valid & !l1req.store then
    if l1req.id = id then count := count + 1; end;
  end;
  if l1_loads[id].valid then
    count := count + 1;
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

function unfilled_stores(): 0 .. REQUEST_DEPTH;
var count: 0 .. REQUEST_DEPTH;
begin
  count := 0;
  for i: 0 .. REQUEST_DEPTH - 1 do
    if i < request_count then
      if request_queue[i].store & !request_queue[i].filled then count := count + 1; end;
    end;
  end;
  return count;
end;

function aligns_in_flight(): 0 .. ALIGN_DELAY;
var count: 0 .. ALIGN_DELAY;
begin
  count := 0;
  for i: 0 .. ALIGN_DELAY - 1 do
    if align_pipe[i] then count := count + 1; end;
  end;
  return count;
end;

-- These hold outside the reset sequence, during which the L1 and the
-- register file have already dropped what the block still holds.

invariant "an id is held by exactly one request, response or buffer entry"
  reset_low = 0 ->
  forall id: id_t do
    copies(id) = (pending[id].busy ? 1 : 0)
    & (pending[id].outstanding -> pending[id].busy)
    & (pending[id].busy & !pending[id].outstanding
       -> exists i: 0 .. BUFFER_DEPTH - 1 do i < buffer_count & buffer[i].id = id end)
  end;

invariant "no more entries are busy than the table holds"
  busy_entries() <= entries;

invariant "a line return is offered only for a buffered response"
  return_offered -> buffer_count > 0;

-- Credits

invariant "every register-file entry is counted once"
  reset_low = 0 ->
  credits + rf_owed + busy_entries() + (beat_open ? 1 : 0) = rf_size;

-- Data and order

invariant "each aligned slice has its store entry"
  aligns_in_flight() = unfilled_stores();

invariant "memory follows program order when no store is queued"
  (reset_low = 0 & request_count = 0 & !l1req_valid & aligns_in_flight() = 0)
  -> forall line: line_t do memory[line] = program_memory[line] end;

-- Latency: an entry never waits behind an idle compare register

invariant "an entry is compared in the cycle after it is written"
  (reset_low = 0 & rst_q1 & rst_q2)
  -> (compared -> input_count >= 1) & (!compared -> input_count <= 1);

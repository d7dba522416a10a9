const
  QUEUES: 3;
  INPUTS: 2;
  OUTPUTS: 2;
  LINK_DEPTH: 2;
  FIFO_DEPTH: 2;
  MAX_CELLS: 1;

  -- each fix can be switched off to reproduce its hazard
  FIX_EMPTY_GRANT: true;
  FIX_REANNOUNCE: true;

type
  queue_t: 0..QUEUES-1;
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  link_slot_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  fifo_slot_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  list_slot_t: 0..QUEUES-1;
  list_count_t: 0..QUEUES;
  cells_t: 0..MAX_CELLS;
  state_t: enum { IDLE, LISTED, LEAVING };

  message_t: record
    nonempty: boolean;
    queue: queue_t;
  end;

var
  -- input-port blocks
  cells: array [queue_t] of cells_t;
  announced: array [queue_t] of boolean;

  -- request links, crossbar and staging FIFOs
  link: array [input_t] of array [link_slot_t] of message_t;
  link_count: array [input_t] of link_count_t;
  crossbar_pointer: array [output_t] of input_t;
  fifo: array [output_t] of array [fifo_slot_t] of message_t;
  fifo_count: array [output_t] of fifo_count_t;

  -- arbiters
  state: array [queue_t] of state_t;
  list: array [output_t] of array [list_slot_t] of queue_t;
  list_count: array [output_t] of list_count_t;

  -- accepted grant on its way to the input
  grant_valid: array [output_t] of boolean;
  grant_queue: array [output_t] of queue_t;

  resets_left: 0..1;
  quiet: boolean;

-- queue 0 is input 0 to output 0, queue 1 input 0 to output 1, queue 2 input 1 to output 0
function input_of(q: queue_t): input_t;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function output_of(q: queue_t): output_t;
begin
  if q = 1 then
    return 1;
  end;
  return 0;
end;

procedure link_push(i: input_t; m: message_t);
begin
  link[i][link_count[i]] := m;
  link_count[i] := link_count[i] + 1;
end;

procedure link_take(i: input_t; slot: link_slot_t);
begin
  for k: link_slot_t do
    if k >= slot & k + 1 < link_count[i] then
      link[i][k] := link[i][k + 1];
    end;
  end;
  link_count[i] := link_count[i] - 1;
  undefine link[i][link_count[i]];
end;

procedure fifo_pop(o: output_t);
begin
  for k: fifo_slot_t do
    if k + 1 < fifo_count[o] then
      fifo[o][k] := fifo[o][k + 1];
    end;
  end;
  fifo_count[o] := fifo_count[o] - 1;
  undefine fifo[o][fifo_count[o]];
end;

procedure list_remove(o: output_t; position: list_slot_t);
begin
  for k: list_slot_t do
    if k >= position & k + 1 < list_count[o] then
      list[o][k] := list[o][k + 1];
    end;
  end;
  list_count[o] := list_count[o] - 1;
  undefine list[o][list_count[o]];
end;

procedure list_pop(o: output_t);
begin
  list_remove(o, 0);
end;

procedure list_push(o: output_t; q: queue_t);
begin
  list[o][list_count[o]] := q;
  list_count[o] := list_count[o] + 1;
end;

procedure clear_paths();
begin
  for i: input_t do
    for k: link_slot_t do
      undefine link[i][k];
    end;
    link_count[i] := 0;
  end;
  for o: output_t do
    for k: fifo_slot_t do
      undefine fifo[o][k];
    end;
    fifo_count[o] := 0;
    for k: list_slot_t do
      undefine list[o][k];
    end;
    list_count[o] := 0;
    crossbar_pointer[o] := 0;
    grant_valid[o] := false;
    undefine grant_queue[o];
  end;
  for q: queue_t do
    state[q] := IDLE;
  end;
end;

startstate
begin
  for q: queue_t do
    cells[q] := 0;
    announced[q] := false;
  end;
  clear_paths();
  resets_left := 1;
  quiet := false;
end;

-- input-port blocks
ruleset q: queue_t do
  rule "cell arrives"
    !quiet & cells[q] < MAX_CELLS
  ==>
  begin
    cells[q] := cells[q] + 1;
  end;
end;

ruleset q: queue_t do
  rule "input sends a status message"
    link_count[input_of(q)] < LINK_DEPTH & announced[q] != (cells[q] > 0)
  ==>
  var
    m: message_t;
  begin
    m.nonempty := cells[q] > 0;
    m.queue := q;
    link_push(input_of(q), m);
    announced[q] := m.nonempty;
  end;
end;

ruleset o: output_t do
  rule "grant reaches the input"
    grant_valid[o] & (FIX_EMPTY_GRANT | link_count[input_of(grant_queue[o])] < LINK_DEPTH)
  ==>
  var
    q: queue_t;
    m: message_t;
  begin
    q := grant_queue[o];
    if cells[q] > 0 then
      cells[q] := cells[q] - 1;
    elsif !FIX_EMPTY_GRANT then
      -- sends a second empty message for a queue it has already reported
      m.nonempty := false;
      m.queue := q;
      link_push(input_of(q), m);
      announced[q] := false;
    end;
    grant_valid[o] := false;
    undefine grant_queue[o];
  end;
end;

-- request crossbar, one message per output, round-robin over the inputs
ruleset o: output_t do
  rule "crossbar moves a message"
    fifo_count[o] < FIFO_DEPTH &
    exists i: input_t do
      link_count[i] > 0 &
      (output_of(link[i][0].queue) = o |
       link_count[i] > 1 & output_of(link[i][1].queue) = o)
    end
  ==>
  var
    i: input_t;
    found: boolean;
    slot: link_slot_t;
  begin
    found := false;
    i := crossbar_pointer[o];
    for step: input_t do
      if !found & link_count[i] > 0 then
        if output_of(link[i][0].queue) = o then
          found := true;
          slot := 0;
        elsif link_count[i] > 1 then
          if output_of(link[i][1].queue) = o then
            found := true;
            slot := 1;
          end;
        end;
      end;
      if !found then
        i := (i + 1) % INPUTS;
      end;
    end;
    fifo[o][fifo_count[o]] := link[i][slot];
    fifo_count[o] := fifo_count[o] + 1;
    link_take(i, slot);
    crossbar_pointer[o] := (i + 1) % INPUTS;
  end;
end;

-- arbiters
ruleset o: output_t do
  rule "arbiter takes a status message"
    fifo_count[o] > 0
  ==>
  var
    m: message_t;
  begin
    m := fifo[o][0];
    if m.nonempty then
      if state[m.queue] = LISTED then
        error "non-empty message for a LISTED queue";
      elsif state[m.queue] = IDLE then
        list_push(o, m.queue);
      end;
      state[m.queue] := LISTED;
    else
      if state[m.queue] != LISTED then
        error "empty message for a queue that is not LISTED";
      end;
      state[m.queue] := LEAVING;
    end;
    fifo_pop(o);
  end;
end;

ruleset o: output_t; last: boolean do
  rule "arbiter grant accepted"
    list_count[o] > 0 & !grant_valid[o] & state[list[o][0]] = LISTED
  ==>
  var
    q: queue_t;
  begin
    q := list[o][0];
    grant_valid[o] := true;
    grant_queue[o] := q;
    if last then
      list_pop(o);
      list_push(o, q);
    end;
  end;
end;

-- a LEAVING queue leaves at the head, or from the parking behind the tail
ruleset o: output_t; position: list_slot_t do
  rule "arbiter removes a LEAVING queue"
    position < list_count[o] & state[list[o][position]] = LEAVING
  ==>
  begin
    state[list[o][position]] := IDLE;
    list_remove(o, position);
  end;
end;

ruleset o: output_t do
  rule "arbiter empties its list"
    list_count[o] > 0 & forall q: queue_t do output_of(q) != o | state[q] != LISTED end
  ==>
  begin
    for q: queue_t do
      if output_of(q) = o then
        state[q] := IDLE;
      end;
    end;
    while list_count[o] > 0 do
      list_pop(o);
    end;
  end;
end;

-- the input-port blocks share the clk reset and announce every non-empty queue again
rule "clk reset"
  resets_left > 0 & !quiet
==>
begin
  clear_paths();
  if FIX_REANNOUNCE then
    for q: queue_t do
      announced[q] := false;
    end;
  end;
  resets_left := 0;
end;

-- liveness is judged from the states in which no more cells arrive
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

function in_flight(q: queue_t): boolean;
begin
  for i: input_t do
    for k: link_slot_t do
      if k < link_count[i] then
        if link[i][k].queue = q then
          return true;
        end;
      end;
    end;
  end;
  for o: output_t do
    for k: fifo_slot_t do
      if k < fifo_count[o] then
        if fifo[o][k].queue = q then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- only a drained system may stop, so a stuck state anywhere else is a deadlock
rule "drained"
  quiet & forall q: queue_t do cells[q] = 0 & !in_flight(q) end &
  forall o: output_t do !grant_valid[o] end
==>
begin
end;

function times_listed(q: queue_t): list_count_t;
var
  n: list_count_t;
begin
  n := 0;
  for o: output_t do
    for k: list_slot_t do
      if k < list_count[o] then
        if list[o][k] = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

ruleset q: queue_t do
  invariant "queue is in its own list once, or is IDLE"
    times_listed(q) = (state[q] = IDLE ? 0 : 1) &
    (times_listed(q) = 0 | exists k: list_slot_t do k < list_count[output_of(q)] & list[output_of(q)][k] = q end);
end;

ruleset q: queue_t do
  invariant "no backlogged queue is lost"
    in_flight(q) | announced[q] = (state[q] = LISTED);
end;

ruleset q: queue_t do
  liveness "every backlogged queue is drained"
    !quiet | cells[q] = 0;
end;

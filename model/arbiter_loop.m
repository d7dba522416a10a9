const
  QUEUES: 3;
  FIFO_DEPTH: 2;
  MAX_QUANTUM: 2;
  PARK_DEPTH: 2;

  -- the pass-disable bit changes on any edge, and register writes then go to two of the
  -- three queues, which keeps the run under five minutes
  PASS_DISABLE_FLIPS: true;
  WRITTEN_QUEUES: PASS_DISABLE_FLIPS ? 2 : QUEUES;

  -- each fix can be switched off to reproduce its hazard
  FIX_R4: true;
  FIX_R5: true;
  FIX_R7: true;
  FIX_HOLD_MESSAGE: true;
  FIX_CANCEL_UPDATE: true;
  FIX_READ_FORWARD: true;
  FIX_PARK_HOLD: true;
  FIX_UNPARK_EMPTY: true;
  FIX_UNPARK_READ: true;
  FIX_PASS_HOLD: true;
  FIX_FOLLOWER_LINK: true;
  FIX_FOLLOWER_QUANTUM: true;
  FIX_FOLLOWER_READ_FORWARD: true;
  FIX_FOLLOWER_CLEAR: true;
  FIX_FOLLOWER_P1_READ: true;

  -- parts of the pass disable, each can be switched off as well
  FIX_DISABLE_READY: true;
  FIX_DISABLE_ARRIVED: true;
  FIX_DISABLE_EMPTY: true;
  FIX_DISABLE_LOSS_COUNT: true;

type
  queue_t: 0..QUEUES-1;
  slot_t: 0..FIFO_DEPTH-1;
  count_t: 0..FIFO_DEPTH;
  length_t: 0..QUEUES;
  park_t: 0..PARK_DEPTH-1;
  park_count_t: 0..PARK_DEPTH;
  phase_t: 0..3;
  credit_t: 1..MAX_QUANTUM;
  state_t: enum { IDLE, LISTED, LEAVING };
  read_t: enum { NO_READ, HEAD_READ, FOLLOWER_READ };

  word_t: record
    next: queue_t;
    credit: credit_t;
    quantum: credit_t;
  end;

  message_t: record
    nonempty: boolean;
    queue: queue_t;
  end;

  sequence_t: array [queue_t] of queue_t;

var
  phase: phase_t;
  state: array [queue_t] of state_t;
  sram: array [queue_t] of word_t;

  -- pass-disable bit of this output, as held in the current cycle
  disable: boolean;

  -- list registers
  listed: boolean;
  head: queue_t;
  tail: queue_t;

  -- head word registers
  word_valid: boolean;
  word_address: queue_t;
  word: word_t;

  -- follower word registers
  follower_valid: boolean;
  follower_address: queue_t;
  follower: word_t;

  -- SRAM read data, in p0 from the p3 edge and in p2 from the p1 edge
  read_kind: read_t;
  read_address: queue_t;
  read_data: word_t;

  -- parked queues, oldest first
  parked: array [park_t] of queue_t;
  park_count: park_count_t;

  -- grant in flight
  grant_valid: boolean;
  grant_queue: queue_t;
  grant_last: boolean;
  removal: boolean;
  accepted: boolean;
  cancelled: boolean;

  fifo: array [slot_t] of message_t;
  fifo_count: count_t;

  config_pending: boolean;
  config_queue: queue_t;
  config_value: credit_t;

  -- input side and the list as it should be
  announced: array [queue_t] of boolean;
  quiet: boolean;
  ghost: sequence_t;
  ghost_count: length_t;

  -- history for the checks
  passed: boolean;
  passed_queue: queue_t;
  parked_waited: boolean;
  lost_for: array [queue_t] of boolean;

procedure ghost_push(q: queue_t);
begin
  ghost[ghost_count] := q;
  ghost_count := ghost_count + 1;
end;

-- appended queues go ahead of the parked ones
procedure ghost_append(q: queue_t);
var
  before: sequence_t;
  place: length_t;
begin
  before := ghost;
  place := ghost_count - park_count;
  for k: queue_t do
    if k = place then
      ghost[k] := q;
    elsif k > place & k <= ghost_count then
      ghost[k] := before[k - 1];
    end;
  end;
  ghost_count := ghost_count + 1;
end;

procedure ghost_remove(q: queue_t);
var
  found: boolean;
begin
  found := false;
  for k: queue_t do
    if k < ghost_count then
      if ghost[k] = q then
        found := true;
      end;
      if found & k + 1 < ghost_count then
        ghost[k] := ghost[k + 1];
      end;
    end;
  end;
  ghost_count := ghost_count - 1;
  undefine ghost[ghost_count];
end;

procedure ghost_pop();
begin
  for k: queue_t do
    if k + 1 < ghost_count then
      ghost[k] := ghost[k + 1];
    end;
  end;
  ghost_count := ghost_count - 1;
  undefine ghost[ghost_count];
end;

procedure park_remove(q: queue_t);
var
  found: boolean;
begin
  found := false;
  for k: park_t do
    if k < park_count then
      if parked[k] = q then
        found := true;
      end;
      if found & k + 1 < park_count then
        parked[k] := parked[k + 1];
      end;
    end;
  end;
  park_count := park_count - 1;
  undefine parked[park_count];
end;

function is_parked(q: queue_t): boolean;
begin
  return exists k: park_t do k < park_count & parked[k] = q end;
end;

function list_has_listed(): boolean;
begin
  return exists k: queue_t do state[k] = LISTED & !is_parked(k) end;
end;

function parked_behind_leaving(): boolean;
begin
  return listed & park_count > 0 & !list_has_listed();
end;

-- p0 check of a LEAVING head whose LISTED follower cannot be passed
function leaving_head_loses(): boolean;
begin
  if phase != 0 | !listed then
    return false;
  end;
  if head = tail | state[head] != LEAVING | isundefined(sram[head].next) then
    return false;
  end;
  return state[sram[head].next] = LISTED & (disable | read_kind != FOLLOWER_READ & !follower_valid);
end;

-- follower registers usable, and a follower read usable when it lands
function follower_ready(): boolean;
begin
  return follower_valid & !(disable & FIX_DISABLE_READY);
end;

function follower_arrived(): boolean;
begin
  return read_kind = FOLLOWER_READ & !(disable & FIX_DISABLE_ARRIVED);
end;

procedure fifo_pop();
begin
  for k: slot_t do
    if k + 1 < fifo_count then
      fifo[k] := fifo[k + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure write_link(address: queue_t; data: queue_t);
begin
  sram[address].next := data;
  if FIX_R5 & word_valid & word_address = address then
    word.next := data;
  end;
  if FIX_FOLLOWER_LINK & follower_valid & follower_address = address then
    follower.next := data;
  end;
  if FIX_FOLLOWER_READ_FORWARD & read_kind = FOLLOWER_READ & read_address = address then
    read_data.next := data;
  end;
end;

procedure tidy();
begin
  if !listed & FIX_CANCEL_UPDATE then
    undefine head;
    undefine tail;
  end;
  if !word_valid then
    undefine word_address;
    undefine word;
  end;
  if !follower_valid then
    undefine follower_address;
    undefine follower;
  end;
  if read_kind = NO_READ then
    undefine read_address;
    undefine read_data;
  end;
  if !passed then
    undefine passed_queue;
  end;
  for k: park_t do
    if k >= park_count then
      undefine parked[k];
    end;
  end;
  if !grant_valid then
    undefine grant_queue;
    undefine grant_last;
  end;
  if !config_pending then
    undefine config_queue;
    undefine config_value;
  end;
end;

startstate
begin
  phase := 0;
  disable := false;
  for q: queue_t do
    state[q] := IDLE;
    undefine sram[q].next;
    sram[q].credit := 1;
    sram[q].quantum := 1;
    announced[q] := false;
    undefine ghost[q];
  end;
  listed := false;
  word_valid := false;
  follower_valid := false;
  read_kind := NO_READ;
  park_count := 0;
  grant_valid := false;
  removal := false;
  accepted := false;
  cancelled := false;
  for k: slot_t do
    undefine fifo[k];
  end;
  fifo_count := 0;
  config_pending := false;
  quiet := false;
  ghost_count := 0;
  passed := false;
  parked_waited := false;
  for q: queue_t do
    lost_for[q] := false;
  end;
  tidy();
end;

ruleset q: 0..WRITTEN_QUEUES-1; value: credit_t do
  rule "register write request"
    !config_pending & !quiet
  ==>
  begin
    config_pending := true;
    config_queue := q;
    config_value := value;
  end;
end;

-- a register write of the bit lands on any edge
rule "pass disable flips"
  PASS_DISABLE_FLIPS
==>
begin
  disable := !disable;
end;

-- liveness is judged from the states in which the inputs have stopped
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

ruleset arrival: 0..QUEUES; take: boolean do
  rule "cycle"
    (arrival = QUEUES | !quiet & fifo_count < FIFO_DEPTH) & (take -> phase = 1 & grant_valid)
  ==>
  var
    emptying: boolean;
    clearing: boolean;
    waiting: boolean;
    cancel_now: boolean;
    slot_free: boolean;
    config_now: boolean;
    message: message_t;
    pop: boolean;
    append: boolean;
    relist: boolean;
    start_head: queue_t;
    start_tail: queue_t;
    start_listed: boolean;
    head_state: state_t;
    head_kept: boolean;
    leaves: boolean;
    moves: boolean;
    stale: boolean;
    unpark: boolean;
    unpark_queue: queue_t;
    held: boolean;
    old_head: queue_t;
    new_queue: queue_t;
    passing: boolean;
    follower_seen: boolean;
    next_queue: queue_t;
    next_word: word_t;
    read_head: queue_t;
    head_held: boolean;
    takes_follower: boolean;
    loaded: boolean;
  begin
    -- decisions from the registers at the start of the cycle, where a set bit
    -- empties only a list with nothing parked
    if FIX_UNPARK_EMPTY then
      emptying := listed & !list_has_listed() & !(disable & park_count > 0 & FIX_DISABLE_EMPTY);
    else
      emptying := (listed | park_count > 0) & forall k: queue_t do state[k] != LISTED end;
    end;
    clearing := emptying & park_count > 0;
    waiting := parked_behind_leaving() & !disable;
    if phase = 0 then
      for q: queue_t do
        lost_for[q] := leaving_head_loses() & !disable & state[q] = LISTED & !is_parked(q);
      end;
    end;
    passed := false;
    loaded := false;
    cancel_now := cancelled | (emptying & phase = 2);
    slot_free := phase = 1 | phase = 2;
    config_now := config_pending & slot_free;
    start_listed := listed;
    if isundefined(tail) then
      undefine start_tail;
    else
      start_tail := tail;
    end;
    if listed then
      start_head := head;
      head_state := state[head];
    else
      undefine start_head;
      undefine head_state;
    end;
    head_kept := listed & word_valid & word_address = start_head;

    -- With the bit clear, a LEAVING head that is also the tail and leaves in p2 holds the list's
    -- last entry, so the list has no LISTED queue and is emptied on that edge. The arbiter's own
    -- removal of the only entry (remove_alone) is then never taken.
    if phase = 2 & !disable & start_listed & start_head = start_tail & head_state != LISTED
       & (grant_valid & !cancelled & accepted & grant_last | removal) & !emptying then
      error "a LEAVING head that is also the tail leaves in p2 without an emptying";
    end;

    -- p0: a LEAVING head is passed when its follower is LISTED and its word is held
    passing := false;
    follower_seen := false;
    if phase = 0 & start_listed & !emptying & head_state = LEAVING & start_head != start_tail then
      if follower_arrived() then
        follower_seen := true;
        next_queue := read_address;
        next_word := read_data;
      elsif follower_ready() then
        follower_seen := true;
        next_queue := follower_address;
        next_word := follower;
      end;
      if follower_seen then
        passing := state[next_queue] = LISTED;
      end;
    end;
    if passing & disable then
      error "pass made while the bit is set";
    end;

    -- p2 removal and end of turn of the head
    leaves := false;
    moves := false;
    stale := false;
    if phase = 2 then
      if grant_valid & accepted & grant_last then
        if cancel_now then
          stale := !FIX_CANCEL_UPDATE;
        elsif head_state = LEAVING then
          leaves := true;
        else
          moves := true;
        end;
      elsif !grant_valid & removal & listed & !cancel_now then
        leaves := !FIX_R7 | head_state = LEAVING;
      end;
    end;

    -- oldest parked queue leaves when the parking is full (p0), or when the head
    -- would leave or stay alone (p2, dropped again below by an append)
    unpark := false;
    if park_count > 0 & !emptying then
      if phase = 0 then
        unpark := park_count = PARK_DEPTH;
      elsif phase = 2 then
        unpark := (moves | leaves) & start_tail = start_head;
      end;
    end;
    if unpark | clearing then
      unpark_queue := parked[0];
    else
      undefine unpark_queue;
    end;

    -- follower word read on the p1 edge lands in the registers on the p2 edge
    if phase = 2 & follower_arrived() then
      follower := read_data;
      follower_address := read_address;
      follower_valid := true;
      loaded := true;
    end;
    if phase = 2 then
      read_kind := NO_READ;
    end;

    -- p1 edge reads a follower that is still not held
    if phase = 1 & FIX_FOLLOWER_P1_READ & !emptying & head_kept & start_head != start_tail then
      if !isundefined(word.next) & !(follower_ready() & follower_address = word.next) then
        read_address := word.next;
        read_data := sram[word.next];
        read_kind := FOLLOWER_READ;
      end;
    end;

    -- staging FIFO head
    pop := false;
    append := false;
    relist := false;
    held := false;
    if fifo_count > 0 then
      message := fifo[0];
      -- a queue that enters or leaves the parking on this edge takes its message a cycle later
      if unpark | clearing then
        held := FIX_PARK_HOLD & message.queue = unpark_queue;
      end;
      if moves | leaves then
        if message.queue = start_head then
          held := FIX_PARK_HOLD;
        end;
      end;
      if passing & message.queue = start_head then
        held := FIX_PASS_HOLD;
      end;
      if held then
        pop := false;
      elsif message.nonempty then
        if state[message.queue] = LISTED then
          error "non-empty message for a LISTED queue";
        elsif state[message.queue] = IDLE then
          append := slot_free & !config_now & !(FIX_HOLD_MESSAGE & emptying);
          pop := append;
        else
          relist := !(FIX_HOLD_MESSAGE & (emptying | (leaves & message.queue = head)));
          pop := relist;
        end;
      else
        if state[message.queue] != LISTED then
          error "empty message for a queue that is not LISTED";
        end;
        if is_parked(message.queue) then
          state[message.queue] := IDLE;
          park_remove(message.queue);
          ghost_remove(message.queue);
        else
          state[message.queue] := LEAVING;
        end;
        pop := true;
      end;
    end;

    -- list emptied in one cycle, the oldest parked queue becoming head and tail
    if emptying then
      for k: queue_t do
        if state[k] = LEAVING then
          state[k] := IDLE;
        end;
      end;
      listed := false;
      if FIX_CANCEL_UPDATE then
        for k: queue_t do
          undefine sram[k].next;
        end;
        if word_valid then
          undefine word.next;
        end;
      end;
      if clearing then
        while ghost_count > park_count do
          ghost_pop();
        end;
        if is_parked(unpark_queue) then
          park_remove(unpark_queue);
        end;
        listed := true;
        head := unpark_queue;
        tail := unpark_queue;
      else
        park_count := 0;
        while ghost_count > 0 do
          ghost_pop();
        end;
      end;
      if FIX_FOLLOWER_CLEAR then
        follower_valid := false;
      end;
      read_kind := NO_READ;
      if phase = 1 & grant_valid then
        cancelled := true;
      end;
      if phase = 1 then
        removal := false;
      end;
    end;

    -- appends use the slots at the end of p1 and p2
    if append then
      new_queue := message.queue;
      state[new_queue] := LISTED;
      if !listed then
        head := new_queue;
        tail := new_queue;
        listed := true;
      else
        write_link(tail, new_queue);
        tail := new_queue;
      end;
      -- dead links are undefined to keep the state space small, except where
      -- the variant without the cancel needs the stale link it would follow
      if FIX_CANCEL_UPDATE then
        undefine sram[new_queue].next;
        if word_valid & word_address = new_queue then
          undefine word.next;
        end;
      end;
      ghost_append(new_queue);
      if phase = 2 then
        unpark := false;
      end;
    end;

    if relist then
      state[message.queue] := LISTED;
    end;

    -- p2 update, with the appended queue placed ahead of a parking head
    if phase = 2 & grant_valid & accepted then
      if word.credit = 1 then
        word.credit := word.quantum;
      else
        word.credit := word.credit - 1;
      end;
    end;

    -- early rejoin: a LISTED parked queue takes the head
    if unpark & phase = 2 then
      park_remove(unpark_queue);
      head := unpark_queue;
      tail := unpark_queue;
    end;

    -- a head that moves hands over to its follower, whose registers stay valid
    if moves then
      old_head := start_head;
      if tail != old_head then
        if !unpark then
          head := word.next;
        end;
        parked[park_count] := old_head;
        park_count := park_count + 1;
        undefine sram[old_head].next;
        undefine word.next;
        ghost_pop();
        ghost_push(old_head);
      end;
    end;

    -- without the cancel, the stale head registers win over an append
    if stale then
      if start_tail != grant_queue then
        head := word.next;
        listed := true;
        parked[park_count] := grant_queue;
        park_count := park_count + 1;
      end;
      follower_valid := false;
    end;

    if leaves then
      old_head := start_head;
      if FIX_HOLD_MESSAGE | !(relist & message.queue = old_head) then
        state[old_head] := IDLE;
      end;
      if unpark then
        -- the parked queue already took head and tail
      elsif tail = old_head then
        listed := false;
      else
        head := word.next;
      end;
      undefine sram[old_head].next;
      if word_valid then
        undefine word.next;
      end;
      if ghost_count > 0 then
        if ghost[0] = old_head then
          ghost_pop();
        end;
      end;
    end;

    if !FIX_HOLD_MESSAGE & emptying & append & !clearing then
      listed := false;
    end;

    -- register write of a quantum takes an append slot
    if config_now then
      sram[config_queue].credit := config_value;
      sram[config_queue].quantum := config_value;
      if FIX_R4 & word_valid & word_address = config_queue then
        word.credit := config_value;
        word.quantum := config_value;
      end;
      if FIX_FOLLOWER_QUANTUM & follower_valid & follower_address = config_queue then
        follower.credit := config_value;
        follower.quantum := config_value;
      end;
      if FIX_FOLLOWER_READ_FORWARD & read_kind = FOLLOWER_READ & read_address = config_queue then
        read_data.credit := config_value;
        read_data.quantum := config_value;
      end;
      config_pending := false;
    end;

    -- p3: credit write, and a read of the head or of a follower not yet held
    if phase = 3 then
      -- an emptying that unparks a queue on this edge moves the read to the new head
      if !listed then
        undefine read_head;
      elsif FIX_UNPARK_READ then
        read_head := head;
      else
        read_head := start_head;
      end;
      head_held := false;
      takes_follower := false;
      if listed & !(emptying & FIX_UNPARK_READ) then
        if word_valid & word_address = read_head then
          head_held := true;
        elsif follower_ready() & follower_address = read_head then
          takes_follower := true;
          if disable then
            error "head taken from the follower registers while the bit is set";
          end;
        end;
      end;
      if listed & !head_held & !takes_follower then
        read_kind := HEAD_READ;
        read_address := read_head;
        read_data := sram[read_head];
      end;
      if word_valid then
        sram[word_address].credit := word.credit;
        sram[word_address].quantum := word.quantum;
        if FIX_READ_FORWARD & read_kind = HEAD_READ & read_address = word_address then
          read_data.credit := word.credit;
          read_data.quantum := word.quantum;
        end;
      end;

      -- a follower that became head in p2 moves into the head registers after the credit write
      if takes_follower then
        word := follower;
        word_address := read_head;
        word_valid := true;
        follower_valid := false;
        head_held := true;
      end;
      if head_held & head != tail & !isundefined(word.next) & !(follower_ready() & follower_address = word.next) then
        read_kind := FOLLOWER_READ;
        read_address := word.next;
        read_data := sram[word.next];
      end;
    end;

    -- p0: grant, head word load and rejoin
    if phase = 0 then
      grant_valid := false;
      removal := false;
      cancelled := false;
      word_valid := start_listed & !emptying;
      if passing then
        old_head := start_head;
        if FIX_PASS_HOLD | !(relist & message.queue = old_head) then
          state[old_head] := IDLE;
        end;
        head := next_queue;
        word_address := next_queue;
        word := next_word;
        grant_valid := true;
        grant_queue := next_queue;
        grant_last := next_word.credit = 1;
        undefine sram[old_head].next;
        ghost_pop();
        passed := true;
        passed_queue := old_head;
        follower_valid := false;
      elsif word_valid then
        if read_kind = HEAD_READ then
          word_address := start_head;
          word := read_data;
        elsif !head_kept then
          error "head word neither read nor held at p0";
        end;
        grant_valid := head_state = LISTED;
        removal := head_state = LEAVING;
        if grant_valid then
          grant_queue := start_head;
          grant_last := word.credit = 1;
        end;
        if follower_arrived() then
          follower := read_data;
          follower_address := read_address;
          follower_valid := true;
          loaded := true;
        end;
      end;
      read_kind := NO_READ;

      -- rejoin behind the tail in the p0 write slot
      if unpark then
        park_remove(unpark_queue);
        write_link(tail, unpark_queue);
        tail := unpark_queue;
      end;
    end;

    if phase = 1 then
      accepted := take;
    end;

    -- follower registers dropped on every edge while the bit is set
    if disable & FIX_DISABLE_READY & !loaded then
      follower_valid := false;
    end;
    if disable & clearing then
      error "list with a parked queue emptied while the bit is set";
    end;

    if phase = 2 then
      grant_valid := false;
      removal := false;
      accepted := false;
      cancelled := false;
    end;

    if pop then
      fifo_pop();
    end;

    -- input side pushes one message per cycle
    if arrival < QUEUES then
      fifo[fifo_count].nonempty := !announced[arrival];
      fifo[fifo_count].queue := arrival;
      fifo_count := fifo_count + 1;
      announced[arrival] := !announced[arrival];
    end;

    -- a queue that a lost cell time kept waiting stays marked while it stays LISTED in the list,
    -- and a cycle with the bit set clears the mark, because the dropped follower can cost the
    -- next p0 check as well
    for q: queue_t do
      lost_for[q] := lost_for[q] & state[q] = LISTED & !is_parked(q) & !(disable & FIX_DISABLE_LOSS_COUNT);
    end;
    parked_waited := waiting;
    phase := (phase + 1) % 4;
    tidy();
  end;
end;

-- list from the head along the SRAM links
procedure walk(var order: sequence_t; var count: length_t; var ok: boolean);
var
  q: queue_t;
  seen: array [queue_t] of boolean;
  done: boolean;
begin
  for k: queue_t do
    seen[k] := false;
    undefine order[k];
  end;
  count := 0;
  ok := true;
  if listed then
    q := head;
    done := false;
    while !done do
      if seen[q] then
        ok := false;
        return;
      end;
      seen[q] := true;
      order[count] := q;
      count := count + 1;
      if q = tail then
        done := true;
      elsif isundefined(sram[q].next) then
        ok := false;
        return;
      else
        q := sram[q].next;
      end;
    end;
  end;
end;

function ownership_ok(): boolean;
var
  order: sequence_t;
  count: length_t;
  ok: boolean;
  copies: array [queue_t] of 0..2;
begin
  walk(order, count, ok);
  if !ok then
    return false;
  end;
  for k: queue_t do
    copies[k] := 0;
  end;
  for k: queue_t do
    if k < count then
      copies[order[k]] := copies[order[k]] + 1;
    end;
  end;
  for k: park_t do
    if k < park_count then
      if copies[parked[k]] = 2 then
        return false;
      end;
      copies[parked[k]] := copies[parked[k]] + 1;
    end;
  end;
  for k: queue_t do
    if copies[k] != (state[k] = IDLE ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

function order_ok(): boolean;
var
  order: sequence_t;
  count: length_t;
  ok: boolean;
begin
  walk(order, count, ok);
  if !ok | count + park_count != ghost_count then
    return false;
  end;
  for k: queue_t do
    if k < count then
      if order[k] != ghost[k] then
        return false;
      end;
    end;
  end;
  for k: park_t do
    if k < park_count then
      if parked[k] != ghost[count + k] then
        return false;
      end;
    end;
  end;
  return true;
end;

function word_ok(): boolean;
begin
  if !word_valid | phase = 0 then
    return true;
  end;
  if isundefined(sram[word_address].next) then
    if !isundefined(word.next) then
      return false;
    end;
  else
    if isundefined(word.next) then
      return false;
    end;
    if word.next != sram[word_address].next then
      return false;
    end;
  end;
  if phase = 3 then
    return true;
  end;
  return word.credit = sram[word_address].credit & word.quantum = sram[word_address].quantum;
end;

-- in p3 a follower that became head at the end of p2 still waits in the follower registers
function follower_ok(): boolean;
var
  address: queue_t;
begin
  if !follower_valid then
    return true;
  end;
  address := follower_address;
  if !listed | is_parked(address) then
    return false;
  end;
  if address = head then
    if phase != 3 then
      return false;
    end;
  elsif head = tail | isundefined(sram[head].next) then
    return false;
  elsif sram[head].next != address then
    return false;
  end;
  if isundefined(sram[address].next) then
    if !isundefined(follower.next) then
      return false;
    end;
  else
    if isundefined(follower.next) then
      return false;
    end;
    if follower.next != sram[address].next then
      return false;
    end;
  end;
  return follower.credit = sram[address].credit & follower.quantum = sram[address].quantum;
end;

function in_list(q: queue_t): boolean;
var
  order: sequence_t;
  count: length_t;
  ok: boolean;
begin
  walk(order, count, ok);
  if !ok then
    return true;
  end;
  return exists k: queue_t do k < count & order[k] = q end;
end;

function messages_for(q: queue_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for k: slot_t do
    if k < fifo_count then
      if fifo[k].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "a passed queue is IDLE and out of the list and the parking"
  passed -> state[passed_queue] = IDLE & !in_list(passed_queue) & !is_parked(passed_queue);

invariant "every LISTED or LEAVING queue is once in the list or the parking, an IDLE queue in neither"
  ownership_ok();

invariant "list and parking keep the order of appends and turns"
  order_ok();

invariant "every parked queue is LISTED"
  forall k: park_t do k < park_count -> state[parked[k]] = LISTED end;

invariant "the list is not empty while a queue is parked"
  park_count > 0 -> listed;

invariant "head word registers match the SRAM word"
  word_ok();

invariant "follower registers match the SRAM word of the queue behind the head"
  follower_ok();

invariant "a parked queue waits at most one cycle behind a list without a LISTED queue"
  !(parked_waited & parked_behind_leaving());

invariant "a LISTED queue in the list never loses two cell times in a row to LEAVING heads"
  leaving_head_loses() & !disable -> !exists q: queue_t do lost_for[q] end;

ruleset q: queue_t do
  invariant "no backlogged queue is lost"
    messages_for(q) = 0 -> announced[q] = (state[q] = LISTED);
end;

ruleset q: queue_t do
  liveness "every announced queue is granted"
    !quiet | !announced[q] | phase = 2 & accepted & grant_queue = q;
end;

liveness "staging FIFO drains"
  !quiet | fifo_count = 0;

const
  -- the clk side marks an access whose request level it sees low, and completes it without a
  -- done level
  FIX_CUT_OFF: true;

  -- the completion also looks at request_sync of its own cycle, not only at the mark
  FIX_SAME_CYCLE: true;

  -- the reg_clk side holds done_fresh_q clear from the assertion of its copy of the clk reset,
  -- so no finish is decided until a low of done_sync has been seen
  FIX_CLK_RESET_COPY: true;

  -- that low counts only on an edge at which the copy was already released
  FIX_LOW_AFTER_RELEASE: true;

  -- at least three clk edges fall between any two consecutive reg_clk edges
  CLOCK_BOUND: true;

  -- the fall of every rst_n pulse reaches the clears of both the copy and the clk side before its
  -- rise reaches either, which the specified pulse delivered within the one-period bound gives
  PULSE_BOUND: true;

  -- at least three reg_clk edges fall between the release of the clk reset and the end of the
  -- initialization, as an initialization of three reg_clk periods gives
  INIT_BOUND: true;

  -- set false, INIT_BOUND asks for two reg_clk edges instead of three, and make model runs that
  -- copy as well
  INIT_MARGIN: true;

  -- at least one reg_clk edge falls between the release of the clk reset and the end of the
  -- initialization, and with this false the initialization may end before any, whatever
  -- INIT_BOUND says
  INIT_PERIOD: true;

  -- the host's request, the host fields and the clk side's fields can name three accesses
  TAGS: 3;

type
  tag_t: scalarset(TAGS);
  kind_t: enum { LOCAL, ARBITER };
  access_state_t: enum { IDLE, DECODE, WAIT_ARBITER, DONE };
  clk_count_t: 0..3;
  reg_clk_count_t: 0..3;

var
  -- host and reset pins, with rst_n as it has reached the copy and the clk side
  reg_rst_asserted: boolean;
  rst_at_copy: boolean;
  rst_at_clk: boolean;
  rst_rising: boolean;
  reg_req: boolean;
  request_tag: tag_t;

  -- reg_clk side
  reg_reset_stage1: boolean;
  reg_reset_stage2: boolean;
  copy_stage1: boolean;
  copy_stage2: boolean;
  request_level_q: boolean;
  ack_q: boolean;
  host_fields: tag_t;
  done_stage1: boolean;
  done_stage2: boolean;
  done_fresh_q: boolean;
  finish_q: boolean;

  -- clk side
  reset_stage1: boolean;
  reset_stage2: boolean;
  init_done: boolean;
  state_q: access_state_t;
  done_level_q: boolean;
  cut_off_q: boolean;
  slot_armed: boolean;
  fields: tag_t;
  request_stage1: boolean;
  request_stage2: boolean;

  -- whether read_data_q holds the data of the access in host_fields
  read_data_current: boolean;

  -- whether the done level in each place was raised before the last fall of rst_n, and whether
  -- finish_q was decided from such a level outside the bound after the fall
  done_level_old: boolean;
  done_stage1_old: boolean;
  done_stage2_old: boolean;
  finish_old: boolean;

  -- what became of each access
  kind: array [tag_t] of kind_t;
  performed: array [tag_t] of boolean;
  wiped: array [tag_t] of boolean;
  acknowledged: array [tag_t] of boolean;
  done_raised: array [tag_t] of boolean;

  -- clock bounds
  clk_edges: clk_count_t;
  init_reg_clk_edges: reg_clk_count_t;
  skew_clk_edges: 0..1;

  quiet: boolean;

function referenced(t: tag_t): boolean;
begin
  if reg_req then
    if request_tag = t then
      return true;
    end;
  end;
  if !isundefined(host_fields) then
    if host_fields = t then
      return true;
    end;
  end;
  if !isundefined(fields) then
    if fields = t then
      return true;
    end;
  end;
  return false;
end;

procedure tidy();
begin
  for t: tag_t do
    if !referenced(t) then
      undefine kind[t];
      undefine performed[t];
      undefine wiped[t];
      undefine acknowledged[t];
      undefine done_raised[t];
    end;
  end;
end;

function is_host_fields(t: tag_t): boolean;
begin
  if isundefined(host_fields) then
    return false;
  end;
  return host_fields = t;
end;

-- the arbiter slot or the local register of access t takes effect
procedure perform(t: tag_t);
begin
  if !init_done then
    error "access performed during the clk reset or the initialization";
  end;
  if performed[t] then
    error "access performed twice";
  end;
  if acknowledged[t] then
    error "access performed after its acknowledge";
  end;
  performed[t] := true;
  wiped[t] := false;
  read_data_current := is_host_fields(t);
end;

-- every done level on its way when rst_n falls is old
procedure mark_old_done_levels();
begin
  done_level_old := done_level_q;
  done_stage1_old := done_stage1;
  done_stage2_old := done_stage2;
end;

-- each edge of rst_n reaches one place first and the other by the next clk edge, since the
-- constraints hold both paths to one clk period
procedure start_or_end_skew();
begin
  if rst_at_copy = rst_at_clk then
    undefine skew_clk_edges;
  else
    skew_clk_edges := 0;
  end;
end;

function minimum_init_edges(): reg_clk_count_t;
begin
  if !INIT_PERIOD then
    return 0;
  elsif !INIT_BOUND then
    return 1;
  elsif INIT_MARGIN then
    return 3;
  else
    return 2;
  end;
end;

-- no edge can end the handshake: done_fresh_q needs a low of done_sync and the clk side a low of
-- request_sync, and neither comes without a reset
function waits_for_reset(): boolean;
begin
  return !reg_rst_asserted & reg_reset_stage1 & reg_reset_stage2 &
    !rst_at_copy & !rst_at_clk & copy_stage1 & copy_stage2 & reset_stage1 & reset_stage2 &
    request_level_q & !finish_q & !done_fresh_q & done_stage1 & done_stage2 &
    state_q = DONE & done_level_q & request_stage1 & request_stage2;
end;

startstate
begin
  reg_rst_asserted := false;
  rst_at_copy := false;
  rst_at_clk := false;
  rst_rising := false;
  reg_req := false;
  undefine request_tag;

  reg_reset_stage1 := true;
  reg_reset_stage2 := true;
  copy_stage1 := true;
  copy_stage2 := true;
  request_level_q := false;
  ack_q := false;
  undefine host_fields;
  done_stage1 := false;
  done_stage2 := false;
  done_fresh_q := true;
  finish_q := false;

  reset_stage1 := true;
  reset_stage2 := true;
  init_done := true;
  state_q := IDLE;
  done_level_q := false;
  cut_off_q := false;
  slot_armed := false;
  undefine fields;
  request_stage1 := false;
  request_stage2 := false;
  read_data_current := false;

  done_level_old := false;
  done_stage1_old := false;
  done_stage2_old := false;
  undefine finish_old;

  for t: tag_t do
    undefine kind[t];
    undefine performed[t];
    undefine wiped[t];
    undefine acknowledged[t];
    undefine done_raised[t];
  end;

  clk_edges := 3;
  undefine init_reg_clk_edges;
  undefine skew_clk_edges;
  quiet := false;
end;

-- host
ruleset t: tag_t; access_kind: kind_t do
  rule "host requests"
    !reg_rst_asserted & !reg_req & !ack_q & !referenced(t)
  ==>
  begin
    reg_req := true;
    request_tag := t;
    kind[t] := access_kind;
    performed[t] := false;
    wiped[t] := false;
    acknowledged[t] := false;
    done_raised[t] := false;
  end;
end;

rule "host takes ack"
  reg_req & ack_q
==>
begin
  if !is_host_fields(request_tag) then
    error "acknowledge for an access other than the one presented";
  end;
  reg_req := false;
  undefine request_tag;
  tidy();
end;

-- the host is reset with the reg_clk domain and abandons its access
rule "reg_rst_n falls"
  !reg_rst_asserted & !quiet
==>
begin
  reg_rst_asserted := true;
  reg_reset_stage1 := false;
  reg_reset_stage2 := false;
  reg_req := false;
  undefine request_tag;
  tidy();
end;

rule "reg_rst_n rises"
  reg_rst_asserted
==>
begin
  reg_rst_asserted := false;
end;

rule "rst_n falls at the copy"
  !rst_at_copy & !rst_rising & (rst_at_clk | !quiet)
==>
begin
  rst_at_copy := true;
  copy_stage1 := false;
  copy_stage2 := false;
  if FIX_CLK_RESET_COPY then
    done_fresh_q := false;
  end;
  mark_old_done_levels();
  start_or_end_skew();
end;

-- an access that is not yet acknowledged must take effect again after the initialization,
-- unless its finish was decided within the bound after the fall
rule "rst_n falls at the clk side"
  !rst_at_clk & !rst_rising & (rst_at_copy | !quiet)
==>
begin
  rst_at_clk := true;
  reset_stage1 := false;
  reset_stage2 := false;
  for t: tag_t do
    if !isundefined(performed[t]) then
      if !acknowledged[t] then
        wiped[t] := performed[t] | wiped[t];
        performed[t] := false;
      end;
    end;
  end;
  mark_old_done_levels();
  start_or_end_skew();
end;

rule "rst_n rises at the copy"
  rst_at_copy & (rst_at_clk | rst_rising | !PULSE_BOUND)
==>
begin
  rst_at_copy := false;
  rst_rising := rst_at_clk;
  start_or_end_skew();
end;

rule "rst_n rises at the clk side"
  rst_at_clk & (rst_at_copy | rst_rising | !PULSE_BOUND)
==>
begin
  rst_at_clk := false;
  rst_rising := rst_at_copy;
  start_or_end_skew();
end;

rule "initialization ends"
  reset_stage2 & !init_done & init_reg_clk_edges >= minimum_init_edges()
==>
begin
  init_done := true;
  undefine init_reg_clk_edges;
end;

-- deadlock is judged from the states after which no reset falls
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "reg_clk edge"
  !(CLOCK_BOUND & clk_edges < 3)
==>
var
  reg_reset: boolean;
  copy_released: boolean;
  host_start: boolean;
  host_finish: boolean;
begin
  reg_reset := !reg_reset_stage2;
  copy_released := copy_stage2;
  host_start := reg_req & !request_level_q & !ack_q & !done_stage2;
  host_finish := request_level_q & done_stage2 & done_fresh_q & !finish_q;

  -- handshake toward the host, which follows finish_q
  if reg_reset then
    request_level_q := false;
    ack_q := false;
  else
    if host_start then
      request_level_q := true;
    elsif finish_q then
      request_level_q := false;
    end;
    if finish_q then
      ack_q := true;
      if finish_old then
        error "acknowledge from a done level raised before the clk reset";
      end;
      if !performed[host_fields] & !done_raised[host_fields] then
        if wiped[host_fields] then
          error "access acknowledged that was not performed again after the clk reset";
        end;
        error "access acknowledged that was not performed";
      end;
      if !read_data_current then
        error "access acknowledged with the data of another access";
      end;
      acknowledged[host_fields] := true;
    elsif !reg_req then
      ack_q := false;
    end;
  end;

  -- a finish decided while rst_n has reached only one of its two places is within the bound
  -- after the fall, and counts as given before the reset
  if !reg_reset & host_finish then
    finish_q := true;
    finish_old := done_stage2_old & !(rst_at_copy != rst_at_clk & !rst_rising);
  else
    finish_q := false;
    undefine finish_old;
  end;

  -- the copy holds done_fresh_q clear while it is asserted
  if FIX_CLK_RESET_COPY & !done_stage2 then
    if copy_released | !FIX_LOW_AFTER_RELEASE then
      done_fresh_q := true;
    end;
  end;

  -- the host fields are loaded on a start even while reg_reset is high
  if host_start then
    if !is_host_fields(request_tag) then
      read_data_current := false;
    end;
    host_fields := request_tag;
  end;

  done_stage2 := done_stage1;
  done_stage2_old := done_stage1_old;
  done_stage1 := done_level_q;
  done_stage1_old := done_level_old;
  reg_reset_stage2 := reg_reset_stage1;
  reg_reset_stage1 := !reg_rst_asserted;
  copy_stage2 := copy_stage1;
  copy_stage1 := !rst_at_copy;

  clk_edges := 0;
  if !isundefined(init_reg_clk_edges) then
    if init_reg_clk_edges < 3 then
      init_reg_clk_edges := init_reg_clk_edges + 1;
    end;
  end;
  tidy();
end;

-- slot_done is the arbiter's cfg_done for the pending cfg_request, registered at the earliest on
-- the first edge after cfg_request rises
ruleset slot_done: boolean do
  rule "clk edge"
    (slot_done -> state_q = WAIT_ARBITER & slot_armed) &
    !(rst_at_copy != rst_at_clk & skew_clk_edges = 1)
  ==>
  var
    reset: boolean;
    request_sync: boolean;
    cut_off: boolean;
    ends_cut_off: boolean;
    next_state: access_state_t;
  begin
    reset := !reset_stage2;
    request_sync := request_stage2;
    cut_off := cut_off_q | !request_sync;
    if FIX_SAME_CYCLE then
      ends_cut_off := cut_off;
    else
      ends_cut_off := cut_off_q;
    end;
    next_state := state_q;

    -- read data is loaded in DECODE and on a completion whatever the reset
    if state_q = DECODE then
      read_data_current := kind[fields] = LOCAL & is_host_fields(fields);
    elsif slot_done & reset then
      read_data_current := is_host_fields(fields);
    end;

    -- access sequence
    if reset then
      next_state := IDLE;
      done_level_q := false;
      cut_off_q := false;
      init_done := false;
      init_reg_clk_edges := 0;
    else
      cut_off_q := false;
      switch state_q
      case IDLE:
        if request_sync & init_done & !done_level_q then
          next_state := DECODE;
        end;
      case DECODE:
        if FIX_CUT_OFF then
          cut_off_q := cut_off;
        end;
        if kind[fields] = ARBITER then
          next_state := WAIT_ARBITER;
        else
          perform(fields);
          if FIX_CUT_OFF & ends_cut_off then
            next_state := IDLE;
          else
            done_level_q := true;
            done_raised[fields] := true;
            next_state := DONE;
          end;
        end;
      case WAIT_ARBITER:
        if FIX_CUT_OFF then
          cut_off_q := cut_off;
        end;
        if slot_done then
          perform(fields);
          if FIX_CUT_OFF & ends_cut_off then
            next_state := IDLE;
          else
            done_level_q := true;
            done_raised[fields] := true;
            next_state := DONE;
          end;
        end;
      case DONE:
        if !request_sync then
          done_level_q := false;
          next_state := IDLE;
        end;
      end;
    end;
    if !done_level_q | state_q != DONE then
      done_level_old := false;
    end;

    -- host fields are taken while IDLE sees the request level, and dropped outside an access
    if state_q = IDLE & request_sync then
      if isundefined(host_fields) then
        undefine fields;
      else
        fields := host_fields;
      end;
    end;
    if next_state = IDLE | next_state = DONE then
      undefine fields;
    end;
    slot_armed := state_q = WAIT_ARBITER & next_state = WAIT_ARBITER;
    state_q := next_state;

    request_stage2 := request_stage1;
    request_stage1 := request_level_q;
    reset_stage2 := reset_stage1;
    reset_stage1 := !rst_at_clk;

    if clk_edges < 3 then
      clk_edges := clk_edges + 1;
    end;
    if !isundefined(skew_clk_edges) then
      skew_clk_edges := 1;
    end;
    tidy();
  end;
end;

-- the wait of a too short initialization, named so that the search stops at it with a trace
invariant "no access waits for a reset to end its handshake"
  !(waits_for_reset());

liveness "every access is acknowledged once the resets stop"
  !quiet | !reg_req & !ack_q;

const
  -- the clk side marks an access whose request level it sees low, and completes it without a
  -- done level
  FIX_CUT_OFF: true;

  -- the completion also looks at request_sync of its own cycle, not only at the mark
  FIX_SAME_CYCLE: true;

  -- at least three clk edges fall between any two consecutive reg_clk edges
  CLOCK_BOUND: true;

  -- at least three reg_clk edges fall between the release of the clk reset and the end of the
  -- initialization, which lasts at least three reg_clk periods
  INIT_BOUND: true;

  -- the host's request, the host fields and the clk side's fields can name three accesses
  TAGS: 3;

type
  tag_t: scalarset(TAGS);
  kind_t: enum { LOCAL, ARBITER };
  access_state_t: enum { IDLE, DECODE, WAIT_ARBITER, DONE };
  clk_count_t: 0..3;
  reg_clk_count_t: 0..3;

var
  -- host and reset pins
  reg_rst_asserted: boolean;
  rst_asserted: boolean;
  reg_req: boolean;
  request_tag: tag_t;

  -- reg_clk side
  reg_reset_stage1: boolean;
  reg_reset_stage2: boolean;
  request_level_q: boolean;
  ack_q: boolean;
  host_fields: tag_t;
  done_stage1: boolean;
  done_stage2: boolean;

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

  -- what became of each access
  kind: array [tag_t] of kind_t;
  performed: array [tag_t] of boolean;
  wiped: array [tag_t] of boolean;
  acknowledged: array [tag_t] of boolean;
  done_raised: array [tag_t] of boolean;

  -- clock bounds
  clk_edges: clk_count_t;
  init_reg_clk_edges: reg_clk_count_t;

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

startstate
begin
  reg_rst_asserted := false;
  rst_asserted := false;
  reg_req := false;
  undefine request_tag;

  reg_reset_stage1 := true;
  reg_reset_stage2 := true;
  request_level_q := false;
  ack_q := false;
  undefine host_fields;
  done_stage1 := false;
  done_stage2 := false;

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

  for t: tag_t do
    undefine kind[t];
    undefine performed[t];
    undefine wiped[t];
    undefine acknowledged[t];
    undefine done_raised[t];
  end;

  clk_edges := 3;
  undefine init_reg_clk_edges;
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

-- an access that is not acknowledged must take effect again after the initialization, unless
-- its done level has already been raised, and may take effect once more in either case
rule "rst_n falls"
  !rst_asserted & !quiet
==>
begin
  rst_asserted := true;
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
end;

rule "rst_n rises"
  rst_asserted
==>
begin
  rst_asserted := false;
end;

rule "initialization ends"
  reset_stage2 & !init_done & !(INIT_BOUND & init_reg_clk_edges < 3)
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
  host_start: boolean;
  host_finish: boolean;
begin
  reg_reset := !reg_reset_stage2;
  host_start := reg_req & !request_level_q & !ack_q & !done_stage2;
  host_finish := request_level_q & done_stage2;

  -- handshake toward the host
  if reg_reset then
    request_level_q := false;
    ack_q := false;
  else
    if host_start then
      request_level_q := true;
    elsif host_finish then
      request_level_q := false;
    end;
    if host_finish then
      ack_q := true;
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

  -- the host fields are loaded on a start even while reg_reset is high
  if host_start then
    if !is_host_fields(request_tag) then
      read_data_current := false;
    end;
    host_fields := request_tag;
  end;

  done_stage2 := done_stage1;
  done_stage1 := done_level_q;
  reg_reset_stage2 := reg_reset_stage1;
  reg_reset_stage1 := !reg_rst_asserted;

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
    slot_done -> state_q = WAIT_ARBITER & slot_armed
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
    reset_stage1 := !rst_asserted;

    if clk_edges < 3 then
      clk_edges := clk_edges + 1;
    end;
    tidy();
  end;
end;

liveness "every access is acknowledged once the resets stop"
  !quiet | !reg_req & !ack_q;

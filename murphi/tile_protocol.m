-- Tile protocol of bislig_sce

const
  -- faults to show
  R3_FAULT: false;
  REG_RESET_CLEARS: false;
  R4_FAULT: false;
  RESET_RETURN_DATA: false;
  HEADER_KEEPS_READY: false;

  -- resets that the host may assert after power-up
  PULSE_RST_N: true;
  PULSE_REG_RST_N: true;

  -- the host may drop reg_req while a reset pin is low
  DROP_REQUEST: false;

  -- tile size
  SEGMENT_BEATS: 1;
  TILE_BEATS: 3;

type
  phase_t: enum { LOAD, COMPUTE, DRAIN };
  access_t: enum { WRITE_COUNT, WRITE_START, WRITE_CLEAR, READ_STATUS };
  beat_t: enum { HEADER, DATA };
  send_t: enum { KEEP, IDLE, SEND_HEADER, SEND_DATA };
  count_t: 0..1;
  data_t: 0..47;
  segment_t: 0..SEGMENT_BEATS;
  beats_t: 0..TILE_BEATS;

  sync_t: record
    first: boolean;
    second: boolean;
  end;

var
  -- pins driven by the host
  rst_n: boolean;
  reg_rst_n: boolean;
  reg_req: boolean;
  reg_access: access_t;
  load_valid: boolean;
  load_beat: beat_t;

  -- reset synchronisers, high while the domain sees its reset
  core_reset: sync_t;
  core_reg_reset: sync_t;
  reg_reset: sync_t;
  reg_core_reset: sync_t;

  -- register port on reg_clk
  req_toggle: boolean;
  req_spent: boolean;
  req_dropped: boolean;
  hold_access: access_t;
  ack_sync: sync_t;
  ack_mirror: boolean;
  reg_ack: boolean;
  reg_rdata: data_t;

  -- register port on clk
  req_sync: sync_t;
  ack_toggle: boolean;
  return_data: data_t;

  -- register file, loader and drain
  load_ready: boolean;
  phase: phase_t;
  done: boolean;
  load_error: boolean;
  start_error: boolean;
  voxel_count: count_t;
  tile_count: count_t;
  segment_left: segment_t;
  beats_left: beats_t;

  -- host's own segment count
  host_segment_left: segment_t;

  -- checker state
  host_tag: boolean;
  hold_tag: boolean;
  taken: boolean;
  in_flight: boolean;
  just_dropped: boolean;
  read_value: data_t;
  expected_beats: beats_t;
  core_saw_rst: boolean;
  reg_saw_rst: boolean;
  core_saw_reg_rst: boolean;
  reg_saw_reg_rst: boolean;
  resets_over: boolean;

function is_read(a: access_t): boolean;
begin
  return a = READ_STATUS;
end;

function phase_code(p: phase_t): 0..2;
begin
  switch p
    case LOAD: return 0;
    case COMPUTE: return 1;
    else return 2;
  end;
end;

function status(): data_t;
var
  code: data_t;
begin
  code := phase_code(phase);
  if done then code := code + 3; end;
  if phase = LOAD & segment_left = 0 then code := code + 6; end;
  if load_error then code := code + 12; end;
  if start_error then code := code + 24; end;
  return code;
end;

function load_taken(): boolean;
begin
  return load_valid & load_ready;
end;

function core_handshake_reset(): boolean;
begin
  return core_reset.second | (REG_RESET_CLEARS & core_reg_reset.second);
end;

function held_is_current(): boolean;
begin
  return reg_req & !isundefined(hold_tag) & hold_tag = host_tag & hold_access = reg_access;
end;

function handshake_settled(): boolean;
begin
  return req_toggle = req_sync.first & req_sync.first = req_sync.second &
    req_sync.second = ack_toggle & ack_toggle = ack_sync.first &
    ack_sync.first = ack_sync.second & ack_sync.second = ack_mirror;
end;

-- The host holds a beat until it is taken, and drops it only while rst_n is low.
function send_allowed(s: send_t): boolean;
var
  left: segment_t;
begin
  if load_valid & !load_taken() then
    return s = KEEP | (s = IDLE & !rst_n);
  end;
  left := host_segment_left;
  if load_taken() then
    if left = 0 then
      left := SEGMENT_BEATS;
    else
      left := left - 1;
    end;
  end;
  switch s
    case KEEP: return false;
    case IDLE: return true;
    case SEND_DATA: return left > 0;
    else return left = 0;
  end;
end;

function quiet(): boolean;
begin
  return rst_n & reg_rst_n &
    !core_reset.first & !core_reset.second &
    !core_reg_reset.first & !core_reg_reset.second &
    !reg_reset.first & !reg_reset.second &
    !reg_core_reset.first & !reg_core_reset.second;
end;

function steps(a: boolean; b: boolean): 0..1;
begin
  if a = b then return 0; else return 1; end;
end;

procedure sample(var s: sync_t; d: boolean);
begin
  s.second := s.first;
  s.first := d;
end;

-- Undefine the crossing data once no side can read it again, to keep the states few.
procedure forget_settled();
begin
  if req_toggle = req_sync.first & req_sync.first = req_sync.second & req_sync.second = ack_toggle then
    undefine hold_access;
    undefine hold_tag;
  end;
  if ack_toggle = ack_sync.first & ack_sync.first = ack_sync.second & ack_sync.second = ack_mirror then
    undefine return_data;
  end;
end;

-- One clk edge. Every flip-flop takes its next value from the state before the edge.
procedure core_clock(send: send_t; refused: boolean; result_ready: boolean; finish: boolean);
var
  tile_reset: boolean;
  handshake_reset: boolean;
  taken_beat: boolean;
  header_taken: boolean;
  bad_header: boolean;
  result_taken: boolean;
  access: boolean;
  current: boolean;
  old_status: data_t;
  load_phase: boolean;
  start_drain: boolean;
begin
  tile_reset := core_reset.second;
  handshake_reset := core_handshake_reset();
  taken_beat := load_taken();
  header_taken := taken_beat & segment_left = 0;
  bad_header := header_taken & refused;
  result_taken := beats_left > 0 & result_ready;
  access := !handshake_reset & req_sync.second != ack_toggle;
  current := access & held_is_current();
  old_status := status();
  load_phase := phase = LOAD;
  start_drain := !tile_reset & phase = COMPUTE & finish;

  -- note each reset that has passed both stages
  if core_reset.first & core_reset.second then core_saw_rst := true; end;
  if REG_RESET_CLEARS & core_reg_reset.first & core_reg_reset.second then core_saw_reg_rst := true; end;

  -- check the result beat at the receiver
  if result_taken then
    assert expected_beats > 0 "result beat with no tile";
    assert (beats_left = 1) = (expected_beats = 1) "result_last on the wrong beat";
    expected_beats := expected_beats - 1;
  end;

  -- check the request that reaches the core
  if current then
    assert !taken "request taken twice";
    taken := true;
  elsif access then
    assert in_flight "register access with no request";
  end;
  if access then
    in_flight := false;
  end;

  -- check the load beat
  if taken_beat & segment_left > 0 then
    assert phase = LOAD "data beat taken outside the load phase";
  end;

  -- Keep the return data through a reset, because reg_port can still raise reg_ack
  -- in the reg_clk cycles before the reset reaches it.
  if handshake_reset then
    req_sync.first := false;
    req_sync.second := false;
    ack_toggle := false;
    if RESET_RETURN_DATA then
      undefine return_data;
    end;
  else
    if access then
      ack_toggle := req_sync.second;
      undefine return_data;
    end;
    sample(req_sync, req_toggle);
  end;

  -- register file
  if tile_reset then
    phase := LOAD;
    done := false;
    load_error := false;
    start_error := false;
    voxel_count := 0;
    undefine tile_count;
    expected_beats := 0;
  else
    if access then
      switch hold_access
        case WRITE_COUNT:
          voxel_count := 1;
        case WRITE_CLEAR:
          load_error := false;
          start_error := false;
        case WRITE_START:
          if phase = LOAD & segment_left = 0 & voxel_count = 1 then
            phase := COMPUTE;
            done := false;
            tile_count := voxel_count;
            expected_beats := TILE_BEATS;
          else
            start_error := true;
          end;
        case READ_STATUS:
          return_data := old_status;
          if current then
            read_value := old_status;
          end;
      end;
    end;
    if bad_header then
      load_error := true;
    end;
    if start_drain then
      phase := DRAIN;
      done := true;
    end;
    if result_taken & beats_left = 1 then
      phase := LOAD;
      undefine tile_count;
    end;
  end;

  -- Drop load_ready for one cycle after a header. It follows the phase one cycle late, so after a
  -- start accepted in the header's cycle it would still be high in the first compute cycle.
  if tile_reset then
    load_ready := false;
  else
    load_ready := load_phase & (HEADER_KEEPS_READY | !header_taken);
  end;

  -- loader, behind its clock gate
  if taken_beat | (!R4_FAULT & tile_reset) then
    if tile_reset then
      segment_left := 0;
    elsif segment_left = 0 then
      assert load_beat != DATA "data beat where a header was expected";
      segment_left := SEGMENT_BEATS;
    else
      assert load_beat = DATA "header where a data beat was expected";
      segment_left := segment_left - 1;
    end;
  end;

  -- drain, behind its clock gate
  if start_drain | result_taken | (!R4_FAULT & tile_reset) then
    if tile_reset then
      beats_left := 0;
    elsif start_drain then
      beats_left := TILE_BEATS;
    else
      beats_left := beats_left - 1;
    end;
  end;

  -- host load stream
  if taken_beat then
    if host_segment_left = 0 then
      host_segment_left := SEGMENT_BEATS;
    else
      host_segment_left := host_segment_left - 1;
    end;
  end;
  switch send
    case KEEP:
    case IDLE:
      load_valid := false;
      undefine load_beat;
    case SEND_HEADER:
      load_valid := true;
      load_beat := HEADER;
    case SEND_DATA:
      load_valid := true;
      load_beat := DATA;
  end;

  sample(core_reset, !rst_n);
  if REG_RESET_CLEARS then
    sample(core_reg_reset, !reg_rst_n);
  end;
  forget_settled();
end;

-- One reg_clk edge, with the host's next request.
procedure reg_clock(raise: boolean; drop: boolean; a: access_t);
var
  handshake_reset: boolean;
  port_reset: boolean;
  old_ack: boolean;
  busy: boolean;
  ack_event: boolean;
  ack_fire: boolean;
  take: boolean;
begin
  handshake_reset := (!R3_FAULT & reg_core_reset.second) | ((R3_FAULT | REG_RESET_CLEARS) & reg_reset.second);
  port_reset := reg_reset.second | reg_core_reset.second;
  old_ack := reg_ack;
  busy := req_toggle != ack_mirror;
  ack_event := ack_sync.second != ack_mirror;
  ack_fire := ack_event & reg_req & !req_dropped & !port_reset;
  take := reg_req & !busy & !req_spent & !port_reset;

  -- note each reset that has passed both stages
  if reg_core_reset.first & reg_core_reset.second then reg_saw_rst := true; end;
  if reg_reset.first & reg_reset.second then reg_saw_reg_rst := true; end;

  -- The port samples reg_req at the edge at which the host drops it, so an acknowledge
  -- can still follow in the next cycle for the dropped request.
  if old_ack then
    assert reg_req | just_dropped "acknowledge with no request";
    assert taken "acknowledge of a request that has not reached the core";
    if is_read(reg_access) then
      assert !isundefined(reg_rdata) & reg_rdata = read_value "read returned the wrong data";
    end;
  end;

  -- Keep the handshake through reg_rst_n alone, so that an access in flight is performed once.
  -- The mirror holds while the reset is on, and an acknowledge that arrives then stays pending.
  if handshake_reset then
    req_toggle := false;
    req_spent := false;
    req_dropped := false;
    ack_sync.first := false;
    ack_sync.second := false;
    ack_mirror := false;
  else
    -- A take while the core side is in reset is lost there, and the same reset clears it here later.
    if take then
      assert core_handshake_reset() | handshake_settled() "request while the port is busy";
      hold_access := reg_access;
      hold_tag := host_tag;
      req_toggle := !req_toggle;
      in_flight := true;
    end;
    if ack_fire then
      req_spent := true;
    elsif !reg_req then
      req_spent := false;
    end;
    if !busy then
      req_dropped := false;
    elsif !reg_req then
      req_dropped := true;
    end;
    if !reg_reset.second then
      ack_mirror := ack_sync.second;
    end;
    sample(ack_sync, ack_toggle);
  end;

  -- acknowledge and read data
  if ack_fire then
    reg_ack := true;
    if isundefined(return_data) then
      undefine reg_rdata;
    else
      reg_rdata := return_data;
    end;
  else
    reg_ack := false;
    undefine reg_rdata;
  end;

  -- host request pins for the next cycle
  if old_ack | drop then
    reg_req := false;
  elsif raise then
    reg_req := true;
    reg_access := a;
    if isundefined(hold_tag) then
      host_tag := true;
    else
      host_tag := !hold_tag;
    end;
    taken := false;
    undefine read_value;
  end;

  -- keep the dropped request for the check of a late acknowledge
  just_dropped := drop;
  if !reg_req & !drop then
    undefine reg_access;
    undefine host_tag;
    taken := false;
    undefine read_value;
  end;

  sample(reg_reset, !reg_rst_n);
  sample(reg_core_reset, !rst_n);
  forget_settled();
end;

-- Start inside the power-up reset, after it has reached every flip-flop.
startstate
begin
  rst_n := false;
  reg_rst_n := false;
  reg_req := false;
  undefine reg_access;
  load_valid := false;
  undefine load_beat;

  core_reset.first := true;
  core_reset.second := true;
  core_reg_reset.first := REG_RESET_CLEARS;
  core_reg_reset.second := REG_RESET_CLEARS;
  reg_reset := core_reset;
  reg_core_reset := core_reset;

  req_toggle := false;
  req_spent := false;
  req_dropped := false;
  undefine hold_access;
  ack_sync.first := false;
  ack_sync.second := false;
  ack_mirror := false;
  reg_ack := false;
  undefine reg_rdata;

  req_sync := ack_sync;
  ack_toggle := false;
  undefine return_data;

  load_ready := false;
  phase := LOAD;
  done := false;
  load_error := false;
  start_error := false;
  voxel_count := 0;
  undefine tile_count;
  segment_left := 0;
  beats_left := 0;

  host_segment_left := 0;
  undefine host_tag;
  undefine hold_tag;
  taken := false;
  in_flight := false;
  just_dropped := false;
  undefine read_value;
  expected_beats := 0;
  core_saw_rst := true;
  reg_saw_rst := true;
  core_saw_reg_rst := true;
  reg_saw_reg_rst := true;
  resets_over := false;
end;

-- A header is found good or bad as it is taken.
ruleset send: send_t; refused: boolean; result_ready: boolean; finish: boolean do
  rule "clk edge"
    send_allowed(send) &
    (!refused | (load_taken() & segment_left = 0)) &
    (phase = COMPUTE | !finish) &
    (beats_left > 0 | !result_ready)
  ==>
  begin
    core_clock(send, refused, result_ready, finish);
  end;
end;

ruleset a: access_t do
  rule "reg_clk edge, host raises a request"
    !reg_req
  ==>
  begin
    reg_clock(true, false, a);
  end;
end;

rule "reg_clk edge"
  true
==>
begin
  reg_clock(false, false, WRITE_COUNT);
end;

rule "reg_clk edge, host drops its request in a reset"
  DROP_REQUEST & reg_req & (!rst_n | !reg_rst_n)
==>
begin
  reg_clock(false, true, WRITE_COUNT);
end;

rule "rst_n asserted"
  PULSE_RST_N & rst_n & !resets_over
==>
begin
  rst_n := false;
  core_saw_rst := false;
  reg_saw_rst := false;
end;

-- Release only after the reset has reached both domains, which the minimum length ensures.
-- A beat still offered at the release must be a header.
rule "rst_n released"
  !rst_n & core_saw_rst & reg_saw_rst & (!load_valid | load_beat != DATA)
==>
begin
  rst_n := true;
  host_segment_left := 0;
  taken := false;
  in_flight := false;
end;

rule "reg_rst_n asserted"
  PULSE_REG_RST_N & reg_rst_n & !resets_over
==>
begin
  reg_rst_n := false;
  if REG_RESET_CLEARS then
    core_saw_reg_rst := false;
  end;
  reg_saw_reg_rst := false;
end;

-- A request held across reg_rst_n alone stays the same request, so it may still take effect only once.
rule "reg_rst_n released"
  !reg_rst_n & core_saw_reg_rst & reg_saw_reg_rst
==>
begin
  reg_rst_n := true;
end;

-- Progress is checked from states after which no reset is asserted, so no reset may be the way out.
rule "no further resets"
  !resets_over
==>
begin
  resets_over := true;
end;

invariant "handshake in step after every reset"
  !quiet() |
  steps(req_toggle, req_sync.first) + steps(req_sync.first, req_sync.second) +
  steps(req_sync.second, ack_toggle) + steps(ack_toggle, ack_sync.first) +
  steps(ack_sync.first, ack_sync.second) + steps(ack_sync.second, ack_mirror) <= 1;

liveness "request acknowledged and tile drained"
  !resets_over | (!reg_req & phase = LOAD);

cover "tile running beside an open segment"
  phase != LOAD & segment_left > 0;

cover "acknowledge held through reg_rst_n"
  !PULSE_REG_RST_N | (reg_reset.second & !reg_core_reset.second & ack_sync.second != ack_mirror);

cover "acknowledge of a dropped request pending"
  !DROP_REQUEST | (req_dropped & ack_sync.second != ack_mirror);

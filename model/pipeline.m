-- Group resequencer control pipeline, one core cycle per firing

const
  MEMBERS: 2;
  DEPTH: 3;
  PACKET_FRAMES: 2;
  FRAME_POSITIONS: 4;
  PAYLOAD_POSITIONS: 2;
  OVERHEAD_POSITION: 3;
  BYTE_MOD: 4;
  MAX_P: MEMBERS * PAYLOAD_POSITIONS;

type
  member_t: 0..MEMBERS-1;
  sq_t: 0..MEMBERS-1;
  count_t: 0..MEMBERS;
  stage_t: 1..DEPTH;
  frame_t: 0..PACKET_FRAMES-1;
  position_t: 0..FRAME_POSITIONS-1;
  index_t: 0..PAYLOAD_POSITIONS-1;
  cn_t: 0..MAX_P;
  byte_t: 0..BYTE_MOD-1;

  -- NONE is a member outside the provisioned set
  ctrl_t: enum { NONE, IDLE, ADD, NORM, EOS, DNU };

  -- sq is undefined unless the member sends ADD, NORM or EOS
  entry_t: record
    ctrl: ctrl_t;
    sq: sq_t;
  end;

  set_t: array [member_t] of entry_t;

  -- value is undefined unless kind is DATA
  lane_t: record
    kind: enum { NOTHING, STUFF, DATA, CORRUPT };
    value: byte_t;
  end;

  -- frame and valid are defined on START, index and lane on PAYLOAD
  token_t: record
    kind: enum { BUBBLE, START, PAYLOAD };
    frame: frame_t;
    valid: array [member_t] of boolean;
    index: index_t;
    lane: array [member_t] of lane_t;
  end;

var
  -- line card, as written into the deskew buffers
  src_send: set_t;
  src_map: set_t;
  src_cn: cn_t;
  src_cn_low: boolean;
  src_next_byte: byte_t;
  src_changed: boolean;

  -- members and host register
  in_frame: array [member_t] of boolean;
  provisioned: array [member_t] of boolean;

  -- reader and pipeline, stage DEPTH is the crossbar
  rd_frame: frame_t;
  rd_position: position_t;
  stage: array [stage_t] of token_t;

  -- resequencer tables; left is defined only from a CAPTURE to its APPLY
  pending: set_t;
  left: boolean;
  pending_cn: cn_t;
  active: set_t;
  active_cn: cn_t;
  group_up: boolean;
  expect: byte_t;


-- Set operations

function carries(e: entry_t): boolean;
begin
  return e.ctrl = NORM | e.ctrl = EOS;
end;

function payload_count(s: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for x: member_t do
    if carries(s[x]) then n := n + 1; endif;
  endfor;
  return n;
end;

function set_good(s: set_t): boolean;
var n: count_t;
    eos: count_t;
    seen: array [sq_t] of boolean;
begin
  n := payload_count(s);
  if n = 0 then return false; endif;
  for q: sq_t do seen[q] := false; endfor;
  eos := 0;
  for x: member_t do
    if carries(s[x]) then
      if s[x].sq >= n then return false; endif;
      if seen[s[x].sq] then return false; endif;
      seen[s[x].sq] := true;
      if s[x].ctrl = EOS then
        if s[x].sq != n - 1 then return false; endif;
        eos := eos + 1;
      endif;
    endif;
  endfor;
  return eos = 1;
end;

function member_ok(x: member_t): boolean;
begin
  return in_frame[x] & provisioned[x];
end;

function gmp_client(j: 1..MAX_P; cn: cn_t; p: cn_t): boolean;
begin
  return (j * cn) % p < cn;
end;

-- Nothing reads the applied set or Cn while the group is down, and the next
-- APPLY writes both, so they are undefined to keep the state count down.
procedure drop_group();
begin
  group_up := false;
  undefine expect;
  undefine active;
  undefine active_cn;
end;

procedure remove_member(y: member_t; code: ctrl_t);
var gone: sq_t;
    top: count_t;
begin
  gone := src_send[y].sq;
  src_send[y].ctrl := code;
  undefine src_send[y].sq;
  top := payload_count(src_send) - 1;
  for x: member_t do
    if carries(src_send[x]) then
      if src_send[x].sq > gone then src_send[x].sq := src_send[x].sq - 1; endif;
      if src_send[x].sq = top then src_send[x].ctrl := EOS; else src_send[x].ctrl := NORM; endif;
    endif;
  endfor;
end;


-- Line card side of one read position

function source_payload(index: index_t): token_t;
var t: token_t;
    m: count_t;
    j: 1..MAX_P;
    next: byte_t;
begin
  t.kind := PAYLOAD;
  undefine t.frame;
  t.index := index;
  m := payload_count(src_map);
  next := src_next_byte;
  for s: sq_t do
    for x: member_t do
      if carries(src_map[x]) & src_map[x].sq = s then
        j := index * m + s + 1;
        if gmp_client(j, src_cn, PAYLOAD_POSITIONS * m) then
          t.lane[x].kind := DATA;
          t.lane[x].value := next;
          next := (next + 1) % BYTE_MOD;
        else
          t.lane[x].kind := STUFF;
          undefine t.lane[x].value;
        endif;
      endif;
    endfor;
  endfor;
  for x: member_t do
    if !carries(src_map[x]) then
      t.lane[x].kind := NOTHING;
      undefine t.lane[x].value;
    endif;
    if !member_ok(x) then
      t.lane[x].kind := CORRUPT;
      undefine t.lane[x].value;
    endif;
  endfor;
  return t;
end;

procedure source_advance(index: index_t);
var m: count_t;
begin
  m := payload_count(src_map);
  for s: sq_t do
    if s < m then
      if gmp_client(index * m + s + 1, src_cn, PAYLOAD_POSITIONS * m) then
        src_next_byte := (src_next_byte + 1) % BYTE_MOD;
      endif;
    endif;
  endfor;
end;


-- Resequencer stages

-- CAPTURE at the overhead position. The CTRL and SQ of the packet are in its
-- last frame, and JC of every frame carries Cn for the frame after it.
procedure capture(last_frame: boolean; cn: cn_t);
begin
  if exists x: member_t do member_ok(x) endexists then
    pending_cn := cn;
  endif;
  if last_frame then
    left := false;
    for x: member_t do
      if !provisioned[x] then
        pending[x].ctrl := NONE;
        undefine pending[x].sq;
      elsif !in_frame[x] then
        pending[x].ctrl := DNU;
        undefine pending[x].sq;
      else
        pending[x] := src_send[x];
      endif;
    endfor;
  endif;
end;

function start_valid(var t: token_t): boolean;
begin
  for x: member_t do
    if carries(active[x]) & !t.valid[x] then return false; endif;
  endfor;
  return true;
end;

-- A set with an active member that was out of frame at any time since the
-- CAPTURE is refused, even if the member is back, because the reader may
-- hold it out as idle.
procedure apply_set(var t: token_t);
begin
  active := pending;
  group_up := set_good(active) & start_valid(t) & !left;
  if group_up then active_cn := pending_cn; else drop_group(); endif;
  undefine left;
end;

procedure crossbar(var t: token_t);
var m: count_t;
    j: 1..MAX_P;
    lane: lane_t;
begin
  if t.kind = START then
    if t.frame = 0 then apply_set(t); endif;
    if group_up then active_cn := pending_cn; endif;
  elsif t.kind = PAYLOAD then
    -- A member that failed after the apply drops the group on its first bad byte
    for x: member_t do
      if group_up & carries(active[x]) & t.lane[x].kind = CORRUPT then drop_group(); endif;
    endfor;

    if group_up then
      m := payload_count(active);
      for x: member_t do
        if !carries(active[x]) & t.lane[x].kind = DATA then
          error "crossbar: client byte on a member held idle";
        endif;
      endfor;
      for s: sq_t do
        for x: member_t do
          if carries(active[x]) & active[x].sq = s then
            j := t.index * m + s + 1;
            lane := t.lane[x];
            if lane.kind = NOTHING then
              error "crossbar: byte from a member that carries no payload";
            elsif gmp_client(j, active_cn, PAYLOAD_POSITIONS * m) then
              if lane.kind = STUFF then error "crossbar: stuff taken as client data"; endif;
              if isundefined(expect) then expect := lane.value; endif;
              if lane.value != expect then error "crossbar: client byte lost or repeated"; endif;
              expect := (expect + 1) % BYTE_MOD;
            else
              if lane.kind = DATA then error "crossbar: client byte dropped as stuff"; endif;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endif;
end;

procedure shift_in(t: token_t);
begin
  crossbar(stage[DEPTH]);
  for s := DEPTH to 2 by -1 do
    stage[s] := stage[s - 1];
  endfor;
  stage[1] := t;
end;


startstate "one active member, one idle"
var t: token_t;
begin
  src_send[0].ctrl := EOS;
  src_send[0].sq := 0;
  src_send[1].ctrl := IDLE;
  undefine src_send[1].sq;
  src_map := src_send;
  src_cn := PAYLOAD_POSITIONS;
  src_cn_low := false;
  src_next_byte := 0;
  src_changed := false;

  for x: member_t do
    in_frame[x] := true;
    provisioned[x] := true;
  endfor;

  rd_frame := 0;
  rd_position := 0;
  undefine t;
  t.kind := BUBBLE;
  for s: stage_t do stage[s] := t; endfor;

  pending := src_send;
  left := false;
  pending_cn := src_cn;
  active := src_send;
  active_cn := src_cn;
  group_up := true;
  expect := 0;
end;


-- Core cycles

rule "cycle with a read"
  true
==>
var t: token_t;
    last: boolean;
    m: count_t;
    p_next: cn_t;
begin
  undefine t;
  if rd_position = 0 then
    t.kind := START;
    t.frame := rd_frame;
    for x: member_t do t.valid[x] := member_ok(x); endfor;
  elsif rd_position = OVERHEAD_POSITION then
    t.kind := BUBBLE;
  else
    t := source_payload(rd_position - 1);
    source_advance(rd_position - 1);
  endif;

  shift_in(t);

  -- Overhead position ends the frame, so the line card's next map and Cn
  -- take effect from here on.
  if rd_position = OVERHEAD_POSITION then
    last := rd_frame = PACKET_FRAMES - 1;
    if last then
      src_map := src_send;
      src_changed := false;
    endif;
    p_next := PAYLOAD_POSITIONS * payload_count(src_map);
    if src_cn_low then src_cn := p_next - 1; else src_cn := p_next; endif;
    capture(last, src_cn);
  endif;

  if rd_position = FRAME_POSITIONS - 1 then
    rd_position := 0;
    rd_frame := (rd_frame + 1) % PACKET_FRAMES;
  else
    rd_position := rd_position + 1;
  endif;
end;

rule "cycle with the reader stalled"
  true
==>
var t: token_t;
begin
  undefine t;
  t.kind := BUBBLE;
  shift_in(t);
end;


-- Line card changes, one per packet. The line card's CTRL is only seen at
-- the capture, so a change is made just ahead of it.

function before_capture(): boolean;
begin
  return rd_frame = PACKET_FRAMES - 1 & rd_position = OVERHEAD_POSITION & !src_changed;
end;

ruleset x: member_t do

  rule "line card sends ADD"
    before_capture() & src_send[x].ctrl = IDLE
  ==>
  begin
    src_send[x].ctrl := ADD;
    src_send[x].sq := payload_count(src_send);
    src_changed := true;
  end;

  rule "line card switches the added member in"
    before_capture() & src_send[x].ctrl = ADD
  ==>
  begin
    for y: member_t do
      if src_send[y].ctrl = EOS then src_send[y].ctrl := NORM; endif;
    endfor;
    src_send[x].ctrl := EOS;
    src_changed := true;
  end;

  rule "line card shrinks"
    before_capture() & carries(src_send[x]) & payload_count(src_send) >= 2
  ==>
  begin
    remove_member(x, IDLE);
    src_changed := true;
  end;

  rule "line card removes a failed member"
    before_capture() & carries(src_send[x]) & !member_ok(x) & payload_count(src_send) >= 2
  ==>
  begin
    remove_member(x, DNU);
    src_changed := true;
  end;

  rule "line card returns a recovered member to idle"
    before_capture() & src_send[x].ctrl = DNU & member_ok(x)
  ==>
  begin
    src_send[x].ctrl := IDLE;
    src_changed := true;
  end;

endruleset;

rule "line card changes the stuffing"
  rd_position = OVERHEAD_POSITION
==>
begin
  src_cn_low := !src_cn_low;
end;


-- Failures and host writes, one member out at a time

ruleset x: member_t do

  rule "member goes out of frame"
    forall y: member_t do member_ok(y) endforall
  ==>
  begin
    in_frame[x] := false;
    if carries(pending[x]) & !isundefined(left) then left := true; endif;
    if group_up then
      if carries(active[x]) then drop_group(); endif;
    endif;
  end;

  rule "member comes back in frame"
    !in_frame[x]
  ==>
  begin
    in_frame[x] := true;
  end;

  -- A provisioning write re-forms the group
  rule "host removes the member from the group"
    forall y: member_t do member_ok(y) endforall
  ==>
  begin
    provisioned[x] := false;
    drop_group();
  end;

  rule "host adds the member to the group"
    !provisioned[x]
  ==>
  begin
    provisioned[x] := true;
    drop_group();
  end;

endruleset;


-- Properties

invariant "each payload position has exactly one owner"
  group_up -> set_good(active);

invariant "line card sends a well-formed set"
  set_good(src_send) & set_good(src_map);

liveness "the group comes back up"
  group_up;

cover "two members carry payload"
  group_up & payload_count(active) = 2;

cover "member back in frame while its bad bytes are in the pipeline"
  group_up & exists x: member_t do exists s: stage_t do
    carries(active[x]) & member_ok(x) & stage[s].kind = PAYLOAD & stage[s].lane[x].kind = CORRUPT
  endexists endexists;

cover "capture in the cycle of an apply"
  stage[DEPTH].kind = START & rd_position = OVERHEAD_POSITION;

cover "stall ahead of an apply"
  stage[DEPTH].kind = BUBBLE & stage[DEPTH - 1].kind = START & stage[DEPTH - 1].frame = 0;

cover "member of the captured set back in frame before its APPLY"
  isundefined(left) ? false : left & forall x: member_t do in_frame[x] endforall;

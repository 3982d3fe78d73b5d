-- Resize handshake between line card and receiver, one group of two members

const
  MEMBERS: 2;
  PIPE_DEPTH: 2;
  BYTE_MOD: 4;

type
  member_t: 0..MEMBERS-1;
  sq_t: 0..MEMBERS-1;
  count_t: 0..MEMBERS;
  fill_t: 0..PIPE_DEPTH;
  slot_t: 1..PIPE_DEPTH;
  byte_t: 0..BYTE_MOD-1;

  ctrl_t: enum { IDLE, ADD, NORM, EOS, DNU };

  -- sq is undefined on IDLE and DNU
  control_t: record
    ctrl: ctrl_t;
    sq: sq_t;
  end;

  set_t: array [member_t] of control_t;

  -- data is undefined when the member carries no payload
  packet_t: record
    control: control_t;
    has_byte: boolean;
    data: byte_t;
  end;

  procedure_t: enum { STEADY, WAIT_MST, WAIT_ACK };

var
  -- line card
  lc_state: procedure_t;
  lc_send: set_t;
  lc_last: set_t;
  lc_next_byte: byte_t;
  lc_target: member_t;
  lc_pending: boolean;
  lc_ack_base: boolean;
  lc_seen_mst: array [member_t] of boolean;
  lc_seen_ack: boolean;

  -- forward path, in flight and in the deskew buffer, oldest in slot 1
  pipe: array [member_t] of array [slot_t] of packet_t;
  fill: array [member_t] of fill_t;

  -- receiver
  in_frame: array [member_t] of boolean;
  included: array [member_t] of boolean;
  last_rx: array [member_t] of control_t;
  active: set_t;
  good_set: set_t;
  group_up: boolean;
  rs_ack: boolean;
  expect: byte_t;


-- Set operations

function carries(c: control_t): boolean;
begin
  return c.ctrl = NORM | c.ctrl = EOS;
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

function same_set(s: set_t; t: set_t): boolean;
begin
  for x: member_t do
    if carries(s[x]) != carries(t[x]) then return false; endif;
    if carries(s[x]) then
      if s[x].ctrl != t[x].ctrl | s[x].sq != t[x].sq then return false; endif;
    endif;
  endfor;
  return true;
end;

function highest_sq(s: set_t): count_t;
begin
  return payload_count(s) - 1;
end;

-- Line card removes a member (IDLE for a shrink, DNU for a failed member)
-- and renumbers the rest in the same packet.
procedure remove_member(y: member_t; code: ctrl_t);
var gone: sq_t;
    top: count_t;
begin
  gone := lc_send[y].sq;
  lc_send[y].ctrl := code;
  undefine lc_send[y].sq;
  top := highest_sq(lc_send);
  for x: member_t do
    if carries(lc_send[x]) then
      if lc_send[x].sq > gone then lc_send[x].sq := lc_send[x].sq - 1; endif;
      if lc_send[x].sq = top then lc_send[x].ctrl := EOS; else lc_send[x].ctrl := NORM; endif;
    endif;
  endfor;
end;

-- Receiver: one error per CTRL change that no line card procedure makes
procedure check_change(prev: control_t; next: control_t);
begin
  switch prev.ctrl
  case IDLE:
    if next.ctrl = NORM then error "receiver: IDLE then NORM without ADD"; endif;
    if next.ctrl = EOS then error "receiver: IDLE then EOS without ADD"; endif;
    if next.ctrl = DNU then error "receiver: DNU on an idle member"; endif;
  case ADD:
    if next.ctrl = NORM then error "receiver: ADD then NORM"; endif;
    if next.ctrl = DNU then error "receiver: DNU on a member being added"; endif;
    if next.ctrl = ADD & next.sq != prev.sq then error "receiver: ADD changed its SQ"; endif;
  case NORM:
    if next.ctrl = ADD then error "receiver: ADD on an active member"; endif;
  case EOS:
    if next.ctrl = ADD then error "receiver: ADD on an active member"; endif;
  case DNU:
    if next.ctrl = ADD then error "receiver: ADD on a DNU member"; endif;
    if next.ctrl = NORM then error "receiver: DNU then NORM"; endif;
    if next.ctrl = EOS then error "receiver: DNU then EOS"; endif;
  endswitch;
end;

-- Receiver demaps one packet with the set applied from the packet before it
procedure demap(var pkt: array [member_t] of packet_t; map: set_t);
var m: count_t;
begin
  m := payload_count(map);
  for x: member_t do
    if included[x] then
      if carries(map[x]) & !pkt[x].has_byte then
        error "receiver: no payload on a member it holds active";
      endif;
      if !carries(map[x]) & pkt[x].has_byte then
        error "receiver: payload on a member it holds idle";
      endif;
    endif;
  endfor;

  -- Restart the byte count after a squelch, as the client does on re-forming
  if isundefined(expect) then
    for x: member_t do
      if carries(map[x]) & map[x].sq = 0 then expect := pkt[x].data; endif;
    endfor;
  endif;

  for x: member_t do
    if carries(map[x]) then
      if pkt[x].data != (expect + map[x].sq) % BYTE_MOD then
        error "receiver: client byte lost or repeated";
      endif;
    endif;
  endfor;
  expect := (expect + m) % BYTE_MOD;
end;


startstate "one active member, one idle"
begin
  lc_state := STEADY;
  lc_send[0].ctrl := EOS;
  lc_send[0].sq := 0;
  lc_send[1].ctrl := IDLE;
  undefine lc_send[1].sq;
  lc_last := lc_send;
  lc_next_byte := 0;
  undefine lc_target;
  lc_pending := false;
  lc_ack_base := false;
  lc_seen_ack := false;

  undefine pipe;
  for x: member_t do
    fill[x] := 0;
    in_frame[x] := true;
    included[x] := true;
    lc_seen_mst[x] := true;
  endfor;

  last_rx := lc_send;
  active := lc_send;
  good_set := lc_send;
  group_up := true;
  rs_ack := false;
  expect := 0;
end;


-- Line card: packets

rule "line card sends a packet"
  forall x: member_t do in_frame[x] -> fill[x] < PIPE_DEPTH endforall
==>
var pkt: packet_t;
begin
  for x: member_t do
    pkt.control := lc_send[x];
    pkt.has_byte := carries(lc_last[x]);
    if pkt.has_byte then
      pkt.data := (lc_next_byte + lc_last[x].sq) % BYTE_MOD;
    else
      undefine pkt.data;
    endif;

    -- a member out of frame loses what is sent on it
    if in_frame[x] then
      fill[x] := fill[x] + 1;
      pipe[x][fill[x]] := pkt;
    endif;
  endfor;

  lc_next_byte := (lc_next_byte + payload_count(lc_last)) % BYTE_MOD;
  lc_last := lc_send;
  lc_pending := false;
end;

rule "line card samples the reverse word"
  lc_seen_ack != rs_ack | exists x: member_t do lc_seen_mst[x] != included[x] endexists
==>
begin
  lc_seen_ack := rs_ack;
  for x: member_t do lc_seen_mst[x] := included[x]; endfor;
end;


-- Line card: procedures

-- Every CTRL value goes out in at least one packet before the next change
function may_start_change(): boolean;
begin
  return lc_state = STEADY & !lc_pending;
end;

ruleset x: member_t do

  rule "line card starts a grow"
    may_start_change() & lc_send[x].ctrl = IDLE
  ==>
  begin
    lc_send[x].ctrl := ADD;
    lc_send[x].sq := payload_count(lc_send);
    lc_target := x;
    lc_pending := true;
    lc_state := WAIT_MST;
  end;

  rule "line card starts a shrink"
    may_start_change() & carries(lc_send[x]) & payload_count(lc_send) >= 2
  ==>
  begin
    remove_member(x, IDLE);
    lc_pending := true;
    lc_state := WAIT_ACK;
  end;

  rule "line card removes a failed member"
    may_start_change() & carries(lc_send[x]) & !lc_seen_mst[x] & payload_count(lc_send) >= 2
  ==>
  begin
    remove_member(x, DNU);
    lc_pending := true;
    lc_state := WAIT_ACK;
  end;

  -- A DNU member that is OK again goes back to IDLE, and only a grow makes
  -- it active again.
  rule "line card returns a recovered member to idle"
    may_start_change() & lc_send[x].ctrl = DNU & lc_seen_mst[x]
  ==>
  begin
    lc_send[x].ctrl := IDLE;
    lc_pending := true;
  end;

endruleset;

rule "line card switches the added member in"
  lc_state = WAIT_MST & !lc_pending & lc_seen_mst[lc_target]
==>
begin
  for x: member_t do
    if lc_send[x].ctrl = EOS then lc_send[x].ctrl := NORM; endif;
  endfor;
  lc_send[lc_target].ctrl := EOS;
  undefine lc_target;
  lc_pending := true;
  lc_state := WAIT_ACK;
end;

rule "line card takes the RS-Ack"
  lc_state = WAIT_ACK & lc_seen_ack != lc_ack_base
==>
begin
  lc_ack_base := lc_seen_ack;
  lc_state := STEADY;
end;

rule "line card: RS-Ack toggled with no change waiting for it"
  lc_state != WAIT_ACK & lc_seen_ack != lc_ack_base
==>
begin
  error "line card: RS-Ack toggled with no change waiting for it";
end;


-- Member failures, at most one member out of frame at a time

ruleset x: member_t do

  rule "member goes out of frame"
    in_frame[x] & forall y: member_t do in_frame[y] endforall
  ==>
  begin
    in_frame[x] := false;
    included[x] := false;
    if carries(active[x]) then group_up := false; endif;
    fill[x] := 0;
    undefine pipe[x];
    undefine last_rx[x];
  end;

  rule "member comes back in frame"
    !in_frame[x]
  ==>
  begin
    in_frame[x] := true;
  end;

  -- With no member in the reader there is no position to align to, so the
  -- member starts the reader at its own oldest packet.
  rule "member starts an empty reader"
    in_frame[x] & !included[x] & forall y: member_t do !included[y] endforall
  ==>
  begin
    included[x] := true;
  end;

endruleset;


-- Receiver: one aligned packet per firing

rule "receiver reads the aligned packet"
  exists x: member_t do included[x] endexists
  & forall x: member_t do included[x] -> fill[x] > 0 endforall
==>
var depth: fill_t;
    pkt: array [member_t] of packet_t;
    captured: set_t;
    squelch: boolean;
begin
  -- Join members whose oldest packet is the reader's next one
  for x: member_t do
    if included[x] then depth := fill[x]; endif;
  endfor;
  for x: member_t do
    if in_frame[x] & !included[x] & fill[x] = depth then included[x] := true; endif;
  endfor;

  -- Aligned read
  for x: member_t do
    if included[x] then
      pkt[x] := pipe[x][1];
      for s: slot_t do
        if s < PIPE_DEPTH then pipe[x][s] := pipe[x][s + 1]; endif;
      endfor;
      undefine pipe[x][fill[x]];
      fill[x] := fill[x] - 1;
    else
      undefine pkt[x];
    endif;
  endfor;

  -- Capture, taking a member outside the reader as DNU
  for x: member_t do
    if included[x] then
      captured[x] := pkt[x].control;
      if !isundefined(last_rx[x].ctrl) then check_change(last_rx[x], captured[x]); endif;
      if captured[x].ctrl = ADD & group_up & captured[x].sq != payload_count(active) then
        error "receiver: ADD with an SQ other than m";
      endif;
      last_rx[x] := captured[x];
    else
      captured[x].ctrl := DNU;
      undefine captured[x].sq;
    endif;
  endfor;

  -- Payload of this packet under the set of the packet before
  squelch := !group_up;
  for x: member_t do
    if carries(active[x]) & !included[x] then squelch := true; endif;
  endfor;
  if squelch then
    undefine expect;
  else
    demap(pkt, active);
  endif;

  -- Apply to the next packet
  if set_good(captured) then
    if !same_set(captured, good_set) then
      rs_ack := !rs_ack;
      good_set := captured;
    endif;
    group_up := true;
  else
    if forall x: member_t do included[x] endforall then
      error "receiver: bad set with every member in the reader";
    endif;
    group_up := false;
  endif;
  active := captured;
end;


-- Properties

invariant "line card sends a well-formed set"
  set_good(lc_send) & set_good(lc_last);

invariant "each payload position has exactly one owner"
  group_up -> set_good(active);

invariant "an up group reads every member it holds active"
  group_up -> forall x: member_t do carries(active[x]) -> included[x] endforall;

invariant "members in the reader hold the same packets"
  forall x: member_t do forall y: member_t do
    (included[x] & included[y]) -> fill[x] = fill[y]
  endforall endforall;

invariant "MST OK only for a member in the reader"
  forall x: member_t do included[x] -> in_frame[x] endforall;

liveness "a started resize completes"
  lc_state = STEADY;

cover "two members carry payload"
  group_up & payload_count(active) = 2;

cover "failed member removed with DNU"
  exists x: member_t do lc_send[x].ctrl = DNU endexists & group_up;

cover "first member shrunk away"
  group_up & active[0].ctrl = IDLE & active[1].ctrl = EOS;

cover "grow waits on a failed member"
  lc_state = WAIT_MST & !in_frame[lc_target];

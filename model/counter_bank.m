-- Core counter bank, one core cycle per firing

const
  FAMILIES: 2;
  FAMILY_WORDS: 1;
  WORDS: FAMILIES * FAMILY_WORDS;
  EVENT_SETS: 4;  -- 2^WORDS, one event bit per word
  COUNT_MOD: 8;
  ANSWER_CYCLES: 3;

type
  word_t: 0..WORDS-1;
  family_t: 0..FAMILIES-1;
  events_t: 0..EVENT_SETS-1;
  count_t: 0..COUNT_MOD-1;
  wait_t: 0..WORDS;
  due_t: 1..ANSWER_CYCLES;

var
  -- events signalled before this cycle, counted outside the bank
  signalled: array [word_t] of count_t;

  -- event registers and pending counts
  event: array [word_t] of boolean;
  pending: array [word_t] of count_t;

  -- sweep
  sweep_address: word_t;
  ready: boolean;

  -- access stage of core_registers, with the count the read must return
  request_pending: boolean;
  request_word: word_t;
  request_expect: count_t;
  request_wait: wait_t;

  -- take registers, only the visited family's is kept
  family_take: array [family_t] of count_t;

  -- load stage
  load_valid: boolean;
  load_read: boolean;
  load_clear: boolean;
  load_address: word_t;

  -- add stage
  add_valid: boolean;
  add_read: boolean;
  add_address: word_t;
  add_word: count_t;
  add_taken: count_t;

  -- registered sum
  last_valid: boolean;
  last_address: word_t;
  read_valid: boolean;
  read_data: count_t;

  -- SRAM and its read register
  words: array [word_t] of count_t;
  stored: count_t;

  -- reads in flight, by cycles since their take
  answer_due: array [due_t] of count_t;


function family_of(w: word_t): family_t;
begin
  return w / FAMILY_WORDS;
end;

function event_in(events: events_t; w: word_t): boolean;
var rest: events_t;
begin
  rest := events;
  for i := 1 to w do rest := rest / 2; endfor;
  return rest % 2 = 1;
end;

-- Newest count written for word w, by the add stage or in the SRAM
function written(w: word_t): count_t;
begin
  if add_valid & add_address = w then
    return (add_word + add_taken) % COUNT_MOD;
  endif;
  if isundefined(words[w]) then
    error "word counted before the clear reached it";
  endif;
  return words[w];
end;

-- The count that word w holds once the visits in flight are written back.
-- A word that the clear has not reached yet counts as zero.
function settled(w: word_t): count_t;
var n: count_t;
begin
  if load_valid & load_address = w then
    if load_clear then n := 0; else n := written(w); endif;
    n := (n + family_take[family_of(w)]) % COUNT_MOD;
  elsif !ready & w >= sweep_address then
    n := 0;
  else
    n := written(w);
  endif;

  n := (n + pending[w]) % COUNT_MOD;
  if event[w] then n := (n + 1) % COUNT_MOD; endif;
  return n;
end;


-- Core reset. Flops without a reset and the SRAM words are left undefined,
-- so any use of them before they are written stops the run.
procedure reset_bank();
begin
  for w: word_t do
    signalled[w] := 0;
    event[w] := false;
    pending[w] := 0;
    undefine words[w];
  endfor;

  sweep_address := 0;
  ready := false;

  request_pending := false;
  undefine request_word;
  undefine request_expect;
  undefine request_wait;

  undefine family_take;
  load_valid := false;
  load_read := false;
  undefine load_clear;
  undefine load_address;
  add_valid := false;
  add_read := false;
  undefine add_address;
  undefine add_word;
  undefine add_taken;
  last_valid := false;
  undefine last_address;
  read_valid := false;
  undefine read_data;
  undefine stored;
  undefine answer_due;
end;


procedure core_cycle(events: events_t; strobe: boolean; strobe_word: word_t);
var
  take: boolean;
  visit: word_t;
  sum: count_t;
  next_word: count_t;
  next_taken: count_t;
  next_stored: count_t;
  visit_take: count_t;
begin
  -- visit of this cycle
  take := request_pending & ready;
  if take then visit := request_word; else visit := sweep_address; endif;

  -- add stage
  if add_valid then
    sum := (add_word + add_taken) % COUNT_MOD;
  endif;

  -- load stage, with forwarding from the add stage and the registered sum
  if load_valid then
    next_taken := family_take[family_of(load_address)];
    if load_clear then
      next_word := 0;
    elsif add_valid & add_address = load_address then
      next_word := sum;
    elsif last_valid & last_address = load_address then
      next_word := read_data;
    else
      if isundefined(stored) then
        error "load: undefined SRAM data used";
      endif;
      next_word := stored;
    endif;
  endif;

  -- SRAM read, undefined if the word is written at the same edge
  if (add_valid & add_address = visit) | isundefined(words[visit]) then
    undefine next_stored;
  else
    next_stored := words[visit];
  endif;

  -- take
  visit_take := pending[visit];
  for w: word_t do
    if w = visit then pending[w] := 0; endif;
    if event[w] then pending[w] := (pending[w] + 1) % COUNT_MOD; endif;
  endfor;
  undefine family_take;
  family_take[family_of(visit)] := visit_take;

  -- write back and answer register
  last_valid := add_valid;
  read_valid := add_read;
  if add_valid then
    words[add_address] := sum;
    last_address := add_address;
    read_data := sum;
  else
    undefine last_address;
    undefine read_data;
  endif;

  -- advance the stages
  add_valid := load_valid;
  add_read := load_read;
  if load_valid then
    add_address := load_address;
    add_word := next_word;
    add_taken := next_taken;
  else
    undefine add_address;
    undefine add_word;
    undefine add_taken;
  endif;

  load_valid := true;
  load_read := take;
  load_clear := !ready;
  load_address := visit;

  if isundefined(next_stored) then undefine stored; else stored := next_stored; endif;

  -- sweep, which waits for a read
  if !take then
    if sweep_address = WORDS - 1 then ready := true; endif;
    sweep_address := (sweep_address + 1) % WORDS;
  endif;

  -- reads in flight
  for d := ANSWER_CYCLES to 2 by -1 do
    if isundefined(answer_due[d - 1]) then
      undefine answer_due[d];
    else
      answer_due[d] := answer_due[d - 1];
    endif;
  endfor;
  if take then
    answer_due[1] := request_expect;
  else
    undefine answer_due[1];
  endif;

  -- Access stage. A held access is answered as if it had arrived in the
  -- cycle before its take, so its count moves on while it waits.
  if strobe then
    request_pending := true;
    request_word := strobe_word;
    request_expect := signalled[strobe_word];
    request_wait := 0;
  elsif take then
    request_pending := false;
    undefine request_word;
    undefine request_expect;
    undefine request_wait;
  elsif request_pending then
    request_expect := signalled[request_word];
    request_wait := request_wait + 1;
  endif;

  -- events of this cycle
  for w: word_t do
    if event_in(events, w) then
      event[w] := true;
      signalled[w] := (signalled[w] + 1) % COUNT_MOD;
    else
      event[w] := false;
    endif;
  endfor;
end;


startstate "first cycle after core reset"
begin
  reset_bank();
end;


ruleset events: events_t do

  rule "cycle"
    true
  ==>
  begin
    core_cycle(events, false, 0);
  end;

  ruleset w: word_t do
    rule "cycle with a counter read strobe"
      !request_pending
    ==>
    begin
      core_cycle(events, true, w);
    end;
  endruleset;

endruleset;

rule "core reset"
  true
==>
begin
  reset_bank();
end;


-- Properties

invariant "no event is lost or counted twice"
  forall w: word_t do settled(w) = signalled[w] endforall;

invariant "a held read is taken once the clear has finished"
  request_pending -> request_wait < WORDS;

invariant "a read is answered three cycles after its take"
  read_valid = !isundefined(answer_due[ANSWER_CYCLES]);

invariant "a read returns the events signalled before its strobe"
  read_valid -> read_data = answer_due[ANSWER_CYCLES];

cover "read held through the clear"
  request_pending & !ready;

cover "read word from the add stage"
  load_read & add_valid & add_address = load_address;

cover "read word from the registered sum"
  load_read & last_valid & last_address = load_address & !(add_valid & add_address = load_address);

cover "sweep visit behind a read of its word"
  !load_read & add_read & add_address = load_address;

cover "event signalled in the cycle of a read strobe"
  request_pending & ready & event[request_word];

-- SIZES
const
  BANKS : 2;             -- one bank pair, one lane each
  PAGE_UNITS : 4;        -- page body in code units
  RESERVE_UNITS : 1;     -- closing run
  GROUP_UNITS : 2;       -- largest group, pending run and change code
  URGENT_UNITS : 2;      -- half full
  PIPE_CYCLES : 2;       -- coder state read to write-back, also the pair's visit spacing
  WRITE_QUEUE : 4;
  NORMAL_QUEUE : 2;      -- one entry per bank
  URGENT_QUEUE : 2;
  QUEUE_BY_BANK : 1;     -- 0 the flush queues as written, 1 one entry per bank
  RING_SLOTS : 2;
  SEQUENCE_MODULUS : 4;
  CORE_RESETS : 1;
  CHECK_DRAIN : 0;       -- the drain liveness run uses 1 and no core reset
  CHECK_APPLY : 0;       -- the apply liveness run uses 1
  HOST_BY_NUMBER : 1;    -- 0 the host drops repeats of the bank's latest pages only
  MASK_APPLIES : 1;      -- 0 the host never applies a mask, every selection stays 00
  MASK_IDENTITIES : 1;   -- 0 every mask counts as the same, for the liveness runs
  APPLY_LIMIT : 0;       -- applies per run for the liveness runs, 0 no limit
  CHANGE_FRAMES : 1;     -- 0 only a bank's first frame after a reset has changes

  -- Planted faults for make model-murphi-selftest, 0 in the real model:
  -- 1 gap pass admitted without the other half free
  -- 2 descriptor issued at close, ahead of the last word
  -- 3 pair admitted every cycle, before the coder state is written back
  -- 4 drain skips the cut page after a bridge reset
  -- 5 flush reader does not check that an entry's page is still queued
  -- 6 mask pass leaves the mask words of an empty opened page alone
  -- 7 core reset clears the port's copy to 00 instead of following the selection
  -- 8 staging write accepted while the apply is busy
  -- 9 mask pass visit reads the copy in force before the pass
  -- 10 core reset loads the copy from the selection but keeps the acknowledge
  -- 11 apply accepted while busy
  -- 12 acknowledge set when the selection arrives, ahead of the mask pass
  BREAK : 0;

type
  bank_t : 0..BANKS-1;
  half_t : 0..1;
  units_t : 0..PAGE_UNITS;
  sequence_t : 0..SEQUENCE_MODULUS-1;
  epoch_t : 0..CORE_RESETS;
  age_t : 0..PIPE_CYCLES;
  ring_index_t : 0..RING_SLOTS;
  selection_t : 0..3;    -- bit 0 mask in force, bit 1 copy 0 active, 10 never legal
  copy_t : 0..1;
  mask_t : 0..2;         -- mask identity: none, copy 0, copy 1

  half_state_t : enum { FREE, OPEN, CLOSING, QUEUED, FLUSHING, RETURNING };
  visit_t : enum { NONE, FRAME, GAP_PASS, FLUSH_PASS, MASK_PASS };
  group_t : enum { IDLE, CHANGE };
  entry_kind_t : enum { WORD, MARKER, URGENT };

  page_t : record
    bank : bank_t;
    sequence : sequence_t;
    epoch : epoch_t;
  end;

  write_entry_t : record
    kind : entry_kind_t;
    half : half_t;
  end;

  descriptor_t : record
    bank : bank_t;
    half : half_t;
  end;

var
  -- coder state per bank
  current : array [bank_t] of half_t;
  used : array [bank_t] of units_t;
  run : array [bank_t] of boolean;
  run_mask : array [bank_t] of mask_t;      -- mask of the pending run's cycles
  page_mask : array [bank_t] of mask_t;     -- words 4 and 5 of the open page, undefined until written
  sequence : array [bank_t] of sequence_t;
  urgent_sent : array [bank_t] of boolean;
  epoch : epoch_t;

  -- pipeline, one pair in flight
  flight_valid : boolean;
  flight_age : age_t;
  flight_visit : visit_t;
  flight_group : array [bank_t] of group_t;
  flight_mask : mask_t;                     -- read by the detector at admission

  -- page halves: what the core has seen free, and the real state
  free_seen : array [bank_t] of array [half_t] of boolean;
  half_state : array [bank_t] of array [half_t] of half_state_t;
  half_page : array [bank_t] of array [half_t] of page_t;

  -- stager write queues, one per bank
  write_queue : array [bank_t] of array [0..WRITE_QUEUE-1] of write_entry_t;
  write_count : array [bank_t] of 0..WRITE_QUEUE;

  -- flush queues, sram side
  normal_queue : array [0..NORMAL_QUEUE-1] of descriptor_t;
  normal_count : 0..NORMAL_QUEUE;
  urgent_queue : array [0..URGENT_QUEUE-1] of bank_t;
  urgent_count : 0..URGENT_QUEUE;
  in_normal : array [bank_t] of boolean;
  in_urgent : array [bank_t] of boolean;

  -- flush reader
  reader_busy : boolean;
  reader_page : descriptor_t;

  -- ring, oldest unacknowledged slot first
  ring : array [0..RING_SLOTS-1] of page_t;
  ring_count : ring_index_t;
  ring_sent : ring_index_t;

  -- host
  host_ahead : ring_index_t;     -- pages received in order past the last ACK
  host_epoch : array [bank_t] of epoch_t;
  host_sequence : array [bank_t] of sequence_t;

  core_resets : 0..CORE_RESETS;
  applies : 0..APPLY_LIMIT;

  -- mask selection, register file side
  selection : selection_t;
  acknowledge_seen : selection_t;           -- acknowledge through its synchroniser

  -- mask selection, core side
  selection_seen : selection_t;             -- selection through its synchroniser
  port_copy : selection_t;                  -- selection that admission gives its visits
  acknowledge : selection_t;

-- HELPERS
function other(h : half_t) : half_t;
begin
  return 1 - h;
end;

-- MASK SELECTION
function in_force(s : selection_t) : boolean;
begin
  return s % 2 = 1;
end;

function active_copy(s : selection_t) : copy_t;
begin
  if s = 1 then return 1; endif;
  return 0;
end;

function staging_copy(s : selection_t) : copy_t;
begin
  return 1 - active_copy(s);
end;

function mask_of(s : selection_t) : mask_t;
begin
  if MASK_IDENTITIES = 0 | !in_force(s) then return 0; endif;
  return 1 + active_copy(s);
end;

function next_selection(s : selection_t) : selection_t;
begin
  switch s
  case 0: return 1;
  case 1: return 3;
  else return 1;
  endswitch;
end;

function busy() : boolean;
begin
  return acknowledge_seen != selection;
end;

function mask_due() : boolean;
begin
  return selection_seen != port_copy;
end;

-- The core reads a copy through the selection that its visits carry, and
-- through the synchronised selection once a mask pass adopts it.
function core_reads(c : copy_t) : boolean;
begin
  return in_force(port_copy) & active_copy(port_copy) = c |
         in_force(selection_seen) & active_copy(selection_seen) = c;
end;

function frame_room(b : bank_t) : boolean;
begin
  return used[b] + GROUP_UNITS + RESERVE_UNITS <= PAGE_UNITS | free_seen[b][other(current[b])];
end;

function pass_room(b : bank_t) : boolean;
begin
  if BREAK = 1 then return true; endif;
  return free_seen[b][other(current[b])];
end;

function admitted(v : visit_t) : boolean;
begin
  switch v
  case NONE:
    return true;
  case FRAME:
    return frame_room(0) & frame_room(1);
  else
    return pass_room(0) & pass_room(1);
  endswitch;
end;

procedure push_write(b : bank_t; k : entry_kind_t; h : half_t);
begin
  assert write_count[b] < WRITE_QUEUE "stager write queue overflow";
  write_queue[b][write_count[b]].kind := k;
  write_queue[b][write_count[b]].half := h;
  write_count[b] := write_count[b] + 1;
end;

procedure push_normal(b : bank_t; h : half_t);
begin
  if QUEUE_BY_BANK = 0 | !in_normal[b] then
    assert normal_count < NORMAL_QUEUE "normal flush queue overflow";
    normal_queue[normal_count].bank := b;
    if QUEUE_BY_BANK = 0 then normal_queue[normal_count].half := h; endif;
    normal_count := normal_count + 1;
    in_normal[b] := QUEUE_BY_BANK = 1;
  endif;
end;

procedure push_urgent(b : bank_t);
begin
  if QUEUE_BY_BANK = 0 | !in_urgent[b] then
    assert urgent_count < URGENT_QUEUE "urgent flush queue overflow";
    urgent_queue[urgent_count] := b;
    urgent_count := urgent_count + 1;
    in_urgent[b] := QUEUE_BY_BANK = 1;
  endif;
end;

procedure close_page(b : bank_t);
var h : half_t;
begin
  h := current[b];
  assert half_state[b][h] = OPEN "closing a page that is not open";
  half_state[b][h] := CLOSING;
  if BREAK = 2 then
    half_state[b][h] := QUEUED;
    push_normal(b, h);
  endif;
  push_write(b, MARKER, h);
end;

procedure open_other(b : bank_t);
var h : half_t;
begin
  h := other(current[b]);
  if !(free_seen[b][h] & half_state[b][h] = FREE) then
    error "third page half needed";
  endif;
  free_seen[b][h] := false;
  half_state[b][h] := OPEN;
  half_page[b][h].bank := b;
  half_page[b][h].sequence := (sequence[b] + 1) % SEQUENCE_MODULUS;
  half_page[b][h].epoch := epoch;
  sequence[b] := (sequence[b] + 1) % SEQUENCE_MODULUS;
  current[b] := h;
  used[b] := 0;
  urgent_sent[b] := false;
  page_mask[b] := flight_mask;
  push_write(b, WORD, h);    -- open header
end;

procedure check_mask(b : bank_t; m : mask_t);
begin
  if page_mask[b] != m then
    error "page mask is not the mask of every cycle it covers";
  endif;
end;

-- The first group after a core reset writes the header of half 0.
procedure place(b : bank_t; units : units_t);
begin
  if used[b] + units + RESERVE_UNITS > PAGE_UNITS then
    close_page(b);
    open_other(b);
  endif;
  if isundefined(page_mask[b]) then page_mask[b] := flight_mask; endif;
  check_mask(b, flight_mask);
  if run[b] then check_mask(b, run_mask[b]); endif;
  used[b] := used[b] + units;
  push_write(b, WORD, current[b]);
end;

-- A pass closes a page that holds codes or a pending run. On an empty
-- page a gap pass rewrites the open header, and a mask pass rewrites words
-- 4 and 5 when the header has been written.
procedure pass(b : bank_t);
begin
  if used[b] > 0 | run[b] then
    if run[b] then
      check_mask(b, run_mask[b]);
      used[b] := used[b] + 1;
      push_write(b, WORD, current[b]);
      run[b] := false;
      undefine run_mask[b];
    endif;
    close_page(b);
    open_other(b);
  elsif flight_visit = GAP_PASS |
        flight_visit = MASK_PASS & !isundefined(page_mask[b]) & BREAK != 6 then
    page_mask[b] := flight_mask;
    push_write(b, WORD, current[b]);
  endif;
end;

procedure write_back(b : bank_t);
var was_below : boolean;
begin
  was_below := used[b] < URGENT_UNITS;
  switch flight_visit
  case FRAME:
    switch flight_group[b]
    case IDLE:
      if !run[b] then
        run_mask[b] := flight_mask;
      elsif run_mask[b] != flight_mask then
        error "page mask is not the mask of every cycle it covers";
      endif;
      run[b] := true;
    case CHANGE:
      if run[b] then place(b, 2); else place(b, 1); endif;
      run[b] := false;
      undefine run_mask[b];
    endswitch;
  case GAP_PASS, FLUSH_PASS, MASK_PASS:
    pass(b);
  endswitch;

  -- urgent request follows the close marker through the same queue
  if was_below & used[b] >= URGENT_UNITS & !free_seen[b][other(current[b])]
     & !urgent_sent[b] then
    urgent_sent[b] := true;
    push_write(b, URGENT, other(current[b]));
  endif;
end;

procedure land(b : bank_t);
var e : write_entry_t;
begin
  e := write_queue[b][0];
  for i := 0 to WRITE_QUEUE - 2 do
    write_queue[b][i] := write_queue[b][i + 1];
  end;
  undefine write_queue[b][WRITE_QUEUE - 1];
  write_count[b] := write_count[b] - 1;

  switch e.kind
  case WORD:
    if !(half_state[b][e.half] = OPEN | half_state[b][e.half] = CLOSING) then
      error "page half written while queued or being flushed";
    endif;
  case MARKER:
    if BREAK != 2 then
      assert half_state[b][e.half] = CLOSING "close marker for a page not closing";
      half_state[b][e.half] := QUEUED;
      push_normal(b, e.half);
    endif;
  case URGENT:
    push_urgent(b);
  endswitch;
end;

procedure start_flush(b : bank_t; h : half_t);
begin
  if half_state[b][h] != QUEUED then
    error "flush reader read a page that is not queued";
  endif;
  assert ring_count < RING_SLOTS "ring overflow";
  half_state[b][h] := FLUSHING;
  reader_busy := true;
  reader_page.bank := b;
  reader_page.half := h;
end;

-- The first frame after a reset is a literal against a zero prior word.
function forced_literal(b : bank_t; g : group_t) : boolean;
begin
  if isundefined(page_mask[b]) then return g = CHANGE; endif;
  return g = IDLE | CHANGE_FRAMES = 1;
end;

-- CORE CLOCK
ruleset visit : visit_t; group0 : group_t; group1 : group_t do
  rule "core cycle"
    (visit = FRAME | (group0 = IDLE & group1 = IDLE)) &
    (visit = NONE | BREAK = 3 | !flight_valid) &
    (visit = NONE | (visit = MASK_PASS) = mask_due()) &
    (visit != FRAME | forced_literal(0, group0) & forced_literal(1, group1)) &
    admitted(visit)
  ==>
  begin
    -- coder write-back
    if flight_valid then
      if flight_age + 1 = PIPE_CYCLES then
        for b : bank_t do write_back(b); end;
        flight_valid := false;
        undefine flight_age;
        undefine flight_visit;
        undefine flight_group;
        undefine flight_mask;
      else
        flight_age := flight_age + 1;
      endif;
    endif;

    -- stager writes, one entry per queue
    for b : bank_t do
      if write_count[b] > 0 then land(b); endif;
    end;

    -- admission, detector mask read and coder state read
    if visit != NONE then
      if flight_valid then error "coder state read before write-back"; endif;
      flight_valid := true;
      flight_age := 0;
      flight_visit := visit;
      flight_group[0] := group0;
      flight_group[1] := group1;
      flight_mask := mask_of(port_copy);
      if visit = MASK_PASS then
        -- one bank pair, so the first visit of the pass is also its last
        port_copy := selection_seen;
        acknowledge := selection_seen;
        if BREAK != 9 then flight_mask := mask_of(port_copy); endif;
      endif;
    endif;
  end;
end;

rule "core reset" core_resets < CORE_RESETS ==>
begin
  core_resets := core_resets + 1;
  epoch := epoch + 1;
  for b : bank_t do
    current[b] := 0;
    used[b] := 0;
    run[b] := false;
    undefine run_mask[b];
    undefine page_mask[b];
    sequence[b] := 0;
    urgent_sent[b] := false;
    free_seen[b][0] := false;
    free_seen[b][1] := true;
    half_state[b][0] := OPEN;
    half_state[b][1] := FREE;
    half_page[b][0].bank := b;
    half_page[b][0].sequence := 0;
    half_page[b][0].epoch := epoch;
    undefine half_page[b][1];
    undefine write_queue[b];
    write_count[b] := 0;
  end;
  flight_valid := false;
  undefine flight_age;
  undefine flight_visit;
  undefine flight_group;
  undefine flight_mask;
  undefine normal_queue;
  normal_count := 0;
  undefine urgent_queue;
  urgent_count := 0;
  for b : bank_t do
    in_normal[b] := false;
    in_urgent[b] := false;
  end;
  reader_busy := false;
  undefine reader_page;

  -- the copy and acknowledge follow the selection, a due pass is dropped
  if BREAK = 7 then port_copy := 0; else port_copy := selection_seen; endif;
  if BREAK != 10 then acknowledge := selection_seen; endif;
end;

-- SRAM CLOCK
function queued_half(b : bank_t) : 0..2;
begin
  for h : half_t do
    if half_state[b][h] = QUEUED then return h; endif;
  end;
  return 2;
end;

function urgent_stale() : boolean;
begin
  return queued_half(urgent_queue[0]) = 2;
end;

function normal_stale_entry(d : descriptor_t) : boolean;
begin
  if QUEUE_BY_BANK = 1 then return queued_half(d.bank) = 2; endif;
  return BREAK != 5 & half_state[d.bank][d.half] != QUEUED;
end;

function normal_stale() : boolean;
begin
  return normal_stale_entry(normal_queue[0]);
end;

procedure pop_urgent();
begin
  urgent_count := urgent_count - 1;
  for i := 0 to URGENT_QUEUE - 1 do
    if i < urgent_count then
      urgent_queue[i] := urgent_queue[i + 1];
    else
      undefine urgent_queue[i];
    endif;
  end;
end;

procedure pop_normal();
begin
  for i := 0 to NORMAL_QUEUE - 2 do
    normal_queue[i] := normal_queue[i + 1];
  end;
  undefine normal_queue[NORMAL_QUEUE - 1];
  normal_count := normal_count - 1;
end;

-- Entries for pages already flushed through the other queue are dropped
-- without waiting for a ring slot.
rule "flush reader takes urgent entry" !reader_busy & urgent_count > 0 &
  (ring_count < RING_SLOTS | urgent_stale())
==>
var b : bank_t;
begin
  b := urgent_queue[0];
  pop_urgent();
  in_urgent[b] := false;
  assert !(half_state[b][0] = QUEUED & half_state[b][1] = QUEUED) "both halves of a bank queued";
  if queued_half(b) != 2 then start_flush(b, queued_half(b)); endif;
end;

rule "flush reader takes normal entry" !reader_busy & urgent_count = 0 & normal_count > 0 &
  (ring_count < RING_SLOTS | normal_stale())
==>
var d : descriptor_t;
begin
  d := normal_queue[0];
  pop_normal();
  in_normal[d.bank] := false;
  if BREAK = 5 & QUEUE_BY_BANK = 1 then
    start_flush(d.bank, other(current[d.bank]));
  elsif !normal_stale_entry(d) then
    if QUEUE_BY_BANK = 1 then
      start_flush(d.bank, queued_half(d.bank));
    else
      start_flush(d.bank, d.half);
    endif;
  endif;
end;

rule "flush reader writes slot" reader_busy ==>
var b : bank_t; h : half_t;
begin
  b := reader_page.bank;
  h := reader_page.half;
  ring[ring_count] := half_page[b][h];
  ring_count := ring_count + 1;
  half_state[b][h] := RETURNING;
  reader_busy := false;
  undefine reader_page;
end;

ruleset b : bank_t; h : half_t do
  rule "free half reaches core" half_state[b][h] = RETURNING ==>
  begin
    half_state[b][h] := FREE;
    free_seen[b][h] := true;
    undefine half_page[b][h];
  end;
end;

-- A packet cut by a bridge reset is dropped by the host, so a page packet
-- is sent and received in one step and the reset only moves the send
-- pointer back to the oldest unacknowledged slot.
procedure host_receives(p : page_t);
begin
  if p.epoch = host_epoch[p.bank] then
    assert p.sequence = host_sequence[p.bank] "page lost or repeated";
  else
    assert p.epoch > host_epoch[p.bank] "page of an older epoch";
    assert p.sequence = 0 "new epoch does not start at sequence 0";
  endif;
  host_epoch[p.bank] := p.epoch;
  host_sequence[p.bank] := (p.sequence + 1) % SEQUENCE_MODULUS;
end;

rule "drain sends page" ring_sent < ring_count ==>
var p : page_t;
begin
  -- anything but the next packet number is a duplicate
  if ring_sent = host_ahead then
    if HOST_BY_NUMBER = 1 then host_receives(ring[ring_sent]); endif;
    host_ahead := host_ahead + 1;
  endif;
  if HOST_BY_NUMBER = 0 then
    p := ring[ring_sent];
    if !(p.epoch = host_epoch[p.bank] & p.sequence != host_sequence[p.bank]) then
      host_receives(p);
    endif;
  endif;
  ring_sent := ring_sent + 1;
end;

-- BRIDGE AND HOST
rule "bridge reset" ring_sent > 0 | (BREAK = 4 & ring_sent < ring_count) ==>
begin
  if BREAK != 4 then
    ring_sent := 0;
  elsif ring_sent < ring_count then
    ring_sent := ring_sent + 1;
  endif;
end;

rule "host acknowledges" host_ahead > 0 ==>
var k : ring_index_t;
begin
  k := host_ahead;
  for i := 0 to RING_SLOTS - 1 do
    if i + k < RING_SLOTS then ring[i] := ring[i + k]; else undefine ring[i]; endif;
  end;
  ring_count := ring_count - k;
  if ring_sent > k then ring_sent := ring_sent - k; else ring_sent := 0; endif;
  host_ahead := 0;
end;

-- REGISTER FILE AND HOST
-- A refused staging write or apply changes nothing but the error bit, which
-- is not modelled, so only accepted ones are rules.
rule "host writes staging mask" MASK_APPLIES = 1 & (!busy() | BREAK = 8) ==>
begin
  if core_reads(staging_copy(selection)) then
    error "staging copy written while the core can read it";
  endif;
end;

rule "host applies mask" MASK_APPLIES = 1 & (!busy() | BREAK = 11) &
  (APPLY_LIMIT = 0 | applies < APPLY_LIMIT)
==>
begin
  selection := next_selection(selection);
  if APPLY_LIMIT > 0 then applies := applies + 1; endif;
end;

-- Each synchroniser bit samples its source on its own, so a sample taken
-- while one bit changes holds the old or the new value. Bit b weighs b + 1.
ruleset bit : 0..1 do
  rule "selection bit crosses"
    (selection / (bit + 1)) % 2 != (selection_seen / (bit + 1)) % 2
  ==>
  begin
    if (selection_seen / (bit + 1)) % 2 = 1 then
      selection_seen := selection_seen - (bit + 1);
    else
      selection_seen := selection_seen + (bit + 1);
    endif;
    if BREAK = 12 then acknowledge := selection_seen; endif;
  end;

  rule "acknowledge bit crosses"
    (acknowledge / (bit + 1)) % 2 != (acknowledge_seen / (bit + 1)) % 2
  ==>
  begin
    if (acknowledge_seen / (bit + 1)) % 2 = 1 then
      acknowledge_seen := acknowledge_seen - (bit + 1);
    else
      acknowledge_seen := acknowledge_seen + (bit + 1);
    endif;
  end;
end;

-- START
startstate "board reset"
begin
  epoch := 0;
  core_resets := 0;
  applies := 0;
  for b : bank_t do
    current[b] := 0;
    used[b] := 0;
    run[b] := false;
    undefine run_mask[b];
    undefine page_mask[b];
    sequence[b] := 0;
    urgent_sent[b] := false;
    free_seen[b][0] := false;
    free_seen[b][1] := true;
    half_state[b][0] := OPEN;
    half_state[b][1] := FREE;
    half_page[b][0].bank := b;
    half_page[b][0].sequence := 0;
    half_page[b][0].epoch := 0;
    undefine half_page[b][1];
    undefine write_queue[b];
    write_count[b] := 0;
    host_epoch[b] := 0;
    host_sequence[b] := 0;
  end;
  flight_valid := false;
  undefine flight_age;
  undefine flight_visit;
  undefine flight_group;
  undefine flight_mask;
  undefine normal_queue;
  normal_count := 0;
  undefine urgent_queue;
  urgent_count := 0;
  for b : bank_t do
    in_normal[b] := false;
    in_urgent[b] := false;
  end;
  reader_busy := false;
  undefine reader_page;
  selection := 0;
  acknowledge_seen := 0;
  selection_seen := 0;
  port_copy := 0;
  acknowledge := 0;
  undefine ring;
  ring_count := 0;
  ring_sent := 0;
  host_ahead := 0;
end;

-- PROPERTIES
invariant "ring pointers ordered" ring_sent <= ring_count & host_ahead <= ring_count;
invariant "core sees a half free only when it is"
  forall b : bank_t do forall h : half_t do
    free_seen[b][h] -> half_state[b][h] = FREE
  end end;
invariant "exactly one open half per bank"
  forall b : bank_t do half_state[b][current[b]] = OPEN end;
invariant "selection samples never mix two steps"
  selection_seen != 2 & acknowledge_seen != 2;
invariant "apply busy clear while the core codes another selection"
  busy() | port_copy = selection;
liveness "flushed pages reach the host" CHECK_DRAIN = 0 |
  ring_count = 0 & normal_count = 0 & urgent_count = 0 & !reader_busy &
  forall b : bank_t do forall h : half_t do
    half_state[b][h] = FREE | half_state[b][h] = OPEN
  end end;
liveness "apply busy clears" CHECK_APPLY = 0 | !busy();

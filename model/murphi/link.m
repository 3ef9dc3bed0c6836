-- SIZES
const
  SKID_FRAMES : 16;
  CREDIT_DROP : 6;      -- credit low when level + 1 >= this
  CREDIT_RETURN : 4;    -- credit high when level + 1 <= this
  OVERRUN : 8;          -- frames the emulator may start after it sees credit low
  CYCLE_MODULUS : 4;

  -- Planted faults for make model-murphi-selftest, 0 in the real model:
  -- 1 credit drops three frames late, 2 no gap flag after retraining,
  -- 3 clock divider held in the receive reset, 4 credit drops at 8 (passes)
  BREAK : 0;

type
  cycle_t : 0..CYCLE_MODULUS-1;
  level_t : 0..SKID_FRAMES;
  overrun_t : 0..OVERRUN;
  port_state_t : enum { DOWN, TRAINING, UP };
  message_kind_t : enum { TRAIN, HEADER, CHECK };
  message_t : record
    kind : message_kind_t;
    cycle : cycle_t;       -- header only
    good : boolean;        -- check beat only
  end;

var
  -- cable and clock
  cable_in : boolean;
  clock_alive : boolean;
  wire_busy : boolean;
  wire : message_t;

  -- emulator
  emulator_cycle : cycle_t;
  emulator_in_frame : boolean;
  emulator_overrun : overrun_t;
  emulator_link : boolean;

  -- receiver and link monitor
  port : port_state_t;
  armed : boolean;
  receiving : boolean;
  receive_cycle : cycle_t;
  last_cycle : cycle_t;
  gap_pending : boolean;
  divider_stopped : boolean;

  -- skid buffer as Gray counts, frames in commit order
  committed : level_t;     -- committed, not yet consumed
  core_lag : level_t;      -- commits not yet seen through the Gray count
  credit : boolean;

  -- checker
  started : boolean;
  lost : boolean;
  delivered : cycle_t;

-- HELPERS
function credit_drop() : level_t;
begin
  if BREAK = 1 then return CREDIT_DROP + 3; endif;
  if BREAK = 4 then return CREDIT_DROP + 2; endif;
  return CREDIT_DROP;
end;

function core_level() : level_t;
begin
  return committed - core_lag;
end;

function credit_target() : boolean;
begin
  if port != UP then return false; endif;
  if core_level() + 1 >= credit_drop() then return false; endif;
  if core_level() + 1 <= CREDIT_RETURN then return true; endif;
  return credit;
end;

-- The board latency from a commit to the credit pin is a few core cycles,
-- far below one frame time, so a commit waits until the previous one has
-- reached the pin.
function commit_allowed() : boolean;
begin
  return core_lag = 0 & !(credit & !credit_target());
end;

procedure lose();
begin
  if started then lost := true; endif;
end;

procedure go_down();
begin
  if receiving then lose(); endif;
  if BREAK = 3 & !clock_alive then divider_stopped := true; endif;
  port := DOWN;
  armed := false;
  receiving := false;
  undefine receive_cycle;
  undefine last_cycle;
  if BREAK != 2 then gap_pending := true; endif;
  credit := false;
end;

procedure start_frame(cycle : cycle_t);
begin
  assert committed < SKID_FRAMES "skid buffer overflow";
  receiving := true;
  receive_cycle := cycle;
end;

procedure commit();
begin
  if lost & !gap_pending then error "cycles lost without a gap mark"; endif;
  if started & !lost then
    assert receive_cycle = (delivered + 1) % CYCLE_MODULUS "frame out of order or repeated";
  endif;
  delivered := receive_cycle;
  committed := committed + 1;
  core_lag := core_lag + 1;
  last_cycle := receive_cycle;
  receiving := false;
  undefine receive_cycle;
  gap_pending := false;
  lost := false;
  started := true;
end;

-- ENVIRONMENT
-- A fault lasts longer than the 10 us detection time, so it is cleared only
-- once the port is down. A shorter glitch shows up as a corrupted frame.
rule "cable pulled" cable_in ==>
begin
  cable_in := false;
end;

rule "cable plugged" !cable_in & port = DOWN ==>
begin
  cable_in := true;
end;

rule "clock dies" clock_alive ==>
begin
  clock_alive := false;
end;

rule "clock returns" !clock_alive & port = DOWN ==>
begin
  clock_alive := true;
end;

rule "wire message lost" wire_busy & (!cable_in | !clock_alive | port = DOWN) ==>
begin
  if wire.kind = HEADER then lose(); endif;
  wire_busy := false;
  undefine wire;
end;

-- EMULATOR
rule "emulator sees link status" emulator_link != (port = UP & cable_in) ==>
begin
  emulator_link := !emulator_link;
end;

rule "emulator sends training" !emulator_link & !emulator_in_frame & !wire_busy ==>
begin
  wire_busy := true;
  wire.kind := TRAIN;
end;

rule "emulator abandons frame" !emulator_link & emulator_in_frame ==>
begin
  emulator_in_frame := false;
  emulator_cycle := (emulator_cycle + 1) % CYCLE_MODULUS;
end;

rule "emulator runs with link down" !emulator_link & !emulator_in_frame ==>
begin
  emulator_cycle := (emulator_cycle + 1) % CYCLE_MODULUS;
  lose();
end;

rule "emulator sends header"
  emulator_link & !emulator_in_frame & !wire_busy & (credit | emulator_overrun < OVERRUN)
==>
begin
  wire_busy := true;
  wire.kind := HEADER;
  wire.cycle := emulator_cycle;
  emulator_in_frame := true;
  if !credit then emulator_overrun := emulator_overrun + 1; endif;
end;

ruleset good : boolean do
  rule "emulator sends check beat" emulator_in_frame & !wire_busy ==>
  begin
    wire_busy := true;
    wire.kind := CHECK;
    wire.good := good;
    emulator_in_frame := false;
    emulator_cycle := (emulator_cycle + 1) % CYCLE_MODULUS;
  end;
end;

-- LINK MONITOR
rule "link loss detected" port != DOWN & (!cable_in | !clock_alive) ==>
begin
  go_down();
end;

-- Training outlasts the delay scan, so it times out only without a pattern.
rule "training timeout" port = TRAINING & emulator_link ==>
begin
  go_down();
end;

rule "training starts" port = DOWN & cable_in & clock_alive & !divider_stopped ==>
begin
  port := TRAINING;
end;

-- RECEIVER
rule "receiver takes message"
  wire_busy & port != DOWN & cable_in & clock_alive &
  (wire.kind != CHECK | !receiving | commit_allowed())
==>
begin
  switch port
  case TRAINING:
    if wire.kind = TRAIN then
      port := UP;
    elsif wire.kind = HEADER then
      lose();
    endif;

  case UP:
    if !armed then
      -- hunting for the first header, everything else is skipped
      if wire.kind = HEADER then
        armed := true;
        start_frame(wire.cycle);
      endif;
    elsif !receiving then
      if wire.kind = HEADER then
        if wire.cycle = (last_cycle + 1) % CYCLE_MODULUS then
          start_frame(wire.cycle);
        else
          lose();
          go_down();
        endif;
      else
        error "receiver idle got a training block or check beat";
      endif;
    else
      if wire.kind = CHECK then
        if wire.good then
          commit();
        else
          go_down();
        endif;
      else
        error "receiver mid-frame got a header or training block";
      endif;
    endif;

  else
    error "receiver in reset took a message";
  endswitch;

  wire_busy := false;
  undefine wire;
end;

-- CORE
rule "core sees commit" core_lag > 0 ==>
begin
  core_lag := core_lag - 1;
end;

rule "credit follows level" credit != credit_target() ==>
begin
  credit := !credit;
  if credit then emulator_overrun := 0; endif;
end;

rule "core consumes frame" core_level() > 0 ==>
begin
  committed := committed - 1;
end;

-- START
startstate "board reset"
begin
  cable_in := true;
  clock_alive := true;
  wire_busy := false;
  undefine wire;

  emulator_cycle := 0;
  emulator_in_frame := false;
  emulator_overrun := 0;
  emulator_link := false;

  port := DOWN;
  armed := false;
  receiving := false;
  undefine receive_cycle;
  undefine last_cycle;
  gap_pending := false;
  divider_stopped := false;

  committed := 0;
  core_lag := 0;
  credit := false;

  started := false;
  lost := false;
  undefine delivered;
end;

-- PROPERTIES
invariant "skid level in range" committed <= SKID_FRAMES & core_lag <= committed;
invariant "overrun only with credit low" credit -> emulator_overrun = 0;
liveness "link retrains" port = UP & armed;

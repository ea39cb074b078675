const
  BEATS: 2;                -- four in the RTL, two are enough for any beat order
  AHB_TRAFFIC: true;       -- the make run checks each exchange alone
  L2_TRAFFIC: true;

type
  Bit: 0..1;
  Line: 0..1;              -- two lines of one set, one way
  Beat: 0..BEATS-1;
  Access: 0..2;            -- access number modulo 3
  AnswerSlot: 0..1;

  AhbState: enum { AHB_IDLE, AHB_WAIT, AHB_QUIET };
  CoreState: enum { CORE_SWEEP, CORE_WAIT_LOW, CORE_IDLE, CORE_ACKED };
  CacheState: enum { CACHE_SWEEP, CACHE_RUN, CACHE_REQUEST, CACHE_FILL };

  Answer: record
    valid: boolean;
    line: Line;
    value: Bit;
    pending: array [Beat] of boolean;
  end;

var
  -- AHB SIDE
  ahb_state: AhbState;
  ahb_access: Access;      -- number of the access in progress
  req: boolean;
  held_access: Access;     -- held data, not reset
  held_write: boolean;
  held_value: Bit;
  ack_meta: boolean;       -- synchronizer that hresetn does not clear
  ack_seen: boolean;
  ready_meta: boolean;
  ready_seen: boolean;

  -- CORE SIDE, REGISTERS
  core_state: CoreState;
  ack: boolean;
  core_ready: boolean;
  req_meta: boolean;
  req_seen: boolean;
  control: Bit;

  -- CORE SIDE, CACHE
  cache_state: CacheState;
  line_valid: boolean;
  line_tag: Line;
  line_dirty: boolean;
  line_value: Bit;
  miss_line: Line;
  fill_got: array [Beat] of boolean;
  fill_value: array [Beat] of Bit;
  vic_full: boolean;
  vic_line: Line;
  vic_value: Bit;
  vic_next: Beat;
  vic_own: boolean;        -- buffer holds the victim of the current miss

  -- L2
  memory: array [Line] of Bit;
  l2_vic_got: array [Beat] of boolean;
  l2_vic_line: Line;
  l2_vic_value: Bit;
  answers: array [AnswerSlot] of Answer;

  -- CHECKER STATE
  served: array [Access] of boolean;
  failed: array [Access] of boolean;
  ack_access: Access;
  current: array [Line] of Bit;  -- value the line must have

-- HELPERS

procedure clear_fill();
begin
  for b: Beat do
    fill_got[b] := false;
    undefine fill_value[b];
  end;
end;

procedure empty_victim();
begin
  vic_full := false;
  vic_own := false;
  undefine vic_line;
  undefine vic_value;
  undefine vic_next;
end;

procedure clear_l2_victim();
begin
  for b: Beat do
    l2_vic_got[b] := false;
  end;
  undefine l2_vic_line;
  undefine l2_vic_value;
end;

function answer_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: AnswerSlot do
    if answers[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- SYNCHRONIZERS
-- Each two-flop synchronizer is two registers that move at any time, so every
-- delay and every missed short pulse is explored.

rule "req to core meta" req_meta != req ==> begin req_meta := req; end;
rule "req to core seen" req_seen != req_meta ==> begin req_seen := req_meta; end;
rule "ack to AHB meta" ack_meta != ack ==> begin ack_meta := ack; end;
rule "ack to AHB seen" ack_seen != ack_meta ==> begin ack_seen := ack_meta; end;
rule "ready to AHB meta" ready_meta != core_ready ==> begin ready_meta := core_ready; end;
rule "ready to AHB seen" ready_seen != ready_meta ==> begin ready_seen := ready_meta; end;

-- AHB SIDE

ruleset write: boolean; value: Bit do
  rule "AHB access starts"
    AHB_TRAFFIC & ahb_state = AHB_IDLE & ready_seen & !ack_seen
  ==>
  begin
    ahb_access := (ahb_access + 1) % 3;
    served[ahb_access] := false;
    failed[ahb_access] := false;
    held_access := ahb_access;
    held_write := write;
    if write then
      held_value := value;
    else
      held_value := 0;
    end;
    req := true;
    ahb_state := AHB_WAIT;
  end;
end;

rule "AHB access ends OKAY"
  ahb_state = AHB_WAIT & ack_seen
==>
begin
  assert ack_access = ahb_access "acknowledge answers another access";
  assert served[ahb_access] "OKAY for an access the core did not serve";
  req := false;
  ahb_state := AHB_IDLE;
end;

rule "AHB access ends ERROR"
  ahb_state = AHB_WAIT & !ready_seen
==>
begin
  failed[ahb_access] := true;
  req := false;
  ahb_state := AHB_IDLE;
end;

-- The quiet period after hresetn lasts long enough for the request to cross,
-- the core to answer and the acknowledge to cross back (a fixed count of hclk
-- cycles in the RTL).
rule "AHB quiet period ends"
  ahb_state = AHB_QUIET
  & !req_meta & !req_seen & core_state != CORE_ACKED & ack_meta = ack & ack_seen = ack
==>
begin
  ahb_state := AHB_IDLE;
end;

rule "hresetn alone"
  AHB_TRAFFIC
==>
begin
  ahb_state := AHB_QUIET;
  req := false;
  ready_meta := false;
  ready_seen := false;
end;

-- CORE SIDE, REGISTERS

rule "core serves request"
  core_state = CORE_IDLE & req_seen
==>
begin
  assert !served[held_access] "request served twice";
  assert !failed[held_access] "access served after it ended with ERROR";
  served[held_access] := true;
  ack_access := held_access;
  if held_write then
    control := held_value;
  end;
  ack := true;
  core_state := CORE_ACKED;
end;

rule "core lowers acknowledge"
  core_state = CORE_ACKED & !req_seen
==>
begin
  ack := false;
  core_state := CORE_IDLE;
end;

-- The sweep takes 128 cycles, so by its end every crossing has settled and the
-- AHB side has reacted to the falling core-ready status.
rule "sweep ends"
  core_state = CORE_SWEEP & cache_state = CACHE_SWEEP
  & !ready_meta & !ready_seen & ahb_state != AHB_WAIT
  & req_meta = req & req_seen = req & ack_meta = ack & ack_seen = ack
==>
begin
  core_state := CORE_WAIT_LOW;
  cache_state := CACHE_RUN;
end;

rule "core sees request low after reset"
  core_state = CORE_WAIT_LOW & !req_seen
==>
begin
  core_ready := true;
  core_state := CORE_IDLE;
end;

rule "rst_n alone"
  true
==>
begin
  core_state := CORE_SWEEP;
  ack := false;
  core_ready := false;
  req_meta := true;        -- reset value means request seen high
  req_seen := true;
  control := 0;

  cache_state := CACHE_SWEEP;
  line_valid := false;
  undefine line_tag;
  line_dirty := false;
  undefine line_value;
  undefine miss_line;
  clear_fill();
  empty_victim();
  for x: Line do
    current[x] := memory[x];
  end;
end;

-- CORE SIDE, CACHE

ruleset x: Line do
  rule "load hits"
    cache_state = CACHE_RUN & line_valid & line_tag = x
  ==>
  begin
    assert line_value = current[x] "load reads a stale line";
  end;

  rule "store hits"
    L2_TRAFFIC & cache_state = CACHE_RUN & line_valid & line_tag = x
  ==>
  begin
    line_value := 1 - line_value;
    line_dirty := true;
    current[x] := line_value;
  end;

  rule "miss starts"
    L2_TRAFFIC & cache_state = CACHE_RUN & !(line_valid & line_tag = x)
    & !(line_valid & line_dirty & vic_full)
  ==>
  begin
    if line_valid & line_dirty then
      vic_full := true;
      vic_own := true;
      vic_line := line_tag;
      vic_value := line_value;
      vic_next := 0;
    end;
    line_valid := false;
    undefine line_tag;
    line_dirty := false;
    undefine line_value;
    miss_line := x;
    cache_state := CACHE_REQUEST;
  end;
end;

rule "victim beat accepted"
  vic_full
==>
begin
  if vic_next = 0 then
    clear_l2_victim();
    l2_vic_line := vic_line;
    l2_vic_value := vic_value;
  end;
  assert l2_vic_line = vic_line & l2_vic_value = vic_value "victim beats mixed";
  l2_vic_got[vic_next] := true;

  -- last beat, the L2 applies the victim
  if vic_next = BEATS - 1 then
    assert forall b: Beat do l2_vic_got[b] end "victim applied with a missing beat";
    memory[vic_line] := vic_value;
    clear_l2_victim();
    empty_victim();
  else
    vic_next := vic_next + 1;
  end;
end;

-- The L2 takes a new request only when every beat of its previous answer has
-- been accepted.
rule "miss request accepted"
  cache_state = CACHE_REQUEST & (!vic_full | vic_own) & answer_count() < 2
  & answer_count() = 0
==>
var slot: AnswerSlot;
begin
  if answers[0].valid then slot := 1; else slot := 0; end;
  answers[slot].valid := true;
  answers[slot].line := miss_line;
  answers[slot].value := memory[miss_line];
  for b: Beat do
    answers[slot].pending[b] := true;
  end;
  clear_fill();
  cache_state := CACHE_FILL;
end;

ruleset s: AnswerSlot; b: Beat do
  rule "fill beat accepted"
    answers[s].valid & answers[s].pending[b] & cache_state != CACHE_SWEEP
  ==>
  begin
    answers[s].pending[b] := false;
    if cache_state = CACHE_FILL & miss_line = answers[s].line then
      fill_got[b] := true;
      fill_value[b] := answers[s].value;
    end;
    if forall c: Beat do !answers[s].pending[c] end then
      answers[s].valid := false;
      undefine answers[s].line;
      undefine answers[s].value;
    end;

    -- fill done, the tag is written
    if cache_state = CACHE_FILL & forall c: Beat do fill_got[c] end then
      assert forall c: Beat do fill_value[c] = current[miss_line] end "fill returns a stale line";
      line_valid := true;
      line_tag := miss_line;
      line_dirty := false;
      line_value := fill_value[0];
      undefine miss_line;
      clear_fill();
      vic_own := false;
      cache_state := CACHE_RUN;
    end;
  end;
end;

-- CHECKS

invariant "a dirty line is owned once"
  forall x: Line do
    !(line_valid & line_tag = x & line_dirty & vic_full & vic_line = x)
  end;

invariant "latest value is held by its owner"
  forall x: Line do
    (line_valid & line_tag = x & line_dirty -> line_value = current[x])
    & (line_valid & line_tag = x & !line_dirty -> line_value = memory[x] & line_value = current[x])
    & (vic_full & vic_line = x -> vic_value = current[x])
    & (!(line_valid & line_tag = x & line_dirty) & !(vic_full & vic_line = x) -> memory[x] = current[x])
  end;

liveness "AHB side can finish an access" ahb_state = AHB_IDLE & ready_seen & !ack_seen;
liveness "core can serve" core_state = CORE_IDLE;
liveness "cache can run" cache_state = CACHE_RUN & !vic_full & answer_count() = 0;

startstate "both resets"
begin
  ahb_state := AHB_IDLE;
  ahb_access := 0;
  req := false;
  held_access := 0;
  held_write := false;
  held_value := 0;
  ack_meta := false;
  ack_seen := false;
  ready_meta := false;
  ready_seen := false;
  for a: Access do
    served[a] := true;
    failed[a] := false;
  end;
  ack_access := 0;

  core_state := CORE_WAIT_LOW;
  ack := false;
  core_ready := false;
  req_meta := true;
  req_seen := true;
  control := 0;

  cache_state := CACHE_RUN;
  line_valid := false;
  line_dirty := false;
  clear_fill();
  empty_victim();

  for x: Line do
    memory[x] := 0;
    current[x] := 0;
  end;
  clear_l2_victim();
  for s: AnswerSlot do
    answers[s].valid := false;
    for b: Beat do
      answers[s].pending[b] := false;
    end;
  end;
end;

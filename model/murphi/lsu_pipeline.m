const
  PROGRAM: 3;              -- ops per run
  REGS: 2;
  WORDS: 2;                -- two doublewords in two lines of one set, one way
  ENTRIES: 2;              -- EARLY_ENTRIES
  TAGS: 3;
  QUEUE: 3;                -- window slot three behind the head
  REPLAY: 3;
  PENDING: 3;              -- register writes not yet seen on wb_

type
  Bit: 0..1;
  Reg: 0..REGS-1;
  Word: 0..WORDS-1;
  Entry: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Seq: 0..PROGRAM-1;
  Count: 0..PROGRAM;
  Choice: 0..12;           -- none, four loads, four stores, four ALU ops

  Kind: enum { LOAD, STORE, ALU, DRAIN };
  EntryState: enum { WAITING, ISSUED, STALE, DONE, FAILED };   -- STALE: issued as its base was written
  MissState: enum { MISS_NONE, MISS_DRAIN, MISS_VICTIM, MISS_FILL, MISS_REPLAY };

  Op: record
    valid: boolean;
    kind: Kind;
    seq: Seq;
    tag: Tag;
    dst: Reg;
    base: Reg;
    addr: Word;
    value: Bit;            -- store data, ALU result, or load data once read
    early: boolean;
    entry: Entry;
    gen: boolean;
    hit: boolean;
    bank: Bit;             -- bank data captured at M
  end;

  Lookup: record
    valid: boolean;
    tag: Tag;
    seq: Seq;
    base: Reg;
    addr: Word;
    reg_flag: boolean;
  end;

  EarlyEntry: record
    valid: boolean;
    gen: boolean;          -- kept when free
    state: EntryState;
    tag: Tag;
    seq: Seq;
    base: Reg;
    addr: Word;
    data: Bit;
    reg_flag: boolean;
    store_flag: boolean;
  end;

  StoreEntry: record
    valid: boolean;
    addr: Word;
    value: Bit;
  end;

  Write: record
    valid: boolean;
    reg: Reg;
    value: Bit;
  end;

  ReplayQueue: array [0..REPLAY-1] of Op;

  Result: record
    valid: boolean;
    seq: Seq;
    dst: Reg;
    value: Bit;
  end;

var
  -- FRONT END AND REGISTER FILE
  queue: array [0..QUEUE-1] of Op;
  generated: Count;
  regfile: array [Reg] of Bit;
  pending: array [0..PENDING-1] of Write;

  -- WINDOW LOOKUP AND ENTRIES
  look0: Lookup;
  look1: Lookup;
  entries: array [Entry] of EarlyEntry;

  -- PIPE
  stage_i: Op;
  stage_a: Op;
  stage_m: Op;
  stage_h: Op;
  stage_l: Op;
  stage_o: Op;
  early_out: Result;

  -- CACHE, BUFFERS, MISS
  line_valid: boolean;
  line_addr: Word;
  line_dirty: boolean;
  line_value: Bit;
  store_buffer: array [0..1] of StoreEntry;
  victim: StoreEntry;
  victim_own: boolean;
  memory: array [Word] of Bit;
  miss_state: MissState;
  miss_op: Op;
  replay: ReplayQueue;

  -- CHECKER STATE
  arch_reg: array [Reg] of Bit;
  arch_mem: array [Word] of Bit;
  expected: array [Seq] of Bit;
  done: array [Seq] of boolean;
  dropped: array [Seq] of boolean;
  last_writer: array [Reg] of 0..PROGRAM;   -- PROGRAM means none yet
  finished: boolean;

-- HELPERS

procedure clear_op(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_lookup(var look: Lookup);
begin
  undefine look;
  look.valid := false;
end;

procedure free_entry(e: Entry);
var gen: boolean;
begin
  gen := !entries[e].gen;
  undefine entries[e];
  entries[e].valid := false;
  entries[e].gen := gen;
end;

function store_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for k := 0 to 1 do
    if store_buffer[k].valid then n := n + 1; end;
  end;
  return n;
end;

function stores_in(op: Op): 0..1;
begin
  if op.valid & op.kind = STORE then return 1; end;
  return 0;
end;

function drain_in(op: Op): 0..1;
begin
  if op.valid & op.kind = DRAIN then return 1; end;
  return 0;
end;

procedure start_drain(var op: Op);
begin
  op.valid := true;
  op.kind := DRAIN;
  op.early := false;
  op.addr := store_buffer[drain_in(stage_m)].addr;
  op.value := store_buffer[drain_in(stage_m)].value;
end;

-- a store enters A only if the buffer has a free entry left for it at H
function store_blocked(op: Op): boolean;
begin
  return op.valid & op.kind = STORE
         & 2 - store_count() <= stores_in(stage_m) + stores_in(stage_h);
end;

function is_load(op: Op): boolean;
begin
  return op.valid & op.kind = LOAD & !op.early;
end;

function load_writes(op: Op; r: Reg): boolean;
begin
  return is_load(op) & op.dst = r;
end;

-- the core does not issue a reader or writer of a register that a load still owes
function load_owes(r: Reg): boolean;
begin
  if load_writes(stage_i, r) | load_writes(stage_a, r) | load_writes(stage_m, r)
     | load_writes(stage_h, r) | load_writes(stage_l, r) | load_writes(stage_o, r)
     | load_writes(miss_op, r) then
    return true;
  end;
  for k := 0 to REPLAY-1 do
    if load_writes(replay[k], r) then return true; end;
  end;
  return early_out.valid & early_out.dst = r;
end;

function tag_busy(t: Tag): boolean;
begin
  for k := 0 to QUEUE-1 do
    if queue[k].valid & queue[k].tag = t then return true; end;
  end;
  for k := 0 to REPLAY-1 do
    if replay[k].valid & replay[k].tag = t then return true; end;
  end;
  if stage_i.valid & stage_i.tag = t then return true; end;
  if stage_a.valid & !stage_a.early & stage_a.kind != DRAIN & stage_a.tag = t then return true; end;
  if stage_m.valid & !stage_m.early & stage_m.kind != DRAIN & stage_m.tag = t then return true; end;
  if stage_h.valid & !stage_h.early & stage_h.kind != DRAIN & stage_h.tag = t then return true; end;
  if is_load(stage_l) & stage_l.tag = t then return true; end;
  if is_load(stage_o) & stage_o.tag = t then return true; end;
  if miss_op.valid & miss_op.tag = t then return true; end;
  return false;
end;

function forward(addr: Word; bank: Bit): Bit;
var value: Bit;
begin
  value := bank;
  for k := 0 to 1 do
    if store_buffer[k].valid & store_buffer[k].addr = addr then
      value := store_buffer[k].value;
    end;
  end;
  return value;
end;

procedure push_write(reg: Reg; value: Bit);
var placed: boolean;
begin
  placed := false;
  for k := 0 to PENDING-1 do
    if !placed & !pending[k].valid then
      pending[k].valid := true;
      pending[k].reg := reg;
      pending[k].value := value;
      placed := true;
    end;
  end;
  assert placed "register write queue overflow";
end;

procedure retire_load(seq: Seq; dst: Reg; value: Bit);
begin
  assert !done[seq] "load result returned twice";
  assert value = expected[seq] "load result differs from the in-order value";
  assert last_writer[dst] = PROGRAM | last_writer[dst] < seq "older load result written after a younger one";
  done[seq] := true;
  last_writer[dst] := seq;
  push_write(dst, value);
end;

procedure fail_early(op: Op);
begin
  if entries[op.entry].valid & entries[op.entry].gen = op.gen then
    entries[op.entry].state := FAILED;
  end;
end;

procedure cancel_tag(t: Tag);
begin
  if look0.valid & look0.tag = t then clear_lookup(look0); end;
  if look1.valid & look1.tag = t then clear_lookup(look1); end;
  for x: Entry do
    if entries[x].valid & entries[x].tag = t then free_entry(x); end;
  end;
end;

procedure flag_register(reg: Reg);
begin
  if look0.valid & look0.base = reg then look0.reg_flag := true; end;
  if look1.valid & look1.base = reg then look1.reg_flag := true; end;
  for e: Entry do
    if entries[e].valid & entries[e].base = reg then entries[e].reg_flag := true; end;
  end;
end;

-- ONE CLOCK CYCLE

ruleset choice: Choice; predict: boolean; issue: boolean; flush: boolean;
        land: boolean; fill: boolean; vic_ready: boolean do
rule "clock"
  (choice > 0 -> generated < PROGRAM & !queue[QUEUE-1].valid)
  & (predict -> choice >= 1 & choice <= 4)
  & (issue -> queue[0].valid)
  & (flush -> choice = 0)
  & (land -> pending[0].valid)
  & (fill -> miss_state = MISS_FILL)
  & (vic_ready -> victim.valid)
==>
var
  new_op: Op;
  wb_valid: boolean;
  wb_reg: Reg;
  wb_value: Bit;
  head: Op;
  slot: Op;
  validated: boolean;
  entering: boolean;
  oldest: 0..ENTRIES;
  e: Entry;
  free_tag: 0..TAGS;
  fresh: ReplayQueue;
  n: 0..REPLAY;
  k: 0..1;
  held: array [Entry] of boolean;
begin
  -- only flags from earlier cycles hold an early op back
  for x: Entry do
    held[x] := entries[x].valid & entries[x].reg_flag;
  end;

  -- register file write seen on wb_
  wb_valid := land;
  wb_reg := 0;
  if land then
    wb_reg := pending[0].reg;
    wb_value := pending[0].value;
    for j := 0 to PENDING-2 do
      pending[j] := pending[j+1];
    end;
    undefine pending[PENDING-1];
    pending[PENDING-1].valid := false;
    flag_register(wb_reg);
  end;

  -- east outputs
  assert !(is_load(stage_o) & early_out.valid) "two load results in one cycle";
  if is_load(stage_o) then
    retire_load(stage_o.seq, stage_o.dst, stage_o.value);
  end;
  clear_op(stage_o);
  if early_out.valid then
    retire_load(early_out.seq, early_out.dst, early_out.value);
  end;
  undefine early_out;
  early_out.valid := false;

  -- L
  if stage_l.valid then
    if stage_l.early then
      if entries[stage_l.entry].valid & entries[stage_l.entry].gen = stage_l.gen
         & entries[stage_l.entry].state = ISSUED then
        entries[stage_l.entry].state := DONE;
        entries[stage_l.entry].data := stage_l.value;
      elsif entries[stage_l.entry].valid & entries[stage_l.entry].gen = stage_l.gen
         & entries[stage_l.entry].state = STALE then
        entries[stage_l.entry].state := FAILED;
      end;
    else
      stage_o := stage_l;
    end;
  end;
  clear_op(stage_l);

  -- H
  slot := stage_h;
  clear_op(stage_h);
  if slot.valid then
    if slot.early then
      if slot.hit then
        slot.value := forward(slot.addr, slot.bank);
        stage_l := slot;
      else
        fail_early(slot);
      end;
    elsif !slot.hit then
      -- miss, squash the younger ops in M, A and I
      miss_op := slot;
      miss_state := MISS_DRAIN;
      n := 0;
      if stage_m.valid & stage_m.early then fail_early(stage_m); end;
      if stage_m.valid & !stage_m.early & stage_m.kind != DRAIN then
        fresh[n] := stage_m;
        n := n + 1;
      end;
      if stage_a.valid & stage_a.early then fail_early(stage_a); end;
      if stage_a.valid & stage_a.kind = LOAD & !stage_a.early then
        cancel_tag(stage_a.tag);
      end;
      if stage_a.valid & !stage_a.early & stage_a.kind != DRAIN then
        fresh[n] := stage_a;
        n := n + 1;
      end;
      if stage_i.valid then
        fresh[n] := stage_i;
        n := n + 1;
      end;
      for j := 0 to REPLAY-1 do
        if replay[j].valid then
          assert n < REPLAY "replay queue overflow";
          fresh[n] := replay[j];
          n := n + 1;
        end;
      end;
      for j := 0 to REPLAY-1 do
        if j < n then replay[j] := fresh[j]; else clear_op(replay[j]); end;
      end;
      -- a drain in M has written its bank and still retires its entry
      if stage_m.valid & stage_m.kind != DRAIN then clear_op(stage_m); end;
      clear_op(stage_a);
      clear_op(stage_i);
    elsif slot.kind = LOAD then
      slot.value := forward(slot.addr, slot.bank);
      stage_l := slot;
    else
      assert store_count() < 2 "store buffer written while full";
      if store_buffer[0].valid then k := 1; else k := 0; end;
      store_buffer[k].valid := true;
      store_buffer[k].addr := slot.addr;
      store_buffer[k].value := slot.value;
      done[slot.seq] := true;
    end;
  end;

  -- M, a drained entry leaves the buffer one edge after its bank write
  if stage_m.valid & stage_m.kind = DRAIN then
    assert store_buffer[0].valid & store_buffer[0].addr = stage_m.addr "drain lost its entry";
    store_buffer[0] := store_buffer[1];
    undefine store_buffer[1];
    store_buffer[1].valid := false;
  elsif stage_m.valid then
    stage_h := stage_m;
  end;
  clear_op(stage_m);

  -- A work
  validated := false;
  if stage_a.valid then
    if stage_a.kind = LOAD & !stage_a.early then
      if look0.valid & look0.tag = stage_a.tag then clear_lookup(look0); end;
      if look1.valid & look1.tag = stage_a.tag then clear_lookup(look1); end;

      -- stages have shifted, so stage_o holds the load that leaves with the early result
      for x: Entry do
        if entries[x].valid & entries[x].tag = stage_a.tag then
          cover "DR-2 register write caught by the address compare"
            entries[x].state = DONE & !entries[x].reg_flag & entries[x].addr != stage_a.addr;
          cover "DR-3 validation refused for a load reaching O"
            entries[x].state = DONE & !entries[x].reg_flag & !entries[x].store_flag
            & entries[x].addr = stage_a.addr & is_load(stage_o);
          cover "DR-3 validation refused for an older load to the same register"
            entries[x].state = DONE & !entries[x].reg_flag & !entries[x].store_flag
            & entries[x].addr = stage_a.addr
            & (load_writes(stage_h, stage_a.dst) | load_writes(stage_l, stage_a.dst));
          if entries[x].state = DONE & !entries[x].reg_flag & !entries[x].store_flag
             & entries[x].addr = stage_a.addr & !flush
             & !is_load(stage_o)
             & !load_writes(stage_h, stage_a.dst)
             & !load_writes(stage_l, stage_a.dst) then
            validated := true;
            early_out.valid := true;
            early_out.seq := stage_a.seq;
            early_out.dst := stage_a.dst;
            early_out.value := entries[x].data;
          end;
          free_entry(x);
        end;
      end;
    elsif stage_a.kind = STORE then
      for x: Entry do
        if entries[x].valid & (entries[x].state = ISSUED | entries[x].state = DONE)
           & entries[x].addr = stage_a.addr then
          entries[x].store_flag := true;
        end;
      end;
    end;
  end;

  -- A to M, the bank is read or written at the M edge
  if stage_a.valid & !validated then
    slot := stage_a;
    if slot.kind = DRAIN then
      assert line_valid & line_addr = slot.addr "drain to an absent line";
      line_value := slot.value;
      line_dirty := true;
    else
      slot.hit := line_valid & line_addr = slot.addr;
      if slot.hit then slot.bank := line_value; end;
    end;
    stage_m := slot;
  end;
  clear_op(stage_a);

  -- miss sequence
  if miss_state = MISS_DRAIN & store_count() = 0 & drain_in(stage_m) = 0 then
    miss_state := MISS_VICTIM;
  elsif miss_state = MISS_VICTIM then
    -- a dirty victim waits for an empty victim buffer
    if line_valid & line_dirty & !victim.valid then
      victim.valid := true;
      victim.addr := line_addr;
      victim.value := line_value;
      victim_own := true;
      line_dirty := false;
    end;
    if line_valid & !line_dirty then
      line_valid := false;
      undefine line_addr;
      undefine line_value;
    end;

    -- the request waits until the buffer holds no older victim
    if !line_valid & (!victim.valid | victim_own) then
      miss_state := MISS_FILL;
    end;
  elsif miss_state = MISS_FILL & fill then
    line_valid := true;
    line_addr := miss_op.addr;
    line_dirty := false;
    line_value := memory[miss_op.addr];
    victim_own := false;
    miss_state := MISS_REPLAY;
  end;
  if vic_ready then
    memory[victim.addr] := victim.value;
    undefine victim;
    victim.valid := false;
    victim_own := false;
  end;

  -- slot arbitration at A
  entering := false;
  if miss_state = MISS_DRAIN then
    if store_count() > drain_in(stage_m) then
      start_drain(stage_a);
    end;
    entering := true;
  elsif miss_state = MISS_REPLAY & (store_blocked(miss_op) | !miss_op.valid & store_blocked(replay[0])) then
    if store_count() > drain_in(stage_m) then
      start_drain(stage_a);
    end;
    entering := true;
  elsif miss_state = MISS_REPLAY then
    if miss_op.valid then
      stage_a := miss_op;
      clear_op(miss_op);
    else
      stage_a := replay[0];
      for j := 0 to REPLAY-2 do
        replay[j] := replay[j+1];
      end;
      clear_op(replay[REPLAY-1]);
    end;
    if !replay[0].valid then
      miss_state := MISS_NONE;
    end;
    entering := true;
  elsif miss_state != MISS_NONE then
    entering := true;
  elsif store_blocked(stage_i) then
    -- forced drain, the store waits at I
    if store_count() > drain_in(stage_m) then
      start_drain(stage_a);
    end;
    entering := true;
  elsif stage_i.valid then
    stage_a := stage_i;
    clear_op(stage_i);
    entering := true;
  end;

  -- early op or idle drain in an unused slot
  if !entering then
    oldest := ENTRIES;
    for x: Entry do
      if entries[x].valid & entries[x].state = WAITING & !held[x] then
        if oldest = ENTRIES then
          oldest := x;
        elsif entries[x].seq < entries[oldest].seq then
          oldest := x;
        end;
      end;
    end;
    if oldest < ENTRIES then
      e := oldest;
      cover "early op issued as its base is written" entries[e].reg_flag;
      if entries[e].reg_flag then
        entries[e].state := STALE;
      else
        entries[e].state := ISSUED;
      end;
      stage_a.valid := true;
      stage_a.kind := LOAD;
      stage_a.early := true;
      stage_a.entry := e;
      stage_a.gen := entries[e].gen;
      stage_a.addr := entries[e].addr;
    elsif store_count() > drain_in(stage_m) then
      start_drain(stage_a);
    end;
  end;

  -- window lookup, flush wins over allocation
  if flush then
    cover "DR-10 flush drops a load in the lookup" look0.valid | look1.valid;
    clear_lookup(look1);
    clear_lookup(look0);
    for x: Entry do
      if entries[x].valid then free_entry(x); end;
    end;
    for j := 0 to QUEUE-1 do
      if queue[j].valid then dropped[queue[j].seq] := true; end;
      clear_op(queue[j]);
    end;
  end;
  if look1.valid then
    oldest := ENTRIES;
    for x: Entry do
      if !entries[x].valid & oldest = ENTRIES then oldest := x; end;
    end;
    if oldest < ENTRIES then
      e := oldest;
      entries[e].valid := true;
      entries[e].state := WAITING;
      entries[e].tag := look1.tag;
      entries[e].seq := look1.seq;
      entries[e].base := look1.base;
      entries[e].addr := look1.addr;
      entries[e].reg_flag := look1.reg_flag;
      entries[e].store_flag := false;
      undefine entries[e].data;
    end;
  end;
  look1 := look0;
  clear_lookup(look0);

  -- in-order issue from the queue head
  if issue & !flush then
    head := queue[0];
    if head.kind = ALU & !load_owes(head.dst) then
      arch_reg[head.dst] := head.value;
      done[head.seq] := true;
      push_write(head.dst, head.value);
      for j := 0 to QUEUE-2 do
        queue[j] := queue[j+1];
      end;
      clear_op(queue[QUEUE-1]);
    elsif head.kind != ALU & miss_state = MISS_NONE & !stage_i.valid & !load_owes(head.base) then
      head.addr := arch_reg[head.base];
      if head.kind = LOAD then
        expected[head.seq] := arch_mem[head.addr];
        arch_reg[head.dst] := arch_mem[head.addr];
      else
        arch_mem[head.addr] := head.value;
      end;
      stage_i := head;
      for j := 0 to QUEUE-2 do
        queue[j] := queue[j+1];
      end;
      clear_op(queue[QUEUE-1]);
    end;
  end;

  -- new op enters the queue, a load also passes the window slot
  if choice > 0 & !flush then
    free_tag := TAGS;
    for x: Tag do
      if free_tag = TAGS & !tag_busy(x) then free_tag := x; end;
    end;
    if free_tag < TAGS then
      undefine new_op;
      new_op.valid := true;
      new_op.seq := generated;
      new_op.tag := free_tag;
      new_op.early := false;
      if choice <= 4 then
        new_op.kind := LOAD;
        new_op.dst := (choice - 1) / 2;
        new_op.base := (choice - 1) % 2;
      elsif choice <= 8 then
        new_op.kind := STORE;
        new_op.base := (choice - 5) / 2;
        new_op.value := (choice - 5) % 2;
      else
        new_op.kind := ALU;
        new_op.dst := (choice - 9) / 2;
        new_op.value := (choice - 9) % 2;
      end;
      for j := QUEUE-1 to 0 by -1 do
        if !queue[j].valid & (j = 0 | queue[j-1].valid) then
          queue[j] := new_op;
        end;
      end;
      if predict then
        look0.valid := true;
        look0.tag := free_tag;
        look0.seq := generated;
        look0.base := new_op.base;
        look0.addr := regfile[new_op.base];
        look0.reg_flag := wb_valid & wb_reg = new_op.base;
      end;
      generated := generated + 1;
    end;
  end;

  -- the register file write lands after the window read of this cycle
  if wb_valid then
    regfile[wb_reg] := wb_value;
  end;
end;
end;

-- CHECKS

invariant "one entry per tag"
  forall x: Entry do forall y: Entry do
    x != y & entries[x].valid & entries[y].valid -> entries[x].tag != entries[y].tag
  end end;

invariant "store buffer holds only the cached line"
  forall k: 0..1 do
    store_buffer[k].valid -> line_valid & line_addr = store_buffer[k].addr
  end;

invariant "memory holds the in-order values when drained"
  generated = PROGRAM & !queue[0].valid & !stage_i.valid & !stage_a.valid & !stage_m.valid
  & !stage_h.valid & !stage_l.valid & !stage_o.valid & !early_out.valid
  & miss_state = MISS_NONE & store_count() = 0 & !pending[0].valid
  ->
  (forall s: Seq do done[s] | dropped[s] end)
  & (forall r: Reg do regfile[r] = arch_reg[r] end)
  & (forall w: Word do
       (line_valid & line_addr = w -> line_value = arch_mem[w])
       & (victim.valid & victim.addr = w -> victim.value = arch_mem[w])
       & (!(line_valid & line_addr = w & line_dirty) & !(victim.valid & victim.addr = w)
          -> memory[w] = arch_mem[w])
     end);

-- Deadlock is checked as stuttering, so the drained state is given a way out.
rule "program drained"
  generated = PROGRAM & !queue[0].valid & !stage_i.valid & !stage_a.valid & !stage_m.valid
  & !stage_h.valid & !stage_l.valid & !stage_o.valid & !early_out.valid
  & miss_state = MISS_NONE & store_count() = 0 & !pending[0].valid
==>
begin
  finished := !finished;
end;

-- REACHABLE SITUATIONS
cover "DR-2 base written during lookup" look1.valid & look1.reg_flag;
cover "DR-4 forced drain" stage_a.valid & stage_a.kind = DRAIN & stage_i.valid & stage_i.kind = STORE;
cover "DR-6 drain before the victim" miss_state = MISS_DRAIN & stage_a.valid & stage_a.kind = DRAIN;
cover "DR-2 entry flagged by a write to its base" entries[0].valid & entries[0].reg_flag;
cover "store flag" entries[0].valid & entries[0].store_flag;
cover "early result" early_out.valid;
cover "replay" miss_state = MISS_REPLAY & replay[0].valid;
cover "dirty victim" victim.valid;

startstate "reset"
begin
  for j := 0 to QUEUE-1 do clear_op(queue[j]); end;
  generated := 0;
  for r: Reg do
    regfile[r] := r;
    arch_reg[r] := r;
    last_writer[r] := PROGRAM;
  end;
  for j := 0 to PENDING-1 do
    undefine pending[j];
    pending[j].valid := false;
  end;
  clear_lookup(look0);
  clear_lookup(look1);
  for x: Entry do
    undefine entries[x];
    entries[x].valid := false;
    entries[x].gen := false;
  end;
  clear_op(stage_i);
  clear_op(stage_a);
  clear_op(stage_m);
  clear_op(stage_h);
  clear_op(stage_l);
  clear_op(stage_o);
  undefine early_out;
  early_out.valid := false;

  line_valid := true;
  line_addr := 0;
  line_dirty := false;
  line_value := 0;
  for k := 0 to 1 do
    undefine store_buffer[k];
    store_buffer[k].valid := false;
  end;
  undefine victim;
  victim.valid := false;
  victim_own := false;
  for w: Word do
    memory[w] := w;
    arch_mem[w] := w;
  end;
  line_value := 0;
  miss_state := MISS_NONE;
  clear_op(miss_op);
  for j := 0 to REPLAY-1 do clear_op(replay[j]); end;

  for s: Seq do
    undefine expected[s];
    done[s] := false;
    dropped[s] := false;
  end;
  finished := false;
end;

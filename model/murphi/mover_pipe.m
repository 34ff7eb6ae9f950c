-- Mover and lookup pipeline, cycle by cycle

const
  PATH_MAX: 3;
  QUEUE: 2;
  FILLER_MAX: 2;
  HASH_CYCLES: 1;

  -- a mover command sent in cycle c has its result at the top in cycle c+4
  RESULT_CYCLES: 4;

  -- ages of an update, in edges after acceptance
  AGE_LK: 6;
  AGE_READ: 8;
  AGE_RESULT: 11;

  -- The queue takes a write that lands at edge 12 under the rules of the
  -- window, because the RTL registers the probe result at that edge.
  AGE_KEPT: 12;

  -- a bubble asked for in the first busy cycle frees the eighth cycle after it
  WAIT_MAX: 8;

type
  TableT: 0..1;
  RowT: 0..1;
  SlotT: 0..1;
  StashT: 0..1;
  StepT: 1..PATH_MAX;
  ValueT: 1..1;
  CountT: 0..10;
  WritesT: 0..4;
  AgeT: AGE_LK..AGE_KEPT;
  QueueT: 0..QUEUE;
  QIndexT: 0..QUEUE-1;
  WaitT: 0..WAIT_MAX;
  DelayT: 0..RESULT_CYCLES;
  KeyT: enum {KEY_A, KEY_B, KEY_C};
  KindT: enum {EMPTY, TRACKED, FILLER};
  StoreT: enum {IN_TABLE, IN_STASH, NOWHERE};
  OpT: enum {PROBE, WRITE, SWAP, PLACE, STASH_WRITE, STASH_CLEAR};
  StatusT: enum {INSERTED, REPLACED, DELETED, NOTFOUND, FULL};
  PhaseT: enum {IDLE, SEND, WAIT_PROBE, CHOOSE_VICTIM, HASHING, CHOOSE_PICK,
                WAIT_SWAP, LAND};
  InputT: enum {NO_REQUEST, UPSERT_A, UPSERT_B, UPSERT_C,
                DELETE_A, DELETE_B, DELETE_C, INSERT_FILLER};

  Item: record
    kind: KindT;
    key: KeyT;
    value: ValueT;
    row: array [TableT] of RowT;
  end;

  Location: record
    store: StoreT;
    table: TableT;
    row: RowT;
    slot: SlotT;
    entry: StashT;
  end;

  Slot: record
    table: TableT;
    row: RowT;
    slot: SlotT;
  end;

  SlotSet: array [TableT] of array [SlotT] of boolean;

  Command: record
    op: OpT;
    item: Item;
    table: TableT;
    row: RowT;
    slot: SlotT;
    entry: StashT;
    stash_item: Item;
    first: boolean;
  end;

  -- what a probe returns: the hit, or on a miss the empty slots and the victim
  Probe: record
    found: Location;
    empty: SlotSet;
    victim: array [TableT] of array [SlotT] of Item;
  end;

  Update: record
    delete: boolean;
    item: Item;
    age: AgeT;
    stale: boolean;
    probe: Probe;
  end;

  Reference: record
    present: boolean;
    value: ValueT;
  end;

var
  -- partition
  table: array [TableT] of array [RowT] of array [SlotT] of Item;
  stash: array [StashT] of Item;
  hash: array [KeyT] of array [TableT] of RowT;
  part_valid: boolean;
  part_cmd: Command;
  spared: boolean;

  -- request pipeline
  queue: array [QIndexT] of Update;
  count: QueueT;

  -- mover
  phase: PhaseT;
  pending: Command;
  after_send: PhaseT;
  wait: WaitT;
  delay: DelayT;
  result_dirty: boolean;
  stash_used: array [StashT] of boolean;
  status: StatusT;
  where: Location;
  reported_writes: WritesT;
  answer_value: ValueT;
  step: StepT;
  bucket: Slot;
  carried: Item;
  victim: Item;
  reserve: StashT;
  path: array [StepT] of Slot;
  next_slot: SlotT;

  -- reference
  ref: array [KeyT] of Reference;
  fillers: array [RowT] of array [RowT] of CountT;
  writes: WritesT;
  changed: boolean;

-- functions

function rows_of(it: Item; t: TableT): RowT;
begin
  if it.kind = FILLER then
    return it.row[t];
  else
    return hash[it.key][t];
  endif;
end;

function same_key(a: Item; b: Item): boolean;
begin
  return a.kind = TRACKED & b.kind = TRACKED & a.key = b.key;
end;

function same_item(a: Item; b: Item): boolean;
begin
  if a.kind != b.kind then
    return false;
  elsif a.kind = EMPTY then
    return true;
  elsif a.kind = TRACKED then
    return a.key = b.key & a.value = b.value;
  else
    return a.row[0] = b.row[0] & a.row[1] = b.row[1];
  endif;
end;

procedure make_empty(var it: Item);
begin
  undefine it;
  it.kind := EMPTY;
end;

-- probe of the partition, as of one edge
function probe(it: Item): Location;
var loc: Location;
begin
  undefine loc;
  loc.store := NOWHERE;
  if it.kind = TRACKED then
    for t: TableT do
      for s: SlotT do
        if loc.store = NOWHERE & same_key(table[t][hash[it.key][t]][s], it) then
          loc.store := IN_TABLE;
          loc.table := t;
          loc.row := hash[it.key][t];
          loc.slot := s;
        endif;
      endfor;
    endfor;
    for e: StashT do
      if loc.store = NOWHERE & same_key(stash[e], it) then
        loc.store := IN_STASH;
        loc.entry := e;
      endif;
    endfor;
  endif;
  return loc;
end;

-- The victim of each slot is left undefined, which stands for the slot's
-- entry as it is now.
function read_probe(it: Item): Probe;
var p: Probe;
begin
  undefine p;
  p.found := probe(it);
  if p.found.store = NOWHERE then
    for t: TableT do
      for s: SlotT do
        p.empty[t][s] := table[t][rows_of(it, t)][s].kind = EMPTY;
      endfor;
    endfor;
  endif;
  return p;
end;

function read_at(loc: Location): Item;
begin
  if loc.store = IN_TABLE then
    return table[loc.table][loc.row][loc.slot];
  else
    return stash[loc.entry];
  endif;
end;

function copies(k: KeyT): CountT;
var n: CountT;
begin
  n := 0;
  for t: TableT do
    for r: RowT do
      for s: SlotT do
        if table[t][r][s].kind = TRACKED & table[t][r][s].key = k then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  for e: StashT do
    if stash[e].kind = TRACKED & stash[e].key = k then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function filler_count(r0: RowT; r1: RowT): CountT;
var n: CountT;
begin
  n := 0;
  for t: TableT do
    for r: RowT do
      for s: SlotT do
        if table[t][r][s].kind = FILLER
           & table[t][r][s].row[0] = r0 & table[t][r][s].row[1] = r1 then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  for e: StashT do
    if stash[e].kind = FILLER & stash[e].row[0] = r0 & stash[e].row[1] = r1 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function queued_fillers(): CountT;
var n: CountT;
begin
  n := 0;
  for r0: RowT do
    for r1: RowT do
      n := n + fillers[r0][r1];
    endfor;
  endfor;
  for q: QIndexT do
    if q < count then
      if queue[q].item.kind = FILLER then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function is_filler(input: InputT): boolean;
begin
  return input = INSERT_FILLER;
end;

function slot_on_path(t: TableT; r: RowT; s: SlotT): boolean;
begin
  for k: StepT do
    if k <= step & !isundefined(path[k].table) then
      if path[k].table = t & path[k].row = r & path[k].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function active_key(k: KeyT): boolean;
begin
  return phase != IDLE & queue[0].item.kind = TRACKED & queue[0].item.key = k;
end;

function lookup_ok(k: KeyT): boolean;
var it: Item;
    loc: Location;
    seen: Item;
begin
  undefine it;
  it.kind := TRACKED;
  it.key := k;
  loc := probe(it);
  undefine seen;
  if loc.store != NOWHERE then
    seen := read_at(loc);
  endif;

  -- as after the last answered update
  if loc.store = NOWHERE then
    if !ref[k].present then
      return true;
    endif;
  elsif ref[k].present then
    if seen.value = ref[k].value then
      return true;
    endif;
  endif;

  -- as after the update in progress
  if active_key(k) then
    if queue[0].delete then
      return loc.store = NOWHERE;
    elsif loc.store != NOWHERE then
      return seen.value = queue[0].item.value;
    endif;
  endif;
  return false;
end;

function lowest_free(): StashT;
begin
  for e: StashT do
    if !stash_used[e] then
      return e;
    endif;
  endfor;
  error "no free stash entry";
end;

function any_free(): boolean;
begin
  return exists e: StashT do !stash_used[e] end;
end;

-- queue entries and the writes they take

function running(q: QIndexT): boolean;
begin
  return q = 0 & phase != IDLE;
end;

function slot_write(op: OpT): boolean;
begin
  return op = WRITE | op = SWAP | op = PLACE;
end;

function stash_write(op: OpT): boolean;
begin
  return op = SWAP | op = STASH_WRITE;
end;

function stash_touch(op: OpT): boolean;
begin
  return op = SWAP | op = STASH_WRITE | op = PLACE | op = STASH_CLEAR;
end;

-- key that the command writes, as the queue compares it
function written_key(c: Command): Item;
begin
  if c.op = SWAP then
    return c.stash_item;
  else
    return c.item;
  endif;
end;

function in_window(u: Update): boolean;
begin
  return u.age <= AGE_RESULT;
end;

-- A walk's first SWAP into an entry's buckets is compared with its victim
-- slot on a miss, and before the result arrives also on a hit.
function compares_choice(u: Update; c: Command): boolean;
begin
  if c.op != SWAP | !c.first | c.row != rows_of(u.item, c.table) then
    return false;
  endif;
  return u.probe.found.store = NOWHERE | in_window(u);
end;

function takes_write(q: QIndexT): boolean;
begin
  return q < count & !running(q) & queue[q].age >= AGE_READ & !queue[q].stale;
end;

-- queued update of another key whose victim slot the registered write may be
function compared_entry(): QueueT;
begin
  if part_valid & !spared then
    for q: QIndexT do
      if takes_write(q) then
        if compares_choice(queue[q], part_cmd) & !same_key(part_cmd.item, queue[q].item) then
          return q;
        endif;
      endif;
    endfor;
  endif;
  return QUEUE;
end;

procedure mark_stale(var u: Update);
begin
  u.stale := true;
  undefine u.probe;
end;

-- A write that lands before the result arrives is applied to the result on
-- its way, with the rules that the RTL applies to it on arrival. This gives
-- the entry that the RTL keeps. A victim is kept only where it differs from
-- the slot, so that a queue that keeps its victims current adds no states.
procedure take_write(var u: Update; c: Command);
var miss: boolean;
    written: boolean;
    empties: boolean;
    marked: boolean;
    kept: Item;
begin
  miss := u.probe.found.store = NOWHERE;
  written := slot_write(c.op) & c.row = rows_of(u.item, c.table);
  empties := c.op = WRITE & c.item.kind = EMPTY;

  -- commands that change the probe, whatever it returned
  marked := (slot_write(c.op) | stash_write(c.op)) & same_key(written_key(c), u.item);
  if stash_touch(c.op) & u.probe.found.store = IN_STASH then
    if u.probe.found.entry = c.entry then
      marked := true;
    endif;
  endif;

  -- slots of the entry's buckets
  if written then
    marked := marked | empties;
    if u.probe.found.store = IN_TABLE then
      if u.probe.found.table = c.table & u.probe.found.slot = c.slot then
        marked := true;
      endif;
    endif;

    -- the first SWAP of a walk of the entry's own key writes its victim slot
    if compares_choice(u, c) & same_key(c.item, u.item) then
      marked := true;
    endif;

    if miss & !empties then
      u.probe.empty[c.table][c.slot] := false;
    endif;

    -- take a victim written by the walk ahead from the command
    if miss then
      if isundefined(u.probe.victim[c.table][c.slot].kind) then
        kept := table[c.table][c.row][c.slot];
      else
        kept := u.probe.victim[c.table][c.slot];
      endif;
      if !c.first & !empties then
        kept := c.item;
      endif;
      if c.first | same_item(kept, c.item) then
        undefine u.probe.victim[c.table][c.slot];
      else
        u.probe.victim[c.table][c.slot] := kept;
      endif;
    endif;
  endif;

  if marked then
    mark_stale(u);
  endif;
end;

-- what the entry keeps, against a probe of the tables now
function kept_current(u: Update): boolean;
var now: Probe;
begin
  now := read_probe(u.item);
  if u.probe.found.store != now.found.store then
    return false;
  elsif now.found.store = IN_TABLE then
    return u.probe.found.table = now.found.table & u.probe.found.row = now.found.row
           & u.probe.found.slot = now.found.slot;
  elsif now.found.store = IN_STASH then
    return u.probe.found.entry = now.found.entry;
  endif;

  for t: TableT do
    for s: SlotT do
      if u.probe.empty[t][s] != now.empty[t][s] then
        return false;
      endif;
      if !isundefined(u.probe.victim[t][s].kind) then
        if !same_item(u.probe.victim[t][s], table[t][rows_of(u.item, t)][s]) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- mover steps

procedure queue_command(c: Command; next: PhaseT);
begin
  pending := c;
  after_send := next;
  wait := 0;
  phase := SEND;
end;

procedure clear_update();
begin
  undefine status;
  undefine where;
  undefine reported_writes;
  undefine answer_value;
  undefine step;
  undefine bucket;
  undefine carried;
  undefine victim;
  undefine reserve;
  undefine path;
  undefine next_slot;
  undefine pending;
  undefine after_send;
  undefine wait;
  undefine delay;
  undefine result_dirty;
  undefine writes;
  undefine changed;
end;

procedure answer();
begin
  alias u: queue[0] do
    if u.item.kind = TRACKED then
      alias r: ref[u.item.key] do
        if u.delete then
          if r.present then
            assert status = DELETED "DELETE of a present key not DELETED";
            assert answer_value = r.value "DELETED returned another value";
            r.present := false;
            undefine r.value;
          else
            assert status = NOTFOUND "DELETE of an absent key found";
          endif;
        else
          if r.present then
            assert status = REPLACED "UPSERT of a present key not REPLACED";
            assert answer_value = r.value "REPLACED returned another value";
            r.value := u.item.value;
          else
            assert status = INSERTED | status = FULL "UPSERT of an absent key found";
            if status = INSERTED then
              r.present := true;
              r.value := u.item.value;
            endif;
          endif;
        endif;
      end;
    else
      assert status = INSERTED | status = FULL "filler insert found a key";
      if status = INSERTED then
        fillers[u.item.row[0]][u.item.row[1]] := fillers[u.item.row[0]][u.item.row[1]] + 1;
      endif;
    endif;

    if status = FULL then
      assert !changed "FULL changed the partition";
    endif;
    if status = INSERTED then
      assert same_item(read_at(where), u.item) "INSERTED location does not hold the key";
    endif;
    assert reported_writes = writes "reported writes differ from SRAM writes";
  end;

  -- pop the queue
  for q: QIndexT do
    if q + 1 < count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  undefine queue[count - 1];
  count := count - 1;
  phase := IDLE;
  clear_update();
end;

-- start the update at the head from the probe that its entry keeps
procedure decide();
var c: Command;
    loc: Location;
    seen: Item;
    found: boolean;
begin
  alias u: queue[0] do
    assert kept_current(u) "update started from a kept probe that differs from the tables";
    u.age := AGE_KEPT;
    reported_writes := 0;
    writes := 0;
    changed := false;
    undefine where;
    where.store := NOWHERE;
    undefine c;
    c.first := false;
    loc := u.probe.found;
    found := loc.store != NOWHERE;

    if u.delete then
      if found then
        where := loc;
        seen := read_at(loc);
        answer_value := seen.value;
        if loc.store = IN_TABLE then
          c.op := WRITE;
          make_empty(c.item);
          c.table := loc.table;
          c.row := loc.row;
          c.slot := loc.slot;
          reported_writes := 1;
        else
          c.op := STASH_CLEAR;
          c.entry := loc.entry;
          stash_used[loc.entry] := false;
        endif;
        status := DELETED;
        queue_command(c, LAND);
      else
        status := NOTFOUND;
        answer();
      endif;

    elsif found then
      where := loc;
      seen := read_at(loc);
      answer_value := seen.value;
      if loc.store = IN_TABLE then
        c.op := WRITE;
        c.item := u.item;
        c.table := loc.table;
        c.row := loc.row;
        c.slot := loc.slot;
        reported_writes := 1;
      else
        c.op := STASH_WRITE;
        c.item := u.item;
        c.entry := loc.entry;
      endif;
      status := REPLACED;
      queue_command(c, LAND);

    else
      -- first empty slot in probe order
      for t: TableT do
        for s: SlotT do
          if where.store = NOWHERE & u.probe.empty[t][s] then
            where.store := IN_TABLE;
            where.table := t;
            where.row := rows_of(u.item, t);
            where.slot := s;
          endif;
        endfor;
      endfor;

      if where.store = IN_TABLE then
        c.op := WRITE;
        c.item := u.item;
        c.table := where.table;
        c.row := where.row;
        c.slot := where.slot;
        reported_writes := 1;
        status := INSERTED;
        queue_command(c, LAND);
      elsif !any_free() then
        status := FULL;
        answer();
      else
        status := INSERTED;
        reserve := lowest_free();
        phase := CHOOSE_VICTIM;
      endif;
    endif;
  end;

  -- drop what the running update no longer reads
  if phase != IDLE then
    undefine queue[0].stale;
    undefine queue[0].probe.found;
    undefine queue[0].probe.empty;
    if phase != CHOOSE_VICTIM then
      undefine queue[0].probe;
    endif;
  endif;
end;

-- take the swap's read of the next bucket
procedure after_swap();
var c: Command;
    o: TableT;
    r: RowT;
    free: boolean;
    free_slot: SlotT;
begin
  o := 1 - bucket.table;
  r := rows_of(victim, o);
  free := false;
  for s: SlotT do
    if !free & table[o][r][s].kind = EMPTY then
      free := true;
      free_slot := s;
    endif;
  endfor;

  if free then
    undefine c;
    c.op := PLACE;
    c.item := victim;
    c.table := o;
    c.row := r;
    c.slot := free_slot;
    c.entry := reserve;
    c.first := false;
    reported_writes := reported_writes + 1;
    stash_used[reserve] := false;
    queue_command(c, LAND);
  elsif step = PATH_MAX | (slot_on_path(o, r, 0) & slot_on_path(o, r, 1)) then
    -- the last victim stays in the reserve entry
    answer();
  else
    carried := victim;
    victim := table[o][r][next_slot];
    bucket.table := o;
    bucket.row := r;
    bucket.slot := next_slot;
    step := step + 1;
    delay := HASH_CYCLES;
    phase := HASHING;
  endif;
end;

-- work at the start of a cycle
procedure react();
var c: Command;
begin
  if phase = IDLE & count > 0 then
    if queue[0].age >= AGE_RESULT then
      if queue[0].stale then
        undefine c;
        c.op := PROBE;
        c.item := queue[0].item;
        c.first := false;
        queue_command(c, WAIT_PROBE);
      else
        decide();
      endif;
    endif;
  elsif phase = WAIT_PROBE & delay = 0 then
    assert !result_dirty "mover used a probe older than a write";
    queue[0].stale := false;
    decide();
  elsif phase = WAIT_SWAP & delay = 0 then
    assert !result_dirty "mover used a bucket read older than a write";
    after_swap();
  elsif phase = HASHING & delay = 0 then
    phase := CHOOSE_PICK;
  elsif phase = LAND & !part_valid then
    answer();
  endif;
end;

-- start: rows of each key

ruleset crossed: boolean do
  startstate "rows"
  begin
    for t: TableT do
      for r: RowT do
        for s: SlotT do
          make_empty(table[t][r][s]);
        endfor;
      endfor;
    endfor;
    for e: StashT do
      make_empty(stash[e]);
      stash_used[e] := false;
    endfor;

    -- all keys on one bucket pair, or B and C crossing to the other rows
    for k: KeyT do
      hash[k][0] := 0;
      hash[k][1] := 0;
    endfor;
    if crossed then
      hash[KEY_B][1] := 1;
      hash[KEY_C][0] := 1;
    endif;
    part_valid := false;
    undefine part_cmd;
    spared := false;

    undefine queue;
    count := 0;

    phase := IDLE;
    clear_update();
    for k: KeyT do
      ref[k].present := false;
      undefine ref[k].value;
    endfor;
    for r0: RowT do
      for r1: RowT do
        fillers[r0][r1] := 0;
      endfor;
    endfor;
  end;
endruleset;

-- choices of the walk

-- The victim slot of a queued update is not kept. A walk's first SWAP into
-- its buckets may or may not write it, unless the update is of the walk's
-- own key. Only one queued update can meet the SWAP in a queue of two.
ruleset at_choice: boolean do
  rule "victim slot of a queued update"
    compared_entry() < QUEUE
  ==>
  begin
    if at_choice then
      mark_stale(queue[compared_entry()]);
    else
      spared := true;
    endif;
  end;
endruleset;

ruleset vt: TableT; vs: SlotT do
  rule "victim slot of the key"
    phase = CHOOSE_VICTIM
  ==>
  begin
    step := 1;
    undefine path;
    bucket.table := vt;
    bucket.row := rows_of(queue[0].item, vt);
    bucket.slot := vs;
    carried := queue[0].item;
    if isundefined(queue[0].probe.victim[vt][vs].kind) then
      victim := table[vt][bucket.row][vs];
    else
      victim := queue[0].probe.victim[vt][vs];
    endif;
    undefine queue[0].probe;
    where.store := IN_TABLE;
    where.table := vt;
    where.row := bucket.row;
    where.slot := vs;
    delay := HASH_CYCLES;
    phase := HASHING;
  end;
endruleset;

ruleset pick: SlotT do
  rule "victim slot of the next step"
    phase = CHOOSE_PICK & (step < PATH_MAX | pick = 0)
  ==>
  var c: Command;
      o: TableT;
      r: RowT;
  begin
    o := 1 - bucket.table;
    r := rows_of(victim, o);

    -- take the other slot where this insert already wrote the chosen one
    path[step] := bucket;
    if slot_on_path(o, r, pick) then
      next_slot := 1 - pick;
    else
      next_slot := pick;
    endif;

    undefine c;
    c.op := SWAP;
    c.item := carried;
    c.table := bucket.table;
    c.row := bucket.row;
    c.slot := bucket.slot;
    c.entry := reserve;
    c.stash_item := victim;
    c.first := step = 1;
    stash_used[reserve] := true;
    reported_writes := reported_writes + 1;
    queue_command(c, WAIT_SWAP);
  end;
endruleset;

-- one clock edge

ruleset lookup: boolean; input: InputT do
  rule "clock"
    phase != CHOOSE_VICTIM & phase != CHOOSE_PICK & compared_entry() = QUEUE
    & (input = NO_REQUEST | (!lookup & count < QUEUE))
    & (phase != SEND | wait < WAIT_MAX | (!lookup & input = NO_REQUEST))
    & (!is_filler(input) | queued_fillers() < FILLER_MAX)
  ==>
  var lk_busy: boolean;
      fire: boolean;
      fired: Command;
      u: Update;
  begin
    -- an update reaches the lk_ channel
    if input != NO_REQUEST then
      undefine u;
      u.age := AGE_LK;
      u.stale := false;
      u.delete := input = DELETE_A | input = DELETE_B | input = DELETE_C;
      if is_filler(input) then
        u.item.kind := FILLER;
        u.item.row[0] := 0;
        u.item.row[1] := 0;
      else
        u.item.kind := TRACKED;
        if input = UPSERT_A | input = DELETE_A then
          u.item.key := KEY_A;
        elsif input = UPSERT_B | input = DELETE_B then
          u.item.key := KEY_B;
        else
          u.item.key := KEY_C;
        endif;
        if !u.delete then
          u.item.value := 1;
        endif;
      endif;
      queue[count] := u;
      count := count + 1;
    endif;

    -- lk_ channel in this cycle
    lk_busy := lookup;
    for q: QIndexT do
      if q < count then
        if queue[q].age = AGE_LK then
          lk_busy := true;
        endif;
      endif;
    endfor;

    -- mover command, only in a free cycle
    fire := false;
    undefine fired;
    if phase = SEND then
      if lk_busy then
        wait := wait + 1;
      else
        fire := true;
        fired := pending;
        if fired.op = PROBE | fired.op = SWAP then
          delay := RESULT_CYCLES;
        endif;
        phase := after_send;
        undefine pending;
        undefine after_send;
        undefine wait;
      endif;
    endif;

    -- partition access of the command registered at the last edge
    if part_valid then
      alias c: part_cmd do
        for q: QIndexT do
          if q < count then
            assert queue[q].age != AGE_LK + 1 "update probe and mover command at one edge";
          endif;
        endfor;

        -- The queue registered the command with the partition and takes it
        -- at the edge at which it writes, before the slot changes.
        if c.op != PROBE then
          assert phase != IDLE "mover write with no update running";
          for q: QIndexT do
            if takes_write(q) then
              take_write(queue[q], c);
            endif;
          endfor;
          if phase = WAIT_PROBE | phase = WAIT_SWAP then
            result_dirty := true;
          endif;
        endif;

        if c.op = WRITE then
          table[c.table][c.row][c.slot] := c.item;
          writes := writes + 1;
          changed := true;
        elsif c.op = SWAP then
          table[c.table][c.row][c.slot] := c.item;
          stash[c.entry] := c.stash_item;
          writes := writes + 1;
          changed := true;
          result_dirty := false;
        elsif c.op = PLACE then
          assert table[c.table][c.row][c.slot].kind = EMPTY "PLACE into a full slot";
          table[c.table][c.row][c.slot] := c.item;
          make_empty(stash[c.entry]);
          writes := writes + 1;
          changed := true;
        elsif c.op = STASH_WRITE then
          stash[c.entry] := c.item;
          changed := true;
        elsif c.op = STASH_CLEAR then
          make_empty(stash[c.entry]);
          changed := true;
        else
          result_dirty := false;
          queue[0].probe := read_probe(queue[0].item);
        endif;
      end;
    endif;

    -- registers take this cycle's values
    spared := false;
    part_valid := fire;
    if fire then
      part_cmd := fired;
    else
      undefine part_cmd;
    endif;

    for q: QIndexT do
      if q < count then
        if !running(q) & queue[q].age < AGE_KEPT then
          queue[q].age := queue[q].age + 1;
          if queue[q].age = AGE_READ then
            queue[q].probe := read_probe(queue[q].item);
          endif;

          -- A write at edge 12 is judged apart only for a hit, so the rest skip that age.
          if queue[q].age = AGE_RESULT then
            if queue[q].stale | queue[q].probe.found.store = NOWHERE then
              queue[q].age := AGE_KEPT;
            endif;
          endif;
        endif;
      endif;
    endfor;

    if (phase = WAIT_PROBE | phase = WAIT_SWAP | phase = HASHING) & !isundefined(delay) then
      if delay > 0 then
        delay := delay - 1;
      endif;
    endif;

    react();
  end;
endruleset;

-- properties

invariant "a key is stored at most once"
  forall k: KeyT do copies(k) <= 1 end;

invariant "a lookup sees the last answered value or the pending one"
  forall k: KeyT do lookup_ok(k) end;

invariant "no filler is lost or copied"
  forall r0: RowT do forall r1: RowT do
    filler_count(r0, r1) = fillers[r0][r1]
    | (phase != IDLE & queue[0].item.kind = FILLER
       & queue[0].item.row[0] = r0 & queue[0].item.row[1] = r1
       & filler_count(r0, r1) = fillers[r0][r1] + 1)
  end end;

invariant "the mover's stash bits match the stash"
  part_valid | phase = SEND
  | forall e: StashT do stash_used[e] = (stash[e].kind != EMPTY) end;

liveness "every accepted update is answered"
  count = 0;

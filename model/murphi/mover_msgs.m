-- Mover messages to one partition
--
-- Cut down to one partition, one map of two rows, a stash of two entries
-- and three keys, of which only key A takes two values. Up to four filler
-- entries are inserted and never deleted. A filler has the same row in both
-- tables, and fillers with the same row are counted, not named. Victim slot
-- bits are chosen afresh at each insert. Key 0, timing, the request
-- pipeline, AHB-Lite and map clear are left out.

const
  PATH_MAX: 3;
  FILLER_MAX: 4;

type
  TableT: 0..1;
  RowT: 0..1;
  SlotT: 0..1;
  StashT: 0..1;
  StepT: 1..PATH_MAX;
  ValueT: 1..2;
  CountT: 0..10;
  WritesT: 0..4;
  KeyT: enum {KEY_A, KEY_B, KEY_C};
  KindT: enum {EMPTY, TRACKED, FILLER};
  StoreT: enum {IN_TABLE, IN_STASH, NOWHERE};
  OpT: enum {PROBE, WRITE, SWAP, PLACE, STASH_WRITE, STASH_CLEAR};
  StatusT: enum {INSERTED, REPLACED, DELETED, NOTFOUND, FULL};
  PhaseT: enum {IDLE, SEND_PROBE, WAIT_PROBE, SEND_SWAP, WAIT_SWAP, FINISH};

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

  Command: record
    op: OpT;
    item: Item;
    table: TableT;
    row: RowT;
    slot: SlotT;
    other_row: RowT;
    victim_slot: SlotT;
    entry: StashT;
    stash_item: Item;
    old: Item;
  end;

  Result: record
    op: OpT;
    hit: boolean;
    where: Location;
    found: Item;
    free: boolean;
    free_table: TableT;
    free_slot: SlotT;
    victim: Item;
  end;

  Request: record
    delete: boolean;
    item: Item;
    victim_table: TableT;
    victim_slot: SlotT;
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

  -- channels
  cmd_full: boolean;
  cmd: Command;
  res_full: boolean;
  res: Result;

  -- mover
  phase: PhaseT;
  req: Request;
  stash_used: array [StashT] of boolean;
  status: StatusT;
  where: Location;
  reported_writes: WritesT;
  step: StepT;
  bucket: Slot;
  carried: Item;
  victim: Item;
  reserve: StashT;
  path: array [StepT] of Slot;
  next_victim_slot: SlotT;
  answer_value: ValueT;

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
  return phase != IDLE & req.item.kind = TRACKED & req.item.key = k;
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
    if req.delete then
      return loc.store = NOWHERE;
    elsif loc.store != NOWHERE then
      return seen.value = req.item.value;
    endif;
  endif;
  return false;
end;

function total_fillers(): CountT;
var n: CountT;
begin
  n := 0;
  for r0: RowT do
    for r1: RowT do
      n := n + fillers[r0][r1];
    endfor;
  endfor;
  return n;
end;

procedure send(c: Command);
begin
  assert !cmd_full "mover sent a command while the channel was busy";
  cmd := c;
  cmd_full := true;
end;

procedure finish(st: StatusT);
begin
  status := st;
  phase := FINISH;
end;

-- start: rows of each key

ruleset b0: RowT; b1: RowT; c0: RowT; c1: RowT do
  startstate "rows"
  begin
    -- keys B and C are interchangeable
    assume b0 * 2 + b1 <= c0 * 2 + c1;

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

    -- key A's rows are fixed because rows of one table are interchangeable
    undefine hash;
    hash[KEY_A][0] := 0;
    hash[KEY_A][1] := 0;
    hash[KEY_B][0] := b0;
    hash[KEY_B][1] := b1;
    hash[KEY_C][0] := c0;
    hash[KEY_C][1] := c1;

    cmd_full := false;
    undefine cmd;
    res_full := false;
    undefine res;

    phase := IDLE;
    undefine req;
    undefine status;
    undefine where;
    undefine reported_writes;
    undefine step;
    undefine bucket;
    undefine carried;
    undefine victim;
    undefine reserve;
    undefine path;
    undefine next_victim_slot;
    undefine answer_value;

    for k: KeyT do
      ref[k].present := false;
      undefine ref[k].value;
    endfor;
    for r0: RowT do
      for r1: RowT do
        fillers[r0][r1] := 0;
      endfor;
    endfor;
    undefine writes;
    undefine changed;
  end;
endruleset;

-- requests

ruleset k: KeyT; v: ValueT; vt: TableT; vs: SlotT do
  rule "upsert"
    phase = IDLE & (k = KEY_A | v = 1)
  ==>
  begin
    req.delete := false;
    undefine req.item;
    req.item.kind := TRACKED;
    req.item.key := k;
    req.item.value := v;
    req.victim_table := vt;
    req.victim_slot := vs;
    writes := 0;
    changed := false;
    phase := SEND_PROBE;
  end;
endruleset;

ruleset k: KeyT do
  rule "delete"
    phase = IDLE
  ==>
  begin
    req.delete := true;
    undefine req.item;
    req.item.kind := TRACKED;
    req.item.key := k;
    req.victim_table := 0;
    req.victim_slot := 0;
    writes := 0;
    changed := false;
    phase := SEND_PROBE;
  end;
endruleset;

-- a filler is a new key every time
ruleset r: RowT; vt: TableT; vs: SlotT do
  rule "insert filler"
    phase = IDLE & total_fillers() < FILLER_MAX
  ==>
  begin
    req.delete := false;
    undefine req.item;
    req.item.kind := FILLER;
    req.item.row[0] := r;
    req.item.row[1] := r;
    req.victim_table := vt;
    req.victim_slot := vs;
    writes := 0;
    changed := false;
    phase := SEND_PROBE;
  end;
endruleset;

-- mover

rule "send probe"
  phase = SEND_PROBE & !cmd_full
==>
var c: Command;
begin
  undefine c;
  c.op := PROBE;
  c.item := req.item;
  c.table := req.victim_table;
  c.victim_slot := req.victim_slot;
  send(c);
  phase := WAIT_PROBE;
end;

ruleset pick: SlotT do
  rule "send swap"
    phase = SEND_SWAP & !cmd_full & (step < PATH_MAX | pick = 0)
  ==>
  var c: Command;
      next_row: RowT;
      next_slot: SlotT;
  begin
    next_row := rows_of(victim, 1 - bucket.table);

    -- take the other slot where this insert already wrote the chosen one
    path[step] := bucket;
    if slot_on_path(1 - bucket.table, next_row, pick) then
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
    c.other_row := next_row;
    c.victim_slot := next_slot;
    next_victim_slot := next_slot;
    c.entry := reserve;
    c.stash_item := victim;
    send(c);
    stash_used[reserve] := true;
    reported_writes := reported_writes + 1;
    phase := WAIT_SWAP;
  end;
endruleset;

rule "take result"
  res_full
==>
var c: Command;
    free_entry: boolean;
    lowest: StashT;
    ends: boolean;
begin
  res_full := false;

  -- check the result against the state that expects it
  if res.op = PROBE then
    if phase != WAIT_PROBE then
      error "probe result in an unexpected state";
    endif;
  elsif res.op = SWAP then
    if phase != WAIT_SWAP then
      error "swap result in an unexpected state";
    endif;
  else
    error "result of a command that has none";
  endif;

  free_entry := false;
  undefine lowest;
  for e: StashT do
    if !free_entry & !stash_used[e] then
      free_entry := true;
      lowest := e;
    endif;
  endfor;

  undefine c;
  if phase = WAIT_PROBE then
    reported_writes := 0;
    undefine answer_value;
    undefine where;
    where.store := NOWHERE;

    if req.delete then
      if res.hit then
        where := res.where;
        answer_value := res.found.value;
        if res.where.store = IN_TABLE then
          c.op := WRITE;
          make_empty(c.item);
          c.table := res.where.table;
          c.row := res.where.row;
          c.slot := res.where.slot;
          c.old := res.found;
          reported_writes := 1;
        else
          c.op := STASH_CLEAR;
          c.entry := res.where.entry;
          c.old := res.found;
          stash_used[res.where.entry] := false;
        endif;
        send(c);
        finish(DELETED);
      else
        finish(NOTFOUND);
      endif;

    elsif res.hit then
      where := res.where;
      answer_value := res.found.value;
      if res.where.store = IN_TABLE then
        c.op := WRITE;
        c.item := req.item;
        c.table := res.where.table;
        c.row := res.where.row;
        c.slot := res.where.slot;
        c.old := res.found;
        reported_writes := 1;
      else
        c.op := STASH_WRITE;
        c.item := req.item;
        c.entry := res.where.entry;
        c.old := res.found;
      endif;
      send(c);
      finish(REPLACED);

    elsif res.free then
      c.op := WRITE;
      c.item := req.item;
      c.table := res.free_table;
      c.row := rows_of(req.item, res.free_table);
      c.slot := res.free_slot;
      make_empty(c.old);
      send(c);
      where.store := IN_TABLE;
      where.table := c.table;
      where.row := c.row;
      where.slot := c.slot;
      reported_writes := 1;
      finish(INSERTED);

    elsif !free_entry then
      finish(FULL);

    else
      -- walk from the key's own victim slot
      reserve := lowest;
      step := 1;
      undefine path;
      bucket.table := req.victim_table;
      bucket.row := rows_of(req.item, req.victim_table);
      bucket.slot := req.victim_slot;
      carried := req.item;
      victim := res.victim;
      where.store := IN_TABLE;
      where.table := bucket.table;
      where.row := bucket.row;
      where.slot := bucket.slot;
      phase := SEND_SWAP;
    endif;

  else
    -- result of the swap of this step
    ends := step = PATH_MAX
            | (slot_on_path(1 - bucket.table, rows_of(victim, 1 - bucket.table), 0)
               & slot_on_path(1 - bucket.table, rows_of(victim, 1 - bucket.table), 1));
    if res.free then
      c.op := PLACE;
      c.item := victim;
      c.table := 1 - bucket.table;
      c.row := rows_of(victim, 1 - bucket.table);
      c.slot := res.free_slot;
      c.entry := reserve;
      make_empty(c.old);
      send(c);
      stash_used[reserve] := false;
      reported_writes := reported_writes + 1;
      finish(INSERTED);
    elsif ends then
      -- the last victim stays in the reserve entry
      finish(INSERTED);
    else
      carried := victim;
      victim := res.victim;
      bucket.row := rows_of(carried, 1 - bucket.table);
      bucket.table := 1 - bucket.table;
      bucket.slot := next_victim_slot;
      step := step + 1;
      phase := SEND_SWAP;
    endif;
  endif;
  undefine res;
end;

rule "respond"
  phase = FINISH & !cmd_full
==>
begin
  -- check the response against the reference
  if req.item.kind = TRACKED then
    alias r: ref[req.item.key] do
      if req.delete then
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
          r.value := req.item.value;
        else
          assert status = INSERTED | status = FULL "UPSERT of an absent key found";
          if status = INSERTED then
            r.present := true;
            r.value := req.item.value;
          endif;
        endif;
      endif;
    end;
  else
    assert status = INSERTED | status = FULL "filler insert found a key";
    if status = INSERTED then
      fillers[req.item.row[0]][req.item.row[1]] := fillers[req.item.row[0]][req.item.row[1]] + 1;
    endif;
  endif;

  if status = FULL then
    assert !changed "FULL changed the partition";
  endif;
  if status = INSERTED then
    assert same_item(read_at(where), req.item) "INSERTED location does not hold the key";
  endif;
  assert reported_writes = writes "reported writes differ from SRAM writes";

  phase := IDLE;
  undefine req;
  undefine status;
  undefine where;
  undefine reported_writes;
  undefine step;
  undefine bucket;
  undefine carried;
  undefine victim;
  undefine reserve;
  undefine path;
  undefine next_victim_slot;
  undefine answer_value;
  undefine writes;
  undefine changed;
end;

-- partition

rule "partition takes command"
  cmd_full
==>
var loc: Location;
    o: TableT;
begin
  cmd_full := false;
  alias c: cmd do
    if c.op = PROBE then
      assert !res_full "probe while a result is waiting";
      undefine res;
      res.op := PROBE;
      loc := probe(c.item);
      res.hit := loc.store != NOWHERE;
      if res.hit then
        res.where := loc;
        res.found := read_at(loc);
      endif;
      res.free := false;
      for tt: TableT do
        for s: SlotT do
          if !res.free & table[tt][rows_of(c.item, tt)][s].kind = EMPTY then
            res.free := true;
            res.free_table := tt;
            res.free_slot := s;
          endif;
        endfor;
      endfor;
      res.victim := table[c.table][rows_of(c.item, c.table)][c.victim_slot];
      res_full := true;

    elsif c.op = WRITE then
      assert same_item(table[c.table][c.row][c.slot], c.old) "WRITE over an unexpected entry";
      table[c.table][c.row][c.slot] := c.item;
      writes := writes + 1;
      changed := true;

    elsif c.op = SWAP then
      assert !res_full "swap while a result is waiting";
      assert same_item(table[c.table][c.row][c.slot], c.stash_item) "SWAP victim is not in its slot";
      assert stash[c.entry].kind = EMPTY | same_item(stash[c.entry], c.item)
        "SWAP reserve holds another entry";
      table[c.table][c.row][c.slot] := c.item;
      stash[c.entry] := c.stash_item;
      writes := writes + 1;
      changed := true;

      -- read the other table's bucket after the write
      o := 1 - c.table;
      undefine res;
      res.op := SWAP;
      res.hit := false;
      res.free := false;
      for s: SlotT do
        if !res.free & table[o][c.other_row][s].kind = EMPTY then
          res.free := true;
          res.free_table := o;
          res.free_slot := s;
        endif;
      endfor;
      res.victim := table[o][c.other_row][c.victim_slot];
      res_full := true;

    elsif c.op = PLACE then
      assert table[c.table][c.row][c.slot].kind = EMPTY "PLACE into a full slot";
      assert same_item(stash[c.entry], c.item) "PLACE frees a reserve that holds another entry";
      table[c.table][c.row][c.slot] := c.item;
      make_empty(stash[c.entry]);
      writes := writes + 1;
      changed := true;

    elsif c.op = STASH_WRITE then
      assert stash[c.entry].kind = EMPTY | same_key(stash[c.entry], c.item)
        "STASH_WRITE over another key";
      stash[c.entry] := c.item;
      changed := true;

    elsif c.op = STASH_CLEAR then
      assert same_item(stash[c.entry], c.old) "STASH_CLEAR of an unexpected entry";
      make_empty(stash[c.entry]);
      changed := true;
    endif;
  end;
  undefine cmd;
end;

-- properties

invariant "a key is stored at most once"
  forall k: KeyT do copies(k) <= 1 end;

invariant "a lookup sees the last answered value or the pending one"
  forall k: KeyT do lookup_ok(k) end;

invariant "no filler is lost or copied"
  forall r0: RowT do forall r1: RowT do
    filler_count(r0, r1) = fillers[r0][r1]
    | (phase != IDLE & req.item.kind = FILLER & req.item.row[0] = r0 & req.item.row[1] = r1
       & filler_count(r0, r1) = fillers[r0][r1] + 1)
  end end;

invariant "the mover's stash bits match the stash"
  cmd_full
  | forall e: StashT do stash_used[e] = (stash[e].kind != EMPTY) end;

liveness "every update is answered"
  phase = IDLE;

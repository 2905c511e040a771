-- Row table and slot messages

const
  SLOTS: 3;
  AGE_FULL: 2;
  WINDOW: 3;
  ROW_IDS: 4;
  LAG_MAX: 7;
  COUNT_MAX: 5;
  CONFIG_VALUES: 3;
  FLUSH_WAITS_FOR_GATHER: true;

type
  RowId: scalarset(ROW_IDS);
  SlotIndex: 0..SLOTS - 1;
  SlotOrNone: 0..SLOTS;
  BankIndex: 0..(SLOTS - 1) / 2;
  Lag: 0..LAG_MAX;
  Count: 0..COUNT_MAX;
  Age: 0..AGE_FULL;
  Distance: 1..WINDOW + 1;
  SetIndex: 0..1;
  ConfigValue: 0..CONFIG_VALUES - 1;

  -- A version is kept as a lag, the number of headers of its row ID gathered since it
  -- was the newest. A row of lag n must read lag n + 1 and writes lag n.
  Row: record
    id: RowId;
    lag: Lag;
    copy: Lag;
    near: boolean;
    slot: SlotIndex;
    hit: boolean;
    set: SetIndex;
    config: ConfigValue;
  end;

  Entry: record
    valid: boolean;
    id: RowId;
    count: Count;
    age: Age;
  end;

  MessageKind: enum { no_message, header, config_beat };
  Message: record
    kind: MessageKind;
    row: Row;
    set: SetIndex;
    config: ConfigValue;
  end;

  Stage: enum { ingest, scalar, apply, output };
  StageSlot: record
    busy: boolean;
    row: Row;
  end;

  -- an undefined gradient has been read by its row
  SlotData: record
    id: RowId;
    weight: Lag;
    gradient: Lag;
    state: Lag;
  end;

  DelayEntry: record
    busy: boolean;
    slot: SlotIndex;
    id: RowId;
    lag: Lag;
  end;

var
  -- embedding table and gather engine
  memory: array [RowId] of Lag;
  distance: array [RowId] of Distance;
  gathered: Row;
  gathered_busy: boolean;

  -- dispatcher
  entries: array [SlotIndex] of Entry;
  current_set: SetIndex;
  sent_config: array [SetIndex] of ConfigValue;
  rows_in_set: array [SetIndex] of Count;
  commit_waiting: boolean;
  commit_flush: boolean;
  commit_config: ConfigValue;
  link: Message;

  -- partition
  stages: array [Stage] of StageSlot;
  slots: array [SlotIndex] of SlotData;
  delay: DelayEntry;
  set_registers: array [SetIndex] of ConfigValue;

function Older(lag: Lag): Lag;
begin
  if lag < LAG_MAX then
    return lag + 1;
  endif;
  return LAG_MAX;
end;

function Bank(slot: SlotIndex): BankIndex;
begin
  return slot / 2;
end;

function InBlock(r: RowId): boolean;
begin
  if gathered_busy & gathered.id = r then
    return true;
  endif;
  if link.kind = header & link.row.id = r then
    return true;
  endif;
  return exists st: Stage do stages[st].busy & stages[st].row.id = r end;
end;

function Match(r: RowId): SlotOrNone;
begin
  for e: SlotIndex do
    if entries[e].valid & entries[e].id = r then
      return e;
    endif;
  end;
  return SLOTS;
end;

function Eligible(e: SlotIndex): boolean;
begin
  return !entries[e].valid | (entries[e].count = 0 & entries[e].age = AGE_FULL);
end;

function BankIdle(e: SlotIndex): boolean;
begin
  return forall f: SlotIndex do
    Bank(f) != Bank(e) | !entries[f].valid | entries[f].count = 0
  end;
end;

-- Every eligible valid entry has the full age, so the oldest never separates two of them.
-- An invalid entry counts as full age too, which leaves bank, then slot number.
function Victim(): SlotOrNone;
var
  best: SlotOrNone;
begin
  best := SLOTS;
  for e: SlotIndex do
    if Eligible(e) then
      if best = SLOTS then
        best := e;
      elsif BankIdle(e) & !BankIdle(best) then
        best := e;
      endif;
    endif;
  end;
  return best;
end;

function CountsDrained(): boolean;
begin
  return forall e: SlotIndex do !entries[e].valid | entries[e].count = 0 end;
end;

function SetInPartition(set: SetIndex): boolean;
begin
  return exists st: Stage do stages[st].busy & stages[st].row.set = set end;
end;

-- youngest row of the slot ahead of ingest
function Predecessor(slot: SlotIndex): 0..3;
begin
  if stages[scalar].busy & stages[scalar].row.slot = slot then
    return 1;
  elsif stages[apply].busy & stages[apply].row.slot = slot then
    return 2;
  elsif stages[output].busy & stages[output].row.slot = slot then
    return 3;
  endif;
  return 0;
end;

function PredecessorApplied(slot: SlotIndex): boolean;
var
  p: 0..3;
begin
  p := Predecessor(slot);
  return p = 0 | p = 3;
end;

procedure AgeRow(var row: Row);
begin
  row.lag := Older(row.lag);
  assert row.lag + 1 < LAG_MAX "row versions run out";
  if !isundefined(row.copy) then
    row.copy := Older(row.copy);
  endif;
end;

-- age every version of a row ID by one header
procedure Bump(r: RowId);
begin
  memory[r] := Older(memory[r]);
  if gathered_busy & gathered.id = r then
    AgeRow(gathered);
  endif;
  if link.kind = header & link.row.id = r then
    AgeRow(link.row);
  endif;
  for st: Stage do
    if stages[st].busy & stages[st].row.id = r then
      AgeRow(stages[st].row);
    endif;
  end;
  if delay.busy & delay.id = r then
    delay.lag := Older(delay.lag);
  endif;
  for s: SlotIndex do
    if !isundefined(slots[s].id) & slots[s].id = r then
      slots[s].weight := Older(slots[s].weight);
      if !isundefined(slots[s].gradient) then
        slots[s].gradient := Older(slots[s].gradient);
      endif;
      if !isundefined(slots[s].state) then
        slots[s].state := Older(slots[s].state);
      endif;
    endif;
  end;
end;

-- An entry that is dropped leaves its slot contents unreachable, so they are cleared.
procedure DropEntry(e: SlotIndex);
begin
  assert !entries[e].valid | entries[e].count = 0 "entry dropped while its rows are in the block";
  if entries[e].valid then
    undefine slots[e];
  endif;
  entries[e].valid := false;
  undefine entries[e].id;
  undefine entries[e].count;
  undefine entries[e].age;
end;

-- A set that no row uses and that is not current is unreachable until it is loaded.
procedure DropIdleSets();
begin
  for k: SetIndex do
    if k != current_set & rows_in_set[k] = 0 then
      undefine sent_config[k];
      undefine set_registers[k];
    endif;
  end;
end;

procedure ClearLink();
begin
  link.kind := no_message;
  undefine link.row;
  undefine link.set;
  undefine link.config;
end;

procedure ClearStage(st: Stage);
begin
  stages[st].busy := false;
  undefine stages[st].row;
end;

startstate
begin
  for r: RowId do
    memory[r] := 0;
    distance[r] := WINDOW + 1;
  end;
  gathered_busy := false;
  undefine gathered;

  for e: SlotIndex do
    entries[e].valid := false;
    DropEntry(e);
  end;
  current_set := 0;
  sent_config[0] := 0;
  undefine sent_config[1];
  rows_in_set[0] := 0;
  rows_in_set[1] := 0;
  commit_waiting := false;
  undefine commit_flush;
  undefine commit_config;
  ClearLink();

  for st: Stage do
    ClearStage(st);
  end;
  undefine slots;
  delay.busy := false;
  undefine delay.slot;
  undefine delay.id;
  undefine delay.lag;
  set_registers[0] := 0;
  undefine set_registers[1];
end;

-- Gather engine

ruleset r: RowId do
  rule "gather reads a row"
    !gathered_busy & (distance[r] <= WINDOW | !InBlock(r))
  ==>
  begin
    Bump(r);
    undefine gathered;
    gathered_busy := true;
    gathered.id := r;
    gathered.lag := 0;
    gathered.copy := memory[r];
    gathered.near := distance[r] <= WINDOW;
    cover "gathered copy is stale" gathered.copy != 1;
    for q: RowId do
      if q = r then
        distance[q] := 1;
      elsif distance[q] <= WINDOW then
        distance[q] := distance[q] + 1;
      endif;
    end;
  end;
end;

-- Host

ruleset flush: boolean do
  rule "host commits"
    !commit_waiting & (!flush | !FLUSH_WAITS_FOR_GATHER | !gathered_busy)
  ==>
  begin
    commit_waiting := true;
    commit_flush := flush;
    commit_config := (sent_config[current_set] + 1) % CONFIG_VALUES;
    -- The gather engine counts the window again from a flush.
    if flush & FLUSH_WAITS_FOR_GATHER then
      for q: RowId do
        distance[q] := WINDOW + 1;
      end;
    endif;
  end;
end;

-- Dispatcher

rule "dispatcher sends configuration beat"
  commit_waiting & link.kind = no_message
  & rows_in_set[1 - current_set] = 0
  & (!commit_flush | CountsDrained())
==>
begin
  current_set := 1 - current_set;
  sent_config[current_set] := commit_config;
  link.kind := config_beat;
  link.set := current_set;
  link.config := commit_config;
  if commit_flush then
    for e: SlotIndex do
      DropEntry(e);
    end;
    cover "flush" true;
  endif;
  commit_waiting := false;
  undefine commit_flush;
  undefine commit_config;
  DropIdleSets();
end;

rule "dispatcher sends header"
  gathered_busy & link.kind = no_message & !commit_waiting
  & (Match(gathered.id) < SLOTS | Victim() < SLOTS)
==>
var
  row: Row;
  e: SlotOrNone;
begin
  row := gathered;
  e := Match(row.id);
  if e < SLOTS then
    row.hit := true;
    undefine row.copy;
    assert entries[e].count < COUNT_MAX "entry count overflows";
    entries[e].count := entries[e].count + 1;
    cover "hit on a staged copy" entries[e].count = 1;
    cover "hit beyond the window" !row.near;
  else
    assert !row.near "header within the window misses";
    e := Victim();
    cover "miss replaces a staged copy" entries[e].valid;
    cover "miss takes a slot in a busy bank" !BankIdle(e);
    DropEntry(e);
    row.hit := false;
    entries[e].valid := true;
    entries[e].id := row.id;
    entries[e].count := 1;
  endif;
  for f: SlotIndex do
    if f != e & entries[f].valid & entries[f].age < AGE_FULL then
      entries[f].age := entries[f].age + 1;
    endif;
  end;
  entries[e].age := 0;

  undefine row.near;
  row.slot := e;
  row.set := current_set;
  row.config := sent_config[current_set];
  rows_in_set[current_set] := rows_in_set[current_set] + 1;
  link.kind := header;
  link.row := row;
  gathered_busy := false;
  undefine gathered;
end;

-- Partition input

rule "partition loads configuration set"
  link.kind = config_beat
==>
begin
  assert !SetInPartition(link.set) "configuration set loaded while a row uses it";
  set_registers[link.set] := link.config;
  ClearLink();
end;

rule "partition takes header"
  link.kind = header & !stages[ingest].busy
==>
begin
  stages[ingest].busy := true;
  stages[ingest].row := link.row;
  ClearLink();
end;

-- Ingest

rule "ingest writes row"
  stages[ingest].busy & !stages[scalar].busy
  & (!stages[ingest].row.hit | PredecessorApplied(stages[ingest].row.slot) | !delay.busy)
==>
var
  row: Row;
  s: SlotIndex;
begin
  row := stages[ingest].row;
  s := row.slot;
  if !row.hit then
    assert Predecessor(s) = 0 & !(delay.busy & delay.slot = s)
      "miss overwrites a slot in use";
    slots[s].id := row.id;
    slots[s].weight := row.copy;
    slots[s].gradient := row.lag;
    undefine slots[s].state;
  else
    assert !isundefined(slots[s].id) & slots[s].id = row.id
      "hit header for a slot of another row ID";
    if PredecessorApplied(s) then
      assert isundefined(slots[s].gradient) "gradient overwritten before its row read it";
      slots[s].gradient := row.lag;
      cover "hit gradient written directly" Predecessor(s) != 0;
    else
      delay.busy := true;
      delay.slot := s;
      delay.id := row.id;
      delay.lag := row.lag;
      cover "hit gradient waits for merge" true;
    endif;
  endif;
  stages[scalar] := stages[ingest];
  ClearStage(ingest);
end;

-- Row scalar

rule "row scalar forms state"
  stages[scalar].busy & !stages[apply].busy
==>
var
  row: Row;
  s: SlotIndex;
begin
  row := stages[scalar].row;
  s := row.slot;
  assert !isundefined(set_registers[row.set]) & set_registers[row.set] = row.config
    "configuration set changed under the row";
  if row.hit then
    assert !isundefined(slots[s].state) & slots[s].state = row.lag + 1
      "row state is not the predecessor's result";
  else
    assert row.copy = row.lag + 1 "row state is not the predecessor's result";
  endif;
  slots[s].state := row.lag;
  stages[apply] := stages[scalar];
  undefine stages[apply].row.copy;
  ClearStage(scalar);
end;

-- Apply

rule "apply updates row"
  stages[apply].busy & !stages[output].busy
==>
var
  row: Row;
  s: SlotIndex;
begin
  row := stages[apply].row;
  s := row.slot;
  assert !isundefined(set_registers[row.set]) & set_registers[row.set] = row.config
    "configuration set changed under the row";
  assert slots[s].id = row.id & slots[s].weight = row.lag + 1
    "weight and moment are not the predecessor's result";
  assert !isundefined(slots[s].gradient) & slots[s].gradient = row.lag
    "gradient is not the row's own";
  slots[s].weight := row.lag;
  undefine slots[s].gradient;
  if delay.busy & delay.slot = s then
    assert delay.id = row.id & delay.lag + 1 = row.lag
      "merged gradient belongs to another row";
    slots[s].gradient := delay.lag;
    delay.busy := false;
    undefine delay.slot;
    undefine delay.id;
    undefine delay.lag;
  endif;
  stages[output] := stages[apply];
  undefine stages[output].row.hit;
  undefine stages[output].row.config;
  ClearStage(apply);
end;

-- Merge, write-back and completion

rule "merge passes last beat"
  stages[output].busy
==>
var
  row: Row;
begin
  row := stages[output].row;
  assert memory[row.id] = row.lag + 1 "write-back out of order";
  memory[row.id] := row.lag;
  assert entries[row.slot].valid & entries[row.slot].count > 0
    "completion for an idle entry";
  assert rows_in_set[row.set] > 0 "completion for an idle set";
  entries[row.slot].count := entries[row.slot].count - 1;
  rows_in_set[row.set] := rows_in_set[row.set] - 1;
  ClearStage(output);
  DropIdleSets();
end;

-- Properties

cover "miss held for want of an entry"
  gathered_busy & link.kind = no_message & !commit_waiting
  & Match(gathered.id) = SLOTS & Victim() = SLOTS;

cover "configuration beat waits for the rows of its set"
  commit_waiting & rows_in_set[1 - current_set] > 0;

cover "flush waits for the counts"
  commit_waiting & commit_flush & !CountsDrained();

liveness "block drains"
  !gathered_busy & link.kind = no_message & !commit_waiting
  & forall st: Stage do !stages[st].busy end;

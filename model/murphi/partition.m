-- Partition pipeline, cycle by cycle

const
  SLOTS: 3;
  WORDS: 2;
  ROW_IDS: 2;
  LANES: 1;
  DELAY_DEPTH: 1;
  LAG_MAX: 6;
  COUNT_MAX: 5;
  CONFIG_VALUES: 3;
  SAME_CYCLE_MERGE: true;

type
  RowId: scalarset(ROW_IDS);
  SlotIndex: 0..SLOTS - 1;
  BankIndex: 0..(SLOTS - 1) / 2;
  WordIndex: 0..WORDS - 1;
  WordCount: 0..WORDS;
  Lag: 0..LAG_MAX;
  Count: 0..COUNT_MAX;
  DelayIndex: 0..DELAY_DEPTH - 1;
  DelayCount: 0..DELAY_DEPTH;
  SetIndex: 0..1;
  ConfigValue: 0..CONFIG_VALUES - 1;

  -- A version is kept as a lag, the number of headers of its row ID sent since it was
  -- the newest. A row of lag n must read lag n + 1 and writes lag n.
  Version: record
    id: RowId;
    lag: Lag;
  end;

  Row: record
    busy: boolean;
    id: RowId;
    lag: Lag;
    slot: SlotIndex;
    hit: boolean;
    words: WordCount;
    written: WordCount;
    prepared: boolean;
    step: 0..2;
    set: SetIndex;
    config: ConfigValue;
  end;

  Beat: record
    busy: boolean;
    id: RowId;
    lag: Lag;
    slot: SlotIndex;
    word: WordIndex;
    set: SetIndex;
  end;

  ConfigBeat: record
    busy: boolean;
    set: SetIndex;
    config: ConfigValue;
  end;

  DelayEntry: record
    slot: SlotIndex;
    word: WordIndex;
    id: RowId;
    lag: Lag;
  end;

  -- an undefined gradient word has been read by its row
  Partition: record
    phase: 0..1;
    header: Row;
    beat: ConfigBeat;
    ingest: Row;
    scalar: Row;
    apply: Row;
    output: Beat;
    weights: array [SlotIndex] of array [WordIndex] of Version;
    gradients: array [SlotIndex] of array [WordIndex] of Version;
    states: array [SlotIndex] of Version;
    delay: array [DelayIndex] of DelayEntry;
    delay_count: DelayCount;
    set_registers: array [SetIndex] of ConfigValue;
  end;

  Entry: record
    valid: boolean;
    id: RowId;
    count: Count;
  end;

var
  p: Partition;
  entries: array [SlotIndex] of Entry;
  passed: array [RowId] of array [WordIndex] of Lag;
  current_set: SetIndex;
  sent_config: array [SetIndex] of ConfigValue;
  rows_in_set: array [SetIndex] of Count;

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

function Next(v: Version): Version;
var
  older: Version;
begin
  older := v;
  if !isundefined(v.id) then
    older.lag := Older(v.lag);
  endif;
  return older;
end;

function Is(v: Version; id: RowId; lag: Lag): boolean;
begin
  return !isundefined(v.id) & v.id = id & v.lag = lag;
end;

function Make(id: RowId; lag: Lag): Version;
var
  v: Version;
begin
  v.id := id;
  v.lag := lag;
  return v;
end;

function InPartition(was: Partition; slot: SlotIndex): boolean;
begin
  return (was.scalar.busy & was.scalar.slot = slot)
    | (was.apply.busy & was.apply.slot = slot)
    | (was.output.busy & was.output.slot = slot);
end;

-- youngest row of the slot ahead of ingest has written back the word
function PredecessorWritten(was: Partition; slot: SlotIndex; word: WordIndex): boolean;
begin
  if was.scalar.busy & was.scalar.slot = slot then
    return false;
  elsif was.apply.busy & was.apply.slot = slot then
    return word < was.apply.written;
  endif;
  return true;
end;

function PredecessorStateWritten(was: Partition; slot: SlotIndex): boolean;
begin
  if was.scalar.busy & was.scalar.slot = slot then
    return was.scalar.step > 0;
  endif;
  return true;
end;

procedure AgeRow(var row: Row; r: RowId);
begin
  if row.busy & row.id = r then
    row.lag := Older(row.lag);
    assert row.lag + 1 < LAG_MAX "row versions run out";
  endif;
end;

-- age every version of a row ID by one header
procedure Bump(r: RowId);
begin
  AgeRow(p.header, r);
  AgeRow(p.ingest, r);
  AgeRow(p.scalar, r);
  AgeRow(p.apply, r);
  if p.output.busy & p.output.id = r then
    p.output.lag := Older(p.output.lag);
  endif;
  for s: SlotIndex do
    for j: WordIndex do
      if !isundefined(p.weights[s][j].id) & p.weights[s][j].id = r then
        p.weights[s][j] := Next(p.weights[s][j]);
      endif;
      if !isundefined(p.gradients[s][j].id) & p.gradients[s][j].id = r then
        p.gradients[s][j] := Next(p.gradients[s][j]);
      endif;
    end;
    if !isundefined(p.states[s].id) & p.states[s].id = r then
      p.states[s] := Next(p.states[s]);
    endif;
  end;
  for i: DelayIndex do
    if i < p.delay_count & p.delay[i].id = r then
      p.delay[i].lag := Older(p.delay[i].lag);
    endif;
  end;
  for j: WordIndex do
    passed[r][j] := Older(passed[r][j]);
  end;
end;

function SetInPartition(set: SetIndex): boolean;
begin
  return (p.ingest.busy & p.ingest.set = set) | (p.scalar.busy & p.scalar.set = set)
    | (p.apply.busy & p.apply.set = set) | (p.output.busy & p.output.set = set);
end;

function SetHolds(row: Row): boolean;
begin
  return !isundefined(p.set_registers[row.set]) & p.set_registers[row.set] = row.config;
end;

-- A set that no row uses and that is not current is unreachable until it is loaded.
procedure DropIdleSets();
begin
  for k: SetIndex do
    if k != current_set & rows_in_set[k] = 0 then
      undefine sent_config[k];
      undefine p.set_registers[k];
    endif;
  end;
end;

procedure ClearRow(var row: Row);
begin
  undefine row;
  row.busy := false;
end;

procedure PopDelay();
begin
  for i: DelayIndex do
    if i + 1 < p.delay_count then
      p.delay[i] := p.delay[i + 1];
    endif;
  end;
  p.delay_count := p.delay_count - 1;
  undefine p.delay[p.delay_count];
end;

startstate
begin
  undefine p;
  p.phase := 0;
  ClearRow(p.header);
  ClearRow(p.ingest);
  ClearRow(p.scalar);
  ClearRow(p.apply);
  p.output.busy := false;
  p.beat.busy := false;
  p.delay_count := 0;
  p.set_registers[0] := 0;
  current_set := 0;
  sent_config[0] := 0;
  undefine sent_config[1];
  rows_in_set[0] := 0;
  rows_in_set[1] := 0;
  for e: SlotIndex do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for r: RowId do
    for j: WordIndex do
      passed[r][j] := 0;
    end;
  end;
end;

-- Partition

procedure Pipeline(data: boolean; stall: boolean);
var
  was: Partition;
  writes: array [BankIndex] of 0..2;
  read_slot: 0..SLOTS;
  read_word: WordIndex;
  wrote_slot: 0..SLOTS;
  wrote_word: WordIndex;
  row: Beat;
  j: WordIndex;
  s: SlotIndex;
  ingest_turn: boolean;
  apply_write_turn: boolean;
  apply_read_turn: boolean;
begin
  was := p;
  for b: BankIndex do
    writes[b] := 0;
  end;
  read_slot := SLOTS;
  wrote_slot := SLOTS;
  undefine read_word;
  undefine wrote_word;
  ingest_turn := LANES = 2 | p.phase = 0;
  apply_write_turn := LANES = 2 | p.phase = 1;
  apply_read_turn := LANES = 2 | p.phase = 0;

  -- merge takes the output beat
  if p.output.busy & !stall then
    row := p.output;
    assert passed[row.id][row.word] = row.lag + 1 "rows of one ID leave out of order";
    passed[row.id][row.word] := row.lag;
    if row.word = WORDS - 1 then
      assert entries[row.slot].valid & entries[row.slot].count > 0
        "completion for an idle entry";
      entries[row.slot].count := entries[row.slot].count - 1;
      assert rows_in_set[row.set] > 0 "completion for an idle set";
      rows_in_set[row.set] := rows_in_set[row.set] - 1;
      DropIdleSets();
    endif;
    undefine p.output;
    p.output.busy := false;
  endif;

  -- apply writes back one word
  if p.apply.busy & apply_write_turn & p.apply.written < p.apply.words & !p.output.busy then
    s := p.apply.slot;
    j := p.apply.written;
    p.weights[s][j] := Make(p.apply.id, p.apply.lag);
    if was.delay_count > 0 & was.delay[0].slot = s & was.delay[0].word = j then
      assert was.delay[0].id = p.apply.id & was.delay[0].lag + 1 = p.apply.lag
        "merged gradient belongs to another row";
      assert isundefined(p.gradients[s][j].id) "gradient overwritten before its row read it";
      p.gradients[s][j] := Make(was.delay[0].id, was.delay[0].lag);
      PopDelay();
      cover "gradient merged into write-back" true;
    endif;
    writes[Bank(s)] := writes[Bank(s)] + 1;
    wrote_slot := s;
    wrote_word := j;
    p.output.busy := true;
    p.output.id := p.apply.id;
    p.output.lag := p.apply.lag;
    p.output.slot := s;
    p.output.word := j;
    p.output.set := p.apply.set;
    p.apply.written := p.apply.written + 1;
    if p.apply.written = WORDS then
      ClearRow(p.apply);
    endif;
  endif;

  -- apply reads one word
  if p.apply.busy & apply_read_turn & p.apply.words < WORDS
     & p.apply.written = p.apply.words then
    s := p.apply.slot;
    j := p.apply.words;
    assert SetHolds(p.apply) "configuration set changed under the row";
    assert Is(p.weights[s][j], p.apply.id, p.apply.lag + 1)
      "weight and moment are not the predecessor's result";
    assert Is(p.gradients[s][j], p.apply.id, p.apply.lag) "gradient is not the row's own";
    undefine p.gradients[s][j];
    read_slot := s;
    read_word := j;
    p.apply.words := p.apply.words + 1;
  endif;

  -- ingest takes the old row state
  cover "hit waits for its predecessor's row state"
    p.ingest.busy & !p.ingest.prepared & !PredecessorStateWritten(was, p.ingest.slot);
  if p.ingest.busy & !p.ingest.prepared & PredecessorStateWritten(was, p.ingest.slot) then
    assert Is(was.states[p.ingest.slot], p.ingest.id, p.ingest.lag + 1)
      "row state is not the predecessor's result";
    p.ingest.prepared := true;
  endif;

  -- row scalar writes the new state, then forms the scale
  if p.scalar.busy then
    if p.scalar.step = 0 then
      assert SetHolds(p.scalar) "configuration set changed under the row";
      p.states[p.scalar.slot] := Make(p.scalar.id, p.scalar.lag);
      p.scalar.step := 1;
    elsif !p.apply.busy then
      p.apply := p.scalar;
      p.apply.words := 0;
      p.apply.written := 0;
      undefine p.apply.step;
      ClearRow(p.scalar);
    else
      p.scalar.step := 2;
    endif;
  endif;

  -- ingest writes one word
  if p.ingest.busy & ingest_turn & data & p.ingest.words < WORDS then
    s := p.ingest.slot;
    j := p.ingest.words;
    if !p.ingest.hit then
      if writes[Bank(s)] = 0 then
        assert !InPartition(was, s) & !exists i: DelayIndex do
          i < was.delay_count & was.delay[i].slot = s end
          "miss overwrites a slot in use";
        p.weights[s][j] := Make(p.ingest.id, p.ingest.lag + 1);
        p.gradients[s][j] := Make(p.ingest.id, p.ingest.lag);
        writes[Bank(s)] := writes[Bank(s)] + 1;
        assert !(read_slot = s & read_word = j) "word read and written in one cycle";
        p.ingest.words := p.ingest.words + 1;
      endif;
    elsif !PredecessorWritten(was, s, j) then
      -- A write-back of this word in this same cycle takes the gradient with it. Without
      -- that, the buffered word would wait for a write-back that has already passed.
      if SAME_CYCLE_MERGE & wrote_slot = s & wrote_word = j then
        assert isundefined(p.gradients[s][j].id) "gradient overwritten before its row read it";
        p.gradients[s][j] := Make(p.ingest.id, p.ingest.lag);
        p.ingest.words := p.ingest.words + 1;
      elsif p.delay_count < DELAY_DEPTH then
        p.delay[p.delay_count].slot := s;
        p.delay[p.delay_count].word := j;
        p.delay[p.delay_count].id := p.ingest.id;
        p.delay[p.delay_count].lag := p.ingest.lag;
        p.delay_count := p.delay_count + 1;
        p.ingest.words := p.ingest.words + 1;
        cover "gradient waits in the delay buffer" true;
      else
        cover "ingest stalls on a full delay buffer" true;
      endif;
    elsif writes[Bank(s)] = 0 then
      assert isundefined(p.gradients[s][j].id) "gradient overwritten before its row read it";
      p.gradients[s][j] := Make(p.ingest.id, p.ingest.lag);
      writes[Bank(s)] := writes[Bank(s)] + 1;
      assert !(read_slot = s & read_word = j) "word read and written in one cycle";
      p.ingest.words := p.ingest.words + 1;
      cover "gradient written directly behind its predecessor" InPartition(was, s);
    endif;
  endif;

  for b: BankIndex do
    assert writes[b] <= 1 "two writes to one bank in one cycle";
  end;

  -- ingest hands the row to row scalar
  if p.ingest.busy & p.ingest.words = WORDS & p.ingest.prepared & !p.scalar.busy then
    p.scalar := p.ingest;
    p.scalar.step := 0;
    undefine p.scalar.words;
    undefine p.scalar.prepared;
    ClearRow(p.ingest);
  endif;

  -- input buffer loads a configuration set
  if p.beat.busy then
    assert !SetInPartition(p.beat.set) "configuration set loaded while a row uses it";
    p.set_registers[p.beat.set] := p.beat.config;
    undefine p.beat;
    p.beat.busy := false;
  endif;

  -- input buffer hands the header to ingest
  if p.header.busy & !p.ingest.busy then
    p.ingest := p.header;
    p.ingest.words := 0;
    p.ingest.prepared := !p.header.hit;
    ClearRow(p.header);
  endif;
end;

-- Dispatcher

procedure SendBeat();
begin
  if !p.header.busy & !p.beat.busy
     & rows_in_set[1 - current_set] = 0 then
    p.beat.busy := true;
    p.beat.set := 1 - current_set;
    p.beat.config := (sent_config[current_set] + 1) % CONFIG_VALUES;
    current_set := 1 - current_set;
    sent_config[current_set] := p.beat.config;
    DropIdleSets();
  endif;
end;

procedure SendHeader(r: RowId; miss_slot: SlotIndex);
var
  e: 0..SLOTS;
begin
  if !p.header.busy & !p.beat.busy then
    e := SLOTS;
    for f: SlotIndex do
      if entries[f].valid & entries[f].id = r then
        e := f;
      endif;
    end;
    if e = SLOTS & (!entries[miss_slot].valid | entries[miss_slot].count = 0) then
      cover "miss replaces a staged copy" entries[miss_slot].valid;
      -- Contents of a replaced slot can no longer be reached.
      undefine p.weights[miss_slot];
      undefine p.gradients[miss_slot];
      undefine p.states[miss_slot];
      entries[miss_slot].valid := true;
      entries[miss_slot].id := r;
      entries[miss_slot].count := 0;
      e := miss_slot;
      p.header.hit := false;
    elsif e < SLOTS then
      p.header.hit := true;
    endif;
    if e < SLOTS then
      Bump(r);
      assert entries[e].count < COUNT_MAX "entry count overflows";
      entries[e].count := entries[e].count + 1;
      p.header.busy := true;
      p.header.id := r;
      p.header.lag := 0;
      p.header.slot := e;
      p.header.set := current_set;
      p.header.config := sent_config[current_set];
      rows_in_set[current_set] := rows_in_set[current_set] + 1;
    endif;
  endif;
end;

procedure EndCycle();
begin
  if LANES = 1 then
    p.phase := 1 - p.phase;
  endif;
end;

-- Cycles

ruleset data: boolean; stall: boolean do
  rule "cycle"
    true
  ==>
  begin
    Pipeline(data, stall);
    EndCycle();
  end;

  rule "cycle with configuration beat"
    true
  ==>
  begin
    Pipeline(data, stall);
    SendBeat();
    EndCycle();
  end;
end;

ruleset r: RowId; miss_slot: SlotIndex; data: boolean; stall: boolean do
  rule "cycle with header"
    true
  ==>
  begin
    Pipeline(data, stall);
    SendHeader(r, miss_slot);
    EndCycle();
  end;
end;

cover "output stall holds a write-back"
  p.apply.busy & p.apply.written < p.apply.words & p.output.busy;

cover "three rows of one slot in the partition"
  p.ingest.busy & p.scalar.busy & p.apply.busy
  & p.ingest.slot = p.scalar.slot & p.scalar.slot = p.apply.slot;

invariant "delay entry waits for a write-back that is still to come"
  forall i: DelayIndex do
    i >= p.delay_count
    | (p.scalar.busy & p.scalar.slot = p.delay[i].slot & p.scalar.id = p.delay[i].id
       & p.scalar.lag = p.delay[i].lag + 1)
    | (p.apply.busy & p.apply.slot = p.delay[i].slot & p.apply.id = p.delay[i].id
       & p.apply.lag = p.delay[i].lag + 1 & p.apply.written <= p.delay[i].word)
  end;

liveness "partition drains"
  !p.header.busy & !p.beat.busy & !p.ingest.busy & !p.scalar.busy & !p.apply.busy
  & !p.output.busy
  & p.delay_count = 0;

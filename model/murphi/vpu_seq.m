-- CONSTANTS

-- One tick is 153 cycles, so a 106a symbol of 2,448 cycles is 16 ticks. Pass
-- and copy lengths are the specification's figures rounded up to whole ticks.
const
  LINES : 4;
  LANES : 1;                      -- correction lanes per partition, 1 or 2
  SYMBOL_TICKS : 16;
  TONE_TICKS : 14;                -- tones up to 2,048 and the pipeline behind them
  MERGE_LAST_TICK : 6;            -- tone 918, so at least 1,100 still to come
  FIRST_PASS_ONE_LANE : 7;        -- 1,040 cycles
  FIRST_PASS_TWO_LANES : 5;       -- 700 cycles
  SECOND_PASS_TICKS : 7;          -- 1,040 cycles
  COPY_TICKS : 4;                 -- 528 cycles
  BIST_TICKS : 2;

-- TYPES

type
  line_t : 0..LINES-1;
  mask_t : array [line_t] of boolean;
  mask_code_t : 1..15;
  count_t : 0..LINES;
  position_t : 0..SYMBOL_TICKS-1;
  ticks_t : 0..FIRST_PASS_ONE_LANE;
  code_t : 0..5;
  batch_t : 0..3;

  kind_t : enum { WORD_GARBAGE, WORD_ZERO, WORD_DATA };

  -- A bank's coefficients: a copied row and the leaves folded into it
  content_t : record
    kind : kind_t;
    removed : mask_t;             -- undefined unless data
  end;

  role_t : enum {
    ROLE_IDLE,
    ROLE_COPY,
    ROLE_SOURCE_FIRST,
    ROLE_TARGET_FIRST,
    ROLE_SOURCE_SECOND,
    ROLE_TARGET_SECOND
  };

  partition_t : record
    active : content_t;
    shadow : content_t;
    role : role_t;
    writing : boolean;            -- word commands or row words flowing
    bist : boolean;
  end;

  correction_t : enum { CORRECTION_IDLE, CORRECTION_FIRST, CORRECTION_SECOND, CORRECTION_WAIT };
  staged_t : enum { STAGED_NONE, STAGED_WAIT, STAGED_COPY, STAGED_READY };
  -- SRA and FRA differ only in their code, so one value stands for both
  operation_t : enum { OPERATION_JOIN, OPERATION_UPDATE, OPERATION_LEAVE };
  load_t : enum { LOAD_CLEAN, LOAD_ACROSS_DROP };

  rows_t : enum { ROWS_EMPTY, ROWS_LOADED };

-- STATE

var
  position : position_t;

  -- partitions' bank control
  partition : array [line_t] of partition_t;

  -- specified coefficients of each line
  reference : array [line_t] of content_t;

  -- lines
  service : mask_t;
  dropping : mask_t;
  unacknowledged : boolean;               -- any drop flag still set
  elapsed : array [line_t] of 0..1;       -- symbol starts since the drop
  early : array [line_t] of boolean;      -- flagged in a symbol's first tick
  batch : array [line_t] of batch_t;      -- undefined unless dropping
  batch_count : batch_t;

  -- correction
  correction : correction_t;
  first_line : line_t;
  second_line : line_t;
  pass_ticks : ticks_t;
  participants : mask_t;
  leaving : mask_t;
  queue : array [0..1] of line_t;
  queue_count : 0..2;

  -- staged operation
  staged : staged_t;
  staged_operation : operation_t;
  staged_mask : mask_t;
  copy_ticks : ticks_t;
  staged_symbols : 0..2;          -- symbol starts since the request

  -- staging memories and loads, one load standing for the rows of a request
  staging : rows_t;
  load_open : boolean;
  load_state : load_t;

  -- memory BIST
  bist_running : boolean;
  bist_ticks : 0..BIST_TICKS;

-- MASKS

function Bit(code : mask_code_t; l : line_t) : boolean;
var
  value : 0..15;
begin
  value := code;
  for i : line_t do
    if i < l then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function Count(mask : mask_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for l : line_t do
    if mask[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function Live(l : line_t) : boolean;
begin
  return service[l] & !dropping[l];
end;

function LiveCount() : count_t;
var
  n : count_t;
begin
  n := 0;
  for l : line_t do
    if Live(l) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- CONTENTS

function Garbage() : content_t;
var
  c : content_t;
begin
  c.kind := WORD_GARBAGE;
  undefine c.removed;
  return c;
end;

function Zero() : content_t;
var
  c : content_t;
begin
  c.kind := WORD_ZERO;
  undefine c.removed;
  return c;
end;

function Fresh() : content_t;
var
  c : content_t;
begin
  c.kind := WORD_DATA;
  for l : line_t do
    c.removed[l] := false;
  end;
  return c;
end;

function Fold(c : content_t; k : line_t) : content_t;
var
  result : content_t;
begin
  result := c;
  if c.kind = WORD_DATA then
    result.removed[k] := true;
  end;
  return result;
end;

function Same(a : content_t; b : content_t) : boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind != WORD_DATA then
    return true;
  end;
  for l : line_t do
    if a.removed[l] != b.removed[l] then
      return false;
    end;
  end;
  return true;
end;

function Active(p : line_t) : content_t;
begin
  return partition[p].active;
end;

function Shadow(p : line_t) : content_t;
begin
  return partition[p].shadow;
end;

-- Record results are held in locals, because the verifier's generator
-- mishandles a function that returns a record inside an invariant.
function ActiveCorrect() : boolean;
var
  active : content_t;
begin
  for l : line_t do
    if Live(l) then
      active := Active(l);
      if !Same(active, reference[l]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- BANK CONTROL MESSAGES

procedure SetShadow(p : line_t; c : content_t);
begin
  partition[p].shadow := c;
end;

procedure SendRole(p : line_t; role : role_t);
begin
  if role = ROLE_IDLE then
    assert !partition[p].writing "role withdrawn while words flow";
  else
    assert partition[p].role = ROLE_IDLE "role given to a partition that has one";
    assert !partition[p].bist "role given during BIST";
  end;
  partition[p].role := role;
end;

-- The shadow takes its final words when the stream begins, and a stop leaves
-- it garbage; the partition's own messages keep anything from reading it
-- in between.
procedure SendWordsBegin(p : line_t; row : content_t; good : boolean; k : line_t);
begin
  assert partition[p].role != ROLE_IDLE "word commands without a role";
  assert !partition[p].writing "second word stream into one shadow";
  partition[p].writing := true;
  switch partition[p].role
  case ROLE_COPY:
    SetShadow(p, row);
  case ROLE_SOURCE_FIRST, ROLE_SOURCE_SECOND:
    SetShadow(p, Zero());
  case ROLE_TARGET_FIRST:
    if good then
      SetShadow(p, Fold(Active(p), k));
    else
      SetShadow(p, Garbage());
    end;
  case ROLE_TARGET_SECOND:
    if good then
      SetShadow(p, Fold(Shadow(p), k));
    else
      SetShadow(p, Garbage());
    end;
  end;
end;

procedure SendWordsEnd(p : line_t);
begin
  assert partition[p].writing "end of words that never began";
  partition[p].writing := false;
end;

procedure SendWordsStop(p : line_t);
begin
  assert partition[p].writing "stop of words that never began";
  assert partition[p].role = ROLE_COPY "stop of a correction pass";
  partition[p].writing := false;
  SetShadow(p, Garbage());
end;

procedure SendSwap(p : line_t);
begin
  assert partition[p].role = ROLE_IDLE "swap of a partition with a role";
  assert !partition[p].writing "swap of a shadow being written";
  assert !partition[p].bist "swap during BIST";
  partition[p].active := partition[p].shadow;
  SetShadow(p, Garbage());
end;

procedure SendBist(p : line_t; on : boolean);
begin
  if on then
    assert partition[p].role = ROLE_IDLE "BIST over a partition with a role";
    partition[p].bist := true;
  else
    assert partition[p].bist "BIST end without a start";
    partition[p].bist := false;
    partition[p].active := Garbage();
    partition[p].shadow := Garbage();
  end;
end;

-- A line out of service is never read again before a copy rewrites its
-- shadow, so its banks are set to garbage, which merges states that differ
-- only there.
procedure Retire(p : line_t);
begin
  partition[p].active := Garbage();
  partition[p].shadow := Garbage();
  reference[p] := Garbage();
end;

-- STAGED OPERATION

procedure ClearStaged();
begin
  staged := STAGED_NONE;
  undefine staged_symbols;
  undefine staged_operation;
  undefine copy_ticks;
  for p : line_t do
    staged_mask[p] := false;
  end;
end;

procedure CancelStaged();
begin
  if staged = STAGED_COPY then
    for p : line_t do
      if staged_mask[p] then
        SendWordsStop(p);
        SendRole(p, ROLE_IDLE);
      end;
    end;
  end;
  if staged != STAGED_NONE then
    ClearStaged();
  end;
end;

procedure StartCopy();
begin
  assert staging = ROWS_LOADED "copy of rows that are not loaded";
  assert correction = CORRECTION_IDLE "copy while a correction runs";
  assert queue_count = 0 & Count(leaving) = 0 "copy ahead of a drop";
  for p : line_t do
    if staged_mask[p] then
      SendRole(p, ROLE_COPY);
      SendWordsBegin(p, Fresh(), true, p);
    end;
  end;
  staged := STAGED_COPY;
  copy_ticks := COPY_TICKS;
end;

procedure StartStagedIfFree();
begin
  if staged = STAGED_WAIT & correction = CORRECTION_IDLE & queue_count = 0 & Count(leaving) = 0 then
    StartCopy();
  end;
end;

procedure EndCopy();
begin
  for p : line_t do
    if staged_mask[p] then
      SendWordsEnd(p);
      SendRole(p, ROLE_IDLE);
    end;
  end;
  staging := ROWS_EMPTY;
  staged := STAGED_READY;
  undefine copy_ticks;
end;

procedure SwapStaged();
begin
  for p : line_t do
    if staged_mask[p] then
      SendSwap(p);
      reference[p] := Fresh();
      if staged_operation = OPERATION_JOIN then
        service[p] := true;
      end;
    end;
  end;
  ClearStaged();
end;

-- CORRECTION

procedure CheckOrder(k : line_t);
begin
  for i : 0..1 do
    if i < queue_count then
      assert !(queue[i] < k & batch[queue[i]] = batch[k]) "drops of one cycle out of ascending order";
    end;
  end;
end;

procedure StartFirst(k : line_t);
var
  row : content_t;
  good : boolean;
begin
  CheckOrder(k);
  correction := CORRECTION_FIRST;
  first_line := k;
  if LANES = 1 then
    pass_ticks := FIRST_PASS_ONE_LANE;
  else
    pass_ticks := FIRST_PASS_TWO_LANES;
  end;
  for p : line_t do
    participants[p] := service[p];
  end;

  SendRole(k, ROLE_SOURCE_FIRST);
  row := Active(k);
  good := Same(row, reference[k]);
  for p : line_t do
    if service[p] & p != k then
      SendRole(p, ROLE_TARGET_FIRST);
      SendWordsBegin(p, row, good, k);
    end;
  end;
  SendWordsBegin(k, row, true, k);
  leaving[k] := true;
end;

procedure StartSecond(k : line_t);
var
  row : content_t;
  good : boolean;
begin
  CheckOrder(k);
  assert !(k < first_line & batch[k] = batch[first_line]) "second pass ahead of a lower line of its cycle";
  correction := CORRECTION_SECOND;
  second_line := k;
  pass_ticks := SECOND_PASS_TICKS;

  SendRole(k, ROLE_SOURCE_SECOND);
  row := Shadow(k);
  good := Same(row, Fold(reference[k], first_line));
  for p : line_t do
    if service[p] & p != k & p != first_line then
      SendRole(p, ROLE_TARGET_SECOND);
      SendWordsBegin(p, row, good, k);
    end;
  end;
  SendWordsBegin(k, row, true, k);
  leaving[k] := true;
end;

procedure Enqueue(l : line_t);
begin
  assert queue_count < 2 "drop queue overflow";
  queue[queue_count] := l;
  queue_count := queue_count + 1;
end;

function Head() : line_t;
begin
  return queue[0];
end;

procedure Dequeue();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  end;
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure StartNext();
var
  k : line_t;
begin
  k := Head();
  Dequeue();
  if LiveCount() <= 1 then
    leaving[k] := true;
  else
    StartFirst(k);
  end;
end;

procedure EndPass();
var
  k : line_t;
begin
  for p : line_t do
    if partition[p].role != ROLE_IDLE then
      SendWordsEnd(p);
      SendRole(p, ROLE_IDLE);
    end;
  end;
  undefine pass_ticks;

  if correction = CORRECTION_FIRST & queue_count > 0 then
    k := Head();
    Dequeue();
    if LiveCount() <= 1 then
      leaving[k] := true;
      correction := CORRECTION_WAIT;
    else
      StartSecond(k);
    end;
  else
    correction := CORRECTION_WAIT;
  end;
end;

procedure HandleDrop(l : line_t);
begin
  assert Live(l) "drop of a line that is not monitored";
  dropping[l] := true;
  unacknowledged := true;
  elapsed[l] := 0;
  early[l] := position = 0;
  batch[l] := batch_count;

  CancelStaged();
  staging := ROWS_EMPTY;
  if load_open then
    load_state := LOAD_ACROSS_DROP;
  end;

  if LiveCount() <= 1 then
    leaving[l] := true;
  elsif correction = CORRECTION_IDLE then
    assert Count(leaving) = 0 "pass needed while a line leaves without one";
    StartFirst(l);
  elsif correction = CORRECTION_WAIT & isundefined(second_line) & position <= MERGE_LAST_TICK then
    StartSecond(l);
  else
    Enqueue(l);
  end;
end;

-- SWAP WINDOW

procedure TrySwap();
begin
  if correction = CORRECTION_WAIT | (correction = CORRECTION_IDLE & Count(leaving) > 0) then
    if correction = CORRECTION_WAIT then
      for p : line_t do
        if participants[p] then
          SendSwap(p);
        end;
      end;
    end;

    for l : line_t do
      if leaving[l] then
        assert elapsed[l] = 0 | !early[l] "drop early in a symbol served two symbols later";
        service[l] := false;
        dropping[l] := false;
        undefine elapsed[l];
        undefine early[l];
        undefine batch[l];
        Retire(l);
      end;
    end;
    for i : line_t do
      if service[i] & reference[i].kind = WORD_DATA then
        for l : line_t do
          if leaving[l] then
            reference[i].removed[l] := true;
          end;
        end;
      end;
    end;

    for p : line_t do
      leaving[p] := false;
      participants[p] := false;
    end;
    correction := CORRECTION_IDLE;
    undefine first_line;
    undefine second_line;

    if queue_count > 0 then
      StartNext();
    end;
  end;

  if staged = STAGED_READY then
    SwapStaged();
  end;
  StartStagedIfFree();
end;

-- REFUSALS

-- When several reasons hold, the lowest code is reported
function RequestCode(operation : operation_t; mask : mask_t) : code_t;
begin
  if staged != STAGED_NONE then
    return 1;
  end;
  if unacknowledged then
    return 2;
  end;
  if bist_running then
    return 3;
  end;
  if Count(mask) = 0 | staging = ROWS_EMPTY then
    return 4;
  end;
  for l : line_t do
    if operation = OPERATION_JOIN & Live(l) & !mask[l] then
      return 5;
    end;
    if operation != OPERATION_JOIN & mask[l] & !service[l] then
      return 5;
    end;
  end;
  return 0;
end;

function LoadCode() : code_t;
begin
  if staged = STAGED_WAIT | staged = STAGED_COPY then
    return 1;
  end;
  if unacknowledged then
    return 2;
  end;
  if bist_running then
    return 3;
  end;
  return 0;
end;

-- A packet header ends an open load
procedure CutLoad();
begin
  if load_open then
    staging := ROWS_EMPTY;
    load_open := false;
    undefine load_state;
  end;
end;

-- Packets start only between symbols
function Between() : boolean;
begin
  return position >= TONE_TICKS;
end;

-- Pending drops span at most three cycles, so four numbers tell them apart
procedure NewBatch();
begin
  if Count(dropping) = 0 then
    batch_count := 0;
  else
    batch_count := (batch_count + 1) % 4;
  end;
end;

-- START

startstate "reset"
begin
  position := 0;
  for l : line_t do
    partition[l].active := Garbage();
    partition[l].shadow := Garbage();
    partition[l].role := ROLE_IDLE;
    partition[l].writing := false;
    partition[l].bist := false;
    reference[l] := Garbage();
    service[l] := false;
    dropping[l] := false;
    undefine elapsed[l];
    undefine early[l];
    undefine batch[l];
    participants[l] := false;
    leaving[l] := false;
  end;
  batch_count := 0;
  unacknowledged := false;
  correction := CORRECTION_IDLE;
  undefine first_line;
  undefine second_line;
  undefine pass_ticks;
  undefine queue;
  queue_count := 0;
  staged := STAGED_NONE;
  undefine staged_operation;
  undefine staged_symbols;
  undefine copy_ticks;
  for l : line_t do
    staged_mask[l] := false;
  end;
  staging := ROWS_EMPTY;
  load_open := false;
  undefine load_state;
  bist_running := false;
  undefine bist_ticks;
end;

-- TIME

rule "tick"
  true
==>
begin
  position := (position + 1) % SYMBOL_TICKS;

  -- The correction must be in use when the second symbol after the drop's
  -- own begins; it is then at most 2,448 x 2 cycles after the drop.
  if position = 0 then
    for l : line_t do
      if dropping[l] then
        assert elapsed[l] = 0 "drop still pending two symbols after it was flagged";
        elapsed[l] := 1;
      end;
    end;
  end;

  if correction = CORRECTION_FIRST | correction = CORRECTION_SECOND then
    pass_ticks := pass_ticks - 1;
    if pass_ticks = 0 then
      EndPass();
    end;
  end;

  -- A staged operation waits at most for a correction, so it must have
  -- swapped or been cancelled before the third symbol start.
  if position = 0 & staged != STAGED_NONE then
    assert staged_symbols < 2 "staged operation still pending three symbols after its request";
    staged_symbols := staged_symbols + 1;
  end;

  if staged = STAGED_COPY then
    copy_ticks := copy_ticks - 1;
    if copy_ticks = 0 then
      EndCopy();
    end;
  end;

  if bist_running then
    bist_ticks := bist_ticks - 1;
    if bist_ticks = 0 then
      for p : line_t do
        SendBist(p, false);
      end;
      bist_running := false;
      undefine bist_ticks;
    end;
  end;

  if position >= TONE_TICKS then
    TrySwap();
  end;
end;

-- DETECTORS

ruleset code : mask_code_t do
  rule "drops flagged in one cycle"
    forall l : line_t do !Bit(code, l) | Live(l) end
  ==>
  begin
    NewBatch();
    for l : line_t do
      if Bit(code, l) then
        HandleDrop(l);
      end;
    end;
  end;
end;

-- HOST PACKETS

ruleset operation : operation_t; code : mask_code_t do
  rule "request"
    Between()
  ==>
  var
    mask : mask_t;
  begin
    CutLoad();
    for l : line_t do
      mask[l] := Bit(code, l);
    end;

    if operation = OPERATION_LEAVE then
      if exists l : line_t do mask[l] & Live(l) end then
        NewBatch();
      end;
      for l : line_t do
        if mask[l] & Live(l) then
          HandleDrop(l);
        end;
      end;
    elsif RequestCode(operation, mask) = 0 then
      assert staged = STAGED_NONE "request accepted while a staged operation exists";
      staged := STAGED_WAIT;
      staged_symbols := 0;
      staged_operation := operation;
      staged_mask := mask;
      StartStagedIfFree();
    end;
  end;
end;

-- Only whether some flag is still set matters to the sequencer
rule "drop flags acknowledged"
  Between() & unacknowledged
==>
begin
  CutLoad();
  unacknowledged := false;
end;

rule "load header"
  Between() & !load_open & LoadCode() = 0
==>
begin
  load_open := true;
  load_state := LOAD_CLEAN;
  staging := ROWS_EMPTY;
end;

rule "load last word"
  load_open
==>
begin
  if load_state = LOAD_CLEAN then
    staging := ROWS_LOADED;
  else
    staging := ROWS_EMPTY;
  end;
  load_open := false;
  undefine load_state;
end;

rule "load cut by a tone beat"
  load_open
==>
begin
  CutLoad();
end;

-- TAP

rule "BIST start"
  !bist_running
==>
begin
  if Count(service) = 0 & staged = STAGED_NONE & correction = CORRECTION_IDLE & Count(leaving) = 0 & !load_open then
    bist_running := true;
    bist_ticks := BIST_TICKS;
    for p : line_t do
      SendBist(p, true);
    end;
    staging := ROWS_EMPTY;
  end;
end;

-- PROPERTIES

invariant "active banks hold the specified coefficients"
  LiveCount() < 2 | ActiveCorrect();

invariant "staging memories have one owner"
  !(load_open & staged = STAGED_COPY) &
  !(load_open & bist_running) &
  !(staged = STAGED_COPY & bist_running);

invariant "shadows have one owner"
  !(staged = STAGED_COPY & (correction = CORRECTION_FIRST | correction = CORRECTION_SECOND)) &
  !(bist_running & (staged != STAGED_NONE | correction != CORRECTION_IDLE));

invariant "staged operation after the correction"
  (staged != STAGED_COPY & staged != STAGED_READY) |
  (correction = CORRECTION_IDLE & queue_count = 0 & Count(leaving) = 0);

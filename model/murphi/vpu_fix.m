-- CONSTANTS

-- Offsets count cycles at the partitions' ports from a word command in cycle t.
const
  WORDS : 8;                      -- bank words of the modelled pass
  GROUP_TONES : 4;                -- 106a; 17a only spaces group starts further
  HOLD_CYCLES : 6;                -- first tone held after ctl_refetch
  READ_OFFSET : 1;                -- bank read at the edge ending t+1
  ZERO_OFFSET : 2;                -- source writes 0 to its shadow word
  ROW_OUT_OFFSET : 3;
  ROW_IN_OFFSET : 4;
  WRITE_TWO_LANES : 8;            -- corrected word written to the shadow
  WRITE_ONE_LANE : 10;
  DEPTH : 10;
  CYCLE_LIMIT : 40;               -- three cycles a word, and the drain

-- TYPES

type
  address_t : 0..WORDS-1;
  count_t : 0..WORDS;
  offset_t : 1..DEPTH;
  group_t : 0..GROUP_TONES-1;
  hold_t : 0..HOLD_CYCLES;
  access_t : 0..4;
  written_t : 0..2;

  pass_t : enum { PASS_FIRST, PASS_SECOND };
  tone_t : enum { TONE_NONE, TONE_OFFERED, TONE_STALLED };

  -- One word command on its way through a partition
  entry_t : record
    valid : boolean;
    address : address_t;          -- undefined unless valid
    row : address_t;              -- row word taken at t+4, undefined before
  end;

-- STATE

var
  lanes : 1..2;
  pass : pass_t;
  cycle : 0..CYCLE_LIMIT;

  -- sequencer
  issued : count_t;
  since_command : 0..2;           -- cycles since the last word command

  -- tone stream and prefetch
  group_position : group_t;
  hold : hold_t;
  refetch_used : boolean;
  prefetch_read : boolean;        -- prefetch read at the end of this cycle
  prefetch_data : boolean;        -- SRAM output forming
  prefetch_register : boolean;    -- read register at the SRAM pins
  next_word : boolean;            -- next-coefficient register valid

  -- correction pipelines, index d holds the command of cycle t = now - d
  source : array [offset_t] of entry_t;
  target : array [offset_t] of entry_t;
  row_bus : entry_t;              -- top row register, row_in at the targets

  -- words written in this pass
  source_written : array [address_t] of written_t;
  target_written : array [address_t] of written_t;

-- FUNCTIONS

function WriteOffset() : offset_t;
begin
  if lanes = 1 then
    return WRITE_ONE_LANE;
  end;
  return WRITE_TWO_LANES;
end;

function Empty() : entry_t;
var
  e : entry_t;
begin
  e.valid := false;
  undefine e.address;
  undefine e.row;
  return e;
end;

function Drained() : boolean;
begin
  for d : offset_t do
    if source[d].valid | target[d].valid then
      return false;
    end;
  end;
  return !row_bus.valid;
end;

-- SEQUENCER

-- A first pass reads the active banks, so the sequencer keeps off the cycle
-- whose command would read on the edge of a prefetch or a refetch read. A
-- second pass reads the shadows and keeps a strict two-cycle cadence, so that
-- write-backs fall on the cycles between its reads.
function Command(group_start : boolean; refetch : boolean) : boolean;
begin
  if issued = WORDS then
    return false;
  end;
  if pass = PASS_SECOND then
    return since_command = 2;
  end;
  if group_start | refetch then
    return false;
  end;
  if lanes = 1 then
    return since_command = 2;
  end;
  return true;
end;

-- START

ruleset lane_count : 1..2; pass_kind : pass_t; position : group_t do
  startstate "pass begins"
  begin
    lanes := lane_count;
    pass := pass_kind;
    cycle := 0;
    issued := 0;
    since_command := 2;
    group_position := position;
    hold := 0;
    refetch_used := false;
    prefetch_read := false;
    prefetch_data := false;
    prefetch_register := false;
    next_word := true;
    for d : offset_t do
      source[d] := Empty();
      target[d] := Empty();
    end;
    row_bus := Empty();
    for a : address_t do
      source_written[a] := 0;
      target_written[a] := 0;
    end;
  end;
end;

-- CYCLE

ruleset tone : tone_t; refetch : boolean do
  rule "cycle"
    !(issued = WORDS & Drained()) &
    !(tone = TONE_OFFERED & hold > 0) &
    !(refetch & (refetch_used | tone = TONE_OFFERED))
  ==>
  var
    load : boolean;
    group_start : boolean;
    command : boolean;
    source_active : access_t;
    source_shadow : access_t;
    target_active : access_t;
    target_shadow : access_t;
    write : offset_t;
    entry : entry_t;
  begin
    assert cycle < CYCLE_LIMIT "pass does not finish";
    cycle := cycle + 1;

    -- tone into the input register
    load := tone = TONE_OFFERED;
    group_start := load & group_position = 0;
    if group_start then
      assert next_word "coefficient word not ready at the group's first tone";
      next_word := false;
    end;
    if load then
      group_position := (group_position + 1) % GROUP_TONES;
    end;

    -- word command from the sequencer
    command := Command(group_start, refetch);

    -- SRAM accesses of this cycle
    source_active := 0;
    source_shadow := 0;
    target_active := 0;
    target_shadow := 0;
    if prefetch_read then
      source_active := source_active + 1;
      target_active := target_active + 1;
    end;
    if source[READ_OFFSET].valid then
      if pass = PASS_FIRST then
        source_active := source_active + 1;
      else
        source_shadow := source_shadow + 1;
      end;
    end;
    if target[READ_OFFSET].valid then
      if pass = PASS_FIRST then
        target_active := target_active + 1;
      else
        target_shadow := target_shadow + 1;
      end;
    end;
    if source[ZERO_OFFSET].valid then
      source_shadow := source_shadow + 1;
      source_written[source[ZERO_OFFSET].address] := source_written[source[ZERO_OFFSET].address] + 1;
    end;
    write := WriteOffset();
    if target[write].valid then
      target_shadow := target_shadow + 1;
      entry := target[write];
      assert entry.row = entry.address "word written with the row word of another address";
      target_written[entry.address] := target_written[entry.address] + 1;
    end;
    assert source_active <= 1 "two accesses on the source's active SRAM";
    assert source_shadow <= 1 "two accesses on the source's shadow SRAM";
    assert target_active <= 1 "two accesses on the target's active SRAM";
    assert target_shadow <= 1 "two accesses on the target's shadow SRAM";

    -- row word meets the target's own word at t+4
    if target[ROW_IN_OFFSET].valid then
      assert row_bus.valid "own word without a row word";
      target[ROW_IN_OFFSET].row := row_bus.address;
    else
      assert !row_bus.valid "row word without an own word";
    end;

    -- EDGE

    -- prefetch path; the next-coefficient register loads outside the stall
    if prefetch_register then
      assert !next_word "next-coefficient register overwritten";
      next_word := true;
    end;
    prefetch_register := prefetch_data;
    prefetch_data := prefetch_read;
    prefetch_read := group_start | refetch;

    -- ctl_refetch discards the prefetched word, also one still in flight,
    -- and holds the next symbol
    if refetch then
      refetch_used := true;
      prefetch_data := false;
      prefetch_register := false;
      next_word := false;
      group_position := 0;
      hold := HOLD_CYCLES;
    elsif hold > 0 then
      hold := hold - 1;
    end;

    -- top row register
    row_bus := Empty();
    if source[ROW_OUT_OFFSET].valid then
      row_bus.valid := true;
      row_bus.address := source[ROW_OUT_OFFSET].address;
    end;

    -- pipelines shift
    for d := DEPTH to 2 by -1 do
      source[d] := source[d - 1];
      target[d] := target[d - 1];
    end;
    if command then
      source[1].valid := true;
      source[1].address := issued;
      undefine source[1].row;
      target[1] := source[1];
      issued := issued + 1;
      since_command := 1;
    else
      source[1] := Empty();
      target[1] := Empty();
      if since_command < 2 then
        since_command := since_command + 1;
      end;
    end;
    -- the source's entries end at row_out
    for d : offset_t do
      if d > ROW_OUT_OFFSET then
        source[d] := Empty();
      end;
    end;
    -- a target entry ends at its write
    for d : offset_t do
      if d > WriteOffset() then
        target[d] := Empty();
      end;
    end;
  end;
end;

-- The pipelines stay empty once the pass has ended
rule "pass ended"
  issued = WORDS & Drained()
==>
begin
end;

-- PROPERTIES

invariant "every word written exactly once"
  forall a : address_t do
    source_written[a] <= 1 & target_written[a] <= 1
  end &
  (!(issued = WORDS & Drained()) |
   forall a : address_t do
     source_written[a] = 1 & target_written[a] = 1
   end);

invariant "one lane takes a word every second cycle"
  lanes = 2 |
  forall d : 1..DEPTH-1 do
    !(target[d].valid & target[d + 1].valid)
  end;

-- Bank pipeline, cycle by cycle

const
  WAYS: 4;
  OLDEST: WAYS - 1;
  SLOTS: 4;
  FILL_LINES: 4;
  MAX_VERSION: 1;

  -- data of a line that is not followed
  OTHER_DATA: MAX_VERSION + 1;

  -- X and Y are followed, OTHER stands for any line that is never looked up
  LINE_X: 0;
  LINE_Y: 1;
  LINE_OTHER: 2;

  -- Rules of the design, each switched off by one bad variant
  TAG_RMW_EXCLUSION: true;
  FILL_BUFFER_WAIT: true;
  AGE_PERMUTATION: true;
  RETURN_PORT_CHECK: true;

  -- Liveness, off only where its final pass would outlast the time limit
  CHECK_COMMANDS_END: true;

  -- Late change: answer from the fill buffer and cancel the install
  ECO_ANSWER: false;
  ECO_CANCELS_INSTALL: true;

type
  Way: 0..WAYS-1;
  Age: 0..WAYS-1;
  Line: 0..2;
  Tracked: 0..1;
  Version: 0..MAX_VERSION;
  Data: 0..OTHER_DATA;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  FillIndex: 0..FILL_LINES-1;
  FillCount: 0..FILL_LINES;
  Beats: 0..2;

  Tag: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;
  Row: array[Way] of Tag;

  Command: record
    is_fill: boolean;
    line: Line;
    waiting: boolean;
    wait_for: FillIndex;
    fill: FillIndex;
  end;

  FillLine: record
    busy: boolean;
    beats: Beats;
    line: Line;
    dirty: boolean;
    position: Age;
    version: Version;
    cancelled: boolean;
  end;

  ResultKind: enum { RESULT_HIT, RESULT_MISS, RESULT_FILL };
  Result: record
    valid: boolean;
    kind: ResultKind;
    line: Line;
    version: Data;
    dirty: boolean;
    writes: boolean;
    row: Row;
    way: Way;
    fill: FillIndex;
    evicts: boolean;
    evict_line: Line;
    evict_version: Data;
    clean_drop: boolean;
    drop_line: Line;
    drop_version: Data;
  end;

  TagWrite: record
    valid: boolean;
    row: Row;
    is_fill: boolean;
    fill: FillIndex;
    way: Way;
  end;

  SecondBeat: record
    valid: boolean;
    is_hit: boolean;
    line: Line;
    version: Data;
    dirty: boolean;
  end;

  Input: enum { IDLE, LOOKUP_X, LOOKUP_Y, FILL_X, FILL_Y, FILL_OTHER };

var
  -- bank tables
  tags: Row;
  data: array[Way] of Data;
  ages: array[Way] of Age;
  queue_count: SlotCount;
  queue: array[SlotIndex] of Command;
  fills: array[FillIndex] of FillLine;

  -- pipeline: tag read in cycle i, compare in i+1, decision and beat 0 in i+2, tag
  -- write and beat 1 in i+3
  compare_valid: boolean;
  compare_command: Command;
  write_stage: Result;
  tag_write: TagWrite;
  beat_stage: SecondBeat;
  last_issue_fill: boolean;

  -- hub side
  cmd_credits: SlotCount;
  fill_credits: FillCount;
  second_beat_due: boolean;
  victim_in_hub: array[Tracked] of boolean;

  -- cluster and memory
  held: array[Tracked] of boolean;
  held_dirty: array[Tracked] of boolean;
  held_version: array[Tracked] of Version;
  lookup_out: array[Tracked] of boolean;
  latest: array[Tracked] of Version;
  memory: array[Tracked] of Version;

-- Functions

function is_tracked(line: Line): boolean;
begin
  return line != LINE_OTHER;
end;

procedure clear_result(var result: Result);
begin
  undefine result;
  result.valid := false;
end;

procedure clear_beat(var beat: SecondBeat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_fill(var fill: FillLine);
begin
  undefine fill;
  fill.busy := false;
end;

-- The RTL keeps its fill lines in a ring. The model keeps them in age order, oldest at 0,
-- so that the ring's rotation does not multiply the states.
procedure retire_oldest_fill(var next: Result);
begin
  for k: FillIndex do
    if k + 1 < FILL_LINES then fills[k] := fills[k + 1]; end;
  end;
  clear_fill(fills[FILL_LINES - 1]);

  -- renumber the lines that commands and stages point at
  for i: SlotIndex do
    if i < queue_count then
      if queue[i].is_fill then queue[i].fill := queue[i].fill - 1; end;
      if queue[i].waiting then queue[i].wait_for := queue[i].wait_for - 1; end;
    end;
  end;
  if compare_valid then
    if compare_command.is_fill then compare_command.fill := compare_command.fill - 1; end;
  end;
  if next.valid then
    if next.kind = RESULT_FILL then next.fill := next.fill - 1; end;
  end;
  if write_stage.valid then
    if write_stage.kind = RESULT_FILL then write_stage.fill := write_stage.fill - 1; end;
  end;
end;

procedure remove_command(k: SlotIndex);
begin
  for i: SlotIndex do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function line_way(line: Line): 0..WAYS;
begin
  if is_tracked(line) then
    for w: Way do
      if tags[w].valid then
        if tags[w].line = line then return w; end;
      end;
    end;
  end;
  return WAYS;
end;

function fill_matching(line: Line): 0..FILL_LINES;
begin
  if is_tracked(line) then
    for k: FillIndex do
      if fills[k].busy then
        if fills[k].line = line & !fills[k].cancelled then return k; end;
      end;
    end;
  end;
  return FILL_LINES;
end;

-- Own line first, then the lowest invalid way, then the oldest way
function fill_target(line: Line): Way;
var w: 0..WAYS;
begin
  w := line_way(line);
  if w < WAYS then return w; end;
  for v: Way do
    if !tags[v].valid then return v; end;
  end;
  for v: Way do
    if ages[v] = OLDEST then return v; end;
  end;
  error "no way has the oldest age";
end;

function fills_busy(): FillCount;
var n: FillCount;
begin
  n := 0;
  for k: FillIndex do
    if fills[k].busy then n := n + 1; end;
  end;
  return n;
end;

-- Age moves

procedure age_hit(way: Way);
var a: Age;
begin
  a := ages[way];
  if AGE_PERMUTATION then
    for w: Way do
      if w != way & ages[w] > a then ages[w] := ages[w] - 1; end;
    end;
  end;
  ages[way] := OLDEST;
end;

procedure age_fill(way: Way; position: Age);
var a: Age;
begin
  a := ages[way];
  if AGE_PERMUTATION then
    for w: Way do
      if w != way then
        if position < a & ages[w] >= position & ages[w] < a then
          ages[w] := ages[w] + 1;
        elsif position > a & ages[w] > a & ages[w] <= position then
          ages[w] := ages[w] - 1;
        end;
      end;
    end;
  else
    -- every valid way one step older, wrapping
    for w: Way do
      if w != way & tags[w].valid then
        ages[w] := (ages[w] + 1) % WAYS;
      end;
    end;
  end;
  ages[way] := position;
end;

-- Compare stage: decide the operation whose tag row was read in the previous cycle

procedure compare(var next: Result);
var command: Command; way: 0..WAYS; k: 0..FILL_LINES; target: Way; own: boolean;
begin
  clear_result(next);
  command := compare_command;

  if !command.is_fill then
    k := fill_matching(command.line);
    if k < FILL_LINES & ECO_ANSWER then
      next.valid := true;
      next.kind := RESULT_HIT;
      next.line := command.line;
      next.version := fills[k].version;
      next.dirty := fills[k].dirty;
      next.writes := false;
      fills[k].cancelled := ECO_CANCELS_INSTALL;
      return;
    end;
    if k < FILL_LINES & FILL_BUFFER_WAIT then
      error "lookup read the tags while its line waits in the fill buffer";
    end;

    way := line_way(command.line);
    next.valid := true;
    next.line := command.line;
    if way < WAYS then
      cover "hit behind a younger way" ages[way] < OLDEST - 1;
      next.kind := RESULT_HIT;
      next.version := data[way];
      next.dirty := tags[way].dirty;
      next.writes := true;
      next.row := tags;
      next.row[way].valid := false;
      undefine next.row[way].line;
      undefine next.row[way].dirty;
      age_hit(way);
    else
      next.kind := RESULT_MISS;
      next.writes := false;
    end;
    return;
  end;

  -- fill
  k := command.fill;
  target := fill_target(fills[k].line);
  own := line_way(fills[k].line) = target;
  next.valid := true;
  next.kind := RESULT_FILL;
  next.line := fills[k].line;
  next.fill := k;
  next.way := target;
  next.writes := true;
  next.row := tags;
  next.evicts := false;
  next.clean_drop := false;
  if tags[target].valid & !own then
    if tags[target].dirty then
      cover "fill evicts a dirty line" true;
      next.evicts := true;
      next.evict_line := tags[target].line;
      if is_tracked(tags[target].line) then next.evict_version := data[target]; end;
    else
      next.clean_drop := true;
      next.drop_line := tags[target].line;
      if is_tracked(tags[target].line) then next.drop_version := data[target]; end;
    end;
  end;
  if fills[k].cancelled then
    next.row[target].valid := false;
    undefine next.row[target].line;
    undefine next.row[target].dirty;
  else
    next.row[target].valid := true;
    next.row[target].line := fills[k].line;
    if own then
      next.row[target].dirty := fills[k].dirty | tags[target].dirty;
    else
      next.row[target].dirty := fills[k].dirty;
    end;
    age_fill(target, fills[k].position);
  end;
end;

-- Return port, as the hub and the cluster see it

procedure deliver_hit(line: Line; version: Data; dirty: boolean);
begin
  if !lookup_out[line] | held[line] then
    error "hit for a line that the cluster holds or did not look up";
  end;
  assert version = latest[line] "hit returned stale data";
  held[line] := true;
  held_version[line] := version;
  held_dirty[line] := dirty;
  lookup_out[line] := false;
end;

procedure deliver_miss(line: Line);
begin
  if !lookup_out[line] | held[line] then
    error "miss for a line that the cluster holds or did not look up";
  end;
  assert memory[line] = latest[line] "memory returned stale data";
  held[line] := true;
  held_version[line] := memory[line];
  held_dirty[line] := false;
  lookup_out[line] := false;
end;

procedure write_back(line: Line; version: Data);
begin
  if is_tracked(line) then
    assert version = latest[line] "memory was written with stale data";
    memory[line] := version;
  end;
end;

-- One clock cycle of the bank, with the hub's inputs for that cycle

procedure cycle(input: Input; position: Age);
var next: Result; issue: 0..SLOTS; lookup: 0..SLOTS; fill: 0..SLOTS; port_free: boolean;
    returns: 0..2; k: FillIndex; second: SecondBeat; command: Command; line: Line; sent: boolean;
begin
  -- returns leaving the bank this cycle
  returns := 0;
  if beat_stage.valid then
    returns := returns + 1;
    if beat_stage.is_hit then
      deliver_hit(beat_stage.line, beat_stage.version, beat_stage.dirty);
    elsif is_tracked(beat_stage.line) then
      write_back(beat_stage.line, beat_stage.version);
    end;
  end;
  clear_beat(second);
  if write_stage.valid then
    returns := returns + 1;
    if write_stage.kind = RESULT_HIT then
      second.valid := true;
      second.is_hit := true;
      second.line := write_stage.line;
      second.version := write_stage.version;
      second.dirty := write_stage.dirty;
    elsif write_stage.kind = RESULT_MISS then
      if is_tracked(write_stage.line) then deliver_miss(write_stage.line); end;
    elsif write_stage.evicts then
      second.valid := true;
      second.is_hit := false;
      second.line := write_stage.evict_line;
      if is_tracked(write_stage.evict_line) then second.version := write_stage.evict_version; end;
    elsif write_stage.clean_drop then
      if is_tracked(write_stage.drop_line) then
        assert memory[write_stage.drop_line] = write_stage.drop_version "clean line dropped while memory is stale";
      end;
    end;
  end;
  assert !RETURN_PORT_CHECK | returns <= 1 "two returns in one cycle";

  -- tag port: no read in the cycle after a read, none while a write of the set is
  -- decided, and none beside the write itself
  port_free := !tag_write.valid;
  if TAG_RMW_EXCLUSION then
    port_free := port_free & !compare_valid & !(write_stage.valid & write_stage.writes);
  end;

  -- compare
  clear_result(next);
  if compare_valid then
    compare(next);
  end;

  -- issue: oldest ready lookup and oldest fill with both beats, alternating when both wait
  issue := SLOTS;
  if port_free then
    lookup := SLOTS;
    fill := SLOTS;
    for i: SlotIndex do
      if i < queue_count then
        if !queue[i].is_fill & !queue[i].waiting & lookup = SLOTS then lookup := i; end;
        if queue[i].is_fill & fill = SLOTS then fill := i; end;
      end;
    end;
    if fill < SLOTS then
      if fills[queue[fill].fill].beats < 2 then fill := SLOTS; end;
    end;
    if lookup < SLOTS & fill < SLOTS then
      if last_issue_fill then issue := lookup; else issue := fill; end;
    elsif lookup < SLOTS then
      issue := lookup;
    elsif fill < SLOTS then
      issue := fill;
    end;
  end;
  compare_valid := issue < SLOTS;
  undefine compare_command;
  if issue < SLOTS then
    compare_command := queue[issue];
    last_issue_fill := queue[issue].is_fill;
    remove_command(issue);
    cmd_credits := cmd_credits + 1;
  end;

  -- tag write: row, fill buffer line, lookups waiting for it
  if tag_write.valid then
    tags := tag_write.row;
    if tag_write.is_fill then
      assert tag_write.fill = 0 "fill lines written out of order";
      fill_credits := fill_credits + 1;
      for i: SlotIndex do
        if i < queue_count then
          if queue[i].waiting then
            if queue[i].wait_for = 0 then
              queue[i].waiting := false;
              undefine queue[i].wait_for;
            end;
          end;
        end;
      end;
      retire_oldest_fill(next);
    end;
  end;

  -- decision stage: line data of a fill, then the tag write one cycle later
  undefine tag_write;
  tag_write.valid := false;
  if write_stage.valid then
    if write_stage.kind = RESULT_FILL then
      k := write_stage.fill;
      if !fills[k].cancelled then
        if is_tracked(fills[k].line) then
          data[write_stage.way] := fills[k].version;
        else
          data[write_stage.way] := OTHER_DATA;
        end;
      end;
    end;
    if write_stage.writes then
      tag_write.valid := true;
      tag_write.row := write_stage.row;
      tag_write.is_fill := write_stage.kind = RESULT_FILL;
      if tag_write.is_fill then
        tag_write.fill := write_stage.fill;
        tag_write.way := write_stage.way;
      end;
    end;
  end;
  beat_stage := second;
  write_stage := next;

  -- command from the hub
  if input != IDLE then
    assert queue_count < SLOTS "command without a credit";
    cmd_credits := cmd_credits - 1;
    undefine command;
    command.is_fill := input != LOOKUP_X & input != LOOKUP_Y;
    command.waiting := false;
    switch input
      case LOOKUP_X: line := LINE_X;
      case LOOKUP_Y: line := LINE_Y;
      case FILL_X: line := LINE_X;
      case FILL_Y: line := LINE_Y;
      else line := LINE_OTHER;
    end;
    command.line := line;
    if command.is_fill then
      fill_credits := fill_credits - 1;
      for i: FillIndex do
        if !fills[i].busy & isundefined(command.fill) then command.fill := i; end;
      end;
      if isundefined(command.fill) then
        error "fill without a free fill buffer line";
      end;
      k := command.fill;
      fills[k].busy := true;
      fills[k].beats := 0;
      fills[k].line := line;
      fills[k].position := position;
      fills[k].cancelled := false;
      if is_tracked(line) then
        fills[k].dirty := held_dirty[line];
        fills[k].version := held_version[line];
        held[line] := false;
        undefine held_dirty[line];
        undefine held_version[line];
        victim_in_hub[line] := true;
      else
        fills[k].dirty := true;
      end;
    else
      lookup_out[line] := true;

      -- compare with the fill buffer on arrival
      if fill_matching(line) < FILL_LINES & FILL_BUFFER_WAIT & !ECO_ANSWER then
        command.waiting := true;
        command.wait_for := fill_matching(line);
      end;
    end;
    queue[queue_count] := command;
    queue_count := queue_count + 1;
  end;

  -- fill beats from the hub: beat 0 with the command, beat 1 in the next cycle
  if second_beat_due | (input != IDLE & input != LOOKUP_X & input != LOOKUP_Y) then
    sent := false;
    for i: SlotIndex do
      if !sent & i < queue_count then
        if queue[i].is_fill then
          if fills[queue[i].fill].beats < 2 then
            k := queue[i].fill;
            fills[k].beats := fills[k].beats + 1;
            if fills[k].beats = 2 & is_tracked(fills[k].line) then
              victim_in_hub[fills[k].line] := false;
            end;
            sent := true;
          end;
        end;
      end;
    end;
    if !sent then error "fill beat without a fill"; end;
    second_beat_due := !second_beat_due;
  end;
end;

startstate
  for w: Way do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine tags[w].dirty;
    undefine data[w];
    ages[w] := w;
  end;
  queue_count := 0;
  undefine queue;
  for k: FillIndex do clear_fill(fills[k]); end;
  compare_valid := false;
  undefine compare_command;
  clear_result(write_stage);
  undefine tag_write;
  tag_write.valid := false;
  clear_beat(beat_stage);
  last_issue_fill := true;
  cmd_credits := SLOTS;
  fill_credits := FILL_LINES;
  second_beat_due := false;
  for l: Tracked do
    victim_in_hub[l] := false;
    held[l] := true;
    held_dirty[l] := false;
    held_version[l] := 0;
    lookup_out[l] := false;
    latest[l] := 0;
    memory[l] := 0;
  end;
end;

-- Clock

ruleset input: Input; position: Age do
  rule "clock"
    -- a command needs its credits, a lookup needs its line out of the cluster and
    -- past the tracker, a victim needs the cluster to hold its line, and only a
    -- clean fill chooses its position. Lines that are not followed come in dirty.
    (input = IDLE | cmd_credits > 0)
    & (input != LOOKUP_X | (!held[LINE_X] & !lookup_out[LINE_X] & !victim_in_hub[LINE_X]))
    & (input != LOOKUP_Y | (!held[LINE_Y] & !lookup_out[LINE_Y] & !victim_in_hub[LINE_Y]))
    & (input != FILL_X | held[LINE_X])
    & (input != FILL_Y | held[LINE_Y])
    & ((input != FILL_X & input != FILL_Y & input != FILL_OTHER)
       | (fill_credits > 0 & !second_beat_due))
    & ((input = FILL_X & !held_dirty[LINE_X]) | (input = FILL_Y & !held_dirty[LINE_Y])
       | position = 0)
  ==>
    cycle(input, position);
  end;
end;

ruleset l: Tracked do
  rule "cluster writes a line it holds"
    held[l] & latest[l] < MAX_VERSION
  ==>
    latest[l] := latest[l] + 1;
    held_version[l] := latest[l];
    held_dirty[l] := true;
  end;
end;

-- Properties

invariant "ages form a permutation"
  forall v: Way do forall w: Way do v = w | ages[v] != ages[w] end end;

invariant "no line is in two ways"
  forall v: Way do forall w: Way do
    v = w | !tags[v].valid | !tags[w].valid | !is_tracked(tags[v].line) | tags[v].line != tags[w].line
  end end;

invariant "no line is held by the cluster and the bank"
  forall l: Tracked do
    !held[l] | (line_way(l) = WAYS & fill_matching(l) = FILL_LINES)
  end;

-- A fill writes the data one cycle ahead of the tag row
invariant "every valid copy holds the latest data"
  forall w: Way do
    !tags[w].valid | !is_tracked(tags[w].line)
    | (tag_write.valid & tag_write.is_fill & tag_write.way = w)
    | data[w] = latest[tags[w].line]
  end;

invariant "the cluster holds the latest data"
  forall l: Tracked do !held[l] | held_version[l] = latest[l] end;

invariant "credits match the bank"
  cmd_credits + queue_count = SLOTS
  & fill_credits + fills_busy() = FILL_LINES;

cover "lookup waits for a fill in the fill buffer"
  ECO_ANSWER | exists i: SlotIndex do i < queue_count & queue[i].waiting end;

cover "lookup answered from the fill buffer"
  !ECO_ANSWER | (write_stage.valid & write_stage.kind = RESULT_HIT & !write_stage.writes);

cover "tag read waits for a write"
  tag_write.valid & !compare_valid
  & exists i: SlotIndex do i < queue_count & !queue[i].waiting & !queue[i].is_fill end;

liveness "every command ends"
  !CHECK_COMMANDS_END
  | queue_count = 0 & !compare_valid & !write_stage.valid & !tag_write.valid & !beat_stage.valid
  & forall k: FillIndex do !fills[k].busy end;

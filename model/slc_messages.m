-- Slice message protocol

const
  BANKS: 3;
  HOME: 2;
  WAYS: 1;
  TRACKER: 3;
  VICTIM_RESERVE: 1;
  RSP_SLOTS: 1;
  -- eviction buffers of each bank, which the bank counts as its tokens
  EVICT_BUFFERS: 1;
  WB_ENTRIES: 1;
  MISS_ENTRIES: 1;
  BANK_SLOTS: 2;
  FILL_LINES: 1;
  MAX_VERSION: 1;

  -- Lines X and Y share one set of the home bank. OTHER stands for any line
  -- that the model does not follow, so two OTHER lines never match.
  LINE_X: 0;
  LINE_Y: 1;
  LINE_OTHER: 2;

  -- Hold cl_rsp_ready and mem_miss_ready low for ever, and send lookups and
  -- victims of other lines
  HOLD_OUTPUTS: false;
  OTHER_TRAFFIC: HOLD_OUTPUTS;
  OTHER_BANK_FILLS: !OTHER_TRAFFIC;

  -- Covers that apply to each configuration
  NORMAL_COVERS: !HOLD_OUTPUTS;
  HOLD_COVERS: HOLD_OUTPUTS;

  -- Rules of the design, each switched off by one bad variant
  MISS_WAITS_FOR_EVICTION: true;
  MISS_QUEUE_CHECKS_WRITEBACKS: true;
  WEST_STATION_ORDER: true;
  HIT_REPORTS_DIRTY: true;
  FILL_TAKES_TOKEN: true;
  DIRTY_EVICTION_KEEPS_TOKEN: true;
  REJECTED_VICTIM_RETIRES: true;
  FILL_BUFFER_WAIT: true;

type
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Line: 0..2;
  Tracked: 0..1;
  Version: 0..MAX_VERSION;
  Ticket: 0..3;
  TrackerIndex: 0..TRACKER-1;
  SlotIndex: 0..RSP_SLOTS-1;
  BufferIndex: 0..EVICT_BUFFERS-1;
  TokenCount: 0..EVICT_BUFFERS;
  BankCount: 0..BANK_SLOTS;
  WbCount: 0..WB_ENTRIES;
  MissCount: 0..MISS_ENTRIES;

  Op: record
    is_lookup: boolean;
    line: Line;
    bank: Bank;
    dirty: boolean;
    version: Version;
    ticket: Ticket;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_NEW, ENTRY_DISPATCHED, ENTRY_DROPPED };
  Entry: record
    state: EntryState;
    op: Op;
    waits: array[TrackerIndex] of boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_RESERVED, SLOT_HIT, SLOT_MISS };
  Slot: record
    state: SlotState;
    entry: TrackerIndex;
    op: Op;
    version: Version;
    dirty: boolean;
    evict_wait: array[BufferIndex] of boolean;
  end;

  Command: record
    is_fill: boolean;
    op: Op;
    slot: SlotIndex;
  end;

  BankQueue: record
    count: BankCount;
    commands: array[0..BANK_SLOTS-1] of Command;
  end;

  WayState: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    version: Version;
  end;

  BufferState: enum { BUFFER_FREE, BUFFER_FULL };
  Buffer: record
    state: BufferState;
    line: Line;
    version: Version;
  end;

  Writeback: record
    line: Line;
    version: Version;
  end;

  Miss: record
    line: Line;
    ticket: Ticket;
  end;

var
  -- cluster and memory
  held: array[Tracked] of boolean;
  held_dirty: array[Tracked] of boolean;
  held_version: array[Tracked] of Version;
  lookup_out: array[Tracked] of boolean;
  latest: array[Tracked] of Version;
  memory: array[Tracked] of Version;
  accepted: array[Tracked] of Ticket;
  completed: array[Tracked] of Ticket;

  -- west station
  req_valid: boolean;
  req_op: Op;
  req_behind_victim: boolean;
  vic_valid: boolean;
  vic_op: Op;

  -- hub
  tracker: array[TrackerIndex] of Entry;
  slots: array[SlotIndex] of Slot;
  buffers: array[Bank] of array[BufferIndex] of Buffer;
  tokens_returning: array[Bank] of TokenCount;

  -- banks
  queues: array[Bank] of BankQueue;
  tokens: array[Bank] of TokenCount;
  set: array[Way] of WayState;

  -- top memory queues
  wb_count: WbCount;
  wb_queue: array[0..WB_ENTRIES-1] of Writeback;
  miss_count: MissCount;
  miss_queue: array[0..MISS_ENTRIES-1] of Miss;

-- Clear records

procedure clear_op(var op: Op);
begin
  undefine op;
end;

procedure clear_entry(var entry: Entry);
begin
  entry.state := ENTRY_FREE;
  undefine entry.op;
  for i: TrackerIndex do entry.waits[i] := false; end;
end;

procedure clear_slot(var slot: Slot);
begin
  slot.state := SLOT_FREE;
  undefine slot.entry;
  undefine slot.op;
  undefine slot.version;
  undefine slot.dirty;
  for i: BufferIndex do slot.evict_wait[i] := false; end;
end;

procedure clear_buffer(var buffer: Buffer);
begin
  buffer.state := BUFFER_FREE;
  undefine buffer.line;
  undefine buffer.version;
end;

procedure clear_way(var way: WayState);
begin
  way.valid := false;
  undefine way.line;
  undefine way.dirty;
  undefine way.version;
end;

-- Count and find

function is_tracked(line: Line): boolean;
begin
  return line != LINE_OTHER;
end;

function free_entries(): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  for i: TrackerIndex do
    if tracker[i].state = ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function first_free_entry(): TrackerIndex;
begin
  for i: TrackerIndex do
    if tracker[i].state = ENTRY_FREE then return i; end;
  end;
  error "no free tracker entry";
end;

function has_free_slot(): boolean;
begin
  return exists i: SlotIndex do slots[i].state = SLOT_FREE end;
end;

function first_free_slot(): SlotIndex;
begin
  for i: SlotIndex do
    if slots[i].state = SLOT_FREE then return i; end;
  end;
  error "no free response slot";
end;

function free_buffers(b: Bank): TokenCount;
var n: TokenCount;
begin
  n := 0;
  for i: BufferIndex do
    if buffers[b][i].state = BUFFER_FREE then n := n + 1; end;
  end;
  return n;
end;

function first_free_buffer(b: Bank): BufferIndex;
begin
  for i: BufferIndex do
    if buffers[b][i].state = BUFFER_FREE then return i; end;
  end;
  error "eviction returned with no free eviction buffer";
end;

function fills_in_bank(b: Bank): BankCount;
var n: BankCount;
begin
  n := 0;
  for i: 0..BANK_SLOTS-1 do
    if i < queues[b].count then
      if queues[b].commands[i].is_fill then n := n + 1; end;
    end;
  end;
  return n;
end;

function writeback_queued(line: Line): boolean;
begin
  for i: 0..WB_ENTRIES-1 do
    if i < wb_count then
      if wb_queue[i].line = line then return true; end;
    end;
  end;
  return false;
end;

function writeback_in_slice(line: Line): boolean;
begin
  if writeback_queued(line) then return true; end;
  for b: Bank do
    for i: BufferIndex do
      if buffers[b][i].state = BUFFER_FULL then
        if buffers[b][i].line = line then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Order of operations on one line

procedure accept_ticket(var op: Op);
begin
  assert accepted[op.line] < 3 "too many operations on one line";
  op.ticket := accepted[op.line];
  accepted[op.line] := accepted[op.line] + 1;
end;

procedure complete_ticket(op: Op);
begin
  assert op.ticket = completed[op.line] "same-line operations completed out of acceptance order";
  completed[op.line] := completed[op.line] + 1;
  if completed[op.line] = accepted[op.line] then
    completed[op.line] := 0;
    accepted[op.line] := 0;
  end;
end;

-- Tracker and queues

procedure retire(e: TrackerIndex);
begin
  clear_entry(tracker[e]);
  for i: TrackerIndex do tracker[i].waits[e] := false; end;
end;

procedure allocate(op: Op);
var e: TrackerIndex;
begin
  e := first_free_entry();
  tracker[e].state := ENTRY_NEW;
  tracker[e].op := op;
  for i: TrackerIndex do
    if tracker[i].state != ENTRY_FREE & i != e & is_tracked(op.line) then
      if tracker[i].state != ENTRY_DROPPED then
        tracker[e].waits[i] := tracker[i].op.line = op.line;
      end;
    end;
  end;
end;

procedure push_command(b: Bank; command: Command);
begin
  assert queues[b].count < BANK_SLOTS "command sent to a bank without a credit";
  queues[b].commands[queues[b].count] := command;
  queues[b].count := queues[b].count + 1;
end;

procedure remove_command(b: Bank; k: 0..BANK_SLOTS-1);
begin
  for i: 0..BANK_SLOTS-1 do
    if i >= k & i + 1 < queues[b].count then
      queues[b].commands[i] := queues[b].commands[i + 1];
    end;
  end;
  queues[b].count := queues[b].count - 1;
  undefine queues[b].commands[queues[b].count];
end;

procedure push_writeback(line: Line; version: Version);
begin
  assert wb_count < WB_ENTRIES "writeback queue overflow";
  wb_queue[wb_count].line := line;
  if is_tracked(line) then
    wb_queue[wb_count].version := version;
  end;
  wb_count := wb_count + 1;
end;

procedure pop_writeback();
begin
  for i: 0..WB_ENTRIES-1 do
    if i + 1 < wb_count then wb_queue[i] := wb_queue[i + 1]; end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];
end;

procedure pop_miss();
begin
  for i: 0..MISS_ENTRIES-1 do
    if i + 1 < miss_count then miss_queue[i] := miss_queue[i + 1]; end;
  end;
  miss_count := miss_count - 1;
  undefine miss_queue[miss_count];
end;

-- Bank returns into the hub

procedure return_lookup(b: Bank; command: Command; hit: boolean; way: Way);
var s: SlotIndex;
begin
  s := command.slot;
  if slots[s].state != SLOT_RESERVED then
    error "lookup return for a response slot that is not reserved";
  end;
  if hit then
    slots[s].state := SLOT_HIT;
    slots[s].version := set[way].version;
    slots[s].dirty := set[way].dirty;
  else
    slots[s].state := SLOT_MISS;
    for i: BufferIndex do
      slots[s].evict_wait[i] := buffers[b][i].state = BUFFER_FULL;
    end;
  end;
end;

-- A fill reads its tags only with a token, and gives it back unless it evicts a dirty line
function fill_ready(b: Bank): boolean;
begin
  return !FILL_TAKES_TOKEN | tokens[b] > 0;
end;

procedure take_token(b: Bank);
begin
  if FILL_TAKES_TOKEN then tokens[b] := tokens[b] - 1; end;
end;

procedure return_fill_done(b: Bank);
begin
  if FILL_TAKES_TOKEN then tokens[b] := tokens[b] + 1; end;
end;

-- The hub captures the eviction into the first free buffer of the bank
procedure return_eviction(b: Bank; line: Line; version: Version);
var k: BufferIndex;
begin
  k := first_free_buffer(b);
  buffers[b][k].state := BUFFER_FULL;
  buffers[b][k].line := line;
  if is_tracked(line) then
    buffers[b][k].version := version;
  end;
  if FILL_TAKES_TOKEN & !DIRTY_EVICTION_KEEPS_TOKEN then tokens[b] := tokens[b] + 1; end;
end;

-- Ownership and data

function owners(l: Tracked): 0..8;
var n: 0..8;
begin
  n := 0;
  if held[l] then n := n + 1; end;
  if vic_valid then
    if vic_op.line = l then n := n + 1; end;
  end;
  for i: TrackerIndex do
    if tracker[i].state = ENTRY_NEW then
      if !tracker[i].op.is_lookup & tracker[i].op.line = l then n := n + 1; end;
    end;
  end;
  for b: Bank do
    for i: 0..BANK_SLOTS-1 do
      if i < queues[b].count then
        if queues[b].commands[i].is_fill & queues[b].commands[i].op.line = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  for w: Way do
    if set[w].valid then
      if set[w].line = l then n := n + 1; end;
    end;
  end;
  for s: SlotIndex do
    if slots[s].state = SLOT_HIT then
      if slots[s].op.line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function copy_is_current(l: Tracked; version: Version; dirty: boolean): boolean;
begin
  return version = latest[l] & (dirty | memory[l] = version);
end;

function owned_copies_current(l: Tracked): boolean;
begin
  if held[l] then
    if !copy_is_current(l, held_version[l], held_dirty[l]) then return false; end;
  end;
  if vic_valid then
    if vic_op.line = l then
      if !copy_is_current(l, vic_op.version, vic_op.dirty) then return false; end;
    end;
  end;
  for i: TrackerIndex do
    if tracker[i].state = ENTRY_NEW then
      if !tracker[i].op.is_lookup & tracker[i].op.line = l then
        if !copy_is_current(l, tracker[i].op.version, tracker[i].op.dirty) then return false; end;
      end;
    end;
  end;
  for b: Bank do
    for i: 0..BANK_SLOTS-1 do
      if i < queues[b].count then
        if queues[b].commands[i].is_fill & queues[b].commands[i].op.line = l then
          if !copy_is_current(l, queues[b].commands[i].op.version, queues[b].commands[i].op.dirty) then
            return false;
          end;
        end;
      end;
    end;
  end;
  for w: Way do
    if set[w].valid then
      if set[w].line = l then
        if !copy_is_current(l, set[w].version, set[w].dirty) then return false; end;
      end;
    end;
  end;
  for s: SlotIndex do
    if slots[s].state = SLOT_HIT then
      if slots[s].op.line = l then
        if !copy_is_current(l, slots[s].version, slots[s].dirty) then return false; end;
      end;
    end;
  end;
  return true;
end;

function latest_written_somewhere(l: Tracked): boolean;
begin
  if memory[l] = latest[l] then return true; end;
  for b: Bank do
    for i: BufferIndex do
      if buffers[b][i].state = BUFFER_FULL then
        if buffers[b][i].line = l then
          if buffers[b][i].version = latest[l] then return true; end;
        end;
      end;
    end;
  end;
  for i: 0..WB_ENTRIES-1 do
    if i < wb_count then
      if wb_queue[i].line = l then
        if wb_queue[i].version = latest[l] then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Without tokens every fill in the bank can evict
function evictions_allowed(b: Bank): 0..BANK_SLOTS + EVICT_BUFFERS;
begin
  if FILL_TAKES_TOKEN then return tokens[b]; end;
  return fills_in_bank(b);
end;

function live_lookups(): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  for e: TrackerIndex do
    if tracker[e].state = ENTRY_NEW | tracker[e].state = ENTRY_DISPATCHED then
      if tracker[e].op.is_lookup then n := n + 1; end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return !req_valid & !vic_valid
    & (forall i: TrackerIndex do tracker[i].state = ENTRY_FREE end)
    & (forall i: SlotIndex do slots[i].state = SLOT_FREE end)
    & (forall b: Bank do
         queues[b].count = 0 & tokens_returning[b] = 0
         & forall i: BufferIndex do buffers[b][i].state = BUFFER_FREE end
       end)
    & wb_count = 0 & miss_count = 0;
end;

startstate
  for l: Tracked do
    held[l] := true;
    held_dirty[l] := false;
    held_version[l] := 0;
    lookup_out[l] := false;
    latest[l] := 0;
    memory[l] := 0;
    accepted[l] := 0;
    completed[l] := 0;
  end;
  req_valid := false;
  undefine req_op;
  req_behind_victim := false;
  vic_valid := false;
  undefine vic_op;
  for i: TrackerIndex do clear_entry(tracker[i]); end;
  for i: SlotIndex do clear_slot(slots[i]); end;
  for b: Bank do
    for i: BufferIndex do clear_buffer(buffers[b][i]); end;
    tokens_returning[b] := 0;
    tokens[b] := EVICT_BUFFERS;
    queues[b].count := 0;
    undefine queues[b].commands;
  end;
  for w: Way do clear_way(set[w]); end;
  wb_count := 0;
  undefine wb_queue;
  miss_count := 0;
  undefine miss_queue;
end;

-- Cluster

ruleset l: Tracked do
  rule "cluster looks up a tracked line"
    !held[l] & !lookup_out[l] & !req_valid
  ==>
    req_valid := true;
    clear_op(req_op);
    req_op.is_lookup := true;
    req_op.line := l;
    req_op.bank := HOME;
    accept_ticket(req_op);
    req_behind_victim := vic_valid;
    lookup_out[l] := true;
  end;

  rule "cluster evicts a tracked line"
    held[l] & !vic_valid
  ==>
    vic_valid := true;
    clear_op(vic_op);
    vic_op.is_lookup := false;
    vic_op.line := l;
    vic_op.bank := HOME;
    vic_op.dirty := held_dirty[l];
    vic_op.version := held_version[l];
    accept_ticket(vic_op);
    held[l] := false;
    undefine held_dirty[l];
    undefine held_version[l];
  end;

  rule "cluster writes a line it holds"
    held[l] & latest[l] < MAX_VERSION
  ==>
    latest[l] := latest[l] + 1;
    held_version[l] := latest[l];
    held_dirty[l] := true;
  end;
end;

rule "cluster looks up another line"
  OTHER_TRAFFIC & !req_valid
==>
  req_valid := true;
  clear_op(req_op);
  req_op.is_lookup := true;
  req_op.line := LINE_OTHER;
  req_op.bank := HOME;
  req_behind_victim := vic_valid;
end;

rule "cluster evicts another line"
  OTHER_TRAFFIC & !vic_valid
==>
  vic_valid := true;
  clear_op(vic_op);
  vic_op.is_lookup := false;
  vic_op.line := LINE_OTHER;
  vic_op.bank := HOME;
  vic_op.dirty := true;
end;

-- West station into the tracker

rule "hub allocates a victim"
  vic_valid & free_entries() > 0
==>
  allocate(vic_op);
  vic_valid := false;
  clear_op(vic_op);
  req_behind_victim := false;
end;

rule "hub allocates a lookup"
  req_valid & (!req_behind_victim | !WEST_STATION_ORDER) & free_entries() > VICTIM_RESERVE
==>
  allocate(req_op);
  req_valid := false;
  clear_op(req_op);
  req_behind_victim := false;
end;

-- Dispatch from the tracker

ruleset e: TrackerIndex do
  rule "hub dispatches a lookup"
    tracker[e].state = ENTRY_NEW & tracker[e].op.is_lookup
    & (forall i: TrackerIndex do !tracker[e].waits[i] end)
    & queues[tracker[e].op.bank].count < BANK_SLOTS
    & has_free_slot()
  ==>
  var command: Command; s: SlotIndex;
  begin
    s := first_free_slot();
    slots[s].state := SLOT_RESERVED;
    slots[s].entry := e;
    slots[s].op := tracker[e].op;
    undefine command;
    command.is_fill := false;
    command.op := tracker[e].op;
    command.slot := s;
    push_command(tracker[e].op.bank, command);
    tracker[e].state := ENTRY_DISPATCHED;
  end;

  rule "hub drops a clean victim"
    tracker[e].state = ENTRY_NEW & !tracker[e].op.is_lookup & !tracker[e].op.dirty
    & (forall i: TrackerIndex do !tracker[e].waits[i] end)
  ==>
    if is_tracked(tracker[e].op.line) then
      assert memory[tracker[e].op.line] = tracker[e].op.version "clean victim dropped while memory is stale";
      cover "clean victim of X or Y dropped" true;
      complete_ticket(tracker[e].op);
    end;
    if REJECTED_VICTIM_RETIRES then
      retire(e);
    else
      tracker[e].state := ENTRY_DROPPED;
    end;
  end;

  rule "hub dispatches a fill"
    tracker[e].state = ENTRY_NEW & !tracker[e].op.is_lookup
    & (forall i: TrackerIndex do !tracker[e].waits[i] end)
    & queues[tracker[e].op.bank].count < BANK_SLOTS
    & fills_in_bank(tracker[e].op.bank) < FILL_LINES
  ==>
  var command: Command;
  begin
    undefine command;
    command.is_fill := true;
    command.op := tracker[e].op;
    push_command(tracker[e].op.bank, command);
    retire(e);
  end;
end;

-- Fills of other lines keep the other banks evicting. They stand for victims that
-- took the same path as those of X and Y.
ruleset b: Bank do
  rule "hub dispatches a fill of another line"
    b != HOME & OTHER_BANK_FILLS
    & queues[b].count < BANK_SLOTS
    & fills_in_bank(b) < FILL_LINES
  ==>
  var command: Command;
  begin
    undefine command;
    command.is_fill := true;
    command.op.is_lookup := false;
    command.op.line := LINE_OTHER;
    command.op.bank := b;
    command.op.dirty := true;
    push_command(b, command);
  end;
end;

-- Banks

function oldest_command(b: Bank; fill: boolean): 0..BANK_SLOTS-1;
begin
  for i: 0..BANK_SLOTS-1 do
    if i < queues[b].count then
      if queues[b].commands[i].is_fill = fill then return i; end;
    end;
  end;
  error "no such command in the bank";
end;

function has_command(b: Bank; fill: boolean): boolean;
begin
  return exists i: 0..BANK_SLOTS-1 do
    i < queues[b].count & queues[b].commands[i].is_fill = fill
  end;
end;

-- A lookup that meets its line in the fill buffer waits for the write
function lookup_blocked(b: Bank): boolean;
var command: Command;
begin
  command := queues[b].commands[oldest_command(b, false)];
  if !FILL_BUFFER_WAIT | !is_tracked(command.op.line) then return false; end;
  return exists i: 0..BANK_SLOTS-1 do
    i < queues[b].count & queues[b].commands[i].is_fill
    & queues[b].commands[i].op.line = command.op.line
  end;
end;

function hit_way(b: Bank; line: Line): 0..WAYS;
begin
  if b = HOME & is_tracked(line) then
    for w: Way do
      if set[w].valid then
        if set[w].line = line then return w; end;
      end;
    end;
  end;
  return WAYS;
end;

function clean_hit(b: Bank): boolean;
var way: 0..WAYS;
begin
  way := hit_way(b, queues[b].commands[oldest_command(b, false)].op.line);
  if way = WAYS then return false; end;
  return !set[way].dirty;
end;

ruleset b: Bank do
  rule "bank decides a lookup"
    has_command(b, false) & !lookup_blocked(b)
  ==>
  var k: 0..BANK_SLOTS-1; command: Command; way: 0..WAYS;
  begin
    k := oldest_command(b, false);
    command := queues[b].commands[k];
    way := hit_way(b, command.op.line);
    if way < WAYS then
      return_lookup(b, command, true, way);
      clear_way(set[way]);
    else
      return_lookup(b, command, false, 0);
    end;
    remove_command(b, k);
  end;

  rule "bank answers a clean hit with an uncorrectable error as a miss"
    has_command(b, false) & !lookup_blocked(b) & clean_hit(b)
  ==>
  var k: 0..BANK_SLOTS-1; command: Command;
  begin
    k := oldest_command(b, false);
    command := queues[b].commands[k];
    clear_way(set[hit_way(b, command.op.line)]);
    return_lookup(b, command, false, 0);
    remove_command(b, k);
  end;

  -- The other banks hold only dirty lines that the model does not follow
  rule "other bank writes a fill"
    b != HOME & has_command(b, true) & fill_ready(b)
  ==>
  var k: 0..BANK_SLOTS-1;
  begin
    k := oldest_command(b, true);
    take_token(b);
    return_eviction(b, LINE_OTHER, 0);
    remove_command(b, k);
  end;
end;

-- Own line first, then the lowest invalid way, then any valid way as the oldest
function fill_target(line: Line): 0..WAYS;
begin
  if is_tracked(line) then
    for w: Way do
      if set[w].valid then
        if set[w].line = line then return w; end;
      end;
    end;
  end;
  for w: Way do
    if !set[w].valid then return w; end;
  end;
  return WAYS;
end;

ruleset victim: Way do
  rule "home bank writes a fill"
    has_command(HOME, true) & fill_ready(HOME)
    & (fill_target(queues[HOME].commands[oldest_command(HOME, true)].op.line) = victim
       | fill_target(queues[HOME].commands[oldest_command(HOME, true)].op.line) = WAYS)
  ==>
  var k: 0..BANK_SLOTS-1; command: Command;
  begin
    k := oldest_command(HOME, true);
    command := queues[HOME].commands[k];
    take_token(HOME);
    if set[victim].valid then
      if set[victim].line = command.op.line & is_tracked(command.op.line) then
        command.op.dirty := command.op.dirty | set[victim].dirty;
        return_fill_done(HOME);
      elsif set[victim].dirty then
        return_eviction(HOME, set[victim].line, set[victim].version);
      else
        if is_tracked(set[victim].line) then
          assert memory[set[victim].line] = set[victim].version "clean line dropped while memory is stale";
        end;
        return_fill_done(HOME);
      end;
    else
      return_fill_done(HOME);
    end;
    set[victim].valid := true;
    set[victim].line := command.op.line;
    set[victim].dirty := command.op.dirty;
    if is_tracked(command.op.line) then
      set[victim].version := command.op.version;
      complete_ticket(command.op);
    else
      undefine set[victim].version;
    end;
    remove_command(HOME, k);
  end;
end;

-- Hub outputs

ruleset s: SlotIndex do
  rule "hub delivers a hit"
    slots[s].state = SLOT_HIT & !HOLD_OUTPUTS
  ==>
  var l: Tracked;
  begin
    l := slots[s].op.line;
    if held[l] | !lookup_out[l] then
      error "hit delivered for a line the cluster holds or did not look up";
    end;
    assert slots[s].version = latest[l] "hit returned stale data";
    held[l] := true;
    held_version[l] := slots[s].version;
    held_dirty[l] := slots[s].dirty & HIT_REPORTS_DIRTY;
    lookup_out[l] := false;
    complete_ticket(slots[s].op);
    retire(slots[s].entry);
    clear_slot(slots[s]);
  end;

  rule "hub passes a miss to the miss queue"
    slots[s].state = SLOT_MISS & miss_count < MISS_ENTRIES
    & (!MISS_WAITS_FOR_EVICTION | forall i: BufferIndex do !slots[s].evict_wait[i] end)
  ==>
    miss_queue[miss_count].line := slots[s].op.line;
    if is_tracked(slots[s].op.line) then
      miss_queue[miss_count].ticket := slots[s].op.ticket;
    end;
    miss_count := miss_count + 1;
    retire(slots[s].entry);
    clear_slot(slots[s]);
  end;
end;

ruleset b: Bank; k: BufferIndex do
  rule "crossbar moves an eviction to the writeback queue"
    buffers[b][k].state = BUFFER_FULL & wb_count < WB_ENTRIES
  ==>
    if is_tracked(buffers[b][k].line) then
      push_writeback(buffers[b][k].line, buffers[b][k].version);
    else
      push_writeback(LINE_OTHER, 0);
    end;
    for s: SlotIndex do
      if slots[s].state = SLOT_MISS then
        if slots[s].op.bank = b then slots[s].evict_wait[k] := false; end;
      end;
    end;
    clear_buffer(buffers[b][k]);
    if FILL_TAKES_TOKEN then tokens_returning[b] := tokens_returning[b] + 1; end;
  end;
end;

-- The token comes back one cycle after the buffer is freed
ruleset b: Bank do
  rule "bank takes back an eviction token"
    tokens_returning[b] > 0
  ==>
    tokens_returning[b] := tokens_returning[b] - 1;
    tokens[b] := tokens[b] + 1;
  end;
end;

-- Memory

rule "memory accepts a writeback"
  wb_count > 0
==>
  if is_tracked(wb_queue[0].line) then
    assert wb_queue[0].version = latest[wb_queue[0].line] "memory was written with stale data";
    memory[wb_queue[0].line] := wb_queue[0].version;
  end;
  pop_writeback();
end;

rule "memory accepts a miss"
  miss_count > 0 & !HOLD_OUTPUTS
  & (!MISS_QUEUE_CHECKS_WRITEBACKS | !is_tracked(miss_queue[0].line) | !writeback_queued(miss_queue[0].line))
==>
var l: Tracked; op: Op;
begin
  if is_tracked(miss_queue[0].line) then
    l := miss_queue[0].line;
    assert !writeback_in_slice(l) "miss overtook the writeback of its line";
    if held[l] | !lookup_out[l] then
      error "memory answered a line the cluster holds or did not look up";
    end;
    assert memory[l] = latest[l] "memory returned stale data";
    held[l] := true;
    held_version[l] := memory[l];
    held_dirty[l] := false;
    lookup_out[l] := false;
    undefine op;
    op.line := l;
    op.ticket := miss_queue[0].ticket;
    complete_ticket(op);
  end;
  pop_miss();
end;

-- Properties

invariant "a line has at most one owner"
  forall l: Tracked do owners(l) <= 1 end;

invariant "every owned copy holds the latest data"
  forall l: Tracked do owned_copies_current(l) end;

invariant "the latest data of an unowned line is in memory or on its way"
  forall l: Tracked do owners(l) > 0 | latest_written_somewhere(l) end;

invariant "the hub has a free buffer for every eviction a bank can send"
  forall b: Bank do evictions_allowed(b) <= free_buffers(b) end;

-- Collisions that each configuration must reach

cover "lookup waits for a fill in its bank"
  !NORMAL_COVERS
  | exists i: 0..BANK_SLOTS-1 do exists j: 0..BANK_SLOTS-1 do
      i < queues[HOME].count & j < queues[HOME].count
      & !queues[HOME].commands[i].is_fill & queues[HOME].commands[j].is_fill
      & queues[HOME].commands[i].op.line = queues[HOME].commands[j].op.line
      & is_tracked(queues[HOME].commands[i].op.line)
    end end;

cover "miss waits for an older eviction of its line"
  !NORMAL_COVERS
  | exists s: SlotIndex do slots[s].state = SLOT_MISS & is_tracked(slots[s].op.line)
      & exists k: BufferIndex do
          slots[s].evict_wait[k] & buffers[slots[s].op.bank][k].line = slots[s].op.line
        end end;

cover "three banks evict together behind a miss of Y"
  !NORMAL_COVERS
  | (exists s: SlotIndex do slots[s].state = SLOT_MISS & slots[s].op.line = LINE_Y end)
    & forall b: Bank do exists k: BufferIndex do buffers[b][k].state = BUFFER_FULL
        & (b != HOME | buffers[b][k].line = LINE_Y) end end;

cover "miss waits in the miss queue for a writeback"
  !NORMAL_COVERS
  | miss_count > 0 & is_tracked(miss_queue[0].line) & writeback_queued(miss_queue[0].line);

cover "fill of Y waits for an eviction token"
  !NORMAL_COVERS
  | tokens[HOME] = 0
    & exists i: 0..BANK_SLOTS-1 do
        i < queues[HOME].count & queues[HOME].commands[i].is_fill
        & queues[HOME].commands[i].op.line = LINE_Y
      end;

cover "dirty line hits"
  !NORMAL_COVERS | exists s: SlotIndex do slots[s].state = SLOT_HIT & slots[s].dirty end;

cover "victim takes the kept tracker entry while lookups are held"
  !HOLD_COVERS
  | (exists e: TrackerIndex do tracker[e].state = ENTRY_NEW & !tracker[e].op.is_lookup end)
    & live_lookups() = TRACKER - VICTIM_RESERVE;

liveness "every operation can complete"
  HOLD_OUTPUTS | quiet();

liveness "the victim port stays open"
  !vic_valid;

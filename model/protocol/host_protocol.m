-- novella-knn host protocol: host, link, sequencer and core workers at message level

const
  TILE_AREAS: 2;
  SCAN_AREAS: 2;
  TILE_IDS: 2;
  SCAN_IDS: 2;
  BATCH_NUMBERS: 2;
  SLOTS: 2;
  BAG_SIZE: 2;
  STATUS_DEPTH: 4;
  RESULT_DEPTH: 1;

  -- host traffic
  TILE_UPLOADS: true;
  SCAN_UPLOADS: true;
  SCAN_LENGTH: 2;
  VARIABLE_LENGTH: false;
  HOST_ABORTS: true;
  HOST_REGISTERS: false;

  -- disturbances
  LINK_LOSS: true;
  IO_RESETS: true;
  CORE_RESETS: true;
  CTRL_RESETS: true;
  TIMEOUTS: true;

  -- Rules under check. Setting one to false brings back the counterexample
  -- kept under tests/cases/protocol.
  WAITING_GETS_OWN_STATUS: true;
  TERMINAL_AFTER_LAST_RESULT: true;
  DROP_REST_OF_BATCH: true;
  LINK_LOSS_ENDS_DRAINING_BATCH: true;
  BATCH_REFUSED_WHILE_LINK_DOWN: true;
  STATUS_RESERVE: true;
  RESET_DROPS_WAITING: true;
  ABORTED_BUILD_EMPTIES_COPY: true;
  TIMEOUT_RESETS_CORE: true;
  DONE_ENDS_CANCEL: true;

type
  TileAreaNumber: scalarset(TILE_AREAS);
  ScanAreaNumber: scalarset(SCAN_AREAS);
  TileId: scalarset(TILE_IDS);
  ScanId: scalarset(SCAN_IDS);
  BatchNumber: scalarset(BATCH_NUMBERS);
  Copy: scalarset(2);
  Slot: 0..SLOTS-1;
  Length: 1..SLOTS;
  Progress: 0..SLOTS;
  BagCount: 0..BAG_SIZE;
  StatusCount: 0..STATUS_DEPTH;
  ResultCount: 0..RESULT_DEPTH;
  Owed: 0..STATUS_DEPTH+3;

  TileArea: record
    id: TileId;
    have: array [Slot] of boolean;
  end;

  ScanArea: record
    id: ScanId;
    have: array [Slot] of boolean;
  end;

  -- content is what the copy's RAM really holds, undefined when it is no
  -- complete tree of one tile
  CopyState: enum { EMPTY, BUILDING, READY };
  TreeCopy: record
    state: CopyState;
    tile: TileId;
    stale: boolean;
    content: TileId;
  end;

  BuildPhase: enum { BUILD_IDLE, BUILD_START, BUILD_RUN, BUILD_CANCEL };
  BuildJob: record
    phase: BuildPhase;
    area: TileAreaNumber;
    tile: TileId;
    length: Length;
    copy: Copy;
    posted: boolean;
    started: boolean;
    cancel_posted: boolean;
    before: TileId;
  end;

  BatchPhase: enum { BATCH_IDLE, BATCH_START, BATCH_RUN, BATCH_CANCEL, BATCH_END };
  BatchJob: record
    phase: BatchPhase;
    area: ScanAreaNumber;
    number: BatchNumber;
    tile: TileId;
    scan: ScanId;
    length: Length;
    copy: Copy;
    posted: boolean;
    started: boolean;
    cancel_posted: boolean;
    aborted: boolean;
  end;

  WaitingBatch: record
    valid: boolean;
    area: ScanAreaNumber;
    number: BatchNumber;
    tile: TileId;
    scan: ScanId;
    length: Length;
  end;

  Command: enum { NO_COMMAND, START, CANCEL };
  Report: enum { NO_REPORT, STARTED, DONE, STOPPED };

  BuilderPhase: enum { BUILDER_IDLE, BUILDER_READ, BUILDER_WRITE, BUILDER_STOP };
  Builder: record
    phase: BuilderPhase;
    area: TileAreaNumber;
    tile: TileId;
    length: Length;
    copy: Copy;
    next: Slot;
    mixed: boolean;
  end;

  SearchPhase: enum { SEARCH_IDLE, SEARCH_READ, SEARCH_FINISH, SEARCH_STOP };
  Searcher: record
    phase: SearchPhase;
    area: ScanAreaNumber;
    number: BatchNumber;
    tile: TileId;
    scan: ScanId;
    length: Length;
    copy: Copy;
    next: Slot;
  end;

  Result: record
    number: BatchNumber;
    sequence: Slot;
  end;

  BatchEnd: enum { BATCH_DONE, BATCH_ABORTED, BATCH_REFUSED };

  -- a BATCH in flight is described here, so batch numbers stay unique on the wire
  HostState: enum { FREE, SENT, TAKEN };
  HostBatch: record
    state: HostState;
    area: ScanAreaNumber;
    tile: TileId;
    scan: ScanId;
    length: Length;
    received: Progress;
  end;

var
  -- host frames on the wire or in the receive FIFO, taken in any order
  tile_flight: array [TileAreaNumber] of array [TileId] of array [Slot] of BagCount;
  scan_flight: array [ScanAreaNumber] of array [ScanId] of array [Slot] of BagCount;
  build_flight: array [TileAreaNumber] of array [TileId] of array [Length] of BagCount;
  abort_flight: BagCount;
  register_flight: BagCount;
  in_flight: BagCount;

  link_up: boolean;
  disturb: boolean;

  -- sequencer (ctrl)
  tile_area: array [TileAreaNumber] of TileArea;
  scan_area: array [ScanAreaNumber] of ScanArea;
  tree: array [Copy] of TreeCopy;
  newest: Copy;
  build: BuildJob;
  running: BatchJob;
  waiting: WaitingBatch;

  -- held command buses and report buses to core, and io's DMA streams
  builder_command: Command;
  builder_report: Report;
  builder_stream: boolean;
  search_command: Command;
  search_report: Report;
  search_stream: boolean;

  -- core
  builder: Builder;
  searcher: Searcher;

  -- transmit side (io), with the result FIFO and the status frames kept while the link is down
  results: array [0..RESULT_DEPTH-1] of Result;
  result_count: ResultCount;
  result_dropping: boolean;
  queued_builds: StatusCount;
  queued_replies: StatusCount;
  queued_end: array [BatchNumber] of BatchEnd;

  -- what the host is owed and has been told
  host_batch: array [BatchNumber] of HostBatch;
  builds_owed: Owed;
  replies_owed: Owed;


-- SDRAM contents. A slot whose bit is set holds points of the area's
-- identifier, any other slot old points or nothing.

function tile_holds(a: TileAreaNumber; s: Slot; t: TileId): boolean;
begin
  return !TILE_UPLOADS | !isundefined(tile_area[a].id) & tile_area[a].have[s] & tile_area[a].id = t;
end;

function scan_holds(a: ScanAreaNumber; s: Slot; i: ScanId): boolean;
begin
  return !SCAN_UPLOADS | !isundefined(scan_area[a].id) & scan_area[a].have[s] & scan_area[a].id = i;
end;

-- count equal to the length and high-water mark within it
function covered(have: array [Slot] of boolean; length: Length): boolean;
begin
  for s: Slot do
    if have[s] != (s < length) then
      return false;
    endif;
  endfor;
  return true;
end;

function tile_complete(a: TileAreaNumber; t: TileId; length: Length): boolean;
begin
  if !TILE_UPLOADS then
    return true;
  endif;
  if isundefined(tile_area[a].id) then
    return false;
  endif;
  return tile_area[a].id = t & covered(tile_area[a].have, length);
end;

function scan_complete(a: ScanAreaNumber; i: ScanId; length: Length): boolean;
begin
  if !SCAN_UPLOADS then
    return true;
  endif;
  if isundefined(scan_area[a].id) then
    return false;
  endif;
  return scan_area[a].id = i & covered(scan_area[a].have, length);
end;


-- ownership state

function build_active(): boolean;
begin
  return build.phase != BUILD_IDLE;
end;

function batch_active(): boolean;
begin
  return running.phase != BATCH_IDLE;
end;

function building_tile(t: TileId): boolean;
begin
  return (build.phase = BUILD_START | build.phase = BUILD_RUN) & build.tile = t;
end;

function fresh(c: Copy; t: TileId): boolean;
begin
  return tree[c].state = READY & !tree[c].stale & tree[c].tile = t;
end;

function has_ready(t: TileId): boolean;
begin
  return exists c: Copy do fresh(c, t) endexists;
end;

function ready_copy(t: TileId): Copy;
var choice: Copy;
begin
  undefine choice;
  for c: Copy do
    if fresh(c, t) then
      choice := c;
    endif;
  endfor;
  return choice;
end;

function held(c: Copy): boolean;
begin
  if batch_active() then
    if running.copy = c then
      return true;
    endif;
  endif;
  return waiting.valid & fresh(c, waiting.tile);
end;

function has_target(): boolean;
begin
  return exists c: Copy do !held(c) & tree[c].state != BUILDING endexists;
end;

-- An EMPTY copy first, then the READY copy built first. Two EMPTY copies are
-- interchangeable because nothing refers to an EMPTY copy, so taking the
-- first one found keeps the copies symmetric.
function build_target(): Copy;
var choice: Copy;
begin
  undefine choice;
  for c: Copy do
    if isundefined(choice) & !held(c) & tree[c].state = EMPTY then
      choice := c;
    endif;
  endfor;
  if isundefined(choice) then
    for c: Copy do
      if !held(c) & tree[c].state = READY then
        if isundefined(choice) then
          choice := c;
        elsif !isundefined(newest) then
          if newest = choice then
            choice := c;
          endif;
        endif;
      endif;
    endfor;
  endif;
  return choice;
end;

-- statuses the engine still owes for commands it holds
function owed(): Owed;
var n: Owed;
begin
  n := 0;
  if build_active() then n := n + 1; endif;
  if batch_active() then n := n + 1; endif;
  if waiting.valid then n := n + 1; endif;
  return n;
end;

function status_count(): Owed;
var n: Owed;
begin
  n := queued_builds + queued_replies;
  for b: BatchNumber do
    if !isundefined(queued_end[b]) then n := n + 1; endif;
  endfor;
  return n;
end;

function result_pending(b: BatchNumber): boolean;
begin
  for k: 0..RESULT_DEPTH-1 do
    if k < result_count then
      if results[k].number = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function engine_idle(): boolean;
begin
  return !build_active() & !batch_active() & !waiting.valid
       & status_count() = 0 & result_count = 0
       & builder.phase = BUILDER_IDLE & searcher.phase = SEARCH_IDLE
       & builder_command = NO_COMMAND & builder_report = NO_REPORT
       & search_command = NO_COMMAND & search_report = NO_REPORT;
end;


-- status frames. While the link is up a status frame is taken to reach the
-- host at once, so the one race left on the transmit side is a status frame
-- passing result frames still in the result FIFO.

procedure host_gets_batch_end(kind: BatchEnd; b: BatchNumber);
begin
  assert host_batch[b].state = TAKEN "second end status for one batch";
  if kind = BATCH_DONE then
    assert host_batch[b].received = host_batch[b].length
      "BATCH_DONE before all result frames of the batch";
  endif;
  undefine host_batch[b];
  host_batch[b].state := FREE;
end;

procedure room_for_status();
begin
  assert status_count() < STATUS_DEPTH "status frame lost: engine message FIFO full";
end;

procedure build_status();
begin
  if link_up then
    assert builds_owed > 0 "build status with no build pending";
    builds_owed := builds_owed - 1;
  else
    room_for_status();
    queued_builds := queued_builds + 1;
  endif;
end;

procedure register_reply();
begin
  if link_up then
    assert replies_owed > 0 "register reply with no request pending";
    replies_owed := replies_owed - 1;
  else
    room_for_status();
    queued_replies := queued_replies + 1;
  endif;
end;

procedure batch_status(kind: BatchEnd; b: BatchNumber);
begin
  if link_up then
    host_gets_batch_end(kind, b);
  else
    room_for_status();
    assert isundefined(queued_end[b]) "second end status for one batch";
    queued_end[b] := kind;
  endif;
end;


-- state changes

procedure settle_newest();
begin
  -- newest only matters while both copies are READY and free of a stale mark
  if !(forall c: Copy do tree[c].state = READY & !tree[c].stale endforall) then
    undefine newest;
  endif;
end;

procedure empty_copy(c: Copy);
begin
  undefine tree[c];
  tree[c].state := EMPTY;
  tree[c].stale := false;
  settle_newest();
end;

procedure clear_build();
begin
  undefine build;
  build.phase := BUILD_IDLE;
  builder_stream := false;
end;

procedure clear_running();
begin
  undefine running;
  running.phase := BATCH_IDLE;
  search_stream := false;
  result_dropping := false;
end;

procedure clear_waiting();
begin
  undefine waiting;
  waiting.valid := false;
end;

procedure clear_results();
begin
  undefine results;
  result_count := 0;
end;

procedure pop_result();
begin
  for k: 0..RESULT_DEPTH-1 do
    if k + 1 < RESULT_DEPTH then
      results[k] := results[k + 1];
    endif;
  endfor;
  undefine results[RESULT_DEPTH - 1];
  result_count := result_count - 1;
end;

procedure drop_waiting();
begin
  if waiting.valid then
    if WAITING_GETS_OWN_STATUS then
      batch_status(BATCH_ABORTED, waiting.number);
    endif;
    clear_waiting();
  endif;
end;

procedure start_batch(a: ScanAreaNumber; b: BatchNumber; t: TileId; i: ScanId; len: Length;
                      c: Copy);
begin
  running.phase := BATCH_START;
  running.area := a;
  running.number := b;
  running.tile := t;
  running.scan := i;
  running.length := len;
  running.copy := c;
  running.posted := false;
  running.started := false;
  running.cancel_posted := false;
  running.aborted := false;
end;

procedure end_build_aborted();
var c: Copy;
begin
  c := build.copy;
  if ABORTED_BUILD_EMPTIES_COPY | isundefined(build.before) then
    empty_copy(c);
  else
    tree[c].state := READY;
    tree[c].tile := build.before;
    tree[c].stale := false;
  endif;
  build_status();
  clear_build();
end;

procedure finish_build();
var c: Copy;
    t: TileId;
begin
  c := build.copy;
  t := build.tile;
  assert !isundefined(tree[c].content) "build finished with no complete tree";
  assert tree[c].content = t "build finished with a tree of another tile";
  tree[c].state := READY;
  tree[c].stale := false;

  -- the other copy of the same tile goes once its batch lets go of it
  for o: Copy do
    if o != c & fresh(o, t) then
      if batch_active() & running.copy = o then
        tree[o].stale := true;
      else
        empty_copy(o);
      endif;
    endif;
  endfor;

  for o: Copy do
    if o != c & tree[o].state = READY & !tree[o].stale then
      newest := c;
    endif;
  endfor;
  settle_newest();
  build_status();
  clear_build();
end;

procedure cancel_build();
begin
  switch build.phase
  case BUILD_START:
    if build.posted then
      build.phase := BUILD_CANCEL;
    else
      end_build_aborted();
    endif;
  case BUILD_RUN:
    build.phase := BUILD_CANCEL;
  else
  endswitch;
end;

procedure cancel_running(link: boolean);
begin
  switch running.phase
  case BATCH_START:
    running.aborted := true;
    if running.posted then
      running.phase := BATCH_CANCEL;
    else
      running.phase := BATCH_END;
    endif;
  case BATCH_RUN:
    running.aborted := true;
    running.phase := BATCH_CANCEL;
  case BATCH_END:
    if !link | LINK_LOSS_ENDS_DRAINING_BATCH then
      running.aborted := true;
    endif;
  else
  endswitch;

  -- unsent results of an aborted batch are dropped
  if running.aborted then
    result_dropping := true;
  endif;
end;

procedure core_reset();
begin
  undefine builder;
  builder.phase := BUILDER_IDLE;
  undefine searcher;
  searcher.phase := SEARCH_IDLE;
  builder_command := NO_COMMAND;
  builder_report := NO_REPORT;
  search_command := NO_COMMAND;
  search_report := NO_REPORT;
  clear_results();

  for c: Copy do
    empty_copy(c);
  endfor;

  if build_active() then
    build_status();
    clear_build();
  endif;
  if batch_active() then
    batch_status(BATCH_ABORTED, running.number);
    clear_running();
  endif;
  if RESET_DROPS_WAITING then
    drop_waiting();
  endif;
end;

procedure clear_areas();
begin
  for a: TileAreaNumber do
    undefine tile_area[a].id;
    for s: Slot do
      tile_area[a].have[s] := false;
    endfor;
  endfor;
  for a: ScanAreaNumber do
    undefine scan_area[a].id;
    for s: Slot do
      scan_area[a].have[s] := false;
    endfor;
  endfor;
end;

procedure io_reset();
begin
  clear_areas();
  clear_results();
  builder_stream := false;
  search_stream := false;

  if build_active() then
    cancel_build();
  endif;
  if batch_active() then
    cancel_running(false);
  endif;
  if RESET_DROPS_WAITING then
    drop_waiting();
  endif;
end;

-- everything but the frames on the wire, the link and the host's own view
procedure engine_power_on();
begin
  clear_areas();
  for c: Copy do
    undefine tree[c];
    tree[c].state := EMPTY;
    tree[c].stale := false;
  endfor;
  undefine newest;
  clear_build();
  clear_running();
  clear_waiting();

  builder_command := NO_COMMAND;
  builder_report := NO_REPORT;
  search_command := NO_COMMAND;
  search_report := NO_REPORT;
  undefine builder;
  builder.phase := BUILDER_IDLE;
  undefine searcher;
  searcher.phase := SEARCH_IDLE;

  clear_results();
  queued_builds := 0;
  queued_replies := 0;
  undefine queued_end;
end;


-- host messages as the sequencer takes them

procedure take_tile_data(a: TileAreaNumber; t: TileId; s: Slot);
begin
  -- refused and counted while a build reads the area
  if build_active() then
    if build.area = a then
      return;
    endif;
  endif;

  assert !(builder.phase = BUILDER_READ & builder.area = a)
    "tile data written into an area the builder is reading";
  if isundefined(tile_area[a].id) then
    tile_area[a].id := t;
  elsif tile_area[a].id != t then
    tile_area[a].id := t;
    for k: Slot do
      tile_area[a].have[k] := false;
    endfor;
  endif;
  tile_area[a].have[s] := true;
end;

procedure take_scan_data(a: ScanAreaNumber; i: ScanId; s: Slot);
begin
  -- refused and counted while a running or waiting batch reads the area
  if batch_active() then
    if running.area = a then
      return;
    endif;
  endif;
  if waiting.valid then
    if waiting.area = a then
      return;
    endif;
  endif;

  assert !(searcher.phase = SEARCH_READ & searcher.area = a)
    "scan data written into an area a batch is reading";
  if isundefined(scan_area[a].id) then
    scan_area[a].id := i;
  elsif scan_area[a].id != i then
    scan_area[a].id := i;
    for k: Slot do
      scan_area[a].have[k] := false;
    endfor;
  endif;
  scan_area[a].have[s] := true;
end;

procedure take_build(a: TileAreaNumber; t: TileId; len: Length);
var target: Copy;
begin
  builds_owed := builds_owed + 1;

  -- INCOMPLETE, then BUSY
  if !tile_complete(a, t, len) | build_active() | !has_target() then
    build_status();
    return;
  endif;

  target := build_target();
  build.phase := BUILD_START;
  build.area := a;
  build.tile := t;
  build.length := len;
  build.copy := target;
  build.posted := false;
  build.started := false;
  build.cancel_posted := false;
  if !ABORTED_BUILD_EMPTIES_COPY & tree[target].state = READY then
    build.before := tree[target].tile;
  else
    undefine tree[target].content;
  endif;
  tree[target].state := BUILDING;
  tree[target].tile := t;
  tree[target].stale := false;
  settle_newest();
end;

procedure take_batch(b: BatchNumber);
var a: ScanAreaNumber;
    t: TileId;
    i: ScanId;
    len: Length;
begin
  a := host_batch[b].area;
  t := host_batch[b].tile;
  i := host_batch[b].scan;
  len := host_batch[b].length;
  host_batch[b].state := TAKEN;
  undefine host_batch[b].area;
  undefine host_batch[b].tile;
  undefine host_batch[b].scan;

  -- the refusals in the interface's order, BUSY last
  if BATCH_REFUSED_WHILE_LINK_DOWN & !link_up
     | !scan_complete(a, i, len)
     | !has_ready(t) & !building_tile(t)
     | waiting.valid then
    batch_status(BATCH_REFUSED, b);
    return;
  endif;

  -- a batch waits for the running one and for a build of its tile
  if batch_active() | building_tile(t) then
    waiting.valid := true;
    waiting.area := a;
    waiting.number := b;
    waiting.tile := t;
    waiting.scan := i;
    waiting.length := len;
  else
    start_batch(a, b, t, i, len, ready_copy(t));
  endif;
end;

procedure take_abort();
begin
  -- an ABORT that finds no batch has no effect and no answer
  if batch_active() then
    cancel_running(false);
  endif;
  drop_waiting();
end;

procedure take_register();
begin
  replies_owed := replies_owed + 1;
  register_reply();
end;

function room_to_take(): boolean;
begin
  return !STATUS_RESERVE | status_count() + owed() + 1 <= STATUS_DEPTH;
end;


startstate "power on"
begin
  undefine tile_flight;
  undefine scan_flight;
  undefine build_flight;
  for a: TileAreaNumber do
    for t: TileId do
      for s: Slot do tile_flight[a][t][s] := 0; endfor;
      for len: Length do build_flight[a][t][len] := 0; endfor;
    endfor;
  endfor;
  for a: ScanAreaNumber do
    for i: ScanId do
      for s: Slot do scan_flight[a][i][s] := 0; endfor;
    endfor;
  endfor;
  abort_flight := 0;
  register_flight := 0;
  in_flight := 0;
  link_up := true;
  disturb := true;

  engine_power_on();

  for b: BatchNumber do
    undefine host_batch[b];
    host_batch[b].state := FREE;
  endfor;
  builds_owed := 0;
  replies_owed := 0;
end;


-- host sends

ruleset a: TileAreaNumber; t: TileId; s: Slot do
  rule "host sends TILE_DATA"
    TILE_UPLOADS & link_up & in_flight < BAG_SIZE
  ==>
  begin
    tile_flight[a][t][s] := tile_flight[a][t][s] + 1;
    in_flight := in_flight + 1;
  end;
endruleset;

ruleset a: ScanAreaNumber; i: ScanId; s: Slot do
  rule "host sends SCAN_DATA"
    SCAN_UPLOADS & link_up & in_flight < BAG_SIZE
  ==>
  begin
    scan_flight[a][i][s] := scan_flight[a][i][s] + 1;
    in_flight := in_flight + 1;
  end;
endruleset;

ruleset a: TileAreaNumber; t: TileId; len: Length do
  rule "host sends BUILD"
    link_up & in_flight < BAG_SIZE & (VARIABLE_LENGTH | len = SLOTS)
  ==>
  begin
    build_flight[a][t][len] := build_flight[a][t][len] + 1;
    in_flight := in_flight + 1;
  end;
endruleset;

ruleset a: ScanAreaNumber; b: BatchNumber; t: TileId; i: ScanId; len: Length do
  rule "host sends BATCH"
    link_up & in_flight < BAG_SIZE & host_batch[b].state = FREE
    & (VARIABLE_LENGTH | len = SCAN_LENGTH)
  ==>
  begin
    host_batch[b].state := SENT;
    host_batch[b].area := a;
    host_batch[b].tile := t;
    host_batch[b].scan := i;
    host_batch[b].length := len;
    host_batch[b].received := 0;
    in_flight := in_flight + 1;
  end;
endruleset;

rule "host sends ABORT"
  HOST_ABORTS & link_up & in_flight < BAG_SIZE
==>
begin
  abort_flight := abort_flight + 1;
  in_flight := in_flight + 1;
end;

rule "host sends REG_READ"
  HOST_REGISTERS & link_up & in_flight < BAG_SIZE
==>
begin
  register_flight := register_flight + 1;
  in_flight := in_flight + 1;
end;


-- sequencer takes host frames

ruleset a: TileAreaNumber; t: TileId; s: Slot do
  rule "sequencer takes TILE_DATA"
    tile_flight[a][t][s] > 0 & room_to_take()
  ==>
  begin
    tile_flight[a][t][s] := tile_flight[a][t][s] - 1;
    in_flight := in_flight - 1;
    take_tile_data(a, t, s);
  end;
endruleset;

ruleset a: ScanAreaNumber; i: ScanId; s: Slot do
  rule "sequencer takes SCAN_DATA"
    scan_flight[a][i][s] > 0 & room_to_take()
  ==>
  begin
    scan_flight[a][i][s] := scan_flight[a][i][s] - 1;
    in_flight := in_flight - 1;
    take_scan_data(a, i, s);
  end;
endruleset;

ruleset a: TileAreaNumber; t: TileId; len: Length do
  rule "sequencer takes BUILD"
    build_flight[a][t][len] > 0 & room_to_take()
  ==>
  begin
    build_flight[a][t][len] := build_flight[a][t][len] - 1;
    in_flight := in_flight - 1;
    take_build(a, t, len);
  end;
endruleset;

ruleset b: BatchNumber do
  rule "sequencer takes BATCH"
    host_batch[b].state = SENT & room_to_take()
  ==>
  begin
    in_flight := in_flight - 1;
    take_batch(b);
  end;
endruleset;

rule "sequencer takes ABORT"
  abort_flight > 0 & room_to_take()
==>
begin
  abort_flight := abort_flight - 1;
  in_flight := in_flight - 1;
  take_abort();
end;

rule "sequencer takes REG_READ"
  register_flight > 0 & room_to_take()
==>
begin
  register_flight := register_flight - 1;
  in_flight := in_flight - 1;
  take_register();
end;


-- host frames lost on the wire

ruleset a: TileAreaNumber; t: TileId; s: Slot do
  rule "TILE_DATA lost"
    disturb & tile_flight[a][t][s] > 0
  ==>
  begin
    tile_flight[a][t][s] := tile_flight[a][t][s] - 1;
    in_flight := in_flight - 1;
  end;
endruleset;

ruleset a: ScanAreaNumber; i: ScanId; s: Slot do
  rule "SCAN_DATA lost"
    disturb & scan_flight[a][i][s] > 0
  ==>
  begin
    scan_flight[a][i][s] := scan_flight[a][i][s] - 1;
    in_flight := in_flight - 1;
  end;
endruleset;

ruleset a: TileAreaNumber; t: TileId; len: Length do
  rule "BUILD lost"
    disturb & build_flight[a][t][len] > 0
  ==>
  begin
    build_flight[a][t][len] := build_flight[a][t][len] - 1;
    in_flight := in_flight - 1;
  end;
endruleset;

ruleset b: BatchNumber do
  rule "BATCH lost"
    disturb & host_batch[b].state = SENT
  ==>
  begin
    undefine host_batch[b];
    host_batch[b].state := FREE;
    in_flight := in_flight - 1;
  end;
endruleset;

rule "ABORT lost"
  disturb & abort_flight > 0
==>
begin
  abort_flight := abort_flight - 1;
  in_flight := in_flight - 1;
end;

rule "REG_READ lost"
  disturb & register_flight > 0
==>
begin
  register_flight := register_flight - 1;
  in_flight := in_flight - 1;
end;


-- link, resets

rule "link lost"
  LINK_LOSS & disturb & link_up
==>
begin
  link_up := false;
  if batch_active() then
    cancel_running(true);
  endif;
  drop_waiting();
end;

rule "link returns"
  !link_up
==>
begin
  link_up := true;

  -- status frames kept while the link was down go out now
  assert builds_owed >= queued_builds "build status with no build pending";
  builds_owed := builds_owed - queued_builds;
  queued_builds := 0;
  assert replies_owed >= queued_replies "register reply with no request pending";
  replies_owed := replies_owed - queued_replies;
  queued_replies := 0;
  for b: BatchNumber do
    if !isundefined(queued_end[b]) then
      host_gets_batch_end(queued_end[b], b);
    endif;
  endfor;
  undefine queued_end;
end;

rule "io reset"
  IO_RESETS & disturb
==>
begin
  io_reset();
end;

rule "core reset"
  CORE_RESETS & disturb
==>
begin
  core_reset();
end;

-- A ctrl reset restarts everything. Commands taken before it get no status,
-- so the host's books are cleared with it.
rule "ctrl reset"
  CTRL_RESETS & disturb
==>
begin
  engine_power_on();
  for b: BatchNumber do
    if host_batch[b].state = TAKEN then
      undefine host_batch[b];
      host_batch[b].state := FREE;
    endif;
  endfor;
  builds_owed := 0;
  replies_owed := 0;
end;

rule "disturbances end"
  disturb
==>
begin
  disturb := false;
end;


-- sequencer and the core command buses

rule "sequencer posts build START"
  build.phase = BUILD_START & !build.posted & builder_command = NO_COMMAND
==>
begin
  builder_command := START;
  build.posted := true;
  builder_stream := true;
end;

rule "sequencer posts build CANCEL"
  build.phase = BUILD_CANCEL & build.started & !build.cancel_posted
  & builder_command = NO_COMMAND
==>
begin
  builder_command := CANCEL;
  build.cancel_posted := true;
end;

rule "sequencer reads builder report"
  builder_report != NO_REPORT
==>
var report: Report;
begin
  report := builder_report;
  builder_report := NO_REPORT;
  switch report
  case STARTED:
    if build.phase = BUILD_START then
      build.phase := BUILD_RUN;
      build.started := true;
    elsif build.phase = BUILD_CANCEL & !build.started then
      build.started := true;
    else
      error "STARTED from the builder in a state that does not expect it";
    endif;
  case DONE:
    -- A DONE that crosses a CANCEL ends the build as aborted. The builder
    -- ignores the CANCEL once idle, so no STOPPED follows.
    if build.phase = BUILD_RUN then
      finish_build();
    elsif build.phase = BUILD_CANCEL & build.started then
      if DONE_ENDS_CANCEL then
        end_build_aborted();
      endif;
    else
      error "DONE from the builder in a state that does not expect it";
    endif;
  case STOPPED:
    if build.phase = BUILD_CANCEL & build.cancel_posted then
      end_build_aborted();
    else
      error "STOPPED from the builder in a state that does not expect it";
    endif;
  endswitch;
end;

rule "sequencer posts batch START"
  running.phase = BATCH_START & !running.posted & search_command = NO_COMMAND
==>
begin
  search_command := START;
  running.posted := true;
  search_stream := true;
end;

rule "sequencer posts batch CANCEL"
  running.phase = BATCH_CANCEL & running.started & !running.cancel_posted
  & search_command = NO_COMMAND
==>
begin
  search_command := CANCEL;
  running.cancel_posted := true;
end;

rule "sequencer reads search report"
  search_report != NO_REPORT
==>
var report: Report;
begin
  report := search_report;
  search_report := NO_REPORT;
  switch report
  case STARTED:
    if running.phase = BATCH_START then
      running.phase := BATCH_RUN;
      running.started := true;
    elsif running.phase = BATCH_CANCEL & !running.started then
      running.started := true;
    else
      error "STARTED from the search in a state that does not expect it";
    endif;
  case DONE:
    if running.phase = BATCH_RUN then
      running.phase := BATCH_END;
    elsif running.phase = BATCH_CANCEL & running.started then
      if DONE_ENDS_CANCEL then
        running.phase := BATCH_END;
      endif;
    else
      error "DONE from the search in a state that does not expect it";
    endif;
  case STOPPED:
    if running.phase = BATCH_CANCEL & running.cancel_posted then
      running.phase := BATCH_END;
    else
      error "STOPPED from the search in a state that does not expect it";
    endif;
  endswitch;
end;

rule "sequencer ends the batch"
  running.phase = BATCH_END
  & (!TERMINAL_AFTER_LAST_RESULT | !result_pending(running.number))
==>
begin
  if running.aborted then
    batch_status(BATCH_ABORTED, running.number);
  else
    batch_status(BATCH_DONE, running.number);
  endif;
  if tree[running.copy].stale then
    empty_copy(running.copy);
  endif;
  clear_running();
  settle_newest();
end;

rule "sequencer starts the waiting batch"
  running.phase = BATCH_IDLE & waiting.valid
  & has_ready(waiting.tile) & !building_tile(waiting.tile)
==>
begin
  start_batch(waiting.area, waiting.number, waiting.tile, waiting.scan, waiting.length,
              ready_copy(waiting.tile));
  clear_waiting();
end;

rule "sequencer refuses the waiting batch"
  waiting.valid & !has_ready(waiting.tile) & !building_tile(waiting.tile)
==>
begin
  batch_status(BATCH_REFUSED, waiting.number);
  clear_waiting();
end;

-- A hung worker is one whose rules never fire, and a slow one looks the same
-- until it answers, so a watchdog may fire at any time while disturbances are on.
rule "build watchdog times out"
  TIMEOUTS & disturb & build_active()
==>
begin
  if TIMEOUT_RESETS_CORE then
    core_reset();
  else
    empty_copy(build.copy);
    build_status();
    clear_build();
  endif;
end;

rule "batch watchdog times out"
  TIMEOUTS & disturb
  & (running.phase = BATCH_START & running.posted | running.phase = BATCH_RUN
     | running.phase = BATCH_CANCEL)
==>
begin
  if TIMEOUT_RESETS_CORE then
    core_reset();
  else
    batch_status(BATCH_ABORTED, running.number);
    if tree[running.copy].stale then
      empty_copy(running.copy);
    endif;
    clear_running();
  endif;
end;


-- builder (core)

rule "builder takes START"
  builder_command = START & builder.phase = BUILDER_IDLE & builder_report = NO_REPORT
==>
begin
  assert build.phase = BUILD_START | build.phase = BUILD_CANCEL
    "builder took a START for a build the sequencer has ended";
  builder_command := NO_COMMAND;
  builder_report := STARTED;
  builder.phase := BUILDER_READ;
  builder.area := build.area;
  builder.tile := build.tile;
  builder.length := build.length;
  builder.copy := build.copy;
  builder.next := 0;
  builder.mixed := false;
end;

rule "builder takes CANCEL"
  builder_command = CANCEL
==>
begin
  builder_command := NO_COMMAND;

  -- a CANCEL that finds the builder idle came after its DONE and is ignored
  if builder.phase = BUILDER_READ | builder.phase = BUILDER_WRITE then
    undefine builder;
    builder.phase := BUILDER_STOP;
  endif;
end;

rule "builder reads a tile frame"
  builder.phase = BUILDER_READ & builder_stream
==>
begin
  if !tile_holds(builder.area, builder.next, builder.tile) then
    builder.mixed := true;
  endif;
  if builder.next = builder.length - 1 then
    builder.phase := BUILDER_WRITE;
    undefine builder.next;
  else
    builder.next := builder.next + 1;
  endif;
end;

rule "builder writes the copy"
  builder.phase = BUILDER_WRITE & builder_report = NO_REPORT
==>
begin
  assert !held(builder.copy) "build writes a copy that a batch holds";
  assert !(searcher.phase = SEARCH_READ & searcher.copy = builder.copy)
    "build writes a copy that the search is reading";
  if builder.mixed then
    undefine tree[builder.copy].content;
  else
    tree[builder.copy].content := builder.tile;
  endif;
  builder_report := DONE;
  undefine builder;
  builder.phase := BUILDER_IDLE;
end;

rule "builder stops"
  builder.phase = BUILDER_STOP & builder_report = NO_REPORT
==>
begin
  builder_report := STOPPED;
  builder.phase := BUILDER_IDLE;
end;


-- search lanes and packer (core)

rule "search takes START"
  search_command = START & searcher.phase = SEARCH_IDLE & search_report = NO_REPORT
==>
begin
  assert running.phase = BATCH_START | running.phase = BATCH_CANCEL
    "search took a START for a batch the sequencer has ended";
  search_command := NO_COMMAND;
  search_report := STARTED;
  searcher.phase := SEARCH_READ;
  searcher.area := running.area;
  searcher.number := running.number;
  searcher.tile := running.tile;
  searcher.scan := running.scan;
  searcher.length := running.length;
  searcher.copy := running.copy;
  searcher.next := 0;
end;

rule "search takes CANCEL"
  search_command = CANCEL
==>
begin
  search_command := NO_COMMAND;
  if searcher.phase = SEARCH_READ | searcher.phase = SEARCH_FINISH then
    undefine searcher;
    searcher.phase := SEARCH_STOP;
  endif;
end;

rule "search answers a scan frame"
  searcher.phase = SEARCH_READ & search_stream & result_count < RESULT_DEPTH
==>
var c: Copy;
begin
  c := searcher.copy;
  assert tree[c].state != EMPTY & !isundefined(tree[c].content)
    "batch searched a copy with no complete tree";
  assert tree[c].content = searcher.tile "batch searched a tree of another tile";
  assert scan_holds(searcher.area, searcher.next, searcher.scan)
    "batch read points that are not of the scan it named";

  results[result_count].number := searcher.number;
  results[result_count].sequence := searcher.next;
  result_count := result_count + 1;

  if searcher.next = searcher.length - 1 then
    undefine searcher;
    searcher.phase := SEARCH_FINISH;
  else
    searcher.next := searcher.next + 1;
  endif;
end;

rule "search finishes"
  searcher.phase = SEARCH_FINISH & search_report = NO_REPORT
==>
begin
  search_report := DONE;
  searcher.phase := SEARCH_IDLE;
end;

rule "search stops"
  searcher.phase = SEARCH_STOP & search_report = NO_REPORT
==>
begin
  search_report := STOPPED;
  searcher.phase := SEARCH_IDLE;
end;


-- transmit (io)

rule "result frame sent"
  link_up & result_count > 0 & !(DROP_REST_OF_BATCH & result_dropping)
==>
var r: Result;
begin
  r := results[0];
  assert host_batch[r.number].state = TAKEN "result frame for a batch with no pending end";
  assert r.sequence = host_batch[r.number].received "result frames out of order";
  host_batch[r.number].received := host_batch[r.number].received + 1;
  pop_result();
end;

-- Once one frame of a batch is dropped the rest of that batch goes too, so
-- the host always holds a gap-free prefix of the batch's results.
rule "result frame dropped"
  result_count > 0 & (!link_up | DROP_REST_OF_BATCH & result_dropping)
==>
begin
  pop_result();
  result_dropping := true;
end;


-- properties

function batch_holders(b: BatchNumber): Owed;
var n: Owed;
begin
  n := 0;
  if batch_active() then
    if running.number = b then n := n + 1; endif;
  endif;
  if waiting.valid then
    if waiting.number = b then n := n + 1; endif;
  endif;
  if !isundefined(queued_end[b]) then n := n + 1; endif;
  return n;
end;

invariant "every accepted batch ends exactly once"
  forall b: BatchNumber do
    (host_batch[b].state = TAKEN -> batch_holders(b) = 1)
    & (host_batch[b].state != TAKEN -> batch_holders(b) = 0)
  endforall;

invariant "every accepted build ends exactly once"
  builds_owed = queued_builds + (build_active() ? 1 : 0);

invariant "every register request is answered once"
  replies_owed = queued_replies;

function flight_total(): Owed;
var n: Owed;
begin
  n := abort_flight + register_flight;
  for a: TileAreaNumber do
    for t: TileId do
      for s: Slot do n := n + tile_flight[a][t][s]; endfor;
      for len: Length do n := n + build_flight[a][t][len]; endfor;
    endfor;
  endfor;
  for a: ScanAreaNumber do
    for i: ScanId do
      for s: Slot do n := n + scan_flight[a][i][s]; endfor;
    endfor;
  endfor;
  for b: BatchNumber do
    if host_batch[b].state = SENT then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "frames in flight are counted"
  in_flight = flight_total();

invariant "a copy is BUILDING only as the target of the build"
  forall c: Copy do
    tree[c].state = BUILDING -> (build_active() & build.copy = c)
  endforall;

invariant "a stale copy is held by the running batch"
  forall c: Copy do
    (tree[c].state = READY & tree[c].stale) -> (batch_active() & running.copy = c)
  endforall;

invariant "one fresh copy per tile"
  forall c: Copy do
    forall o: Copy do
      (c != o & tree[c].state = READY & !tree[c].stale) -> !fresh(o, tree[c].tile)
    endforall
  endforall;

invariant "the batch about to search has a READY copy of its tile"
  (running.phase = BATCH_START | running.phase = BATCH_RUN)
  -> (tree[running.copy].state = READY & tree[running.copy].tile = running.tile);

liveness "engine returns to idle"
  !disturb & link_up & in_flight = 0 & engine_idle();

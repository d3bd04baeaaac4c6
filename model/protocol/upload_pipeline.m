-- novella-knn upload path against area claims, one rule per clock edge of io, ctrl and core

const
  AREAS: 2;
  SLOTS: 2;
  BEATS: 2;
  QUEUE: 4;
  FIFO: 2;
  SYNC: 2;

  -- Where the data check and the claims are decided. With CHECK_IN_CTRL the
  -- sequencer answers every data header itself, in the order it takes
  -- commands. With CLAIM_IN_IO the upload DMA keeps the area locks and the
  -- sequencer asks it for each claim. With neither, io checks its headers
  -- against claim bits synchronized from ctrl.
  CHECK_IN_CTRL: true;
  CLAIM_IN_IO: false;

  -- Rule under check: a claimed area is read only once every frame accepted
  -- for it has been written.
  WAIT_FOR_WRITES: true;

type
  Area: scalarset(AREAS);
  Slot: 0..SLOTS-1;
  Beat: 0..BEATS-1;
  Age: 0..SYNC;
  Pending: 0..QUEUE+2;
  QueueCount: 0..QUEUE;
  FifoCount: 0..FIFO;

  FrameKind: enum { DATA, BUILD };
  Frame: record
    valid: boolean;
    kind: FrameKind;
    area: Area;
    slot: Slot;
  end;

  ParserPhase: enum { PARSER_IDLE, PARSER_WAIT };
  Parser: record
    phase: ParserPhase;
    area: Area;
    slot: Slot;
  end;

  Write: record
    area: Area;
    slot: Slot;
    beat: Beat;
  end;

  -- io to ctrl messages share one FIFO, so they reach the sequencer in order
  UpKind: enum { HEADER, ACCEPTED, WRITTEN, BUILD_COMMAND };
  Up: record
    kind: UpKind;
    area: Area;
    slot: Slot;
    age: Age;
  end;

  Answer: record
    valid: boolean;
    accept: boolean;
    age: Age;
  end;

  BuildPhase: enum { BUILD_IDLE, BUILD_CLAIM, BUILD_WAIT, BUILD_STARTED, BUILD_RELEASE };
  BuildJob: record
    phase: BuildPhase;
    area: Area;
  end;

  Start: record
    valid: boolean;
    area: Area;
    age: Age;
  end;

  Done: record
    valid: boolean;
    age: Age;
  end;

  Request: record
    valid: boolean;
    take: boolean;
    area: Area;
    age: Age;
  end;

  BuilderPhase: enum { BUILDER_IDLE, BUILDER_READ };
  Builder: record
    phase: BuilderPhase;
    area: Area;
    next: Slot;
  end;

  Memory: enum { STALE, WRITING, GOOD };

var
  -- head of the receive FIFO
  rx: Frame;

  -- io
  parser: Parser;
  queue: array [0..QUEUE-1] of Write;
  queue_count: QueueCount;
  claim_seen: array [Area] of array [1..SYNC] of boolean;
  lock: array [Area] of boolean;

  -- crossings
  up: array [0..FIFO-1] of Up;
  up_count: FifoCount;
  answer: Answer;
  request: Request;
  claim_answer: Answer;
  start: Start;
  done: Done;

  -- ctrl
  have: array [Area] of array [Slot] of boolean;
  claim: array [Area] of boolean;
  pending: array [Area] of Pending;
  build: BuildJob;

  -- core
  builder: Builder;

  -- SDRAM contents
  memory: array [Area] of array [Slot] of Memory;


function reading(a: Area): boolean;
begin
  return builder.phase = BUILDER_READ & builder.area = a;
end;

function complete(a: Area): boolean;
begin
  return forall s: Slot do have[a][s] endforall;
end;

procedure push_up(kind: UpKind; a: Area; s: Slot);
begin
  assert up_count < FIFO "io to ctrl FIFO overflow";
  undefine up[up_count];
  up[up_count].kind := kind;
  up[up_count].area := a;
  if kind = HEADER | kind = ACCEPTED then
    up[up_count].slot := s;
  endif;
  up[up_count].age := 0;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for k: 0..FIFO-1 do
    if k + 1 < FIFO then
      up[k] := up[k + 1];
    endif;
  endfor;
  undefine up[FIFO - 1];
  up_count := up_count - 1;
end;

procedure push_write(a: Area; s: Slot);
begin
  assert queue_count < QUEUE "DMA write queue overflow";
  queue[queue_count].area := a;
  queue[queue_count].slot := s;
  queue[queue_count].beat := 0;
  queue_count := queue_count + 1;
end;

procedure pop_write();
begin
  for k: 0..QUEUE-1 do
    if k + 1 < QUEUE then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure consume_rx();
begin
  undefine rx;
  rx.valid := false;
end;

procedure parser_idle();
begin
  undefine parser;
  parser.phase := PARSER_IDLE;
end;


startstate "power on"
begin
  undefine rx;
  rx.valid := false;
  parser_idle();
  undefine queue;
  queue_count := 0;
  for a: Area do
    for k: 1..SYNC do
      claim_seen[a][k] := false;
    endfor;
    for s: Slot do
      have[a][s] := false;
      memory[a][s] := STALE;
    endfor;
    claim[a] := false;
    lock[a] := false;
    pending[a] := 0;
  endfor;
  undefine up;
  up_count := 0;
  undefine answer;
  answer.valid := false;
  undefine request;
  request.valid := false;
  undefine claim_answer;
  claim_answer.valid := false;
  undefine start;
  start.valid := false;
  undefine done;
  done.valid := false;
  undefine build;
  build.phase := BUILD_IDLE;
  undefine builder;
  builder.phase := BUILDER_IDLE;
end;


-- host: the next frame lands at the head of the receive FIFO

ruleset a: Area; s: Slot do
  rule "data frame arrives"
    !rx.valid
  ==>
  begin
    rx.valid := true;
    rx.kind := DATA;
    rx.area := a;
    rx.slot := s;
  end;
endruleset;

ruleset a: Area do
  rule "build command arrives"
    !rx.valid
  ==>
  begin
    rx.valid := true;
    rx.kind := BUILD;
    rx.area := a;
  end;
endruleset;


-- io clock edge. grant says whether the SDRAM arbiter gives the upload DMA
-- this cycle, the only stall the DMA has.

ruleset grant: boolean do
  rule "io clock edge"
    true
  ==>
  var free_queue: QueueCount;
      free_up: FifoCount;
      answer_ready: boolean;
      w: Write;
  begin
    -- inputs as they stand before the edge
    free_queue := QUEUE - queue_count;
    free_up := FIFO - up_count;
    answer_ready := answer.valid & answer.age = SYNC;

    -- one DMA beat a granted cycle, and the last beat reports the frame written
    if grant & queue_count > 0 then
      w := queue[0];
      if w.beat = BEATS - 1 then
        if CLAIM_IN_IO then
          assert !reading(w.area) "upload writes an area that a build is reading";
          memory[w.area][w.slot] := GOOD;
          pop_write();
        elsif free_up > 0 then
          assert !reading(w.area) "upload writes an area that a build is reading";
          memory[w.area][w.slot] := GOOD;
          pop_write();
          push_up(WRITTEN, w.area, w.slot);
          free_up := free_up - 1;
        endif;
      else
        assert !reading(w.area) "upload writes an area that a build is reading";
        memory[w.area][w.slot] := WRITING;
        queue[0].beat := w.beat + 1;
      endif;
    endif;

    -- parser, with no same-cycle bypass from the DMA's pop
    if parser.phase = PARSER_WAIT then
      if answer_ready then
        if !answer.accept then
          undefine answer;
          answer.valid := false;
          consume_rx();
          parser_idle();
        elsif free_queue > 0 then
          push_write(parser.area, parser.slot);
          undefine answer;
          answer.valid := false;
          consume_rx();
          parser_idle();
        endif;
      endif;
    elsif rx.valid then
      if rx.kind = BUILD then
        if free_up > 0 then
          push_up(BUILD_COMMAND, rx.area, 0);
          consume_rx();
        endif;
      elsif CHECK_IN_CTRL then
        if free_up > 0 then
          push_up(HEADER, rx.area, rx.slot);
          parser.phase := PARSER_WAIT;
          parser.area := rx.area;
          parser.slot := rx.slot;
        endif;
      elsif CLAIM_IN_IO then
        if lock[rx.area] then
          consume_rx();
        elsif free_queue > 0 then
          push_write(rx.area, rx.slot);
          have[rx.area][rx.slot] := true;
          consume_rx();
        endif;
      elsif claim_seen[rx.area][SYNC] then
        consume_rx();
      elsif free_queue > 0 & free_up > 0 then
        push_write(rx.area, rx.slot);
        push_up(ACCEPTED, rx.area, rx.slot);
        consume_rx();
      endif;
    endif;

    -- claims and releases from ctrl, decided only while no write is queued
    if request.valid & request.age = SYNC then
      if !request.take then
        lock[request.area] := false;
        undefine request;
        request.valid := false;
      elsif !WAIT_FOR_WRITES | queue_count = 0 then
        assert !claim_answer.valid "second claim answer before ctrl took the first";
        claim_answer.valid := true;
        claim_answer.age := 0;
        claim_answer.accept := complete(request.area) & !lock[request.area];
        if claim_answer.accept then
          lock[request.area] := true;
        endif;
        undefine request;
        request.valid := false;
      endif;
    endif;

    -- synchronizers into io
    if request.valid & request.age < SYNC then
      request.age := request.age + 1;
    endif;
    if answer.valid & answer.age < SYNC then
      answer.age := answer.age + 1;
    endif;
    for a: Area do
      for k: 1..SYNC do
        if SYNC + 1 - k > 1 then
          claim_seen[a][SYNC + 1 - k] := claim_seen[a][SYNC - k];
        endif;
      endfor;
      claim_seen[a][1] := claim[a];
    endfor;
    -- io has no use for the claim bits when ctrl decides, so they stay clear
    if CHECK_IN_CTRL then
      for a: Area do
        for k: 1..SYNC do
          claim_seen[a][k] := false;
        endfor;
      endfor;
    endif;
  end;
endruleset;


-- ctrl clock edge. The sequencer takes at most one message a cycle.

rule "ctrl clock edge"
  true
==>
var head_ready: boolean;
    done_ready: boolean;
    claim_ready: boolean;
    m: Up;
begin
  head_ready := up_count > 0;
  if head_ready then
    head_ready := up[0].age = SYNC;
  endif;
  done_ready := done.valid & done.age = SYNC;
  claim_ready := claim_answer.valid & claim_answer.age = SYNC;

  if head_ready then
    m := up[0];
    pop_up();
    switch m.kind
    case HEADER:
      assert !answer.valid "second answer before the parser took the first";
      answer.valid := true;
      answer.age := 0;
      if claim[m.area] then
        answer.accept := false;
      else
        answer.accept := true;
        have[m.area][m.slot] := true;
        pending[m.area] := pending[m.area] + 1;
      endif;
    case ACCEPTED:
      have[m.area][m.slot] := true;
      pending[m.area] := pending[m.area] + 1;
    case WRITTEN:
      assert pending[m.area] > 0 "frame written that the sequencer never accepted";
      pending[m.area] := pending[m.area] - 1;
    case BUILD_COMMAND:
      -- refused (BUSY, INCOMPLETE) unless idle and complete
      if CLAIM_IN_IO then
        if build.phase = BUILD_IDLE & !request.valid then
          request.valid := true;
          request.take := true;
          request.area := m.area;
          request.age := 0;
          build.phase := BUILD_CLAIM;
          build.area := m.area;
        endif;
      elsif build.phase = BUILD_IDLE & complete(m.area) then
        claim[m.area] := true;
        build.phase := BUILD_WAIT;
        build.area := m.area;
      endif;
    endswitch;
  endif;

  if build.phase = BUILD_CLAIM then
    if claim_ready then
      if claim_answer.accept then
        start.valid := true;
        start.area := build.area;
        start.age := 0;
        build.phase := BUILD_STARTED;
      else
        undefine build;
        build.phase := BUILD_IDLE;
      endif;
      undefine claim_answer;
      claim_answer.valid := false;
    endif;
  elsif build.phase = BUILD_RELEASE then
    if !request.valid then
      request.valid := true;
      request.take := false;
      request.area := build.area;
      request.age := 0;
      undefine build;
      build.phase := BUILD_IDLE;
    endif;
  elsif build.phase = BUILD_WAIT then
    if !WAIT_FOR_WRITES | pending[build.area] = 0 then
      start.valid := true;
      start.area := build.area;
      start.age := 0;
      build.phase := BUILD_STARTED;
    endif;
  elsif build.phase = BUILD_STARTED & done_ready then
    if CLAIM_IN_IO then
      build.phase := BUILD_RELEASE;
    else
      claim[build.area] := false;
      undefine build;
      build.phase := BUILD_IDLE;
    endif;
    undefine done;
    done.valid := false;
  endif;

  -- synchronizers into ctrl
  for k: 0..FIFO-1 do
    if k < up_count then
      if up[k].age < SYNC then
        up[k].age := up[k].age + 1;
      endif;
    endif;
  endfor;
  if done.valid & done.age < SYNC then
    done.age := done.age + 1;
  endif;
  if claim_answer.valid & claim_answer.age < SYNC then
    claim_answer.age := claim_answer.age + 1;
  endif;
end;


-- core clock edge. The builder reads its area one slot a cycle.

rule "core clock edge"
  true
==>
var start_ready: boolean;
begin
  start_ready := start.valid & start.age = SYNC;

  if builder.phase = BUILDER_READ then
    assert memory[builder.area][builder.next] = GOOD
      "build read a point whose write is not complete";
    if builder.next = SLOTS - 1 then
      assert !done.valid "second DONE before the sequencer took the first";
      done.valid := true;
      done.age := 0;
      undefine builder;
      builder.phase := BUILDER_IDLE;
    else
      builder.next := builder.next + 1;
    endif;
  elsif start_ready then
    builder.phase := BUILDER_READ;
    builder.area := start.area;
    builder.next := 0;
    undefine start;
    start.valid := false;
  endif;

  if start.valid & start.age < SYNC then
    start.age := start.age + 1;
  endif;
end;


liveness "pipeline drains"
  !rx.valid & parser.phase = PARSER_IDLE & queue_count = 0 & up_count = 0
  & !answer.valid & !request.valid & !claim_answer.valid
  & build.phase = BUILD_IDLE & !start.valid & !done.valid
  & builder.phase = BUILDER_IDLE;

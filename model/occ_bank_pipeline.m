-- SIZES
const
  SRAM_COUNT: 2;
  WORD_COUNT: 2;        -- word 0 of every SRAM lies in the recycled slab
  QUEUE_DEPTH: 2;
  STARVE_AFTER: 5;      -- scaled from 16 cycles
  WAIT_LIMIT: 16;       -- no clear or update waits longer than this
  PAUSE_CYCLES: 4;      -- readout pause at the east end

type
  sram_t: 0..SRAM_COUNT - 1;
  word_t: 0..WORD_COUNT - 1;
  value_t: 0..1;        -- 1 after an update, 0 after a clear
  serial_t: 0..1;       -- stream position of a word, modulo 2
  ahead_t: 1..4;        -- edges ahead of the last edge
  wait_t: 0..WAIT_LIMIT;

  entry_t: record
    recycle: boolean;
    sram: sram_t;       -- update only
    word: word_t;       -- update only
    plus: boolean;      -- update only
    epoch: boolean;     -- clear only
    expect: value_t;    -- word value after this entry in stream order
    serial: serial_t;
  end;

  -- issue, capture and fuse registers
  stage_t: record
    valid: boolean;
    entry: entry_t;
    forward: boolean;   -- skipped its read, takes an older update's fused word
    value: value_t;     -- read data, then fused word
  end;

  history_t: record
    valid: boolean;
    sram: sram_t;
    word: word_t;
    value: value_t;
  end;

  -- readout registered at the bank input and not yet read
  readout_t: record
    valid: boolean;
    sram: sram_t;
    word: word_t;
    old_origin: boolean;  -- ahead of the marker of a pending recycle
    generation: boolean;
  end;

  cell_t: record
    value: value_t;
    serial: serial_t;
    generation: boolean;  -- toggled by every clear write
  end;

var
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;

  issue: stage_t;
  capture: stage_t;
  fused: stage_t;
  history: array [1..2] of history_t;  -- fused words written at the last two edges

  reserved: array [ahead_t] of readout_t;
  blocked: array [1..6] of boolean;     -- east end took no readout for that bank edge

  engine_busy: boolean;
  engine_epoch: boolean;
  engine_older: 0..3;                   -- older updates still to write back
  engine_written: array [sram_t] of boolean;

  marker_epoch: boolean;
  marker_age: 0..4;
  header_epoch: boolean;
  recycle_state: enum { IDLE, NO_MARKER, MARKED };

  waited: wait_t;
  starved: boolean;

  memory: array [sram_t] of array [word_t] of cell_t;
  reference: array [sram_t] of array [word_t] of cell_t;

-- HELPERS
function fuse(value: value_t; plus: boolean): value_t;
begin
  if plus then
    return 1;
  else
    return 0;
  endif;
end;

function in_flight(sram: sram_t; word: word_t): boolean;
begin
  return (issue.valid & issue.entry.sram = sram & issue.entry.word = word) |
         (capture.valid & capture.entry.sram = sram & capture.entry.word = word) |
         (fused.valid & fused.entry.sram = sram & fused.entry.word = word);
end;

function clear_ready(): boolean;
begin
  return engine_busy & engine_older = 0 & engine_epoch = marker_epoch & marker_age >= 3;
end;

function clear_wants(sram: sram_t): boolean;
begin
  return clear_ready() & !engine_written[sram];
end;

-- The head update waits for its slab word, which the clear engine has not written yet.
function slab_stall(): boolean;
begin
  return engine_busy & queue[0].word = 0 & !engine_written[queue[0].sram];
end;

procedure pop_queue();
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < queue_count then queue[i - 1] := queue[i]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure idle_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  queue_count := 0;
  undefine queue;
  idle_stage(issue);
  idle_stage(capture);
  idle_stage(fused);
  for k := 1 to 2 do
    undefine history[k];
    history[k].valid := false;
  endfor;
  for k: ahead_t do
    undefine reserved[k];
    reserved[k].valid := false;
  endfor;
  for k := 1 to 6 do
    blocked[k] := false;
  endfor;
  engine_busy := false;
  undefine engine_epoch;
  undefine engine_older;
  for s: sram_t do engine_written[s] := false; endfor;
  marker_epoch := false;
  marker_age := 4;
  header_epoch := false;
  recycle_state := IDLE;
  waited := 0;
  starved := false;
  for s: sram_t do
    for w: word_t do
      memory[s][w].value := 0;
      memory[s][w].serial := 0;
      memory[s][w].generation := false;
    endfor;
  endfor;
  reference := memory;
end;

-- ONE CORE CLOCK EDGE
-- Inputs at this edge: one queue entry (0 none, 1 to 4 an update, 5 a clear command),
-- a readout of the slab word in SRAM 0, and a window marker.
ruleset input: 0..5; read: boolean; marker: boolean do
  rule "edge"
    (input = 0 | queue_count < QUEUE_DEPTH) &
    (input != 5 | recycle_state = IDLE) &
    (!read | !blocked[1]) &
    (!marker | recycle_state = NO_MARKER)
  ==>
  var port: array [sram_t] of 0..4;
  var next_issue: stage_t;
  var next_fused: stage_t;
  var clear_write: array [sram_t] of boolean;
  var cell: cell_t;
  var entry: entry_t;
  var source: value_t;
  var found: boolean;
  var blocked_now: boolean;
  begin
    for s: sram_t do
      port[s] := 0;
      clear_write[s] := false;
    endfor;

    -- READOUT ON ITS RESERVED EDGE
    if reserved[1].valid then
      port[reserved[1].sram] := port[reserved[1].sram] + 1;
      cell := memory[reserved[1].sram][reserved[1].word];
      if reserved[1].old_origin then
        assert cell.generation = reserved[1].generation "readout ahead of the marker read a cleared word";
      endif;
    endif;

    -- WRITE-BACK
    if fused.valid then
      port[fused.entry.sram] := port[fused.entry.sram] + 1;
      cell := memory[fused.entry.sram][fused.entry.word];
      assert fused.entry.serial = (cell.serial + 1) % 2 "write-back out of stream order";
      assert fused.value = fused.entry.expect "write-back data differs from stream order";
      memory[fused.entry.sram][fused.entry.word].value := fused.value;
      memory[fused.entry.sram][fused.entry.word].serial := fused.entry.serial;
      if engine_busy & engine_older > 0 then
        engine_older := engine_older - 1;
      endif;
    endif;

    -- CLEAR WRITES ON FREE EDGES
    -- A ready clear wins a free edge over an update read.
    for s: sram_t do
      if clear_wants(s) & port[s] = 0 then
        clear_write[s] := true;
        port[s] := port[s] + 1;
      endif;
    endfor;

    -- ISSUE
    idle_stage(next_issue);
    blocked_now := false;
    -- A ready clear holds younger updates off its SRAM, because a run of forwarded
    -- updates owns every edge there and would starve it.
    if queue_count > 0 & !queue[0].recycle then
      entry := queue[0];
      if !slab_stall() & !clear_wants(entry.sram) then
        if in_flight(entry.sram, entry.word) then
          if !(reserved[4].valid & reserved[4].sram = entry.sram) then
            next_issue.valid := true;
            next_issue.entry := entry;
            next_issue.forward := true;
          endif;
        else
          if port[entry.sram] = 0 & !(reserved[4].valid & reserved[4].sram = entry.sram) then
            next_issue.valid := true;
            next_issue.entry := entry;
            next_issue.forward := false;
            next_issue.value := memory[entry.sram][entry.word].value;
            port[entry.sram] := port[entry.sram] + 1;
          endif;
        endif;
        if next_issue.valid then
          pop_queue();
        else
          blocked_now := true;
        endif;
      endif;
    endif;

    for s: sram_t do
      assert port[s] <= 1 "two operations on one SRAM port at one edge";
    endfor;

    -- FUSE
    idle_stage(next_fused);
    if capture.valid then
      next_fused := capture;
      if capture.forward then
        found := false;
        if fused.valid & fused.entry.sram = capture.entry.sram & fused.entry.word = capture.entry.word then
          source := fused.value;
          found := true;
        elsif history[1].valid & history[1].sram = capture.entry.sram & history[1].word = capture.entry.word then
          source := history[1].value;
          found := true;
        elsif history[2].valid & history[2].sram = capture.entry.sram & history[2].word = capture.entry.word then
          source := history[2].value;
          found := true;
        endif;
        assert found "forwarded update found no older fused word";
      else
        source := capture.value;
      endif;
      next_fused.value := fuse(source, capture.entry.plus);
    endif;

    -- WRITE HISTORY
    history[2] := history[1];
    undefine history[1];
    history[1].valid := fused.valid;
    if fused.valid then
      history[1].sram := fused.entry.sram;
      history[1].word := fused.entry.word;
      history[1].value := fused.value;
    endif;

    fused := next_fused;
    capture := issue;
    issue := next_issue;

    -- CLEAR ENGINE
    for s: sram_t do
      if clear_write[s] then
        cell := memory[s][0];
        memory[s][0].value := 0;
        memory[s][0].generation := !cell.generation;
        memory[s][0].serial := (cell.serial + 1) % 2;
        engine_written[s] := true;
      endif;
    endfor;
    if clear_ready() then
      if forall s: sram_t do engine_written[s] end then
        engine_busy := false;
        undefine engine_epoch;
        undefine engine_older;
        for s: sram_t do engine_written[s] := false; endfor;
        recycle_state := IDLE;
      elsif !(exists s: sram_t do clear_write[s] end) then
        blocked_now := true;
      endif;
    endif;

    if !engine_busy & queue_count > 0 & queue[0].recycle & !next_issue.valid then
      engine_busy := true;
      engine_epoch := queue[0].epoch;
      engine_older := (issue.valid ? 1 : 0) + (capture.valid ? 1 : 0) + (fused.valid ? 1 : 0);
      pop_queue();
    endif;

    -- STARVATION FLAG
    if blocked_now then
      assert waited < WAIT_LIMIT "a clear or an update starves";
      waited := waited + 1;
    else
      waited := 0;
    endif;
    starved := waited > 0 & waited % STARVE_AFTER = 0;

    -- READ-REQUEST PATH
    for k := 1 to 3 do
      reserved[k] := reserved[k + 1];
    endfor;
    undefine reserved[4];
    reserved[4].valid := false;
    for k := 1 to 5 do
      blocked[k] := blocked[k + 1];
    endfor;
    blocked[6] := false;
    if starved then
      for k := 3 to PAUSE_CYCLES + 2 do blocked[k] := true; endfor;
    endif;

    if marker then
      marker_epoch := header_epoch;
      marker_age := 0;
      recycle_state := MARKED;
    elsif marker_age < 4 then
      marker_age := marker_age + 1;
    endif;

    if read then
      reserved[4].valid := true;
      reserved[4].sram := 0;
      reserved[4].word := 0;
      reserved[4].old_origin := recycle_state != MARKED;
      reserved[4].generation := memory[0][0].generation;
    endif;

    -- QUEUE WRITE
    if input != 0 then
      undefine entry;
      if input = 5 then
        header_epoch := !header_epoch;
        entry.recycle := true;
        entry.epoch := header_epoch;
        for s: sram_t do
          reference[s][0].value := 0;
          reference[s][0].serial := (reference[s][0].serial + 1) % 2;
        endfor;
        recycle_state := NO_MARKER;
      else
        entry.recycle := false;
        entry.sram := (input - 1) / 2;
        entry.word := (input - 1) % 2;
        entry.plus := true;
        reference[entry.sram][entry.word].value := fuse(reference[entry.sram][entry.word].value, entry.plus);
        reference[entry.sram][entry.word].serial := (reference[entry.sram][entry.word].serial + 1) % 2;
        entry.expect := reference[entry.sram][entry.word].value;
        entry.serial := reference[entry.sram][entry.word].serial;
      endif;
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    endif;
  end;
endruleset;

-- CHECKS
invariant "quiet volume equals the stream"
  (queue_count = 0 & !issue.valid & !capture.valid & !fused.valid & !engine_busy) ->
  forall s: sram_t do forall w: word_t do
    memory[s][w].value = reference[s][w].value & memory[s][w].serial = reference[s][w].serial
  end end;

-- SIZES
const
  BANK_COUNT: 2;
  LANE_COUNT: 2;
  QUEUE_DEPTH: 2;
  RDQ_DEPTH: 2;
  EAST_DEPTH: 2;
  WORLD_SIZE: 4;      -- world x wraps at 4, the window is 2 columns wide
  UPDATE_LIMIT: 2;    -- update lanes in one run
  HEADER_LIMIT: 2;
  READ_LIMIT: 1;
  SERIAL_LIMIT: 7;    -- updates and clears reaching one word

type
  bank_t: 0..BANK_COUNT - 1;
  slab_t: 0..1;       -- physical x, also the word inside a bank
  row_t: 0..1;
  world_t: 0..WORLD_SIZE - 1;
  lane_t: 0..LANE_COUNT - 1;
  value_t: 0..1;      -- one voxel class, saturating
  delta_t: enum { PLUS, MINUS };
  serial_t: 0..SERIAL_LIMIT;
  credit_t: 0..QUEUE_DEPTH;
  count_t: 0..2;

  -- queue entry, as written on qin
  entry_t: record
    recycle: boolean;
    slab: slab_t;
    delta: delta_t;   -- update only
    prior: value_t;   -- clear only
    epoch: boolean;   -- clear only
    column: world_t;  -- world column written (for a clear, the entering one)
    serial: serial_t; -- position in the word's stream order
  end;

  fifo_t: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH - 1] of entry_t;
  end;

  -- read-request path into a bank
  request_t: record
    marker: boolean;
    epoch: boolean;   -- marker only
    slab: slab_t;     -- request only
    column: world_t;  -- request only
    prior: boolean;   -- rdo_tuser bit of this word
  end;

  rdq_t: record
    count: 0..RDQ_DEPTH;
    item: array [0..RDQ_DEPTH - 1] of request_t;
  end;

  -- west to east: origin change or end of recycle
  news_t: record
    done: boolean;
    origin: world_t;
    pending: array [slab_t] of boolean;
    epoch: boolean;
  end;

  word_t: record
    value: value_t;
    column: world_t;  -- world column whose data the word holds
    serial: serial_t;
  end;

  lane_state_t: record
    present: boolean;
    offset: slab_t;   -- column inside the window
    row: row_t;
    delta: delta_t;
  end;

  beat_t: record
    valid: boolean;
    header: boolean;
    origin: world_t;
    prior: value_t;
    lane: array [lane_t] of lane_state_t;
    next: 0..LANE_COUNT;
  end;

  engine_t: record
    busy: boolean;
    command: entry_t;
  end;

var
  -- WEST END
  beat: beat_t;
  west_origin: world_t;
  header_epoch: boolean;
  commands_left: count_t;
  command_slab: slab_t;
  command_prior: value_t;
  recycle_commands: count_t;
  rcy_seen: array [bank_t] of count_t;
  credit: array [bank_t] of credit_t;
  updates_sent: 0..UPDATE_LIMIT;
  headers_sent: 0..HEADER_LIMIT;

  -- RETURN PATH
  credit_return: array [bank_t] of credit_t;

  -- BANKS
  queue: array [bank_t] of fifo_t;
  engine: array [bank_t] of engine_t;
  marker_epoch: array [bank_t] of boolean;
  rdq: array [bank_t] of rdq_t;
  memory: array [bank_t] of array [slab_t] of word_t;

  -- EAST END
  east: record
    count: 0..EAST_DEPTH;
    item: array [0..EAST_DEPTH - 1] of news_t;
  end;
  east_origin: world_t;
  east_pending: array [slab_t] of boolean;
  reads_sent: 0..READ_LIMIT;

  -- REFERENCE VOLUME, IN STREAM ORDER
  reference: array [bank_t] of array [slab_t] of word_t;
  clears_open: 0..BANK_COUNT * 2;

-- HELPERS
function bank_of(slab: slab_t; row: row_t): bank_t;
begin
  return (slab + row) % 2;
end;

function inside(column: world_t; origin: world_t): boolean;
begin
  return (column - origin + WORLD_SIZE) % WORLD_SIZE < 2;
end;

-- world column that holds physical slab under an origin
function column_of(slab: slab_t; origin: world_t): world_t;
begin
  return (origin + (slab - origin % 2 + 2) % 2) % WORLD_SIZE;
end;

function lane_bank(lane: lane_state_t): bank_t;
begin
  return bank_of((west_origin + lane.offset) % 2, lane.row);
end;

function fuse(value: value_t; delta: delta_t): value_t;
begin
  if delta = PLUS then
    if value = 1 then return 1; else return value + 1; endif;
  else
    if value = 0 then return 0; else return value - 1; endif;
  endif;
end;

procedure push_entry(var fifo: fifo_t; entry: entry_t);
begin
  assert fifo.count < QUEUE_DEPTH "queue overflow";
  fifo.item[fifo.count] := entry;
  fifo.count := fifo.count + 1;
end;

procedure pop_entry(var fifo: fifo_t);
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < fifo.count then
      fifo.item[i - 1] := fifo.item[i];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.item[fifo.count];
end;

procedure pop_request(var path: rdq_t);
begin
  for i := 1 to RDQ_DEPTH - 1 do
    if i < path.count then
      path.item[i - 1] := path.item[i];
    endif;
  endfor;
  path.count := path.count - 1;
  undefine path.item[path.count];
end;

procedure send_east(news: news_t);
begin
  assert east.count < EAST_DEPTH "east path overflow";
  east.item[east.count] := news;
  east.count := east.count + 1;
end;

procedure return_credit(bank: bank_t);
begin
  assert credit_return[bank] < QUEUE_DEPTH "credit return overflow";
  credit_return[bank] := credit_return[bank] + 1;
end;

procedure check_serial(word: word_t; serial: serial_t);
begin
  assert serial = word.serial + 1 "word written out of stream order";
end;

procedure rcy_done(bank: bank_t);
var news: news_t;
begin
  assert rcy_seen[bank] < recycle_commands "rcy_done without a command";
  rcy_seen[bank] := rcy_seen[bank] + 1;
  if forall b: bank_t do rcy_seen[b] = recycle_commands end then
    undefine news;
    news.done := true;
    send_east(news);
  endif;
end;

function quiet(): boolean;
begin
  return !beat.valid & commands_left = 0 & clears_open = 0 &
         forall b: bank_t do
           queue[b].count = 0 & !engine[b].busy
         end;
end;

startstate
begin
  undefine beat;
  beat.valid := false;
  west_origin := 0;
  header_epoch := false;
  commands_left := 0;
  undefine command_slab;
  undefine command_prior;
  recycle_commands := 0;
  updates_sent := 0;
  headers_sent := 0;
  for b: bank_t do
    rcy_seen[b] := 0;
    credit[b] := QUEUE_DEPTH;
    undefine queue[b];
    queue[b].count := 0;
    credit_return[b] := 0;
    undefine engine[b];
    engine[b].busy := false;
    marker_epoch[b] := false;
    undefine rdq[b];
    rdq[b].count := 0;
    for s: slab_t do
      memory[b][s].value := 0;
      memory[b][s].column := s;
      memory[b][s].serial := 0;
    endfor;
  endfor;
  undefine east;
  east.count := 0;
  east_origin := 0;
  for s: slab_t do
    east_pending[s] := false;
  endfor;
  reads_sent := 0;
  reference := memory;
  clears_open := 0;
end;

-- UPDATE STREAM
-- A lane names its column inside the window and its row. Lane 0 adds and lane 1 subtracts, so
-- lane order shows in the value as well as in the serial numbers.
ruleset lane0: 0..3; lane1: 0..4 do
  rule "update beat"
    !beat.valid & updates_sent + (lane1 = 4 ? 1 : 2) <= UPDATE_LIMIT
  ==>
  begin
    beat.valid := true;
    beat.header := false;
    undefine beat.origin;
    undefine beat.prior;
    beat.lane[0].present := true;
    beat.lane[0].offset := lane0 % 2;
    beat.lane[0].row := lane0 / 2;
    beat.lane[0].delta := PLUS;
    if lane1 = 4 then
      undefine beat.lane[1];
      beat.lane[1].present := false;
    else
      beat.lane[1].present := true;
      beat.lane[1].offset := lane1 % 2;
      beat.lane[1].row := lane1 / 2;
      beat.lane[1].delta := MINUS;
    endif;
    beat.next := 0;
    updates_sent := updates_sent + (lane1 = 4 ? 1 : 2);
  end;
endruleset;

ruleset origin: world_t do
  rule "header beat"
    !beat.valid & headers_sent < HEADER_LIMIT
  ==>
  begin
    undefine beat;
    beat.valid := true;
    beat.header := true;
    beat.origin := origin;
    beat.prior := 1;
    headers_sent := headers_sent + 1;
  end;
endruleset;

-- SCHEDULER
rule "take header"
  beat.valid & beat.header & commands_left = 0 &
  forall b: bank_t do rcy_seen[b] = recycle_commands end
==>
var step: -2..3;
var slabs: count_t;
var news: news_t;
begin
  assert clears_open = 0 "header taken while a recycle is pending";

  step := (beat.origin - west_origin + WORLD_SIZE) % WORLD_SIZE;
  if step >= 2 then step := step - WORLD_SIZE; endif;
  slabs := (step < 0 ? -step : step);

  -- A header with zero step moves neither the origin nor the epoch, because the east end sends no marker for it.
  if slabs > 0 then
    header_epoch := !header_epoch;
    command_slab := (step > 0 ? west_origin % 2 : beat.origin % 2);
    command_prior := beat.prior;
    undefine news;
    news.done := false;
    news.origin := beat.origin;
    news.epoch := header_epoch;
    for s: slab_t do
      news.pending[s] := slabs = 2 | s = command_slab;
    endfor;
    send_east(news);
  endif;

  commands_left := slabs;
  recycle_commands := slabs;
  for b: bank_t do rcy_seen[b] := 0; endfor;
  west_origin := beat.origin;
  undefine beat;
  beat.valid := false;
end;

-- Every queue takes the command in the same cycle, so it waits for a credit in each bank.
rule "issue clear command"
  commands_left > 0 & forall b: bank_t do credit[b] > 0 end
==>
var entry: entry_t;
begin
  for b: bank_t do
    reference[b][command_slab].value := command_prior;
    reference[b][command_slab].column := column_of(command_slab, west_origin);
    reference[b][command_slab].serial := reference[b][command_slab].serial + 1;
    undefine entry;
    entry.recycle := true;
    entry.slab := command_slab;
    entry.prior := command_prior;
    entry.epoch := header_epoch;
    entry.column := reference[b][command_slab].column;
    entry.serial := reference[b][command_slab].serial;
    credit[b] := credit[b] - 1;
    push_entry(queue[b], entry);
    clears_open := clears_open + 1;
  endfor;
  commands_left := commands_left - 1;
  if commands_left = 0 then
    undefine command_slab;
    undefine command_prior;
  else
    command_slab := (command_slab + 1) % 2;
  endif;
end;

-- ALLOCATOR
rule "grant lane"
  beat.valid & !beat.header & commands_left = 0 &
  (!beat.lane[beat.next].present | credit[lane_bank(beat.lane[beat.next])] > 0)
==>
var lane: lane_state_t;
var column: world_t;
var slab: slab_t;
var bank: bank_t;
var entry: entry_t;
begin
  lane := beat.lane[beat.next];
  if lane.present then
    column := (west_origin + lane.offset) % WORLD_SIZE;
    slab := column % 2;
    bank := bank_of(slab, lane.row);
    reference[bank][slab].value := fuse(reference[bank][slab].value, lane.delta);
    reference[bank][slab].serial := reference[bank][slab].serial + 1;
    assert reference[bank][slab].column = column "reference lost a column";
    undefine entry;
    entry.recycle := false;
    entry.slab := slab;
    entry.delta := lane.delta;
    entry.column := column;
    entry.serial := reference[bank][slab].serial;
    credit[bank] := credit[bank] - 1;
    push_entry(queue[bank], entry);
  endif;

  if beat.next = LANE_COUNT - 1 then
    undefine beat;
    beat.valid := false;
  else
    beat.next := beat.next + 1;
  endif;
end;

-- CREDITS
ruleset b: bank_t do
  rule "credit return"
    credit_return[b] > 0
  ==>
  begin
    assert credit[b] < QUEUE_DEPTH "credit counter overflow";
    credit[b] := credit[b] + 1;
    credit_return[b] := credit_return[b] - 1;
  end;
endruleset;

-- BANK
ruleset b: bank_t do
  rule "take clear command"
    queue[b].count > 0 & queue[b].item[0].recycle & !engine[b].busy
  ==>
  begin
    engine[b].busy := true;
    engine[b].command := queue[b].item[0];
    pop_entry(queue[b]);
    return_credit(b);
  end;

  -- Younger updates pass a waiting clear unless their word is still to be cleared.
  rule "apply update"
    queue[b].count > 0 & !queue[b].item[0].recycle &
    !(engine[b].busy & engine[b].command.slab = queue[b].item[0].slab)
  ==>
  var entry: entry_t;
  begin
    entry := queue[b].item[0];
    assert memory[b][entry.slab].column = entry.column "update applied to another world column";
    check_serial(memory[b][entry.slab], entry.serial);
    memory[b][entry.slab].value := fuse(memory[b][entry.slab].value, entry.delta);
    memory[b][entry.slab].serial := entry.serial;
    pop_entry(queue[b]);
    return_credit(b);
  end;

  rule "write clear"
    engine[b].busy & engine[b].command.epoch = marker_epoch[b]
  ==>
  var command: entry_t;
  begin
    command := engine[b].command;
    check_serial(memory[b][command.slab], command.serial);
    memory[b][command.slab].value := command.prior;
    memory[b][command.slab].column := command.column;
    memory[b][command.slab].serial := command.serial;
    undefine engine[b];
    engine[b].busy := false;
    clears_open := clears_open - 1;
    rcy_done(b);
  end;

  rule "take marker"
    rdq[b].count > 0 & rdq[b].item[0].marker
  ==>
  begin
    assert rdq[b].item[0].epoch != marker_epoch[b] "marker repeats the epoch";
    marker_epoch[b] := rdq[b].item[0].epoch;
    pop_request(rdq[b]);
  end;

  rule "read word"
    rdq[b].count > 0 & !rdq[b].item[0].marker
  ==>
  var request: request_t;
  begin
    request := rdq[b].item[0];
    if !request.prior then
      assert memory[b][request.slab].column = request.column "readout returned another world column";
    endif;
    pop_request(rdq[b]);
  end;
endruleset;

-- EAST END
rule "change origin"
  east.count > 0 & !east.item[0].done &
  forall b: bank_t do rdq[b].count < RDQ_DEPTH end
==>
var marker: request_t;
begin
  assert forall s: slab_t do !east_pending[s] end "origin change during a recycle";
  east_origin := east.item[0].origin;
  east_pending := east.item[0].pending;
  undefine marker;
  marker.marker := true;
  marker.epoch := east.item[0].epoch;
  for b: bank_t do
    rdq[b].item[rdq[b].count] := marker;
    rdq[b].count := rdq[b].count + 1;
  endfor;
  for i := 1 to EAST_DEPTH - 1 do
    if i < east.count then east.item[i - 1] := east.item[i]; endif;
  endfor;
  east.count := east.count - 1;
  undefine east.item[east.count];
end;

rule "end recycle"
  east.count > 0 & east.item[0].done
==>
begin
  assert exists s: slab_t do east_pending[s] end "recycle end without a recycle";
  for s: slab_t do east_pending[s] := false; endfor;
  for i := 1 to EAST_DEPTH - 1 do
    if i < east.count then east.item[i - 1] := east.item[i]; endif;
  endfor;
  east.count := east.count - 1;
  undefine east.item[east.count];
end;

-- A request names the column pair of x and x ^ 1 at one row, one word in each bank.
ruleset pair: 0..1; row: row_t do
  rule "accept readout"
    reads_sent < READ_LIMIT &
    forall b: bank_t do rdq[b].count < RDQ_DEPTH end
  ==>
  var request: request_t;
  var column: world_t;
  begin
    for s: slab_t do
      column := pair * 2 + s;
      undefine request;
      request.marker := false;
      request.slab := s;
      request.column := column;
      request.prior := !inside(column, east_origin) | east_pending[s];
      rdq[bank_of(s, row)].item[rdq[bank_of(s, row)].count] := request;
      rdq[bank_of(s, row)].count := rdq[bank_of(s, row)].count + 1;
    endfor;
    reads_sent := reads_sent + 1;
  end;
endruleset;

-- END OF RUN
rule "run complete"
  quiet() & east.count = 0 &
  forall b: bank_t do
    rdq[b].count = 0 & credit_return[b] = 0
  end
==>
begin
end;

-- CHECKS
invariant "credits balance"
  forall b: bank_t do
    credit[b] + queue[b].count + credit_return[b] = QUEUE_DEPTH
  end;

invariant "quiet volume equals the stream"
  quiet() -> forall b: bank_t do forall s: slab_t do
    memory[b][s] = reference[b][s]
  end end;

const
  SLOTS: 3;
  WINDOWS: 4;
  CHUNKS: 1;
  CAPACITY: 2;
  RELEASES: 1;

  -- false as capture_slots is built: a window start writes the window number
  -- at its commit and the slot state a cycle later
  TABLES_WITH_STATE: true;

type
  slot_t: 0..SLOTS - 1;
  window_t: 0..WINDOWS;
  chunk_t: 0..CHUNKS - 1;
  queue_t: 0..RELEASES - 1;
  count_t: 0..RELEASES;
  slot_state_t: enum { FREE, WRITING, READY, READING };
  writer_t: enum { W_IDLE, W_START, W_WRITE, W_END };
  reader_t: enum { R_IDLE, R_TAKE, R_FETCH, R_PRESENT };
  kind_t: enum { CHUNK_REQUEST, CHUNK, GONE };

  message_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    window: window_t;
    chunk: chunk_t;
    content: window_t;
    complete: boolean;
  end;

  release_t: record
    slot: slot_t;
    window: window_t;
  end;

  place_t: scalarset(CAPACITY);
  channel_t: array [place_t] of message_t;

var
  -- slot tables of capture_slots
  state_table: array [slot_t] of slot_state_t;
  window_table: array [slot_t] of window_t;
  state_due: boolean;
  state_slot: slot_t;
  window_due: window_t;

  -- what the SDRAM holds in each slot
  content: array [slot_t] of window_t;
  complete: array [slot_t] of boolean;

  -- writer of the one camera
  writer: writer_t;
  writer_slot: slot_t;
  started: window_t;
  skipped: window_t;

  -- register writes of releases, applied in turn by the engine
  releases: array [queue_t] of release_t;
  queued: count_t;

  -- the one chunk request that waits while the reader serves another
  waiting: message_t;

  -- chunk reader
  reader: reader_t;
  reader_slot: slot_t;
  reader_window: window_t;
  reader_chunk: chunk_t;
  buffer_content: window_t;
  buffer_complete: boolean;
  held: boolean;
  held_slot: slot_t;

  to_device: channel_t;
  to_host: channel_t;

  host_busy: boolean;
  host_slot: slot_t;
  host_window: window_t;
  host_chunks: array [chunk_t] of boolean;
  host_last_read: window_t;

procedure empty(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

procedure send_to_host(message: message_t);
var sent: boolean;
begin
  sent := false;
  for p: place_t do
    if !sent & !to_host[p].valid then
      to_host[p] := message;
      sent := true;
    end;
  end;
end;

procedure reply(kind: kind_t; data: window_t; whole: boolean);
var message: message_t;
begin
  empty(message);
  message.valid := true;
  message.kind := kind;
  message.slot := reader_slot;
  message.window := reader_window;
  message.chunk := reader_chunk;
  if kind = CHUNK then
    message.content := data;
    message.complete := whole;
  end;
  send_to_host(message);
end;

procedure reader_idle();
begin
  reader := R_IDLE;
  undefine reader_slot;
  undefine reader_window;
  undefine reader_chunk;
  undefine buffer_content;
  undefine buffer_complete;
end;

procedure drop_hold(k: slot_t);
begin
  if held & held_slot = k then
    held := false;
    undefine held_slot;
  end;
end;

procedure host_forget();
begin
  host_busy := false;
  undefine host_slot;
  undefine host_window;
  for c: chunk_t do
    host_chunks[c] := false;
  end;
end;

function shown(k: slot_t): boolean;
begin
  return state_table[k] = READY | state_table[k] = READING;
end;

-- engine events in priority order: window end, window start, release, take,
-- time-out, and none while a state write is due
function engine_free(): boolean;
begin
  return !state_due;
end;

function no_writer_event(): boolean;
begin
  return writer != W_START & writer != W_END;
end;

startstate "reset"
begin
  for k: slot_t do
    state_table[k] := FREE;
    undefine window_table[k];
    undefine content[k];
    undefine complete[k];
  end;
  state_due := false;
  undefine state_slot;
  undefine window_due;
  writer := W_IDLE;
  undefine writer_slot;
  started := 0;
  skipped := 0;
  undefine releases;
  queued := 0;
  empty(waiting);
  reader_idle();
  held := false;
  undefine held_slot;
  for p: place_t do
    empty(to_device[p]);
    empty(to_host[p]);
  end;
  host_forget();
  host_last_read := 0;
end;

-- writer

rule "window start requested"
  writer = W_IDLE & started < WINDOWS
==>
begin
  started := started + 1;
  writer := W_START;
end;

-- lines go to SDRAM long after the slot's state write
rule "window written"
  writer = W_WRITE & !state_due
==>
begin
  complete[writer_slot] := true;
  writer := W_END;
end;

-- engine

rule "engine ends a window"
  engine_free() & writer = W_END
==>
begin
  assert state_table[writer_slot] = WRITING "window ends in a slot it does not hold";
  for j: slot_t do
    assert !(state_table[j] = READY & window_table[j] > window_table[writer_slot])
      "windows complete out of order";
  end;
  state_table[writer_slot] := READY;
  writer := W_IDLE;
  undefine writer_slot;
end;

-- the lowest free slot, else the ready slot with the oldest window
rule "engine starts a window"
  engine_free() & writer = W_START
==>
var chosen: slot_t;
var found: boolean;
begin
  found := false;
  for k: slot_t do
    if !found & state_table[k] = FREE then
      chosen := k;
      found := true;
    end;
  end;
  for k: slot_t do
    if state_table[k] = READY then
      if !found then
        chosen := k;
        found := true;
      elsif state_table[chosen] = READY & window_table[k] < window_table[chosen] then
        chosen := k;
      end;
    end;
  end;

  if found then
    assert state_table[chosen] != READING & state_table[chosen] != WRITING
      "window starts in a slot in use";
    drop_hold(chosen);
    if TABLES_WITH_STATE then
      window_due := started;
    else
      window_table[chosen] := started;
    end;
    state_due := true;
    state_slot := chosen;
    content[chosen] := started;
    complete[chosen] := false;
    writer := W_WRITE;
    writer_slot := chosen;
  else
    skipped := skipped + 1;
    writer := W_IDLE;
  end;
end;

-- the state write of a window start lands a cycle after its commit
rule "slot state written"
  state_due
==>
begin
  state_table[state_slot] := WRITING;
  if TABLES_WITH_STATE then
    window_table[state_slot] := window_due;
  end;
  state_due := false;
  undefine state_slot;
  undefine window_due;
end;

rule "engine applies a release"
  engine_free() & no_writer_event() & queued > 0
==>
var k: slot_t;
begin
  k := releases[0].slot;
  if shown(k) & window_table[k] = releases[0].window then
    state_table[k] := FREE;
    undefine window_table[k];
    drop_hold(k);
  end;
  for q: queue_t do
    if q + 1 < queued then
      releases[q] := releases[q + 1];
    else
      undefine releases[q];
    end;
  end;
  queued := queued - 1;
end;

rule "engine applies a take"
  engine_free() & no_writer_event() & queued = 0 & reader = R_TAKE
==>
begin
  if shown(reader_slot) & window_table[reader_slot] = reader_window then
    state_table[reader_slot] := READING;
    held := true;
    held_slot := reader_slot;
    reader := R_FETCH;
  else
    held := false;
    undefine held_slot;
    reply(GONE, 0, false);
    reader_idle();
  end;
end;

-- a slot read with no take for 100 to 125 ms returns to ready through the
-- sweep, which the model lets happen at any time after a take
ruleset k: slot_t do
  rule "engine times out a read"
    engine_free() & no_writer_event() & queued = 0 & reader != R_TAKE
    & state_table[k] = READING
  ==>
  begin
    state_table[k] := READY;
    drop_hold(k);
  end;
end;

-- chunk reader

rule "reader fetches the chunk"
  reader = R_FETCH
==>
begin
  buffer_content := content[reader_slot];
  buffer_complete := complete[reader_slot];
  reader := R_PRESENT;
end;

rule "reader presents the chunk"
  reader = R_PRESENT
==>
begin
  if held then
    reply(CHUNK, buffer_content, buffer_complete);
  else
    reply(GONE, 0, false);
  end;
  reader_idle();
end;

ruleset p: place_t do
  rule "device receives a chunk request"
    to_device[p].valid
  ==>
  var message: message_t;
  begin
    message := to_device[p];
    empty(to_device[p]);
    if !waiting.valid then
      waiting := message;
    end;
  end;
end;

rule "reader starts the waiting request"
  reader = R_IDLE & waiting.valid
==>
begin
  reader := R_TAKE;
  reader_slot := waiting.slot;
  reader_window := waiting.window;
  reader_chunk := waiting.chunk;
  empty(waiting);
end;

-- host

-- a status read shows a slot's state and window number in one register
ruleset k: slot_t do
  rule "host reads a slot's status"
    shown(k)
  ==>
  begin
    assert !((writer = W_WRITE | writer = W_END) & window_table[k] = started)
      "slot reads ready for the window being written";
  end;
end;

-- the host reads every slot's status and picks the oldest ready window
ruleset k: slot_t do
  rule "host picks a window"
    !host_busy & shown(k)
    & window_table[k] > host_last_read
    & forall j: slot_t do
        !(shown(j) & window_table[j] > host_last_read & window_table[j] < window_table[k])
      endforall
  ==>
  begin
    host_busy := true;
    host_slot := k;
    host_window := window_table[k];
  end;
end;

ruleset c: chunk_t; p: place_t do
  rule "host asks for a chunk"
    host_busy & !host_chunks[c] & !to_device[p].valid
  ==>
  begin
    empty(to_device[p]);
    to_device[p].valid := true;
    to_device[p].kind := CHUNK_REQUEST;
    to_device[p].slot := host_slot;
    to_device[p].window := host_window;
    to_device[p].chunk := c;
  end;
end;

rule "host gives up"
  host_busy
==>
begin
  host_forget();
end;

ruleset p: place_t do
  rule "host receives"
    to_host[p].valid
  ==>
  var message: message_t;
  begin
    message := to_host[p];
    empty(to_host[p]);

    if host_busy & message.slot = host_slot & message.window = host_window then
      if message.kind = GONE then
        host_forget();
      elsif message.kind = CHUNK then
        assert message.content = host_window & message.complete "host reads data of another window";
        host_chunks[message.chunk] := true;
      else
        error "host received a chunk request";
      end;
    end;
  end;
end;

-- a release is a register write, which the register bus runs exactly once and
-- acknowledges before the engine applies it
rule "host releases the window"
  host_busy & queued < RELEASES & forall c: chunk_t do host_chunks[c] endforall
==>
begin
  assert host_window > host_last_read "windows read out of order";
  host_last_read := host_window;
  releases[queued].slot := host_slot;
  releases[queued].window := host_window;
  queued := queued + 1;
  host_forget();
end;

-- link

ruleset p: place_t do
  rule "link loses a request"
    to_device[p].valid
  ==>
  begin
    empty(to_device[p]);
  end;

  rule "link loses a reply"
    to_host[p].valid
  ==>
  begin
    empty(to_host[p]);
  end;
end;

ruleset p: place_t; r: place_t do
  rule "link repeats a request"
    to_device[p].valid & !to_device[r].valid
  ==>
  begin
    to_device[r] := to_device[p];
  end;

  rule "link repeats a reply"
    to_host[p].valid & !to_host[r].valid
  ==>
  begin
    to_host[r] := to_host[p];
  end;
end;

rule "idle after the last window"
  started = WINDOWS & writer = W_IDLE & !host_busy
==>
begin
end;

liveness "writer finishes and no slot stays in a read"
  started = WINDOWS & writer = W_IDLE & !host_busy & queued = 0 & reader = R_IDLE
  & forall k: slot_t do state_table[k] != READING endforall;

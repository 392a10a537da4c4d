-- SIZES
const
  PARITY_SLOT: 2;           -- slots 0 and 1 share the fragment SRAM
  MANIFEST: 3;
  NO_SLOT: 3;               -- a header copy that names no slot
  HOST_FIFO: 2;
  CMD_QUEUE: 2;
  CRC_QUEUE: 2;
  REPLAY_FIFO: 2;
  MAX_HOST_BEATS: 3;
  MAX_REPLAY_BEATS: 6;
  MAX_HOLDUPS: 2;
  MAX_RESETS: 1;
  MAX_BUSY: 2;
  MAX_SEED: 3;              -- one budget unit for every image
  MAX_EVENTS: 6;            -- host, replay, hold-up, busy and reset events in one run
  MAX_RESTART_BEATS: 3;     -- one image in the replay restarted after a passed image was aborted

type
  slot_t: 0..2;
  image_t: 0..3;            -- a slot or the manifest
  next_t: 0..4;             -- 4: every image started
  copy_t: 0..3;
  die_t: 0..1;
  lane_t: 0..1;
  bit_t: 0..1;
  sram_t: 0..1;             -- 0 fragment SRAM, 1 parity SRAM
  budget_t: -3..3;
  position_t: 0..3;         -- 0 header, 1 payload, 2 trailer, 3 past the count

  state_t: enum {REPLAY, NORMAL, FLUSH, DONE};
  op_t: enum {OP_XOR, OP_LOAD, OP_PARK};
  status_t: enum {ST_EMPTY, ST_WRITTEN, ST_DROPPED};
  kind_t: enum {K_HEADER, K_PAYLOAD, K_TRAILER};
  stage_t: enum {PAY, CRC_WAIT, TRAILER_READY};
  firmware_t: enum {FW_IMAGES, FW_END_REPLAY, FW_READ_STATE, FW_ABORT_ACK, FW_DONE};
  restart_t: enum {NO_RESTART, PASS_LOST, RESTARTED, PASSED_AGAIN};

  data_t: array [lane_t] of bit_t;
  copies_t: array [lane_t] of copy_t;

  host_beat_t: record
    op: op_t;
    slot: slot_t;
    data: bit_t;
  end;

  command_t: record
    exec: boolean;          -- pop the host FIFO, else a flush beat
    kind: kind_t;
    image: image_t;
    die: die_t;
  end;

  program_beat_t: record
    kind: kind_t;
    image: image_t;
    die: die_t;
    data: data_t;
  end;

  entry_t: record
    status: status_t;
    die: die_t;
    open: boolean;
  end;

  flight_t: record
    image: image_t;
    die: die_t;
    stage: stage_t;
  end;

  replay_beat_t: record     -- one beat on rp_tdata
    kind: kind_t;
    copy: copies_t;
    data: data_t;
    crc_good: boolean;
  end;

  replay_push_t: record     -- one replay FIFO entry as the lanes see it
    decode: boolean;
    write: boolean;
    copy: copies_t;
    data: data_t;
  end;

var
  -- TOP
  state: state_t;
  valid: array [slot_t] of boolean;
  open: array [slot_t] of boolean;
  pending: array [sram_t] of 0..HOST_FIFO;
  next_image: next_t;
  uncommitted: budget_t;
  flight: array [0..1] of flight_t;
  flights: 0..2;
  last_die: die_t;
  entry: array [slot_t] of entry_t;
  die_busy: array [die_t] of boolean;
  holdup: boolean;
  abort_open: boolean;

  -- TOP REPLAY CHECKS
  position: position_t;
  header_good: boolean;
  named: copies_t;
  image_data: data_t;

  -- SLICES
  content: array [slot_t] of data_t;
  host_fifo: array [0..HOST_FIFO-1] of host_beat_t;
  host_count: 0..HOST_FIFO;
  replay_fifo: array [0..REPLAY_FIFO-1] of replay_push_t;
  replay_count: 0..REPLAY_FIFO;
  lane_slot: copies_t;

  -- CHANNELS
  command: array [0..CMD_QUEUE-1] of command_t;
  command_count: 0..CMD_QUEUE;
  crc: array [0..CRC_QUEUE-1] of image_t;
  crc_count: 0..CRC_QUEUE;
  wire_valid: boolean;
  wire: replay_beat_t;
  wire_stale: boolean;      -- the beat on the wire was held there across an abort or a core reset

  -- FIRMWARE AND DIES
  firmware: firmware_t;     -- replay step, and the ring request in flight
  firmware_next: kind_t;
  die_active: array [die_t] of boolean;
  die_image: array [die_t] of image_t;
  die_payload: array [die_t] of boolean;
  die_data: array [die_t] of data_t;

  -- GHOSTS AND BOUNDS
  expected: array [slot_t] of data_t;
  written_die: array [slot_t] of die_t;
  last_started: image_t;
  started_any: boolean;
  aborted: boolean;         -- an abort emptied the core since firmware last started its replay
  acknowledged: boolean;    -- an ABORT_ACK closed an open abort in this replay
  restart: restart_t;       -- an abort that emptied a passed image, and the replay after it
  host_beats: 0..MAX_HOST_BEATS;
  replay_beats: 0..MAX_REPLAY_BEATS;
  holdups: 0..MAX_HOLDUPS;
  resets: 0..MAX_RESETS;
  busy_events: 0..MAX_BUSY;
  events: 0..MAX_EVENTS;
  restart_beats: 0..MAX_RESTART_BEATS;

-- HELPERS
function sram_of(s: slot_t): sram_t;
begin
  if s = PARITY_SLOT then return 1; else return 0; endif;
end;

function host_beat_for(m: sram_t): boolean;
begin
  for i: 0..HOST_FIFO-1 do
    if i < host_count then
      if sram_of(host_fifo[i].slot) = m then return true; endif;
    endif;
  endfor;
  return false;
end;

function exec_queued(): boolean;
begin
  for i: 0..CMD_QUEUE-1 do
    if i < command_count then
      if command[i].exec then return true; endif;
    endif;
  endfor;
  return false;
end;

function execs_queued(): 0..CMD_QUEUE;
var n: 0..CMD_QUEUE;
begin
  n := 0;
  for i: 0..CMD_QUEUE-1 do
    if i < command_count then
      if command[i].exec then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function beat_queued(): boolean;
begin
  for i: 0..CMD_QUEUE-1 do
    if i < command_count then
      if !command[i].exec then return true; endif;
    endif;
  endfor;
  return false;
end;

function replay_write_queued(): boolean;
begin
  for i: 0..REPLAY_FIFO-1 do
    if i < replay_count then
      if replay_fifo[i].write then return true; endif;
    endif;
  endfor;
  return false;
end;

-- The replay that firmware restarts after an abort of a passed image takes its
-- beats from a budget of its own. Otherwise it has room for only two beats and
-- could never pass an image again.
function restarted_after_pass(): boolean;
begin
  return restart = RESTARTED | restart = PASSED_AGAIN;
end;

function replay_beat_room(): boolean;
begin
  if restarted_after_pass() & restart_beats < MAX_RESTART_BEATS then return true; endif;
  return replay_beats < MAX_REPLAY_BEATS & events < MAX_EVENTS;
end;

procedure count_replay_beat();
begin
  if restarted_after_pass() & restart_beats < MAX_RESTART_BEATS then
    restart_beats := restart_beats + 1;
  else
    replay_beats := replay_beats + 1;
    events := events + 1;
  endif;
end;

-- Content whose expected value is unknown is never compared, so it is dropped
-- to keep the states down.
procedure settle(s: slot_t);
begin
  for l: lane_t do
    if isundefined(expected[s][l]) then
      undefine content[s][l];
    endif;
  endfor;
end;

procedure empty_slot(s: slot_t);
begin
  valid[s] := false;
  open[s] := false;
  undefine expected[s];
  undefine content[s];
end;

procedure push_command(exec: boolean; kind: kind_t; image: image_t; die: die_t);
begin
  assert command_count < CMD_QUEUE "command queue overflow";
  command[command_count].exec := exec;
  if !exec then
    command[command_count].kind := kind;
    command[command_count].image := image;
    command[command_count].die := die;
  endif;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_QUEUE-1 do
    if i + 1 < command_count then
      command[i] := command[i+1];
    else
      undefine command[i];
    endif;
  endfor;
  command_count := command_count - 1;
end;

procedure pop_host();
begin
  for i: 0..HOST_FIFO-1 do
    if i + 1 < host_count then
      host_fifo[i] := host_fifo[i+1];
    else
      undefine host_fifo[i];
    endif;
  endfor;
  host_count := host_count - 1;
end;

procedure pop_replay();
begin
  for i: 0..REPLAY_FIFO-1 do
    if i + 1 < replay_count then
      replay_fifo[i] := replay_fifo[i+1];
    else
      undefine replay_fifo[i];
    endif;
  endfor;
  replay_count := replay_count - 1;
end;

procedure pop_crc();
begin
  for i: 0..CRC_QUEUE-1 do
    if i + 1 < crc_count then
      crc[i] := crc[i+1];
    else
      undefine crc[i];
    endif;
  endfor;
  crc_count := crc_count - 1;
end;

procedure retire(i: 0..1);
begin
  if i = 0 & flights = 2 then
    flight[0] := flight[1];
  endif;
  if i = 0 & flights = 1 then
    undefine flight[0];
  endif;
  undefine flight[1];
  flights := flights - 1;
end;

procedure end_replay_image();
begin
  position := 0;
  header_good := false;
  undefine named;
  undefine image_data;
end;

-- A failing image empties every slot that any lane copy named, because each
-- lane wrote its payload into the slot of its own copy.
procedure fail_replay_image();
begin
  for l: lane_t do
    if !isundefined(named[l]) then
      if named[l] != NO_SLOT then
        empty_slot(named[l]);
      endif;
    endif;
  endfor;
  end_replay_image();
end;

procedure abandon_core();
begin
  for s: slot_t do
    empty_slot(s);
  endfor;
  clear pending;
  host_count := 0;
  undefine host_fifo;
  replay_count := 0;
  undefine replay_fifo;
  undefine lane_slot;
  command_count := 0;
  undefine command;
  crc_count := 0;
  undefine crc;
  flights := 0;
  undefine flight;
  undefine entry;
  undefine written_die;
  next_image := 0;
  undefine uncommitted;
  last_die := 1;
  started_any := false;
  undefine last_started;
  end_replay_image();
end;

function payload_ready(f: flight_t): boolean;
begin
  if f.image = MANIFEST then return true; endif;
  return pending[sram_of(f.image)] = 0;
end;

function beat_ready(f: flight_t): boolean;
begin
  if die_busy[f.die] then return false; endif;
  switch f.stage
  case PAY: return payload_ready(f);
  case CRC_WAIT: return false;
  case TRAILER_READY:
    -- The manifest trailer waits for every other image to leave, so that it is
    -- the last beat even when the die of the last parity is busy.
    if f.image = MANIFEST then return flights = 1; endif;
    return true;
  endswitch;
  return false;
end;

function die_idle(d: die_t): boolean;
begin
  if die_busy[d] then return false; endif;
  for i: 0..1 do
    if i < flights then
      if flight[i].die = d then return false; endif;
    endif;
  endfor;
  return true;
end;

function header_ready(): boolean;
begin
  if flights = 2 | next_image > MANIFEST then return false; endif;
  if next_image = MANIFEST then return true; endif;
  if !valid[next_image] then return false; endif;
  if next_image = PARITY_SLOT then return uncommitted >= 1; endif;
  return true;
end;

function fragments_valid(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: 0..1 do
    if valid[s] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure pick_beat(i: 0..1);
var f: flight_t;
begin
  f := flight[i];
  switch f.stage
  case PAY:
    push_command(false, K_PAYLOAD, f.image, f.die);
    if f.image = MANIFEST then
      flight[i].stage := TRAILER_READY;
    else
      flight[i].stage := CRC_WAIT;
    endif;
  case TRAILER_READY:
    push_command(false, K_TRAILER, f.image, f.die);
    retire(i);
  else
    error "picked a beat that is not ready";
  endswitch;
end;

-- ENVIRONMENT
ruleset op: op_t; s: slot_t; v: bit_t; last: boolean do
  rule "host beat accepted"
    state = NORMAL & host_count < HOST_FIFO & host_beats < MAX_HOST_BEATS & events < MAX_EVENTS
    & (op = OP_PARK) = (s != PARITY_SLOT) & (op != OP_XOR | v = 1)
  ==>
  begin
    host_beats := host_beats + 1;
    events := events + 1;
    host_fifo[host_count].op := op;
    host_fifo[host_count].slot := s;
    host_fifo[host_count].data := v;
    host_count := host_count + 1;
    pending[sram_of(s)] := pending[sram_of(s)] + 1;
    valid[s] := true;
    open[s] := !last;

    for l: lane_t do
      if op = OP_XOR then
        if !isundefined(expected[s][l]) then
          expected[s][l] := expected[s][l] ^ v;
        endif;
      else
        expected[s][l] := v;
      endif;
    endfor;
  end;
endruleset;

ruleset s: slot_t; last: boolean do
  rule "host release accepted"
    state = NORMAL & host_beats < MAX_HOST_BEATS & events < MAX_EVENTS
  ==>
  begin
    host_beats := host_beats + 1;
    events := events + 1;
    valid[s] := false;
    open[s] := false;
    undefine expected[s];
    settle(s);
  end;
endruleset;

-- The pin is taken as consumed once sampled in the normal state, and die busy
-- only moves in a flush, because neither changes anything elsewhere.
rule "hold-up rises"
  !holdup & holdups < MAX_HOLDUPS & events < MAX_EVENTS & (state = REPLAY | state = NORMAL)
==>
begin
  holdup := true;
  abort_open := true;
  holdups := holdups + 1;
  events := events + 1;
end;

rule "hold-up falls"
  holdup
==>
begin
  holdup := false;
end;

ruleset d: die_t do
  rule "die busy rises"
    !die_busy[d] & busy_events < MAX_BUSY & events < MAX_EVENTS & state = FLUSH
  ==>
  begin
    die_busy[d] := true;
    busy_events := busy_events + 1;
    events := events + 1;
  end;

  rule "die busy falls"
    die_busy[d]
  ==>
  begin
    die_busy[d] := false;
  end;
endruleset;

rule "core reset"
  resets < MAX_RESETS & events < MAX_EVENTS
==>
begin
  resets := resets + 1;
  events := events + 1;
  abandon_core();
  state := REPLAY;

  -- The channel cluster discards an image whose trailer never came.
  for d: die_t do
    die_active[d] := false;
    undefine die_image[d];
    die_payload[d] := false;
    undefine die_data[d];
  endfor;

  -- AXI keeps rp_tvalid and its beat through the reset, and the top drops that
  -- beat when it takes it. The ring node answers an open request with status 1,
  -- and firmware restarts. A hold-up still high opens the abort again at the
  -- first edge after reset.
  wire_stale := wire_valid;
  firmware := FW_IMAGES;
  firmware_next := K_HEADER;
  abort_open := holdup;
  aborted := false;
  acknowledged := false;
  restart := NO_RESTART;
end;

-- FIRMWARE ON THE RING
-- Firmware sends END_REPLAY with rp_tvalid low, also in mid-image, and has one
-- request open at a time, so ABORT_ACK always follows the END_REPLAY before it.
rule "firmware sends END_REPLAY"
  state = REPLAY & firmware = FW_IMAGES & !wire_valid
==>
begin
  firmware := FW_END_REPLAY;
end;

rule "firmware sees hold-up"
  state = REPLAY & firmware = FW_IMAGES & holdup
==>
begin
  firmware := FW_READ_STATE;
end;

rule "firmware reads hold-up low and sends ABORT_ACK"
  firmware = FW_READ_STATE & !holdup
==>
begin
  firmware := FW_ABORT_ACK;
end;

-- The top holds END_REPLAY until every accepted replay beat is written, and an
-- abort meanwhile cancels it. Delivery after the replay FIFO has drained stands
-- for both.
rule "ring delivers END_REPLAY"
  firmware = FW_END_REPLAY & replay_count = 0
==>
begin
  if state = REPLAY & !holdup & !abort_open then
    cover "replay ends after an acknowledged abort" acknowledged;

    -- An image still open at END_REPLAY fails.
    if position != 0 then
      fail_replay_image();
    endif;
    cover "restarted replay passes an image again" restart = PASSED_AGAIN & exists s: slot_t do valid[s] endexists;
    state := NORMAL;
    undefine lane_slot;
    firmware_next := K_HEADER;
    acknowledged := false;
    restart := NO_RESTART;

    -- The STATE read after the reply finds the normal, flush or done state.
    firmware := FW_DONE;
  else
    cover "END_REPLAY dropped by an open abort" abort_open & !holdup;
    firmware := FW_READ_STATE;
  endif;
end;

rule "ring delivers ABORT_ACK"
  firmware = FW_ABORT_ACK
==>
begin
  if abort_open & !holdup then
    abort_open := false;
    acknowledged := true;
  endif;

  -- On the reply firmware sends every image again from the first.
  if restart = PASS_LOST then
    restart := RESTARTED;
  endif;
  firmware := FW_IMAGES;
  firmware_next := K_HEADER;
  aborted := false;
end;

-- FIRMWARE ON THE REPLAY STREAM
ruleset c0: copy_t; c1: copy_t do
  rule "firmware presents a header"
    state = REPLAY & firmware = FW_IMAGES & !wire_valid & firmware_next = K_HEADER & replay_beat_room()
    & c0 != NO_SLOT & (c1 = c0 | c1 = NO_SLOT | c1 = (c0 + 1) % 3)
  ==>
  begin
    wire_valid := true;
    wire.kind := K_HEADER;
    wire.copy[0] := c0;
    wire.copy[1] := c1;
    undefine wire.data;
    undefine wire.crc_good;
    firmware_next := K_PAYLOAD;
    count_replay_beat();
  end;
endruleset;

ruleset v0: bit_t do
  rule "firmware presents a payload beat"
    state = REPLAY & firmware = FW_IMAGES & !wire_valid & firmware_next = K_PAYLOAD & replay_beat_room()
  ==>
  begin
    wire_valid := true;
    wire.kind := K_PAYLOAD;
    undefine wire.copy;
    wire.data[0] := v0;
    wire.data[1] := v0;
    undefine wire.crc_good;
    firmware_next := K_TRAILER;
    count_replay_beat();
  end;
endruleset;

ruleset good: boolean do
  rule "firmware presents a trailer"
    state = REPLAY & firmware = FW_IMAGES & !wire_valid & firmware_next = K_TRAILER & replay_beat_room()
  ==>
  begin
    wire_valid := true;
    wire.kind := K_TRAILER;
    undefine wire.copy;
    undefine wire.data;
    wire.crc_good := good;
    firmware_next := K_HEADER;
    count_replay_beat();
  end;
endruleset;

-- TOP: REPLAY ACCEPT AND CHECKS
-- A beat held on the wire across an abort or a core reset belongs to the
-- interrupted replay. It is taken and dropped, so the next beat taken is a
-- header.
rule "stale replay beat dropped"
  state = REPLAY & !holdup & wire_valid & wire_stale
==>
begin
  assert position = 0 "stale beat after the header position";
  cover "stale replay beat dropped" true;
  wire_valid := false;
  wire_stale := false;
  undefine wire;
end;

-- A beat in the header position that is not a header (firmware's next beat
-- after an abort that it did not see) is decoded as a header with any copies.
ruleset g0: copy_t; g1: copy_t do
  rule "replay beat accepted"
    state = REPLAY & !holdup & wire_valid & !wire_stale & replay_count < REPLAY_FIFO
    & (position = 0 & wire.kind != K_HEADER & (g1 = g0 | g1 = NO_SLOT) | g0 = 0 & g1 = 0)
  ==>
  var push: replay_push_t;
      tlast: boolean;
  begin
    tlast := wire.kind = K_TRAILER;
    push.decode := false;
    push.write := false;
    undefine push.copy;
    undefine push.data;

    switch position
    case 0:
      push.decode := true;
      if wire.kind = K_HEADER then
        push.copy := wire.copy;
      else
        push.copy[0] := g0;
        push.copy[1] := g1;
      endif;
      named := push.copy;
      header_good := wire.kind = K_HEADER & push.copy[0] = push.copy[1]
                     & push.copy[0] != NO_SLOT;
      if tlast then
        fail_replay_image();
      else
        position := 1;
      endif;
    case 1:
      if tlast then
        fail_replay_image();
      else
        push.write := true;
        for l: lane_t do
          if wire.kind = K_PAYLOAD then
            push.data[l] := wire.data[l];
          else
            push.data[l] := 0;
          endif;
        endfor;
        image_data := push.data;
        position := 2;
      endif;
    case 2:
      if tlast then
        if header_good & wire.crc_good then
          valid[named[0]] := true;
          open[named[0]] := false;
          expected[named[0]] := image_data;
          if restart = RESTARTED then
            restart := PASSED_AGAIN;
          endif;
          end_replay_image();
        else
          fail_replay_image();
        endif;
      else
        position := 3;
      endif;
    case 3:
      if tlast then
        fail_replay_image();
      endif;
    endswitch;

    if push.decode | push.write then
      replay_fifo[replay_count] := push;
      replay_count := replay_count + 1;
    endif;
    wire_valid := false;
    undefine wire;
  end;
endruleset;

rule "hold-up sampled in replay"
  state = REPLAY & holdup
  & (position != 0 | replay_count != 0 | wire_valid | exists s: slot_t do valid[s] endexists)
==>
begin
  if exists s: slot_t do valid[s] endexists then
    restart := PASS_LOST;
  endif;
  abandon_core();
  aborted := true;
  wire_stale := wire_valid;
end;

-- SLICE: REPLAY WRITES
rule "lanes take a replay entry"
  replay_count > 0
==>
var e: replay_push_t;
begin
  e := replay_fifo[0];
  assert host_count = 0 & !exec_queued() "host and replay both writing";
  if e.decode then
    lane_slot := e.copy;
  endif;
  if e.write then
    for l: lane_t do
      if isundefined(lane_slot[l]) then
        error "replay payload without a decoded header";
      endif;
      if lane_slot[l] != NO_SLOT then
        content[lane_slot[l]][l] := e.data[l];
        if position = 0 & !valid[lane_slot[l]] then
          settle(lane_slot[l]);
        endif;
      endif;
    endfor;
    undefine lane_slot;
  endif;
  pop_replay();
end;

-- TOP: FLUSH
ruleset seed: 0..MAX_SEED do
  rule "hold-up sampled in normal state"
    state = NORMAL & holdup
  ==>
  begin
    state := FLUSH;
    holdup := false;
    uncommitted := seed - fragments_valid() - 1;
    next_image := 0;
    started_any := false;
    undefine last_started;
    for s: slot_t do
      undefine entry[s];
      undefine written_die[s];
    endfor;
  end;
endruleset;

rule "exec issued"
  host_count > execs_queued() & command_count < CMD_QUEUE
==>
begin
  push_command(true, K_PAYLOAD, 0, 0);
end;

rule "scheduler passes an empty or dropped slot"
  state = FLUSH & next_image < MANIFEST
  & (!valid[next_image] | next_image = PARITY_SLOT & uncommitted < 1)
==>
begin
  entry[next_image].open := open[next_image];
  undefine entry[next_image].die;
  if valid[next_image] then
    assert next_image = PARITY_SLOT "a fragment was dropped";
    entry[next_image].status := ST_DROPPED;
  else
    entry[next_image].status := ST_EMPTY;
  endif;
  if next_image = PARITY_SLOT then
    undefine uncommitted;
  endif;
  next_image := next_image + 1;
end;

rule "scheduler picks"
  state = FLUSH & command_count < CMD_QUEUE
  & (flights > 0 & beat_ready(flight[0]) | flights > 1 & beat_ready(flight[1])
     | header_ready() & exists d: die_t do die_idle(d) endexists)
==>
var d: die_t;
    found: boolean;
begin
  if flights > 0 & beat_ready(flight[0]) then
    pick_beat(0);
  elsif flights > 1 & beat_ready(flight[1]) then
    pick_beat(1);
  else
    -- round robin from the die after the last one chosen
    found := false;
    d := last_die;
    for k: 1..2 do
      if !found then
        d := (last_die + k) % 2;
        if die_idle(d) then found := true; endif;
      endif;
    endfor;
    assert found "no idle die";
    last_die := d;

    if started_any then
      assert next_image > last_started "images out of slot order";
    endif;
    started_any := true;
    last_started := next_image;

    if next_image < MANIFEST then
      if next_image = PARITY_SLOT then
        undefine uncommitted;
      endif;
      entry[next_image].status := ST_WRITTEN;
      entry[next_image].die := d;
      entry[next_image].open := open[next_image];
      written_die[next_image] := d;
    endif;

    flight[flights].image := next_image;
    flight[flights].die := d;
    flight[flights].stage := PAY;
    flights := flights + 1;
    push_command(false, K_HEADER, next_image, d);
    next_image := next_image + 1;
  endif;
end;

rule "top takes a lane CRC"
  crc_count > 0
==>
var found: boolean;
begin
  found := false;
  for i: 0..1 do
    if !found & i < flights then
      if flight[i].image = crc[0] then
        if flight[i].stage != CRC_WAIT then
          error "lane CRC for an image that does not wait for one";
        endif;
        flight[i].stage := TRAILER_READY;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "lane CRC for an image not in flight";
  endif;
  pop_crc();
end;

-- DIES
-- The program stream has no ready, so a beat reaches its die in the cycle the
-- slice launches it.
procedure die_takes(b: program_beat_t);
begin
  switch b.kind
  case K_HEADER:
    if die_active[b.die] then
      error "header for a die that holds an image";
    endif;
    die_active[b.die] := true;
    die_image[b.die] := b.image;
    die_payload[b.die] := false;
  case K_PAYLOAD:
    if !die_active[b.die] | die_image[b.die] != b.image | die_payload[b.die] then
      error "payload beat the die does not expect";
    endif;
    die_payload[b.die] := true;
    die_data[b.die] := b.data;
    if b.image = MANIFEST then
      for s: slot_t do
        if isundefined(entry[s].status) then
          error "manifest without an entry";
        endif;
        switch entry[s].status
        case ST_WRITTEN:
          assert valid[s] "manifest writes an empty slot";
          assert entry[s].die = written_die[s] "manifest names the wrong die";
        case ST_DROPPED:
          assert s = PARITY_SLOT & valid[s] "manifest drops a fragment or an empty slot";
        case ST_EMPTY:
          assert !valid[s] "manifest empties a valid slot";
        endswitch;
        assert entry[s].open = open[s] "manifest loses the open packet";
      endfor;
    endif;
  case K_TRAILER:
    if !die_active[b.die] | die_image[b.die] != b.image | !die_payload[b.die] then
      error "trailer the die does not expect";
    endif;
    if b.image != MANIFEST then
      for l: lane_t do
        if !isundefined(expected[b.image][l]) then
          assert die_data[b.die][l] = expected[b.image][l] "flushed image differs from the accepted beats";
        endif;
      endfor;
    else
      assert !beat_queued() & flights = 0 "manifest is not the last image";
      for d: die_t do
        assert d = b.die | !die_active[d] "manifest is not the last image";
      endfor;
      state := DONE;
      next_image := 0;
      undefine uncommitted;
      undefine entry;
      undefine written_die;
      started_any := false;
      undefine last_started;
    endif;
    die_active[b.die] := false;
    undefine die_image[b.die];
    die_payload[b.die] := false;
    undefine die_data[b.die];
  endswitch;
end;

-- SLICE: COMMANDS
rule "slice executes a command"
  command_count > 0 & crc_count < CRC_QUEUE
==>
var c: command_t;
    b: program_beat_t;
    h: host_beat_t;
begin
  c := command[0];
  pop_command();
  if c.exec then
    if host_count = 0 then
      error "exec with an empty host FIFO";
    endif;
    assert !replay_write_queued() "host and replay both writing";
    h := host_fifo[0];
    pending[sram_of(h.slot)] := pending[sram_of(h.slot)] - 1;
    for l: lane_t do
      if h.op = OP_XOR then
        if !isundefined(content[h.slot][l]) then
          content[h.slot][l] := content[h.slot][l] ^ h.data;
        endif;
      else
        content[h.slot][l] := h.data;
      endif;
    endfor;
    settle(h.slot);
    pop_host();
  else
    b.kind := c.kind;
    b.image := c.image;
    b.die := c.die;
    undefine b.data;
    if c.kind = K_PAYLOAD & c.image != MANIFEST then
      if host_beat_for(sram_of(c.image)) then
        error "payload read with a host beat unwritten in its SRAM";
      endif;
      b.data := content[c.image];
      crc[crc_count] := c.image;
      crc_count := crc_count + 1;
    endif;
    die_takes(b);
  endif;
end;


-- END OF A RUN
rule "quiescent"
  state != FLUSH & host_count = 0 & command_count = 0
  & crc_count = 0 & replay_count = 0
==>
begin
end;

startstate
begin
  state := REPLAY;
  for s: slot_t do
    valid[s] := false;
    open[s] := false;
  endfor;
  clear pending;
  next_image := 0;
  flights := 0;
  last_die := 1;
  clear die_busy;
  holdup := false;
  abort_open := false;
  position := 0;
  header_good := false;
  host_count := 0;
  replay_count := 0;
  command_count := 0;
  crc_count := 0;
  wire_valid := false;
  wire_stale := false;
  firmware := FW_IMAGES;
  firmware_next := K_HEADER;
  for d: die_t do
    die_active[d] := false;
    die_payload[d] := false;
  endfor;
  started_any := false;
  aborted := false;
  acknowledged := false;
  restart := NO_RESTART;
  host_beats := 0;
  replay_beats := 0;
  holdups := 0;
  resets := 0;
  busy_events := 0;
  events := 0;
  restart_beats := 0;
end;

-- INVARIANTS
invariant "one image per die"
  forall i: 0..1 do forall j: 0..1 do
    (i < flights & j < flights & i != j) -> flight[i].die != flight[j].die
  endforall endforall;

invariant "a valid slot holds its accepted beats and passed images"
  (host_count = 0 & replay_count = 0 & position = 0)
  -> forall s: slot_t do forall l: lane_t do
       (valid[s] & !isundefined(expected[s][l]))
       -> (!isundefined(content[s][l]) & content[s][l] = expected[s][l])
     endforall endforall;

invariant "normal state only with the latest replay whole"
  state != REPLAY -> !aborted;

invariant "firmware done when the replay state is left"
  (firmware = FW_DONE) = (state != REPLAY);

invariant "top pending count matches the host FIFO"
  forall m: sram_t do
    (pending[m] = 0) = !host_beat_for(m)
  endforall;

invariant "only parity dropped"
  state = FLUSH | state = DONE
  -> forall s: 0..1 do
       isundefined(entry[s].status) | entry[s].status != ST_DROPPED
     endforall;

-- SIZES
const
  FIFO_DEPTH: 4;
  BEATS: 8;                 -- host beats accepted in one run

type
  tag_t: 0..BEATS-1;
  count_t: 0..BEATS;
  sram_t: 0..1;             -- 0 fragment SRAM, 1 parity SRAM
  fifo_count_t: 0..FIFO_DEPTH;

  command_t: record
    exec: boolean;
    exec_tag: tag_t;        -- the beat the exec pops, known to the top
    exec_sram: sram_t;
    read: boolean;          -- flush payload read
    read_sram: sram_t;
  end;

  stage_t: record
    tag: tag_t;
    sram: sram_t;
  end;

var
  -- INPUTS AND SYNCHRONIZER
  holdup: boolean;
  sync1: boolean;
  sync2: boolean;

  -- TOP
  flush: boolean;
  tready: boolean;
  accepted: count_t;        -- beats accepted so far, also the next tag
  issued: count_t;          -- execs issued so far
  beat_sram: array [tag_t] of sram_t;
  fifo_count: fifo_count_t; -- the top's count of host FIFO entries
  pending: array [sram_t] of count_t;
  release: stage_t;         -- pending count to lower at the next edge
  pick: command_t;
  top_command: command_t;

  -- SLICE
  column: tag_t;
  lane1: tag_t;
  lane2: tag_t;
  fifo: array [0..FIFO_DEPTH-1] of tag_t;
  fifo_used: 0..FIFO_DEPTH;
  slice_command: command_t;
  read_stage: stage_t;      -- exec after its SRAM read

  -- GHOSTS
  written: array [tag_t] of boolean;

function unwritten_before(t: count_t; m: sram_t): boolean;
begin
  for i: tag_t do
    if i < t then
      if beat_sram[i] = m & !written[i] then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_command(var c: command_t);
begin
  c.exec := false;
  c.read := false;
  undefine c.exec_tag;
  undefine c.exec_sram;
  undefine c.read_sram;
end;

ruleset valid: boolean; m: sram_t; rise: boolean; choice: 0..2 do
  rule "clock edge"
    (valid | m = 0) & (!rise | !holdup) & (choice = 0 | flush)
    & (valid -> accepted < BEATS)
  ==>
  var accept: boolean;
      sram_use: array [sram_t] of 0..3;
      next_pick: command_t;
      head: tag_t;
      next_fifo_count: 0..FIFO_DEPTH+1;
      lower: stage_t;
  begin
    accept := valid & tready;

    -- SRAM PORTS
    clear sram_use;
    if slice_command.exec then
      sram_use[slice_command.exec_sram] := sram_use[slice_command.exec_sram] + 1;
    endif;
    if slice_command.read then
      sram_use[slice_command.read_sram] := sram_use[slice_command.read_sram] + 1;
      if unwritten_before(accepted, slice_command.read_sram)
         | accept & m = slice_command.read_sram then
        error "flush read with an accepted host beat unwritten";
      endif;
    endif;
    if !isundefined(read_stage.tag) then
      sram_use[read_stage.sram] := sram_use[read_stage.sram] + 1;
    endif;
    for s: sram_t do
      assert sram_use[s] <= 1 "two accesses to one single-port SRAM";
    endfor;

    -- EXEC WRITE
    if !isundefined(read_stage.tag) then
      assert !written[read_stage.tag] "host beat applied twice";
      if unwritten_before(read_stage.tag, read_stage.sram) then
        error "host beat applied out of order";
      endif;
      written[read_stage.tag] := true;
    endif;

    -- EXEC READ AND FIFO POP
    undefine read_stage;
    if slice_command.exec then
      if fifo_used = 0 then
        error "exec with an empty host FIFO";
      endif;
      head := fifo[0];
      assert head = slice_command.exec_tag "exec pops another beat";
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_used then
          fifo[i] := fifo[i+1];
        else
          undefine fifo[i];
        endif;
      endfor;
      fifo_used := fifo_used - 1;
      read_stage.tag := head;
      read_stage.sram := slice_command.exec_sram;
    endif;

    -- FIFO PUSH
    if !isundefined(lane2) then
      if fifo_used = FIFO_DEPTH then
        error "host FIFO overflow";
      endif;
      fifo[fifo_used] := lane2;
      fifo_used := fifo_used + 1;
    endif;

    -- LANE AND COLUMN REGISTERS
    if isundefined(lane1) then
      undefine lane2;
    else
      lane2 := lane1;
    endif;
    if isundefined(column) then
      undefine lane1;
    else
      lane1 := column;
    endif;
    if accept then
      column := accepted;
      beat_sram[accepted] := m;
    else
      undefine column;
    endif;

    -- COMMAND REGISTERS
    slice_command := top_command;
    top_command := pick;

    -- PICK
    lower := release;
    undefine release;
    clear_command(next_pick);
    if issued < accepted & !pick.exec then
      next_pick.exec := true;
      next_pick.exec_tag := issued;
      next_pick.exec_sram := beat_sram[issued];
      release.sram := beat_sram[issued];
      issued := issued + 1;
    endif;
    if choice != 0 then
      if pending[choice - 1] = 0 then
        next_pick.read := true;
        next_pick.read_sram := choice - 1;
      endif;
    endif;
    pick := next_pick;

    -- PENDING COUNTS
    -- An exec lowers its SRAM's count one edge after its pick, so that a
    -- payload read picked on that count reads after the exec's write.
    if !isundefined(lower.sram) then
      pending[lower.sram] := pending[lower.sram] - 1;
    endif;

    -- TOP COUNTS
    next_fifo_count := fifo_count;
    if next_pick.exec then
      next_fifo_count := next_fifo_count - 1;
    endif;
    if accept then
      accepted := accepted + 1;
      pending[m] := pending[m] + 1;
      next_fifo_count := next_fifo_count + 1;
    endif;
    if next_fifo_count > FIFO_DEPTH then
      error "top FIFO count overflow";
    endif;
    fifo_count := next_fifo_count;

    -- HOLD-UP AND READY
    tready := !tready & !sync2 & !flush & fifo_count < FIFO_DEPTH;
    flush := flush | sync2;
    sync2 := sync1;
    sync1 := holdup;
    if rise then
      holdup := true;
    endif;
  end;
endruleset;

startstate
begin
  holdup := false;
  sync1 := false;
  sync2 := false;
  flush := false;
  tready := false;
  accepted := 0;
  issued := 0;
  fifo_count := 0;
  clear pending;
  undefine release;
  clear_command(pick);
  clear_command(top_command);
  clear_command(slice_command);
  fifo_used := 0;
  for i: tag_t do
    written[i] := false;
  endfor;
end;

invariant "every accepted beat is written once the pipeline is empty"
  (issued = accepted & isundefined(column) & isundefined(lane1)
   & isundefined(lane2) & fifo_used = 0 & !pick.exec & !top_command.exec
   & !slice_command.exec & isundefined(read_stage.tag))
  -> forall t: tag_t do t < accepted -> written[t] endforall;

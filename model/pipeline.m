const
  NX: 2;       -- exchanges
  NE: 2;       -- engines, two slots each (the cycle rule decodes two)
  NP: 2;       -- ports, exchange x on port x % NP
  READS: 2;    -- configuration reads of context words
  NF: 3;       -- frames of an exchange

  -- 0 is the design, and each other value breaks one rule and must fail
  MUTANT: 0;

type
  exch_t: 0..NX-1;
  frame_t: 0..NF-1;
  count_t: 0..NF;
  engine_t: 0..NE-1;
  half_t: 0..1;

  fetch_stage_t: enum { F_IDLE, F_READ, F_PLAN, F_WRITE };
  engine_stage_t: enum { E_IDLE, E_READ, E_DATA, E_SEND };

  -- one access a cycle on each context memory
  user_t: enum { U_NONE, U_WRITE_BACK, U_START, U_FETCH, U_FINAL, U_CONFIG };

var
  -- CONTEXT MEMORIES (send state and fetch state, as frame positions)
  send_word: array[exch_t] of count_t;
  send_failed: array[exch_t] of boolean;
  fetch_word: array[exch_t] of count_t;

  -- EXCHANGE TABLES IN FLOPS
  active: array[exch_t] of boolean;
  fetch_done: array[exch_t] of boolean;
  write_back_pending: array[exch_t] of boolean;
  final_pending: array[exch_t] of boolean;
  final_sent: array[exch_t] of boolean;

  -- FETCH READ-MODIFY-WRITE, ONE AT A TIME
  fetch_stage: fetch_stage_t;
  fetch_exchange: exch_t;
  fetch_value: count_t;

  -- ENGINES AND THEIR SLOTS
  slot: array[engine_t] of array[half_t] of record
    busy: boolean;
    discard: boolean;
    released: boolean;
    x: exch_t;
    k: frame_t;
  end;
  request_ptr: array[engine_t] of half_t;
  release_ptr: array[engine_t] of half_t;
  use_ptr: array[engine_t] of half_t;
  stage: array[engine_t] of engine_stage_t;
  read_value: array[engine_t] of count_t;
  -- frame being read, moved out of its slot at frame start
  frame: array[engine_t] of record
    x: exch_t;
    k: frame_t;
    early: boolean;  -- row 0 read, so the slot takes its next frame's first request
  end;

  -- DONE REGISTER AND WRITE-BACK OF EACH ENGINE
  write_back: array[engine_t] of record
    valid: boolean;
    ready: boolean;
    x: exch_t;
    value: count_t;
    failed: boolean;
  end;

  -- CONFIGURATION READ WAITING FOR A MEMORY
  config_valid: boolean;
  config_exchange: exch_t;
  config_fetch_word: boolean;
  config_reads: 0..READS;

  -- GHOSTS
  planned: array[exch_t] of count_t;
  started: array[exch_t] of count_t;
  toggle: boolean;

function bound_engine(x: exch_t): 0..NE;
begin
  for e: engine_t do
    if stage[e] != E_IDLE & frame[e].x = x then
      return e;
    end;
    for h: half_t do
      if slot[e][h].busy & !slot[e][h].discard & slot[e][h].x = x then
        return e;
      end;
    end;
  end;
  return NE;
end;

-- Frames of exchange 0 are split, and those of exchange 1 alternate between
-- one that fits the slot's first rows and one that does not.
function long_frame(x: exch_t; k: frame_t): boolean;
begin
  return x = 1 & k % 2 = 1;
end;

-- The slot at the request pointer takes a frame: it holds none, and the
-- engine is not reading it or, for a frame that is not long, has read its
-- first rows (the first request's point).
function slot_free(e: engine_t; long: boolean): boolean;
begin
  if slot[e][request_ptr[e]].busy then
    return false;
  end;
  return stage[e] = E_IDLE | use_ptr[e] != request_ptr[e] | (frame[e].early & !long);
end;

-- Engine that takes the next frame of an exchange, or NE for none
function target_engine(x: exch_t): 0..NE;
var b: 0..NE;
var long: boolean;
begin
  long := long_frame(x, fetch_word[x] % NF);
  b := bound_engine(x);
  if b != NE & MUTANT != 6 then
    if !slot_free(b, long) then
      return NE;
    end;
    return b;
  end;
  for e: engine_t do
    if slot_free(e, long) then
      return e;
    end;
  end;
  return NE;
end;

-- Another engine holds the exchange's port
function port_busy(e: engine_t; x: exch_t): boolean;
begin
  return exists o: engine_t do
           o != e & stage[o] != E_IDLE & frame[o].x % NP = x % NP
         end;
end;

function all_done(): boolean;
begin
  return forall x: exch_t do final_sent[x] end;
end;

procedure clear_frame(e: engine_t);
begin
  undefine frame[e].x;
  undefine frame[e].k;
  frame[e].early := false;
end;

procedure clear_slot(e: engine_t; h: half_t);
begin
  slot[e][h].busy := false;
  slot[e][h].discard := false;
  slot[e][h].released := false;
  undefine slot[e][h].x;
  undefine slot[e][h].k;
end;

startstate
begin
  for x: exch_t do
    send_word[x] := 0;
    send_failed[x] := false;
    fetch_word[x] := 0;
    active[x] := true;
    fetch_done[x] := false;
    write_back_pending[x] := false;
    final_pending[x] := false;
    final_sent[x] := false;
    planned[x] := 0;
    started[x] := 0;
  end;
  fetch_stage := F_IDLE;
  for e: engine_t do
    for h: half_t do
      clear_slot(e, h);
    end;
    request_ptr[e] := 0;
    release_ptr[e] := 0;
    use_ptr[e] := 0;
    stage[e] := E_IDLE;
    clear_frame(e);
    write_back[e].valid := false;
  end;
  config_valid := false;
  config_reads := 0;
  toggle := false;
end;

-- The fab side releases an engine's slots in request order, and never a slot
-- that the engine still reads, since the rest of that frame is requested only
-- at the read-out end.
function releasable(e: engine_t): boolean;
var h: half_t;
begin
  h := release_ptr[e];
  return slot[e][h].busy & !slot[e][h].released & (stage[e] = E_IDLE | use_ptr[e] != h);
end;

-- Inputs that can change the cycle's outcome, so that no two rules give the same step
function useful(pick: 0..NX; releases: 0..3; ends: 0..15; config: 0..2*NX): boolean;
var code: 0..15;
begin
  if pick != NX then
    if fetch_stage != F_IDLE | !active[pick] | fetch_done[pick] | target_engine(pick) = NE then
      return false;
    end;
  end;
  for e: engine_t do
    if (releases / (e + 1)) % 2 = 1 then
      if !releasable(e) then
        return false;
      end;
    end;
  end;
  code := ends;
  for e: engine_t do
    if code % 4 != 0 & stage[e] != E_SEND then
      return false;
    end;
    if code % 4 = 1 & frame[e].early then
      return false;
    end;
    if code % 4 >= 2 & !frame[e].early then
      return false;
    end;
    code := code / 4;
  end;
  if config != 0 & (config_valid | config_reads = READS) then
    return false;
  end;
  return true;
end;

-- ONE LINK_CLK CYCLE
-- The rule's parameters are what the world around the scheduler does in the cycle.
-- Each engine's end code is 0 (nothing), 1 (row 0 read), 2 (frame end) or 3
-- (frame end with a failed check).
ruleset pick: 0..NX; releases: 0..3; ends: 0..15; config: 0..2*NX do
  rule "cycle"
    !all_done() & useful(pick, releases, ends, config)
  ==>
  var send_user: user_t;
  var fetch_user: user_t;
  var send_exchange: exch_t;
  var granted: boolean;
  var e2: engine_t;
  var h: half_t;
  var x: exch_t;
  var end_code: 0..3;
  var code: 0..15;
  var next_stage: array[engine_t] of engine_stage_t;
  var next_write_back: array[engine_t] of boolean;
  begin
    send_user := U_NONE;
    fetch_user := U_NONE;

    -- WRITE-BACK, HIGHEST PRIORITY ON THE SEND-STATE MEMORY
    for e: engine_t do
      next_write_back[e] := write_back[e].valid;
      if write_back[e].valid & write_back[e].ready & send_user = U_NONE then
        send_user := U_WRITE_BACK;
        x := write_back[e].x;
        send_word[x] := write_back[e].value;
        send_failed[x] := write_back[e].failed;
        write_back_pending[x] := false;
        if MUTANT != 3 & (write_back[e].value = NF | write_back[e].failed) then
          final_pending[x] := true;
        end;
        next_write_back[e] := false;
      end;
    end;

    -- FRAME START READ
    for e: engine_t do
      next_stage[e] := stage[e];
      h := use_ptr[e];
      if stage[e] = E_IDLE & slot[e][h].busy & slot[e][h].released then
        x := slot[e][h].x;
        if slot[e][h].discard then
          clear_slot(e, h);
          use_ptr[e] := 1 - h;
        elsif send_user = U_NONE
              & (!write_back_pending[x] | MUTANT = 1)
              & !port_busy(e, x) then
          send_user := U_START;
          read_value[e] := send_word[x];
          write_back_pending[x] := true;
          frame[e].x := x;
          frame[e].k := slot[e][h].k;
          frame[e].early := false;
          clear_slot(e, h);
          next_stage[e] := E_DATA;
        end;
      end;
    end;

    -- DESCRIPTOR TO THE ENGINE
    for e: engine_t do
      if stage[e] = E_DATA then
        x := frame[e].x;
        assert active[x] "frame started for a stopped exchange";
        assert read_value[e] = frame[e].k "frame started from stale send state";
        assert started[x] = frame[e].k "frames of an exchange out of order";
        assert fetch_word[x] > frame[e].k "frame started ahead of the fetch state";
        started[x] := started[x] + 1;
        next_stage[e] := E_SEND;
      end;
    end;

    -- FRAME END, FROM THE ENGINE
    code := ends;
    for e: engine_t do
      end_code := code % 4;
      code := code / 4;
      if stage[e] = E_SEND & end_code = 1 then
        frame[e].early := true;
      elsif stage[e] = E_SEND & end_code >= 2 then
        h := use_ptr[e];
        x := frame[e].x;
        assert !next_write_back[e] "write-back register overrun";
        next_write_back[e] := true;
        write_back[e].ready := false;
        write_back[e].x := x;
        write_back[e].value := frame[e].k + 1;
        write_back[e].failed := end_code = 3;
        if MUTANT = 3 & (frame[e].k + 1 = NF | end_code = 3) then
          final_pending[x] := true;
        end;
        if end_code = 3 then
          -- failed PI check: stop the exchange and drop every other frame of
          -- it, the one planned into the slot being read included
          active[x] := false;
          for o: engine_t do
            for g: half_t do
              if slot[o][g].busy & slot[o][g].x = x & !(MUTANT = 7 & o = e & g = h) then
                slot[o][g].discard := true;
              end;
            end;
          end;
        end;
        use_ptr[e] := 1 - h;
        next_stage[e] := E_IDLE;
      end;
    end;

    -- FINAL MESSAGE READ
    if send_user = U_NONE then
      granted := false;
      for y: exch_t do
        if !granted & final_pending[y] then
          granted := true;
          send_user := U_FINAL;
          assert send_failed[y] | send_word[y] = NF "final message read before the last write-back";
          final_pending[y] := false;
          final_sent[y] := true;
        end;
      end;
    end;

    -- FETCH READ-MODIFY-WRITE
    switch fetch_stage
      case F_IDLE:
        if pick != NX then
          x := pick;
          if active[x] & !fetch_done[x] & target_engine(x) != NE then
            fetch_exchange := x;
            fetch_stage := F_READ;
          end;
        end;
      case F_READ:
        fetch_user := U_FETCH;
        fetch_value := fetch_word[fetch_exchange];
        assert fetch_value = planned[fetch_exchange] "fetch state read stale";
        fetch_stage := F_PLAN;
      case F_PLAN:
        fetch_stage := F_WRITE;
      case F_WRITE:
        x := fetch_exchange;
        if !active[x] & MUTANT != 2 then
          -- stopped while the plan was in flight: nothing is written or requested
          fetch_stage := F_IDLE;
        elsif target_engine(x) = NE then
          -- the slot is freed in this cycle, so the commit waits for the next
          fetch_stage := F_WRITE;
        else
          assert active[x] "frame requested for a stopped exchange";
          fetch_user := U_FETCH;
          fetch_word[x] := fetch_value + 1;
          planned[x] := planned[x] + 1;
          if fetch_value + 1 = NF then
            fetch_done[x] := true;
          end;
          e2 := target_engine(x);
          h := request_ptr[e2];
          slot[e2][h].busy := true;
          slot[e2][h].discard := false;
          slot[e2][h].released := false;
          slot[e2][h].x := x;
          slot[e2][h].k := fetch_value;
          request_ptr[e2] := 1 - h;
          fetch_stage := F_IDLE;
        end;
    end;
    if fetch_stage = F_IDLE then
      undefine fetch_exchange;
      undefine fetch_value;
    end;

    -- CONFIGURATION READ, LOWEST PRIORITY
    if config_valid then
      x := config_exchange;
      if config_fetch_word & fetch_user = U_NONE then
        fetch_user := U_CONFIG;
        assert fetch_word[x] >= send_word[x] "fetch state behind send state";
        config_valid := false;
      elsif !config_fetch_word & send_user = U_NONE then
        send_user := U_CONFIG;
        assert send_word[x] <= fetch_word[x] "send state ahead of fetch state";
        config_valid := false;
      end;
    elsif config != 0 & config_reads < READS then
      config_reads := config_reads + 1;
      config_valid := true;
      config_exchange := (config - 1) % NX;
      config_fetch_word := config > NX;
    end;
    if !config_valid then
      undefine config_exchange;
      undefine config_fetch_word;
    end;

    -- SLOT RELEASES FROM THE FAB SIDE, IN REQUEST ORDER
    for e: engine_t do
      if (releases / (e + 1)) % 2 = 1 & releasable(e) then
        slot[e][release_ptr[e]].released := true;
        release_ptr[e] := 1 - release_ptr[e];
      end;
    end;

    for e: engine_t do
      stage[e] := next_stage[e];
      if write_back[e].valid & next_write_back[e] then
        write_back[e].ready := true;
      end;
      write_back[e].valid := next_write_back[e];
      if !write_back[e].valid then
        undefine write_back[e].ready;
        undefine write_back[e].x;
        undefine write_back[e].value;
        undefine write_back[e].failed;
      end;
      if stage[e] = E_IDLE then
        undefine read_value[e];
        clear_frame(e);
      end;
    end;
  end;
end;

rule "finished"
  all_done()
==>
begin
  toggle := !toggle;
end;

invariant "fetch state never behind send state"
  forall x: exch_t do fetch_word[x] >= send_word[x] end;

cover "three frames of an exchange in one engine"
  exists e: engine_t do
    stage[e] = E_SEND
    & forall h: half_t do slot[e][h].busy & !slot[e][h].discard & slot[e][h].x = frame[e].x end
  end;

invariant "at most two frames of an exchange wait to start"
  forall x: exch_t do planned[x] <= started[x] + 2 end;

const
  NX: 2;        -- exchanges
  NE: 1;        -- engines, two slots each
  NF: 3;        -- frames of exchange 0, which are split
  NG: 2;        -- frames of exchange 1, which are short
  LOGIN: 2;     -- login credit of the one port
  MQ: 2;        -- message FIFO, link to fab
  CQ: 2;        -- configuration FIFO, fab to link
  DQ: 3;        -- messages received by the DMA, not yet acted on
  PQ: 1;        -- partial-word queue entries per engine
  RUNS: 1;      -- starts of each exchange
  RESETS: 1;    -- reset events of any kind
  PI_FAILS: 1;  -- frames ended by a failed PI check
  UNALIGNED: true;  -- the DMA may read at another alignment than the slot's

  -- 0 is the design, and each other value breaks one rule and must fail
  MUTANT: 0;

type
  exch_t: 0..NX-1;
  frame_t: 0..NF-1;
  count_t: 0..NF;
  gen_t: 0..RUNS-1;
  engine_t: 0..NE-1;
  slot_t: 0..2*NE-1;     -- engine times two plus slot
  tag_t: 0..4*NE-1;      -- slot times two plus part, the request id and host tag
  part_t: 0..1;
  row_t: 0..1;
  half_t: 0..1;
  beat_t: 0..1;
  rows_t: 0..2;
  ptr_t: 0..3;
  credit_t: 0..LOGIN;
  cells_t: 0..4;

  -- Slot layout of a frame.
  -- SPLIT: first request row 0 half 0, second request row 1 and the wrapped
  -- tail in row 0 half 1. FIT: row 0 alone, planned at the early point.
  -- LONG: row 0 and half of row 1, planned when the slot is freed.
  shape_t: enum { SPLIT, FIT, LONG };

  data_t: record
    x: exch_t;
    k: frame_t;
    g: gen_t;
  end;

  kind_t: enum { M_REQUEST, M_CANCEL, M_DONE, M_PI_ERROR, M_STOPPED, M_RESET };
  message_t: record
    kind: kind_t;
    d: data_t;
    t: tag_t;
    link_reset: boolean;
    fab_reset: boolean;
  end;

  final_t: enum { F_NONE, F_DONE, F_PI_ERROR, F_STOPPED };

  config_kind_t: enum { C_START, C_CREDIT, C_ACK };
  config_t: record
    kind: config_kind_t;
    x: exch_t;
    g: gen_t;
  end;

  queue_entry_t: record
    valid: boolean;
    s: slot_t;
    row: row_t;
    mask: array[half_t] of boolean;
    d: array[half_t] of data_t;
  end;

  software_t: enum { SW_IDLE, SW_RUN, SW_FINAL };

var
  -- LINK DOMAIN
  exchange: array[exch_t] of record
    active: boolean;
    g: gen_t;
    fetch: count_t;
    send: count_t;
    final: final_t;
    queued: boolean;
    final_g: gen_t;
  end;
  -- frame planned into a slot and not yet started
  link_slot: array[slot_t] of record
    busy: boolean;
    discard: boolean;
    unsent: boolean;  -- second request
    cancel: boolean;  -- FRAME_CANCEL owed
    d: data_t;
  end;
  engine: array[engine_t] of record
    request_ptr: half_t;
    use_count: ptr_t;
    seen_count: ptr_t;
    reading: boolean;   -- from SOF to the frame's end
    rows: rows_t;       -- rows of the slot read so far
    d: data_t;
  end;
  login: credit_t;
  available: credit_t;
  on_wire: credit_t;

  -- CROSSING
  message_fifo: array[0..MQ-1] of message_t;
  message_count: 0..MQ;
  config_fifo: array[0..CQ-1] of config_t;
  config_count: 0..CQ;

  -- FAB DOMAIN
  fab_slot: array[slot_t] of record
    wait: boolean;
    d: data_t;
    cells: cells_t;
    filled: array[row_t] of array[half_t] of boolean;
  end;
  staging: array[slot_t] of array[row_t] of array[half_t] of data_t;
  release_count: array[engine_t] of ptr_t;
  partial: array[engine_t] of array[0..PQ-1] of queue_entry_t;
  tag: array[tag_t] of record
    valid: boolean;
    d: data_t;
    aligned: boolean;
  end;
  flushing: boolean;
  reset_pending: boolean;
  reset_link_bit: boolean;
  reset_fab_bit: boolean;

  -- DMA
  dma_inbox: array[0..DQ-1] of message_t;
  dma_inbox_count: 0..DQ;
  held: array[tag_t] of record
    valid: boolean;
    d: data_t;
  end;
  in_flight: array[tag_t] of record
    beat: array[beat_t] of boolean;
    cancelled: boolean;  -- a FRAME_CANCEL of its id has reached the DMA
    d: data_t;
  end;
  flush_due: boolean;

  -- SOFTWARE
  software: array[exch_t] of record
    state: software_t;
    g: gen_t;
    starts: 0..RUNS;
    repeat_ok: boolean;
    resend: boolean;
  end;
  credit_due: boolean;
  flush_wait: boolean;

  -- BUDGETS
  resets: 0..RESETS;
  pi_fails: 0..PI_FAILS;

  -- COVER
  repeated: boolean;
  third_cancelled: boolean;

-- HELPERS

function owner(s: slot_t): engine_t;
begin
  return s / 2;
end;

function slot_of(t: tag_t): slot_t;
begin
  return t / 2;
end;

function part_of(t: tag_t): part_t;
begin
  return t % 2;
end;

function frames(x: exch_t): count_t;
begin
  if x = 0 then
    return NF;
  end;
  return NG;
end;

function shape_of(x: exch_t; k: frame_t): shape_t;
begin
  if x = 0 then
    return SPLIT;
  elsif k % 2 = 0 then
    return FIT;
  end;
  return LONG;
end;

function shape(d: data_t): shape_t;
begin
  return shape_of(d.x, d.k);
end;

function rows_of(sh: shape_t): rows_t;
begin
  if sh = FIT then
    return 1;
  end;
  return 2;
end;

function cells_of(sh: shape_t): cells_t;
begin
  switch sh
    case SPLIT: return 4;
    case FIT: return 2;
    else return 3;
  end;
end;

function has_cell(sh: shape_t; row: row_t; h: half_t): boolean;
begin
  switch sh
    case SPLIT: return true;
    case FIT: return row = 0;
    else return row = 0 | h = 0;
  end;
end;

function beats_of(sh: shape_t; p: part_t): 1..2;
begin
  if sh = SPLIT & p = 0 then
    return 1;
  end;
  return 2;
end;

-- Cells of one beat of a read
function beat_has(sh: shape_t; p: part_t; b: beat_t; row: row_t; h: half_t): boolean;
begin
  switch sh
    case SPLIT:
      if p = 0 then
        return b = 0 & row = 0 & h = 0;
      end;
      return (b = 0 & row = 1) | (b = 1 & row = 0 & h = 1);
    case FIT:
      return row = 0 & h = b;
    else
      return (b = 0 & row = 0) | (b = 1 & row = 1 & h = 0);
  end;
end;

-- Cell of a beat that an unaligned read leaves in the partial-word queue
function beat_queues(sh: shape_t; p: part_t; b: beat_t; row: row_t; h: half_t): boolean;
begin
  switch sh
    case SPLIT:
      if p = 0 then
        return row = 0 & h = 0;
      end;
      return (b = 0 & row = 1 & h = 1) | (b = 1 & row = 0 & h = 1);
    case FIT:
      return row = 0 & h = b;
    else
      return (b = 0 & row = 0 & h = 1) | (b = 1 & row = 1 & h = 0);
  end;
end;

function same(a: data_t; b: data_t): boolean;
begin
  return a.x = b.x & a.k = b.k & a.g = b.g;
end;

-- Slot that the engine reads now
function read_slot(e: engine_t): slot_t;
begin
  return e*2 + engine[e].use_count % 2;
end;

-- Row of a slot that the engine still has to read for its frame
function row_unread(s: slot_t; row: row_t): boolean;
var e: engine_t;
var first: rows_t;
begin
  e := owner(s);
  if !engine[e].reading | read_slot(e) != s then
    return false;
  end;
  if MUTANT = 15 then
    -- wrapped word read last: row 1 comes first
    first := 1 - row;
  else
    first := row;
  end;
  return first >= engine[e].rows & row < rows_of(shape(engine[e].d));
end;

-- The engine has read the rows that a first request can land in
function early_point(s: slot_t): boolean;
var e: engine_t;
begin
  e := owner(s);
  if !engine[e].reading | read_slot(e) != s then
    return true;
  end;
  return engine[e].rows >= 1 | MUTANT = 12;
end;

-- The slot's previous frame is freed
function slot_freed(s: slot_t): boolean;
var e: engine_t;
begin
  e := owner(s);
  return !engine[e].reading | read_slot(e) != s;
end;

function cancel_owed(): boolean;
begin
  return exists s: slot_t do link_slot[s].cancel end;
end;

function reserved(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if link_slot[s].busy & !link_slot[s].discard then
      n := n + 1;
    end;
  end;
  return n;
end;

function frames_of(x: exch_t): 0..3*NE;
var n: 0..3*NE;
begin
  n := 0;
  for s: slot_t do
    if link_slot[s].busy & !link_slot[s].discard & link_slot[s].d.x = x then
      n := n + 1;
    end;
  end;
  for e: engine_t do
    if engine[e].reading & engine[e].d.x = x then
      n := n + 1;
    end;
  end;
  return n;
end;

function bound_to(x: exch_t; e: engine_t): boolean;
begin
  return (engine[e].reading & engine[e].d.x = x)
         | exists h: half_t do
             link_slot[e*2 + h].busy & !link_slot[e*2 + h].discard & link_slot[e*2 + h].d.x = x
           end;
end;

function port_busy(): boolean;
begin
  return exists e: engine_t do engine[e].reading end;
end;

procedure push_message(m: message_t);
begin
  assert message_count < MQ "message FIFO overflow";
  message_fifo[message_count] := m;
  message_count := message_count + 1;
end;

procedure pop_message();
begin
  for i := 0 to MQ-2 do
    message_fifo[i] := message_fifo[i+1];
  end;
  undefine message_fifo[MQ-1];
  message_count := message_count - 1;
end;

procedure push_config(c: config_t);
begin
  assert config_count < CQ "configuration FIFO overflow";
  config_fifo[config_count] := c;
  config_count := config_count + 1;
end;

procedure pop_config();
begin
  for i := 0 to CQ-2 do
    config_fifo[i] := config_fifo[i+1];
  end;
  undefine config_fifo[CQ-1];
  config_count := config_count - 1;
end;

procedure push_dma(m: message_t);
begin
  assert dma_inbox_count < DQ "DMA inbox overflow";
  dma_inbox[dma_inbox_count] := m;
  dma_inbox_count := dma_inbox_count + 1;
end;

procedure pop_dma();
begin
  for i := 0 to DQ-2 do
    dma_inbox[i] := dma_inbox[i+1];
  end;
  undefine dma_inbox[DQ-1];
  dma_inbox_count := dma_inbox_count - 1;
end;

procedure send_request(s: slot_t; p: part_t);
var m: message_t;
begin
  m.kind := M_REQUEST;
  m.d := link_slot[s].d;
  m.t := s*2 + p;
  m.link_reset := false;
  m.fab_reset := false;
  push_message(m);
end;

procedure clear_link_slot(s: slot_t);
begin
  link_slot[s].busy := false;
  link_slot[s].discard := false;
  link_slot[s].unsent := false;
  link_slot[s].cancel := false;
  undefine link_slot[s].d;
end;

procedure stop_engine(e: engine_t);
begin
  engine[e].reading := false;
  engine[e].rows := 0;
  undefine engine[e].d;
end;

procedure clear_fab_slot(s: slot_t);
begin
  fab_slot[s].wait := false;
  fab_slot[s].cells := 0;
  undefine fab_slot[s].d;
  for row: row_t do
    for h: half_t do
      fab_slot[s].filled[row][h] := false;
    end;
  end;
end;

-- Write one half word into staging and count its bytes.
procedure write_half(s: slot_t; row: row_t; h: half_t; d: data_t);
begin
  if !fab_slot[s].wait then
    error "write to a slot that waits for no bytes";
  end;
  assert !fab_slot[s].filled[row][h] "byte written twice in one slot";
  assert fab_slot[s].cells < cells_of(shape(fab_slot[s].d)) "byte written into a full slot";
  assert same(d, fab_slot[s].d) "old data written into a slot";
  assert !row_unread(s, row) "fabric write to a row that the engine has not read";
  staging[s][row][h] := d;
  fab_slot[s].filled[row][h] := true;
  fab_slot[s].cells := fab_slot[s].cells + 1;
end;

-- Slot that waits for the bytes of a tag, or 2*NE for none. A full slot,
-- which a cancelled one counts as, waits for none.
function beat_slot(t: tag_t): 0..2*NE;
begin
  if tag[t].valid then
    for s: slot_t do
      if fab_slot[s].wait & (fab_slot[s].cells < cells_of(shape(fab_slot[s].d)) | MUTANT = 25)
         & fab_slot[s].d.x = tag[t].d.x & fab_slot[s].d.k = tag[t].d.k then
        return s;
      end;
    end;
  end;
  return 2*NE;
end;

-- Can a partial word of this slot and row go into its engine's queue?
function queue_takes(s: slot_t; row: row_t): boolean;
var e: engine_t;
begin
  e := owner(s);
  return exists i: 0..PQ-1 do
           !partial[e][i].valid | (partial[e][i].s = s & partial[e][i].row = row)
         end;
end;

function beat_fits(t: tag_t; b: beat_t): boolean;
var s: 0..2*NE;
var sh: shape_t;
begin
  s := beat_slot(t);
  if s = 2*NE | tag[t].aligned then
    return true;
  end;
  sh := shape(tag[t].d);
  for row: row_t do
    for h: half_t do
      if beat_queues(sh, part_of(t), b, row, h) & !queue_takes(s, row) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure queue_put(s: slot_t; row: row_t; h: half_t; d: data_t);
var e: engine_t;
var done: boolean;
begin
  e := owner(s);
  done := false;
  for i: 0..PQ-1 do
    if !done & partial[e][i].valid & partial[e][i].s = s & partial[e][i].row = row then
      assert !partial[e][i].mask[h] "partial half queued twice";
      partial[e][i].mask[h] := true;
      partial[e][i].d[h] := d;
      done := true;
    end;
  end;
  for i: 0..PQ-1 do
    if !done & !partial[e][i].valid then
      partial[e][i].valid := true;
      partial[e][i].s := s;
      partial[e][i].row := row;
      partial[e][i].mask[0] := false;
      partial[e][i].mask[1] := false;
      partial[e][i].mask[h] := true;
      partial[e][i].d[h] := d;
      done := true;
    end;
  end;
  assert done "partial-word queue overflow";
end;

procedure clear_queue_entry(e: engine_t; i: 0..PQ-1);
begin
  partial[e][i].valid := false;
  undefine partial[e][i].s;
  undefine partial[e][i].row;
  undefine partial[e][i].mask;
  undefine partial[e][i].d;
end;

-- Fab side state cleared by either reset.
procedure clear_fab_side();
begin
  for s: slot_t do
    clear_fab_slot(s);
    undefine staging[s];
  end;
  for t: tag_t do
    tag[t].valid := false;
    undefine tag[t].d;
    undefine tag[t].aligned;
  end;
  for e: engine_t do
    release_count[e] := 0;
    if MUTANT != 3 then
      for i: 0..PQ-1 do
        clear_queue_entry(e, i);
      end;
    end;
  end;
  message_count := 0;
  undefine message_fifo;
  config_count := 0;
  undefine config_fifo;
  flushing := true;
  reset_pending := true;
end;

procedure stop_exchange(x: exch_t; f: final_t);
begin
  exchange[x].active := false;
  exchange[x].final := f;
  exchange[x].final_g := exchange[x].g;
  undefine exchange[x].g;
  exchange[x].fetch := 0;
  exchange[x].send := 0;
end;

-- Link side sweep when the fab reset is seen.
procedure sweep_link_side();
var x: exch_t;
begin
  for s: slot_t do
    if link_slot[s].busy then
      x := link_slot[s].d.x;
      if !link_slot[s].discard then
        if exchange[x].active then
          stop_exchange(x, F_STOPPED);
        end;
        if MUTANT != 4 then
          available := available + 1;
        end;
      end;
      clear_link_slot(s);
    end;
  end;
  for e: engine_t do
    -- the frame on the wire ends with EOFa and keeps its credit
    if engine[e].reading then
      x := engine[e].d.x;
      if exchange[x].active then
        stop_exchange(x, F_STOPPED);
      end;
    end;
    stop_engine(e);
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
  end;
  for y: exch_t do
    if MUTANT != 5 then
      exchange[y].queued := false;
    end;
  end;
end;

procedure clear_link_side();
begin
  for x: exch_t do
    exchange[x].active := false;
    undefine exchange[x].g;
    exchange[x].fetch := 0;
    exchange[x].send := 0;
    exchange[x].final := F_NONE;
    exchange[x].queued := false;
    undefine exchange[x].final_g;
  end;
  for s: slot_t do
    clear_link_slot(s);
  end;
  for e: engine_t do
    stop_engine(e);
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
  end;
  login := 0;
  available := 0;
  -- the FC link restarts with the block, so no R_RDY of an earlier frame returns
  on_wire := 0;
end;

-- START

startstate
begin
  for x: exch_t do
    exchange[x].active := false;
    exchange[x].fetch := 0;
    exchange[x].send := 0;
    exchange[x].final := F_NONE;
    exchange[x].queued := false;
    software[x].state := SW_IDLE;
    software[x].starts := 0;
    software[x].repeat_ok := false;
    software[x].resend := false;
  end;
  for s: slot_t do
    clear_link_slot(s);
    clear_fab_slot(s);
  end;
  for t: tag_t do
    tag[t].valid := false;
    held[t].valid := false;
    in_flight[t].beat[0] := false;
    in_flight[t].beat[1] := false;
    in_flight[t].cancelled := false;
  end;
  for e: engine_t do
    stop_engine(e);
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
    release_count[e] := 0;
    for i: 0..PQ-1 do
      partial[e][i].valid := false;
    end;
  end;
  login := LOGIN;
  available := LOGIN;
  on_wire := 0;
  message_count := 0;
  config_count := 0;
  dma_inbox_count := 0;
  flushing := false;
  reset_pending := false;
  reset_link_bit := false;
  reset_fab_bit := false;
  flush_due := false;
  credit_due := false;
  flush_wait := false;
  resets := 0;
  pi_fails := 0;
  repeated := false;
  third_cancelled := false;
end;

-- LINK DOMAIN: FRAME PLANNING AT THE FIRST REQUEST

-- A long frame is planned only when the slot's previous frame is freed.
ruleset x: exch_t; e: engine_t do
  rule "plan frame"
    exchange[x].active
    & exchange[x].fetch < frames(x)
    & available > 0
    & message_count < MQ
    & !cancel_owed()
    & !link_slot[e*2 + engine[e].request_ptr].busy
    & (slot_freed(e*2 + engine[e].request_ptr)
       | (early_point(e*2 + engine[e].request_ptr)
          & (shape_of(x, exchange[x].fetch) != LONG | MUTANT = 14)))
    & (frames_of(x) = 0 | bound_to(x, e))
  ==>
  var s: slot_t;
  var sh: shape_t;
  begin
    s := e*2 + engine[e].request_ptr;
    link_slot[s].busy := true;
    link_slot[s].discard := false;
    link_slot[s].d.x := x;
    link_slot[s].d.k := exchange[x].fetch;
    link_slot[s].d.g := exchange[x].g;
    available := available - 1;
    exchange[x].fetch := exchange[x].fetch + 1;
    engine[e].request_ptr := 1 - engine[e].request_ptr;
    sh := shape(link_slot[s].d);
    send_request(s, 0);
    link_slot[s].unsent := sh = SPLIT;
    link_slot[s].cancel := false;
  end;
end;

-- LINK DOMAIN: SECOND REQUEST WHEN THE SLOT IS FREED

ruleset s: slot_t do
  rule "second request"
    link_slot[s].unsent
    & (slot_freed(s) | MUTANT = 13)
    & message_count < MQ
    & !cancel_owed()
  ==>
  begin
    send_request(s, 1);
    link_slot[s].unsent := false;
  end;
end;

-- LINK DOMAIN: FRAME_CANCEL, AHEAD OF EVERY OTHER MESSAGE

ruleset s: slot_t do
  rule "cancel sent"
    link_slot[s].cancel & message_count < MQ
  ==>
  var m: message_t;
  begin
    m.kind := M_CANCEL;
    m.d := link_slot[s].d;
    m.t := s*2;
    m.link_reset := false;
    m.fab_reset := false;
    push_message(m);
    link_slot[s].cancel := false;
  end;
end;

-- LINK DOMAIN: RELEASE POINTER, ONE GRAY STEP AT A TIME

ruleset e: engine_t do
  rule "release pointer crosses"
    engine[e].seen_count != release_count[e]
  ==>
  begin
    engine[e].seen_count := (engine[e].seen_count + 1) % 4;
  end;
end;

-- LINK DOMAIN: ENGINE

ruleset e: engine_t do
  rule "frame start"
    !engine[e].reading
    & engine[e].use_count != engine[e].seen_count
    & !port_busy()
  ==>
  var s: slot_t;
  var x: exch_t;
  begin
    s := read_slot(e);
    if !link_slot[s].busy then
      error "release of a slot that holds no request";
    end;
    x := link_slot[s].d.x;
    if link_slot[s].discard then
      clear_link_slot(s);
      undefine staging[s];
      engine[e].use_count := (engine[e].use_count + 1) % 4;
    else
      assert exchange[x].active "frame of an exchange that is not running";
      assert exchange[x].g = link_slot[s].d.g "frame of an earlier run";
      assert exchange[x].send = link_slot[s].d.k "frames of an exchange out of offset order";
      engine[e].reading := true;
      engine[e].rows := 0;
      engine[e].d := link_slot[s].d;
      clear_link_slot(s);
      on_wire := on_wire + 1;
    end;
  end;

  -- The engine reads the slot's row 0 first, wrapped tail included, and
  -- holds it for the frame's end.
  rule "engine reads a row"
    engine[e].reading & engine[e].rows < rows_of(shape(engine[e].d))
  ==>
  var s: slot_t;
  var row: row_t;
  var sh: shape_t;
  begin
    s := read_slot(e);
    sh := shape(engine[e].d);
    if MUTANT = 15 then
      row := 1 - engine[e].rows;
    else
      row := engine[e].rows;
    end;
    for h: half_t do
      if has_cell(sh, row, h) then
        assert !isundefined(staging[s][row][h].x) "slot released with bytes missing";
        assert same(staging[s][row][h], engine[e].d) "slot holds data of another frame";
      end;
    end;
    undefine staging[s][row];
    engine[e].rows := engine[e].rows + 1;
  end;

  rule "frame end"
    engine[e].reading & engine[e].rows = rows_of(shape(engine[e].d))
  ==>
  var x: exch_t;
  begin
    x := engine[e].d.x;
    assert exchange[x].active "frame ended for a stopped exchange";
    exchange[x].send := exchange[x].send + 1;
    if exchange[x].send = frames(x) then
      stop_exchange(x, F_DONE);
    end;
    stop_engine(e);
    engine[e].use_count := (engine[e].use_count + 1) % 4;
  end;

  -- The check can fail from the first row on. The rest of the slot is not
  -- read, so its read-out ends here.
  rule "frame end with failed PI check"
    engine[e].reading & engine[e].rows > 0 & pi_fails < PI_FAILS
  ==>
  var s: slot_t;
  var x: exch_t;
  begin
    pi_fails := pi_fails + 1;
    s := read_slot(e);
    x := engine[e].d.x;
    stop_exchange(x, F_PI_ERROR);
    for row: row_t do
      if row_unread(s, row) then
        undefine staging[s][row];
      end;
    end;
    for o: slot_t do
      if link_slot[o].busy & !link_slot[o].discard & link_slot[o].d.x = x
         & !(MUTANT = 17 & link_slot[o].unsent) then
        if link_slot[o].unsent then
          third_cancelled := true;
        end;
        link_slot[o].discard := true;
        if MUTANT != 18 then
          available := available + 1;
        end;
        if MUTANT != 20 then
          link_slot[o].unsent := false;
        end;
        link_slot[o].cancel := MUTANT != 19;
        if MUTANT = 8 then
          clear_link_slot(o);
        end;
      end;
    end;
    stop_engine(e);
    engine[e].use_count := (engine[e].use_count + 1) % 4;
  end;
end;

-- LINK DOMAIN: FINAL MESSAGES AND CREDIT

ruleset x: exch_t do
  rule "final message queued"
    exchange[x].final != F_NONE & !exchange[x].queued & message_count < MQ
    & (!cancel_owed() | MUTANT = 21)
  ==>
  var m: message_t;
  begin
    switch exchange[x].final
      case F_DONE: m.kind := M_DONE;
      case F_PI_ERROR: m.kind := M_PI_ERROR;
      else m.kind := M_STOPPED;
    end;
    m.d.x := x;
    m.d.k := 0;
    m.d.g := exchange[x].final_g;
    m.t := 0;
    m.link_reset := false;
    m.fab_reset := false;
    push_message(m);
    exchange[x].queued := true;
  end;
end;

rule "credit pulse"
  on_wire > 0
==>
begin
  on_wire := on_wire - 1;
  available := available + 1;
end;

-- LINK DOMAIN: CONFIGURATION FIFO

rule "configuration applied"
  config_count > 0
==>
var c: config_t;
begin
  c := config_fifo[0];
  pop_config();
  switch c.kind
    case C_START:
      if !exchange[c.x].active & (exchange[c.x].final = F_NONE | MUTANT = 7) then
        exchange[c.x].active := true;
        exchange[c.x].g := c.g;
        exchange[c.x].fetch := 0;
        exchange[c.x].send := 0;
        exchange[c.x].final := F_NONE;
        exchange[c.x].queued := false;
        undefine exchange[c.x].final_g;
      end;
    case C_CREDIT:
      assert reserved() = 0 & on_wire = 0 "credit loaded with frames outstanding";
      login := LOGIN;
      available := LOGIN;
    case C_ACK:
      if exchange[c.x].final = F_NONE then
        error "acknowledge of an exchange with no final message pending";
      end;
      exchange[c.x].final := F_NONE;
      exchange[c.x].queued := false;
      undefine exchange[c.x].final_g;
  end;
end;

-- FAB DOMAIN: FABRIC_OUT

rule "fabric_out sends RESET"
  reset_pending & dma_inbox_count < DQ
==>
var m: message_t;
begin
  m.kind := M_RESET;
  undefine m.d;
  undefine m.t;
  m.link_reset := reset_link_bit;
  m.fab_reset := reset_fab_bit;
  reset_pending := false;
  reset_link_bit := false;
  reset_fab_bit := false;
  push_dma(m);

  -- software side of the same message
  flush_wait := true;
  if m.link_reset then
    for x: exch_t do
      software[x].state := SW_IDLE;
      software[x].resend := false;
      software[x].repeat_ok := false;
    end;
    credit_due := true;
  else
    for x: exch_t do
      if software[x].state = SW_FINAL then
        software[x].repeat_ok := true;
      end;
      if software[x].state = SW_RUN then
        software[x].resend := true;
      end;
    end;
  end;
end;

-- The first request of a frame sets up the slot's descriptor with the
-- frame's whole length, and a second request only lets the DMA read the rest.
rule "fabric_out sends a frame request"
  !reset_pending & (!flushing | MUTANT = 1) & message_count > 0
  & message_fifo[0].kind = M_REQUEST & dma_inbox_count < DQ
==>
var m: message_t;
var s: slot_t;
begin
  m := message_fifo[0];
  pop_message();
  s := slot_of(m.t);
  if part_of(m.t) = 0 then
    if fab_slot[s].wait then
      error "frame request for a slot that still waits";
    end;
    clear_fab_slot(s);
    fab_slot[s].wait := true;
    fab_slot[s].d := m.d;
  else
    if !fab_slot[s].wait | !same(fab_slot[s].d, m.d) then
      error "second request for a slot that waits for another frame";
    end;
  end;
  push_dma(m);
end;

-- A cancel stops a slot that still waits: the tracker counts it full, so it
-- is released in order, and drops its partial words.
rule "fabric_out sends a FRAME_CANCEL"
  !reset_pending & !flushing & message_count > 0
  & message_fifo[0].kind = M_CANCEL & dma_inbox_count < DQ
==>
var m: message_t;
var s: slot_t;
begin
  m := message_fifo[0];
  pop_message();
  s := slot_of(m.t);
  if fab_slot[s].wait then
    assert same(fab_slot[s].d, m.d) "cancel for a slot that waits for another frame";
    if MUTANT != 23 then
      fab_slot[s].cells := cells_of(shape(m.d));
    end;
    for i: 0..PQ-1 do
      if partial[owner(s)][i].valid & MUTANT != 22 then
        if partial[owner(s)][i].s = s then
          clear_queue_entry(owner(s), i);
        end;
      end;
    end;
  end;
  push_dma(m);
end;

rule "fabric_out sends a final message"
  !reset_pending & (!flushing | MUTANT = 1) & message_count > 0
  & message_fifo[0].kind != M_REQUEST & message_fifo[0].kind != M_CANCEL
  & config_count < CQ
==>
var m: message_t;
var c: config_t;
var x: exch_t;
begin
  m := message_fifo[0];
  pop_message();
  x := m.d.x;
  assert !exists s: slot_t do link_slot[s].cancel & link_slot[s].d.x = x end
    "final message ahead of a FRAME_CANCEL of its exchange";
  c.kind := C_ACK;
  c.x := x;
  c.g := m.d.g;
  push_config(c);

  -- software receives it
  switch software[x].state
    case SW_IDLE:
      error "final message for an exchange that software did not start";
    case SW_RUN:
      assert software[x].g = m.d.g "final message of an earlier run";
      software[x].state := SW_FINAL;
      software[x].repeat_ok := false;
      software[x].resend := false;
    case SW_FINAL:
      assert software[x].repeat_ok "final message twice without a fab reset";
      assert software[x].g = m.d.g "final message of an earlier run";
      software[x].repeat_ok := false;
      repeated := true;
  end;
end;

-- FAB DOMAIN: TRACKER

ruleset e: engine_t do
  rule "slot released"
    fab_slot[e*2 + release_count[e] % 2].wait
    & (fab_slot[e*2 + release_count[e] % 2].cells = cells_of(shape(fab_slot[e*2 + release_count[e] % 2].d))
       | (MUTANT = 16 & fab_slot[e*2 + release_count[e] % 2].cells = 1
          & shape(fab_slot[e*2 + release_count[e] % 2].d) = SPLIT))
  ==>
  begin
    clear_fab_slot(e*2 + release_count[e] % 2);
    release_count[e] := (release_count[e] + 1) % 4;
  end;

  rule "slot released out of order"
    MUTANT = 2
    & fab_slot[e*2 + 1 - release_count[e] % 2].wait
    & fab_slot[e*2 + 1 - release_count[e] % 2].cells = cells_of(shape(fab_slot[e*2 + 1 - release_count[e] % 2].d))
  ==>
  begin
    clear_fab_slot(e*2 + 1 - release_count[e] % 2);
    release_count[e] := (release_count[e] + 1) % 4;
  end;
end;

-- FAB DOMAIN: PARTIAL-WORD QUEUE DRAIN

ruleset e: engine_t; i: 0..PQ-1 do
  rule "partial word written"
    partial[e][i].valid
  ==>
  begin
    for h: half_t do
      if partial[e][i].mask[h] then
        write_half(partial[e][i].s, partial[e][i].row, h, partial[e][i].d[h]);
      end;
    end;
    clear_queue_entry(e, i);
  end;
end;

-- DMA

rule "DMA takes a message"
  dma_inbox_count > 0
==>
var m: message_t;
begin
  m := dma_inbox[0];
  pop_dma();
  if m.kind = M_RESET then
    if MUTANT != 11 then
      for t: tag_t do
        held[t].valid := false;
        undefine held[t].d;
      end;
    end;
    flush_due := true;
  elsif m.kind = M_CANCEL then
    for p: part_t do
      held[m.t + p].valid := false;
      undefine held[m.t + p].d;
      if in_flight[m.t + p].beat[0] | in_flight[m.t + p].beat[1] then
        in_flight[m.t + p].cancelled := true;
      end;
    end;
  else
    if held[m.t].valid then
      error "frame request for an id that the DMA still holds";
    end;
    held[m.t].valid := true;
    held[m.t].d := m.d;
  end;
end;

rule "DMA sends flush done"
  flush_due
==>
begin
  flush_due := false;
  flushing := false;
  flush_wait := false;
end;

-- The DMA writes a tag only when no beat of its earlier read is still coming.
ruleset t: tag_t; aligned: boolean do
  rule "DMA writes the tag and issues the read"
    held[t].valid & !in_flight[t].beat[0] & !in_flight[t].beat[1]
    & (aligned | UNALIGNED)
  ==>
  begin
    if !flushing | MUTANT = 10 then
      tag[t].valid := true;
      tag[t].d := held[t].d;
      tag[t].aligned := aligned;
    end;
    in_flight[t].beat[0] := true;
    in_flight[t].beat[1] := beats_of(shape(held[t].d), part_of(t)) = 2;
    in_flight[t].d := held[t].d;
    held[t].valid := false;
    undefine held[t].d;
  end;
end;

-- FAB DOMAIN: COMPLETION BEATS, ANY ORDER

ruleset t: tag_t; b: beat_t do
  rule "completion beat"
    in_flight[t].beat[b] & beat_fits(t, b)
  ==>
  var d: data_t;
  var s: 0..2*NE;
  var sh: shape_t;
  begin
    d := in_flight[t].d;
    in_flight[t].beat[b] := false;

    s := beat_slot(t);
    if s != 2*NE then
      sh := shape(tag[t].d);
      for row: row_t do
        for h: half_t do
          if beat_has(sh, part_of(t), b, row, h) then
            if !tag[t].aligned & beat_queues(sh, part_of(t), b, row, h) then
              queue_put(s, row, h, d);
            else
              write_half(s, row, h, d);
            end;
          end;
        end;
      end;
    end;

    -- A tag whose read has ended is never used again before its next write.
    if !in_flight[t].beat[0] & !in_flight[t].beat[1] then
      undefine in_flight[t].d;
      in_flight[t].cancelled := false;
      tag[t].valid := false;
      undefine tag[t].d;
      undefine tag[t].aligned;
    end;
  end;
end;

-- SOFTWARE

-- A register write that arrives during a flush is dropped, since software sent it before it knew of the reset.
procedure software_write(c: config_t);
begin
  if !flushing | MUTANT = 9 then
    push_config(c);
  end;
end;

-- The DMA has a FRAME_CANCEL of the exchange to take, or a cancelled read
-- of it still delivering beats
function cancel_pending_at_host(x: exch_t): boolean;
begin
  return exists t: tag_t do
           (in_flight[t].beat[0] | in_flight[t].beat[1]) & in_flight[t].cancelled & in_flight[t].d.x = x
         end
         | exists i: 0..DQ-1 do
             i < dma_inbox_count & dma_inbox[i].kind = M_CANCEL & dma_inbox[i].d.x = x
           end;
end;

-- Software starts an exchange again only after reading its final message as
-- confirmed. Beats of a cancelled read still carry a valid tag with the
-- exchange and offset of a frame that the new run requests again, so the
-- host also waits until the DMA has taken the exchange's FRAME_CANCELs and
-- delivered every beat of the reads that they cancel.
ruleset x: exch_t do
  rule "software starts an exchange"
    software[x].state != SW_RUN
    & software[x].starts < RUNS
    & !credit_due
    & !flush_wait
    & config_count < CQ
    & (exchange[x].final = F_NONE | MUTANT = 6)
    & (!cancel_pending_at_host(x) | MUTANT = 24)
  ==>
  var c: config_t;
  begin
    software[x].g := software[x].starts;
    software[x].starts := software[x].starts + 1;
    software[x].state := SW_RUN;
    software[x].repeat_ok := false;
    software[x].resend := false;
    c.kind := C_START;
    c.x := x;
    c.g := software[x].g;
    software_write(c);
  end;

  rule "software repeats a start after a fab reset"
    software[x].resend & !flush_wait & config_count < CQ
  ==>
  var c: config_t;
  begin
    software[x].resend := false;
    c.kind := C_START;
    c.x := x;
    c.g := software[x].g;
    software_write(c);
  end;
end;

rule "software loads the credit"
  credit_due & !flush_wait & config_count < CQ
==>
var c: config_t;
begin
  credit_due := false;
  c.kind := C_CREDIT;
  undefine c.x;
  undefine c.g;
  software_write(c);
end;

-- RESETS

rule "link reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_link_side();
  clear_fab_side();
  reset_link_bit := true;
end;

rule "fab reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  sweep_link_side();
  clear_fab_side();
  reset_fab_bit := true;
end;

rule "link and fab reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_link_side();
  clear_fab_side();
  reset_link_bit := true;
  reset_fab_bit := true;
end;

-- END OF TRAFFIC

rule "all runs ended"
  forall x: exch_t do software[x].state != SW_RUN end
==>
begin
end;

-- INVARIANTS

cover "final message repeated after a fab reset" repeated;

cover "three frames of one exchange in one engine" exists e: engine_t do engine[e].reading & forall h: half_t do link_slot[e*2 + h].busy & link_slot[e*2 + h].d.x = engine[e].d.x end end;

cover "first request written while the slot is read"
  exists s: slot_t do
    fab_slot[s].wait & fab_slot[s].cells > 0
    & engine[owner(s)].reading & read_slot(owner(s)) = s
  end;

cover "failed check cancels a frame with its second request unsent" third_cancelled;

cover "beat held by a full partial-word queue" exists t: tag_t do exists b: beat_t do in_flight[t].beat[b] & !beat_fits(t, b) end end;

cover "every run of both exchanges ends"
  forall x: exch_t do software[x].starts = RUNS & software[x].state = SW_FINAL end;

cover "beat of a cancelled read finds no slot" exists t: tag_t do (in_flight[t].beat[0] | in_flight[t].beat[1]) & tag[t].valid & beat_slot(t) = 2*NE end;

cover "old beat dropped after a reset" resets > 0 & exists t: tag_t do (in_flight[t].beat[0] | in_flight[t].beat[1]) & !tag[t].valid end;

invariant "credit conserved"
  login = available + reserved() + on_wire;

invariant "credit never above login"
  reserved() + on_wire <= login;

invariant "fetch state matches send state and frames in flight"
  forall x: exch_t do
    exchange[x].active -> exchange[x].fetch = exchange[x].send + frames_of(x)
  end;

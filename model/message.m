const
  NX: 2;        -- exchanges
  NE: 1;        -- engines, two slots each
  NF: 2;        -- frames of an exchange
  LOGIN: 2;     -- login credit of the one port
  MQ: 2;        -- message FIFO, link to fab
  CQ: 2;        -- configuration FIFO, fab to link
  DQ: 3;        -- messages received by the DMA, not yet acted on
  PQ: 1;        -- partial-word queue entries per engine
  RUNS: 2;      -- starts of each exchange
  RESETS: 1;    -- reset events of any kind
  PI_FAILS: 1;  -- frames ended by a failed PI check

  -- 0 is the design, and each other value breaks one rule and must fail
  MUTANT: 0;

type
  exch_t: 0..NX-1;
  frame_t: 0..NF-1;
  count_t: 0..NF;
  gen_t: 0..RUNS-1;
  engine_t: 0..NE-1;
  request_t: 0..2*NE-1;  -- request id, engine times two plus slot, also the host tag
  word_t: 0..1;
  half_t: 0..1;
  beat_t: 0..1;
  ptr_t: 0..3;
  credit_t: 0..LOGIN;
  bytes_t: 0..4;

  data_t: record
    x: exch_t;
    k: frame_t;
    g: gen_t;
  end;

  kind_t: enum { M_REQUEST, M_DONE, M_PI_ERROR, M_STOPPED, M_RESET };
  message_t: record
    kind: kind_t;
    d: data_t;
    r: request_t;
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
    r: request_t;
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
  link_slot: array[request_t] of record
    busy: boolean;
    discard: boolean;
    sof: boolean;
    d: data_t;
  end;
  engine: array[engine_t] of record
    request_ptr: half_t;
    use_count: ptr_t;
    seen_count: ptr_t;
    sending: boolean;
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
  fab_slot: array[request_t] of record
    wait: boolean;
    d: data_t;
    bytes: bytes_t;
  end;
  staging: array[request_t] of array[word_t] of array[half_t] of data_t;
  release_count: array[engine_t] of ptr_t;
  partial: array[engine_t] of array[0..PQ-1] of queue_entry_t;
  tag: array[request_t] of record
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
  held: array[request_t] of record
    valid: boolean;
    d: data_t;
  end;
  in_flight: array[request_t] of record
    beat: array[beat_t] of boolean;
    aligned: boolean;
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

-- HELPERS

function owner(r: request_t): engine_t;
begin
  return r / 2;
end;

function same(a: data_t; b: data_t): boolean;
begin
  return a.x = b.x & a.k = b.k & a.g = b.g;
end;

function reserved(): credit_t;
var n: credit_t;
begin
  n := 0;
  for r: request_t do
    if link_slot[r].busy & !link_slot[r].discard & !link_slot[r].sof then
      n := n + 1;
    end;
  end;
  return n;
end;

function frames_of(x: exch_t): 0..2*NE;
var n: 0..2*NE;
begin
  n := 0;
  for r: request_t do
    if link_slot[r].busy & !link_slot[r].discard & link_slot[r].d.x = x then
      n := n + 1;
    end;
  end;
  return n;
end;

function port_busy(): boolean;
begin
  return exists e: engine_t do engine[e].sending end;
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

procedure clear_link_slot(r: request_t);
begin
  link_slot[r].busy := false;
  link_slot[r].discard := false;
  link_slot[r].sof := false;
  undefine link_slot[r].d;
end;

procedure clear_fab_slot(r: request_t);
begin
  fab_slot[r].wait := false;
  fab_slot[r].bytes := 0;
  undefine fab_slot[r].d;
end;

-- Write one half word into staging and count its bytes.
procedure write_half(r: request_t; w: word_t; h: half_t; d: data_t);
begin
  if !fab_slot[r].wait then
    error "write to a slot that waits for no bytes";
  end;
  assert isundefined(staging[r][w][h].x) "byte written twice in one slot";
  assert same(d, fab_slot[r].d) "old data written into a slot";
  staging[r][w][h] := d;
  fab_slot[r].bytes := fab_slot[r].bytes + 1;
end;

-- Slot that waits for the bytes of a tag, or 2*NE for none
function beat_slot(r: request_t): 0..2*NE;
begin
  if tag[r].valid then
    for t: request_t do
      if fab_slot[t].wait & fab_slot[t].d.x = tag[r].d.x & fab_slot[t].d.k = tag[r].d.k then
        return t;
      end;
    end;
  end;
  return 2*NE;
end;

-- Can the partial half of a beat go into its engine's queue?
function queue_takes(s: request_t): boolean;
var e: engine_t;
begin
  e := owner(s);
  return exists i: 0..PQ-1 do
           !partial[e][i].valid | partial[e][i].r = s
         end;
end;

function beat_fits(r: request_t): boolean;
var s: 0..2*NE;
begin
  s := beat_slot(r);
  if s = 2*NE | tag[r].aligned then
    return true;
  end;
  return queue_takes(s);
end;

procedure queue_put(r: request_t; h: half_t; d: data_t);
var e: engine_t;
var done: boolean;
begin
  e := owner(r);
  done := false;
  for i: 0..PQ-1 do
    if !done & partial[e][i].valid & partial[e][i].r = r then
      assert !partial[e][i].mask[h] "partial half queued twice";
      partial[e][i].mask[h] := true;
      partial[e][i].d[h] := d;
      done := true;
    end;
  end;
  for i: 0..PQ-1 do
    if !done & !partial[e][i].valid then
      partial[e][i].valid := true;
      partial[e][i].r := r;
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
  undefine partial[e][i].r;
  undefine partial[e][i].mask;
  undefine partial[e][i].d;
end;

-- Fab side state cleared by either reset.
procedure clear_fab_side();
begin
  for r: request_t do
    clear_fab_slot(r);
    undefine staging[r];
    tag[r].valid := false;
    undefine tag[r].d;
    undefine tag[r].aligned;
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

-- Link side sweep when the fab reset is seen.
procedure sweep_link_side();
var x: exch_t;
begin
  for r: request_t do
    if link_slot[r].busy then
      x := link_slot[r].d.x;
      if !link_slot[r].discard then
        if exchange[x].active then
          exchange[x].active := false;
          exchange[x].final := F_STOPPED;
          exchange[x].final_g := exchange[x].g;
        end;
        if !link_slot[r].sof & MUTANT != 4 then
          available := available + 1;
        end;
      end;
      clear_link_slot(r);
    end;
  end;
  for e: engine_t do
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
    engine[e].sending := false;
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
  for r: request_t do
    clear_link_slot(r);
  end;
  for e: engine_t do
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
    engine[e].sending := false;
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
  for r: request_t do
    clear_link_slot(r);
    clear_fab_slot(r);
    tag[r].valid := false;
    held[r].valid := false;
    in_flight[r].beat[0] := false;
    in_flight[r].beat[1] := false;
  end;
  for e: engine_t do
    engine[e].request_ptr := 0;
    engine[e].use_count := 0;
    engine[e].seen_count := 0;
    engine[e].sending := false;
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
end;

-- LINK DOMAIN: FRAME PLANNING

ruleset x: exch_t; e: engine_t do
  rule "plan frame"
    exchange[x].active
    & exchange[x].fetch < NF
    & available > 0
    & message_count < MQ
    & !link_slot[e*2 + engine[e].request_ptr].busy
    & (frames_of(x) = 0
       | exists r: request_t do
           link_slot[r].busy & !link_slot[r].discard & link_slot[r].d.x = x & owner(r) = e
         end)
  ==>
  var r: request_t;
  var m: message_t;
  begin
    r := e*2 + engine[e].request_ptr;
    link_slot[r].busy := true;
    link_slot[r].discard := false;
    link_slot[r].sof := false;
    link_slot[r].d.x := x;
    link_slot[r].d.k := exchange[x].fetch;
    link_slot[r].d.g := exchange[x].g;
    available := available - 1;
    exchange[x].fetch := exchange[x].fetch + 1;
    engine[e].request_ptr := 1 - engine[e].request_ptr;
    m.kind := M_REQUEST;
    m.d := link_slot[r].d;
    m.r := r;
    m.link_reset := false;
    m.fab_reset := false;
    push_message(m);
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
    !engine[e].sending
    & engine[e].use_count != engine[e].seen_count
    & !port_busy()
  ==>
  var r: request_t;
  var x: exch_t;
  begin
    r := e*2 + engine[e].use_count % 2;
    if !link_slot[r].busy then
      error "release of a slot that holds no request";
    end;
    x := link_slot[r].d.x;
    if link_slot[r].discard then
      clear_link_slot(r);
      engine[e].use_count := (engine[e].use_count + 1) % 4;
    else
      assert exchange[x].active & exchange[x].g = link_slot[r].d.g "frame of an exchange that is not running";
      assert exchange[x].send = link_slot[r].d.k "frames of an exchange out of offset order";
      for w: word_t do
        for h: half_t do
          assert !isundefined(staging[r][w][h].x) "slot released with bytes missing";
          assert same(staging[r][w][h], link_slot[r].d) "slot holds data of another frame";
        end;
      end;
      link_slot[r].sof := true;
      on_wire := on_wire + 1;
      engine[e].sending := true;
    end;
  end;

  rule "frame end"
    engine[e].sending
  ==>
  var r: request_t;
  var x: exch_t;
  begin
    r := e*2 + engine[e].use_count % 2;
    x := link_slot[r].d.x;
    exchange[x].send := exchange[x].send + 1;
    if exchange[x].send = NF then
      exchange[x].active := false;
      exchange[x].final := F_DONE;
      exchange[x].final_g := exchange[x].g;
    end;
    clear_link_slot(r);
    engine[e].use_count := (engine[e].use_count + 1) % 4;
    engine[e].sending := false;
  end;

  rule "frame end with failed PI check"
    engine[e].sending & pi_fails < PI_FAILS
  ==>
  var r: request_t;
  var x: exch_t;
  begin
    pi_fails := pi_fails + 1;
    r := e*2 + engine[e].use_count % 2;
    x := link_slot[r].d.x;
    exchange[x].active := false;
    exchange[x].final := F_PI_ERROR;
    exchange[x].final_g := exchange[x].g;
    clear_link_slot(r);
    for o: request_t do
      if link_slot[o].busy & !link_slot[o].discard & link_slot[o].d.x = x then
        link_slot[o].discard := true;
        available := available + 1;
        if MUTANT = 8 then
          clear_link_slot(o);
        end;
      end;
    end;
    engine[e].use_count := (engine[e].use_count + 1) % 4;
    engine[e].sending := false;
  end;
end;

-- LINK DOMAIN: FINAL MESSAGES AND CREDIT

ruleset x: exch_t do
  rule "final message queued"
    exchange[x].final != F_NONE & !exchange[x].queued & message_count < MQ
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
    m.r := 0;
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
  undefine m.r;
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

rule "fabric_out sends a frame request"
  !reset_pending & (!flushing | MUTANT = 1) & message_count > 0
  & message_fifo[0].kind = M_REQUEST & dma_inbox_count < DQ
==>
var m: message_t;
begin
  m := message_fifo[0];
  pop_message();
  if fab_slot[m.r].wait then
    error "frame request for a slot that still waits";
  end;
  fab_slot[m.r].wait := true;
  fab_slot[m.r].d := m.d;
  fab_slot[m.r].bytes := 0;
  undefine staging[m.r];
  push_dma(m);
end;

rule "fabric_out sends a final message"
  !reset_pending & (!flushing | MUTANT = 1) & message_count > 0
  & message_fifo[0].kind != M_REQUEST & config_count < CQ
==>
var m: message_t;
var c: config_t;
var x: exch_t;
begin
  m := message_fifo[0];
  pop_message();
  x := m.d.x;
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
    & fab_slot[e*2 + release_count[e] % 2].bytes = 4
  ==>
  begin
    fab_slot[e*2 + release_count[e] % 2].wait := false;
    release_count[e] := (release_count[e] + 1) % 4;
  end;

  rule "slot released out of order"
    MUTANT = 2
    & fab_slot[e*2 + 1 - release_count[e] % 2].wait
    & fab_slot[e*2 + 1 - release_count[e] % 2].bytes = 4
  ==>
  begin
    fab_slot[e*2 + 1 - release_count[e] % 2].wait := false;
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
        write_half(partial[e][i].r, 1, h, partial[e][i].d[h]);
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
      for r: request_t do
        held[r].valid := false;
        undefine held[r].d;
      end;
    end;
    flush_due := true;
  else
    if held[m.r].valid then
      error "frame request for an id that the DMA still holds";
    end;
    held[m.r].valid := true;
    held[m.r].d := m.d;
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
ruleset r: request_t; aligned: boolean do
  rule "DMA writes the tag and issues the read"
    held[r].valid & !in_flight[r].beat[0] & !in_flight[r].beat[1]
  ==>
  begin
    if !flushing | MUTANT = 10 then
      tag[r].valid := true;
      tag[r].d := held[r].d;
      tag[r].aligned := aligned;
    end;
    in_flight[r].beat[0] := true;
    in_flight[r].beat[1] := true;
    in_flight[r].aligned := aligned;
    in_flight[r].d := held[r].d;
    held[r].valid := false;
    undefine held[r].d;
  end;
end;

-- FAB DOMAIN: COMPLETION BEATS, ANY ORDER

ruleset r: request_t; b: beat_t do
  rule "completion beat"
    in_flight[r].beat[b] & beat_fits(r)
  ==>
  var d: data_t;
  var s: 0..2*NE;
  begin
    d := in_flight[r].d;
    in_flight[r].beat[b] := false;
    if !in_flight[r].beat[0] & !in_flight[r].beat[1] then
      undefine in_flight[r].d;
      undefine in_flight[r].aligned;
    end;

    s := beat_slot(r);
    if s != 2*NE then
      if tag[r].aligned then
        write_half(s, b, 0, d);
        write_half(s, b, 1, d);
      elsif b = 0 then
        write_half(s, 0, 0, d);
        write_half(s, 0, 1, d);
        queue_put(s, 0, d);
      else
        queue_put(s, 1, d);
      end;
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

-- Software starts an exchange again only after reading its final message as confirmed.
ruleset x: exch_t do
  rule "software starts an exchange"
    software[x].state != SW_RUN
    & software[x].starts < RUNS
    & !credit_due
    & !flush_wait
    & config_count < CQ
    & (exchange[x].final = F_NONE | MUTANT = 6)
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

cover "final message repeated after a fab reset"
  repeated;

cover "frame discarded after a failed PI check"
  exists r: request_t do link_slot[r].busy & link_slot[r].discard end;

cover "beat held by a full partial-word queue"
  exists r: request_t do (in_flight[r].beat[0] | in_flight[r].beat[1]) & !beat_fits(r) end;

cover "every run of both exchanges ends"
  forall x: exch_t do software[x].starts = RUNS & software[x].state = SW_FINAL end;

cover "old beat dropped after a reset"
  resets > 0 & exists r: request_t do (in_flight[r].beat[0] | in_flight[r].beat[1]) & !tag[r].valid end;

invariant "credit conserved"
  login = available + reserved() + on_wire;

invariant "credit never above login"
  reserved() + on_wire <= login;

invariant "fetch state matches send state and frames in flight"
  forall x: exch_t do
    exchange[x].active -> exchange[x].fetch = exchange[x].send + frames_of(x)
  end;

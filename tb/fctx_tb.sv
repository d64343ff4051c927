`timescale 1ns/1ps

module fctx_tb;

  import fctx_ref_pkg::*;

  // RUN SETTINGS
  string test_name;
  int seed;
  int link_period_ps;
  int fab_period_ps;
  int error_count;
  int figure_intake_x100;

  // CLOCKS AND RESETS
  logic link_clk;
  logic fab_clk;
  logic scan_clk;
  logic link_rst_n;
  logic fab_rst_n;

  // FC-1 PORTS
  logic [63:0] tx_data [4];
  logic [7:0] tx_ctrl [4];
  logic tx_valid [4];
  logic tx_ready [4];
  logic tx_credit [4];

  // FABRIC LINK
  logic fabric_in_valid;
  logic [1:0] fabric_in_kind;
  logic [7:0] fabric_in_tag;
  logic [6:0] fabric_in_beat;
  logic [255:0] fabric_in_data;
  logic fabric_in_ready;
  logic fabric_out_valid;
  logic [127:0] fabric_out_data;
  logic fabric_out_ready;

  // TEST PORTS
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic test_capture_link;
  logic test_capture_fab;

  fctx dut (
    .link_clk(link_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .link_rst_n(link_rst_n),
    .fab_rst_n(fab_rst_n),
    .fc0_tx_data(tx_data[0]),
    .fc0_tx_ctrl(tx_ctrl[0]),
    .fc0_tx_valid(tx_valid[0]),
    .fc0_tx_ready(tx_ready[0]),
    .fc0_tx_credit(tx_credit[0]),
    .fc1_tx_data(tx_data[1]),
    .fc1_tx_ctrl(tx_ctrl[1]),
    .fc1_tx_valid(tx_valid[1]),
    .fc1_tx_ready(tx_ready[1]),
    .fc1_tx_credit(tx_credit[1]),
    .fc2_tx_data(tx_data[2]),
    .fc2_tx_ctrl(tx_ctrl[2]),
    .fc2_tx_valid(tx_valid[2]),
    .fc2_tx_ready(tx_ready[2]),
    .fc2_tx_credit(tx_credit[2]),
    .fc3_tx_data(tx_data[3]),
    .fc3_tx_ctrl(tx_ctrl[3]),
    .fc3_tx_valid(tx_valid[3]),
    .fc3_tx_ready(tx_ready[3]),
    .fc3_tx_credit(tx_credit[3]),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_kind(fabric_in_kind),
    .fabric_in_tag(fabric_in_tag),
    .fabric_in_beat(fabric_in_beat),
    .fabric_in_data(fabric_in_data),
    .fabric_in_ready(fabric_in_ready),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_data(fabric_out_data),
    .fabric_out_ready(fabric_out_ready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .test_capture_link(test_capture_link),
    .test_capture_fab(test_capture_fab)
  );

  // ERRORS
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    if (error_count == 40)
      $display("BENCH FAIL: further failures not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  // BENCH EXCHANGE
  class bench_exchange extends exchange_model;
    int uid;
    bit started;                 // start packet accepted
    bit closed;                  // nothing more expected
    int requests_seen;           // frames with their first request
    int request_messages;        // FRAME_REQUEST messages
    int piece_break;             // source bytes from here lie in a second host buffer
    int piece_host;              // host address of that buffer
    int hold_frame;              // reads of this frame start at once and wait for its FRAME_CANCEL
    int hold_percent;            // share of those reads' beats sent before the FRAME_CANCEL
    bit cancelled_reads;         // a completion of a cancelled read was accepted
    int part2_due [int];         // frame with its first part seen, to its request id
    longint cancel_cycle [int];  // cancelled frame, to the fab cycle of its FRAME_CANCEL
    realtime first_request_time [int];
    realtime part2_time [int];
    realtime abort_time;         // EOFa of the failed frame at the sink
    int wire_frames;
    bit aborted;                 // a frame ended with EOFa
    bit reset_abort;             // that EOFa came from a fab reset
    int final_count;
    int final_kind;
    int final_reason;
    int final_epoch;             // fab reset count when the final message came
    bit reset_hit;               // a fab reset came while it was active
    bit link_killed;
    bit stop_sent;
    bit drop_tolerant;           // a discard may leave requested frames unsent
    bit open_counted;
    int started_frames;          // frames whose header reached the sink
    int request_ids [$];
    longint last_sof_cycle;
    longint last_beat_link_cycle = -1;  // link cycle of its last completion beat taken
    realtime last_sof_time;
    realtime final_time;
    longint reset_hit_fab_cycle;
    longint reset_hit_link_cycle;
    longint last_request_fab_cycle;
    int closed_generation;
    bit confirm_checked;         // EXCHANGE read back after its final message
    bit setting_up;              // setup sent, its start not yet seen to take effect
  endclass

  // HOST READ
  class host_read;
    bit cancelled;               // its frame's FRAME_CANCEL has come
    bit hold_for_cancel;         // beats past hold_beats wait for the FRAME_CANCEL
    int hold_beats;
    bit loose;                   // released without a FRAME_CANCEL; its beats may or may not drop
    bit early;                   // part 2 range read before its request, with wrong data
    bench_exchange exchange;
    int request_index;
    int request_id;
    int offset;
    int length;
    int lane;
    int beats;
    int tag;
    int order [$];
    int next;
    bit tag_sent;
    bit held;
    bit stale;
    int limit;                   // beats that may be sent for now
    int overrun;                 // bytes past its frame request's end
    longint ready_cycle;
  endclass

  // INBOUND BEAT
  class inbound_beat;
    logic [1:0] kind;
    logic [7:0] tag;
    logic [6:0] beat;
    logic [255:0] data;
    host_read read;              // null for a configuration packet
    int read_beat;               // -1 for the tag write
    bench_exchange setup;        // exchange whose setup this packet belongs to
    bit is_start;
    bit is_flush;
    bit is_tag_write;
    longint accept_cycle;        // fab cycle in which it was taken, -1 before
  endclass

  // EXPECTED ERROR MESSAGE
  class expected_error;
    int code;
    int detail;
    bit required;
  endclass

  // MODEL STATE
  bench_exchange exchange_by_number [int];
  bench_exchange exchange_by_ox [int];
  bench_exchange all_exchanges [$];
  int next_uid;
  int next_number;
  int open_count [4];
  int drain_generation;
  int port_sid [4];
  int port_frame [4];
  int port_login [4];
  int sink_credit_delay [4];
  int ready_mode [4];            // 0 always, 1 line rate, 2 random, 3 long stalls
  int ready_percent [4];
  int ready_accumulator [4];
  int out_ready_percent;
  bit out_stalls;                // fabric_out_ready also low for long stretches
  int out_stall_left;
  bit out_hold;                  // fabric_out_ready held low by a test
  bit out_sparse;                // fabric_out_ready high 1 or 2 cycles in every 100 to 400
  int out_sparse_position;
  int out_sparse_period;
  int out_sparse_high;

  // RESET STATE
  int fab_reset_epoch;
  int link_reset_epoch;
  bit pending_link_reset;
  bit pending_fab_reset;
  bit waiting_reset_message;
  bit flushing;                  // from a reset until flush done is accepted
  bit reset_message_seen;        // RESET seen, flush done not yet accepted
  longint reset_assert_fab_cycle;
  longint reset_assert_link_cycle;
  longint fab_reset_assert_link_cycle;
  bit auto_flush;
  int reset_messages;
  int last_reset_bits;
  bit both_reset_check;
  bit in_fab_reset;
  bit in_link_reset;
  bit ever_reset;

  // FABRIC SIDE STATE
  longint fab_cycle;
  inbound_beat config_queue [$];
  inbound_beat current_beat;
  inbound_beat returned_beats [$];
  bit preempt_for_config;
  logic sample_in_ready;
  logic sample_in_valid;
  logic sample_out_valid;
  logic [127:0] sample_out_data;
  logic sample_out_ready;
  int next_cookie;
  logic [63:0] read_results [int];
  int read_addresses [int];
  expected_error expected_errors [$];
  longint flush_accept_cycle;
  int tag_writes_in_flush;
  bench_exchange setup_checks [int];  // EXCHANGE read after a fab reset, by cookie
  int setups_repeated;

  // DMA STATE
  host_read waiting_reads [$];
  host_read active_reads [$];
  host_read held_reads [$];
  bit tag_busy [256];
  int tag_pointer;
  int dma_latency;
  int dma_interleave;
  int dma_order_mode;            // 0 in order, 1 reversed, 2 window shuffle, 3 full shuffle
  int dma_window;
  int dma_split;
  bit dma_hold_next;
  bit dma_early_next;
  bit dma_hold_stale;
  int dma_round_robin;
  bit dma_pair_engine;            // interleave only the two slots of one engine
  int dma_overrun_percent;       // reads that run past their request's end
  int request_busy [16];         // request id to undelivered read count
  bench_exchange request_owner [16];
  int request_frame [16];         // frame index of the last request per id
  longint stale_beats_after_flush;
  bit stale_counting;

  // ENGINE BINDING
  // Frames requested and not yet ended on the wire or cancelled, by port.
  bench_exchange bound_exchange [4][$];
  int bound_frame [4][$];
  int bound_engine [4][$];

  // STATISTICS
  longint stat_cycles;
  longint stat_accepted;
  longint stat_completions;
  longint stat_presented;
  longint stat_bytes_delivered;
  bit stat_window;
  longint window_cycles;
  longint window_accepted;
  longint window_completions;
  longint window_valid;
  longint window_completions_offered;
  longint total_completions;
  longint source_bytes_delivered;
  longint frames_checked;
  longint frames_on_port [4];
  longint words_on_port [4];
  longint link_cycle;
  longint messages_seen;
  logic [127:0] message_log [$];  // messages taken while a case logs them
  bit message_logging;
  longint last_progress_cycle;
  longint event_request_cycle;
  longint event_last_beat_cycle;
  longint event_sof_link_cycle;

  // SINK STATE
  int sink_in_frame [4];
  logic [63:0] sink_words [4][$];
  logic [7:0] sink_controls [4][$];
  longint sink_sof_cycle [4];
  realtime sink_sof_time [4];
  bit gap_reported [4];
  bit verbose;
  int sink_outstanding [4];
  longint credit_due [4][$];
  bit credit_pulsed [4];
  logic sample_tx_valid [4];
  logic [63:0] sample_tx_data [4];
  logic [7:0] sample_tx_ctrl [4];
  logic sample_tx_ready [4];

  // TRAFFIC STATE
  bit traffic_on;
  bit traffic_hold;
  int traffic_per_port;
  longint traffic_budget_bytes;
  longint traffic_created_bytes;
  int traffic_profile;
  int traffic_sectors_512;
  int traffic_sectors_4k;
  int traffic_misalign;

  // SPLIT REQUESTS AND SCATTER-GATHER
  int split_minimum;
  int split_cut;
  int dma_realign_percent;       // pieces after a request's first at another host alignment
  int dma_piece_lane;            // lane of the next read, or -1 for the exchange's alignment
  longint cancelled_beats;       // completions of cancelled reads accepted
  longint cancels_total;         // FRAME_CANCEL messages
  bench_exchange part2_owner [16];  // request id with a part 2 still to come
  longint slot_drops;            // completions of cancelled or early reads that no slot can wait for
  longint early_beats;           // completions of early reads taken
  longint slot_drops_unsure;     // cancelled completions taken while the cancel may still be on its way
  host_read recent_reads [$];    // reads of the last seven beats taken, null for a configuration packet
  logic [15:0] drops_mark;       // FAB_DROPS [31:16] at the last phase end
  bit drops_mark_valid;
  int drops_mark_fab_epoch;
  int drops_mark_link_epoch;
  longint realigned_reads;       // reads at another alignment than their slot's first
  bit fault_piece_byte;          // fault switch: the DMA flips the first byte of a second host buffer
  longint requests_total;        // FRAME_REQUEST messages of every exchange
  int last_request_id;
  int last_request_part;
  int traffic_mode_shift;

  // CAPTURE STATE
  bit capture_request;           // the link loop enters capture mode at its next edge
  bit capture_exit;              // the link loop leaves capture mode at its next edge
  bit capture_on;
  int capture_moves [4];         // output words taken at capture pulses
  bit fabric_pause;              // no fabric handshake while the fab clock may be gated

  // CLOCKS
  initial begin
    link_clk = 1'b0;
    wait (link_period_ps > 0);
    #(($urandom % 600) * 1ps);
    forever begin
      #((link_period_ps / 2) * 1ps);
      link_clk = ~link_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (fab_period_ps > 0);
    #(($urandom % 900) * 1ps);
    forever begin
      #((fab_period_ps / 2) * 1ps);
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5ns;
      scan_clk = ~scan_clk;
    end
  end

  // CONFIGURATION PACKETS
  function automatic inbound_beat config_packet(int opcode, int unsigned address, int cookie, logic [63:0] value);
    inbound_beat packet = new;
    packet.kind = 2'd1;
    packet.tag = 8'd0;
    packet.beat = 7'd0;
    packet.data = 256'd0;
    packet.data[7:0] = 8'(opcode);
    packet.data[31:8] = 24'(address);
    packet.data[63:32] = 32'(cookie);
    packet.data[127:64] = value;
    packet.read = null;
    packet.read_beat = 0;
    packet.setup = null;
    packet.is_start = 0;
    packet.is_flush = (opcode == OP_FLUSH_DONE);
    packet.is_tag_write = 0;
    packet.accept_cycle = -1;
    return packet;
  endfunction

  function automatic void register_write(int unsigned address, logic [63:0] value);
    config_queue.push_back(config_packet(OP_WRITE, address, 0, value));
  endfunction

  function automatic int register_read_start(int unsigned address);
    int cookie = next_cookie;
    next_cookie++;
    read_addresses[cookie] = address;
    config_queue.push_back(config_packet(OP_READ, address, cookie, 64'd0));
    return cookie;
  endfunction

  task automatic register_read_wait(int cookie, output logic [63:0] value);
    longint limit = fab_cycle + 20000;
    while (!read_results.exists(cookie) && fab_cycle < limit)
      @(posedge fab_clk);
    if (!read_results.exists(cookie)) begin
      fail($sformatf("no READ_DATA for cookie %0d (address 0x%0h)", cookie, read_addresses[cookie]));
      value = 64'hx;
    end
    else begin
      value = read_results[cookie];
      read_results.delete(cookie);
    end
  endtask

  task automatic register_read(int unsigned address, output logic [63:0] value);
    int cookie = register_read_start(address);
    register_read_wait(cookie, value);
  endtask

  function automatic void expect_error(int code, int detail, bit required);
    expected_error entry = new;
    entry.code = code;
    entry.detail = detail;
    entry.required = required;
    expected_errors.push_back(entry);
  endfunction

  // EXCHANGES
  function automatic int allocate_number();
    for (int attempt = 0; attempt < 256; attempt++) begin
      int number = (next_number + attempt) % 256;
      if (!exchange_by_number.exists(number)
          || (exchange_by_number[number].closed && exchange_by_number[number].closed_generation < drain_generation)) begin
        next_number = (number + 1) % 256;
        return number;
      end
    end
    return -1;
  endfunction

  function automatic bench_exchange make_exchange(int port, int mode, int sector_4k, int sectors, int misalign);
    bench_exchange exchange = new;
    exchange.number = allocate_number();
    exchange.uid = next_uid;
    next_uid++;
    exchange.ox_id = exchange.uid & 16'hFFFF;
    exchange.rx_id = $urandom & 16'hFFFF;
    exchange.d_id = $urandom & 24'hFF_FFFF;
    exchange.cs_ctl = $urandom & 8'hFF;
    exchange.seq_id = $urandom & 8'hFF;
    exchange.port = port;
    exchange.pi_mode = mode;
    exchange.sector_4k = sector_4k;
    exchange.check_guard = 1;
    exchange.check_app = 1;
    exchange.check_ref = 1;
    exchange.app_tag = $urandom % 16'hFFFF;
    exchange.ref_tag0 = $urandom;
    exchange.sectors = sectors;
    exchange.s_id = port_sid[port];
    exchange.port_frame = port_frame[port];
    exchange.host_base = ($urandom & 32'h0FFF_FFE0) | (misalign & 31);
    exchange.generate_source();
    exchange.started = 0;
    exchange.closed = 0;
    exchange.requests_seen = 0;
    exchange.request_messages = 0;
    exchange.piece_break = -1;
    exchange.piece_host = 0;
    exchange.hold_frame = -1;
    exchange.hold_percent = 0;
    exchange.cancelled_reads = 0;
    exchange.abort_time = 0;
    exchange.split_minimum = split_minimum;
    exchange.split_cut = split_cut;
    exchange.wire_frames = 0;
    exchange.aborted = 0;
    exchange.reset_abort = 0;
    exchange.final_count = 0;
    exchange.final_kind = 0;
    exchange.final_reason = 0;
    exchange.final_epoch = 0;
    exchange.reset_hit = 0;
    exchange.link_killed = 0;
    exchange.stop_sent = 0;
    exchange.drop_tolerant = 0;
    exchange.open_counted = 0;
    exchange.started_frames = 0;
    exchange.last_sof_cycle = 0;
    exchange.last_sof_time = 0;
    exchange.final_time = 0;
    exchange.reset_hit_fab_cycle = 0;
    exchange.reset_hit_link_cycle = 0;
    exchange.last_request_fab_cycle = 0;
    exchange.closed_generation = 0;
    exchange.confirm_checked = 0;
    exchange.setting_up = 0;
    return exchange;
  endfunction

  // Call after any corruption of the source; queues the context writes and the start.
  function automatic void start_exchange(bench_exchange exchange);
    if (register_exchange(exchange))
      queue_setup(exchange);
  endfunction

  function automatic bit register_exchange(bench_exchange exchange);
    exchange.plan();
    if (exchange.number < 0) begin
      fail("no free exchange number");
      return 0;
    end
    exchange_by_number[exchange.number] = exchange;
    exchange_by_ox[exchange.ox_id] = exchange;
    all_exchanges.push_back(exchange);
    exchange.open_counted = 1;
    open_count[exchange.port]++;
    return 1;
  endfunction

  function automatic void queue_setup(bench_exchange exchange);
    inbound_beat packet;
    exchange.setting_up = 1;
    for (int word = 0; word < 4; word++) begin
      packet = config_packet(OP_WRITE, addr_context(exchange.number, word), 0, exchange.context_word(word));
      packet.setup = exchange;
      config_queue.push_back(packet);
    end
    packet = config_packet(OP_WRITE, addr_exchange(exchange.number), 0, 64'd1);
    packet.setup = exchange;
    packet.is_start = 1;
    config_queue.push_back(packet);
  endfunction

  // A fab reset loses the configuration packets not yet executed. The setups still queued are withdrawn,
  // and after flush done EXCHANGE is read for every exchange still being set up (see recheck_setup).
  function automatic void withdraw_setups();
    inbound_beat kept [$];
    foreach (config_queue[index])
      if (config_queue[index].setup == null || !config_queue[index].setup.setting_up)
        kept.push_back(config_queue[index]);
    config_queue = kept;
  endfunction

  function automatic void check_setups();
    foreach (all_exchanges[index]) begin
      bench_exchange exchange = all_exchanges[index];
      if (exchange.setting_up && !exchange.link_killed && !exchange.closed && exchange.final_count == 0)
        setup_checks[register_read_start(addr_exchange(exchange.number))] = exchange;
    end
  endfunction

  // Both bits zero: the setup was lost at the reset, so the context words and the start are sent again.
  function automatic void recheck_setup(bench_exchange exchange, logic [63:0] value);
    if (!exchange.setting_up || exchange.final_count > 0 || exchange.link_killed)
      return;
    if (value[1:0] != 2'b00) begin
      exchange.setting_up = 0;
      return;
    end
    setups_repeated++;
    exchange.reset_hit = 0;
    queue_setup(exchange);
  endfunction

  function automatic void stop_exchange(bench_exchange exchange);
    exchange.stop_sent = 1;
    register_write(addr_exchange(exchange.number), 64'd2);
  endfunction

  // The exchange needs nothing more from the traffic generator.
  function automatic void mark_ended(bench_exchange exchange);
    if (exchange.open_counted) begin
      exchange.open_counted = 0;
      open_count[exchange.port]--;
    end
  endfunction

  function automatic void close_exchange(bench_exchange exchange);
    mark_ended(exchange);
    if (!exchange.closed)
      exchange.closed_generation = drain_generation;
    exchange.closed = 1;
  endfunction

  // ENGINE BINDING
  // No two engines hold frames of one port. A frame is held from its first request
  // until its last word is taken or its FRAME_CANCEL comes, and either reset drops all.
  function automatic void bind_frame(bench_exchange exchange, int frame, int request_id);
    int port = exchange.port;
    int engine = request_id / 2;
    for (int index = 0; index < bound_engine[port].size(); index++)
      if (bound_engine[port][index] != engine) begin
        fail($sformatf("port %0d: frame %0d of exchange %0d requested in engine %0d while engine %0d holds frame %0d of exchange %0d for the same port",
                       port, frame, exchange.number, engine, bound_engine[port][index], bound_frame[port][index],
                       bound_exchange[port][index].number));
        break;
      end
    bound_exchange[port].push_back(exchange);
    bound_frame[port].push_back(frame);
    bound_engine[port].push_back(engine);
  endfunction

  function automatic void unbind_frame(bench_exchange exchange, int frame);
    int port = exchange.port;
    for (int index = 0; index < bound_exchange[port].size(); index++)
      if (bound_exchange[port][index] == exchange && bound_frame[port][index] == frame) begin
        bound_exchange[port].delete(index);
        bound_frame[port].delete(index);
        bound_engine[port].delete(index);
        return;
      end
  endfunction

  function automatic void unbind_all();
    for (int port = 0; port < 4; port++) begin
      bound_exchange[port].delete();
      bound_frame[port].delete();
      bound_engine[port].delete();
    end
  endfunction

  // MESSAGES
  // At PI_ERROR every frame of the exchange that was requested after the failed one has had its FRAME_CANCEL.
  function automatic void check_cancels(bench_exchange exchange);
    for (int frame = exchange.fail_frame + 1; frame < exchange.requests_seen; frame++)
      if (!exchange.cancel_cycle.exists(frame))
        fail($sformatf("exchange %0d: PI_ERROR without a FRAME_CANCEL for its requested frame %0d (request id %0d)",
                       exchange.number, frame, exchange.request_ids[frame]));
  endfunction

  function automatic int first_request_index(bench_exchange exchange, int frame);
    foreach (exchange.request_of_frame[index])
      if (exchange.request_of_frame[index] == frame)
        return index;
    return -1;
  endfunction

  function automatic void final_message(bench_exchange exchange, int kind, logic [127:0] message);
    if (exchange.final_count > 0) begin
      if (exchange.final_epoch == fab_reset_epoch)
        fail($sformatf("exchange %0d: second final message (type %0d) without a fab reset between", exchange.number, kind));
      else if (exchange.final_kind != kind)
        fail($sformatf("exchange %0d: repeated final message changed type %0d to %0d", exchange.number, exchange.final_kind, kind));
      exchange.final_count++;
      exchange.final_epoch = fab_reset_epoch;
      return;
    end
    exchange.final_count = 1;
    exchange.setting_up = 0;
    exchange.final_kind = kind;
    exchange.final_epoch = fab_reset_epoch;
    // Reads still held for a FRAME_CANCEL that never came are let go, so that the run can end.
    foreach (active_reads[index])
      if (active_reads[index].exchange == exchange && active_reads[index].hold_for_cancel && !active_reads[index].cancelled) begin
        active_reads[index].hold_for_cancel = 0;
        active_reads[index].loose = 1;
      end
    exchange.final_time = $realtime;
    mark_ended(exchange);
    case (kind)
      MSG_EXCHANGE_DONE: begin
        if (exchange.fail_frame >= 0 && !exchange.reset_hit)
          fail($sformatf("exchange %0d: EXCHANGE_DONE, expected PI_ERROR for sector %0d", exchange.number, exchange.fail_sector));
      end
      MSG_PI_ERROR: begin
        int checks = message[18:16];
        int sector = message[47:32];
        int unsigned reference = message[95:64];
        if (exchange.fail_frame < 0) begin
          fail($sformatf("exchange %0d: unexpected PI_ERROR checks %0d sector %0d", exchange.number, checks, sector));
        end
        else begin
          if (!exchange.reset_hit)
            check_cancels(exchange);
          if (checks != exchange.fail_checks || sector != exchange.fail_sector
              || reference != exchange.ref_tag0 + exchange.fail_sector)
            fail($sformatf("exchange %0d: PI_ERROR checks %0d sector %0d ref 0x%08h, expected %0d %0d 0x%08h",
                           exchange.number, checks, sector, reference, exchange.fail_checks,
                           exchange.fail_sector, exchange.ref_tag0 + exchange.fail_sector));
        end
      end
      MSG_EXCHANGE_STOPPED: begin
        int reason = message[19:16];
        exchange.final_reason = reason;
        if (reason == 1 && !exchange.reset_hit)
          fail($sformatf("exchange %0d: EXCHANGE_STOPPED for a fab reset it did not see", exchange.number));
        else if (reason == 1 && exchange.last_request_fab_cycle > exchange.reset_hit_fab_cycle)
          fail($sformatf("exchange %0d: stopped by a fab reset but given a FRAME_REQUEST after it", exchange.number));
        else if (reason == 1 && exchange.last_sof_cycle > exchange.reset_hit_link_cycle + 24)
          fail($sformatf("exchange %0d: stopped by a fab reset but sent a frame that started after it", exchange.number));
        else if (reason == 3 && !exchange.stop_sent)
          fail($sformatf("exchange %0d: EXCHANGE_STOPPED for a stop never written", exchange.number));
        else if (reason != 1 && reason != 3)
          fail($sformatf("exchange %0d: EXCHANGE_STOPPED reason %0d", exchange.number, reason));
      end
      default: ;
    endcase
  endfunction

  function automatic void handle_message(logic [127:0] message);
    int kind = message[3:0];
    bench_exchange exchange;
    int number = message[15:8];
    messages_seen++;
    if (message_logging)
      message_log.push_back(message);
    if (verbose)
      note($sformatf("message type %0d exchange %0d: 0x%032h", kind, number, message));
    last_progress_cycle = fab_cycle;
    if (waiting_reset_message && kind != MSG_RESET) begin
      if (fab_cycle > reset_assert_fab_cycle + 10)
        fail($sformatf("message type %0d before RESET after a reset", kind));
      else
        note($sformatf("message type %0d taken as the reset arrived", kind));
      return;
    end
    if (reset_message_seen && kind != MSG_RESET && kind != MSG_READ_DATA)
      fail($sformatf("message type %0d before flush done", kind));
    case (kind)
      MSG_RESET: begin
        bit link_bit = message[8];
        bit fab_bit = message[9];
        reset_messages++;
        last_reset_bits = {fab_bit, link_bit};
        if (!link_bit && !fab_bit)
          fail("RESET with neither bit set");
        if (link_bit && !pending_link_reset)
          fail("RESET reports a link reset that did not happen");
        if (fab_bit && !pending_fab_reset)
          fail("RESET reports a fab reset that did not happen");
        if (both_reset_check && !(link_bit && fab_bit))
          fail($sformatf("RESET after both resets has bits %0d%0d", fab_bit, link_bit));
        both_reset_check = 0;
        unbind_all();
        if (link_bit)
          pending_link_reset = 0;
        if (fab_bit)
          pending_fab_reset = 0;
        waiting_reset_message = 0;
        reset_message_seen = 1;
        dma_reset_message();
        if (fab_bit && !link_bit)
          withdraw_setups();
        if (auto_flush)
          config_queue.push_back(config_packet(OP_FLUSH_DONE, 0, 0, 64'd0));
      end
      MSG_FRAME_REQUEST: begin
        int request_id = message[19:16];
        int offset = message[63:32];
        int length = message[75:64];
        int whole = message[91:80];
        int part = message[97:96];
        int frame = -1;
        event_request_cycle = fab_cycle;
        if (!exchange_by_number.exists(number)) begin
          fail($sformatf("FRAME_REQUEST for unknown exchange %0d", number));
          return;
        end
        exchange = exchange_by_number[number];
        if (exchange.link_killed || (exchange.final_count > 0 && exchange.final_epoch == fab_reset_epoch)) begin
          fail($sformatf("FRAME_REQUEST for ended exchange %0d", number));
          return;
        end
        if (request_id > 9) begin
          fail($sformatf("FRAME_REQUEST id %0d out of range", request_id));
          return;
        end
        if (part == 2) begin
          foreach (exchange.part2_due[index])
            if (exchange.frame_src_off[index] + split_cut == offset)
              frame = index;
          if (frame < 0) begin
            if (exchange.cancel_cycle.size() > 0)
              fail($sformatf("exchange %0d: FRAME_REQUEST part 2 at offset %0d, with no part 1 waiting for it, after a FRAME_CANCEL",
                             number, offset));
            else
              fail($sformatf("exchange %0d: FRAME_REQUEST part 2 at offset %0d, with no part 1 waiting for it", number, offset));
            return;
          end
          if (request_id != exchange.part2_due[frame])
            fail($sformatf("exchange %0d frame %0d: part 2 names request id %0d, part 1 named %0d", number, frame,
                           request_id, exchange.part2_due[frame]));
          exchange.part2_due.delete(frame);
          exchange.part2_time[frame] = $realtime;
          part2_owner[request_id] = null;
        end
        else begin
          frame = exchange.requests_seen;
          if (part == 3) begin
            fail($sformatf("exchange %0d: FRAME_REQUEST with part 3", number));
            return;
          end
          if (frame >= exchange.frames) begin
            fail($sformatf("exchange %0d: FRAME_REQUEST beyond its %0d frames", number, exchange.frames));
            return;
          end
          if (part2_owner[request_id] != null)
            fail($sformatf("FRAME_REQUEST of exchange %0d frame %0d names request id %0d, whose frame of exchange %0d still waits for its part 2",
                           number, frame, request_id, part2_owner[request_id].number));
          else if (request_busy[request_id] > 0 && request_owner[request_id] != null) begin
            bench_exchange owner = request_owner[request_id];
            if (owner.fail_frame < 0 && !owner.stop_sent && !owner.reset_hit && !owner.link_killed)
              fail($sformatf("FRAME_REQUEST of exchange %0d frame %0d reuses request id %0d before frame %0d of exchange %0d in it is filled",
                             number, frame, request_id, request_frame[request_id], owner.number));
          end
          bind_frame(exchange, frame, request_id);
          exchange.request_ids.push_back(request_id);
          exchange.requests_seen++;
          exchange.first_request_time[frame] = $realtime;
          if (part == 1) begin
            exchange.part2_due[frame] = request_id;
            part2_owner[request_id] = exchange;
          end
        end
        begin
          int index = first_request_index(exchange, frame) + (part == 2 ? 1 : 0);
          if (exchange.fail_frame >= 0 && frame > exchange.fail_frame + 2)
            fail($sformatf("exchange %0d: FRAME_REQUEST for frame %0d after its failing frame %0d", number,
                           frame, exchange.fail_frame));
          if (part != exchange.request_part[index] || offset != exchange.request_src_off[index]
              || length != exchange.request_src_len[index] || whole != exchange.frame_src_len[frame])
            fail($sformatf("exchange %0d frame %0d: FRAME_REQUEST part %0d offset %0d length %0d of %0d, expected part %0d offset %0d length %0d of %0d",
                           number, frame, part, offset, length, whole, exchange.request_part[index],
                           exchange.request_src_off[index], exchange.request_src_len[index], exchange.frame_src_len[frame]));
          dma_add_request(exchange, frame, request_id, offset, length);
          exchange.request_messages++;
          requests_total++;
          last_request_id = request_id;
          last_request_part = part;
        end
        exchange.last_request_fab_cycle = fab_cycle;
        exchange.setting_up = 0;
      end
      MSG_FRAME_CANCEL: begin
        int request_id = message[19:16];
        int frame = -1;
        cancels_total++;
        if (!exchange_by_number.exists(number)) begin
          fail($sformatf("FRAME_CANCEL for unknown exchange %0d", number));
          return;
        end
        exchange = exchange_by_number[number];
        if (exchange.link_killed)
          return;
        if (exchange.final_count > 0 && exchange.final_epoch == fab_reset_epoch) begin
          fail($sformatf("exchange %0d: FRAME_CANCEL for request id %0d after its final message", number, request_id));
          return;
        end
        if (exchange.fail_frame < 0) begin
          fail($sformatf("exchange %0d: FRAME_CANCEL for request id %0d, but no sector of it fails", number, request_id));
          return;
        end
        for (int index = exchange.fail_frame + 1; index < exchange.requests_seen; index++)
          if (exchange.request_ids[index] == request_id && !exchange.cancel_cycle.exists(index) && frame < 0)
            frame = index;
        if (frame < 0) begin
          fail($sformatf("exchange %0d: FRAME_CANCEL for request id %0d, which holds no frame of it requested after its failing frame %0d",
                         number, request_id, exchange.fail_frame));
          return;
        end
        exchange.cancel_cycle[frame] = fab_cycle;
        unbind_frame(exchange, frame);
        if (exchange.part2_due.exists(frame)) begin
          exchange.part2_due.delete(frame);
          part2_owner[request_id] = null;
        end
        dma_cancel(exchange, frame, request_id);
      end
      MSG_EXCHANGE_DONE, MSG_PI_ERROR, MSG_EXCHANGE_STOPPED: begin
        if (!exchange_by_number.exists(number)) begin
          fail($sformatf("final message type %0d for unknown exchange %0d", kind, number));
          return;
        end
        exchange = exchange_by_number[number];
        if (exchange.link_killed)
          return;
        final_message(exchange, kind, message);
      end
      MSG_READ_DATA: begin
        int cookie = message[63:32];
        int unsigned address = message[31:8];
        if (!read_addresses.exists(cookie))
          fail($sformatf("READ_DATA with unknown cookie %0d", cookie));
        else begin
          if (read_addresses[cookie] != address)
            fail($sformatf("READ_DATA cookie %0d address 0x%0h, expected 0x%0h", cookie, address, read_addresses[cookie]));
          read_addresses.delete(cookie);
          read_results[cookie] = message[127:64];
          if (setup_checks.exists(cookie)) begin
            recheck_setup(setup_checks[cookie], message[127:64]);
            setup_checks.delete(cookie);
            read_results.delete(cookie);
          end
        end
      end
      MSG_ERROR: begin
        int code = message[15:8];
        int detail = message[63:32];
        int found = -1;
        foreach (expected_errors[index])
          if (found < 0 && expected_errors[index].code == code && expected_errors[index].detail == detail)
            found = index;
        if (found < 0)
          fail($sformatf("unexpected ERROR code %0d detail 0x%0h", code, detail));
        else
          expected_errors.delete(found);
      end
      default: fail($sformatf("message with unknown type %0d", kind));
    endcase
  endfunction

  // DMA
  function automatic int take_tag();
    for (int attempt = 0; attempt < 256; attempt++) begin
      int tag = (tag_pointer + attempt) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1;
        tag_pointer = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void shuffle_order(host_read read);
    int count = read.beats;
    read.order.delete();
    for (int index = 0; index < count; index++)
      read.order.push_back(index);
    if (dma_order_mode == 1) begin
      read.order.reverse();
    end
    else if (dma_order_mode == 2) begin
      for (int base = 0; base < count; base += dma_window) begin
        int top = (base + dma_window < count) ? base + dma_window : count;
        for (int index = top - 1; index > base; index--) begin
          int other = base + ($urandom % (index - base + 1));
          int swap = read.order[index];
          read.order[index] = read.order[other];
          read.order[other] = swap;
        end
      end
    end
    else if (dma_order_mode == 3) begin
      for (int index = count - 1; index > 0; index--) begin
        int other = $urandom % (index + 1);
        int swap = read.order[index];
        read.order[index] = read.order[other];
        read.order[other] = swap;
      end
    end
  endfunction

  function automatic void dma_add_read(bench_exchange exchange, int request_index, int request_id, int offset, int length,
                                       int overrun);
    host_read read = new;
    read.exchange = exchange;
    read.request_index = request_index;
    read.request_id = request_id;
    read.offset = offset;
    read.length = length;
    read.lane = dma_piece_lane >= 0 ? dma_piece_lane : (exchange.host_base + offset) % 32;
    if (read.lane % 8 != exchange.host_base % 8)
      realigned_reads++;
    read.overrun = overrun;
    read.beats = (read.lane + length + overrun + 31) / 32;
    read.tag = -1;
    read.next = 0;
    read.tag_sent = 0;
    read.held = dma_hold_next;
    read.cancelled = 0;
    read.hold_for_cancel = (exchange.hold_frame == request_index);
    read.hold_beats = read.beats * exchange.hold_percent / 100;
    read.loose = 0;
    read.early = dma_early_next;
    dma_hold_next = 0;
    dma_early_next = 0;
    read.stale = 0;
    read.limit = read.beats;
    read.ready_cycle = read.hold_for_cancel ? fab_cycle : fab_cycle + dma_latency;
    shuffle_order(read);
    request_busy[request_id]++;
    request_owner[request_id] = exchange;
    request_frame[request_id] = request_index;
    if (read.held)
      held_reads.push_back(read);
    else if (read.hold_for_cancel)
      waiting_reads.push_front(read);
    else
      waiting_reads.push_back(read);
  endfunction

  // The DMA takes no further read of a cancelled frame; reads already started run to their end.
  function automatic void dma_cancel(bench_exchange exchange, int frame, int request_id);
    host_read kept [$];
    foreach (waiting_reads[index])
      if (waiting_reads[index].exchange == exchange && waiting_reads[index].request_index == frame)
        request_busy[request_id]--;
      else
        kept.push_back(waiting_reads[index]);
    waiting_reads = kept;
    kept.delete();
    foreach (active_reads[index]) begin
      host_read read = active_reads[index];
      if (read.exchange != exchange || read.request_index != frame)
        kept.push_back(read);
      else if (!read.tag_sent) begin
        tag_busy[read.tag] = 0;
        request_busy[request_id]--;
      end
      else begin
        read.cancelled = 1;
        kept.push_back(read);
      end
    end
    active_reads = kept;
    if (request_busy[request_id] < 0)
      request_busy[request_id] = 0;

    // The last seven beats taken before the FRAME_CANCEL may still be in the intake pipeline when the slot stops waiting.
    foreach (recent_reads[index])
      if (recent_reads[index] != null)
        if (recent_reads[index].exchange == exchange && recent_reads[index].request_index == frame)
          slot_drops_unsure++;
  endfunction

  function automatic void dma_add_request(bench_exchange exchange, int request_index, int request_id, int offset, int length);
    int pieces = 1;
    int start = offset;
    int remaining = length;
    if (exchange.piece_break >= 0) begin
      int cut = exchange.piece_break;
      if (offset < cut && offset + length > cut) begin
        dma_add_read(exchange, request_index, request_id, offset, cut - offset, 0);
        dma_piece_lane = (exchange.piece_host) % 32;
        dma_add_read(exchange, request_index, request_id, cut, offset + length - cut, 0);
      end
      else begin
        if (offset >= cut)
          dma_piece_lane = (exchange.piece_host + offset - cut) % 32;
        dma_add_read(exchange, request_index, request_id, offset, length, 0);
      end
      dma_piece_lane = -1;
      return;
    end
    if (dma_split && length >= 64)
      pieces = 1 + ($urandom % 3);
    for (int piece = 0; piece < pieces; piece++) begin
      int part = remaining;
      int overrun = 0;
      if (piece < pieces - 1)
        part = 1 + ($urandom % (remaining - (pieces - piece - 1)));
      if (piece < pieces - 1 && part > remaining / 2 + 1)
        part = remaining / 2 + 1;
      dma_piece_lane = -1;
      if (piece > 0 && ($urandom % 100) < dma_realign_percent)
        dma_piece_lane = (((exchange.host_base + start) % 32) + 1 + $urandom % 7) % 32;

      // The bytes past the end share the beat of the request's last byte.
      if (piece == pieces - 1 && ($urandom % 100) < dma_overrun_percent) begin
        int end_lane = ((dma_piece_lane >= 0 ? dma_piece_lane : (exchange.host_base + start) % 32) + part) % 32;
        if (end_lane != 0)
          overrun = 1 + ($urandom % ((32 - end_lane) < 4 ? (32 - end_lane) : 4));
      end
      dma_add_read(exchange, request_index, request_id, start, part, overrun);
      dma_piece_lane = -1;
      start += part;
      remaining -= part;
    end
  endfunction

  // On RESET the DMA drops every request it has not started; reads already started go on as stale.
  function automatic void dma_reset_message();
    host_read kept [$];
    foreach (waiting_reads[index])
      request_busy[waiting_reads[index].request_id]--;
    waiting_reads.delete();
    foreach (active_reads[index]) begin
      if (active_reads[index].tag_sent) begin
        active_reads[index].stale = 1;
        kept.push_back(active_reads[index]);
      end
      else begin
        tag_busy[active_reads[index].tag] = 0;
        request_busy[active_reads[index].request_id]--;
      end
    end
    active_reads = kept;
    foreach (returned_beats[index])
      if (returned_beats[index].read != null)
        returned_beats[index].read.stale = 1;
    if (current_beat != null)
      if (current_beat.read != null)
        current_beat.read.stale = 1;
    for (int index = 0; index < 16; index++) begin
      request_busy[index] = 0;
      request_owner[index] = null;
      part2_owner[index] = null;
    end
  endfunction

  function automatic logic [255:0] beat_data(host_read read, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 32; lane++) begin
      int position = 32 * beat + lane - read.lane;
      if (position >= 0 && position < read.length)
        value[8 * lane +: 8] = read.exchange.source[read.offset + position];
      if (fault_piece_byte && position == 0 && read.offset == read.exchange.piece_break)
        value[8 * lane +: 8] = value[8 * lane +: 8] ^ 8'h01;
      else if (position >= 0 && position < read.length + read.overrun && read.offset + position < read.exchange.source.size())
        value[8 * lane +: 8] = read.exchange.source[read.offset + position];
      else
        value[8 * lane +: 8] = 8'($urandom);
      if (read.early && position >= 0 && position < read.length)
        value[8 * lane +: 8] = ~value[8 * lane +: 8];
    end
    return value;
  endfunction

  function automatic bit read_eligible(host_read read);
    if (dma_hold_stale && read.stale)
      return 0;
    if (read.tag_sent && read.hold_for_cancel && !read.cancelled && read.next >= read.hold_beats)
      return 0;
    if (read.tag_sent && read.next >= read.limit)
      return 0;
    return 1;
  endfunction

  function automatic inbound_beat dma_pick();
    inbound_beat beat;
    host_read read;
    host_read candidates [$];
    while (waiting_reads.size() > 0 && waiting_reads[0].ready_cycle <= fab_cycle && active_reads.size() < 16) begin
      int tag = take_tag();
      if (tag < 0)
        break;
      read = waiting_reads.pop_front();
      read.tag = tag;
      active_reads.push_back(read);
    end
    foreach (active_reads[index])
      if (read_eligible(active_reads[index]) && candidates.size() < dma_interleave) begin
        if (!dma_pair_engine || candidates.size() == 0)
          candidates.push_back(active_reads[index]);
        else if (active_reads[index].request_id / 2 == candidates[0].request_id / 2)
          candidates.push_back(active_reads[index]);
      end
    if (candidates.size() == 0)
      return null;
    read = candidates[dma_round_robin % candidates.size()];
    dma_round_robin++;
    beat = new;
    beat.read = read;
    beat.setup = null;
    beat.is_start = 0;
    beat.is_flush = 0;
    beat.tag = 8'(read.tag);
    if (!read.tag_sent) begin
      logic [63:0] entry = 64'd0;
      entry[31:0] = read.offset;
      entry[36:32] = 5'(read.lane);
      entry[49:37] = 13'(read.length + read.overrun);
      if (read.overrun > 0)
        expect_error(1, read.tag, 1);
      entry[63:56] = 8'(read.exchange.number);
      beat.kind = 2'd1;
      beat.beat = 7'd0;
      beat.data = 256'd0;
      beat.data[7:0] = 8'(OP_TAG);
      beat.data[127:64] = entry;
      beat.read_beat = -1;
      beat.is_tag_write = 1;
      read.tag_sent = 1;
    end
    else begin
      int number = read.order[read.next];
      beat.kind = 2'd0;
      beat.beat = 7'(number);
      beat.data = beat_data(read, number);
      beat.read_beat = number;
      beat.is_tag_write = 0;
      read.next++;
      if (read.next == read.beats) begin
        foreach (active_reads[index])
          if (active_reads[index] == read) begin
            active_reads.delete(index);
            break;
          end
      end
    end
    return beat;
  endfunction

  function automatic void inbound_accepted(inbound_beat beat);
    stat_accepted++;
    beat.accept_cycle = fab_cycle;
    recent_reads.push_back(beat.kind == 2'd0 ? beat.read : null);
    if (recent_reads.size() > 7)
      void'(recent_reads.pop_front());
    last_progress_cycle = fab_cycle;
    if (stat_window)
      window_accepted++;
    if (beat.kind == 2'd0) begin
      host_read read = beat.read;
      stat_completions++;
      total_completions++;
      if (stat_window)
        window_completions++;
      if (read.cancelled) begin
        cancelled_beats++;
        read.exchange.cancelled_reads = 1;
        slot_drops++;
      end
      else if (read.early) begin
        early_beats++;
        slot_drops++;
      end
      else if (read.loose)
        slot_drops_unsure++;
      if (read.stale && stale_counting && flush_accept_cycle >= 0)
        stale_beats_after_flush++;
      if (!read.stale)
        source_bytes_delivered += (beat.read_beat == read.beats - 1) ? read.length : 0;
      if (read.next == read.beats && beat.read_beat == read.order[read.beats - 1]) begin
        if (verbose)
          note($sformatf("read of exchange %0d frame %0d (id %0d, tag %0d, offset %0d, %0d bytes, stale %0d) delivered",
                         read.exchange.number, read.request_index, read.request_id, read.tag, read.offset,
                         read.length, read.stale));
        tag_busy[read.tag] = 0;
        if (!read.stale) begin
          request_busy[read.request_id]--;
          if (request_busy[read.request_id] < 0)
            request_busy[read.request_id] = 0;
        end
        event_last_beat_cycle = fab_cycle;
        read.exchange.last_beat_link_cycle = link_cycle;
      end
    end
    else begin
      if (beat.is_tag_write && flushing) begin
        if (fab_cycle > reset_assert_fab_cycle + 12 && reset_message_seen)
          expect_error(4, beat.tag, 1);
        else if (fab_cycle > reset_assert_fab_cycle + 1)
          expect_error(4, beat.tag, 0);
        tag_writes_in_flush++;
      end
      if (beat.is_start && beat.setup != null)
        beat.setup.started = 1;
      if (beat.is_flush) begin
        flushing = 0;
        reset_message_seen = 0;
        flush_accept_cycle = fab_cycle;
        check_setups();
      end
    end
  endfunction

  function automatic inbound_beat pick_inbound();
    if (config_queue.size() > 0)
      return config_queue.pop_front();
    if (returned_beats.size() > 0)
      return returned_beats.pop_front();
    return dma_pick();
  endfunction

  // FAB RESET EDGE TIME
  // As for the link reset, an edge at the very instant the pin falls is not counted
  // as in reset. Each task that drives the pin low records the time.
  realtime fab_rst_fall_time = -1.0;

  // FABRIC LOOP
  initial begin : fabric_loop
    logic reset_low_at_edge;
    realtime edge_time;
    bit accepted;
    fab_cycle = 0;
    wait (fab_period_ps > 0);
    forever begin
      @(posedge fab_clk);
      reset_low_at_edge = (fab_rst_n !== 1'b1);
      edge_time = $realtime;
      #(fab_period_ps / 10 * 1ps);
      if (fab_rst_fall_time == edge_time)
        reset_low_at_edge = 0;
      fab_cycle++;
      accepted = 0;
      if (sample_in_valid === 1'b1 && sample_in_ready === 1'b1 && current_beat != null) begin
        inbound_accepted(current_beat);
        accepted = 1;
      end
      if (sample_out_valid === 1'b1 && sample_out_ready === 1'b1)
        handle_message(sample_out_data);
      if (reset_low_at_edge) begin
        if (sample_in_valid === 1'b1 && current_beat != null && !accepted) begin
          if (current_beat.setup != null) begin
            config_queue.push_front(current_beat);
            current_beat = null;
          end
        end
      end
      stat_cycles++;
      if (stat_window)
        window_cycles++;
      if (sample_in_valid === 1'b1) begin
        stat_presented++;
        if (stat_window)
          window_valid++;
        if (stat_window && current_beat != null && current_beat.kind == 2'd0)
          window_completions_offered++;
      end
      if (fabric_pause) begin
        fabric_in_valid = 1'b0;
        fabric_out_ready = 1'b0;
        #1ps;
        sample_in_valid = 1'b0;
        sample_in_ready = fabric_in_ready;
        sample_out_valid = fabric_out_valid;
        sample_out_data = fabric_out_data;
        sample_out_ready = 1'b0;
        continue;
      end
      if (current_beat == null || accepted) begin
        current_beat = null;
        if (!(reset_low_at_edge && config_queue.size() > 0 && config_queue[0].setup != null))
          current_beat = pick_inbound();
      end
      else if (preempt_for_config && config_queue.size() > 0 && current_beat.kind == 2'd0) begin
        returned_beats.push_front(current_beat);
        current_beat = config_queue.pop_front();
      end
      preempt_for_config = 0;
      if (current_beat != null) begin
        fabric_in_valid = 1'b1;
        fabric_in_kind = current_beat.kind;
        fabric_in_tag = current_beat.tag;
        fabric_in_beat = current_beat.beat;
        fabric_in_data = current_beat.data;
      end
      else begin
        fabric_in_valid = 1'b0;
        fabric_in_kind = 2'd0;
        fabric_in_tag = 8'd0;
        fabric_in_beat = 7'd0;
        fabric_in_data = 256'd0;
      end
      fabric_out_ready = (($urandom % 100) < out_ready_percent) ? 1'b1 : 1'b0;
      if (out_stalls) begin
        if (out_stall_left == 0 && ($urandom % 40) == 0)
          out_stall_left = 30 + $urandom % 90;
        if (out_stall_left > 0) begin
          out_stall_left--;
          fabric_out_ready = 1'b0;
        end
      end
      if (out_sparse) begin
        if (out_sparse_position == 0) begin
          out_sparse_period = 100 + $urandom % 301;
          out_sparse_high = 1 + $urandom % 2;
        end
        fabric_out_ready = out_sparse_position < out_sparse_high ? 1'b1 : 1'b0;
        out_sparse_position = (out_sparse_position + 1) % out_sparse_period;
      end
      if (out_hold)
        fabric_out_ready = 1'b0;
      #1ps;
      sample_in_valid = fabric_in_valid;
      sample_in_ready = fabric_in_ready;
      sample_out_valid = fabric_out_valid;
      sample_out_data = fabric_out_data;
      sample_out_ready = fabric_out_ready;
      if (reset_low_at_edge) begin
        if (fabric_in_ready !== 1'b0)
          fail("fabric_in_ready not low during fab reset");
        if (fabric_out_valid !== 1'b0)
          fail("fabric_out_valid not low during fab reset");
      end
      else if (ever_reset) begin
        if ($isunknown(fabric_in_ready) || $isunknown(fabric_out_valid))
          fail("unknown fabric_in_ready or fabric_out_valid after reset");
        if (fabric_out_valid === 1'b1 && $isunknown(fabric_out_data))
          fail("unknown fabric_out_data while valid");
      end
    end
  end

  // SINK
  function automatic bit is_sof(logic [31:0] code);
    return code == OS_SOFI3 || code == OS_SOFN3;
  endfunction

  function automatic bit is_eof(logic [31:0] code);
    return code == OS_EOFN || code == OS_EOFT || code == OS_EOFA;
  endfunction

  function automatic bit in_fab_reset_window(longint sof_cycle);
    if (fab_reset_epoch == 0)
      return 0;
    return sof_cycle <= fab_reset_assert_link_cycle + 24 && link_cycle >= fab_reset_assert_link_cycle;
  endfunction

  function automatic bit compare_words(int port, int count, ref logic [63:0] words [$], ref logic [7:0] controls [$],
                                       input bit any_end_code, input string where);
    for (int index = 0; index < count && index < words.size(); index++) begin
      logic [63:0] expected_word = words[index];
      if (any_end_code && index == words.size() - 1)
        expected_word[31:0] = sink_words[port][index][31:0];
      if (sink_words[port][index] !== expected_word || sink_controls[port][index] !== controls[index]) begin
        fail($sformatf("%s word %0d of %0d: 0x%016h ctrl %02h, expected 0x%016h ctrl %02h", where, index, words.size(),
                       sink_words[port][index], sink_controls[port][index], expected_word, controls[index]));
        return 0;
      end
    end
    return 1;
  endfunction

  // Compares a finished or cut frame with the model; an aborted frame matches up to its EOFa word.
  function automatic void check_frame(int port, bit cut);
    logic [63:0] words [$];
    logic [7:0] controls [$];
    bench_exchange exchange;
    int count = sink_words[port].size();
    int ox_id;
    int sequence_count;
    int frame;
    bit got_abort;
    bit reset_window;
    bit on_wire_at_reset;
    string where;
    // An EOFa in word 1 or 2 comes before the header word that holds OX_ID
    if (count < 3 || (!cut && count == 3 && sink_words[port][2][31:0] == OS_EOFA)) begin
      if (!cut && count >= 2 && sink_words[port][count - 1][31:0] == OS_EOFA && in_fab_reset_window(sink_sof_cycle[port])) begin
        if (sink_words[port][count - 1][63:32] != OS_IDLE || sink_controls[port][count - 1] !== 8'h11)
          fail($sformatf("port %0d: EOFa word 0x%016h ctrl %02h", port, sink_words[port][count - 1], sink_controls[port][count - 1]));
        else if (verbose)
          note($sformatf("port %0d: frame of %0d words ended by EOFa at a fab reset", port, count));
      end
      else if (!cut)
        fail($sformatf("port %0d: frame of %0d words", port, count));
      return;
    end
    ox_id = {sink_words[port][2][39:32], sink_words[port][2][47:40]};
    sequence_count = {sink_words[port][2][23:16], sink_words[port][2][31:24]};
    if (!exchange_by_ox.exists(ox_id)) begin
      fail($sformatf("port %0d: frame with unknown OX_ID 0x%04h", port, ox_id));
      return;
    end
    exchange = exchange_by_ox[ox_id];
    frame = exchange.wire_frames;
    where = $sformatf("port %0d exchange %0d frame %0d", port, exchange.number, frame);
    unbind_frame(exchange, frame);
    if (exchange.port != port)
      fail($sformatf("%s: sent on port %0d, configured for port %0d", where, port, exchange.port));
    if (exchange.aborted) begin
      fail($sformatf("%s: frame after the exchange's aborted or cut frame", where));
      return;
    end
    if (exchange.final_count > 0 && sink_sof_time[port] > exchange.final_time)
      fail($sformatf("%s: frame started after the exchange's final message", where));
    if (frame >= exchange.frames) begin
      fail($sformatf("%s: more frames than the %0d planned", where, exchange.frames));
      return;
    end
    if (sequence_count != (frame & 16'hFFFF))
      fail($sformatf("%s: SEQ_CNT %0d, expected %0d", where, sequence_count, frame));
    exchange.build_frame(frame, words, controls);
    got_abort = !cut && sink_words[port][count - 1][31:0] == OS_EOFA;
    reset_window = in_fab_reset_window(sink_sof_cycle[port]);
    on_wire_at_reset = fab_reset_epoch > 0 && sink_sof_cycle[port] <= fab_reset_assert_link_cycle
                       && link_cycle > fab_reset_assert_link_cycle + 24;
    if (cut) begin
      void'(compare_words(port, count, words, controls, 0, where));
      exchange.aborted = 1;
      exchange.reset_abort = 1;
    end
    else if (got_abort && frame == exchange.fail_frame && !reset_window) begin
      if (count != words.size())
        fail($sformatf("%s: frame cut by the failed check of sector %0d has %0d words, expected %0d", where,
                       exchange.fail_sector, count, words.size()));
      void'(compare_words(port, count, words, controls, 0, where));
      exchange.aborted = 1;
      exchange.reset_abort = 0;
      exchange.abort_time = $realtime;
    end
    else if (got_abort) begin
      if (!reset_window)
        fail($sformatf("%s: unexpected EOFa", where));
      if (count > words.size())
        fail($sformatf("%s: aborted frame of %0d words is longer than the %0d expected", where, count, words.size()));
      if (compare_words(port, count - 1, words, controls, 0, where)) begin
        if (sink_words[port][count - 1][63:32] != OS_IDLE || sink_controls[port][count - 1] !== 8'h11)
          fail($sformatf("%s: EOFa word 0x%016h ctrl %02h", where, sink_words[port][count - 1], sink_controls[port][count - 1]));
      end
      exchange.aborted = 1;
      exchange.reset_abort = (frame != exchange.fail_frame);
    end
    else begin
      if (frame == exchange.fail_frame && !reset_window)
        fail($sformatf("%s: frame with failing sector %0d ended without EOFa", where, exchange.fail_sector));
      if (on_wire_at_reset)
        fail($sformatf("%s: frame on the wire at a fab reset ended without EOFa", where));
      if (count != words.size())
        fail($sformatf("%s: %0d words, expected %0d", where, count, words.size()));
      void'(compare_words(port, count, words, controls, frame == exchange.fail_frame, where));
    end
    if (verbose)
      note($sformatf("%s: %0d words, cut %0d, EOFa %0d", where, count, cut, got_abort));
    exchange.wire_frames++;
    exchange.last_sof_cycle = sink_sof_cycle[port];
    exchange.last_sof_time = sink_sof_time[port];
    frames_checked++;
  endfunction

  function automatic void sink_word(int port, logic [63:0] word, logic [7:0] control);
    words_on_port[port]++;
    if (sink_in_frame[port] && control === 8'h01 && is_sof(word[31:0])) begin
      if (!gap_reported[port])
        fail($sformatf("port %0d: SOF inside a frame after %0d words; the earlier frame is taken as cut", port,
                       sink_words[port].size()));
      check_frame(port, 1);
      sink_in_frame[port] = 0;
      credit_due[port].push_back(link_cycle + sink_credit_delay[port]);
    end
    if (!sink_in_frame[port]) begin
      if (!is_sof(word[31:0]) || control !== 8'h01) begin
        fail($sformatf("port %0d: word 0x%016h ctrl %02h outside a frame", port, word, control));
        return;
      end
      sink_in_frame[port] = 1;
      sink_words[port].delete();
      sink_controls[port].delete();
      sink_sof_cycle[port] = link_cycle;
      gap_reported[port] = 0;
      sink_sof_time[port] = $realtime;
      event_sof_link_cycle = link_cycle;
      sink_outstanding[port]++;
      frames_on_port[port]++;
      if (sink_outstanding[port] > port_login[port])
        fail($sformatf("port %0d: %0d frames outstanding against a login credit of %0d", port,
                       sink_outstanding[port], port_login[port]));
      sink_words[port].push_back(word);
      sink_controls[port].push_back(control);
      return;
    end
    sink_words[port].push_back(word);
    sink_controls[port].push_back(control);
    if (sink_words[port].size() == 3) begin
      int ox_id = {word[39:32], word[47:40]};
      if (exchange_by_ox.exists(ox_id))
        exchange_by_ox[ox_id].started_frames++;
    end
    if (control[0] && is_eof(word[31:0])) begin
      sink_in_frame[port] = 0;
      check_frame(port, 0);
      credit_due[port].push_back(link_cycle + sink_credit_delay[port]);
    end
    else if (control != 8'h00) begin
      fail($sformatf("port %0d: control flags %02h inside a frame (word 0x%016h)", port, control, word));
      sink_in_frame[port] = 0;
      credit_due[port].push_back(link_cycle + sink_credit_delay[port]);
    end
    else if (sink_words[port].size() > 2112 / 8 + 6) begin
      fail($sformatf("port %0d: frame longer than the largest frame", port));
      sink_in_frame[port] = 0;
      credit_due[port].push_back(link_cycle + sink_credit_delay[port]);
    end
  endfunction

  function automatic bit next_ready(int port);
    case (ready_mode[port])
      0: return 1'b1;
      1: begin
        ready_accumulator[port] += 59;
        if (ready_accumulator[port] >= 100) begin
          ready_accumulator[port] -= 100;
          return 1'b1;
        end
        return 1'b0;
      end
      2: return ($urandom % 100) < ready_percent[port];
      3: begin
        if (ready_accumulator[port] > 0) begin
          ready_accumulator[port]--;
          return 1'b0;
        end
        if (($urandom % 200) == 0)
          ready_accumulator[port] = 20 + ($urandom % 60);
        return ($urandom % 100) < ready_percent[port];
      end
      default: return 1'b1;
    endcase
  endfunction

  // LINK RESET EDGE TIME
  // An edge at the very instant the pin falls is not counted as in reset,
  // because the design's flops may take that edge before the reset arrives.
  realtime link_rst_fall_time = -1.0;
  always @(negedge link_rst_n)
    link_rst_fall_time = $realtime;

  // CAPTURE MODE
  // The link clock is high here, so the pulse gate closes from the next edge
  // on. tx_ready stays high, and a word counts as taken when the outputs move.
  task automatic capture_enter();
    capture_request = 0;
    for (int port = 0; port < 4; port++) begin
      if (tx_credit[port] === 1'b1) begin
        credit_due[port].push_front(link_cycle);
        sink_outstanding[port]++;
      end
      tx_ready[port] = 1'b1;
      tx_credit[port] = 1'b0;
      credit_pulsed[port] = 0;
      capture_moves[port] = 0;
    end
    test_mode = 1'b1;
    #1ps;
    for (int port = 0; port < 4; port++) begin
      sample_tx_valid[port] = tx_valid[port];
      sample_tx_data[port] = tx_data[port];
      sample_tx_ctrl[port] = tx_ctrl[port];
      sample_tx_ready[port] = 1'b1;
    end
    capture_on = 1;
  endtask

  task automatic capture_step();
    for (int port = 0; port < 4; port++) begin
      if (tx_valid[port] !== sample_tx_valid[port] || tx_data[port] !== sample_tx_data[port]
          || tx_ctrl[port] !== sample_tx_ctrl[port]) begin
        capture_moves[port]++;
        if (sample_tx_valid[port] === 1'b1)
          sink_word(port, sample_tx_data[port], sample_tx_ctrl[port]);
        else
          fail($sformatf("port %0d: outputs changed at a capture pulse with tx_valid low", port));
        sample_tx_valid[port] = tx_valid[port];
        sample_tx_data[port] = tx_data[port];
        sample_tx_ctrl[port] = tx_ctrl[port];
      end
    end
    if (capture_exit) begin
      capture_exit = 0;
      test_mode = 1'b0;
      capture_on = 0;
    end
  endtask

  // LINK LOOP
  initial begin : link_loop
    logic reset_low_at_edge;
    link_cycle = 0;
    wait (link_period_ps > 0);
    forever begin
      @(posedge link_clk);
      reset_low_at_edge = (link_rst_n !== 1'b1) && (link_rst_fall_time != $realtime);
      #(link_period_ps / 10 * 1ps);
      link_cycle++;
      if (capture_on) begin
        capture_step();
        continue;
      end
      for (int port = 0; port < 4; port++) begin
        if (reset_low_at_edge) begin
          if (sink_in_frame[port]) begin
            check_frame(port, 1);
            sink_in_frame[port] = 0;
          end
          sink_outstanding[port] = 0;
          credit_due[port].delete();
        end
        else if (sample_tx_valid[port] === 1'b1 && sample_tx_ready[port] === 1'b1) begin
          sink_word(port, sample_tx_data[port], sample_tx_ctrl[port]);
          last_progress_cycle = fab_cycle;
        end
        else if (sink_in_frame[port] && sample_tx_ready[port] === 1'b1 && sample_tx_valid[port] !== 1'b1) begin
          if (!gap_reported[port])
            fail($sformatf("port %0d: tx_valid low inside a frame while tx_ready is high, after %0d words (SOF at link cycle %0d, last fab reset at link cycle %0d)",
                           port, sink_words[port].size(), sink_sof_cycle[port], fab_reset_assert_link_cycle));
          gap_reported[port] = 1;
        end
        if (!reset_low_at_edge && !credit_pulsed[port] && credit_due[port].size() > 0 && credit_due[port][0] <= link_cycle) begin
          void'(credit_due[port].pop_front());
          sink_outstanding[port]--;
          tx_credit[port] = 1'b1;
          credit_pulsed[port] = 1;
        end
        else begin
          tx_credit[port] = 1'b0;
          credit_pulsed[port] = 0;
        end
        tx_ready[port] = next_ready(port);
      end
      if (capture_request) begin
        capture_enter();
        continue;
      end
      #1ps;
      for (int port = 0; port < 4; port++) begin
        sample_tx_valid[port] = tx_valid[port];
        sample_tx_data[port] = tx_data[port];
        sample_tx_ctrl[port] = tx_ctrl[port];
        sample_tx_ready[port] = tx_ready[port];
        if (reset_low_at_edge) begin
          if (tx_valid[port] !== 1'b0)
            fail($sformatf("port %0d: tx_valid not low during link reset", port));
        end
        else if (ever_reset) begin
          if ($isunknown(tx_valid[port]))
            fail($sformatf("port %0d: unknown tx_valid after reset", port));
          else if (tx_valid[port] === 1'b1 && ($isunknown(tx_data[port]) || $isunknown(tx_ctrl[port])))
            fail($sformatf("port %0d: unknown tx_data or tx_ctrl while valid", port));
          else if (tx_valid[port] === 1'b1 && !sink_in_frame[port] && !(is_sof(tx_data[port][31:0]) && tx_ctrl[port] === 8'h01))
            fail($sformatf("port %0d: tx_valid between frames with word 0x%016h", port, tx_data[port]));
        end
      end
    end
  end

  // RESETS
  // Asserts at a random point within the current cycle, or at_ps into it, and holds for length fab cycles.
  task automatic apply_reset(bit do_link, bit do_fab, int length_cycles, int stagger_ps, int at_ps = -1);
    if (at_ps >= 0)
      #(at_ps * 1ps);
    else
      #(($urandom % fab_period_ps) * 1ps);
    reset_assert_fab_cycle = fab_cycle;
    reset_assert_link_cycle = link_cycle;
    waiting_reset_message = 1;
    flushing = 1;
    reset_message_seen = 0;
    flush_accept_cycle = -1;
    if (do_fab) begin
      fab_reset_epoch++;
      fab_reset_assert_link_cycle = link_cycle;
      pending_fab_reset = 1;
      foreach (all_exchanges[index])
        if (!all_exchanges[index].closed) begin
          all_exchanges[index].reset_hit = 1;
          all_exchanges[index].reset_hit_fab_cycle = fab_cycle;
          all_exchanges[index].reset_hit_link_cycle = link_cycle;
        end
    end
    if (do_link) begin
      inbound_beat kept [$];
      foreach (config_queue[index])
        if (config_queue[index].setup == null)
          kept.push_back(config_queue[index]);
        else if (config_queue[index].setup.started)
          kept.push_back(config_queue[index]);
      if (kept.size() != config_queue.size())
        note("setup packets dropped at a link reset");
      config_queue = kept;
      link_reset_epoch++;
      pending_link_reset = 1;
      foreach (all_exchanges[index])
        if (!all_exchanges[index].closed) begin
          all_exchanges[index].link_killed = 1;
          close_exchange(all_exchanges[index]);
        end
      for (int port = 0; port < 4; port++)
        port_login[port] = 0;
    end
    if (do_link && do_fab)
      both_reset_check = 1;
    if (verbose)
      note($sformatf("reset asserted: link %0d fab %0d for %0d fab cycles", do_link, do_fab, length_cycles));
    if (do_link)
      link_rst_n = 1'b0;
    if (do_fab) begin
      fab_rst_fall_time = $realtime;
      fab_rst_n = 1'b0;
    end
    in_fab_reset = do_fab;
    in_link_reset = do_link;
    #((length_cycles * fab_period_ps + ($urandom % fab_period_ps)) * 1ps);
    if (do_fab) begin
      fab_rst_n = 1'b1;
      in_fab_reset = 0;
    end
    if (stagger_ps > 0)
      #(stagger_ps * 1ps);
    if (do_link) begin
      link_rst_n = 1'b1;
      in_link_reset = 0;
    end
  endtask

  task automatic wait_fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_flush(int limit);
    longint end_cycle = fab_cycle + limit;
    while ((waiting_reset_message || flushing) && fab_cycle < end_cycle)
      @(posedge fab_clk);
    if (waiting_reset_message)
      fail("no RESET message after a reset");
    else if (flushing)
      fail("flush done not accepted after RESET");
  endtask

  task automatic configure_ports(int frame_size, int credit);
    for (int port = 0; port < 4; port++) begin
      port_sid[port] = $urandom & 24'hFF_FFFF;
      port_frame[port] = frame_size;
      port_login[port] = credit;
      register_write(addr_port_sid(port), 64'(port_sid[port]));
      register_write(addr_port_frame(port), 64'(port_frame[port]));
      register_write(addr_port_credit(port), 64'(port_login[port]));
    end
  endtask

  // TRAFFIC
  function automatic void traffic_choice(int index, output int mode, output int sector_4k, output int sectors);
    mode = index % 4;
    sector_4k = (index / 4) % 2;
    if (traffic_profile == 1) begin
      mode = PI_STRIP;
    end
    if (traffic_profile == 3) begin
      mode = $urandom % 4;
      sector_4k = $urandom % 2;
    end
    if (traffic_profile == 4) begin
      mode = $urandom % 4;
      sector_4k = 0;
    end
    sectors = sector_4k ? traffic_sectors_4k : traffic_sectors_512;
    if (traffic_profile >= 2)
      sectors = 1 + ($urandom % sectors);
  endfunction

  int traffic_counter;

  initial begin : traffic_loop
    traffic_counter = 0;
    wait (fab_period_ps > 0);
    forever begin
      @(posedge fab_clk);
      if (traffic_on && !traffic_hold && !in_fab_reset && !in_link_reset && !flushing
          && traffic_created_bytes < traffic_budget_bytes && config_queue.size() < 8) begin
        for (int port = 0; port < 4; port++) begin
          int open;
          open = open_count[port];
          if (open < traffic_per_port && traffic_created_bytes < traffic_budget_bytes) begin
            int mode;
            int sector_4k;
            int sectors;
            bench_exchange exchange;
            traffic_choice(traffic_counter + port, mode, sector_4k, sectors);
            exchange = make_exchange(port, mode, sector_4k, sectors, traffic_misalign >= 0 ? traffic_misalign : 1 + $urandom % 31);
            // The fourth profile sets the mode by exchange number, and every verify mode fails.
            if (traffic_profile == 4) begin
              mode = (exchange.number + traffic_mode_shift) % 4;
              exchange.pi_mode = mode;
              exchange.generate_source();
            end
            if (traffic_profile >= 3 && (mode == PI_PASS || mode == PI_STRIP)
                && (traffic_profile == 4 || ($urandom % 3) == 0)) begin
              int kind = $urandom % 5;
              if (traffic_profile == 4 && kind == 3)
                kind = 4;
              if (kind == 4)
                exchange.near_escape_tag($urandom % sectors, $urandom % 16);
              else
                exchange.corrupt_sector($urandom % sectors, kind);
            end
            start_exchange(exchange);
            traffic_created_bytes += exchange.source_length();
            traffic_counter++;
          end
        end
      end
    end
  end

  // Waits until every exchange has ended and the sinks have returned their credit.
  task automatic drain(int limit_cycles, string label);
    longint end_cycle = fab_cycle + limit_cycles;
    bit open;
    do begin
      @(posedge fab_clk);
      open = 0;
      foreach (all_exchanges[index])
        if (!all_exchanges[index].closed && all_exchanges[index].final_count == 0)
          open = 1;
      for (int port = 0; port < 4; port++)
        if (credit_due[port].size() > 0 || sink_in_frame[port])
          open = 1;
      if (config_queue.size() > 0 || waiting_reset_message || flushing)
        open = 1;
    end while (open && fab_cycle < end_cycle);
    if (open) begin
      foreach (all_exchanges[index]) begin
        bench_exchange exchange = all_exchanges[index];
        if (!exchange.closed && exchange.final_count == 0) begin
          string waiting = "";
          for (int frame = exchange.wire_frames; frame < exchange.requests_seen; frame++)
            waiting = {waiting, $sformatf(" %0d", exchange.request_ids[frame])};
          fail($sformatf("%s: exchange %0d (port %0d mode %0d) has no final message: %0d of %0d frames requested, %0d sent, request ids waiting:%s",
                         label, exchange.number, exchange.port, exchange.pi_mode, exchange.requests_seen,
                         exchange.frames, exchange.wire_frames, waiting));
        end
      end
      for (int port = 0; port < 4; port++)
        if (sink_in_frame[port])
          fail($sformatf("%s: port %0d stuck inside a frame", label, port));
      if (config_queue.size() > 0 || flushing)
        fail($sformatf("%s: configuration not accepted", label));
    end
    wait_fab_cycles(200);
    foreach (all_exchanges[index])
      if (all_exchanges[index].final_count > 0 || all_exchanges[index].link_killed)
        close_exchange(all_exchanges[index]);
    drain_generation++;
  endtask

  // Checks what each ended exchange sent against its final message.
  function automatic void check_exchange_ends(string label);
    foreach (all_exchanges[index]) begin
      bench_exchange exchange = all_exchanges[index];
      string where = $sformatf("%s: exchange %0d", label, exchange.number);
      if (exchange.link_killed || exchange.final_count == 0)
        continue;
      case (exchange.final_kind)
        MSG_EXCHANGE_DONE: begin
          if (exchange.wire_frames != exchange.frames || exchange.aborted)
            fail($sformatf("%s: EXCHANGE_DONE after %0d of %0d frames", where, exchange.wire_frames, exchange.frames));
          if (!exchange.reset_hit && exchange.request_messages != exchange.request_src_off.size())
            fail($sformatf("%s: EXCHANGE_DONE after %0d FRAME_REQUESTs, expected %0d", where, exchange.request_messages,
                           exchange.request_src_off.size()));
        end
        MSG_PI_ERROR: begin
          if (exchange.wire_frames != exchange.fail_frame + 1 || !exchange.aborted)
            fail($sformatf("%s: PI_ERROR after %0d frames (aborted %0d), expected the abort of frame %0d", where,
                           exchange.wire_frames, exchange.aborted, exchange.fail_frame));
        end
        MSG_EXCHANGE_STOPPED: begin
          if (exchange.final_reason == 3 && !exchange.reset_hit && exchange.wire_frames != exchange.requests_seen)
            fail($sformatf("%s: stopped after %0d frames sent of %0d requested", where, exchange.wire_frames,
                           exchange.requests_seen));
          if (exchange.aborted && !exchange.reset_abort && exchange.fail_frame < 0)
            fail($sformatf("%s: stopped with an aborted frame", where));
        end
        default: ;
      endcase
      if (exchange.reset_hit && exchange.final_kind == MSG_EXCHANGE_DONE && exchange.wire_frames != exchange.frames)
        fail($sformatf("%s: EXCHANGE_DONE after a reset with %0d of %0d frames", where, exchange.wire_frames, exchange.frames));
      exchange.closed = 1;
    end
    foreach (expected_errors[index])
      if (expected_errors[index].required)
        fail($sformatf("%s: ERROR code %0d detail 0x%0h never reported", label, expected_errors[index].code,
                       expected_errors[index].detail));
    expected_errors.delete();
  endfunction

  // Available credit is back at the login credit on every port.
  task automatic check_credit(string label, bit check_sent);
    logic [63:0] value;
    for (int port = 0; port < 4; port++) begin
      register_read(addr_port_status(port), value);
      if (value[7:0] !== 8'(port_login[port]))
        fail($sformatf("%s: port %0d available credit %0d, login credit %0d", label, port, value[7:0], port_login[port]));
      if (check_sent && value[31:16] !== 16'(frames_on_port[port]))
        fail($sformatf("%s: port %0d PORT_STATUS counts %0d frames sent, the port carried %0d", label, port,
                       value[31:16], frames_on_port[port]));
    end
  endtask

  // MODEL SELF-CHECK
  function automatic void model_selfcheck();
    exchange_model model;
    logic [31:0] crc32 = crc32_of_string("123456789");
    logic [15:0] crc16 = crc16_of_string("123456789");
    if (crc32 !== 32'hCBF4_3926)
      fail($sformatf("model: crc32 of 123456789 is 0x%08h", crc32));
    if (crc16 !== 16'hD0DB)
      fail($sformatf("model: T10 CRC-16 of 123456789 is 0x%04h", crc16));
    model = new;
    model.port_frame = 2048;
    model.sectors = 8;
    for (int mode = 0; mode < 4; mode++) begin
      for (int sector_4k = 0; sector_4k < 2; sector_4k++) begin
        int source_expected;
        int wire_expected;
        model.pi_mode = mode;
        model.sector_4k = sector_4k;
        model.source = new[model.source_length()];
        model.plan();
        source_expected = 2048;
        wire_expected = 2048;
        if (!sector_4k && mode == PI_INSERT)
          source_expected = 2024;
        if (!sector_4k && mode == PI_STRIP)
          wire_expected = 2024;
        if (model.frame_src_len[0] != source_expected || model.frame_wire_len[0] != wire_expected)
          fail($sformatf("model: first frame of mode %0d sector %0d is %0d source %0d wire bytes", mode,
                         sector_4k ? 4096 : 512, model.frame_src_len[0], model.frame_wire_len[0]));
      end
    end
  endfunction

  // STIMULUS DEFAULTS
  task automatic set_defaults();
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = 0;
      ready_percent[port] = 100;
      ready_accumulator[port] = 0;
      sink_credit_delay[port] = 1;
      port_login[port] = 0;
      port_frame[port] = 2048;
      port_sid[port] = 0;
      sink_in_frame[port] = 0;
      sink_outstanding[port] = 0;
      credit_pulsed[port] = 0;
      gap_reported[port] = 0;
      frames_on_port[port] = 0;
      words_on_port[port] = 0;
      tx_ready[port] = 1'b0;
      tx_credit[port] = 1'b0;
      sample_tx_valid[port] = 1'b0;
      sample_tx_ready[port] = 1'b0;
      sample_tx_data[port] = 64'd0;
      sample_tx_ctrl[port] = 8'd0;
    end
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 0;
    for (int index = 0; index < 16; index++) begin
      request_busy[index] = 0;
      request_owner[index] = null;
      part2_owner[index] = null;
    end
    cancels_total = 0;
    cancelled_beats = 0;
    realigned_reads = 0;
    requests_total = 0;
    slot_drops = 0;
    slot_drops_unsure = 0;
    drops_mark = 16'd0;
    drops_mark_valid = 0;
    drops_mark_fab_epoch = 0;
    drops_mark_link_epoch = 0;
    out_ready_percent = 100;
    out_stalls = 0;
    out_stall_left = 0;
    out_hold = 0;
    out_sparse = 0;
    out_sparse_position = 0;
    next_uid = 1;
    next_number = 0;
    drain_generation = 1;
    for (int port = 0; port < 4; port++)
      open_count[port] = 0;
    next_cookie = 1;
    tag_pointer = 0;
    dma_latency = 128;
    dma_interleave = 2;
    dma_order_mode = 0;
    dma_window = 4;
    dma_split = 0;
    dma_realign_percent = 0;
    dma_piece_lane = -1;
    fault_piece_byte = $test$plusargs("fault_piece_byte");
    if (!$value$plusargs("split_minimum=%d", split_minimum))
      split_minimum = 1280;
    if (!$value$plusargs("split_cut=%d", split_cut))
      split_cut = 1016;
    dma_hold_next = 0;
    dma_early_next = 0;
    early_beats = 0;
    last_request_id = -1;
    last_request_part = -1;
    dma_hold_stale = 0;
    dma_round_robin = 0;
    dma_pair_engine = 0;
    dma_overrun_percent = 0;
    stale_beats_after_flush = 0;
    stale_counting = 0;
    fab_reset_epoch = 0;
    link_reset_epoch = 0;
    pending_link_reset = 0;
    pending_fab_reset = 0;
    waiting_reset_message = 0;
    flushing = 0;
    reset_message_seen = 0;
    reset_assert_fab_cycle = 0;
    reset_assert_link_cycle = 0;
    fab_reset_assert_link_cycle = 0;
    auto_flush = 1;
    reset_messages = 0;
    last_reset_bits = 0;
    both_reset_check = 0;
    in_fab_reset = 0;
    in_link_reset = 0;
    ever_reset = 0;
    current_beat = null;
    preempt_for_config = 0;
    sample_in_ready = 1'b0;
    sample_in_valid = 1'b0;
    sample_out_valid = 1'b0;
    sample_out_ready = 1'b0;
    sample_out_data = 128'd0;
    flush_accept_cycle = -1;
    tag_writes_in_flush = 0;
    setups_repeated = 0;
    stat_cycles = 0;
    stat_accepted = 0;
    stat_completions = 0;
    stat_presented = 0;
    stat_window = 0;
    window_cycles = 0;
    window_accepted = 0;
    window_completions = 0;
    window_valid = 0;
    total_completions = 0;
    source_bytes_delivered = 0;
    frames_checked = 0;
    messages_seen = 0;
    message_logging = 0;
    last_progress_cycle = 0;
    event_request_cycle = 0;
    event_last_beat_cycle = 0;
    event_sof_link_cycle = 0;
    traffic_on = 0;
    traffic_hold = 0;
    traffic_per_port = 2;
    traffic_budget_bytes = 0;
    traffic_created_bytes = 0;
    traffic_profile = 0;
    traffic_sectors_512 = 16;
    traffic_sectors_4k = 2;
    traffic_misalign = -1;
    traffic_mode_shift = 0;
    fabric_in_valid = 1'b0;
    fabric_in_kind = 2'd0;
    fabric_in_tag = 8'd0;
    fabric_in_beat = 7'd0;
    fabric_in_data = 256'd0;
    fabric_out_ready = 1'b0;
    scan_in = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test_capture_link = 1'b0;
    test_capture_fab = 1'b0;
    capture_request = 0;
    capture_exit = 0;
    capture_on = 0;
    fabric_pause = 0;
  endtask

  // Both resets from power-up, released in random order.
  task automatic power_up(int frame_size, int credit);
    for (int port = 0; port < 4; port++)
      frames_on_port[port] = 0;
    drops_mark = 16'd0;
    drops_mark_valid = 1;
    drops_mark_fab_epoch = fab_reset_epoch;
    drops_mark_link_epoch = link_reset_epoch;
    slot_drops = 0;
    slot_drops_unsure = 0;
    link_rst_n = 1'b0;
    fab_rst_fall_time = $realtime;
    fab_rst_n = 1'b0;
    waiting_reset_message = 1;
    flushing = 1;
    pending_link_reset = 1;
    pending_fab_reset = 1;
    both_reset_check = 1;
    in_fab_reset = 1;
    in_link_reset = 1;
    #((40 * fab_period_ps + ($urandom % 4000)) * 1ps);
    if ($urandom % 2) begin
      fab_rst_n = 1'b1;
      in_fab_reset = 0;
      #(($urandom % 3000) * 1ps);
      link_rst_n = 1'b1;
      in_link_reset = 0;
    end
    else begin
      link_rst_n = 1'b1;
      in_link_reset = 0;
      #(($urandom % 3000) * 1ps);
      fab_rst_n = 1'b1;
      in_fab_reset = 0;
    end
    ever_reset = 1;
    wait_flush(4000);
    configure_ports(frame_size, credit);
  endtask

  // TEST HELPERS
  function automatic bit config_presented();
    if (current_beat == null)
      return 0;
    return current_beat.read == null;
  endfunction

  task automatic quiet_configuration();
    traffic_hold = 1;
    while (config_queue.size() > 0 || config_presented())
      @(posedge fab_clk);
    wait_fab_cycles(20);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (fab_cycle < cycle)
      @(posedge fab_clk);
  endtask

  task automatic run_traffic(longint budget, longint limit_cycles, string label);
    longint end_cycle = fab_cycle + limit_cycles;
    traffic_budget_bytes = traffic_created_bytes + budget;
    traffic_on = 1;
    traffic_hold = 0;
    while (traffic_created_bytes < traffic_budget_bytes && fab_cycle < end_cycle)
      @(posedge fab_clk);
    if (fab_cycle >= end_cycle)
      fail($sformatf("%s: traffic did not finish in %0d fab cycles", label, limit_cycles));
    traffic_hold = 1;
  endtask

  function automatic void set_port_frame(int port, int size);
    port_frame[port] = size;
    register_write(addr_port_frame(port), 64'(size));
  endfunction

  function automatic void set_port_credit(int port, int credit);
    port_login[port] = credit;
    register_write(addr_port_credit(port), 64'(credit));
  endfunction

  // Every final message taken by the bench has been confirmed (EXCHANGE bit 1 reads zero).
  task automatic check_confirmed(string label);
    int cookies [$];
    bench_exchange owners [$];
    logic [63:0] value;
    foreach (all_exchanges[index]) begin
      bench_exchange exchange = all_exchanges[index];
      if (exchange.final_count > 0 && !exchange.link_killed && !exchange.confirm_checked) begin
        exchange.confirm_checked = 1;
        cookies.push_back(register_read_start(addr_exchange(exchange.number)));
        owners.push_back(exchange);
      end
    end
    foreach (cookies[index]) begin
      register_read_wait(cookies[index], value);
      if (value[1:0] !== 2'b00)
        fail($sformatf("%s: exchange %0d reads EXCHANGE %0d after its final message was taken", label,
                       owners[index].number, value[1:0]));
    end
  endtask

  // Beats that no slot waits for are the completions of cancelled reads taken after their FRAME_CANCEL and of
  // early reads, and may include those among the seven beats taken last before a FRAME_CANCEL. A reset between
  // two phase ends clears the count, so that span is not judged.
  task automatic check_slot_drops(string label);
    logic [63:0] value;
    register_read(ADDR_FAB_DROPS, value);
    if (drops_mark_valid && drops_mark_fab_epoch == fab_reset_epoch && drops_mark_link_epoch == link_reset_epoch) begin
      longint counted = 16'(value[31:16] - drops_mark);
      if (counted < slot_drops || counted > slot_drops + slot_drops_unsure)
        fail($sformatf("%s: FAB_DROPS [31:16] counts %0d beats that no slot waits for, the bench sent %0d completions of early reads and of cancelled reads after their FRAME_CANCEL, and %0d among the seven beats before it",
                       label, counted, slot_drops, slot_drops_unsure));
    end
    drops_mark = value[31:16];
    drops_mark_valid = 1;
    drops_mark_fab_epoch = fab_reset_epoch;
    drops_mark_link_epoch = link_reset_epoch;
    slot_drops = 0;
    slot_drops_unsure = 0;
  endtask

  task automatic finish_phase(string label, bit check_sent);
    drain(25000, label);
    check_exchange_ends(label);
    check_credit(label, check_sent);
    check_confirmed(label);
    check_slot_drops(label);
  endtask

  task automatic wait_final(bench_exchange exchange, int limit_cycles, string label);
    longint end_cycle = fab_cycle + limit_cycles;
    while (exchange.final_count == 0 && fab_cycle < end_cycle)
      @(posedge fab_clk);
    if (exchange.final_count == 0)
      fail($sformatf("%s: exchange %0d got no final message", label, exchange.number));
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint budget = 384 * 1024;
    longint start_bytes;
    longint stop_bytes;
    real intake;
    real completion;
    power_up(2048, 16);
    dma_latency = 128;
    if ($value$plusargs("latency_ns=%d", dma_latency))
      note($sformatf("read latency set to %0d ns", dma_latency));
    dma_interleave = 2;
    traffic_per_port = 3;
    traffic_sectors_512 = 24;
    traffic_sectors_4k = 3;
    start_bytes = budget / 10;
    stop_bytes = budget * 85 / 100;
    fork
      run_traffic(budget, 2000000, "workload");
      begin
        while (source_bytes_delivered < start_bytes)
          @(posedge fab_clk);
        stat_window = 1;
        while (source_bytes_delivered < stop_bytes && traffic_on)
          @(posedge fab_clk);
        stat_window = 0;
      end
    join
    finish_phase("workload", 1);
    if (window_cycles < 1000) begin
      fail($sformatf("workload: steady-state window of only %0d cycles", window_cycles));
      return;
    end
    intake = 100.0 * window_accepted / window_cycles;
    completion = 100.0 * window_completions / window_cycles;
    $display("NOTE workload: %0d frames checked, window %0d fab cycles, %0d beats accepted, %0d completions",
             frames_checked, window_cycles, window_accepted, window_completions);
    $display("NOTE workload: in the window the DMA had no beat ready in %0d cycles, fabric_in_ready held a beat in %0d cycles",
             window_cycles - window_valid, window_valid - window_accepted);
    $display("FIGURE intake_rate_pct %0.2f", intake);
    $display("FIGURE completion_share_pct %0.2f", completion);
  endtask

  // LINE RATE
  task automatic test_linerate();
    power_up(2048, 4);
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = 1;
      sink_credit_delay[port] = 1400;
    end
    traffic_per_port = 2;
    traffic_sectors_512 = 12;
    traffic_sectors_4k = 2;
    run_traffic(160 * 1024, 2000000, "line rate");
    finish_phase("line rate", 1);
    $display("NOTE line rate: %0d frames checked", frames_checked);
  endtask

  // PROTECTION FAILURES
  task automatic test_pi_error();
    bench_exchange exchange;
    bench_exchange group [$];
    power_up(2048, 6);
    ready_mode[1] = 2;
    ready_percent[1] = 70;
    ready_mode[3] = 3;
    ready_percent[3] = 80;
    set_port_frame(0, 1560);
    set_port_frame(3, 2112);
    sink_credit_delay[2] = 300;

    // last sector of a frame that ends at a tuple
    exchange = make_exchange(0, PI_PASS, 0, 12, 5);
    exchange.corrupt_sector(5, 0);
    group.push_back(exchange);

    // sector spanning two frames, strip
    exchange = make_exchange(1, PI_STRIP, 0, 10, 17);
    exchange.corrupt_sector(3, 2);
    group.push_back(exchange);

    // 4096-byte sector over three frames, pass
    exchange = make_exchange(2, PI_PASS, 1, 3, 9);
    exchange.corrupt_sector(0, 1);
    group.push_back(exchange);

    // last sector of the exchange, strip 4096
    exchange = make_exchange(3, PI_STRIP, 1, 2, 0);
    exchange.corrupt_sector(1, 0);
    group.push_back(exchange);

    foreach (group[index])
      start_exchange(group[index]);
    foreach (group[index]) begin
      exchange = group[index];
      if (exchange.fail_frame < 0)
        fail("pi_error: the model planned no failure");
      else
        $display("NOTE exchange %0d mode %0d: sector %0d fails checks %0d in frame %0d of %0d",
                 exchange.number, exchange.pi_mode, exchange.fail_sector, exchange.fail_checks,
                 exchange.fail_frame, exchange.frames);
    end
    finish_phase("pi_error first group", 0);
    group.delete();

    // escape tag, disabled check, reference tag wrap, failure after the wrap
    exchange = make_exchange(0, PI_PASS, 0, 9, 3);
    exchange.corrupt_sector(4, 3);
    group.push_back(exchange);
    exchange = make_exchange(1, PI_STRIP, 0, 9, 11);
    exchange.check_guard = 0;
    exchange.corrupt_sector(2, 0);
    group.push_back(exchange);
    exchange = make_exchange(2, PI_INSERT, 0, 9, 21);
    exchange.ref_tag0 = 32'hFFFF_FFFD;
    group.push_back(exchange);
    exchange = make_exchange(3, PI_PASS, 0, 9, 29);
    exchange.ref_tag0 = 32'hFFFF_FFFE;
    exchange.generate_source();
    exchange.corrupt_sector(3, 2);
    group.push_back(exchange);
    exchange = make_exchange(2, PI_STRIP, 1, 3, 6);
    exchange.ref_tag0 = 32'hFFFF_FFFF;
    exchange.generate_source();
    group.push_back(exchange);
    foreach (group[index])
      start_exchange(group[index]);
    if (group[0].fail_frame >= 0 || group[1].fail_frame >= 0 || group[3].fail_frame < 0)
      fail("pi_error: model failure plan of the second group is wrong");
    finish_phase("pi_error second group", 0);
    group.delete();

    // stop command while frames are requested
    exchange = make_exchange(0, PI_NONE, 0, 40, 7);
    group.push_back(exchange);
    start_exchange(exchange);
    while (exchange.requests_seen < 2 && fab_cycle < 200000)
      @(posedge fab_clk);
    stop_exchange(exchange);
    exchange = make_exchange(1, PI_INSERT, 1, 4, 12);
    group.push_back(exchange);
    start_exchange(exchange);
    finish_phase("pi_error stop", 0);
    group.delete();

    // application tags one bit away from the escape value
    for (int port = 0; port < 4; port++) begin
      exchange = make_exchange(port, port % 2 ? PI_STRIP : PI_PASS, 0, 6, 4 * port + 3);
      exchange.near_escape_tag(1 + port, 3);
      group.push_back(exchange);
      start_exchange(exchange);
    end
    foreach (group[index])
      if (group[index].fail_checks != 2)
        fail("pi_error: model failure plan of the near-escape group is wrong");
    finish_phase("pi_error near escape", 0);

    // random failures under traffic
    traffic_per_port = 2;
    traffic_sectors_512 = 10;
    traffic_sectors_4k = 2;
    traffic_profile = 3;
    run_traffic(192 * 1024, 2000000, "pi_error traffic");
    finish_phase("pi_error traffic", 0);
  endtask

  // STRIP FRAME SIZES
  task automatic test_strip();
    bench_exchange group [$];
    power_up(2048, 8);
    set_port_frame(1, 2112);
    set_port_frame(3, 2112);
    ready_mode[1] = 2;
    ready_percent[1] = 60;
    ready_mode[3] = 2;
    ready_percent[3] = 85;
    for (int port = 0; port < 4; port++) begin
      bench_exchange exchange = make_exchange(port, PI_STRIP, port >= 2, port >= 2 ? 3 : 13, 8 * port + 3);
      group.push_back(exchange);
      start_exchange(exchange);
    end
    foreach (group[index]) begin
      string sizes = "";
      for (int frame = 0; frame < group[index].frames; frame++)
        sizes = {sizes, $sformatf(" %0d/%0d", group[index].frame_src_len[frame], group[index].frame_wire_len[frame])};
      $display("NOTE strip %0d, PORT_FRAME %0d: source/wire bytes per frame%s", group[index].data_bytes(),
               group[index].port_frame, sizes);
    end
    if (group[0].frame_wire_len[0] != 2024 || group[1].frame_wire_len[0] != 2024 || group[2].frame_wire_len[0] != 2048
        || group[3].frame_wire_len[0] != 2048 || group[0].frame_src_len[0] != 2048)
      fail("strip: model frame sizes differ from the planning rule's examples");
    finish_phase("strip directed", 1);
    traffic_profile = 1;
    traffic_per_port = 2;
    traffic_sectors_512 = 16;
    traffic_sectors_4k = 3;
    run_traffic(256 * 1024, 2000000, "strip traffic");
    finish_phase("strip traffic", 1);
  endtask

  // UNALIGNED HOST BUFFERS
  task automatic test_unaligned();
    power_up(2048, 8);
    dma_split = 1;
    dma_overrun_percent = 30;
    dma_interleave = 4;
    traffic_per_port = 2;
    traffic_sectors_512 = 8;
    traffic_sectors_4k = 1;
    traffic_profile = 2;
    for (int phase = 1; phase <= 3; phase++) begin
      dma_order_mode = phase;
      run_traffic(96 * 1024, 2000000, $sformatf("unaligned order %0d", phase));
      finish_phase($sformatf("unaligned order %0d", phase), 1);
    end
  endtask

  // SPLIT REQUESTS AND SLOT OFFSET
  // Every slot offset b with frame sizes 1024, 2048 and 2112, checking the data and the number of requests.
  task automatic test_slot_offset();
    int sizes [3] = '{1024, 2048, 2112};
    power_up(2048, 8);
    for (int port = 0; port < 3; port++)
      set_port_frame(port, sizes[port]);
    dma_order_mode = 3;
    dma_interleave = 4;
    for (int offset = 0; offset < 8; offset++) begin
      bench_exchange group [$];
      longint first_request = requests_total;
      int expected = 0;
      int split = 0;
      int whole = 0;
      for (int port = 0; port < 3; port++)
        for (int mode = PI_NONE; mode <= PI_STRIP; mode++) begin
          bench_exchange exchange = make_exchange(port, mode, 0, 3 + $urandom % 3, 8 * ($urandom % 4) + offset);
          group.push_back(exchange);
          start_exchange(exchange);
          expected += exchange.request_src_off.size();
          split += exchange.request_src_off.size() - exchange.frames;
          whole += 2 * exchange.frames - exchange.request_src_off.size();
        end
      finish_phase($sformatf("slot offset %0d", offset), 1);
      if (split == 0 || whole == 0)
        fail($sformatf("slot offset %0d: the model plans %0d split and %0d whole frames, both are needed", offset, split, whole));
      if (requests_total - first_request != expected)
        fail($sformatf("slot offset %0d: %0d FRAME_REQUESTs, expected %0d", offset, requests_total - first_request, expected));
      $display("NOTE slot offset %0d: %0d exchanges, %0d FRAME_REQUESTs for %0d split and %0d whole frames", offset,
               group.size(), requests_total - first_request, split, whole);
    end
  endtask

  // SCATTER-GATHER PIECES
  // A frame from host buffers of different alignment, completions shuffled, checking every byte.
  task automatic test_scatter();
    int modes [3] = '{PI_INSERT, PI_PASS, PI_STRIP};
    power_up(2048, 8);
    dma_order_mode = 3;
    dma_interleave = 4;
    foreach (modes[index]) begin
      bench_exchange exchange = make_exchange(index, modes[index], 0, 8, 0);
      exchange.host_base = 32'h1003;
      exchange.piece_break = 1000;
      exchange.piece_host = 32'h8000;
      start_exchange(exchange);
    end
    finish_phase("scatter 1000 bytes at 0x1003 then 0x8000", 1);
    dma_split = 1;
    dma_realign_percent = 100;
    traffic_per_port = 2;
    traffic_sectors_512 = 8;
    traffic_sectors_4k = 1;
    traffic_profile = 2;
    run_traffic(64 * 1024, 2000000, "scatter traffic");
    finish_phase("scatter traffic", 1);
    if (realigned_reads == 0)
      fail("scatter: no read at another alignment");
    $display("NOTE scatter: %0d frames checked, %0d reads at another alignment than their slot", frames_checked, realigned_reads);
  endtask

  // CANCELLED FRAMES
  // A failed check near word 195 of frame k comes after the first request of frame k + 2, in the same slot.
  // Frame k + 2 is held by the DMA, with its tag written and none or half of its beats sent, until its FRAME_CANCEL.
  // With k = 1 the part 2 of frame k + 1 has already left when the check fails.
  task automatic test_cancel();
    power_up(2048, 8);
    dma_order_mode = 3;
    for (int trial = 0; trial < 4; trial++) begin
      bench_exchange exchange;
      int mode = trial % 2 ? PI_STRIP : PI_PASS;
      int failed = trial / 2;
      int held = failed + 2;
      longint first_cancelled = cancelled_beats;
      string label = $sformatf("cancel %0d", trial);

      // Sectors 2 and 6 end in words 194 and 198 of frames 0 and 1.
      exchange = make_exchange(trial, mode, 0, 16, 8 * trial + 3);
      exchange.corrupt_sector(failed ? 6 : 2, trial % 3);
      exchange.hold_frame = held;
      exchange.hold_percent = (trial == 1 || trial == 2) ? 50 : 0;
      start_exchange(exchange);
      if (exchange.fail_frame != failed || exchange.frames < held + 2 || exchange.requests_of_frame(held) != 2)
        fail($sformatf("%s: model puts the failure in frame %0d of %0d, with frame %0d in %0d requests", label,
                       exchange.fail_frame, exchange.frames, held, exchange.requests_of_frame(held)));
      finish_phase(label, 1);
      if (exchange.final_kind != MSG_PI_ERROR)
        fail($sformatf("%s: final message type %0d, expected PI_ERROR", label, exchange.final_kind));
      if (!exchange.first_request_time.exists(held))
        fail($sformatf("%s: the failure came before the first request of frame %0d", label, held));
      else if (exchange.abort_time == 0 || exchange.first_request_time[held] > exchange.abort_time)
        fail($sformatf("%s: frame %0d was first requested at %0.1f ns, after the EOFa of frame %0d at %0.1f ns", label,
                       held, exchange.first_request_time[held], exchange.fail_frame, exchange.abort_time));
      if (exchange.part2_time.exists(held) && exchange.part2_time[held] < exchange.abort_time)
        fail($sformatf("%s: part 2 of frame %0d left at %0.1f ns, before the EOFa of frame %0d at %0.1f ns", label, held,
                       exchange.part2_time[held], exchange.fail_frame, exchange.abort_time));
      else if (exchange.part2_time.exists(held))
        note($sformatf("%s: part 2 of frame %0d left at %0.1f ns, after the EOFa at %0.1f ns and before its FRAME_CANCEL",
                       label, held, exchange.part2_time[held], exchange.abort_time));
      else
        note($sformatf("%s: part 2 of frame %0d was never sent", label, held));
      if (failed == 1 && !(exchange.part2_time.exists(held - 1) && exchange.part2_time[held - 1] < exchange.abort_time))
        fail($sformatf("%s: part 2 of frame %0d had not left when frame %0d ended with EOFa", label, held - 1, failed));
      if (!exchange.cancelled_reads || cancelled_beats == first_cancelled)
        fail($sformatf("%s: no completion of a cancelled read was taken after its FRAME_CANCEL", label));
      $display("NOTE %s: frame %0d fails, %0d requests for %0d frames, %0d FRAME_CANCEL, %0d completions of cancelled reads after it",
               label, exchange.fail_frame, exchange.request_messages, exchange.requests_seen, exchange.cancel_cycle.size(),
               cancelled_beats - first_cancelled);
    end
    cancel_unsent_part2();
  endtask

  // A part 2 still unsent when its frame is cancelled is dropped.
  // From the first request of frame 2, fabric_out_ready is held low and six context writes to the
  // active exchange fill the message path with ERROR messages (output register, four FIFO words and
  // the message register), so the part 2 of frame 2 waits while frame 0 fails and retires.
  task automatic cancel_unsent_part2();
    bench_exchange exchange;
    string label = "cancel 4";
    int held = 2;
    longint limit;
    int unsigned address;
    exchange = make_exchange(0, PI_PASS, 0, 16, 5);
    exchange.corrupt_sector(2, 1);
    exchange.hold_frame = held;
    exchange.hold_percent = 0;
    address = addr_context(exchange.number, 1);
    start_exchange(exchange);
    if (exchange.fail_frame != 0 || exchange.requests_of_frame(held) != 2)
      fail($sformatf("%s: model puts the failure in frame %0d, with frame %0d in %0d requests", label,
                     exchange.fail_frame, held, exchange.requests_of_frame(held)));
    limit = fab_cycle + 200000;
    while (!exchange.first_request_time.exists(held) && exchange.abort_time == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (!exchange.first_request_time.exists(held) || exchange.abort_time != 0)
      fail($sformatf("%s: frame %0d was not requested before frame 0 ended with EOFa", label, held));
    out_hold = 1;
    for (int count = 0; count < 6; count++) begin
      expect_error(2, address, 1);
      register_write(address, 64'd0);
    end
    limit = fab_cycle + 20000;
    while (exchange.abort_time == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (exchange.abort_time == 0)
      fail($sformatf("%s: frame 0 did not end with EOFa while fabric_out was held", label));
    wait_fab_cycles(300);
    if (exchange.part2_time.exists(held) || exchange.cancel_cycle.size() > 0 || exchange.final_count > 0)
      fail($sformatf("%s: a message of exchange %0d left while fabric_out_ready was low", label, exchange.number));
    out_hold = 0;
    finish_phase(label, 1);
    if (exchange.final_kind != MSG_PI_ERROR)
      fail($sformatf("%s: final message type %0d, expected PI_ERROR", label, exchange.final_kind));
    if (exchange.part2_time.exists(held))
      fail($sformatf("%s: part 2 of frame %0d was sent at %0.1f ns, after frame 0 failed at %0.1f ns", label, held,
                     exchange.part2_time[held], exchange.abort_time));
    if (!exchange.cancel_cycle.exists(held))
      fail($sformatf("%s: no FRAME_CANCEL for frame %0d", label, held));
    $display("NOTE %s: part 2 of frame %0d held back and never sent, %0d requests for %0d frames, %0d FRAME_CANCEL",
             label, held, exchange.request_messages, exchange.requests_seen, exchange.cancel_cycle.size());
  endtask

  // EARLY READ OF A SECOND PART
  // A DMA fault: a read in the part 2 range of a frame, with wrong data, before that part is requested.
  // The port stops once the slot's previous frame has had its first 1,024 bytes read, so the frame waits for
  // its part 2 while a part 2 of the same slot number in another engine is the last request taken. The beats
  // must be dropped and counted, and every frame sent with its own bytes. Each engine and slot is tried.
  task automatic early_read_trial(int port, int slot);
    bench_exchange first;
    bench_exchange second;
    string label = $sformatf("early read, port %0d slot %0d", port, slot);
    int frame = 2 + slot;
    int offset;
    int beats;
    longint beats_before;
    longint requests_before;
    longint limit;
    power_up(2048, 8);
    first = make_exchange(port, PI_NONE, 0, 20, 8);
    start_exchange(first);
    limit = fab_cycle + 100000;
    while (!(sink_in_frame[port] && first.wire_frames == slot && sink_words[port].size() >= 160) && fab_cycle < limit)
      @(posedge fab_clk);
    ready_mode[port] = 2;
    ready_percent[port] = 0;
    while (first.requests_seen <= frame && fab_cycle < limit)
      @(posedge fab_clk);
    if (first.requests_seen <= frame || first.part2_time.exists(frame) || first.wire_frames > slot) begin
      fail($sformatf("%s: frame %0d is not waiting for its part 2 request while frame %0d is on the wire", label,
                     frame, slot));
      ready_mode[port] = 0;
      finish_phase(label, 1);
      return;
    end

    second = make_exchange((port + 1) % 4, PI_NONE, 0, 4 + 4 * slot, 8);
    start_exchange(second);
    while (!second.part2_time.exists(slot) && fab_cycle < limit)
      @(posedge fab_clk);
    wait_fab_cycles(20);
    if (last_request_part != 2 || last_request_id % 2 != slot || last_request_id / 2 == first.request_ids[frame] / 2)
      fail($sformatf("%s: the last request taken is part %0d of request id %0d", label, last_request_part,
                     last_request_id));
    requests_before = requests_total;

    offset = first.frame_src_off[frame] + split_cut;
    beats = ((first.host_base + offset) % 32 + 96 + 31) / 32;
    beats_before = early_beats;
    dma_early_next = 1;
    dma_add_read(first, frame, first.request_ids[frame], offset, 96, 0);
    while (early_beats < beats_before + beats && fab_cycle < limit)
      @(posedge fab_clk);
    if (early_beats < beats_before + beats)
      fail($sformatf("%s: only %0d of the read's %0d beats were taken", label, early_beats - beats_before, beats));
    wait_fab_cycles(40);
    if (requests_total != requests_before || first.part2_time.exists(frame))
      fail($sformatf("%s: a request was taken before the end of the read", label));

    ready_mode[port] = 0;
    ready_percent[port] = 100;
    finish_phase(label, 1);
  endtask

  task automatic test_early_read();
    dma_latency = 128;
    dma_order_mode = 0;
    dma_interleave = 2;
    dma_split = 0;
    dma_realign_percent = 0;
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < 2; slot++)
        early_read_trial(port, slot);
    $display("NOTE early read: %0d beats sent in the part 2 ranges of frames not yet requested", early_beats);
  endtask

  // SHORT READ LATENCY
  // Reversed beats at 32 ns, with the staging row probe active.
  task automatic test_short_latency();
    power_up(2048, 8);
    dma_latency = 32;
    dma_order_mode = 1;
    dma_interleave = 4;
    traffic_per_port = 3;
    traffic_sectors_512 = 16;
    traffic_sectors_4k = 2;
    traffic_misalign = -1;
    run_traffic(128 * 1024, 2000000, "short latency");
    finish_phase("short latency", 1);
    $display("NOTE short latency: %0d frames checked", frames_checked);
  endtask

  // LONG READ LATENCY
  // At 600 ns the part 2 reads of both slots of an engine are outstanding together.
  task automatic test_long_latency();
    power_up(2048, 8);
    dma_latency = 600;
    dma_order_mode = 3;
    dma_interleave = 4;
    traffic_per_port = 2;
    traffic_sectors_512 = 16;
    traffic_sectors_4k = 2;
    traffic_misalign = -1;
    run_traffic(64 * 1024, 2000000, "long latency");
    finish_phase("long latency", 1);
    $display("NOTE long latency: %0d frames checked", frames_checked);
  endtask

  // SHUFFLED READS OF ONE ALIGNMENT
  task automatic measure_shuffled(string label, int realign, output real rate, output real all_beats);
    dma_order_mode = 3;
    dma_interleave = 4;
    dma_latency = 128;
    dma_split = realign > 0;
    dma_realign_percent = realign;
    traffic_per_port = 3;
    traffic_sectors_512 = 12;
    traffic_sectors_4k = 2;
    traffic_profile = 0;
    traffic_misalign = -1;
    window_cycles = 0;
    window_valid = 0;
    window_accepted = 0;
    window_completions = 0;
    window_completions_offered = 0;
    fork
      run_traffic(192 * 1024, 2000000, label);
      begin
        longint start = source_bytes_delivered;
        while (source_bytes_delivered < start + 32 * 1024)
          @(posedge fab_clk);
        stat_window = 1;
        while (source_bytes_delivered < start + 160 * 1024 && traffic_on && !traffic_hold)
          @(posedge fab_clk);
        stat_window = 0;
      end
    join
    finish_phase(label, 1);
    rate = 0.0;
    all_beats = 0.0;
    if (window_completions_offered < 1000)
      fail($sformatf("%s: too few completion beats in the window", label));
    else begin
      rate = 100.0 * window_completions / window_completions_offered;
      all_beats = 100.0 * window_accepted / window_valid;
    end
  endtask

  // Completions taken over cycles that offered one, fully shuffled, reads at alignment b and then mixed.
  // The promise of one beat a cycle covers reads only, so configuration packets and tag writes
  // are left out of the checked figure and printed beside it with every beat counted.
  task automatic test_shuffled();
    real rate;
    real all_beats;
    power_up(2048, 16);
    measure_shuffled("shuffled aligned", 0, rate, all_beats);
    $display("FIGURE shuffled_aligned_intake_pct %0.2f", rate);
    $display("FIGURE shuffled_aligned_all_beats_pct %0.2f", all_beats);
    if (rate < 99.9)
      fail($sformatf("shuffled aligned: completions taken in %0.2f%% of the cycles that offered one, expected one a cycle", rate));
    measure_shuffled("shuffled mixed", 100, rate, all_beats);
    $display("FIGURE shuffled_mixed_intake_pct %0.2f", rate);
    $display("FIGURE shuffled_mixed_all_beats_pct %0.2f", all_beats);
  endtask

  // RESET TRIALS
  task automatic wait_trigger(int trigger);
    longint start = fab_cycle;
    longint seen_request = event_request_cycle;
    longint seen_beat = event_last_beat_cycle;
    longint seen_sof = event_sof_link_cycle;
    case (trigger)
      0: while (event_request_cycle == seen_request && fab_cycle < start + 20000) @(posedge fab_clk);
      1: while (event_last_beat_cycle == seen_beat && fab_cycle < start + 20000) @(posedge fab_clk);
      2: while (event_sof_link_cycle == seen_sof && fab_cycle < start + 20000) @(posedge link_clk);
      default: wait_fab_cycles(1 + $urandom % 500);
    endcase
    if (fab_cycle >= start + 20000)
      note($sformatf("trigger %0d not seen, reset at a random time", trigger));
  endtask

  // One reset in mid-traffic, with an access in the first cycle after it and the checks that follow.
  task automatic reset_trial(bit do_link, bit do_fab, int trigger, int offset, int length, int stagger_ps,
                             bit hold_stale, string label);
    int first_cookie;
    int drops_cookie;
    int first_address;
    logic [63:0] first_value;
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    longint expected_frame;
    traffic_hold = 0;
    wait_fab_cycles(600);
    quiet_configuration();
    wait_trigger(trigger);
    if (trigger == 2)
      repeat (offset) @(posedge link_clk);
    else
      wait_fab_cycles(offset);
    dma_hold_stale = hold_stale;
    traffic_hold = 1;
    apply_reset(do_link, do_fab, length, stagger_ps);
    first_address = addr_port_frame($urandom % 4);
    expected_frame = do_link ? 2048 : port_frame[(first_address / 64) % 4];
    first_cookie = next_cookie;
    next_cookie++;
    read_addresses[first_cookie] = first_address;
    config_queue.push_front(config_packet(OP_READ, first_address, first_cookie, 64'd0));
    preempt_for_config = 1;
    wait_flush(20000);
    register_read_wait(first_cookie, first_value);
    if (first_value[11:0] !== 12'(expected_frame))
      fail($sformatf("%s: read in the first cycle after the reset gave PORT_FRAME %0d, expected %0d", label,
                     first_value[11:0], expected_frame));
    if (do_link)
      configure_ports(2048, 6);
    register_read(ADDR_FAB_DROPS, drops_before);
    stale_beats_after_flush = 0;
    stale_counting = 1;
    dma_hold_stale = 0;
    traffic_hold = 0;
    wait_fab_cycles(800);
    traffic_hold = 1;
    finish_phase(label, 0);
    register_read(ADDR_FAB_DROPS, drops_after);
    stale_counting = 0;
    if (hold_stale && 16'(drops_after[15:0] - drops_before[15:0]) != 16'(stale_beats_after_flush))
      fail($sformatf("%s: FAB_DROPS counts %0d beats to invalid tags, %0d pre-reset beats came after flush done", label,
                     16'(drops_after[15:0] - drops_before[15:0]), stale_beats_after_flush));
    if (drops_after[31:16] != drops_before[31:16])
      fail($sformatf("%s: FAB_DROPS counts %0d beats that no slot waits for", label,
                     16'(drops_after[31:16] - drops_before[31:16])));
  endtask

  task automatic reset_setup();
    power_up(2048, 6);
    traffic_per_port = 2;
    traffic_sectors_512 = 12;
    traffic_sectors_4k = 2;
    traffic_profile = 2;
    traffic_budget_bytes = 64'h7FFF_FFFF_FFFF;
    traffic_on = 1;
    dma_latency = 64;
  endtask

  task automatic test_reset_fab();
    reset_setup();
    for (int trial = 0; trial < 5; trial++)
      reset_trial(0, 1, 0, trial, 32, 0, trial % 2, $sformatf("fab reset, request +%0d", trial));
    for (int trial = 0; trial < 5; trial++)
      reset_trial(0, 1, 1, trial, 32, 0, (trial + 1) % 2, $sformatf("fab reset, last beat +%0d", trial));
    reset_trial(0, 1, 2, 40, 32, 0, 1, "fab reset mid-frame");
    reset_trial(0, 1, 3, 0, 70, 0, 1, "fab reset random");
  endtask

  task automatic test_reset_link();
    reset_setup();
    for (int trial = 0; trial < 5; trial++)
      reset_trial(1, 0, 2, 2 * trial, 32, 0, trial % 2, $sformatf("link reset, SOF +%0d", 2 * trial));
    for (int trial = 0; trial < 4; trial++)
      reset_trial(1, 0, 0, trial, 32, 0, (trial + 1) % 2, $sformatf("link reset, request +%0d", trial));
    reset_trial(1, 0, 1, 2, 32, 0, 1, "link reset, last beat +2");
    reset_trial(1, 0, 3, 0, 60, 0, 1, "link reset random");
  endtask

  task automatic test_reset_both();
    reset_setup();
    for (int trial = 0; trial < 4; trial++)
      reset_trial(1, 1, trial % 4, trial, 32, 0, trial % 2, $sformatf("both resets, trigger %0d", trial));
    reset_trial(1, 1, 2, 10, 32, 5000, 1, "both resets, link released later");
    reset_trial(1, 1, 0, 1, 32, 333, 0, "both resets, staggered release");
  endtask

  // RELEASE 1.1 CASES
  // Ends the run at once, for a case that can no longer move.
  task automatic stop_run(string text);
    fail(text);
    if (error_count > 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  function automatic string logged_messages(int first);
    string text = "";
    for (int index = first; index < message_log.size(); index++)
      text = {text, $sformatf(" %0d/%0d", message_log[index][3:0], message_log[index][15:8])};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit is_final_type(int kind);
    return kind == MSG_EXCHANGE_DONE || kind == MSG_PI_ERROR || kind == MSG_EXCHANGE_STOPPED;
  endfunction

  // ACKNOWLEDGE LOOP
  // With fabric_out_ready low the message path fills in this order: a READ_DATA in the output register,
  // the final messages of two one-frame exchanges, the first frame requests of two long exchanges and a
  // third request in the link message register. A CONTEXT write to an active exchange then waits for that
  // register to report its ERROR, and the writes behind it fill the configuration path. When
  // fabric_out_ready rises, the acknowledge of the first final message must not hold the second one.
  task automatic test_ack_loop();
    bench_exchange short_runs [2];
    bench_exchange long_runs [2];
    int spare_number = 200;
    int writes = 10;
    int cookie;
    int unsigned error_address;
    longint limit;
    longint accepted_before;
    longint stall_cycles;
    longint release_cycle;
    int error_index;
    power_up(2048, 6);
    dma_latency = 64;
    set_port_frame(2, 1024);
    set_port_frame(3, 1024);
    quiet_configuration();

    // one-frame exchanges fetched, ports 0 and 1 held
    for (int port = 0; port < 2; port++) begin
      ready_mode[port] = 2;
      ready_percent[port] = 0;
      short_runs[port] = make_exchange(port, PI_NONE, 0, 1, 8 * port + 3);
      start_exchange(short_runs[port]);
    end
    limit = fab_cycle + 20000;
    while ((short_runs[0].requests_seen == 0 || short_runs[1].requests_seen == 0 || waiting_reads.size() > 0
            || active_reads.size() > 0) && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit)
      stop_run("ack loop: the reads of the one-frame exchanges were not delivered");
    wait_fab_cycles(100);

    // READ_DATA in the output register
    out_hold = 1;
    message_log.delete();
    message_logging = 1;
    cookie = register_read_start(addr_port_sid(0));
    limit = fab_cycle + 2000;
    while (!(sample_out_valid === 1'b1 && sample_out_data[3:0] == MSG_READ_DATA && sample_out_data[63:32] == cookie)
           && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit)
      stop_run("ack loop: READ_DATA never waited on fabric_out");

    // two final messages behind it
    for (int port = 0; port < 2; port++)
      ready_mode[port] = 0;
    limit = fab_cycle + 5000;
    while ((short_runs[0].wire_frames == 0 || short_runs[1].wire_frames == 0) && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit)
      stop_run("ack loop: the one-frame exchanges did not send their frames");
    wait_fab_cycles(200);

    // frame requests of two long exchanges behind them
    for (int index = 0; index < 2; index++) begin
      long_runs[index] = make_exchange(2 + index, PI_NONE, 0, 16, 5 + index);
      start_exchange(long_runs[index]);
    end
    limit = fab_cycle + 2000;
    while ((config_queue.size() > 0 || config_presented()) && fab_cycle < limit)
      @(posedge fab_clk);
    wait_fab_cycles(400);

    // erroneous CONTEXT write, then writes to an idle exchange behind it
    error_address = addr_context(long_runs[0].number, 1);
    expect_error(2, error_address, 1);
    register_write(error_address, long_runs[0].context_word(1));
    for (int count = 0; count < writes; count++)
      register_write(addr_context(spare_number, count % 4), 64'd0);
    accepted_before = stat_accepted;
    stall_cycles = 0;
    limit = fab_cycle + 3000;
    while (stall_cycles < 500 && fab_cycle < limit) begin
      @(posedge fab_clk);
      if (sample_in_valid === 1'b1 && sample_in_ready !== 1'b1 && config_presented())
        stall_cycles++;
      else
        stall_cycles = 0;
    end
    if (stall_cycles < 500)
      stop_run($sformatf("ack loop: the configuration path never filled (%0d of %0d writes taken), so the CONTEXT write did not wait for the message register",
                         stat_accepted - accepted_before, writes + 1));
    if (message_log.size() != 0 || sample_out_valid !== 1'b1 || sample_out_data[3:0] != MSG_READ_DATA)
      stop_run("ack loop: READ_DATA no longer waits on fabric_out");
    $display("NOTE ack loop: %0d of %0d configuration writes taken, the intake held for %0d fab cycles",
             stat_accepted - accepted_before, writes + 1, stall_cycles);

    // release and watch for a standstill
    out_hold = 0;
    release_cycle = fab_cycle;
    last_progress_cycle = fab_cycle;
    while (long_runs[0].final_count == 0 || long_runs[1].final_count == 0) begin
      @(posedge fab_clk);
      if (fab_cycle > last_progress_cycle + 3000)
        stop_run($sformatf("ack loop: nothing moved for 3000 fab cycles from fab cycle %0d, %0d cycles after fabric_out_ready rose. Messages taken since (type/exchange):%s. fabric_out_valid %b, configuration packet waiting at fabric_in %0d, fabric_in_ready %b",
                           last_progress_cycle, last_progress_cycle - release_cycle, logged_messages(0),
                           sample_out_valid, config_presented(), sample_in_ready));
      if (fab_cycle > release_cycle + 100000)
        stop_run("ack loop: the long exchanges did not end in 100000 fab cycles");
    end
    message_logging = 0;

    // order of the messages that waited
    if (message_log.size() < 6) begin
      fail($sformatf("ack loop: only %0d messages after the release", message_log.size()));
    end
    else begin
      if (message_log[0][3:0] != MSG_READ_DATA || message_log[0][63:32] != cookie)
        fail($sformatf("ack loop: first message after the release is type %0d, expected the READ_DATA", message_log[0][3:0]));
      else if (message_log[0][87:64] !== 24'(port_sid[0]))
        fail($sformatf("ack loop: PORT_SID reads 0x%06h, wrote 0x%06h", message_log[0][87:64], port_sid[0]));
      for (int index = 1; index <= 2; index++)
        if (!is_final_type(message_log[index][3:0])
            || (message_log[index][15:8] != short_runs[0].number && message_log[index][15:8] != short_runs[1].number))
          fail($sformatf("ack loop: message %0d after the release is type %0d of exchange %0d, expected a final message of exchange %0d or %0d",
                         index, message_log[index][3:0], message_log[index][15:8], short_runs[0].number, short_runs[1].number));
      for (int index = 3; index <= 5; index++)
        if (message_log[index][3:0] != MSG_FRAME_REQUEST)
          fail($sformatf("ack loop: message %0d after the release is type %0d, expected a FRAME_REQUEST", index,
                         message_log[index][3:0]));
      error_index = -1;
      foreach (message_log[index])
        if (message_log[index][3:0] == MSG_ERROR && error_index < 0)
          error_index = index;
      if (error_index >= 0 && error_index < 6)
        fail($sformatf("ack loop: the ERROR left as message %0d, ahead of the three requests that waited", error_index));
    end
    $display("NOTE ack loop: messages after the release:%s", logged_messages(0));
    finish_phase("ack loop", 1);
  endtask

  // FAB RESET DURING EXCHANGE SETUPS
  // Twenty setup packets (four context words and a start on every port) go out back to back, and a fab
  // reset follows after a given number of them were taken. The exchange numbers were used before, so a
  // setup that is lost and not repeated in full would send frames with the earlier context.
  task automatic test_setup_reset();
    bench_exchange runs [4];
    int numbers [4];
    int taken_before_reset [6] = '{2, 6, 9, 12, 15, 18};
    longint accepted_before;
    longint limit;
    int repeated_before;
    int stopped;
    int done;
    power_up(2048, 6);
    dma_latency = 64;
    quiet_configuration();
    for (int port = 0; port < 4; port++) begin
      runs[port] = make_exchange(port, port, 0, 3, 7 * port + 1);
      numbers[port] = runs[port].number;
      start_exchange(runs[port]);
    end
    finish_phase("setup reset, first use", 1);

    foreach (taken_before_reset[trial]) begin
      string label = $sformatf("setup reset after %0d packets", taken_before_reset[trial]);
      quiet_configuration();
      for (int port = 0; port < 4; port++) begin
        runs[port] = make_exchange(port, (port + trial + 1) % 4, 0, 2 + (port + trial) % 3, 5 * port + trial);
        runs[port].number = numbers[port];
        start_exchange(runs[port]);
      end
      accepted_before = stat_accepted;
      limit = fab_cycle + 200;
      while (stat_accepted < accepted_before + taken_before_reset[trial] && fab_cycle < limit)
        @(posedge fab_clk);
      if (fab_cycle >= limit)
        fail($sformatf("%s: only %0d setup packets taken", label, stat_accepted - accepted_before));
      repeated_before = setups_repeated;
      apply_reset(0, 1, 32, 0);
      wait_flush(20000);
      finish_phase(label, 0);
      stopped = 0;
      done = 0;
      foreach (runs[port]) begin
        if (runs[port].final_kind == MSG_EXCHANGE_STOPPED)
          stopped++;
        if (runs[port].final_kind == MSG_EXCHANGE_DONE)
          done++;
      end
      $display("NOTE %s: %0d setups repeated after the EXCHANGE read, %0d exchanges stopped by the reset, %0d done",
               label, setups_repeated - repeated_before, stopped, done);
      if (setups_repeated == repeated_before)
        fail($sformatf("%s: no setup was lost, so the case did not test the rule", label));
    end
  endtask

  // START AT THE EDGES OF A FLUSH
  // A start sent in the first cycle after the reset ends falls into the flush, so it must be dropped and
  // counted. The setup sent in the first cycle after flush done must be taken, and its exchange must run.
  // After a fab reset alone the context words written before the reset still hold, so the start itself
  // follows flush done; after a link reset the context words come first.
  task automatic first_start_trial(bit do_link, bit do_fab, string label);
    bench_exchange exchange;
    int idle_number;
    int port = do_link ? (do_fab ? 3 : 1) : 2;
    inbound_beat early_start;
    inbound_beat flush_packet;
    inbound_beat first_packet;
    inbound_beat start_packet;
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    logic [63:0] value;
    longint limit;
    quiet_configuration();
    exchange = make_exchange(port, PI_INSERT, 0, 6, 3 + port);
    idle_number = allocate_number();
    if (!do_link) begin
      for (int word = 0; word < 4; word++)
        register_write(addr_context(exchange.number, word), exchange.context_word(word));
      quiet_configuration();
    end
    register_read(ADDR_FAB_DROPS, drops_before);

    // a start in the first cycle after the reset ends
    auto_flush = 0;
    apply_reset(do_link, do_fab, 32, 0);
    early_start = config_packet(OP_WRITE, addr_exchange(idle_number), 0, 64'd1);
    config_queue.push_front(early_start);
    preempt_for_config = 1;
    limit = fab_cycle + 20000;
    while (!reset_message_seen && fab_cycle < limit)
      @(posedge fab_clk);
    if (!reset_message_seen)
      stop_run($sformatf("%s: no RESET message", label));

    // flush done, then the setup in the next cycle
    flush_packet = config_packet(OP_FLUSH_DONE, 0, 0, 64'd0);
    config_queue.push_back(flush_packet);
    if (!register_exchange(exchange))
      return;
    if (do_link) begin
      queue_setup(exchange);
      first_packet = config_queue[config_queue.size() - 5];
      start_packet = config_queue[config_queue.size() - 1];
      configure_ports(2048, 6);
      exchange.s_id = port_sid[port];
    end
    else begin
      start_packet = config_packet(OP_WRITE, addr_exchange(exchange.number), 0, 64'd1);
      start_packet.setup = exchange;
      start_packet.is_start = 1;
      config_queue.push_back(start_packet);
      first_packet = start_packet;
    end
    auto_flush = 1;
    wait_flush(20000);
    limit = fab_cycle + 200;
    while (start_packet.accept_cycle < 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (early_start.accept_cycle < 0 || early_start.accept_cycle >= flush_packet.accept_cycle)
      fail($sformatf("%s: the start sent after the reset was taken at fab cycle %0d, flush done at %0d", label,
                     early_start.accept_cycle, flush_packet.accept_cycle));
    if (first_packet.accept_cycle != flush_packet.accept_cycle + 1)
      fail($sformatf("%s: the first setup packet after flush done was taken at fab cycle %0d, flush done at %0d, so the case missed the first cycle",
                     label, first_packet.accept_cycle, flush_packet.accept_cycle));

    // the early start was dropped and counted, the late one runs
    register_read(addr_exchange(idle_number), value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("%s: exchange %0d reads EXCHANGE %0d after a start that came during the flush", label, idle_number,
                     value[1:0]));
    register_read(ADDR_FAB_DROPS, drops_after);
    if (16'(drops_after[63:48] - (do_fab ? 16'd0 : drops_before[63:48])) != 16'd1)
      fail($sformatf("%s: FAB_DROPS counts %0d register writes ignored during the flush, expected 1", label,
                     16'(drops_after[63:48] - (do_fab ? 16'd0 : drops_before[63:48]))));
    finish_phase(label, 0);
    if (exchange.final_kind != MSG_EXCHANGE_DONE || exchange.wire_frames != exchange.frames)
      fail($sformatf("%s: exchange %0d started after flush done ended with type %0d after %0d of %0d frames", label,
                     exchange.number, exchange.final_kind, exchange.wire_frames, exchange.frames));
    $display("NOTE %s: start during the flush dropped, setup taken from fab cycle %0d, flush done at %0d, %0d frames",
             label, first_packet.accept_cycle, flush_packet.accept_cycle, exchange.wire_frames);
  endtask

  task automatic test_first_start();
    power_up(2048, 6);
    dma_latency = 64;
    first_start_trial(1, 0, "first start, link reset");
    first_start_trial(0, 1, "first start, fab reset");
    first_start_trial(1, 1, "first start, both resets");
  endtask

  // RESTART AFTER A REPEATED FINAL MESSAGE
  // The EXCHANGE_DONE is taken by fabric_out at the edge before a fab reset asserts, so its acknowledge is
  // lost and the block sends it again after flush done. While that repeat is held on fabric_out a start
  // for the exchange arrives, as from software that restarts without reading EXCHANGE, and must be
  // ignored. Software then waits for bit 1 to read zero and starts a new run on the same exchange number,
  // which must end with exactly one final message of its own.
  task automatic test_final_repeat();
    bench_exchange first_run;
    bench_exchange second_run;
    inbound_beat early_start;
    logic [63:0] value;
    longint limit;
    int number;
    int reads;
    power_up(2048, 6);
    dma_latency = 64;
    quiet_configuration();
    first_run = make_exchange(1, PI_PASS, 0, 5, 9);
    number = first_run.number;
    start_exchange(first_run);

    // EXCHANGE_DONE held on fabric_out
    limit = fab_cycle + 20000;
    while (first_run.requests_seen < first_run.frames && fab_cycle < limit)
      @(posedge fab_clk);
    out_hold = 1;
    while (!(sample_out_valid === 1'b1 && sample_out_data[3:0] == MSG_EXCHANGE_DONE && sample_out_data[15:8] == number)
           && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit)
      stop_run("final repeat: EXCHANGE_DONE never waited on fabric_out");
    wait_fab_cycles(5);

    // taken at one edge, fab reset 300 ps later
    @(posedge fab_clk);
    #(fab_period_ps / 20 * 1ps);
    out_hold = 0;
    @(posedge fab_clk);
    if (!(sample_out_valid === 1'b1 && sample_out_ready === 1'b1))
      stop_run("final repeat: EXCHANGE_DONE not taken at the planned edge");
    auto_flush = 0;
    apply_reset(0, 1, 32, 0, 300);
    limit = fab_cycle + 20000;
    while (!reset_message_seen && fab_cycle < limit)
      @(posedge fab_clk);
    if (first_run.final_count != 1)
      fail($sformatf("final repeat: %0d final messages taken before the reset, expected 1", first_run.final_count));

    // a start while the repeat waits unconfirmed
    out_hold = 1;
    config_queue.push_back(config_packet(OP_FLUSH_DONE, 0, 0, 64'd0));
    early_start = config_packet(OP_WRITE, addr_exchange(number), 0, 64'd1);
    config_queue.push_back(early_start);
    auto_flush = 1;
    wait_flush(20000);
    while (early_start.accept_cycle < 0 && fab_cycle < limit)
      @(posedge fab_clk);
    wait_fab_cycles(200);
    if (first_run.final_count != 1)
      fail("final repeat: a final message left while fabric_out_ready was low");
    out_hold = 0;

    // restart once bit 1 reads zero
    reads = 0;
    do begin
      register_read(addr_exchange(number), value);
      reads++;
      if (value[0] !== 1'b0)
        fail($sformatf("final repeat: exchange %0d reads active after a start sent while its final message was unconfirmed",
                       number));
    end while (value[1] !== 1'b0 && reads < 20);
    if (value[1] !== 1'b0)
      fail($sformatf("final repeat: EXCHANGE bit 1 still set after %0d reads", reads));
    if (first_run.final_count != 2)
      fail($sformatf("final repeat: EXCHANGE_DONE came %0d times, expected once before the reset and once after", first_run.final_count));
    second_run = make_exchange(1, PI_INSERT, 0, 4, 2);
    second_run.number = number;
    start_exchange(second_run);
    finish_phase("final repeat", 0);
    if (second_run.final_count != 1 || second_run.final_kind != MSG_EXCHANGE_DONE || second_run.wire_frames != second_run.frames)
      fail($sformatf("final repeat: the new run got %0d final messages (type %0d) after %0d of %0d frames",
                     second_run.final_count, second_run.final_kind, second_run.wire_frames, second_run.frames));
    $display("NOTE final repeat: EXCHANGE_DONE taken before the reset and repeated after it, start in between ignored, bit 1 clear after %0d reads, new run of %0d frames done",
             reads, second_run.wire_frames);
  endtask

  // REVIEW CASES
  // (a) A request held across a fab reset and served during the flush must not fill a new slot.
  task automatic review_held_request();
    bench_exchange first;
    bench_exchange second;
    host_read held;
    logic [63:0] drops_before;
    logic [63:0] drops_after;
    int drops_cookie;
    int number;
    quiet_configuration();
    dma_hold_next = 1;
    first = make_exchange(1, PI_NONE, 0, 16, 13);
    start_exchange(first);
    while (held_reads.size() == 0 && fab_cycle < 400000)
      @(posedge fab_clk);
    wait_fab_cycles(300);
    auto_flush = 0;
    apply_reset(0, 1, 32, 0);
    drops_cookie = register_read_start(ADDR_FAB_DROPS);
    while (waiting_reset_message && fab_cycle < 400000)
      @(posedge fab_clk);
    held = held_reads.pop_front();
    held.held = 0;
    held.stale = 1;
    held.ready_cycle = fab_cycle;
    held.limit = held.beats / 2;
    waiting_reads.push_front(held);
    while ((!held.tag_sent || held.next < held.limit) && fab_cycle < 400000)
      @(posedge fab_clk);
    wait_fab_cycles(20);
    config_queue.push_back(config_packet(OP_FLUSH_DONE, 0, 0, 64'd0));
    auto_flush = 1;
    wait_flush(20000);
    register_read_wait(drops_cookie, drops_before);
    wait_final(first, 40000, "review (a)");
    drain(25000, "review (a) first");
    number = first.number;
    second = make_exchange(1, PI_NONE, 0, 16, 13);
    if (exchange_by_number[number].closed) begin
      second.number = number;
      second.host_base = first.host_base;
    end
    start_exchange(second);
    while (second.requests_seen == 0 && fab_cycle < 400000)
      @(posedge fab_clk);
    held.limit = held.beats;
    stale_beats_after_flush = 0;
    stale_counting = 1;
    finish_phase("review (a)", 0);
    register_read(ADDR_FAB_DROPS, drops_after);
    stale_counting = 0;
    if (16'(drops_after[47:32] - drops_before[47:32]) != 16'(0) && drops_before[47:32] == 0)
      note("review (a): tag write during the flush counted before the first read");
    if (drops_after[47:32] == 0)
      fail("review (a): the tag write during the flush is not counted in FAB_DROPS");
    if (16'(drops_after[15:0] - drops_before[15:0]) < 16'(stale_beats_after_flush))
      fail($sformatf("review (a): FAB_DROPS counts %0d beats to invalid tags, %0d stale beats came after flush done",
                     16'(drops_after[15:0] - drops_before[15:0]), stale_beats_after_flush));
  endtask

  // (b) Unaligned beats shuffled within a read, both slots of one engine interleaved.
  task automatic review_shuffled_rate();
    real rate;
    dma_order_mode = 2;
    dma_window = 4;
    dma_pair_engine = 1;
    dma_interleave = 2;
    dma_latency = 96;
    traffic_per_port = 3;
    traffic_sectors_512 = 12;
    traffic_sectors_4k = 2;
    traffic_profile = 0;
    traffic_misalign = -1;
    window_cycles = 0;
    window_valid = 0;
    window_accepted = 0;
    fork
      run_traffic(192 * 1024, 2000000, "review (b)");
      begin
        longint start = source_bytes_delivered;
        while (source_bytes_delivered < start + 32 * 1024)
          @(posedge fab_clk);
        stat_window = 1;
        while (source_bytes_delivered < start + 160 * 1024 && traffic_on && !traffic_hold)
          @(posedge fab_clk);
        stat_window = 0;
      end
    join
    finish_phase("review (b)", 0);
    dma_order_mode = 0;
    dma_pair_engine = 0;
    if (window_valid < 1000) begin
      fail("review (b): too few beats in the window");
      return;
    end
    rate = 100.0 * window_accepted / window_valid;
    $display("FIGURE shuffled_intake_pct %0.2f", rate);
    if (rate < 75.0)
      fail($sformatf("review (b): shuffled unaligned beats accepted at %0.1f%% of the cycles that offered one", rate));
  endtask

  // (c) A fab reset in mid-frame must not give back the credit of a frame whose SOF was sent.
  task automatic review_reset_credit();
    bench_exchange first;
    bench_exchange second;
    longint seen;
    quiet_configuration();
    set_port_credit(0, 2);
    sink_credit_delay[0] = 2500;
    first = make_exchange(0, PI_NONE, 0, 40, 0);
    start_exchange(first);
    while (first.wire_frames < 1 && fab_cycle < 400000)
      @(posedge fab_clk);
    seen = frames_on_port[0];
    while (frames_on_port[0] == seen && fab_cycle < 400000)
      @(posedge fab_clk);
    repeat (30) @(posedge link_clk);
    if (!sink_in_frame[0])
      note("review (c): the second frame was not on the wire at the reset");
    apply_reset(0, 1, 32, 0);
    wait_flush(20000);
    second = make_exchange(0, PI_INSERT, 0, 24, 0);
    start_exchange(second);
    finish_phase("review (c)", 0);
    sink_credit_delay[0] = 1;
    set_port_credit(0, 6);
  endtask

  // (d) Strip mode with tx_ready high keeps tx_valid high from SOF to EOF.
  task automatic review_strip_gap();
    quiet_configuration();
    for (int port = 0; port < 4; port++) begin
      bench_exchange exchange = make_exchange(port, PI_STRIP, port % 2, port % 2 ? 3 : 14, 4 * port + 1);
      start_exchange(exchange);
    end
    finish_phase("review (d)", 0);
  endtask

  // (e) A final message waiting on fabric_out at a fab reset still reaches software.
  task automatic review_final_across_reset();
    bench_exchange exchange;
    bit waiting;
    longint limit;
    quiet_configuration();
    exchange = make_exchange(2, PI_NONE, 0, 1, 0);
    start_exchange(exchange);
    while (exchange.wire_frames == 0 && !sink_in_frame[2] && fab_cycle < 400000)
      @(posedge fab_clk);
    out_ready_percent = 0;
    waiting = 0;
    limit = fab_cycle + 20000;
    while (!waiting && fab_cycle < limit) begin
      @(posedge fab_clk);
      #(fab_period_ps / 5 * 1ps);
      waiting = fabric_out_valid === 1'b1 && fabric_out_data[3:0] == MSG_EXCHANGE_DONE
                && fabric_out_data[15:8] == exchange.number;
    end
    if (!waiting)
      fail("review (e): EXCHANGE_DONE never waited on fabric_out");
    wait_fab_cycles(5);
    apply_reset(0, 1, 32, 0);
    out_ready_percent = 100;
    wait_flush(20000);
    wait_final(exchange, 20000, "review (e)");
    finish_phase("review (e)", 0);
  endtask

  // Configuration errors and register reads.
  task automatic review_configuration();
    bench_exchange exchange;
    logic [63:0] value;
    quiet_configuration();
    exchange = make_exchange(3, PI_INSERT, 0, 30, 2);
    start_exchange(exchange);
    while (exchange.requests_seen == 0 && fab_cycle < 400000)
      @(posedge fab_clk);
    expect_error(2, addr_context(exchange.number, 1), 1);
    register_write(addr_context(exchange.number, 1), 64'd0);
    expect_error(3, 9, 1);
    config_queue.push_back(config_packet(9, 0, 0, 64'd0));
    register_read(addr_port_sid(3), value);
    if (value[23:0] !== 24'(port_sid[3]))
      fail($sformatf("review: PORT_SID reads 0x%06h, wrote 0x%06h", value[23:0], port_sid[3]));
    register_read(addr_port_frame(3), value);
    if (value[11:0] !== 12'(port_frame[3]))
      fail($sformatf("review: PORT_FRAME reads %0d, wrote %0d", value[11:0], port_frame[3]));
    register_read(addr_context(exchange.number, 0), value);
    if (value !== exchange.context_word(0))
      fail($sformatf("review: CONTEXT word 0 reads 0x%016h, wrote 0x%016h", value, exchange.context_word(0)));
    register_read(addr_exchange(exchange.number), value);
    if (value[0] !== 1'b1 && exchange.final_count == 0)
      fail("review: EXCHANGE does not read active while the exchange runs");
    finish_phase("review configuration", 0);
    register_read(addr_exchange(exchange.number), value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("review: EXCHANGE reads %0d after the final message was taken", value[1:0]));
  endtask

  // (f) Capture mode gives exactly two link_clk pulses per trigger and none without one.
  task automatic review_capture();
    bench_exchange exchange;
    int port = 2;
    longint limit;
    quiet_configuration();
    exchange = make_exchange(port, PI_INSERT, 0, 12, 5);
    start_exchange(exchange);
    limit = fab_cycle + 40000;
    while (!(sink_in_frame[port] && sink_words[port].size() >= 30 && exchange.wire_frames == 1) && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit) begin
      fail("review (f): the second frame never reached its thirtieth word");
      return;
    end
    fabric_pause = 1;
    wait_fab_cycles(3);
    capture_request = 1;
    while (!capture_on)
      @(posedge link_clk);
    repeat (16) @(posedge link_clk);
    if (capture_moves[port] != 0)
      fail($sformatf("review (f): port %0d took %0d words in capture mode before any trigger", port, capture_moves[port]));
    for (int trigger = 1; trigger <= 3; trigger++) begin
      @(negedge link_clk);
      #((link_period_ps / 7) * 1ps);
      test_capture_link = 1'b1;
      repeat (8) @(posedge link_clk);
      test_capture_link = 1'b0;
      repeat (12) @(posedge link_clk);
      if (capture_moves[port] != 2 * trigger)
        fail($sformatf("review (f): port %0d took %0d words after %0d capture triggers, expected %0d", port,
                       capture_moves[port], trigger, 2 * trigger));
    end
    for (int other = 0; other < 4; other++)
      if (other != port && capture_moves[other] != 0)
        fail($sformatf("review (f): idle port %0d moved in capture mode", other));
    capture_exit = 1;
    while (capture_on)
      @(posedge link_clk);
    wait_fab_cycles(2);
    fabric_pause = 0;
    finish_phase("review (f)", 0);
  endtask

  // (g) Short exchanges through all 256 exchange numbers, with messages held back by fabric_out_ready.
  task automatic review_many_exchanges();
    quiet_configuration();
    traffic_profile = 4;
    traffic_per_port = 3;
    traffic_sectors_512 = 1;
    traffic_misalign = -1;
    dma_latency = 32;
    out_ready_percent = 70;
    out_stalls = 1;
    for (int round = 0; round < 2; round++) begin
      int target = next_uid + 140;
      longint limit = fab_cycle + 200000;
      traffic_mode_shift = round;
      traffic_budget_bytes = 64'h7FFF_FFFF_FFFF;
      traffic_on = 1;
      traffic_hold = 0;
      while (next_uid < target && fab_cycle < limit)
        @(posedge fab_clk);
      traffic_hold = 1;
      if (next_uid < target)
        fail($sformatf("review (g): only %0d of 140 exchanges started", 140 - (target - next_uid)));
      finish_phase($sformatf("review (g) round %0d", round), 0);
    end
    out_ready_percent = 100;
    out_stalls = 0;
    traffic_on = 0;
  endtask

  // DIRECTED CASES
  // Capture mode: a trigger that rises again while the second pulse passes is ignored.
  // The synchronized trigger reads high, low, high in three link cycles, so its second
  // rising edge meets the second pulse of the first.
  task automatic capture_retrigger();
    bench_exchange exchange;
    int port = 1;
    longint limit;
    quiet_configuration();
    exchange = make_exchange(port, PI_PASS, 0, 12, 3);
    start_exchange(exchange);
    limit = fab_cycle + 40000;
    while (!(sink_in_frame[port] && sink_words[port].size() >= 40 && exchange.wire_frames == 1) && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit) begin
      fail("capture retrigger: the second frame never reached its fortieth word");
      return;
    end
    fabric_pause = 1;
    wait_fab_cycles(3);
    capture_request = 1;
    while (!capture_on)
      @(posedge link_clk);
    repeat (16) @(posedge link_clk);

    @(negedge link_clk);
    #((link_period_ps / 7) * 1ps);
    test_capture_link = 1'b1;
    #(link_period_ps * 1ps);
    test_capture_link = 1'b0;
    #(link_period_ps * 1ps);
    test_capture_link = 1'b1;
    repeat (8) @(posedge link_clk);
    test_capture_link = 1'b0;
    repeat (12) @(posedge link_clk);
    if (capture_moves[port] != 2)
      fail($sformatf("capture retrigger: port %0d took %0d words for a trigger that rose again during its second pulse, expected 2",
                     port, capture_moves[port]));

    // a trigger three cycles after the last pulse gives its own two pulses
    @(negedge link_clk);
    #((link_period_ps / 7) * 1ps);
    test_capture_link = 1'b1;
    repeat (8) @(posedge link_clk);
    test_capture_link = 1'b0;
    repeat (12) @(posedge link_clk);
    if (capture_moves[port] != 4)
      fail($sformatf("capture retrigger: port %0d took %0d words after the second trigger, expected 4", port,
                     capture_moves[port]));
    for (int other = 0; other < 4; other++)
      if (other != port && capture_moves[other] != 0)
        fail($sformatf("capture retrigger: idle port %0d moved in capture mode", other));
    capture_exit = 1;
    while (capture_on)
      @(posedge link_clk);
    wait_fab_cycles(2);
    fabric_pause = 0;
    finish_phase("capture retrigger", 0);
  endtask

  task automatic test_capture_retrigger();
    power_up(2048, 6);
    dma_latency = 64;
    capture_retrigger();
  endtask

  localparam int BACK_TO_BACK_GAP = 24;     // link cycles from an EOF to the next SOF

  // Frames of one exchange back to back on one port, every other port idle.
  // Each frame starts a few cycles after the write-back of the one before, and must
  // not start from its send state (SEQ_CNT, offset, running CRC-16, reference tag).
  task automatic back_to_back_trial(int port, int mode, int sector_4k, int sectors, string label);
    bench_exchange exchange;
    longint gaps [$];
    longint eof_cycle = -1;
    bit was_in_frame = 0;
    bit monitor_on = 1;
    int longest = 0;
    quiet_configuration();
    exchange = make_exchange(port, mode, sector_4k, sectors, 8 * port + 5);
    start_exchange(exchange);
    fork
      while (monitor_on) begin
        @(posedge link_clk);
        if (sink_in_frame[port] && !was_in_frame && eof_cycle >= 0)
          gaps.push_back(link_cycle - eof_cycle);
        if (!sink_in_frame[port] && was_in_frame)
          eof_cycle = link_cycle;
        was_in_frame = sink_in_frame[port];
      end
    join_none
    finish_phase(label, 1);
    monitor_on = 0;
    if (exchange.final_kind != MSG_EXCHANGE_DONE || exchange.wire_frames != exchange.frames)
      fail($sformatf("%s: %0d of %0d frames sent, final message type %0d", label, exchange.wire_frames, exchange.frames,
                     exchange.final_kind));
    if (gaps.size() != exchange.frames - 1)
      fail($sformatf("%s: %0d gaps between %0d frames", label, gaps.size(), exchange.frames));
    foreach (gaps[index])
      if (gaps[index] > longest)
        longest = gaps[index];
    // The bound makes sure that each frame waited only for the write-back, not for data.
    if (longest > BACK_TO_BACK_GAP)
      fail($sformatf("%s: a gap of %0d link cycles between frames, so the frames were not back to back", label, longest));
    $display("NOTE %s: %0d frames, longest gap %0d link cycles", label, exchange.frames, longest);
  endtask

  task automatic test_back_to_back();
    power_up(2048, 8);
    dma_latency = 32;
    dma_order_mode = 0;
    dma_interleave = 4;
    back_to_back_trial(0, PI_INSERT, 1, 4, "back to back, insert 4096");
    back_to_back_trial(1, PI_PASS, 0, 24, "back to back, pass 512");
    back_to_back_trial(2, PI_STRIP, 1, 4, "back to back, strip 4096");
    back_to_back_trial(3, PI_NONE, 0, 24, "back to back, no PI");
  endtask

  // LATE BEATS OF A CANCELLED FRAME
  // The reads of one frame start at once and stop at half their beats. From its
  // FRAME_CANCEL on they stay stopped until late_release, so their last beats come late.
  bit late_release;
  host_read late_reads [$];

  task automatic late_hold(bench_exchange exchange, int frame);
    late_reads.delete();
    while (!late_release) begin
      foreach (active_reads[index]) begin
        host_read read = active_reads[index];
        bit known = 0;
        if (read.exchange == exchange && read.request_index == frame && read.tag_sent) begin
          read.limit = read.hold_beats;
          foreach (late_reads[other])
            if (late_reads[other] == read)
              known = 1;
          if (!known)
            late_reads.push_back(read);
        end
      end
      @(posedge fab_clk);
    end
    foreach (late_reads[index])
      late_reads[index].limit = late_reads[index].beats;
  endtask

  function automatic int late_beats_left();
    int left = 0;
    foreach (late_reads[index])
      left += late_reads[index].beats - late_reads[index].next;
    return left;
  endfunction

  // Frame 0 fails in its first sector while frame 1, in the engine's other slot, is
  // requested and half filled. Its reads stop until the engine's next exchange has
  // requested that slot again, and only then deliver their last beats.
  task automatic pi_late_fill_trial(int port, int mode, int misalign, string label);
    bench_exchange failing;
    bench_exchange next;
    int slot_id;
    int left;
    longint cancelled_before;
    longint limit;
    quiet_configuration();
    failing = make_exchange(port, mode, 0, 16, misalign);
    failing.corrupt_sector(0, port % 3);
    failing.hold_frame = 1;
    failing.hold_percent = 50;
    start_exchange(failing);
    if (failing.fail_frame != 0 || failing.frames < 3)
      fail($sformatf("%s: model puts the failure in frame %0d of %0d", label, failing.fail_frame, failing.frames));
    late_release = 0;
    fork
      late_hold(failing, 1);
    join_none
    wait_final(failing, 40000, label);
    if (failing.final_kind != MSG_PI_ERROR)
      fail($sformatf("%s: final message type %0d, expected PI_ERROR", label, failing.final_kind));
    if (!failing.cancel_cycle.exists(1))
      fail($sformatf("%s: no FRAME_CANCEL for frame 1", label));
    slot_id = failing.request_ids.size() > 1 ? failing.request_ids[1] : -1;

    next = make_exchange(port, PI_INSERT, 0, 12, misalign + 8);
    start_exchange(next);
    limit = fab_cycle + 40000;
    while (next.request_ids.find_first_index(id) with (id == slot_id).size() == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    left = late_beats_left();
    if (next.request_ids.find_first_index(id) with (id == slot_id).size() == 0)
      fail($sformatf("%s: the next exchange never requested request id %0d", label, slot_id));
    if (late_reads.size() == 0 || left == 0)
      fail($sformatf("%s: no beat of frame 1 was held back for its late fill", label));
    cancelled_before = cancelled_beats;
    late_release = 1;
    finish_phase(label, 1);
    if (cancelled_beats - cancelled_before != left)
      fail($sformatf("%s: %0d late beats of the cancelled frame were taken, %0d were held", label,
                     cancelled_beats - cancelled_before, left));
    if (next.final_kind != MSG_EXCHANGE_DONE || next.wire_frames != next.frames)
      fail($sformatf("%s: the next exchange sent %0d of %0d frames, final message type %0d", label, next.wire_frames,
                     next.frames, next.final_kind));
    $display("NOTE %s: %0d beats of the cancelled frame came after the next exchange requested id %0d", label, left,
             slot_id);
  endtask

  task automatic test_pi_late_fill();
    power_up(2048, 6);
    dma_latency = 64;
    dma_order_mode = 3;
    dma_interleave = 4;
    pi_late_fill_trial(0, PI_PASS, 3, "late fill, pass");
    pi_late_fill_trial(1, PI_STRIP, 0, "late fill, strip");
    pi_late_fill_trial(2, PI_PASS, 5, "late fill, pass");
    pi_late_fill_trial(3, PI_STRIP, 6, "late fill, strip");
  endtask

  // PI_ERROR HELD ON THE LINK SIDE
  // A one-frame exchange fails in its last sector while fabric_out_ready is low and six context
  // writes to it fill the message path with ERROR messages, so its PI_ERROR waits on the link side
  // after the final-message read of its context. A CONTEXT read of word 2 of an idle exchange then
  // changes that memory's read data, and the PI_ERROR must still report the failed sector.
  // A seventh write would hold the configuration sequencer, and the read behind it, until
  // fabric_out_ready rises.
  task automatic test_pi_error_wait();
    bench_exchange failing;
    int spare_number;
    int cookie;
    int found = -1;
    logic [63:0] spare_word;
    logic [63:0] value;
    longint limit;
    string label = "PI_ERROR wait";
    power_up(2048, 6);
    dma_latency = 64;
    quiet_configuration();

    // frame fetched, port 0 held
    failing = make_exchange(0, PI_PASS, 0, 2, 7);
    failing.corrupt_sector(1, 0);
    spare_number = allocate_number();
    spare_word = 64'h0000_0000_0000_A5C3;
    register_write(addr_context(spare_number, 2), spare_word);
    ready_mode[0] = 2;
    ready_percent[0] = 0;
    start_exchange(failing);
    if (failing.frames != 1 || failing.fail_frame != 0 || spare_word[15:0] == failing.fail_sector)
      stop_run($sformatf("%s: model puts the failure in frame %0d of %0d", label, failing.fail_frame, failing.frames));
    limit = fab_cycle + 20000;
    while ((failing.requests_seen == 0 || waiting_reads.size() > 0 || active_reads.size() > 0) && fab_cycle < limit)
      @(posedge fab_clk);
    if (fab_cycle >= limit)
      stop_run($sformatf("%s: the read of the frame was not delivered", label));
    wait_fab_cycles(100);

    // message path filled with ERROR messages
    out_hold = 1;
    message_log.delete();
    message_logging = 1;
    for (int count = 0; count < 6; count++) begin
      expect_error(2, addr_context(failing.number, 1), 1);
      register_write(addr_context(failing.number, 1), 64'd0);
    end
    quiet_configuration();
    wait_fab_cycles(200);

    // failure while the PI_ERROR cannot leave
    ready_mode[0] = 0;
    limit = fab_cycle + 5000;
    while (failing.abort_time == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (failing.abort_time == 0)
      stop_run($sformatf("%s: the frame did not end with EOFa", label));
    wait_fab_cycles(200);

    // context read data changed under the waiting message
    cookie = register_read_start(addr_context(spare_number, 2));
    quiet_configuration();
    wait_fab_cycles(200);
    if (message_log.size() != 0 || failing.final_count != 0)
      fail($sformatf("%s: %0d messages left while fabric_out_ready was low", label, message_log.size()));
    out_hold = 0;
    register_read_wait(cookie, value);
    if (value !== spare_word)
      fail($sformatf("%s: CONTEXT word 2 of exchange %0d reads 0x%016h, wrote 0x%016h", label, spare_number, value,
                     spare_word));
    wait_final(failing, 5000, label);
    message_logging = 0;
    foreach (message_log[index])
      if (found < 0 && message_log[index][3:0] == MSG_PI_ERROR && message_log[index][15:8] == failing.number)
        found = index;
    if (found < 0)
      fail($sformatf("%s: no PI_ERROR of exchange %0d", label, failing.number));
    else if (message_log[found][47:32] != failing.fail_sector)
      fail($sformatf("%s: PI_ERROR reports sector %0d, expected %0d", label, message_log[found][47:32],
                     failing.fail_sector));
    finish_phase(label, 1);
    $display("NOTE %s: PI_ERROR of exchange %0d reports sector %0d after %0d messages that waited", label,
             failing.number, message_log[found][47:32], found);
  endtask

  // RESTART AFTER A CANCEL
  // The message model's counterexample: frame 1 of a failed run is cancelled while its
  // read still delivers, and the exchange is started again with new data. Software
  // follows the interface's rule and restarts only once every beat of the cancelled
  // reads has been delivered, so the new run's frames carry their own bytes.
  task automatic pi_restart_trial(int port, int misalign, string label);
    bench_exchange failing;
    bench_exchange again;
    int number;
    int left;
    longint limit;
    quiet_configuration();
    failing = make_exchange(port, PI_PASS, 0, 16, misalign);
    failing.corrupt_sector(0, 0);
    failing.hold_frame = 1;
    failing.hold_percent = 50;
    start_exchange(failing);
    if (failing.fail_frame != 0 || failing.frames < 3)
      fail($sformatf("%s: model puts the failure in frame %0d of %0d", label, failing.fail_frame, failing.frames));
    late_release = 0;
    fork
      late_hold(failing, 1);
    join_none
    wait_final(failing, 40000, label);
    if (!failing.cancel_cycle.exists(1))
      fail($sformatf("%s: no FRAME_CANCEL for frame 1", label));
    wait_fab_cycles(500);
    left = late_beats_left();
    if (left == 0)
      fail($sformatf("%s: no beat of the cancelled read was left after PI_ERROR", label));
    late_release = 1;
    limit = fab_cycle + 20000;
    while (late_beats_left() > 0 && fab_cycle < limit)
      @(posedge fab_clk);
    finish_phase($sformatf("%s, failed run", label), 1);

    number = failing.number;
    again = make_exchange(port, PI_PASS, 0, 16, misalign);
    again.number = number;
    again.host_base = failing.host_base;
    start_exchange(again);
    finish_phase($sformatf("%s, restarted run", label), 1);
    if (again.final_kind != MSG_EXCHANGE_DONE || again.wire_frames != again.frames)
      fail($sformatf("%s: the restarted run sent %0d of %0d frames, final message type %0d", label, again.wire_frames,
                     again.frames, again.final_kind));
    $display("NOTE %s: %0d beats of the cancelled read delivered after PI_ERROR, then exchange %0d restarted", label,
             left, number);
  endtask

  task automatic test_pi_restart();
    power_up(2048, 6);
    dma_latency = 64;
    dma_order_mode = 3;
    dma_interleave = 4;
    pi_restart_trial(0, 3, "restart, port 0");
    pi_restart_trial(2, 0, "restart, port 2");
  endtask

  // PI FAILURE WITH A FETCH IN FLIGHT
  // The planner fetches frame 2 of exchange X while frame 0 fails. Frame 2 waits for a
  // credit that the port's previous exchange holds, so the credit delay sets the fetch
  // against the failure. A calibration trial measures the link cycles from that
  // exchange's EOF to the failed frame's EOFa, and the sweep moves the credit one cycle
  // a trial from FETCH_STOP_BEFORE cycles before that EOFa to FETCH_STOP_PAST after it. It must
  // cross from frame 2 requested and cancelled to frame 2 never requested, the border
  // near which the fetch meets the failed frame's retire step, and end unrequested.
  // Only port events are read, so the case does not show which planner states the
  // fetch was in at that step, nor that the step lies inside the sweep.
  localparam int FETCH_STOP_BEFORE = 30;   // link cycles before the EOFa, where frame 2 is still requested
  localparam int FETCH_STOP_PAST = 6;      // link cycles past the EOFa, for the retire step behind the frame's last word

  // Gives the link cycles from the previous exchange's EOF to the failed frame's EOFa.
  task automatic fetch_stop_trial(int port, int delay, string label, output longint distance, output bit requested);
    bench_exchange holder;
    bench_exchange failing;
    bench_exchange next;
    longint eof_cycle;
    longint limit;
    quiet_configuration();
    sink_credit_delay[port] = delay;
    holder = make_exchange(port, PI_NONE, 0, 1, 0);
    start_exchange(holder);
    limit = fab_cycle + 20000;
    while (holder.wire_frames == 0 && fab_cycle < limit)
      @(posedge link_clk);
    eof_cycle = link_cycle;

    // Sector 1 ends near word 133 of frame 0, just after the rows that let frame 2 take the slot are read.
    failing = make_exchange(port, PI_PASS, 0, 16, 0);
    failing.corrupt_sector(1, 0);
    start_exchange(failing);
    limit = fab_cycle + 20000;
    while (!failing.aborted && failing.final_count == 0 && fab_cycle < limit)
      @(posedge link_clk);
    distance = failing.aborted ? link_cycle - eof_cycle : -1;
    wait_final(failing, 20000, label);
    if (failing.final_kind != MSG_PI_ERROR || failing.fail_frame != 0 || !failing.aborted)
      fail($sformatf("%s: final message type %0d for a failure in frame %0d, EOFa %0d", label, failing.final_kind,
                     failing.fail_frame, failing.aborted));
    requested = failing.requests_seen > 2;
    finish_phase(label, 1);

    // The port's next exchange finds its slots and credit.
    sink_credit_delay[port] = 1;
    next = make_exchange(port, PI_INSERT, 0, 6, 5);
    start_exchange(next);
    finish_phase($sformatf("%s, next exchange", label), 1);
    if (next.final_kind != MSG_EXCHANGE_DONE || next.wire_frames != next.frames)
      fail($sformatf("%s: the next exchange sent %0d of %0d frames, final message type %0d", label, next.wire_frames,
                     next.frames, next.final_kind));
  endtask

  task automatic test_pi_fetch_stop();
    int port = 1;
    longint distance;
    longint seen;
    bit requested;
    int requested_count = 0;
    string outcomes = "";
    power_up(2048, 3);
    dma_latency = 64;
    fetch_stop_trial(port, 3000, "fetch stop, calibration", distance, requested);
    if (distance <= FETCH_STOP_BEFORE || distance > 2500 || requested) begin
      fail($sformatf("fetch stop: calibration gave %0d link cycles from the EOF to the EOFa, frame 2 requested %0d",
                     distance, requested));
      return;
    end
    for (longint delay = distance - FETCH_STOP_BEFORE; delay <= distance + FETCH_STOP_PAST; delay++) begin
      fetch_stop_trial(port, int'(delay), $sformatf("fetch stop, credit delay %0d", delay), seen, requested);
      outcomes = {outcomes, requested ? "R" : "-"};
      if (requested)
        requested_count++;
    end
    $display("NOTE fetch stop: EOFa %0d link cycles after the EOF, frame 2 requested (R) or not (-) from credit delay %0d on: %s",
             distance, distance - FETCH_STOP_BEFORE, outcomes);
    if (requested_count == 0 || requested)
      fail("fetch stop: the sweep did not cross from frame 2 requested to frame 2 never requested");
  endtask

  // FAB RESET BETWEEN A FRAME'S LOAD AND ITS SOF
  // A fab reset reaches the engine as abort. For each slot offset b, a trial without a
  // reset measures the link cycles from the last completion beat of a one-frame
  // exchange taken on fabric_in to the frame's SOF. Trials then assert a minimum-length
  // fab reset in each link cycle from PREFETCH_WINDOW cycles before the SOF to one past
  // it, and the port's next exchange must send its frames from its own slot words.
  // Only port events are read, so it is not shown that the window holds the engine's
  // load and the reset's crossing, nor that every cycle between the load and the SOF
  // is hit when the clock crossings move them between trials.
  localparam int PREFETCH_WINDOW = 12;     // link cycles before the SOF: the engine's load and the reset's crossing
  function automatic bit reads_pending(bench_exchange exchange);
    foreach (waiting_reads[index])
      if (waiting_reads[index].exchange == exchange)
        return 1;
    foreach (active_reads[index])
      if (active_reads[index].exchange == exchange)
        return 1;
    return 0;
  endfunction

  // The fab reset alone, asserted at a set point of the link cycle and held for the minimum length.
  task automatic window_reset();
    reset_assert_fab_cycle = fab_cycle;
    reset_assert_link_cycle = link_cycle;
    waiting_reset_message = 1;
    flushing = 1;
    reset_message_seen = 0;
    flush_accept_cycle = -1;
    fab_reset_epoch++;
    fab_reset_assert_link_cycle = link_cycle;
    pending_fab_reset = 1;
    foreach (all_exchanges[index])
      if (!all_exchanges[index].closed) begin
        all_exchanges[index].reset_hit = 1;
        all_exchanges[index].reset_hit_fab_cycle = fab_cycle;
        all_exchanges[index].reset_hit_link_cycle = link_cycle;
      end
    fab_rst_fall_time = $realtime;
    fab_rst_n = 1'b0;
    in_fab_reset = 1;
    #((32 * fab_period_ps + 300) * 1ps);
    fab_rst_n = 1'b1;
    in_fab_reset = 0;
  endtask

  // delay < 0: no reset. Gives the link cycles from the last beat to the SOF, or -1.
  task automatic window_trial(int port, int offset, int delay, string label, output longint sof_at);
    bench_exchange loaded;
    bench_exchange next;
    longint limit;
    longint beat_cycle;
    quiet_configuration();
    loaded = make_exchange(port, PI_PASS, 0, 2, offset);
    start_exchange(loaded);
    limit = fab_cycle + 20000;
    while ((loaded.last_beat_link_cycle < 0 || reads_pending(loaded)) && fab_cycle < limit)
      @(posedge link_clk);
    beat_cycle = loaded.last_beat_link_cycle;
    if (delay >= 0) begin
      while (link_cycle < beat_cycle + delay)
        @(posedge link_clk);
      #((link_period_ps / 3) * 1ps);
      window_reset();
      wait_flush(20000);
    end
    else begin
      while (loaded.wire_frames == 0 && fab_cycle < limit)
        @(posedge link_clk);
    end
    sof_at = loaded.started_frames > 0 || loaded.wire_frames > 0 ? loaded.last_sof_cycle - beat_cycle : -1;
    finish_phase(label, 0);

    next = make_exchange(port, PI_INSERT, 0, 6, 3 * offset + 1);
    start_exchange(next);
    finish_phase($sformatf("%s, next exchange", label), 0);
    if (next.final_kind != MSG_EXCHANGE_DONE || next.wire_frames != next.frames)
      fail($sformatf("%s: the next exchange sent %0d of %0d frames, final message type %0d", label, next.wire_frames,
                     next.frames, next.final_kind));
  endtask

  task automatic test_prefetch_reset();
    int offsets [4] = '{0, 2, 5, 7};
    int port = 3;
    power_up(2048, 6);
    dma_latency = 64;
    foreach (offsets[index]) begin
      longint sof_at;
      longint seen;
      window_trial(port, offsets[index], -1, $sformatf("prefetch window b %0d, no reset", offsets[index]), sof_at);
      if (sof_at <= PREFETCH_WINDOW || sof_at > 200) begin
        fail($sformatf("prefetch window b %0d: SOF %0d link cycles after the last beat", offsets[index], sof_at));
        continue;
      end
      for (int delay = sof_at - PREFETCH_WINDOW; delay <= sof_at + 1; delay++)
        window_trial(port, offsets[index], delay, $sformatf("prefetch window b %0d, reset %0d", offsets[index], delay),
                     seen);
      $display("NOTE prefetch window b %0d: SOF %0d link cycles after the last beat, resets at %0d to %0d", offsets[index],
               sof_at, sof_at - PREFETCH_WINDOW, sof_at + 1);
    end
  endtask

  // SLOT OFFSET SET DURING AN INTAKE STALL
  // The first tag write of a frame sets its slot's offset b as it leaves the intake's
  // shift stage. Reads at other alignments fill the partial-word queues and stall the
  // intake while such a tag write waits in that stage, with the beat of another offset
  // behind it. The frame's own reads, at its host alignment, are then held back and
  // delivered fully shuffled with nothing else on the fabric link, and must be taken
  // at one beat a cycle, as they are only when b is right.
  // The monitor counts, from fabric_in alone, tag writes of held reads taken with a
  // completion of another lane right behind them and fabric_in_ready low within
  // OFFSET_STALL_CYCLES after. That shows stalls near such tag writes, not that a stall
  // met one in the shift stage.
  localparam int OFFSET_STALL_CYCLES = 6;   // fab cycles from a tag write's accept to the intake's shift stage and one more

  int offset_stall_meets;
  bit offset_hold;
  bench_exchange offset_held [$];
  bit offset_measure;
  longint offset_offered;
  longint offset_taken;

  bit offset_held_number [256];
  int offset_tag_lane [256];
  int offset_pair_lane;             // lane of the held tag write just taken, -1 for none
  int offset_watch;                 // fab cycles left to see fabric_in_ready low

  // The inputs and fabric_in_ready are settled at the falling edge.
  always @(negedge fab_clk) begin
    if (offset_watch > 0) begin
      offset_watch--;
      if (fabric_in_valid === 1'b1 && fabric_in_ready === 1'b0) begin
        offset_stall_meets++;
        offset_watch = 0;
      end
    end
    if (fabric_in_valid === 1'b1 && fabric_in_ready === 1'b1) begin
      if (fabric_in_kind == 2'd0 && offset_pair_lane >= 0 && offset_tag_lane[fabric_in_tag] != offset_pair_lane)
        offset_watch = OFFSET_STALL_CYCLES;
      offset_pair_lane = -1;
      if (fabric_in_kind == 2'd1 && fabric_in_data[7:0] == 8'(OP_TAG)) begin
        offset_tag_lane[fabric_in_tag] = int'(fabric_in_data[100:96]);
        if (offset_held_number[fabric_in_data[127:120]])
          offset_pair_lane = int'(fabric_in_data[100:96]);
      end
    end
  end

  always @(negedge fab_clk)
    if (offset_measure && fabric_in_valid === 1'b1 && fabric_in_kind == 2'd0) begin
      offset_offered++;
      if (fabric_in_ready === 1'b1)
        offset_taken++;
    end

  // Reads of the held exchanges stop after their tag write until their exchange is released.
  bit offset_released [int];

  task automatic offset_hold_reads();
    while (offset_hold) begin
      foreach (waiting_reads[index])
        foreach (offset_held[held])
          if (waiting_reads[index].exchange == offset_held[held] && !offset_released.exists(held))
            waiting_reads[index].limit = 0;
      foreach (active_reads[index])
        foreach (offset_held[held])
          if (active_reads[index].exchange == offset_held[held])
            active_reads[index].limit = offset_released.exists(held) ? active_reads[index].beats : 0;
      @(posedge fab_clk);
    end
  endtask

  task automatic offset_stall_round(int round);
    bench_exchange mixed [$];
    string label = $sformatf("offset stall round %0d", round);
    longint limit;
    int tag_reads;
    quiet_configuration();
    offset_held.delete();
    offset_hold = 1;
    fork
      offset_hold_reads();
    join_none
    for (int port = 1; port < 4; port++) begin
      bench_exchange exchange = make_exchange(port, PI_NONE, 0, 4, 8 * (port + round) + (3 * round + port) % 8);
      exchange.piece_break = 32'h4000_0000;
      offset_held.push_back(exchange);
      offset_held_number[exchange.number] = 1;
    end
    mixed.push_back(make_exchange(0, PI_NONE, 0, 16, 8 * round + 1));
    foreach (mixed[index])
      start_exchange(mixed[index]);
    foreach (offset_held[index]) begin
      wait_fab_cycles(index == 0 ? 100 : 40);
      start_exchange(offset_held[index]);
    end

    // every read of the held frames has written its tag
    limit = fab_cycle + 40000;
    do begin
      @(posedge fab_clk);
      tag_reads = 0;
      foreach (active_reads[index])
        foreach (offset_held[held])
          if (active_reads[index].exchange == offset_held[held] && active_reads[index].tag_sent)
            tag_reads++;
    end while (tag_reads < 6 && fab_cycle < limit);
    if (tag_reads < 6)
      fail($sformatf("%s: %0d of the 6 held reads wrote their tag", label, tag_reads));
    foreach (mixed[index])
      wait_final(mixed[index], 40000, label);
    wait_fab_cycles(100);

    // One engine at a time, so that its banks are busy in every cycle that brings a beat.
    foreach (offset_held[index]) begin
      offset_offered = 0;
      offset_taken = 0;
      offset_measure = 1;
      offset_released[index] = 1;
      wait_final(offset_held[index], 40000, label);
      offset_measure = 0;
      if (offset_offered < 40 || offset_taken != offset_offered)
        fail($sformatf("%s: the reads of port %0d, at their slots' alignment, took %0d of %0d offered completion beats, expected one a cycle",
                       label, offset_held[index].port, offset_taken, offset_offered));
    end
    offset_hold = 0;
    offset_released.delete();
    for (int number = 0; number < 256; number++)
      offset_held_number[number] = 0;
    finish_phase(label, 1);
  endtask

  task automatic test_intake_offset_stall();
    power_up(2048, 8);
    for (int port = 1; port < 4; port++)
      set_port_frame(port, 1024);
    dma_latency = 32;
    dma_order_mode = 3;
    dma_interleave = 4;
    dma_split = 1;
    dma_realign_percent = 100;
    offset_stall_meets = 0;
    offset_pair_lane = -1;
    offset_watch = 0;
    for (int round = 0; round < 10; round++)
      offset_stall_round(round);
    $display("NOTE offset stall: %0d tag writes of held reads, each with a beat of another lane behind it, were followed by fabric_in_ready low",
             offset_stall_meets);
    if (offset_stall_meets == 0)
      fail("offset stall: no tag write of a held read was followed by a beat of another lane and a stall");
  endtask

  task automatic test_review();
    power_up(2048, 6);
    dma_latency = 64;
    review_configuration();
    review_held_request();
    review_shuffled_rate();
    review_reset_credit();
    review_strip_gap();
    review_final_across_reset();
    review_capture();
    review_many_exchanges();
  endtask

  // FAB RESET UNDER A HELD WORD
  // tx_ready falls about thirty words into a frame and stays low through a fab reset
  // of minimum length, and rises 100 ns after the release. The held word must stay on
  // the port until tx_ready takes it and be followed by EOFa, and the port's next
  // exchange must run to its end.
  localparam int HELD_WORDS = 30;             // words of the frame taken before tx_ready falls
  localparam int HELD_NEXT_CYCLES = 10000;    // fab cycles for the port's next exchange to end

  // Watches the port from the first edge with tx_ready low until the word after the EOFa.
  task automatic held_word_watch(int port, string label, output bit done);
    logic [63:0] held_data;
    logic [7:0] held_ctrl;
    longint low_cycles = 0;
    done = 0;
    @(posedge link_clk);
    held_data = sample_tx_data[port];
    held_ctrl = sample_tx_ctrl[port];
    if (sample_tx_valid[port] !== 1'b1 || sample_tx_ready[port] !== 1'b0) begin
      fail($sformatf("%s: port %0d shows tx_valid %b tx_ready %b where tx_ready was to hold a word", label, port,
                     sample_tx_valid[port], sample_tx_ready[port]));
      return;
    end
    while (sample_tx_ready[port] !== 1'b1) begin
      if (sample_tx_valid[port] !== 1'b1 || sample_tx_data[port] !== held_data || sample_tx_ctrl[port] !== held_ctrl) begin
        fail($sformatf("%s: port %0d dropped its held word 0x%016h after %0d link cycles with tx_ready low (tx_valid %b, word 0x%016h, fab reset %0s)",
                       label, port, held_data, low_cycles, sample_tx_valid[port], sample_tx_data[port],
                       in_fab_reset ? "low" : "released"));
        return;
      end
      low_cycles++;
      @(posedge link_clk);
    end

    // tx_ready high: the held word, then EOFa with IDLE, then nothing
    if (sample_tx_valid[port] !== 1'b1 || sample_tx_data[port] !== held_data || sample_tx_ctrl[port] !== held_ctrl) begin
      fail($sformatf("%s: port %0d offered tx_valid %b word 0x%016h when tx_ready rose, expected the held word 0x%016h",
                     label, port, sample_tx_valid[port], sample_tx_data[port], held_data));
      return;
    end
    @(posedge link_clk);
    if (sample_tx_valid[port] !== 1'b1 || sample_tx_data[port] !== {OS_IDLE, OS_EOFA} || sample_tx_ctrl[port] !== 8'h11) begin
      fail($sformatf("%s: port %0d sent tx_valid %b word 0x%016h ctrl %02h after the held word, expected EOFa and IDLE",
                     label, port, sample_tx_valid[port], sample_tx_data[port], sample_tx_ctrl[port]));
      return;
    end
    @(posedge link_clk);
    if (sample_tx_valid[port] !== 1'b0)
      fail($sformatf("%s: port %0d kept tx_valid high after the EOFa (word 0x%016h)", label, port, sample_tx_data[port]));
    done = 1;
  endtask

  task automatic held_frame_trial(int port, string label);
    bench_exchange first;
    bench_exchange next;
    longint limit;
    int gap_ns = 10 + $urandom % 191;
    bit watched = 0;
    bit watch_over = 0;
    quiet_configuration();
    first = make_exchange(port, PI_NONE, 0, 8, 8 * port + 1);
    start_exchange(first);
    limit = fab_cycle + 20000;
    while (!(sink_in_frame[port] && first.wire_frames == 0 && sink_words[port].size() >= HELD_WORDS) && fab_cycle < limit)
      @(posedge link_clk);
    if (fab_cycle >= limit)
      stop_run($sformatf("%s: the first frame never reached its word %0d", label, HELD_WORDS));

    // tx_ready low from the next edge, fab reset gap_ns later
    ready_mode[port] = 2;
    ready_percent[port] = 0;
    fork
      begin
        held_word_watch(port, label, watched);
        watch_over = 1;
      end
    join_none
    #(gap_ns * 1ns);
    apply_reset(0, 1, 32, 0, 0);
    #100ns;
    ready_mode[port] = 0;
    ready_percent[port] = 100;
    limit = fab_cycle + 200;
    while (!watch_over && fab_cycle < limit)
      @(posedge fab_clk);
    if (!watch_over)
      fail($sformatf("%s: port %0d did not finish its held frame within 200 fab cycles of tx_ready rising", label, port));
    wait_flush(20000);
    wait_final(first, 5000, label);
    if (first.final_count > 0 && (first.final_kind != MSG_EXCHANGE_STOPPED || first.final_reason != 1))
      fail($sformatf("%s: the exchange on the wire at the fab reset ended with message type %0d reason %0d, expected EXCHANGE_STOPPED for the reset",
                     label, first.final_kind, first.final_reason));

    // the port's next exchange
    next = make_exchange(port, PI_NONE, 0, 8, 8 * port + 3);
    start_exchange(next);
    limit = fab_cycle + HELD_NEXT_CYCLES;
    while (next.final_count == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (next.final_count == 0)
      stop_run($sformatf("%s: the next exchange on port %0d got no final message in %0d fab cycles (%0d of %0d frames requested, %0d sent, port inside a frame %0d)",
                         label, port, HELD_NEXT_CYCLES, next.requests_seen, next.frames, next.wire_frames, sink_in_frame[port]));
    finish_phase(label, 1);
    if (next.final_kind != MSG_EXCHANGE_DONE || next.wire_frames != next.frames)
      fail($sformatf("%s: the next exchange on port %0d sent %0d of %0d frames, final message type %0d", label, port,
                     next.wire_frames, next.frames, next.final_kind));
    $display("NOTE %s: fab reset %0d ns after tx_ready fell, held word %0s, next exchange %0d frames", label, gap_ns,
             watched ? "taken and followed by EOFa" : "not followed by EOFa", next.wire_frames);
  endtask

  // Ports 2 and 3 have no engine of their own index in a build of two engines.
  task automatic test_reset_held_frame();
    int ports [4] = '{3, 0, 2, 1};
    power_up(2048, 4);
    dma_latency = 64;
    foreach (ports[index])
      held_frame_trial(ports[index], $sformatf("reset held frame, port %0d", ports[index]));
  endtask

  // REGISTER READS AGAINST A FRAME REQUEST
  // fabric_out_ready is high 1 or 2 cycles in every 100 to 400. A one-sector exchange is
  // started, and from the start on software keeps six PORT_FRAME reads outstanding,
  // sending a new one for each READ_DATA. From REQUEST_PLAN_CYCLES after the start was
  // taken, the FRAME_REQUEST may follow at most the one message already waiting on
  // fabric_out.
  localparam int REQUEST_PLAN_CYCLES = 100;   // fab cycles from a start to its request, 23 to 25 with fabric_out free
  localparam int POLL_READS = 6;

  bit poll_on;

  task automatic poll_reads(int port);
    int cookies [$];
    logic [63:0] value;
    for (int count = 0; count < POLL_READS; count++)
      cookies.push_back(register_read_start(addr_port_frame(port)));
    while (cookies.size() > 0) begin
      @(posedge fab_clk);
      foreach (cookies[index])
        if (read_results.exists(cookies[index])) begin
          value = read_results[cookies[index]];
          read_results.delete(cookies[index]);
          if (value[11:0] !== 12'(port_frame[port]))
            fail($sformatf("read poll order: PORT_FRAME of port %0d reads %0d, wrote %0d", port, value[11:0],
                           port_frame[port]));
          cookies[index] = poll_on ? register_read_start(addr_port_frame(port)) : -1;
        end
      cookies = cookies.find(cookie) with (cookie >= 0);
    end
  endtask

  task automatic test_read_poll_order();
    bench_exchange exchange;
    inbound_beat start_packet;
    int port = 2;
    int taken_after = 0;
    longint planned;
    longint request_cycle = -1;
    longint limit;
    string label = "read poll order";
    power_up(2048, 4);
    dma_latency = 64;
    quiet_configuration();
    out_sparse = 1;
    out_sparse_position = 0;
    wait_fab_cycles(100 + $urandom % 300);

    // start, then six reads behind it
    exchange = make_exchange(port, PI_NONE, 0, 1, 5);
    start_exchange(exchange);
    start_packet = config_queue[config_queue.size() - 1];
    limit = fab_cycle + 2000;
    while (start_packet.accept_cycle < 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (start_packet.accept_cycle < 0)
      stop_run($sformatf("%s: the start was not taken", label));
    planned = start_packet.accept_cycle + REQUEST_PLAN_CYCLES;
    poll_on = 1;
    fork
      poll_reads(port);
    join_none

    // messages taken until the FRAME_REQUEST
    limit = fab_cycle + 4000;
    while (request_cycle < 0 && fab_cycle < limit) begin
      @(posedge fab_clk);
      if (sample_out_valid === 1'b1 && sample_out_ready === 1'b1) begin
        if (sample_out_data[3:0] == MSG_FRAME_REQUEST)
          request_cycle = fab_cycle;
        else if (fab_cycle >= planned) begin
          taken_after++;
          if (taken_after == 2)
            fail($sformatf("%s: message type %0d left fabric_out %0d fab cycles after the start was taken, the second since the request could be planned, ahead of the FRAME_REQUEST",
                           label, sample_out_data[3:0], fab_cycle - start_packet.accept_cycle));
        end
      end
    end
    if (request_cycle < 0) begin
      fail($sformatf("%s: no FRAME_REQUEST in %0d fab cycles after the start was taken, %0d messages left after it could be planned; the reads stop",
                     label, fab_cycle - start_packet.accept_cycle, taken_after));
      poll_on = 0;
    end

    // the frame leaves while the reads go on, then the exchange ends
    limit = fab_cycle + 5000;
    while (exchange.wire_frames == 0 && fab_cycle < limit)
      @(posedge fab_clk);
    if (exchange.wire_frames == 0)
      fail($sformatf("%s: the frame was not sent within 5000 fab cycles", label));
    poll_on = 0;
    wait_final(exchange, 4000, label);
    out_sparse = 0;
    finish_phase(label, 1);
    $display("NOTE %s: FRAME_REQUEST taken %0d fab cycles after the start, %0d other messages taken from %0d fab cycles after the start until then",
             label, exchange.last_request_fab_cycle - start_packet.accept_cycle, taken_after, REQUEST_PLAN_CYCLES);
  endtask

  // RESTART BESIDE A CANCELLED SLOT
  // Exchange X (verify and pass, guard bad in sector 1) and exchange W (two sectors) run
  // on port P, and the DMA holds W's data, so that X's second frame is requested behind
  // W's in one engine, cancelled, and left in its slot. X is then set up again on port Q
  // and started. With no credit on Q the new run requests nothing, so its stop must end
  // it at once; with credit it must take engine Q by the port rule and run, all while
  // W's data is still held.
  localparam int RESTART_BOUND_CYCLES = 2000;   // fab cycles for the new run's stop or request
  localparam int RESTART_HOLD_CYCLES = 4000;    // fab cycles from the new run's start to the release of W's data

  bit data_hold;

  // The reads of one exchange write their tags and send no beat until data_hold falls.
  task automatic hold_data(bench_exchange exchange);
    while (data_hold) begin
      foreach (waiting_reads[index])
        if (waiting_reads[index].exchange == exchange)
          waiting_reads[index].limit = 0;
      foreach (active_reads[index])
        if (active_reads[index].exchange == exchange)
          active_reads[index].limit = 0;
      @(posedge fab_clk);
    end
    foreach (waiting_reads[index])
      if (waiting_reads[index].exchange == exchange)
        waiting_reads[index].limit = waiting_reads[index].beats;
    foreach (active_reads[index])
      if (active_reads[index].exchange == exchange)
        active_reads[index].limit = active_reads[index].beats;
  endtask

  task automatic restart_binding_trial(bit credit_q, string label);
    bench_exchange first;
    bench_exchange held;
    bench_exchange again;
    inbound_beat stop_packet;
    inbound_beat start_packet;
    logic [63:0] value;
    longint limit;
    longint release_cycle;
    longint end_cycles = -1;
    int port_p = 0;
    int port_q = 1;
    int reads = 0;
    power_up(2048, 4);
    dma_latency = 64;
    set_port_credit(port_q, 0);
    quiet_configuration();

    // X fails in frame 0, W's data held
    first = make_exchange(port_p, PI_PASS, 0, 8, 5);
    first.corrupt_sector(1, 0);
    held = make_exchange(port_p, PI_NONE, 0, 2, 9);
    data_hold = 1;
    fork
      hold_data(held);
    join_none
    start_exchange(first);
    start_exchange(held);
    if (first.fail_frame != 0 || first.frames < 2)
      stop_run($sformatf("%s: model puts the failure in frame %0d of %0d", label, first.fail_frame, first.frames));
    wait_final(first, 20000, label);
    if (first.final_kind != MSG_PI_ERROR || !first.cancel_cycle.exists(1) || held.requests_seen == 0)
      stop_run($sformatf("%s: X ended with message type %0d, frame 1 cancelled %0d, W requested %0d, so the case missed its state",
                         label, first.final_kind, first.cancel_cycle.exists(1), held.requests_seen));
    if (held.first_request_time[0] > first.first_request_time[1] || held.request_ids[0] / 2 != first.request_ids[1] / 2
        || held.request_ids[0] / 2 == port_q)
      fail($sformatf("%s: W's frame (request id %0d) was not requested ahead of X's frame 1 (request id %0d) in an engine other than %0d, so the case missed its state",
                     label, held.request_ids[0], first.request_ids[1], port_q));

    // no read of X left, EXCHANGE of X reads zero
    limit = fab_cycle + 20000;
    while (reads_pending(first) && fab_cycle < limit)
      @(posedge fab_clk);
    if (reads_pending(first))
      stop_run($sformatf("%s: reads of X still pending after its PI_ERROR", label));
    do begin
      register_read(addr_exchange(first.number), value);
      reads++;
    end while (value[1:0] !== 2'b00 && reads < 20);
    if (value[1:0] !== 2'b00)
      stop_run($sformatf("%s: EXCHANGE of X still reads %0d after %0d reads", label, value[1:0], reads));

    // X set up again on port Q
    if (credit_q)
      set_port_credit(port_q, 4);
    again = make_exchange(port_q, PI_NONE, 0, 8, 7);
    again.number = first.number;
    start_exchange(again);
    start_packet = config_queue[config_queue.size() - 1];
    limit = fab_cycle + 2000;
    while (start_packet.accept_cycle < 0 && fab_cycle < limit)
      @(posedge fab_clk);
    release_cycle = fab_cycle + RESTART_HOLD_CYCLES;

    if (!credit_q) begin
      wait_fab_cycles(1000);
      again.stop_sent = 1;
      stop_packet = config_packet(OP_WRITE, addr_exchange(again.number), 0, 64'd2);
      config_queue.push_back(stop_packet);
      limit = fab_cycle + 2000;
      while (stop_packet.accept_cycle < 0 && fab_cycle < limit)
        @(posedge fab_clk);
      limit = stop_packet.accept_cycle + RESTART_BOUND_CYCLES;
      while (again.final_count == 0 && fab_cycle < limit)
        @(posedge fab_clk);
      if (again.final_count > 0)
        end_cycles = fab_cycle - stop_packet.accept_cycle;
      if (again.final_count == 0)
        fail($sformatf("%s: no final message for the new run of exchange %0d within %0d fab cycles of its stop, with nothing requested and W's data held",
                       label, again.number, RESTART_BOUND_CYCLES));
      else if (again.final_kind != MSG_EXCHANGE_STOPPED)
        fail($sformatf("%s: the new run of exchange %0d ended with message type %0d, expected EXCHANGE_STOPPED", label,
                       again.number, again.final_kind));
    end
    else begin
      limit = start_packet.accept_cycle + RESTART_BOUND_CYCLES;
      while (again.requests_seen == 0 && fab_cycle < limit)
        @(posedge fab_clk);
      if (again.requests_seen == 0)
        fail($sformatf("%s: the new run of exchange %0d on port %0d made no request within %0d fab cycles of its start, with W's data held",
                       label, again.number, port_q, RESTART_BOUND_CYCLES));
      else if (again.request_ids[0] / 2 != port_q)
        fail($sformatf("%s: the new run of exchange %0d on port %0d took engine %0d (request id %0d), while engine %0d held no frame",
                       label, again.number, port_q, again.request_ids[0] / 2, again.request_ids[0], port_q));
      while (again.final_count == 0 && fab_cycle < release_cycle)
        @(posedge fab_clk);
      if (again.final_count > 0)
        end_cycles = fab_cycle - start_packet.accept_cycle;
      if (again.final_count == 0)
        fail($sformatf("%s: the new run of exchange %0d sent %0d of %0d frames before W's data came", label, again.number,
                       again.wire_frames, again.frames));
    end

    // W's data delivered
    wait_until_cycle(release_cycle);
    if (held.wire_frames != 0)
      fail($sformatf("%s: W sent a frame while its data was held", label));
    data_hold = 0;
    finish_phase(label, 1);
    if (held.final_kind != MSG_EXCHANGE_DONE || held.wire_frames != held.frames)
      fail($sformatf("%s: W sent %0d of %0d frames, final message type %0d", label, held.wire_frames, held.frames,
                     held.final_kind));
    $display("NOTE %s: X's new run ended with message type %0d %0s, W's data held %0d fab cycles from its start", label,
             again.final_kind, end_cycles < 0 ? "only after W's data"
                               : $sformatf("%0d fab cycles after its %0s", end_cycles, credit_q ? "start" : "stop"),
             RESTART_HOLD_CYCLES);
  endtask

  task automatic test_restart_binding();
    restart_binding_trial(0, "restart binding, port Q without credit");
    restart_binding_trial(1, "restart binding, port Q with credit");
  endtask

  // LONG EXCHANGE
  // One exchange of 32,776 sectors of 512 bytes, with protection information
  // inserted, so that its last frames start past sector 32,767 (16 MB), where
  // the top bit of the planner's sector number first counts.
  localparam int LONG_SECTORS = 32776;

  task automatic test_long_exchange();
    bench_exchange exchange;
    string label = "long exchange";
    power_up(2048, 16);
    quiet_configuration();
    exchange = make_exchange(1, PI_INSERT, 0, LONG_SECTORS, 0);
    start_exchange(exchange);
    wait_final(exchange, 4000000, label);
    finish_phase(label, 1);
    if (exchange.final_kind != MSG_EXCHANGE_DONE || exchange.wire_frames != exchange.frames)
      fail($sformatf("%s: %0d of %0d frames sent, final message type %0d", label, exchange.wire_frames,
                     exchange.frames, exchange.final_kind));
    note($sformatf("%s: %0d sectors in %0d frames", label, LONG_SECTORS, exchange.frames));
  endtask

  // ENGINE OF AN IDLE PORT
  // Engine e sends a frame of port e while an exchange starts on port q, which
  // holds no frame. Its first request must take engine q, which is idle.
  task automatic test_port_engine();
    bench_exchange busy;
    bench_exchange other;
    longint limit;
    string label;
    power_up(2048, 4);
    quiet_configuration();
    for (int engine = 0; engine < 4; engine++)
      for (int flip = 1; flip <= 2; flip++) begin
        int port_q = engine ^ flip;
        label = $sformatf("port engine, port %0d sending, port %0d idle", engine, port_q);
        busy = make_exchange(engine, PI_NONE, 0, 8, 0);
        start_exchange(busy);
        limit = fab_cycle + 4000;
        while (!sink_in_frame[engine] && fab_cycle < limit)
          @(posedge fab_clk);
        if (!sink_in_frame[engine])
          stop_run($sformatf("%s: no frame on port %0d within 4000 fab cycles", label, engine));
        other = make_exchange(port_q, PI_NONE, 0, 1, 0);
        start_exchange(other);
        limit = fab_cycle + 2000;
        while (other.requests_seen == 0 && fab_cycle < limit)
          @(posedge fab_clk);
        if (other.requests_seen == 0)
          fail($sformatf("%s: no request within 2000 fab cycles of the start", label));
        else if (other.request_ids[0] / 2 != port_q)
          fail($sformatf("%s: the first request took engine %0d (request id %0d), while engine %0d was idle",
                         label, other.request_ids[0] / 2, other.request_ids[0], port_q));
        wait_final(busy, 20000, label);
        wait_final(other, 20000, label);
        finish_phase(label, 1);
      end
    note("port engine: 8 trials, each port sending beside an idle port");
  endtask

  // FAB RESET BETWEEN FAB_CLK EDGES
  // fab_rst_n falls at offsets from 50 to 950 ps after a rising edge of fab_clk while
  // fabric_in_ready is high. The registered ready must not move before the next edge,
  // and is low within the output budget after it.
  localparam int FAB_OUTPUT_PS = 500;         // fabric outputs valid after fab_clk

  bit ready_watch;
  realtime ready_moves [$];

  // Runs until the first change after the watch ends.
  task automatic watch_ready();
    while (ready_watch) begin
      @(fabric_in_ready);
      if (ready_watch)
        ready_moves.push_back($realtime);
    end
  endtask

  task automatic test_reset_ready_edge();
    realtime fall_time;
    realtime edge_time;
    longint limit;
    string label = "reset ready edge";
    power_up(2048, 4);
    quiet_configuration();
    for (int offset_ps = 50; offset_ps < fab_period_ps; offset_ps += 100) begin
      limit = fab_cycle + 200;
      while (!(sample_in_ready === 1'b1 && fabric_in_valid !== 1'b1) && fab_cycle < limit)
        @(posedge fab_clk);
      if (fab_cycle >= limit)
        stop_run($sformatf("%s: fabric_in_ready not high and idle before the reset at %0d ps", label, offset_ps));
      @(posedge fab_clk);
      #(offset_ps * 1ps);
      if (fabric_in_ready !== 1'b1)
        stop_run($sformatf("%s: fabric_in_ready low %0d ps after an edge before the reset", label, offset_ps));
      ready_moves.delete();
      ready_watch = 1;
      fall_time = $realtime;
      fork
        watch_ready();
        begin
          #0;
          apply_reset(0, 1, 32, 0, 0);
        end
      join_none
      @(posedge fab_clk);
      edge_time = $realtime;
      #(FAB_OUTPUT_PS * 1ps);
      ready_watch = 0;
      foreach (ready_moves[index])
        if (ready_moves[index] < edge_time) begin
          fail($sformatf("%s: fabric_in_ready changed %0.0f ps after fab_rst_n fell %0d ps after a fab_clk edge, %0.0f ps before the next edge",
                         label, (ready_moves[index] - fall_time) * 1000.0, offset_ps,
                         (edge_time - ready_moves[index]) * 1000.0));
          break;
        end
      if (fabric_in_ready !== 1'b0)
        fail($sformatf("%s: fabric_in_ready %b %0d ps after the first fab_clk edge of a fab reset that fell %0d ps after an edge",
                       label, fabric_in_ready, FAB_OUTPUT_PS, offset_ps));
      while (in_fab_reset)
        @(posedge fab_clk);
      wait_flush(20000);
      quiet_configuration();
    end
    finish_phase(label, 0);
    note($sformatf("%s: fab_rst_n fell at offsets 50 to %0d ps after a fab_clk edge", label, fab_period_ps - 50));
  endtask

  // Stimulus settings that a case may have changed go back to their defaults before
  // the next case of a joined run, which then starts with its own power-up.
  task automatic case_defaults();
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = 0;
      ready_percent[port] = 100;
      ready_accumulator[port] = 0;
      sink_credit_delay[port] = 1;
    end
    out_ready_percent = 100;
    out_stalls = 0;
    out_stall_left = 0;
    out_hold = 0;
    out_sparse = 0;
    out_sparse_position = 0;
    dma_latency = 128;
    dma_interleave = 2;
    dma_order_mode = 0;
    dma_window = 4;
    dma_split = 0;
    dma_realign_percent = 0;
    dma_piece_lane = -1;
    dma_hold_next = 0;
    dma_early_next = 0;
    dma_hold_stale = 0;
    dma_pair_engine = 0;
    dma_overrun_percent = 0;
    stale_counting = 0;
    auto_flush = 1;
    message_logging = 0;
    traffic_on = 0;
    traffic_hold = 0;
    traffic_per_port = 2;
    traffic_sectors_512 = 16;
    traffic_sectors_4k = 2;
    traffic_profile = 0;
    traffic_misalign = -1;
    traffic_mode_shift = 0;
    stat_window = 0;
    capture_request = 0;
    capture_exit = 0;
    fabric_pause = 0;
  endtask

  // A name such as review+ack_loop runs its tests one after the other.
  task automatic run_test(string name);
    for (int index = 0; index < name.len(); index++)
      if (name[index] == "+") begin
        run_test(name.substr(0, index - 1));
        case_defaults();
        run_test(name.substr(index + 1, name.len() - 1));
        return;
      end
    // Each case runs in a process of its own, so that the simulator builds
    // it as a function of its own. With every case inlined into this task
    // the bench model took over an hour to compile.
    case (name)
      "workload": fork test_workload(); join
      "linerate": fork test_linerate(); join
      "pi_error": fork test_pi_error(); join
      "strip": fork test_strip(); join
      "unaligned": fork test_unaligned(); join
      "reset_fab": fork test_reset_fab(); join
      "reset_link": fork test_reset_link(); join
      "reset_both": fork test_reset_both(); join
      "review": fork test_review(); join
      "slot_offset": fork test_slot_offset(); join
      "scatter": fork test_scatter(); join
      "cancel": fork test_cancel(); join
      "early_read": fork test_early_read(); join
      "short_latency": fork test_short_latency(); join
      "long_latency": fork test_long_latency(); join
      "shuffled": fork test_shuffled(); join
      "ack_loop": fork test_ack_loop(); join
      "setup_reset": fork test_setup_reset(); join
      "first_start": fork test_first_start(); join
      "final_repeat": fork test_final_repeat(); join
      "capture_retrigger": fork test_capture_retrigger(); join
      "back_to_back": fork test_back_to_back(); join
      "pi_late_fill": fork test_pi_late_fill(); join
      "pi_error_wait": fork test_pi_error_wait(); join
      "pi_restart": fork test_pi_restart(); join
      "pi_fetch_stop": fork test_pi_fetch_stop(); join
      "prefetch_reset": fork test_prefetch_reset(); join
      "intake_offset_stall": fork test_intake_offset_stall(); join
      "reset_held_frame": fork test_reset_held_frame(); join
      "read_poll_order": fork test_read_poll_order(); join
      "restart_binding": fork test_restart_binding(); join
      "reset_ready_edge": fork test_reset_ready_edge(); join
      "port_engine": fork test_port_engine(); join
      "long_exchange": fork test_long_exchange(); join
      "intake_split": begin
        fork test_slot_offset(); join
        fork test_scatter(); join
        fork test_cancel(); join
        fork test_short_latency(); join
        fork test_long_latency(); join
        fork test_shuffled(); join
        fork test_early_read(); join
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns))
      limit_ns = 1000000;
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end


  // MAIN
  initial begin : main
    int period_ns_x1000;
    real period_ns;
    error_count = 0;
    figure_intake_x100 = -1;
    link_period_ps = 0;
    fab_period_ps = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    set_defaults();
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ns_x1000 = $rtoi(period_ns * 1000.0 + 0.5);
      if (period_ns_x1000 > 950 && period_ns_x1000 < 1050)
        fab_period_ps = period_ns_x1000;
      else if (period_ns_x1000 > 650 && period_ns_x1000 < 740)
        link_period_ps = period_ns_x1000;
    end
    if (link_period_ps == 0)
      link_period_ps = 692;
    if (fab_period_ps == 0)
      fab_period_ps = 1000;
    $display("NOTE test %s seed %0d link_clk %0d ps fab_clk %0d ps", test_name, seed, link_period_ps, fab_period_ps);
    model_selfcheck();
    run_test(test_name);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule

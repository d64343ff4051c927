// Link-side scheduler: exchange choice, frame planning, credit, contexts and the port mux.
module scheduler #(parameter int ENGINES = 4) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       fab_reset,
  input  logic                       scan_en,

  // CONFIGURATION
  input  logic                       cfg_req_valid,
  output logic                       cfg_req_ready,
  input  logic                       cfg_req_write,
  input  logic                       cfg_req_space,
  input  logic [7:0]                 cfg_req_exchange,
  input  logic [1:0]                 cfg_req_word,
  input  logic [63:0]                cfg_req_wdata,
  output logic                       cfg_rsp_valid,
  output logic [63:0]                cfg_rsp_data,
  input  logic [3:0][23:0]           port_sid,
  input  logic [3:0][11:0]           port_frame,
  input  logic [3:0][7:0]            port_login,
  input  logic [3:0]                 credit_load,
  output logic [3:0][7:0]            port_credit,
  output logic [3:0][15:0]           port_sent,
  input  logic                       ack_valid,
  input  logic [7:0]                 ack_exchange,
  output logic                       msg_valid,
  output logic [127:0]               msg_data,
  input  logic                       msg_ready,

  // RELEASES
  input  logic [ENGINES-1:0][1:0]    release_gray,

  // ENGINES
  output logic [ENGINES-1:0]         frame_valid,
  input  logic [ENGINES-1:0]         frame_ready,
  output logic [ENGINES-1:0]         frame_slot,
  output logic [ENGINES-1:0]         frame_discard,
  output logic [ENGINES-1:0][8:0]    frame_src_words,
  output logic [ENGINES-1:0][1:0]    frame_pi_mode,
  output logic [ENGINES-1:0]         frame_sector_4k,
  output logic [ENGINES-1:0]         frame_check_guard,
  output logic [ENGINES-1:0]         frame_check_app,
  output logic [ENGINES-1:0]         frame_check_ref,
  output logic [ENGINES-1:0][15:0]   frame_app_tag,
  output logic [ENGINES-1:0][15:0]   frame_sector_index,
  output logic [ENGINES-1:0][8:0]    frame_data_word,
  output logic [ENGINES-1:0][31:0]   frame_ref_tag,
  output logic [ENGINES-1:0][15:0]   frame_crc_seed,
  output logic [ENGINES-1:0]         frame_first,
  output logic [ENGINES-1:0]         frame_last,
  output logic [ENGINES-1:0][191:0]  frame_header,
  input  logic [ENGINES-1:0]         sof_sent,
  input  logic [ENGINES-1:0]         slot_free,
  input  logic [ENGINES-1:0]         rows_read,
  input  logic [ENGINES-1:0]         done_valid,
  input  logic [ENGINES-1:0]         done_abort,
  input  logic [ENGINES-1:0][2:0]    done_checks,
  input  logic [ENGINES-1:0][15:0]   done_sector_index,
  input  logic [ENGINES-1:0][8:0]    done_data_word,
  input  logic [ENGINES-1:0][15:0]   done_crc,
  input  logic [ENGINES-1:0][15:0]   done_fail_sector,
  input  logic [ENGINES-1:0][31:0]   done_fail_ref,      // unused, since PI_ERROR rebuilds the tag from the context
  output logic [ENGINES-1:0]         abort,
  input  logic [ENGINES-1:0][63:0]   engine_tx_data,
  input  logic [ENGINES-1:0][7:0]    engine_tx_ctrl,
  input  logic [ENGINES-1:0]         engine_tx_valid,
  output logic [ENGINES-1:0]         engine_tx_ready,

  // FC-1 PORTS
  output logic [3:0][63:0]           fc_tx_data,
  output logic [3:0][7:0]            fc_tx_ctrl,
  output logic [3:0]                 fc_tx_valid,
  input  logic [3:0]                 fc_tx_ready,
  input  logic [3:0]                 fc_tx_credit);

  localparam int E = ENGINES;

  localparam logic [1:0] KIND_DONE = 2'd0;
  localparam logic [1:0] KIND_PI_ERROR = 2'd1;
  localparam logic [1:0] KIND_STOP_FAB = 2'd2;
  localparam logic [1:0] KIND_STOP_COMMAND = 2'd3;

  // EXCHANGE TABLE
  logic [255:0]       active;
  logic [255:0]       fetch_pending;
  logic [255:0]       final_pending;
  logic [255:0]       unsent;
  logic [255:0][1:0]  final_kind;
  logic [255:0][1:0]  exchange_port;

  logic               cfg_start;
  logic               cfg_stop;
  logic               cfg_stopped;
  logic               cfg_port_write;
  logic [7:0]         cfg_exchange;
  logic [1:0]         cfg_port_value;
  logic               finish_valid;
  logic [7:0]         finish_exchange;
  logic [1:0]         finish_kind;
  logic               sent_valid;
  logic [7:0]         sent_exchange;
  logic               halt;

  logic               plan_commit;
  logic [7:0]         plan_exchange;
  logic [2:0]         plan_engine;
  logic [1:0]         plan_port;
  logic               plan_last;
  logic [8:0]         plan_words;
  logic               plan_split;
  logic [31:0]        plan_offset;

  exchange_table u_table (
    .clk                   (clk),
    .rst                   (rst),
    .config_exchange       (cfg_exchange),
    .start_valid           (cfg_start),
    .stop_valid            (cfg_stop),
    .stopped_valid         (cfg_stopped),
    .port_valid            (cfg_port_write),
    .port_value            (cfg_port_value),
    .planned_last_valid    (plan_commit && plan_last),
    .planned_last_exchange (plan_exchange),
    .finish_valid          (finish_valid),
    .finish_exchange       (finish_exchange),
    .finish_kind           (finish_kind),
    .sent_valid            (sent_valid),
    .sent_exchange         (sent_exchange),
    .sent_clear            (fab_reset),
    .ack_valid             (ack_valid),
    .ack_exchange          (ack_exchange),
    .active                (active),
    .fetch_pending         (fetch_pending),
    .final_pending         (final_pending),
    .unsent                (unsent),
    .final_kind            (final_kind),
    .port                  (exchange_port));

  // Any change of an exchange's outcome, for the units that hold one
  logic       plan_cancel;
  logic       final_cancel;
  logic       outcome_any;
  logic [7:0] outcome_exchange;

  assign outcome_any = finish_valid || cfg_stopped;
  assign outcome_exchange = cfg_stopped ? cfg_exchange : finish_exchange;
  assign plan_cancel = (outcome_any && outcome_exchange == plan_exchange) || (cfg_stop && cfg_exchange == plan_exchange);
  assign final_cancel = outcome_any && outcome_exchange == sent_exchange;

  // Taken from registers only, ahead of the table read, to keep the commit short
  logic stop_waiting;
  logic stop_near;

  assign stop_near = stop_waiting && cfg_exchange == plan_exchange;

  // CONTEXT MEMORIES
  logic               writeback_valid;
  logic [7:0]         writeback_exchange;
  logic [63:0]        writeback_data;
  logic               start_read;
  logic [7:0]         start_exchange;
  logic               start_grant;
  logic               fetch_valid;
  logic               fetch_write;
  logic [63:0]        fetch_data;
  logic               fetch_grant;
  logic               final_read;
  logic [7:0]         final_exchange;
  logic               final_grant;
  logic               context_valid;
  logic               context_write;
  logic [1:0]         context_word;
  logic [63:0]        context_data;
  logic               context_grant;
  logic [3:0]         ram_enable;
  logic [3:0]         ram_write;
  logic [3:0][7:0]    ram_address;
  logic [3:0][63:0]   ram_data;
  logic [3:0][63:0]   ram_read;

  context_arbiter u_arbiter (
    .writeback_valid    (writeback_valid),
    .writeback_exchange (writeback_exchange),
    .writeback_data     (writeback_data),
    .start_valid        (start_read),
    .start_exchange     (start_exchange),
    .start_grant        (start_grant),
    .fetch_valid        (fetch_valid),
    .fetch_write        (fetch_write),
    .fetch_exchange     (plan_exchange),
    .fetch_data         (fetch_data),
    .fetch_grant        (fetch_grant),
    .final_valid        (final_read),
    .final_exchange     (final_exchange),
    .final_grant        (final_grant),
    .config_valid       (context_valid),
    .config_write       (context_write),
    .config_word        (context_word),
    .config_exchange    (cfg_exchange),
    .config_data        (context_data),
    .config_grant       (context_grant),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_data           (ram_data));

  context_ram u_ctx0 (
    .clk     (clk),
    .enable  (ram_enable[0]),
    .write   (ram_write[0]),
    .addr    (ram_address[0]),
    .wdata   (ram_data[0]),
    .rdata   (ram_read[0]),
    .scan_en (scan_en));

  context_ram u_ctx1 (
    .clk     (clk),
    .enable  (ram_enable[1]),
    .write   (ram_write[1]),
    .addr    (ram_address[1]),
    .wdata   (ram_data[1]),
    .rdata   (ram_read[1]),
    .scan_en (scan_en));

  context_ram u_ctx2 (
    .clk     (clk),
    .enable  (ram_enable[2]),
    .write   (ram_write[2]),
    .addr    (ram_address[2]),
    .wdata   (ram_data[2]),
    .rdata   (ram_read[2]),
    .scan_en (scan_en));

  context_ram u_ctx3 (
    .clk     (clk),
    .enable  (ram_enable[3]),
    .write   (ram_write[3]),
    .addr    (ram_address[3]),
    .wdata   (ram_data[3]),
    .rdata   (ram_read[3]),
    .scan_en (scan_en));

  // ENGINE SLOTS
  // Slots of an engine are requested, released, started and freed in turn,
  // so four two-bit counts describe them. Entry k holds the frame of slot k.
  // An engine holds up to three requested frames, the third in the slot in
  // flight once that slot's rows 0 to 31 are read, and its entry is then
  // rewritten while the flight registers keep the frame being sent.
  logic [E-1:0][1:0]       request_count;
  logic [E-1:0][1:0]       release_count;
  logic [E-1:0][1:0]       start_count;
  logic [E-1:0][1:0]       free_count;
  logic [E-1:0][1:0][7:0]  entry_exchange;
  logic [E-1:0][1:0][1:0]  entry_port;
  logic [E-1:0][1:0]       entry_last;
  logic [E-1:0][1:0]       entry_discard;
  logic [E-1:0][1:0][8:0]  entry_words;

  logic [E-1:0]            flight_valid;
  logic [E-1:0]            flight_discard;
  logic [E-1:0]            flight_last;
  logic [E-1:0]            flight_sof;
  logic [E-1:0][7:0]       flight_exchange;
  logic [E-1:0][1:0]       flight_port;
  logic [E-1:0][15:0]      flight_seq;      // SEQ_CNT after the frame

  logic [E-1:0][1:0]       queued;
  logic [E-1:0][1:0]       released;
  logic [E-1:0][1:0]       held;
  logic [E-1:0]            engine_room;
  logic [E-1:0]            engine_early;
  logic [E-1:0]            part2_valid;
  logic [E-1:0]            engine_next_slot;
  logic [E-1:0]            head_ready;
  logic [E-1:0][1:0]       not_started;
  logic [E-1:0][1:0]       in_use;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      queued[e] = request_count[e] - start_count[e];
      released[e] = release_count[e] - start_count[e];
      held[e] = request_count[e] - free_count[e];
      engine_room[e] = !held[e][1] && !part2_valid[e];
      engine_early[e] = held[e] == 2'd2 && start_count[e] != free_count[e] && rows_read[e] && !part2_valid[e];
      engine_next_slot[e] = request_count[e][0];
      head_ready[e] = released[e] != 2'd0 && queued[e] != 2'd0;
      for (int k = 0; k < 2; k++) begin
        not_started[e][k] = queued[e] == 2'd2 || (queued[e] == 2'd1 && start_count[e][0] == 1'(k));
        in_use[e][k] = held[e] >= 2'd2 || (held[e] == 2'd1 && free_count[e][0] == 1'(k));
      end
    end
  end

  // BINDING LOOKUP
  // A discarded frame belongs to a run that its failed check has ended, so it
  // binds neither the exchange's next run nor its stop.
  logic [7:0]        plan_query;
  logic [E-1:0]      plan_bound;
  logic [E-1:0]      cfg_bound;
  logic [E-1:0]      flight_live;
  logic [E-1:0][1:0] entry_live;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      flight_live[e] = flight_valid[e] && !flight_discard[e];
      plan_bound[e] = flight_live[e] && flight_exchange[e] == plan_query;
      cfg_bound[e] = flight_live[e] && flight_exchange[e] == cfg_exchange;
      for (int k = 0; k < 2; k++) begin
        entry_live[e][k] = in_use[e][k] && !entry_discard[e][k];
        plan_bound[e] = plan_bound[e] || (entry_live[e][k] && entry_exchange[e][k] == plan_query);
        cfg_bound[e] = cfg_bound[e] || (entry_live[e][k] && entry_exchange[e][k] == cfg_exchange);
      end
    end
  end

  // ABORTED FRAMES
  // A fab reset aborts the frame on the wire, but a port that is not ready
  // holds its EOFa off past the sweep. The engine keeps that port, and starts
  // no frame, until it can take a frame again.
  logic [E-1:0] closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= '0;
    end else begin
      closing <= {E{fab_reset}} | (closing & ~frame_ready);
    end
  end

  // PORTS HELD BY EACH ENGINE
  // A port's frames stay on one engine, so that a frame never waits at the
  // head of an engine for a port that another engine is sending on. The
  // owner counts as well, for a frame that a fab reset aborted.
  logic [3:0][E-1:0] port_owner;
  logic [E-1:0][3:0] engine_ports;
  logic [E-1:0]      engine_idle;
  logic [E-1:0]      engine_reading;
  logic [3:0]        port_room;
  logic [3:0]        port_soon;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      engine_idle[e] = held[e] == 2'd0 && !flight_valid[e] && !closing[e];
      engine_reading[e] = flight_valid[e] && start_count[e] != free_count[e];
      for (int p = 0; p < 4; p++) begin
        engine_ports[e][p] = port_owner[p][e] || (flight_valid[e] && flight_port[e] == 2'(p));
        for (int k = 0; k < 2; k++) begin
          engine_ports[e][p] = engine_ports[e][p] || (in_use[e][k] && entry_port[e][k] == 2'(p));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic held_port;
      logic held_room;
      logic held_soon;
      held_port = 1'b0;
      held_room = 1'b0;
      held_soon = 1'b0;
      for (int e = 0; e < E; e++) begin
        held_port = held_port || engine_ports[e][p];
        held_room = held_room || (engine_ports[e][p] && engine_room[e]);
        held_soon = held_soon || (engine_ports[e][p] && (engine_room[e] || engine_reading[e]));
      end
      port_room[p] <= held_port ? held_room : |engine_room;
      port_soon[p] <= held_port ? held_soon : |(engine_room | engine_reading);
    end
  end

  // CREDIT
  logic [3:0]      credit_pulse;
  logic [3:0]      credit_ready;
  logic [3:0][1:0] give_back;
  logic [3:0][1:0] give_back_held;   // returned credit counts one cycle later

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 4'd0;
      give_back_held <= '0;
    end else begin
      credit_pulse <= fc_tx_credit;
      give_back_held <= give_back;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_credit
    credit_counter u_credit (
      .clk       (clk),
      .rst       (rst),
      .load      (credit_load[p]),
      .login     (port_login[p]),
      .take      (plan_commit && plan_port == 2'(p)),
      .pulse     (credit_pulse[p]),
      .give_back (give_back_held[p]),
      .available (port_credit[p]),
      .ready     (credit_ready[p]));
  end

  // MESSAGES
  logic         plan_message_request;
  logic [127:0] plan_message;
  logic         cfg_message_request;
  logic         cfg_message_grant;
  logic [127:0] cfg_message;
  logic         final_message_grant;
  logic [127:0] final_message;
  logic         message_free;
  logic         plan_message_grant;
  logic         cancel_any;
  logic         cancel_grant;
  logic [127:0] cancel_message;
  logic         part2_any;
  logic         part2_grant;
  logic [127:0] part2_message;

  // Order: cancels, the planner's commit, part 2 requests, configuration, final messages
  assign message_free = !msg_valid && !fab_reset;
  assign cancel_grant = message_free && cancel_any;
  assign plan_message_grant = message_free && !cancel_any;
  assign part2_grant = message_free && !cancel_any && !plan_message_request && part2_any;
  assign cfg_message_grant = message_free && !cancel_any && !plan_message_request && !part2_any;
  assign final_message_grant = message_free && !cancel_any && !plan_message_request && !part2_any && !cfg_message_request;

  always_ff @(posedge clk) begin
    if (rst || fab_reset) begin
      msg_valid <= 1'b0;
    end else if (cancel_grant) begin
      msg_valid <= 1'b1;
      msg_data <= cancel_message;
    end else if (plan_commit) begin
      msg_valid <= 1'b1;
      msg_data <= plan_message;
    end else if (part2_grant) begin
      msg_valid <= 1'b1;
      msg_data <= part2_message;
    end else if (cfg_message_request && cfg_message_grant) begin
      msg_valid <= 1'b1;
      msg_data <= cfg_message;
    end else if (sent_valid) begin
      msg_valid <= 1'b1;
      msg_data <= final_message;
    end else if (msg_ready) begin
      msg_valid <= 1'b0;
    end
  end

  // PLANNING
  logic plan_retiring;

  frame_planner #(.ENGINES(E)) u_planner (
    .clk              (clk),
    .rst              (rst),
    .hold             (halt),
    .fetch_pending    (fetch_pending),
    .cancel           (plan_cancel),
    .retiring         (plan_retiring),
    .port             (exchange_port),
    .credit_ready     (credit_ready),
    .port_frame       (port_frame),
    .engine_room      (engine_room),
    .engine_early     (engine_early),
    .engine_idle      (engine_idle),
    .engine_ports     (engine_ports),
    .port_room        (port_room),
    .port_soon        (port_soon),
    .engine_reading   (engine_reading),
    .stop_near        (stop_near),
    .engine_next_slot (engine_next_slot),
    .query_exchange   (plan_query),
    .query_bound      (plan_bound),
    .fetch_valid      (fetch_valid),
    .fetch_write      (fetch_write),
    .fetch_data       (fetch_data),
    .fetch_grant      (fetch_grant),
    .protection       (ram_read[1][12:10]),
    .fetch_word       (ram_read[3][40:0]),
    .message_request  (plan_message_request),
    .message_grant    (plan_message_grant),
    .message          (plan_message),
    .commit           (plan_commit),
    .commit_exchange  (plan_exchange),
    .commit_engine    (plan_engine),
    .commit_port      (plan_port),
    .commit_last      (plan_last),
    .commit_words     (plan_words),
    .commit_split     (plan_split),
    .commit_offset    (plan_offset));

  // FINAL MESSAGES
  final_sweeper u_sweeper (
    .clk             (clk),
    .rst             (rst),
    .hold            (halt),
    .unsent          (unsent),
    .final_kind      (final_kind),
    .cancel          (final_cancel),
    .final_valid     (final_read),
    .final_exchange  (final_exchange),
    .final_grant     (final_grant),
    .reference_base  (ram_read[1][63:32]),
    .failed_checks   (ram_read[2][59:57]),
    .failed_sector   (ram_read[2][15:0]),
    .message_grant   (final_message_grant),
    .message         (final_message),
    .sent_valid      (sent_valid),
    .sent_exchange   (sent_exchange));

  // CONFIGURATION ACCESS
  config_access u_config (
    .clk              (clk),
    .rst              (rst),
    .request_valid    (cfg_req_valid),
    .request_ready    (cfg_req_ready),
    .request_write    (cfg_req_write),
    .request_space    (cfg_req_space),
    .request_exchange (cfg_req_exchange),
    .request_word     (cfg_req_word),
    .request_data     (cfg_req_wdata),
    .response_valid   (cfg_rsp_valid),
    .response_data    (cfg_rsp_data),
    .active           (active),
    .fetch_pending    (fetch_pending),
    .final_pending    (final_pending),
    .start_valid      (cfg_start),
    .stop_valid       (cfg_stop),
    .stopped_valid    (cfg_stopped),
    .stop_waiting     (stop_waiting),
    .port_valid       (cfg_port_write),
    .exchange         (cfg_exchange),
    .port_value       (cfg_port_value),
    .exchange_bound   (|cfg_bound),
    .finish_busy      (finish_valid),
    .context_valid    (context_valid),
    .context_write    (context_write),
    .context_word     (context_word),
    .context_data     (context_data),
    .context_grant    (context_grant),
    .context_read     (ram_read),
    .message_request  (cfg_message_request),
    .message_grant    (cfg_message_grant),
    .message          (cfg_message));

  // DONE REPORTS
  // The engine holds its done fields until its next frame ends, and that
  // frame can only start after the retire step has read them.
  logic [E-1:0] done_pending;
  logic [E-1:0] done_take;
  logic [E-1:0] retire_pick;
  logic         sweep_clear;

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (rst || sweep_clear) begin
        done_pending[e] <= 1'b0;
      end else if (done_take[e]) begin
        done_pending[e] <= 1'b1;
      end else if (retire_pick[e]) begin
        done_pending[e] <= 1'b0;
      end
    end
  end

  assign done_take = done_valid & flight_valid & ~done_pending & {E{!halt}};

  // RETIRE
  // The first step picks an engine and latches it. The second writes the
  // send state back, frees the port and decides the exchange's outcome.
  logic         retire_valid;
  logic [2:0]   retire_engine;
  logic [7:0]   retire_exchange;
  logic         retire_discard;
  logic         retire_failed;
  logic         retire_last;
  logic [1:0]   retire_port;
  logic [1:0]   retire_others;
  logic [1:0]   retire_drop;
  logic         retire_active;
  logic         item_valid;
  logic         item_credit;
  logic [7:0]   item_exchange;
  logic [1:0]   item_port;
  logic         retire_fetch;
  logic [7:0]   lookup_exchange;
  logic         lookup_active;
  logic         lookup_fetch;

  always_comb begin
    retire_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (done_pending[e]) begin
        retire_pick = '0;
        retire_pick[e] = 1'b1;
      end
    end
  end

  // One table read serves the retire step and the sweep, which never overlap
  always_comb begin
    lookup_exchange = item_exchange;
    for (int e = 0; e < E; e++) begin
      if (retire_pick[e]) begin
        lookup_exchange = flight_exchange[e];
      end
    end
  end

  assign lookup_active = active[lookup_exchange];
  assign lookup_fetch = fetch_pending[lookup_exchange];

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= |retire_pick;
    end
    for (int e = 0; e < E; e++) begin
      if (retire_pick[e]) begin
        retire_engine <= 3'(e);
        retire_exchange <= flight_exchange[e];
        retire_discard <= flight_discard[e];
        retire_failed <= done_abort[e];
        retire_last <= flight_last[e];
        retire_port <= flight_port[e];
      end
    end
    retire_active <= lookup_active;
    retire_fetch <= lookup_fetch;
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      retire_others[k] = 1'b0;
      retire_drop[k] = 1'b0;
      for (int e = 0; e < E; e++) begin
        if (retire_engine == 3'(e)) begin
          retire_others[k] = not_started[e][k] && entry_exchange[e][k] == retire_exchange;
          retire_drop[k] = retire_valid && !retire_discard && retire_failed && retire_others[k] && !entry_discard[e][k];
        end
      end
    end
  end

  assign plan_retiring = retire_valid && retire_exchange == plan_exchange;
  assign writeback_valid = retire_valid && !retire_discard;
  assign writeback_exchange = retire_exchange;

  always_comb begin
    writeback_data = 64'd0;
    for (int e = 0; e < E; e++) begin
      if (retire_engine == 3'(e)) begin
        writeback_data[56:41] = flight_seq[e];
        if (retire_failed) begin
          writeback_data[59:57] = done_checks[e];
          writeback_data[15:0] = done_fail_sector[e];
        end else begin
          writeback_data[40:25] = done_crc[e];
          writeback_data[24:16] = done_data_word[e];
          writeback_data[15:0] = done_sector_index[e];
        end
      end
    end
  end

  // PART 2 REQUESTS
  // One register per engine holds the second request of a split frame. It
  // is sent once the slot's previous frame is freed, which leaves at most
  // two frames held, and no commit takes the engine while it is full.
  logic [E-1:0]            part2_ready;
  logic [E-1:0]            part2_pick;
  logic [E-1:0]            part2_slot;
  logic [E-1:0][31:0]      part2_offset;
  logic [E-1:0][1:0]       retire_drop_engine;

  always_comb begin
    part2_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      part2_ready[e] = part2_valid[e] && held[e] != 2'd3;
      if (part2_ready[e]) begin
        part2_pick = '0;
        part2_pick[e] = 1'b1;
      end
    end
  end

  assign part2_any = |part2_ready;

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (rst || fab_reset) begin
        part2_valid[e] <= 1'b0;
      end else if (plan_commit && plan_split && plan_engine == 3'(e)) begin
        part2_valid[e] <= 1'b1;
      end else if ((part2_grant && part2_pick[e]) || retire_drop_engine[e][part2_slot[e]]) begin
        part2_valid[e] <= 1'b0;
      end
      if (plan_commit && plan_split && plan_engine == 3'(e)) begin
        part2_slot[e] <= request_count[e][0];
        part2_offset[e] <= plan_offset + 32'd1016;
      end
    end
  end

  // The exchange and length come from the slot's entry, which no commit
  // rewrites while the engine holds a second request.
  logic [E-1:0][7:0]       part2_exchange;
  logic [E-1:0][8:0]       part2_words;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      part2_exchange[e] = entry_exchange[e][part2_slot[e]];
      part2_words[e] = entry_words[e][part2_slot[e]];
    end
  end

  always_comb begin
    part2_message = 128'd0;
    part2_message[3:0] = 4'd1;
    for (int e = E - 1; e >= 0; e--) begin
      if (part2_pick[e]) begin
        part2_message[15:8] = part2_exchange[e];
        part2_message[19:16] = {3'(e), part2_slot[e]};
        part2_message[63:32] = part2_offset[e];
        part2_message[75:64] = {part2_words[e], 3'd0} - 12'd1016;
        part2_message[91:80] = {part2_words[e], 3'd0};
        part2_message[97:96] = 2'd2;
      end
    end
  end

  // FRAME CANCELS
  // A failed check cancels the engine's frames of its exchange that have
  // not started. Each cancel bit sends one FRAME_CANCEL ahead of every other
  // message, so the slot cannot be requested again before it.
  logic [E-1:0][1:0]       cancel_pending;
  logic [E-1:0][1:0]       cancel_pick;

  always_comb begin
    for (int e = 0; e < E; e++) begin
      for (int k = 0; k < 2; k++) begin
        retire_drop_engine[e][k] = retire_drop[k] && retire_engine == 3'(e);
      end
    end
  end

  always_comb begin
    cancel_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      for (int k = 1; k >= 0; k--) begin
        if (cancel_pending[e][k]) begin
          cancel_pick = '0;
          cancel_pick[e][k] = 1'b1;
        end
      end
    end
  end

  assign cancel_any = |cancel_pending;

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      for (int k = 0; k < 2; k++) begin
        if (rst || fab_reset) begin
          cancel_pending[e][k] <= 1'b0;
        end else if (retire_drop_engine[e][k]) begin
          cancel_pending[e][k] <= 1'b1;
        end else if (cancel_grant && cancel_pick[e][k]) begin
          cancel_pending[e][k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    cancel_message = 128'd0;
    cancel_message[3:0] = 4'd8;
    for (int e = 0; e < E; e++) begin
      for (int k = 0; k < 2; k++) begin
        if (cancel_pick[e][k]) begin
          cancel_message[15:8] = entry_exchange[e][k];
          cancel_message[19:16] = {3'(e), 1'(k)};
        end
      end
    end
  end

  // FAB RESET SWEEP
  // Every frame that is requested or in flight is dropped. Its exchange stops
  // and the credit of each frame whose SOF was not sent comes back.
  localparam logic [1:0] SWEEP_IDLE = 2'd0;
  localparam logic [1:0] SWEEP_DRAIN = 2'd1;
  localparam logic [1:0] SWEEP_ITEMS = 2'd2;
  localparam logic [1:0] SWEEP_WAIT = 2'd3;

  logic [1:0] sweep_state;
  logic [2:0] sweep_engine;
  logic [1:0] sweep_item;
  logic       sweep_last_item;
  logic       sweep_valid;
  logic       sweep_credit;
  logic [7:0] sweep_exchange;
  logic [1:0] sweep_port;

  assign halt = fab_reset || sweep_state != SWEEP_IDLE;
  assign sweep_last_item = sweep_engine == 3'(E - 1) && sweep_item == 2'd2;
  assign sweep_clear = sweep_state == SWEEP_WAIT;

  always_comb begin
    item_valid = 1'b0;
    item_credit = 1'b0;
    item_exchange = 8'd0;
    item_port = 2'd0;
    for (int e = 0; e < E; e++) begin
      if (sweep_engine == 3'(e)) begin
        if (sweep_item == 2'd2) begin
          // A frame whose SOF is on the port or just taken goes out, so
          // its credit stays taken.
          item_valid = flight_valid[e] && !flight_discard[e];
          item_credit = item_valid && !flight_sof[e] && !sof_sent[e] && !engine_tx_valid[e];
          item_exchange = flight_exchange[e];
          item_port = flight_port[e];
        end else begin
          item_valid = not_started[e][sweep_item[0]] && !entry_discard[e][sweep_item[0]];
          item_credit = item_valid;
          item_exchange = entry_exchange[e][sweep_item[0]];
          item_port = entry_port[e][sweep_item[0]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= sweep_state == SWEEP_ITEMS && item_valid;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (fab_reset) begin
            sweep_state <= SWEEP_DRAIN;
          end
        end
        SWEEP_DRAIN: begin
          if (!(|done_pending) && !retire_valid) begin
            sweep_state <= SWEEP_ITEMS;
          end
        end
        SWEEP_ITEMS: begin
          if (sweep_last_item) begin
            sweep_state <= SWEEP_WAIT;
          end
        end
        default: begin
          if (!fab_reset) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
    if (sweep_state != SWEEP_ITEMS) begin
      sweep_engine <= 3'd0;
      sweep_item <= 2'd0;
    end else if (sweep_item == 2'd2) begin
      sweep_engine <= sweep_engine + 3'd1;
      sweep_item <= 2'd0;
    end else begin
      sweep_item <= sweep_item + 2'd1;
    end
    sweep_credit <= item_credit;
    sweep_exchange <= item_exchange;
    sweep_port <= item_port;
  end

  // OUTCOMES
  // The table bits were read one cycle earlier. A later change of the same
  // exchange can only come from this step, or from a stop command, whose
  // check waits until the step is over. A discarded frame decides nothing,
  // since its run has ended and the exchange may run again elsewhere.
  assign finish_exchange = sweep_valid ? sweep_exchange : retire_exchange;

  always_comb begin
    finish_valid = 1'b0;
    finish_kind = KIND_STOP_COMMAND;
    if (sweep_valid) begin
      finish_valid = retire_active;
      finish_kind = KIND_STOP_FAB;
    end else if (retire_valid && retire_active && !retire_discard) begin
      if (retire_failed) begin
        finish_valid = 1'b1;
        finish_kind = KIND_PI_ERROR;
      end else if (retire_last) begin
        finish_valid = 1'b1;
        finish_kind = KIND_DONE;
      end else if (!retire_fetch && !(|retire_others)) begin
        finish_valid = 1'b1;
        finish_kind = KIND_STOP_COMMAND;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      give_back[p] = 2'd0;
      if (sweep_valid && sweep_credit && sweep_port == 2'(p)) begin
        give_back[p] = 2'd1;
      end
      for (int k = 0; k < 2; k++) begin
        for (int e = 0; e < E; e++) begin
          if (retire_drop[k] && retire_engine == 3'(e) && entry_port[e][k] == 2'(p)) begin
            give_back[p] = give_back[p] + 2'd1;
          end
        end
      end
    end
  end

  // FRAME START
  localparam logic [1:0] START_IDLE = 2'd0;
  localparam logic [1:0] START_READ = 2'd1;
  localparam logic [1:0] START_DATA = 2'd2;
  localparam logic [1:0] START_CALC = 2'd3;

  logic [1:0]          start_state;
  logic [3:0]          port_busy;
  logic [E-1:0]        start_candidate;
  logic [E-1:0]        start_pick;
  logic [2:0]          start_pointer;
  logic [2:0]          start_engine;
  logic [1:0]          start_port;
  logic                start_any;
  logic                descriptor_valid;
  logic [2:0]          descriptor_engine;
  logic                descriptor_taken;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_busy[p] = |port_owner[p];
    end
    for (int e = 0; e < E; e++) begin
      start_candidate[e] = !flight_valid[e] && !closing[e] && head_ready[e]
                           && (entry_discard[e][start_count[e][0]] || !port_busy[entry_port[e][start_count[e][0]]]);
    end
  end

  // Round robin from start_pointer, so that two engines on one port alternate
  always_comb begin
    start_pick = '0;
    start_any = 1'b0;
    for (int e = E - 1; e >= 0; e--) begin
      if (start_candidate[e] && 3'(e) >= start_pointer) begin
        start_pick = '0;
        start_pick[e] = 1'b1;
        start_any = 1'b1;
      end
    end
    if (!start_any) begin
      for (int e = E - 1; e >= 0; e--) begin
        if (start_candidate[e]) begin
          start_pick = '0;
          start_pick[e] = 1'b1;
          start_any = 1'b1;
        end
      end
    end
    if (start_state != START_IDLE || descriptor_valid || halt) begin
      start_pick = '0;
      start_any = 1'b0;
    end
  end

  assign start_read = start_state == START_READ;
  assign descriptor_taken = |(frame_valid & frame_ready);

  // DESCRIPTOR REGISTERS
  logic        descriptor_slot;
  logic        descriptor_discard;
  logic [8:0]  descriptor_words;
  logic [1:0]  descriptor_mode;
  logic        descriptor_sector_4k;
  logic [2:0]  descriptor_checks;
  logic [15:0] descriptor_app_tag;
  logic [15:0] descriptor_sector;
  logic [8:0]  descriptor_word;
  logic [31:0] descriptor_ref_tag;
  logic [15:0] descriptor_crc;
  logic        descriptor_first;
  logic        descriptor_last;
  logic [23:0] header_d_id;
  logic [7:0]  header_cs_ctl;
  logic [23:0] header_s_id;
  logic [7:0]  header_seq_id;
  logic [15:0] header_seq_cnt;
  logic [15:0] header_ox_id;
  logic [15:0] header_rx_id;
  logic [31:0] header_offset;
  logic [31:0] relative_offset;
  logic        wire_tuple;

  // SLOT AND FLIGHT STATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      if (rst || sweep_clear) begin
        request_count[e] <= 2'd0;
        start_count[e] <= 2'd0;
        free_count[e] <= 2'd0;
        flight_valid[e] <= 1'b0;
      end else begin
        if (plan_commit && plan_engine == 3'(e)) begin
          request_count[e] <= request_count[e] + 2'd1;
        end
        if (start_pick[e]) begin
          start_count[e] <= start_count[e] + 2'd1;
          flight_valid[e] <= 1'b1;
        end else if (retire_valid && retire_engine == 3'(e)) begin
          flight_valid[e] <= 1'b0;
        end
        if (slot_free[e] && start_count[e] != free_count[e]) begin
          free_count[e] <= free_count[e] + 2'd1;
        end
      end
      if (rst || halt) begin
        release_count[e] <= 2'd0;
      end else begin
        release_count[e] <= {release_gray[e][1], release_gray[e][1] ^ release_gray[e][0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < E; e++) begin
      for (int k = 0; k < 2; k++) begin
        if (plan_commit && plan_engine == 3'(e) && request_count[e][0] == 1'(k)) begin
          entry_exchange[e][k] <= plan_exchange;
          entry_port[e][k] <= plan_port;
          entry_last[e][k] <= plan_last;
          entry_words[e][k] <= plan_words;
          entry_discard[e][k] <= 1'b0;
        end else if (retire_drop[k] && retire_engine == 3'(e)) begin
          entry_discard[e][k] <= 1'b1;
        end
      end
      if (start_pick[e]) begin
        flight_exchange[e] <= entry_exchange[e][start_count[e][0]];
        flight_port[e] <= entry_port[e][start_count[e][0]];
        flight_last[e] <= entry_last[e][start_count[e][0]];
        flight_discard[e] <= entry_discard[e][start_count[e][0]];
        flight_sof[e] <= 1'b0;
      end else if (sof_sent[e] && flight_valid[e]) begin
        flight_sof[e] <= 1'b1;
      end
      if (start_state == START_CALC && start_engine == 3'(e)) begin
        flight_seq[e] <= header_seq_cnt + 16'd1;
      end
    end
  end

  // PORT OWNERS
  // An owner stays through a fab reset until its engine has ended the frame,
  // so that the frame closes with EOFa on the port.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < E; e++) begin
        if (rst || (closing[e] && frame_ready[e])) begin
          port_owner[p][e] <= 1'b0;
        end else if (start_pick[e] && !entry_discard[e][start_count[e][0]] && entry_port[e][start_count[e][0]] == 2'(p)) begin
          port_owner[p][e] <= 1'b1;
        end else if (writeback_valid && retire_engine == 3'(e) && retire_port == 2'(p)) begin
          port_owner[p][e] <= 1'b0;
        end
      end
    end
  end

  // FRAMES SENT
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst) begin
        port_sent[p] <= 16'd0;
      end else begin
        for (int e = 0; e < E; e++) begin
          if (sof_sent[e] && port_owner[p][e]) begin
            port_sent[p] <= port_sent[p] + 16'd1;
          end
        end
      end
    end
  end

  // DESCRIPTOR
  assign wire_tuple = descriptor_mode == 2'd1 || descriptor_mode == 2'd2;

  always_comb begin
    if (descriptor_sector_4k) begin
      relative_offset = {4'd0, descriptor_sector, descriptor_word, 3'd0};
    end else begin
      relative_offset = {7'd0, descriptor_sector, descriptor_word[5:0], 3'd0};
    end
    if (wire_tuple) begin
      relative_offset = relative_offset + {13'd0, descriptor_sector, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      start_state <= START_IDLE;
      descriptor_valid <= 1'b0;
    end else begin
      if (descriptor_taken) begin
        descriptor_valid <= 1'b0;
      end
      case (start_state)
        START_IDLE: begin
          if (start_any) begin
            if (entry_discard[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]]) begin
              descriptor_valid <= 1'b1;
            end else begin
              start_state <= START_READ;
            end
          end
        end
        START_READ: begin
          if (start_grant) begin
            start_state <= START_DATA;
          end
        end
        START_DATA: begin
          start_state <= START_CALC;
        end
        default: begin
          start_state <= START_IDLE;
          descriptor_valid <= 1'b1;
        end
      endcase
    end
    if (!rst && start_any) begin
      start_pointer <= start_engine_pick(start_pick) == 3'(E - 1) ? 3'd0 : start_engine_pick(start_pick) + 3'd1;
    end else if (rst) begin
      start_pointer <= 3'd0;
    end
  end

  function automatic logic [2:0] start_engine_pick(input logic [E-1:0] pick);
    start_engine_pick = 3'd0;
    for (int e = 0; e < E; e++) begin
      if (pick[e]) begin
        start_engine_pick = 3'(e);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (start_any) begin
      start_engine <= start_engine_pick(start_pick);
      start_exchange <= entry_exchange[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]];
      start_port <= entry_port[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]];
      descriptor_engine <= start_engine_pick(start_pick);
      descriptor_slot <= start_count[start_engine_pick(start_pick)][0];
      descriptor_discard <= entry_discard[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]];
      descriptor_words <= entry_words[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]];
      descriptor_last <= entry_last[start_engine_pick(start_pick)][start_count[start_engine_pick(start_pick)][0]];
    end
    if (start_state == START_DATA) begin
      header_d_id <= ram_read[0][23:0];
      header_cs_ctl <= ram_read[0][31:24];
      header_ox_id <= ram_read[0][47:32];
      header_rx_id <= ram_read[0][63:48];
      header_s_id <= port_sid[start_port];
      header_seq_id <= ram_read[1][7:0];
      descriptor_mode <= ram_read[1][11:10];
      descriptor_sector_4k <= ram_read[1][12];
      descriptor_checks <= ram_read[1][15:13];
      descriptor_app_tag <= ram_read[1][31:16];
      descriptor_ref_tag <= ram_read[1][63:32];
      descriptor_sector <= ram_read[2][15:0];
      descriptor_word <= ram_read[2][24:16];
      descriptor_crc <= ram_read[2][40:25];
      header_seq_cnt <= ram_read[2][56:41];
      descriptor_first <= ram_read[2][24:0] == 25'd0;
    end
    if (start_state == START_CALC) begin
      header_offset <= relative_offset;
      descriptor_ref_tag <= descriptor_ref_tag + {16'd0, descriptor_sector};
    end
  end

  // Header bytes in wire order
  logic [191:0] header;

  always_comb begin
    header = 192'd0;
    header[7:0] = 8'h01;
    header[15:8] = header_d_id[23:16];
    header[23:16] = header_d_id[15:8];
    header[31:24] = header_d_id[7:0];
    header[39:32] = header_cs_ctl;
    header[47:40] = header_s_id[23:16];
    header[55:48] = header_s_id[15:8];
    header[63:56] = header_s_id[7:0];
    header[71:64] = 8'h08;
    header[79:72] = descriptor_last ? 8'h88 : 8'h80;
    header[87:80] = 8'h00;
    header[95:88] = 8'h08;
    header[103:96] = header_seq_id;
    header[111:104] = 8'h00;
    header[119:112] = header_seq_cnt[15:8];
    header[127:120] = header_seq_cnt[7:0];
    header[135:128] = header_ox_id[15:8];
    header[143:136] = header_ox_id[7:0];
    header[151:144] = header_rx_id[15:8];
    header[159:152] = header_rx_id[7:0];
    header[167:160] = header_offset[31:24];
    header[175:168] = header_offset[23:16];
    header[183:176] = header_offset[15:8];
    header[191:184] = header_offset[7:0];
  end

  always_comb begin
    for (int e = 0; e < E; e++) begin
      frame_valid[e] = descriptor_valid && descriptor_engine == 3'(e) && !halt;
      frame_slot[e] = descriptor_slot;
      frame_discard[e] = descriptor_discard;
      frame_src_words[e] = descriptor_words;
      frame_pi_mode[e] = descriptor_mode;
      frame_sector_4k[e] = descriptor_sector_4k;
      frame_check_guard[e] = descriptor_checks[0];
      frame_check_app[e] = descriptor_checks[1];
      frame_check_ref[e] = descriptor_checks[2];
      frame_app_tag[e] = descriptor_app_tag;
      frame_sector_index[e] = descriptor_sector;
      frame_data_word[e] = descriptor_word;
      frame_ref_tag[e] = descriptor_ref_tag;
      frame_crc_seed[e] = descriptor_crc;
      frame_first[e] = descriptor_first;
      frame_last[e] = descriptor_last;
      frame_header[e] = header;
    end
  end

  assign abort = {E{fab_reset}};

  // PORT MUX
  port_mux #(.ENGINES(E)) u_port_mux (
    .owner           (port_owner),
    .engine_tx_data  (engine_tx_data),
    .engine_tx_ctrl  (engine_tx_ctrl),
    .engine_tx_valid (engine_tx_valid),
    .engine_tx_ready (engine_tx_ready),
    .fc_tx_data      (fc_tx_data),
    .fc_tx_ctrl      (fc_tx_ctrl),
    .fc_tx_valid     (fc_tx_valid),
    .fc_tx_ready     (fc_tx_ready));

endmodule

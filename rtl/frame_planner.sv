// Chooses an exchange, plans its next frame from the fetch state and commits the request.
module frame_planner #(parameter int ENGINES = 4) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     hold,

  input  logic [255:0]             fetch_pending,
  input  logic                     cancel,         // the chosen exchange stops or finishes
  input  logic                     retiring,       // a frame of the chosen exchange retires now
  input  logic [255:0][1:0]        port,
  input  logic [3:0]               credit_ready,
  input  logic [3:0][11:0]         port_frame,

  input  logic [ENGINES-1:0]       engine_room,
  input  logic [ENGINES-1:0]       engine_early,    // its slot in flight has rows 0 to 31 read
  input  logic [ENGINES-1:0]       engine_idle,     // no frame requested or in flight
  input  logic [ENGINES-1:0]       engine_reading,  // its slot in flight is not yet read out
  input  logic [ENGINES-1:0][3:0]  engine_ports,    // ports of its frames
  input  logic [3:0]               port_room,       // registered hint, an engine for the port has room
  input  logic [3:0]               port_soon,       // registered hint, room now or when a slot is read out
  input  logic                     stop_near,       // a stop of the chosen exchange may come this cycle
  input  logic [ENGINES-1:0]       engine_next_slot,
  output logic [7:0]               query_exchange,
  input  logic [ENGINES-1:0]       query_bound,

  output logic                     fetch_valid,
  output logic                     fetch_write,
  output logic [63:0]              fetch_data,
  input  logic                     fetch_grant,
  input  logic [2:0]               protection,     // context word 1 bits 12:10
  input  logic [40:0]              fetch_word,

  output logic                     message_request,
  input  logic                     message_grant,
  output logic [127:0]             message,

  output logic                     commit,
  output logic [7:0]               commit_exchange,
  output logic [2:0]               commit_engine,
  output logic [1:0]               commit_port,
  output logic                     commit_last,
  output logic [8:0]               commit_words,
  output logic                     commit_split,
  output logic [31:0]              commit_offset);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PICK = 4'd1;
  localparam logic [3:0] CHECK = 4'd2;
  localparam logic [3:0] READ = 4'd3;
  localparam logic [3:0] LOAD = 4'd4;
  localparam logic [3:0] PIECE = 4'd5;
  localparam logic [3:0] SIZES = 4'd6;
  localparam logic [3:0] FIT = 4'd7;
  localparam logic [3:0] PARTIAL = 4'd8;
  localparam logic [3:0] ROOM = 4'd9;
  localparam logic [3:0] COMMIT = 4'd10;

  logic [3:0]   state;
  logic [7:0]   pointer;
  logic [255:0] eligible;
  logic         pick_start;
  logic         pick_done;
  logic         pick_found;
  logic [7:0]   pick_index;

  logic [7:0]   exchange;
  logic [2:0]   engine;
  logic [1:0]   exchange_port;
  logic [8:0]   wire_limit;
  logic         source_tuple;
  logic         wire_tuple;
  logic         sector_4k;
  logic [15:0]  first_sector;
  logic [8:0]   first_word;
  logic [15:0]  sector;
  logic [8:0]   word;
  logic [15:0]  sector_count;
  logic [15:0]  sector_next;
  logic [15:0]  sector_after;
  logic [9:0]   piece_full;
  logic [8:0]   source_room;
  logic [8:0]   wire_room;
  logic [8:0]   room;
  logic [9:0]   piece;
  logic [9:0]   piece_source;
  logic [9:0]   piece_wire;
  logic [9:0]   piece_short;
  logic         last_sector;
  logic [8:0]   partial;
  logic         fits;
  logic [8:0]   total;
  logic         last;
  logic [31:0]  offset;

  // ENGINE CHOICE
  logic [2:0]   choice;
  logic [1:0]   candidate_port;
  logic         chosen_room;
  logic         chosen_early;
  logic         chosen_slot;
  logic         split;
  logic         early_fit;
  logic         slot_open;
  logic         open_held;
  logic         settled;

  assign candidate_port = port[exchange];

  // A port already held by an engine goes to that engine alone, so two
  // engines never wait for one port. A free port takes an idle engine, its
  // own index first, and shares a busy engine only when none is idle.
  logic [ENGINES-1:0] port_engines;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      port_engines[e] = engine_ports[e][candidate_port];
    end
  end

  always_comb begin
    choice = 3'd0;
    if (|query_bound) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (query_bound[e]) begin
          choice = 3'(e);
        end
      end
    end else if (|port_engines) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (port_engines[e]) begin
          choice = 3'(e);
        end
      end
    end else if (|engine_idle) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (engine_idle[e]) begin
          choice = 3'(e);
        end
      end
      for (int e = 0; e < ENGINES && e < 4; e++) begin
        if (engine_idle[e] && candidate_port == 2'(e)) begin
          choice = 3'(e);
        end
      end
    end else begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (engine_room[e] || (!(|engine_room) && engine_reading[e])) begin
          choice = 3'(e);
        end
      end
      for (int e = 0; e < ENGINES && e < 4; e++) begin
        if (engine_room[e] && candidate_port == 2'(e)) begin
          choice = 3'(e);
        end
      end
    end
  end

  always_comb begin
    chosen_room = 1'b0;
    chosen_early = 1'b0;
    chosen_slot = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine == 3'(e)) begin
        chosen_room = engine_room[e];
        chosen_early = engine_early[e];
        chosen_slot = engine_next_slot[e];
      end
    end
  end

  // EXCHANGE CHOICE
  // With no engine room the planner plans ahead for an engine whose slot is
  // being read out, and waits at the commit until the slot is free. It drops
  // that plan when an exchange of another port could commit at once.
  logic [3:0]   port_open;
  logic [3:0]   port_later;
  logic [255:0] open_now;
  logic [255:0] open_later;
  logic         any_now;

  assign port_open = credit_ready & port_room;
  assign port_later = credit_ready & port_soon;

  always_comb begin
    for (int x = 0; x < 256; x++) begin
      open_now[x] = fetch_pending[x] && port_open[port[x]];
      open_later[x] = fetch_pending[x] && port_later[port[x]];
    end
  end

  always_ff @(posedge clk) begin
    any_now <= |open_now;
  end

  assign eligible = any_now ? open_now : open_later;
  assign pick_start = state == IDLE && !hold;

  exchange_picker u_picker (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .pointer (pointer),
    .start   (pick_start),
    .done    (pick_done),
    .found   (pick_found),
    .index   (pick_index));

  // COMMIT CONDITIONS
  logic still_wanted;
  logic give_up;
  logic check_ok;
  logic wanted;

  // The fetch state is read once, and later changes of the exchange arrive
  // as cancel, which keeps the commit path short.
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      wanted <= fetch_pending[exchange] && !cancel;
    end else if (cancel) begin
      wanted <= 1'b0;
    end
  end

  assign query_exchange = exchange;
  assign check_ok = fetch_pending[exchange];
  // SPLIT REQUESTS
  // A frame of 160 words or more goes as two requests cut at word 127. Such
  // a frame, or one of at most 127 words, may take a slot whose previous
  // frame has had rows 0 to 31 read, since its first request reaches no row
  // beyond them.
  assign split = total >= 9'd160;
  assign early_fit = split || total <= 9'd127;

  assign slot_open = chosen_room || (chosen_early && early_fit);

  // The room is taken one cycle late, from the second cycle of the commit
  // state, to keep the slot counts out of the commit path. Room is only lost
  // by a commit, which leaves this state, so the late value is never stale.
  always_ff @(posedge clk) begin
    settled <= state == COMMIT && !hold;
    open_held <= state == COMMIT && slot_open;
  end

  assign still_wanted = wanted && credit_ready[exchange_port] && open_held && !hold;
  assign give_up = !wanted || !credit_ready[exchange_port] || (settled && !open_held && any_now);
  // A retiring frame of the same exchange may fail and discard the frames
  // behind it in the same cycle, so the commit waits for that step. A stop
  // command of the exchange in the commit cycle wins in the same way.
  assign message_request = state == COMMIT && still_wanted;
  assign commit = state == COMMIT && message_grant && still_wanted && !retiring && !stop_near;

  assign fetch_valid = state == READ || commit;
  assign fetch_write = state == COMMIT;
  assign fetch_data = {23'd0, sector_count[15:0], word, sector};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pointer <= 8'd0;
    end else if (hold) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pick_start) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (pick_done) begin
            state <= pick_found ? CHECK : IDLE;
          end
        end
        CHECK: begin
          if (check_ok) begin
            state <= READ;
          end else begin
            state <= IDLE;
            pointer <= exchange + 8'd1;
          end
        end
        READ: begin
          if (fetch_grant) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= PIECE;
        end
        PIECE: begin
          state <= SIZES;
        end
        SIZES: begin
          state <= FIT;
        end
        FIT: begin
          if (!fits) begin
            state <= ROOM;
          end else if (last_sector) begin
            state <= COMMIT;
          end
        end
        ROOM: begin
          state <= PARTIAL;
        end
        PARTIAL: begin
          state <= COMMIT;
        end
        default: begin
          if (commit || give_up) begin
            state <= IDLE;
            pointer <= exchange + 8'd1;
          end
        end
      endcase
    end
  end

  // PLANNING DATA
  always_ff @(posedge clk) begin
    case (state)
      PICK: begin
        exchange <= pick_index;
      end
      CHECK: begin
        engine <= choice;
        exchange_port <= candidate_port;
        wire_limit <= port_frame[candidate_port][11:3];
      end
      LOAD: begin
        source_tuple <= protection[1];
        wire_tuple <= protection[1:0] == 2'd1 || protection[1:0] == 2'd2;
        sector_4k <= protection[2];
        sector <= fetch_word[15:0];
        word <= fetch_word[24:16];
        first_sector <= fetch_word[15:0];
        first_word <= fetch_word[24:16];
        sector_count <= fetch_word[40:25];
        source_room <= 9'd256;
        wire_room <= wire_limit;
        total <= 9'd0;
        last <= 1'b0;
      end
      PIECE: begin
        piece <= (sector_4k ? 10'd512 : 10'd64) - {1'b0, word};
        piece_full <= sector_4k ? 10'd512 : 10'd64;
        sector_next <= sector + 16'd1;
        sector_after <= sector + 16'd2;
      end
      SIZES: begin
        piece_source <= piece + {9'd0, source_tuple};
        piece_wire <= piece + {9'd0, wire_tuple};
        piece_short <= piece - 10'd1;
        last_sector <= sector_next == sector_count;
        if (sector_4k) begin
          offset <= {4'd0, first_sector, first_word[8:0], 3'd0} + (source_tuple ? {13'd0, first_sector, 3'd0} : 32'd0);
        end else begin
          offset <= {7'd0, first_sector, first_word[5:0], 3'd0} + (source_tuple ? {13'd0, first_sector, 3'd0} : 32'd0);
        end
      end
      // One whole sector a cycle, the next one always from its word 0
      FIT: begin
        if (fits) begin
          source_room <= source_room - piece_source[8:0];
          wire_room <= wire_room - piece_wire[8:0];
          total <= total + piece_source[8:0];
          sector <= sector_next;
          word <= 9'd0;
          last <= last_sector;
          piece_source <= piece_full + {9'd0, source_tuple};
          piece_wire <= piece_full + {9'd0, wire_tuple};
          piece_short <= piece_full - 10'd1;
          sector_next <= sector_after;
          sector_after <= sector_after + 16'd1;
          last_sector <= sector_after == sector_count;
        end
      end
      ROOM: begin
        room <= source_room < wire_room ? source_room : wire_room;
      end
      PARTIAL: begin
        total <= total + partial;
        word <= word + partial;
      end
      default: begin
      end
    endcase
  end

  assign fits = piece_source <= {1'b0, source_room} && piece_wire <= {1'b0, wire_room};
  assign partial = {1'b0, room} < piece_short ? room : piece_short[8:0];

  // REQUEST
  always_comb begin
    message = 128'd0;
    message[3:0] = 4'd1;
    message[15:8] = exchange;
    message[19:16] = {engine, chosen_slot};
    message[63:32] = offset;
    message[75:64] = split ? 12'd1016 : {total, 3'd0};
    message[91:80] = {total, 3'd0};
    message[97:96] = split ? 2'd1 : 2'd0;
  end

  assign commit_exchange = exchange;
  assign commit_engine = engine;
  assign commit_port = exchange_port;
  assign commit_last = last;
  assign commit_words = total;
  assign commit_split = split;
  assign commit_offset = offset;

endmodule

// Fabric intake: decodes inbound beats and writes completion bytes into staging.
module fabric_intake #(
  parameter int ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           xrst,
  input  logic                           scan_en,

  // fabric link, inbound
  input  logic                           fabric_in_valid,
  output logic                           fabric_in_ready,
  input  logic [1:0]                     fabric_in_kind,
  input  logic [7:0]                     fabric_in_tag,
  input  logic [6:0]                     fabric_in_beat,
  input  logic [255:0]                   fabric_in_data,

  // configuration packets
  input  logic                           flushing,
  output logic                           cfg_valid,
  input  logic                           cfg_ready,
  output logic [7:0]                     cfg_opcode,
  output logic [23:0]                    cfg_addr,
  output logic [31:0]                    cfg_cookie,
  output logic [63:0]                    cfg_wdata,

  // slot descriptors and byte counts
  input  logic [2*ENGINES-1:0]           slot_wait,
  input  logic [2*ENGINES-1:0][7:0]      slot_exchange,
  input  logic [2*ENGINES-1:0][31:0]     slot_offset,
  input  logic [2*ENGINES-1:0][11:0]     slot_length,
  input  logic [2*ENGINES-1:0][2:0]      slot_shift,
  input  logic [2*ENGINES-1:0]           slot_split,
  output logic [2*ENGINES-1:0][5:0]      slot_bytes,
  output logic [2*ENGINES-1:0]           shift_set,
  output logic [2:0]                     shift_value,

  // frame cancel
  input  logic                           cancel_valid,
  input  logic [2:0]                     cancel_engine,
  input  logic                           cancel_slot,

  // staging writes
  output logic [ENGINES-1:0][3:0]        stage_wr_en,
  output logic [ENGINES-1:0][3:0][6:0]   stage_wr_addr,
  output logic [ENGINES-1:0][3:0][63:0]  stage_wr_data,
  output logic [ENGINES-1:0][3:0][7:0]   stage_wr_mask,

  // counters and errors
  output logic [47:0]                    drops,
  output logic                           err_valid,
  output logic [7:0]                     err_code,
  output logic [31:0]                    err_detail
);

  localparam int SLOTS = 2 * ENGINES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic advance;
  logic stall;

  // SKID BUFFER
  logic [1:0]          skid_valid;
  logic                skid_write;
  logic                skid_read;
  logic [1:0][1:0]     skid_kind;
  logic [1:0][7:0]     skid_tag;
  logic [1:0][6:0]     skid_beat;
  logic [1:0][255:0]   skid_data;
  logic                ready_q;
  logic                push;
  logic                issue;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;

  assign fabric_in_ready = ready_q;
  assign push = fabric_in_valid & fabric_in_ready;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, issue};

  // Ready is registered, so it leaves room for the beat of its own cycle.
  // Reset clears it, so that the port changes only at a clock edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= ~skid_write;
      end
      if (issue) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= ~skid_read;
      end
      ready_q <= skid_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_kind[skid_write] <= fabric_in_kind;
      skid_tag[skid_write] <= fabric_in_tag;
      skid_beat[skid_write] <= fabric_in_beat;
      skid_data[skid_write] <= fabric_in_data;
    end
  end

  // DECODE AND TAG ACCESS
  logic          head_valid;
  logic [1:0]    head_kind;
  logic [7:0]    head_tag;
  logic [6:0]    head_beat;
  logic [255:0]  head_data;
  logic [7:0]    head_opcode;
  logic          head_completion;
  logic          op_forward;
  logic          op_tag;
  logic          op_unknown;
  logic          flush_done;
  logic          flush_hold;
  logic          tag_read;
  logic          tag_write;
  logic [255:0]  tag_valid;
  logic [63:0]   tag_rdata;

  assign head_valid = skid_valid[skid_read];
  assign head_kind = skid_kind[skid_read];
  assign head_tag = skid_tag[skid_read];
  assign head_beat = skid_beat[skid_read];
  assign head_data = skid_data[skid_read];
  assign head_opcode = head_data[7:0];
  assign head_completion = head_kind == 2'd0;
  assign op_forward = head_kind == 2'd1 && (head_opcode == 8'd1 || head_opcode == 8'd2 || head_opcode == 8'd4);
  assign op_tag = head_kind == 2'd1 && head_opcode == 8'd3;
  assign op_unknown = head_kind == 2'd1 && !op_forward && !op_tag;

  assign issue = head_valid & advance & ~(op_forward & cfg_valid & ~cfg_ready);
  assign flush_hold = flushing & ~flush_done;
  assign tag_read = issue & head_completion;
  assign tag_write = issue & op_tag & ~flush_hold;

  // Completions and tag writes reach the tag memory in this one stage, so they never meet.
  tag_ram u_tag_lo (
    .clk     (clk),
    .enable  (tag_read | tag_write),
    .write   (tag_write),
    .addr    (head_tag),
    .wdata   (head_data[95:64]),
    .rdata   (tag_rdata[31:0]),
    .scan_en (scan_en)
  );

  tag_ram u_tag_hi (
    .clk     (clk),
    .enable  (tag_read | tag_write),
    .write   (tag_write),
    .addr    (head_tag),
    .wdata   (head_data[127:96]),
    .rdata   (tag_rdata[63:32]),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk) begin
    if (xrst) begin
      tag_valid <= '0;
    end else if (tag_write) begin
      tag_valid[head_tag] <= 1'b1;
    end
  end

  // Flush done takes effect from the next beat on, before the configuration path clears flushing.
  always_ff @(posedge clk) begin
    if (xrst) begin
      flush_done <= 1'b0;
    end else if (issue && op_forward && head_opcode == 8'd4) begin
      flush_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (issue & op_forward) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & op_forward) begin
      cfg_opcode <= head_opcode;
      cfg_addr <= head_data[31:8];
      cfg_cookie <= head_data[63:32];
      cfg_wdata <= head_data[127:64];
    end
  end

  // TAG READ STAGE
  logic          s1_valid;
  logic          s1_read;
  logic          s1_tag_write;
  logic          s1_tag_ok;
  logic [6:0]    s1_beat;
  logic [255:0]  s1_data;
  logic [2:0]    s1_error;
  logic [7:0]    s1_detail;
  logic          read_fresh;
  logic          shadow_valid;
  logic [63:0]   shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      read_fresh <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      if (advance) begin
        s1_valid <= issue;
      end
      read_fresh <= tag_read;
      if (advance) begin
        shadow_valid <= 1'b0;
      end else if (read_fresh) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_read <= head_completion;
      s1_tag_write <= op_tag & ~flush_hold;
      s1_tag_ok <= tag_valid[head_tag];
      s1_beat <= head_completion ? head_beat : 7'd0;
      s1_data <= head_data;
      if (op_unknown) begin
        s1_error <= 3'd3;
        s1_detail <= head_opcode;
      end else if (op_tag & flush_hold) begin
        s1_error <= 3'd4;
        s1_detail <= head_tag;
      end else begin
        s1_error <= 3'd0;
        s1_detail <= head_tag;
      end
    end
  end

  // Read data is only valid in the cycle after the read, so a stall keeps a copy.
  always_ff @(posedge clk) begin
    if (read_fresh & ~advance) begin
      shadow <= tag_rdata;
    end
  end

  // TAG ENTRY STAGE
  logic                     s2_valid;
  logic                     s2_read;
  logic                     s2_tag_write;
  logic [2:0]               s2_shift;
  logic                     s2_tag_ok;
  logic [6:0]               s2_beat;
  logic [255:0]             s2_data;
  logic [2:0]               s2_error;
  logic [7:0]               s2_detail;
  logic [31:0]              s2_entry_offset;
  logic [4:0]               s2_entry_lane;
  logic [12:0]              s2_entry_length;
  logic [7:0]               s2_entry_exchange;
  logic [63:0]              entry_in;
  logic [4:0]               s2_lane_first;
  logic [4:0]               s2_lane_shift;
  logic [SLOTS-1:0][31:0]   s2_base;         // 32 * beat - slot offset
  logic [SLOTS-1:0]         s2_live;         // slot waited since the offset was taken

  // A tag write goes down the pipeline as its own entry at beat 0, to set its slot's offset
  always_comb begin
    if (s1_tag_write) begin
      entry_in = s1_data[127:64];
    end else if (shadow_valid) begin
      entry_in = shadow;
    end else begin
      entry_in = tag_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  // A slot requested again while a beat is between the stages gets new fields.
  // The beat mixes old and new fields of that slot, so a match needs the slot to wait throughout.
  always_ff @(posedge clk) begin
    if (advance) begin
      s2_live <= slot_wait;
    end else begin
      s2_live <= s2_live & slot_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_read <= s1_read;
      s2_tag_write <= s1_valid & s1_tag_write;
      s2_shift <= entry_in[34:32] - entry_in[2:0];
      s2_tag_ok <= s1_tag_ok;
      s2_beat <= s1_beat;
      s2_data <= s1_data;
      s2_error <= s1_error;
      s2_detail <= s1_detail;
      s2_entry_offset <= entry_in[31:0];
      s2_entry_lane <= entry_in[36:32];
      s2_entry_length <= entry_in[49:37];
      s2_entry_exchange <= entry_in[63:56];
      s2_lane_first <= s1_beat == 7'd0 ? entry_in[36:32] : 5'd0;
      s2_lane_shift <= s1_beat == 7'd0 ? 5'd0 : entry_in[36:32];
      for (int s = 0; s < SLOTS; s++) begin
        s2_base[s] <= {20'd0, s1_beat, 5'd0} - slot_offset[s];
      end
    end
  end

  // SLOT POSITION STAGE
  logic [14:0]              lane_remain;
  logic [5:0]               lane_end;
  logic [SLOTS-1:0][31:0]   position;

  logic                     s3_valid;
  logic                     s3_read;
  logic                     s3_tag_write;
  logic [2:0]               s3_shift;
  logic                     s3_tag_ok;
  logic [255:0]             s3_data;
  logic [2:0]               s3_error;
  logic [7:0]               s3_detail;
  logic [4:0]               s3_lane_first;
  logic [5:0]               s3_count;
  logic [SLOTS-1:0][31:0]   s3_position;
  logic [SLOTS-1:0]         s3_exchange_hit;
  logic [SLOTS-1:0]         s3_before_cut;   // split frame, read starts before the cut
  logic [SLOTS-1:0]         s3_live;

  assign lane_remain = {2'd0, s2_entry_length} + {10'd0, s2_entry_lane} - {3'd0, s2_beat, 5'd0};

  always_comb begin
    if (lane_remain[14]) begin
      lane_end = 6'd0;
    end else if (lane_remain[13:5] != 9'd0) begin
      lane_end = 6'd32;
    end else begin
      lane_end = {1'b0, lane_remain[4:0]};
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_position
    assign position[s] = s2_entry_offset + s2_base[s] - {27'd0, s2_lane_shift};
  end

  // CUT COMPARE
  // The cut is frame byte 1016, so the read offset less 1016 is compared
  // with each slot's offset and no slot keeps the cut's own offset.
  logic        entry_early;
  logic [31:0] entry_less_cut;

  assign entry_early = s2_entry_offset < 32'd1016;
  assign entry_less_cut = s2_entry_offset - 32'd1016;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_live <= s2_live & slot_wait;
    end else begin
      s3_live <= s3_live & slot_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_read <= s2_read;
      s3_tag_write <= s2_tag_write;
      s3_shift <= s2_shift;
      s3_tag_ok <= s2_tag_ok;
      s3_data <= s2_data;
      s3_error <= s2_error;
      s3_detail <= s2_detail;
      s3_lane_first <= s2_lane_first;
      s3_count <= lane_end > {1'b0, s2_lane_first} ? lane_end - {1'b0, s2_lane_first} : 6'd0;
      for (int s = 0; s < SLOTS; s++) begin
        s3_position[s] <= position[s];
        s3_exchange_hit[s] <= s2_entry_exchange == slot_exchange[s];
        s3_before_cut[s] <= slot_split[s] && (entry_early || entry_less_cut < slot_offset[s]);
      end
    end
  end

  // SLOT MATCH STAGE
  logic [SLOTS-1:0][12:0]   room;
  logic [SLOTS-1:0][10:0]   place;           // slot byte, source byte plus the slot's offset
  logic [SLOTS-1:0][4:0]    rotate;
  logic [SLOTS-1:0]         hit;
  logic                     take;
  logic                     matched;
  logic [SLOT_BITS-1:0]     choice;

  logic                     s4_valid;
  logic                     s4_write;
  logic                     s4_drop_tag;
  logic                     s4_drop_slot;
  logic [SLOT_BITS-1:0]     s4_slot;
  logic [10:0]              s4_position;
  logic [11:0]              s4_room;
  logic [4:0]               s4_rotate;
  logic [5:0]               s4_count;
  logic [255:0]             s4_data;
  logic [2:0]               s4_error;
  logic [7:0]               s4_detail;

  logic [SLOTS-1:0][11:0]   slot_end;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_match
    // A read of a split frame ends at the cut when it starts before it.
    assign slot_end[s] = s3_before_cut[s] ? 12'd1016 : slot_length[s];
    assign room[s] = {1'b0, slot_end[s]} - {1'b0, s3_position[s][11:0]};
    assign place[s] = s3_position[s][10:0] + {8'd0, slot_shift[s]};
    assign rotate[s] = place[s][4:0] - s3_lane_first;
    assign hit[s] = slot_wait[s] & s3_live[s] & s3_exchange_hit[s] & (s3_position[s][31:12] == 20'd0) & ~room[s][12] & (room[s] != 13'd0);
  end

  assign take = s3_valid & s3_read & s3_tag_ok & (s3_count != 6'd0);
  assign matched = take & |hit;

  always_comb begin
    choice = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (hit[s]) begin
        choice = SLOT_BITS'(s);
      end
    end
  end

  // SLOT OFFSET
  // The tracker keeps the first offset of each frame, so later tag writes only repeat it.
  assign shift_set = (advance & s3_valid & s3_tag_write) ? hit : '0;
  assign shift_value = s3_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
      s4_write <= matched;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_drop_tag <= s3_read & ~s3_tag_ok;
      s4_drop_slot <= s3_read & s3_tag_ok & ~matched;
      s4_slot <= choice;
      s4_position <= place[choice];
      s4_room <= room[choice][11:0];
      s4_rotate <= rotate[choice];
      s4_count <= s3_count;
      s4_data <= s3_data;
      s4_error <= s3_error;
      s4_detail <= s3_detail;
    end
  end

  // ROTATE AND WORD WRITE STAGE
  logic          past_end;
  logic [5:0]    write_count;
  logic [4:0]    start;
  logic [6:0]    stop;
  logic [5:0]    row_low;
  logic [5:0]    row_high;
  logic [31:0]   from_start;
  logic [31:0]   lane_low;
  logic [31:0]   lane_high;
  logic [3:0][7:0] mask_low;
  logic [3:0][7:0] mask_high;
  logic [255:0]  rotated;
  logic [1:0]    first_bank;
  logic [7:0]    first_mask;
  logic [2:0]    last_word;
  logic [7:0]    last_mask;
  logic          first_partial;
  logic          last_partial;
  logic          aligned;
  logic [3:0]    direct_en;
  logic [3:0][5:0] direct_row;
  logic [3:0][7:0] direct_mask;

  logic                        s5_valid;
  logic [SLOT_BITS-1:0]        s5_slot;
  logic [3:0]                  s5_direct_en;
  logic [3:0][5:0]             s5_direct_row;
  logic [3:0][7:0]             s5_direct_mask;
  logic [255:0]                s5_data;
  logic [1:0]                  s5_part_en;
  logic [1:0][1:0]             s5_part_bank;
  logic [1:0][5:0]             s5_part_row;
  logic [1:0][7:0]             s5_part_mask;

  // bytes past the slot's end are cut off and reported
  assign past_end = s4_room < {6'd0, s4_count};
  assign write_count = past_end ? s4_room[5:0] : s4_count;
  assign start = s4_position[4:0];
  assign stop = {2'd0, start} + {1'b0, write_count};
  assign row_low = s4_position[10:5];
  assign row_high = row_low + 6'd1;

  assign from_start = ~((32'd1 << start) - 32'd1);

  for (genvar k = 0; k < 32; k++) begin : gen_lane
    assign lane_low[k] = from_start[k] && 7'(k) < stop;
    assign lane_high[k] = 7'(k + 32) < stop;
  end

  byte_rotator u_rotator (
    .data    (s4_data),
    .amount  (s4_rotate),
    .rotated (rotated)
  );

  // A beat rotated by whole words puts each of its words in its own bank, so
  // its partial words are written at once with their byte masks and never
  // take a queue entry.
  assign aligned = s4_rotate[2:0] == 3'd0;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign mask_low[b] = lane_low[8*b +: 8];
    assign mask_high[b] = lane_high[8*b +: 8];
    assign direct_en[b] = aligned ? (|mask_low[b]) | (|mask_high[b]) : (&mask_low[b]) | (&mask_high[b]);
    assign direct_row[b] = (aligned ? |mask_high[b] : &mask_high[b]) ? row_high : row_low;
    assign direct_mask[b] = mask_low[b] | mask_high[b];
  end

  // an unaligned beat leaves at most two partial words, at its start and its end
  assign first_bank = start[4:3];
  assign first_mask = mask_low[first_bank];
  assign last_word = 3'((stop - 7'd1) >> 3);
  assign last_mask = last_word[2] ? mask_high[last_word[1:0]] : mask_low[last_word[1:0]];
  assign first_partial = ~&first_mask;
  assign last_partial = (last_word != {1'b0, first_bank}) & ~&last_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_write;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_slot <= s4_slot;
      s5_direct_en <= direct_en;
      s5_direct_row <= direct_row;
      s5_data <= rotated;
      s5_direct_mask <= direct_mask;
      s5_part_en <= aligned ? 2'b00 : {last_partial, first_partial};
      s5_part_bank[0] <= first_bank;
      s5_part_row[0] <= row_low;
      s5_part_mask[0] <= first_mask;
      s5_part_bank[1] <= last_word[1:0];
      s5_part_row[1] <= last_word[2] ? row_high : row_low;
      s5_part_mask[1] <= last_mask;
    end
  end

  // COUNTERS AND ERRORS
  logic [2:0] error_code;
  logic [7:0] error_detail;

  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else if (advance & s4_valid) begin
      if (s4_drop_tag) begin
        drops[15:0] <= drops[15:0] + 16'd1;
      end
      if (s4_drop_slot) begin
        drops[31:16] <= drops[31:16] + 16'd1;
      end
      if (s4_error == 3'd4) begin
        drops[47:32] <= drops[47:32] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= advance & s4_valid & ((s4_error != 3'd0) | (s4_write & past_end));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      error_code <= s4_write ? 3'd1 : s4_error;
      error_detail <= s4_detail;
    end
  end

  assign err_code = {5'd0, error_code};
  assign err_detail = {24'd0, error_detail};

  // PARTIAL-WORD QUEUES AND STAGING WRITE REGISTERS
  logic [ENGINES-1:0]      overflow;
  logic                    drain_all;
  logic [ENGINES-1:0]      engine_valid;
  logic [SLOT_BITS-2:0]    s5_engine;

  assign s5_engine = s5_slot[SLOT_BITS-1:1];

  // the pipeline holds while the beat in the last stage would overflow its queue
  assign stall = |overflow | drain_all;
  assign advance = ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_all <= 1'b0;
    end else begin
      drain_all <= |overflow & ~drain_all;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    assign engine_valid[e] = s5_valid && s5_engine == (SLOT_BITS-1)'(e);

    partial_queue u_queue (
      .clk        (clk),
      .xrst       (xrst),
      .clear      (cancel_valid && cancel_engine == 3'(e)),
      .clear_slot (cancel_slot),
      .in_valid   (engine_valid[e]),
      .in_take    (engine_valid[e] & advance),
      .drain_all  (drain_all),
      .in_slot    (s5_slot[0]),
      .direct_en  (s5_direct_en),
      .direct_row (s5_direct_row),
      .direct_mask (s5_direct_mask),
      .in_data    (s5_data),
      .part_en    (s5_part_en),
      .part_bank  (s5_part_bank),
      .part_row   (s5_part_row),
      .part_mask  (s5_part_mask),
      .overflow   (overflow[e]),
      .wr_en      (stage_wr_en[e]),
      .wr_addr    (stage_wr_addr[e]),
      .wr_data    (stage_wr_data[e]),
      .wr_mask    (stage_wr_mask[e])
    );
  end

  // BYTE ACCOUNTING
  // bytes count one cycle after their write reaches the staging memory
  logic [SLOTS-1:0][5:0] written;

  always_comb begin
    written = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 8; k++) begin
          if (stage_wr_en[s / 2][b] && stage_wr_addr[s / 2][b][6] == s[0] && stage_wr_mask[s / 2][b][k]) begin
            written[s] = written[s] + 6'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xrst) begin
      slot_bytes <= '0;
    end else begin
      slot_bytes <= written;
    end
  end

endmodule

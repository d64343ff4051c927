// Staging read and E0 register of a frame engine.
module engine_prefetch (
  input  logic             clk,
  input  logic             stage_clk,          // E0 clock, gated by the port's ready
  input  logic             rst,

  // FRAME
  input  logic             load,               // start reading the frame below
  input  logic             slot,
  input  logic [2:0]       shift,              // slot offset b of the frame
  input  logic [8:0]       src_words,
  input  logic [1:0]       mode,
  input  logic             sector_4k,
  input  logic [15:0]      first_sector,
  input  logic [8:0]       first_word,
  input  logic             stop,               // read no further entries
  input  logic             flush,              // frame ended: drop entries not taken
  input  logic             run,                // E0 takes entries (framer)
  output logic             head_valid,
  output logic             reading,
  output logic             rows_read,          // words 0 to 127 of the slot are read
  output logic [15:0]      end_sector_index,
  output logic [8:0]       end_data_word,

  // STAGING READ
  output logic [3:0]       rd_en,
  output logic [3:0][6:0]  rd_addr,
  input  logic [3:0][63:0] rd_data,

  // E0
  output logic             e0_valid,
  output logic             e0_fold,            // a data word
  output logic             e0_mark,            // a tuple to insert
  output logic             e0_tuple,           // a tuple to check
  output logic             e0_tuple_side,      // that tuple is in the side word
  output logic             e0_sector_start,
  output logic             e0_last,
  output logic [63:0]      e0_data,
  output logic [63:0]      e0_side);

  localparam logic [1:0] MODE_INSERT = 2'd1;
  localparam logic [1:0] MODE_PASS = 2'd2;
  localparam logic [1:0] MODE_STRIP = 2'd3;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TUPLE = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;
  localparam logic [1:0] KIND_DATA_TUPLE = 2'd3;

  // READ POSITION
  // With an offset b the source word j is made of slot words j and j + 1.
  // A first entry then reads word 0 alone into the held word and its copy,
  // and each later entry reads one word ahead. Word 256 is word 0 again,
  // which the next frame may have overwritten, so it comes from the copy.
  logic [8:0]  word;                 // next slot word to read
  logic        prime;                // word 0 still to be read for the held word
  logic [8:0]  remaining;            // source words not yet read
  logic [9:0]  position;             // data word in the sector, or the tuple
  logic [15:0] sector;
  logic        insert_pending;

  // ENTRY POINTERS
  // An entry is decided in one cycle, read at the end of the next, and its
  // data waits in the SRAM output latches from the cycle after that. The
  // latches are the prefetch buffer. At most three entries are outstanding
  // and they cover at most four consecutive words, because a sector has at
  // least 64 words and so only one of them can carry a tuple. A read
  // therefore never overwrites a bank output that E0 has not taken yet.
  logic [1:0]  issue_pointer;
  logic [1:0]  arrive_pointer;
  logic [1:0]  take_pointer;         // E0 clock
  logic [1:0]  outstanding;
  logic        issue;

  // ENTRY DECISION
  logic [9:0]  last_data;
  logic        verify;
  logic        at_last_data;
  logic        at_tuple;
  logic [1:0]  kind;
  logic [1:0]  consumed;
  logic        entry_last;
  logic        head_wrap;
  logic        side_wrap;

  assign last_data = sector_4k ? 10'd511 : 10'd63;
  assign verify = mode[1];
  assign at_last_data = position == last_data;
  assign at_tuple = position == last_data + 10'd1;
  assign outstanding = issue_pointer - take_pointer;
  assign issue = reading && !stop && outstanding != 2'd3;

  always_comb begin
    kind = KIND_DATA;
    consumed = 2'd1;
    if (prime) begin
      consumed = 2'd0;
    end else if (insert_pending) begin
      kind = KIND_MARK;
      consumed = 2'd0;
    end else if (mode == MODE_PASS && at_tuple) begin
      kind = KIND_TUPLE;
    end else if (mode == MODE_STRIP && at_last_data) begin
      kind = KIND_DATA_TUPLE;
      consumed = 2'd2;
    end
    entry_last = remaining == 9'(consumed);
    if (prime || (mode == MODE_INSERT && kind == KIND_DATA && at_last_data)) begin
      entry_last = 1'b0;
    end
  end

  assign head_wrap = word[8];
  assign side_wrap = kind == KIND_DATA_TUPLE && word == 9'd255;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      reading <= 1'b0;
    end else if (load) begin
      reading <= 1'b1;
    end else if (stop || (issue && entry_last)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= 9'd0;
      prime <= shift != 3'd0;
      remaining <= src_words;
      position <= {1'b0, first_word};
      sector <= first_sector;
      insert_pending <= 1'b0;
    end else if (issue && prime) begin
      word <= 9'd1;
      prime <= 1'b0;
    end else if (issue) begin
      word <= word + 9'(consumed);
      remaining <= remaining - 9'(consumed);
      insert_pending <= 1'b0;
      if (kind != KIND_DATA) begin
        position <= 10'd0;
        sector <= sector + 16'd1;
      end else if (at_last_data && mode == MODE_INSERT) begin
        insert_pending <= 1'b1;
      end else if (at_last_data && !verify) begin
        position <= 10'd0;
        sector <= sector + 16'd1;
      end else begin
        position <= position + 10'd1;
      end
    end
  end

  assign end_sector_index = sector;
  assign end_data_word = position[8:0];

  // ROWS READ
  // Raised the cycle after a read beyond word 127 is issued, so the reads of
  // rows 0 to 31 are done before a request for them can leave. Cleared when
  // the read-out ends, which frees the slot, and when the next frame loads.
  always_ff @(posedge clk) begin
    if (rst || load || !reading) begin
      rows_read <= 1'b0;
    end else if (issue && word >= 9'd128) begin
      rows_read <= 1'b1;
    end
  end

  // STAGING READ
  // Bank b holds the word of the read window that starts at the current
  // word, so its row is one further where b lies below the first bank.
  logic [3:0] first_bank;
  logic [3:0] read_banks;

  always_comb begin
    first_bank = 4'b0001 << word[1:0];
    read_banks = '0;
    if (kind != KIND_MARK && !head_wrap) begin
      read_banks = first_bank;
    end
    if (kind == KIND_DATA_TUPLE && !side_wrap) begin
      read_banks = read_banks | {first_bank[2:0], first_bank[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en <= issue ? read_banks : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (issue && read_banks[b]) begin
        rd_addr[b] <= {slot, word[7:2] + 6'(2'(b) < word[1:0])};   // row 64 never read, as it wraps
      end
    end
  end

  // ENTRY TAGS
  logic [3:0][1:0] tag_kind;
  logic [3:0][3:0] tag_bank;
  logic [3:0]      tag_sector_start;
  logic [3:0]      tag_last;
  logic [3:0]      tag_prime;
  logic [3:0]      tag_head_wrap;
  logic [3:0]      tag_side_wrap;

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_kind[issue_pointer] <= kind;
      tag_prime[issue_pointer] <= prime;
      tag_head_wrap[issue_pointer] <= head_wrap;
      tag_side_wrap[issue_pointer] <= side_wrap;
      tag_bank[issue_pointer] <= first_bank;
      tag_sector_start[issue_pointer] <= position == 10'd0;
      tag_last[issue_pointer] <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pointer <= 2'd0;
      arrive_pointer <= 2'd0;
    end else if (flush) begin
      issue_pointer <= take_pointer;
      arrive_pointer <= take_pointer;
    end else begin
      issue_pointer <= issue_pointer + 2'(issue);
      arrive_pointer <= issue_pointer;
    end
  end

  // The first entry of an offset frame is taken as it arrives, before the
  // framer starts, so the frame's words reach E1 without a gap.
  logic        entry_valid;
  logic        head_prime;

  assign entry_valid = arrive_pointer != take_pointer;
  assign head_prime = tag_prime[take_pointer];
  assign head_valid = entry_valid && !head_prime;

  // E0 REGISTER
  logic        take;
  logic [3:0]  head_bank;
  logic [4:0]  head_source;          // banks, then the copy of word 0
  logic [4:0]  side_source;
  logic [63:0] head_data;
  logic [63:0] side_data;
  logic [63:0] held;                 // last slot word taken, E0 clock
  logic [55:0] first_copy;           // slot word 0 of the frame, E0 clock
  logic [7:0]  shift_select;         // one-hot, 8 for no offset

  // Nothing is taken in a flush, which resets the pointers that a take would
  // leave one apart.
  assign take = entry_valid && (run || head_prime) && !flush;
  assign head_bank = tag_bank[take_pointer];
  assign head_source = tag_head_wrap[take_pointer] ? 5'b10000 : {1'b0, head_bank};
  assign side_source = tag_side_wrap[take_pointer] ? 5'b10000 : {1'b0, head_bank[2:0], head_bank[3]};

  // Word 256 supplies only the wrapped tail, bytes 0 to b - 1 of the copy,
  // so its byte 7 is not kept.
  always_comb begin
    head_data = {8'd0, {56{head_source[4]}} & first_copy};
    side_data = {8'd0, {56{side_source[4]}} & first_copy};
    for (int b = 0; b < 4; b++) begin
      head_data = head_data | ({64{head_source[b]}} & rd_data[b]);
      side_data = side_data | ({64{side_source[b]}} & rd_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift_select <= 8'd1 << (shift == 3'd0 ? 3'd7 : shift - 3'd1);
    end
  end

  // BYTE SHIFT
  // Source byte i is byte i + b of the held word followed by the new one.
  logic [63:0] head_shifted;
  logic [63:0] side_shifted;

  always_comb begin
    head_shifted = '0;
    side_shifted = '0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 1; k <= 8; k++) begin
        if (i + k < 8) begin
          head_shifted[8*i +: 8] = head_shifted[8*i +: 8] | ({8{shift_select[k-1]}} & held[8*(i+k) +: 8]);
          side_shifted[8*i +: 8] = side_shifted[8*i +: 8] | ({8{shift_select[k-1]}} & head_data[8*(i+k) +: 8]);
        end else begin
          head_shifted[8*i +: 8] = head_shifted[8*i +: 8] | ({8{shift_select[k-1]}} & head_data[8*(i+k-8) +: 8]);
          side_shifted[8*i +: 8] = side_shifted[8*i +: 8] | ({8{shift_select[k-1]}} & side_data[8*(i+k-8) +: 8]);
        end
      end
    end
  end

  logic [1:0]  head_kind;

  assign head_kind = tag_kind[take_pointer];

  // Entry kinds are decoded here, so that the guard fold in E1 sees single
  // register bits.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      take_pointer <= 2'd0;
      e0_valid <= 1'b0;
      e0_fold <= 1'b0;
      e0_mark <= 1'b0;
      e0_tuple <= 1'b0;
    end else begin
      take_pointer <= take_pointer + 2'(take);
      e0_valid <= take && !head_prime;
      e0_fold <= take && !head_prime && (head_kind == KIND_DATA || head_kind == KIND_DATA_TUPLE);
      e0_mark <= take && !head_prime && head_kind == KIND_MARK;
      e0_tuple <= take && !head_prime && (head_kind == KIND_TUPLE || head_kind == KIND_DATA_TUPLE);
    end
  end

  always_ff @(posedge stage_clk) begin
    e0_tuple_side <= head_kind == KIND_DATA_TUPLE;
    e0_sector_start <= tag_sector_start[take_pointer];
    e0_last <= tag_last[take_pointer];
    e0_data <= head_shifted;
    e0_side <= side_shifted;
  end

  // HELD WORD
  always_ff @(posedge stage_clk) begin
    if (take && head_prime) begin
      first_copy <= head_data[55:0];
    end
    if (take && head_kind == KIND_DATA_TUPLE && !head_prime) begin
      held <= side_data;
    end else if (take && head_kind != KIND_MARK) begin
      held <= head_data;
    end
  end

endmodule

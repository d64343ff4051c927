// Partial-word queue and staging write registers of one engine.
module partial_queue (
  input  logic                  clk,
  input  logic                  xrst,
  input  logic                  clear,           // the slot's frame is cancelled
  input  logic                  clear_slot,

  // beat in the last intake stage
  input  logic                  in_valid,
  input  logic                  in_take,
  input  logic                  drain_all,
  input  logic                  in_slot,
  input  logic [3:0]            direct_en,
  input  logic [3:0][5:0]       direct_row,
  input  logic [3:0][7:0]       direct_mask,     // whole words, or the ends of a beat rotated by whole words
  input  logic [255:0]          in_data,
  input  logic [1:0]            part_en,
  input  logic [1:0][1:0]       part_bank,
  input  logic [1:0][5:0]       part_row,
  input  logic [1:0][7:0]       part_mask,
  output logic                  overflow,

  // staging write ports
  output logic [3:0]            wr_en,
  output logic [3:0][6:0]       wr_addr,
  output logic [3:0][63:0]      wr_data,
  output logic [3:0][7:0]       wr_mask
);

  localparam int DEPTH = 8;

  // ENTRIES
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][8:0]        entry_addr;      // slot, row, bank
  logic [DEPTH-1:0][7:0]        entry_mask;
  logic [DEPTH-1:0][63:0]       entry_data;
  logic [DEPTH-1:0][DEPTH-1:0]  older;           // older[j][i]: entry j was written before entry i

  logic [1:0][8:0]              part_addr;
  logic [1:0][63:0]             part_word;
  logic [1:0][DEPTH-1:0]        hit;
  logic [1:0]                   need;
  logic [DEPTH-1:0]             matched;
  logic [3:0]                   bank_busy;
  logic [3:0]                   bank_write;
  logic [DEPTH-1:0]             candidate;
  logic [DEPTH-1:0]             complete;
  logic [3:0]                   bank_complete;
  logic [DEPTH-1:0]             pick;
  logic [DEPTH-1:0]             drain;
  logic [3:0][DEPTH-1:0]        bank_drain;
  logic [DEPTH-1:0]             first_free;
  logic [DEPTH-1:0]             second_free;
  logic [1:0][DEPTH-1:0]        alloc;
  logic [3:0][6:0]              drain_addr;
  logic [3:0][63:0]             drain_data;
  logic [3:0][7:0]              drain_mask;
  logic [DEPTH-1:0]             cleared;

  // INCOMING PARTIAL WORDS
  for (genvar p = 0; p < 2; p++) begin : gen_part
    assign part_addr[p] = {in_slot, part_row[p], part_bank[p]};
    assign part_word[p] = in_data[64 * part_bank[p] +: 64];

    for (genvar i = 0; i < DEPTH; i++) begin : gen_hit
      assign hit[p][i] = in_valid & part_en[p] & entry_valid[i] & (entry_addr[i] == part_addr[p]);
    end

    assign need[p] = in_valid & part_en[p] & ~|hit[p];
  end

  assign matched = (hit[0] | hit[1]) & {DEPTH{~drain_all}};

  // The drain choice assumes that the beat moves on, which keeps the stall out of its path.
  // After a stall the intake holds the beat one more cycle, in which every bank drains.
  for (genvar b = 0; b < 4; b++) begin : gen_busy
    assign bank_busy[b] = in_valid & direct_en[b] & ~drain_all;
    assign bank_write[b] = in_take & direct_en[b];
  end

  // DRAIN CHOICE
  // A matched entry is kept back so that the merge and the write never meet.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_candidate
    assign candidate[i] = entry_valid[i] & ~matched[i] & ~bank_busy[entry_addr[i][1:0]];
    assign complete[i] = &entry_mask[i];
  end

  always_comb begin
    bank_complete = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (candidate[i] & complete[i]) begin
        bank_complete[entry_addr[i][1:0]] = 1'b1;
      end
    end
  end

  // completed entries first, else the oldest
  for (genvar i = 0; i < DEPTH; i++) begin : gen_pick
    assign pick[i] = candidate[i] & (complete[i] | ~bank_complete[entry_addr[i][1:0]]);
  end

  always_comb begin
    drain = pick;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && pick[j] && older[j][i] && entry_addr[j][1:0] == entry_addr[i][1:0]) begin
          drain[i] = 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank_drain
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      assign bank_drain[b][i] = drain[i] & (entry_addr[i][1:0] == 2'(b));
    end
  end

  // ALLOCATION
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        second_free = first_free;
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  // only partial words that merge with no entry take a free one
  assign overflow = need[0] & need[1] ? ~|second_free : (need[0] | need[1]) & ~|first_free;
  assign alloc[0] = in_take & need[0] ? first_free : '0;
  assign alloc[1] = in_take & need[1] ? (need[0] ? second_free : first_free) : '0;

  // ENTRY UPDATE
  for (genvar i = 0; i < DEPTH; i++) begin : gen_clear
    assign cleared[i] = clear & (entry_addr[i][8] == clear_slot);
  end

  always_ff @(posedge clk) begin
    if (xrst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= alloc[0] | alloc[1] | (entry_valid & ~drain & ~cleared);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (alloc[p][i]) begin
          entry_addr[i] <= part_addr[p];
          entry_mask[i] <= part_mask[p];
          entry_data[i] <= part_word[p];
        end
        if (in_take & hit[p][i]) begin
          entry_mask[i] <= entry_mask[i] | part_mask[p];
          for (int k = 0; k < 8; k++) begin
            if (part_mask[p][k]) begin
              entry_data[i][8*k +: 8] <= part_word[p][8*k +: 8];
            end
          end
        end
      end
    end
  end

  // AGE ORDER
  // The first partial word of a beat counts as older than its second.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          if (alloc[0][i] | alloc[1][i]) begin
            older[j][i] <= ~(alloc[0][i] & alloc[1][j]);
          end else if (alloc[0][j] | alloc[1][j]) begin
            older[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // STAGING WRITE REGISTERS
  always_comb begin
    drain_addr = '0;
    drain_data = '0;
    drain_mask = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        drain_addr[b] = drain_addr[b] | ({7{bank_drain[b][i]}} & entry_addr[i][8:2]);
        drain_data[b] = drain_data[b] | ({64{bank_drain[b][i]}} & entry_data[i]);
        drain_mask[b] = drain_mask[b] | ({8{bank_drain[b][i]}} & entry_mask[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xrst) begin
      wr_en <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_en[b] <= bank_write[b] | |bank_drain[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_busy[b]) begin
        wr_addr[b] <= {in_slot, direct_row[b]};
        wr_data[b] <= in_data[64*b +: 64];
        wr_mask[b] <= direct_mask[b];
      end else begin
        wr_addr[b] <= drain_addr[b];
        wr_data[b] <= drain_data[b];
        wr_mask[b] <= drain_mask[b];
      end
    end
  end

endmodule

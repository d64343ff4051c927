// Reorder tracker: counts the bytes of each staging slot and releases an engine's slots in request order.
module reorder_tracker #(
  parameter int ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        xrst,
  input  logic                        xrst_late,

  // frame requests
  input  logic                        req_valid,
  input  logic [2:0]                  req_engine,
  input  logic                        req_slot,
  input  logic [7:0]                  req_exchange,
  input  logic [31:0]                 req_offset,
  input  logic [11:0]                 req_frame_length,
  input  logic [1:0]                  req_part,
  input  logic                        cancel_valid,
  input  logic [2:0]                  cancel_engine,
  input  logic                        cancel_slot,

  // slot offsets, from the first tag write of each frame
  input  logic [2*ENGINES-1:0]        shift_set,
  input  logic [2:0]                  shift_value,
  output logic [2*ENGINES-1:0][2:0]   slot_shift,

  // intake
  input  logic [2*ENGINES-1:0][5:0]   slot_bytes,
  output logic [2*ENGINES-1:0]        slot_wait,
  output logic [2*ENGINES-1:0][7:0]   slot_exchange,
  output logic [2*ENGINES-1:0][31:0]  slot_offset,
  output logic [2*ENGINES-1:0][11:0]  slot_length,
  output logic [2*ENGINES-1:0]        slot_split,

  // release pointers to the link domain
  output logic [ENGINES-1:0][1:0]     release_gray
);

  localparam int SLOTS = 2 * ENGINES;

  logic [SLOTS-1:0]         busy;            // requested and not yet released
  logic [SLOTS-1:0]         full;            // every byte written
  logic [SLOTS-1:0][12:0]   count;
  logic [SLOTS-1:0][12:0]   count_next;
  logic [SLOTS-1:0]         request;
  logic [SLOTS-1:0]         extend;          // part 2 of the slot's frame
  logic [SLOTS-1:0]         cancel;
  logic [SLOTS-1:0]         release_now;
  logic [SLOTS-1:0][11:0]   frame_length;
  logic [SLOTS-1:0]         first_part;      // part 1 of a split frame, part 2 not yet requested
  logic [SLOTS-1:0]         shift_known;

  assign slot_wait = busy & ~full;

  // Part 1 of a split frame always ends at the cut, frame byte 1016
  for (genvar s = 0; s < SLOTS; s++) begin : gen_length
    assign slot_length[s] = first_part[s] ? 12'd1016 : frame_length[s];
  end

  // SLOT DESCRIPTORS
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    assign request[s] = req_valid && req_engine == 3'(s / 2) && req_slot == s[0] && req_part != 2'd2;
    assign extend[s] = req_valid && req_engine == 3'(s / 2) && req_slot == s[0] && req_part == 2'd2;
    assign cancel[s] = cancel_valid && cancel_engine == 3'(s / 2) && cancel_slot == s[0];
    assign count_next[s] = count[s] + {7'd0, slot_bytes[s]};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (request[s]) begin
        slot_exchange[s] <= req_exchange;
        slot_offset[s] <= req_offset;
        frame_length[s] <= req_frame_length;
        slot_split[s] <= req_part == 2'd1;
        first_part[s] <= req_part == 2'd1;
      end else if (extend[s]) begin
        first_part[s] <= 1'b0;
      end
    end
  end

  // SLOT OFFSETS
  always_ff @(posedge clk) begin
    if (xrst) begin
      shift_known <= '0;
      slot_shift <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (request[s]) begin
          shift_known[s] <= 1'b0;
          slot_shift[s] <= 3'd0;
        end else if (shift_set[s] && !shift_known[s]) begin
          shift_known[s] <= 1'b1;
          slot_shift[s] <= shift_value;
        end
      end
    end
  end

  // BYTE COUNTS
  always_ff @(posedge clk) begin
    if (xrst) begin
      busy <= '0;
      full <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (request[s]) begin
          busy[s] <= 1'b1;
          full[s] <= 1'b0;
          count[s] <= '0;
        end else if (release_now[s]) begin
          busy[s] <= 1'b0;
        end else if (busy[s]) begin
          count[s] <= count_next[s];
          full[s] <= full[s] || cancel[s] || count_next[s] >= {1'b0, frame_length[s]};
        end
      end
    end
  end

  // IN-ORDER RELEASE
  // The Gray counter is the engine's release count, and its binary low bit names the next slot.
  // The link side reads it, so a reset stops it at once and clears it only once the link side has
  // taken the reset.
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic next_slot;

    assign next_slot = release_gray[e][1] ^ release_gray[e][0];
    assign release_now[2*e] = ~next_slot & busy[2*e] & full[2*e];
    assign release_now[2*e+1] = next_slot & busy[2*e+1] & full[2*e+1];

    always_ff @(posedge clk) begin
      if (xrst_late) begin
        release_gray[e] <= 2'b00;
      end else if (~xrst & (release_now[2*e] | release_now[2*e+1])) begin
        release_gray[e] <= {release_gray[e][0], ~release_gray[e][1]};
      end
    end
  end

endmodule

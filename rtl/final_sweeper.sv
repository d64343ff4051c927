// Sends each exchange's final message until the fab side confirms it.
module final_sweeper (
  input  logic               clk,
  input  logic               rst,
  input  logic               hold,

  input  logic [255:0]       unsent,
  input  logic [255:0][1:0]  final_kind,
  input  logic               cancel,            // the chosen exchange finishes again

  output logic               final_valid,
  output logic [7:0]         final_exchange,
  input  logic               final_grant,
  input  logic [31:0]       reference_base,    // context word 1 bits 63:32
  input  logic [2:0]        failed_checks,     // context word 2 bits 59:57
  input  logic [15:0]       failed_sector,     // context word 2 bits 15:0

  input  logic               message_grant,
  output logic [127:0]       message,
  output logic               sent_valid,
  output logic [7:0]         sent_exchange);

  localparam logic [1:0] KIND_DONE = 2'd0;
  localparam logic [1:0] KIND_PI_ERROR = 2'd1;
  localparam logic [1:0] KIND_STOP_FAB = 2'd2;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PICK = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] TAG = 3'd4;
  localparam logic [2:0] SEND = 3'd5;

  logic [2:0]  state;
  logic [7:0]  pointer;
  logic        pick_start;
  logic        pick_done;
  logic        pick_found;
  logic [7:0]  pick_index;
  logic [7:0]  exchange;
  logic [1:0]  pick_kind;
  logic [1:0]  kind;
  logic [2:0]  checks;
  logic [15:0] sector;
  logic [31:0] reference;
  logic        still_unsent;

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      still_unsent <= !cancel;
    end else if (cancel) begin
      still_unsent <= 1'b0;
    end
  end

  assign pick_start = state == IDLE && !hold && |unsent;

  exchange_picker u_picker (
    .clk     (clk),
    .rst     (rst),
    .request (unsent),
    .pointer (pointer),
    .start   (pick_start),
    .done    (pick_done),
    .found   (pick_found),
    .index   (pick_index));

  assign pick_kind = final_kind[pick_index];
  assign final_valid = state == READ;
  assign final_exchange = exchange;
  assign sent_valid = state == SEND && message_grant && still_unsent && !hold;
  assign sent_exchange = exchange;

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
            if (!pick_found) begin
              state <= IDLE;
            end else if (pick_kind == KIND_PI_ERROR) begin
              state <= READ;
            end else begin
              state <= SEND;
            end
          end
        end
        READ: begin
          if (final_grant) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= TAG;
        end
        TAG: begin
          state <= SEND;
        end
        default: begin
          if (message_grant) begin
            state <= IDLE;
            pointer <= exchange + 8'd1;
          end
        end
      endcase
    end
  end

  // MESSAGE FIELDS
  always_ff @(posedge clk) begin
    if (state == PICK) begin
      exchange <= pick_index;
      kind <= pick_kind;
    end
    if (state == LOAD) begin
      checks <= failed_checks;
      sector <= failed_sector;
      reference <= reference_base;
    end
    if (state == TAG) begin
      reference <= reference + {16'd0, sector};
    end
  end

  always_comb begin
    message = 128'd0;
    message[15:8] = exchange;
    case (kind)
      KIND_DONE: begin
        message[3:0] = 4'd2;
      end
      KIND_PI_ERROR: begin
        message[3:0] = 4'd3;
        message[18:16] = checks;
        message[47:32] = sector;
        message[95:64] = reference;
      end
      KIND_STOP_FAB: begin
        message[3:0] = 4'd4;
        message[19:16] = 4'd1;
      end
      default: begin
        message[3:0] = 4'd4;
        message[19:16] = 4'd3;
      end
    endcase
  end

endmodule

// Serves configuration accesses to exchange contexts and exchange control.
module config_access (
  input  logic               clk,
  input  logic               rst,

  input  logic               request_valid,
  output logic               request_ready,
  input  logic               request_write,
  input  logic               request_space,      // 0 context, 1 exchange
  input  logic [7:0]         request_exchange,
  input  logic [1:0]         request_word,
  input  logic [63:0]        request_data,
  output logic               response_valid,
  output logic [63:0]        response_data,

  input  logic [255:0]       active,
  input  logic [255:0]       fetch_pending,
  input  logic [255:0]       final_pending,
  output logic               start_valid,
  output logic               stop_valid,
  output logic               stopped_valid,
  output logic               stop_waiting,      // a stop command may clear the fetch state now
  output logic               port_valid,
  output logic [7:0]         exchange,
  output logic [1:0]         port_value,
  input  logic               exchange_bound,
  input  logic               finish_busy,       // another finish uses the table this cycle

  output logic               context_valid,
  output logic               context_write,
  output logic [1:0]         context_word,
  output logic [63:0]        context_data,
  input  logic               context_grant,
  input  logic [3:0][63:0]   context_read,

  output logic               message_request,
  input  logic               message_grant,
  output logic [127:0]       message);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] ACCESS = 3'd2;
  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] STOP = 3'd4;
  localparam logic [2:0] ERROR = 3'd5;
  localparam logic [2:0] SETTLE = 3'd6;
  localparam logic [2:0] CHECK = 3'd7;

  logic [2:0]  state;
  logic        write;
  logic        space;
  logic [1:0]  word;
  logic [63:0] data;
  logic        is_active;
  logic        stop_ready;

  assign request_ready = state == IDLE && !rst;
  assign is_active = active[exchange];

  assign start_valid = state == EXECUTE && space && write && data[0] && !is_active && !final_pending[exchange];
  assign stop_valid = state == EXECUTE && space && write && data[1] && is_active;
  assign stop_waiting = state == EXECUTE && space && write && data[1];
  assign stopped_valid = state == STOP && !finish_busy && stop_ready;
  assign port_valid = state == ACCESS && context_grant && write && word == 2'd1;
  assign port_value = data[9:8];

  assign context_valid = state == ACCESS;
  assign context_write = write;
  assign context_word = word;
  assign context_data = data;

  assign message_request = state == ERROR;

  always_comb begin
    message = 128'd0;
    message[3:0] = 4'd7;
    message[15:8] = 8'd2;
    message[63:32] = {8'd0, 7'd0, 1'b1, 3'd0, exchange, word, 3'd0};
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!space) begin
            if (write && is_active) begin
              state <= ERROR;
            end else begin
              state <= ACCESS;
            end
          end else if (write) begin
            state <= stop_valid ? SETTLE : IDLE;
          end else begin
            state <= IDLE;
            response_valid <= 1'b1;
          end
        end
        ACCESS: begin
          if (context_grant) begin
            state <= write ? IDLE : READ;
          end
        end
        READ: begin
          state <= IDLE;
          response_valid <= 1'b1;
        end
        // The stop check comes two cycles after the clear of the fetch state,
        // so that a retire step which read the old state has ended by then.
        SETTLE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= STOP;
        end
        STOP: begin
          state <= finish_busy ? CHECK : IDLE;
        end
        default: begin
          if (message_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  always_ff @(posedge clk) begin
    if (state == IDLE && request_valid) begin
      write <= request_write;
      space <= request_space;
      exchange <= request_exchange;
      word <= request_word;
      data <= request_data;
    end
    if (state == EXECUTE) begin
      response_data <= {62'd0, final_pending[exchange], is_active};
    end
    if (state == READ) begin
      response_data <= context_read[word];
    end
    if (state == CHECK) begin
      stop_ready <= is_active && !fetch_pending[exchange] && !exchange_bound;
    end
  end

endmodule

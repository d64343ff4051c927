// Per-exchange state flops of the scheduler.
module exchange_table (
  input  logic               clk,
  input  logic               rst,

  input  logic [7:0]         config_exchange,
  input  logic               start_valid,
  input  logic               stop_valid,
  input  logic               stopped_valid,
  input  logic               port_valid,
  input  logic [1:0]         port_value,
  input  logic               planned_last_valid,
  input  logic [7:0]         planned_last_exchange,
  input  logic               finish_valid,
  input  logic [7:0]         finish_exchange,
  input  logic [1:0]         finish_kind,
  input  logic               sent_valid,
  input  logic [7:0]         sent_exchange,
  input  logic               sent_clear,
  input  logic               ack_valid,
  input  logic [7:0]         ack_exchange,

  output logic [255:0]       active,
  output logic [255:0]       fetch_pending,  // set only while active
  output logic [255:0]       final_pending,
  output logic [255:0]       unsent,
  output logic [255:0][1:0]  final_kind,
  output logic [255:0][1:0]  port);

  localparam logic [1:0] KIND_STOP_COMMAND = 2'd3;

  logic [255:0] final_sent;

  // WRITE DECODERS
  logic [255:0] config_hit;
  logic [255:0] planned_hit;
  logic [255:0] finish_hit;
  logic [255:0] sent_hit;
  logic [255:0] ack_hit;

  function automatic logic [255:0] decode(input logic valid, input logic [7:0] exchange);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = valid && exchange[7:4] == 4'(i);
      low[i] = exchange[3:0] == 4'(i);
    end
    for (int x = 0; x < 256; x++) begin
      decode[x] = high[x / 16] && low[x % 16];
    end
  endfunction

  assign config_hit = decode(start_valid || stop_valid || stopped_valid || port_valid, config_exchange);
  assign planned_hit = decode(planned_last_valid, planned_last_exchange);
  assign finish_hit = decode(finish_valid || stopped_valid, stopped_valid ? config_exchange : finish_exchange);
  assign sent_hit = decode(sent_valid, sent_exchange);
  assign ack_hit = decode(ack_valid, ack_exchange);

  // STATE
  // A finish wins over an ack of the same exchange, because the ack then
  // belongs to an older final message.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 256; x++) begin
      if (rst) begin
        active[x] <= 1'b0;
        fetch_pending[x] <= 1'b0;
        final_pending[x] <= 1'b0;
        final_sent[x] <= 1'b0;
      end else if (finish_hit[x]) begin
        active[x] <= 1'b0;
        fetch_pending[x] <= 1'b0;
        final_pending[x] <= 1'b1;
        final_sent[x] <= 1'b0;
      end else begin
        if (config_hit[x] && start_valid) begin
          active[x] <= 1'b1;
          fetch_pending[x] <= 1'b1;
        end else if ((config_hit[x] && stop_valid) || planned_hit[x]) begin
          fetch_pending[x] <= 1'b0;
        end
        if (ack_hit[x]) begin
          final_pending[x] <= 1'b0;
          final_sent[x] <= 1'b0;
        end else if (sent_clear) begin
          final_sent[x] <= 1'b0;
        end else if (sent_hit[x]) begin
          final_sent[x] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 256; x++) begin
      if (finish_hit[x]) begin
        final_kind[x] <= stopped_valid ? KIND_STOP_COMMAND : finish_kind;
      end
      if (config_hit[x] && port_valid) begin
        port[x] <= port_value;
      end
    end
  end

  assign unsent = final_pending & ~final_sent;

endmodule

// Per-exchange state flops of the scheduler.
module exchange_table (
  input  logic               clk,
  input  logic               rst,

  input  logic               start_valid,
  input  logic [7:0]         start_exchange,
  input  logic               stop_valid,
  input  logic [7:0]         stop_exchange,
  input  logic               planned_last_valid,
  input  logic [7:0]         planned_last_exchange,
  input  logic               finish_valid,
  input  logic [7:0]         finish_exchange,
  input  logic [1:0]         finish_kind,
  input  logic               stopped_valid,
  input  logic [7:0]         stopped_exchange,
  input  logic               sent_valid,
  input  logic [7:0]         sent_exchange,
  input  logic               sent_clear,
  input  logic               ack_valid,
  input  logic [7:0]         ack_exchange,
  input  logic               port_valid,
  input  logic [7:0]         port_exchange,
  input  logic [1:0]         port_value,

  output logic [255:0]       active,
  output logic [255:0]       fetch_pending,
  output logic [255:0]       final_pending,
  output logic [255:0]       unsent,
  output logic [255:0][1:0]  final_kind,
  output logic [255:0][1:0]  port);

  localparam logic [1:0] KIND_STOP_COMMAND = 2'd3;

  logic [255:0] final_sent;

  // WRITE DECODERS
  logic [255:0] start_hit;
  logic [255:0] stop_hit;
  logic [255:0] planned_hit;
  logic [255:0] finish_hit;
  logic [255:0] stopped_hit;
  logic [255:0] sent_hit;
  logic [255:0] ack_hit;
  logic [255:0] port_hit;

  always_comb begin
    for (int x = 0; x < 256; x++) begin
      start_hit[x] = start_valid && start_exchange == 8'(x);
      stop_hit[x] = stop_valid && stop_exchange == 8'(x);
      planned_hit[x] = planned_last_valid && planned_last_exchange == 8'(x);
      finish_hit[x] = finish_valid && finish_exchange == 8'(x);
      stopped_hit[x] = stopped_valid && stopped_exchange == 8'(x);
      sent_hit[x] = sent_valid && sent_exchange == 8'(x);
      ack_hit[x] = ack_valid && ack_exchange == 8'(x);
      port_hit[x] = port_valid && port_exchange == 8'(x);
    end
  end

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
      end else begin
        if (finish_hit[x] || stopped_hit[x]) begin
          active[x] <= 1'b0;
          fetch_pending[x] <= 1'b0;
          final_pending[x] <= 1'b1;
          final_sent[x] <= 1'b0;
        end else begin
          if (start_hit[x]) begin
            active[x] <= 1'b1;
            fetch_pending[x] <= 1'b1;
          end else if (stop_hit[x] || planned_hit[x]) begin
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
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 256; x++) begin
      if (finish_hit[x]) begin
        final_kind[x] <= finish_kind;
      end else if (stopped_hit[x]) begin
        final_kind[x] <= KIND_STOP_COMMAND;
      end
      if (port_hit[x]) begin
        port[x] <= port_value;
      end
    end
  end

  assign unsent = final_pending & ~final_sent;

endmodule

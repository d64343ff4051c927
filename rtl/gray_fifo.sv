// Dual-clock FIFO with Gray-coded pointers and flop storage.
module gray_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_hold,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  // Gray pointers one lap apart differ in their top two bits only
  localparam logic [AW:0] LAP = (AW + 1)'(3) << (AW - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW:0]      wr_binary;
  logic [AW:0]      wr_gray;
  logic [AW:0]      wr_binary_next;
  logic [AW:0]      rd_gray_in_wr;
  logic [AW:0]      rd_binary;
  logic [AW:0]      rd_gray;
  logic [AW:0]      rd_binary_next;
  logic [AW:0]      wr_gray_in_rd;
  logic             full;
  logic             empty;
  logic             push;
  logic             pop;

  // WRITE SIDE
  assign full     = (wr_gray ^ rd_gray_in_wr) == LAP;
  assign wr_ready = ~full & ~wr_rst;
  assign push     = wr_valid & wr_ready;

  // The write address is decoded from the Gray pointer, so that a push that
  // meets the edge of a reset cannot leave the two apart.
  for (genvar i = 0; i <= AW; i++) begin : gen_wr_binary
    assign wr_binary[i] = ^wr_gray[AW:i];
  end

  assign wr_binary_next = wr_binary + 1'b1;

  // The reader may not be in reset yet when the writer's own reset asserts.
  // Hold stops the pointer from that edge on, while a push still writes its
  // entry, so the reader sees whole entries up to the last pointer. wr_rst
  // clears the pointer later, once the reader has taken the reset.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_gray <= '0;
    end else if (push & ~wr_hold) begin
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_binary[AW-1:0]] <= wr_data;
    end
  end

  // POINTER CROSSINGS
  for (genvar i = 0; i <= AW; i++) begin : gen_pointer_sync
    sync_cell u_rd_to_wr (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (rd_gray[i]),
      .q   (rd_gray_in_wr[i])
    );

    sync_cell u_wr_to_rd (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (wr_gray[i]),
      .q   (wr_gray_in_rd[i])
    );
  end

  // READ SIDE
  assign empty    = rd_gray == wr_gray_in_rd;
  assign rd_valid = ~empty & ~rd_rst;
  assign rd_data  = storage[rd_binary[AW-1:0]];
  assign pop      = rd_valid & rd_ready;

  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule

// Available buffer-to-buffer credit of one port.
module credit_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [7:0] login,
  input  logic       take,
  input  logic       pulse,
  input  logic [1:0] give_back,
  output logic [7:0] available,
  output logic       ready);      // registered copy of available != 0

  logic [9:0] sum;
  logic [7:0] next;

  always_comb begin
    sum = {2'b00, available} + {9'd0, pulse} + {8'd0, give_back} - {9'd0, take};
    if (load) begin
      next = login;
    end else if (sum[9]) begin
      next = 8'd0;
    end else if (sum[8]) begin
      next = 8'hff;
    end else begin
      next = sum[7:0];
    end
  end

  // SATURATING COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      available <= 8'd0;
      ready <= 1'b0;
    end else begin
      available <= next;
      ready <= next != 8'd0;
    end
  end

endmodule

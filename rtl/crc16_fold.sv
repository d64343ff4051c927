// T10 guard CRC-16 advanced by one 8-byte word, byte 0 first.
module crc16_fold (
  input  logic [15:0] state,
  input  logic [63:0] data,
  output logic [15:0] next_state);

  // Polynomial 0x8BB7, most significant bit of each byte first, no reflection.
  function automatic logic [79:0] column_mask(input logic [3:0] result_bit);
    logic [15:0] register;
    logic [79:0] inputs;
    logic        feedback;
    logic [79:0] mask;
    mask = '0;
    for (int unsigned source = 0; source < 80; source++) begin
      inputs = '0;
      inputs[source] = 1'b1;
      register = inputs[15:0];
      for (int unsigned byte_index = 0; byte_index < 8; byte_index++) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          feedback = register[15] ^ inputs[16 + 8 * byte_index + bit_index];
          register = register << 1;
          if (feedback) begin
            register = register ^ 16'h8BB7;
          end
        end
      end
      mask[source] = register[result_bit];
    end
    return mask;
  endfunction

  for (genvar result_bit = 0; result_bit < 16; result_bit++) begin : gen_bit
    localparam logic [79:0] MASK = column_mask(4'(result_bit));
    assign next_state[result_bit] = ^(MASK & {data, state});
  end

endmodule

// Frame CRC-32 of FC-FS advanced by one 8-byte word, byte 0 first.
module crc32_fold (
  input  logic [31:0] state,
  input  logic [63:0] data,
  output logic [31:0] next_state);

  // Bit k of the result is the parity of the state and data bits in mask k.
  // The masks come from the serial reflected algorithm, one input bit at a time.
  function automatic logic [95:0] column_mask(input logic [4:0] result_bit);
    logic [31:0] register;
    logic [95:0] inputs;
    logic        feedback;
    logic [95:0] mask;
    mask = '0;
    for (int unsigned source = 0; source < 96; source++) begin
      inputs = '0;
      inputs[source] = 1'b1;
      register = inputs[31:0];
      for (int unsigned position = 0; position < 64; position++) begin
        feedback = register[0] ^ inputs[32 + position];
        register = register >> 1;
        if (feedback) begin
          register = register ^ 32'hEDB8_8320;
        end
      end
      mask[source] = register[result_bit];
    end
    return mask;
  endfunction

  for (genvar result_bit = 0; result_bit < 32; result_bit++) begin : gen_bit
    localparam logic [95:0] MASK = column_mask(5'(result_bit));
    assign next_state[result_bit] = ^(MASK & {data, state});
  end

endmodule

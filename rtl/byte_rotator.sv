// Rotates a 32-byte beat towards higher byte positions by a byte count.
module byte_rotator (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  logic [5:0][255:0] step;

  assign step[0] = data;

  // BARREL STAGES
  for (genvar level = 0; level < 5; level++) begin : gen_level
    localparam int BITS = 8 << level;

    assign step[level + 1] = amount[level] ? {step[level][255 - BITS:0], step[level][255:256 - BITS]} : step[level];
  end

  assign rotated = step[5];

endmodule

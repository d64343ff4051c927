// Integrated clock gate: one kit ICG cell, open while enable or test_enable is high.
module clock_gate #(
  parameter bit SLVT = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (SLVT) begin : gen_slvt
    ICGx2_ASAP7_75t_SL u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : gen_lvt
    ICGx2_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule

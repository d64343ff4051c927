// Reset synchronizers of one clock domain, for its own reset pin and the other domain's.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic own_rst,
  output logic other_rst_seen
);

  logic own_clear;
  logic other_clear;
  logic own_released;
  logic other_released;

  assign own_clear   = ~raw_rst_n;
  assign other_clear = ~other_rst_n;

  // OWN RESET
  sync_cell #(
    .STAGES      (2),
    .ASYNC_CLEAR (1'b1)
  ) u_own_sync (
    .clk (clk),
    .rst (own_clear),
    .d   (1'b1),
    .q   (own_released)
  );

  // OTHER DOMAIN RESET
  sync_cell #(
    .STAGES      (2),
    .ASYNC_CLEAR (1'b1)
  ) u_other_sync (
    .clk (clk),
    .rst (other_clear),
    .d   (1'b1),
    .q   (other_released)
  );

  // In test mode the pins drive the resets directly, so that the tester
  // holds them inactive in shift and capture and the unscanned
  // synchronizer flops control nothing.
  assign own_rst        = test_mode ? own_clear : ~own_released;
  assign other_rst_seen = test_mode ? other_clear : ~other_released;

endmodule

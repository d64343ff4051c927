// Reset synchronizers of one clock domain, for its own reset pin and the other domain's.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic own_rst,
  output logic own_rst_late,
  output logic other_rst_seen
);

  logic own_clear;
  logic other_clear;
  logic own_released;
  logic own_late_released;
  logic other_released;
  logic test_mode_n;
  logic own_held;
  logic own_late_held;
  logic other_held;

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

  // OWN RESET OF CROSSING REGISTERS
  // Registers that the other domain reads clear only at the sixth edge after
  // the pin falls, when the other domain has taken the reset, so that a
  // reader that survives the reset never sees them jump.
  sync_cell #(
    .STAGES (5)
  ) u_own_late_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (raw_rst_n),
    .q   (own_late_released)
  );

  // OTHER DOMAIN RESET
  // Both edges are taken on this clock, because logic that survives the
  // other domain's reset sees it.
  sync_cell #(
    .STAGES (2)
  ) u_other_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (other_rst_n),
    .q   (other_released)
  );

  // TEST MODE BYPASS
  // In test mode the pins drive the resets directly, so that the tester
  // holds them inactive in shift and capture and the synchronizer flops
  // control nothing. The muxes are kit cells, because synthesis otherwise
  // adds a consensus term that joins the raw pin to the reset in func mode,
  // past the test_mode select.
  assign test_mode_n   = ~test_mode;
  assign own_held      = ~own_released;
  assign own_late_held = ~own_late_released;
  assign other_held    = ~other_released;

  AO22x1_ASAP7_75t_L u_own_mux_cell (
    .A1 (test_mode),
    .A2 (own_clear),
    .B1 (test_mode_n),
    .B2 (own_held),
    .Y  (own_rst)
  );

  AO22x1_ASAP7_75t_L u_own_late_mux_cell (
    .A1 (test_mode),
    .A2 (own_clear),
    .B1 (test_mode_n),
    .B2 (own_late_held),
    .Y  (own_rst_late)
  );

  AO22x1_ASAP7_75t_L u_other_mux_cell (
    .A1 (test_mode),
    .A2 (other_clear),
    .B1 (test_mode_n),
    .B2 (other_held),
    .Y  (other_rst_seen)
  );

endmodule

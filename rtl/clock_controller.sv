// Clock controller of one domain: scan clock mux and capture pulse gate on the parent clock.
module clock_controller (
  input  logic parent_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_trigger,
  output logic occ_clk
);

  logic capture_mode;
  logic window_clear;
  logic trigger_synced;
  logic trigger_prev;
  logic pulse_first;
  logic pulse_second;
  logic gate_enable;
  logic gated_parent;
  logic scan_select;
  logic scan_select_n;

  assign capture_mode = test_mode & ~scan_en;
  assign window_clear = ~capture_mode;

  // TRIGGER SYNCHRONIZER
  sync_cell #(
    .STAGES (2)
  ) u_trigger_sync (
    .clk (parent_clk),
    .rst (window_clear),
    .d   (capture_trigger),
    .q   (trigger_synced)
  );

  // CAPTURE WINDOW
  always_ff @(posedge parent_clk) begin
    if (window_clear) begin
      trigger_prev <= 1'b0;
      pulse_first  <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      trigger_prev <= trigger_synced;
      pulse_first  <= trigger_synced & ~trigger_prev & ~pulse_first & ~pulse_second;
      pulse_second <= pulse_first;
    end
  end

  // The gate latches its enable while the parent is low, so each window
  // cycle passes one whole parent pulse and a closed gate stays low.
  assign gate_enable = ~test_mode | pulse_first | pulse_second;

  // PULSE GATE
  clock_gate #(
    .SLVT (1'b1)
  ) u_pulse_gate (
    .clk         (parent_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_parent)
  );

  // CLOCK MUX
  assign scan_select   = test_mode & scan_en;
  assign scan_select_n = ~scan_select;

  // The select is static in func and changes in test only at a scan_en
  // edge, when scan_clk is held low by the tester and the pulse gate is
  // closed, so both mux inputs are low and the output cannot glitch.
  AO22x2_ASAP7_75t_SL u_clock_mux_cell (
    .A1 (scan_clk),
    .A2 (scan_select),
    .B1 (gated_parent),
    .B2 (scan_select_n),
    .Y  (occ_clk)
  );

endmodule

`timescale 1ps/1ps

module reset_unknown_tb;

  localparam realtime LINK_HALF = 346;
  localparam realtime FAB_HALF  = 500;
  // The specification's minimum reset length is 32 fab_clk cycles.
  localparam int RESET_FAB_CYCLES = 32;
  localparam int RUN_LINK_CYCLES  = 300;

  logic         link_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [63:0]  tx_data [4];
  logic [7:0]   tx_ctrl [4];
  logic         tx_valid [4];
  logic [3:0]   tx_ready = 4'hf;
  logic [3:0]   tx_credit = 4'h0;
  logic         fabric_in_ready;
  logic         fabric_out_valid;
  logic [127:0] fabric_out_data;
  logic         fabric_out_ready = 1'b1;
  logic [31:0]  scan_out;
  bit           checking = 1'b0;
  string        phase = "start";
  int           link_samples;
  int           fab_samples;
  int           unknown_count;
  int           error_count;
  int           seed = 1;

  // CLOCKS
  always #(LINK_HALF) link_clk = ~link_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // DESIGN
  // The fabric input stays idle, the test ports hold functional mode, and
  // ready and credit toggle at random.
  fctx dut (
    .link_clk          (link_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (1'b0),
    .link_rst_n        (link_rst_n),
    .fab_rst_n         (fab_rst_n),
    .fc0_tx_data       (tx_data[0]),
    .fc0_tx_ctrl       (tx_ctrl[0]),
    .fc0_tx_valid      (tx_valid[0]),
    .fc0_tx_ready      (tx_ready[0]),
    .fc0_tx_credit     (tx_credit[0]),
    .fc1_tx_data       (tx_data[1]),
    .fc1_tx_ctrl       (tx_ctrl[1]),
    .fc1_tx_valid      (tx_valid[1]),
    .fc1_tx_ready      (tx_ready[1]),
    .fc1_tx_credit     (tx_credit[1]),
    .fc2_tx_data       (tx_data[2]),
    .fc2_tx_ctrl       (tx_ctrl[2]),
    .fc2_tx_valid      (tx_valid[2]),
    .fc2_tx_ready      (tx_ready[2]),
    .fc2_tx_credit     (tx_credit[2]),
    .fc3_tx_data       (tx_data[3]),
    .fc3_tx_ctrl       (tx_ctrl[3]),
    .fc3_tx_valid      (tx_valid[3]),
    .fc3_tx_ready      (tx_ready[3]),
    .fc3_tx_credit     (tx_credit[3]),
    .fabric_in_valid   (1'b0),
    .fabric_in_ready   (fabric_in_ready),
    .fabric_in_kind    (2'd0),
    .fabric_in_tag     (8'd0),
    .fabric_in_beat    (7'd0),
    .fabric_in_data    (256'd0),
    .fabric_out_valid  (fabric_out_valid),
    .fabric_out_data   (fabric_out_data),
    .fabric_out_ready  (fabric_out_ready),
    .scan_in           (32'd0),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_capture_link (1'b0),
    .test_capture_fab  (1'b0)
  );

  // PORT STIMULUS
  always @(negedge link_clk) begin
    tx_ready  <= $urandom;
    tx_credit <= $urandom & $urandom;
  end

  always @(negedge fab_clk) begin
    fabric_out_ready <= $urandom;
  end

  task automatic unknown(string port, string value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $error("RESETX %s: %s is %s at %0t ps", phase, port, value, $time);
    end
  endtask

  // CONTROL OUTPUTS
  // Sampled just before each rising edge of their own clock.
  always @(posedge link_clk) begin
    if (checking) begin
      link_samples++;
      for (int port = 0; port < 4; port++) begin
        if ($isunknown(tx_valid[port])) unknown($sformatf("fc%0d_tx_valid", port), $sformatf("%b", tx_valid[port]));
        if ($isunknown(tx_ctrl[port])) unknown($sformatf("fc%0d_tx_ctrl", port), $sformatf("%b", tx_ctrl[port]));
      end
    end
  end

  always @(posedge fab_clk) begin
    if (checking) begin
      fab_samples++;
      if ($isunknown(fabric_in_ready)) unknown("fabric_in_ready", $sformatf("%b", fabric_in_ready));
      if ($isunknown(fabric_out_valid)) unknown("fabric_out_valid", $sformatf("%b", fabric_out_valid));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  // One reset pulse of the minimum length on the named pins, then a run.
  task automatic reset_phase(string name, bit link_reset, bit fab_reset);
    int earlier;
    earlier = unknown_count;
    phase = name;
    link_samples = 0;
    fab_samples = 0;
    @(negedge fab_clk);
    #($urandom_range(0, 999));
    if (link_reset) link_rst_n = 1'b0;
    if (fab_reset) fab_rst_n = 1'b0;
    #(RESET_FAB_CYCLES * 2 * FAB_HALF);
    link_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    checking   = 1'b1;
    repeat (RUN_LINK_CYCLES) @(posedge link_clk);
    $display("RESETX %s: %0d link and %0d fab samples, %0d unknown", name, link_samples, fab_samples, unknown_count - earlier);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets start asserted, every flop unknown.
    reset_phase("power-up reset", 1'b1, 1'b1);
    reset_phase("link reset alone", 1'b1, 1'b0);
    reset_phase("fab reset alone", 1'b0, 1'b1);
    reset_phase("both resets", 1'b1, 1'b1);

    if (unknown_count == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL with %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule

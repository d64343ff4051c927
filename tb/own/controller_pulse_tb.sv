`timescale 1ps/1ps

module controller_pulse_tb;

  localparam realtime LINK_HALF = 346;
  localparam realtime FAB_HALF  = 500;
  localparam realtime SCAN_HALF = 5000;
  localparam realtime TOLERANCE = 1;

  logic link_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_link = 1'b0;
  logic test_capture_fab = 1'b0;
  logic armed = 1'b0;
  int   error_count = 0;
  int   seed = 1;

  // FUNCTIONAL CLOCKS
  always #(LINK_HALF) link_clk = ~link_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // NETLIST
  // The functional inputs stay idle and the resets inactive: only the
  // controllers are judged here.
  fctx dut (
    .link_clk          (link_clk),
    .fab_clk           (fab_clk),
    .scan_clk          (scan_clk),
    .link_rst_n        (1'b1),
    .fab_rst_n         (1'b1),
    .fc0_tx_ready      (1'b1),
    .fc0_tx_credit     (1'b0),
    .fc1_tx_ready      (1'b1),
    .fc1_tx_credit     (1'b0),
    .fc2_tx_ready      (1'b1),
    .fc2_tx_credit     (1'b0),
    .fc3_tx_ready      (1'b1),
    .fc3_tx_credit     (1'b0),
    .fabric_in_valid   (1'b0),
    .fabric_in_kind    (2'd0),
    .fabric_in_tag     (8'd0),
    .fabric_in_beat    (7'd0),
    .fabric_in_data    (256'd0),
    .fabric_out_ready  (1'b1),
    .scan_in           (32'd0),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_capture_link (test_capture_link),
    .test_capture_fab  (test_capture_fab)
  );

  // MONITORS
  // Each controller's output is the clock mux cell's output net.
  pulse_monitor link_occ_monitor (
    .clk   (dut.\u_link_ctl.u_clock_mux_cell .Y),
    .armed (armed)
  );

  pulse_monitor fab_occ_monitor (
    .clk   (dut.\u_fab_ctl.u_clock_mux_cell .Y),
    .armed (armed)
  );

  pulse_monitor link_parent_monitor (
    .clk   (link_clk),
    .armed (armed)
  );

  pulse_monitor fab_parent_monitor (
    .clk   (fab_clk),
    .armed (armed)
  );

  task automatic clear_monitors();
    link_occ_monitor.clear();
    fab_occ_monitor.clear();
    link_parent_monitor.clear();
    fab_parent_monitor.clear();
  endtask

  task automatic fail(string message);
    error_count++;
    $error("PULSE %s", message);
  endtask

  // One controller's pulses in a window against the expected count and width.
  task automatic check_pulses(string window, string domain, realtime widths[$], int count, realtime width, int unknowns);
    realtime narrowest;
    realtime widest;
    narrowest = widths.size() ? widths.min()[0] : 0;
    widest    = widths.size() ? widths.max()[0] : 0;
    $display("PULSE %s %s: %0d pulses, %0.0f to %0.0f ps wide", window, domain, widths.size(), narrowest, widest);
    if (unknowns != 0) begin
      fail($sformatf("%s %s: output unknown %0d times", window, domain, unknowns));
    end
    if (widths.size() != count) begin
      fail($sformatf("%s %s: %0d pulses where %0d are expected", window, domain, widths.size(), count));
    end
    foreach (widths[index]) begin
      if (widths[index] < width - TOLERANCE || widths[index] > width + TOLERANCE) begin
        fail($sformatf("%s %s: pulse %0d is %0.0f ps wide where %0.0f ps is expected", window, domain, index, widths[index], width));
      end
    end
  endtask

  task automatic scan_pulses(int count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // A mode changes only with scan_clk low, and the window waits for the
  // controllers to settle before it counts.
  task automatic set_mode(logic mode_test, logic mode_scan);
    #(3 * SCAN_HALF);
    test_mode = mode_test;
    scan_en   = mode_scan;
    #(20 * FAB_HALF);
  endtask

  // FUNCTIONAL WINDOW
  // Every parent pulse passes, and scan_clk is blocked.
  task automatic func_window(string window);
    clear_monitors();
    fork
      scan_pulses(3);
      #(40 * FAB_HALF);
    join
    #(10 * FAB_HALF);
    armed = 1'b0;
    check_pulses(window, "link", link_occ_monitor.widths, link_parent_monitor.widths.size(), LINK_HALF, link_occ_monitor.unknown_count);
    check_pulses(window, "fab", fab_occ_monitor.widths, fab_parent_monitor.widths.size(), FAB_HALF, fab_occ_monitor.unknown_count);
    armed = 1'b1;
  endtask

  // SHIFT WINDOW
  // Only scan_clk passes, even while the capture triggers toggle.
  task automatic shift_window(string window, int count);
    clear_monitors();
    fork
      scan_pulses(count);
      begin
        #(7 * FAB_HALF) test_capture_link = 1'b1;
        #(13 * FAB_HALF) test_capture_fab = 1'b1;
        #(30 * FAB_HALF) test_capture_link = 1'b0;
        test_capture_fab = 1'b0;
      end
    join
    #(3 * SCAN_HALF);
    check_pulses(window, "link", link_occ_monitor.widths, count, SCAN_HALF, link_occ_monitor.unknown_count);
    check_pulses(window, "fab", fab_occ_monitor.widths, count, SCAN_HALF, fab_occ_monitor.unknown_count);
  endtask

  // CAPTURE WINDOW
  // One trigger at a random phase gives exactly two whole parent pulses on
  // its own controller and none on the other.
  task automatic capture_window(string window, bit link_domain, int hold_cycles);
    realtime offset;
    clear_monitors();
    offset = $urandom_range(0, 999);
    #(offset);
    if (link_domain) begin
      test_capture_link = 1'b1;
    end else begin
      test_capture_fab = 1'b1;
    end
    #(hold_cycles * 2 * FAB_HALF);
    test_capture_link = 1'b0;
    test_capture_fab  = 1'b0;
    #(30 * FAB_HALF);
    check_pulses(window, "link", link_occ_monitor.widths, link_domain ? 2 : 0, LINK_HALF, link_occ_monitor.unknown_count);
    check_pulses(window, "fab", fab_occ_monitor.widths, link_domain ? 0 : 2, FAB_HALF, fab_occ_monitor.unknown_count);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The controllers' flops start unknown and clear in func.
    #(20 * FAB_HALF);
    armed = 1'b1;

    func_window("func");

    // A scan pattern: shift, capture each domain, shift again.
    set_mode(1'b1, 1'b1);
    shift_window("shift", 8);
    for (int pattern = 0; pattern < 3; pattern++) begin
      set_mode(1'b1, 1'b0);
      capture_window($sformatf("capture %0d link trigger", pattern), 1'b1, 4 + 10 * pattern);
      capture_window($sformatf("capture %0d fab trigger", pattern), 1'b0, 4 + 10 * pattern);
      set_mode(1'b1, 1'b1);
      shift_window($sformatf("shift after capture %0d", pattern), 5);
    end

    set_mode(1'b0, 1'b0);
    func_window("func after test");

    if (error_count == 0) begin
      $display("PULSE PASS");
    end else begin
      $display("PULSE FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule

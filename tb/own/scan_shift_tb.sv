`timescale 1ps/1ps

module scan_shift_tb;

  localparam int      CHAINS    = 32;
  localparam realtime LINK_HALF = 346;
  localparam realtime FAB_HALF  = 500;
  localparam realtime SCAN_HALF = 5000;
  // Bits compared after a chain's first arrival
  localparam int      MARGIN    = 64;

  logic        link_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [31:0] scan_in = 32'd0;
  logic [31:0] scan_out;
  int          expected_length [CHAINS];
  bit          expected_inverted [CHAINS];
  bit          listed [CHAINS];
  bit          pattern [CHAINS][$];
  logic        observed [CHAINS][$];
  int          error_count;
  int          seed = 1;

  // The parent clocks keep running in shift, as on the tester.
  always #(LINK_HALF) link_clk = ~link_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // NETLIST
  // Shift mode with the resets held inactive and the functional inputs idle.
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
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .test_capture_link (1'b0),
    .test_capture_fab  (1'b0)
  );

  task automatic fail(string message);
    error_count++;
    $error("SCAN %s", message);
  endtask

  // CHAIN TABLE
  // One line a chain: number, length in flops, 1 where scan_out inverts.
  task automatic read_table(string path);
    int handle;
    int chain;
    int length;
    int inverted;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read the chain table %s", path));
      return;
    end
    while ($fscanf(handle, "%d %d %d", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || listed[chain]) begin
        fail($sformatf("bad table line for chain %0d", chain));
      end else begin
        expected_length[chain]   = length;
        expected_inverted[chain] = inverted[0];
        listed[chain]            = 1'b1;
      end
    end
    if (!$feof(handle)) begin
      fail("the chain table has a line that does not read");
    end
    $fclose(handle);
    foreach (listed[chain]) begin
      if (!listed[chain]) fail($sformatf("chain %0d is not in the table", chain));
    end
  endtask

  // The first shift count at which the chain's output follows the pattern,
  // with or without inversion, for every later bit. Zero where none does.
  function automatic int arrival(int chain, output bit inverted);
    for (int length = 1; length + MARGIN <= observed[chain].size(); length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agrees;
        agrees = 1'b1;
        for (int index = length - 1; index < observed[chain].size() && agrees; index++) begin
          if (observed[chain][index] !== (pattern[chain][index - length + 1] ^ polarity[0])) agrees = 1'b0;
        end
        if (agrees) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    string table_path;
    int cycles;
    int measured;
    bit inverted;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("chains=%s", table_path)) begin
      fail("no +chains= table given");
    end else begin
      read_table(table_path);
    end

    cycles = MARGIN;
    foreach (expected_length[chain]) begin
      cycles = expected_length[chain] + MARGIN > cycles ? expected_length[chain] + MARGIN : cycles;
    end

    // SHIFT
    // scan_in changes with scan_clk low, and scan_out is read before the
    // next rising edge.
    #(20 * FAB_HALF);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(0, 1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = arrival(chain, inverted);
      $display("SCAN chain %0d: arrives after %0d shifts%s, table %0d%s", chain, measured, inverted ? " inverted" : "",
               expected_length[chain], expected_inverted[chain] ? " inverted" : "");
      if (measured == 0) begin
        fail($sformatf("chain %0d: the pattern never arrives at scan_out[%0d]", chain, chain));
      end else if (measured != expected_length[chain] || inverted != expected_inverted[chain]) begin
        fail($sformatf("chain %0d: arrives after %0d shifts (inverted %0d) where the table gives %0d (inverted %0d)",
                       chain, measured, inverted, expected_length[chain], expected_inverted[chain]));
      end
    end

    if (error_count == 0) begin
      $display("SCAN PASS after %0d shifts", cycles);
    end else begin
      $display("SCAN FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule

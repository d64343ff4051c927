module staging_row_probe;

  // STAGING ROW PROBE
  // A staging write may land only on a row that the engine has finished reading, in each of the four
  // engines that the bench instantiates. A read-out of a slot runs from its first read to the engine's
  // slot_free pulse, and its rows are read in order. The first request of a frame may come while the
  // slot's previous frame is still read, so writes to rows already read in every bank are legal.
  longint probed_writes;
  int probe_errors;
  bit probe_fault_keep;          // fault switch: read-outs never end

  initial begin
    probed_writes = 0;
    probe_errors = 0;
    probe_fault_keep = $test$plusargs("probe_fault_keep");
  end

  for (genvar probe_engine = 0; probe_engine < 4; probe_engine++) begin : gen_probe
    bit reading;
    bit reading_slot;
    int rows_read [4];
    for (genvar probe_bank = 0; probe_bank < 4; probe_bank++) begin : gen_probe_bank
      always @(posedge fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.rd_clk)
        if (fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.rd_en === 1'b1) begin
          logic [6:0] address;
          address = fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.rd_addr;
          if (!reading || reading_slot != address[6]) begin
            reading = 1;
            reading_slot = address[6];
            for (int bank = 0; bank < 4; bank++)
              rows_read[bank] = 0;
          end
          if (int'(address[5:0]) + 1 > rows_read[probe_bank])
            rows_read[probe_bank] = int'(address[5:0]) + 1;
        end

      always @(posedge fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.wr_clk)
        if (fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.wr_en === 1'b1) begin
          logic [6:0] address;
          int finished;
          address = fctx_tb.dut.gen_engine[probe_engine].gen_bank[probe_bank].u_stage.wr_addr;
          probed_writes++;
          finished = 64;
          for (int bank = 0; bank < 4; bank++)
            if (rows_read[bank] < finished)
              finished = rows_read[bank];
          if (reading && address[6] == reading_slot && int'(address[5:0]) >= finished) begin
            probe_errors++;
            if (probe_errors <= 10)
              $error($sformatf("ROWS engine %0d bank %0d: staging write to slot %0d row %0d, the engine has finished only %0d rows of it",
                               probe_engine, probe_bank, address[6], address[5:0], finished));
          end
        end
    end

    always @(posedge fctx_tb.dut.link_clk)
      if (fctx_tb.dut.slot_free[probe_engine] === 1'b1 && !probe_fault_keep)
        reading = 0;
  end

  // VERDICT
  final begin
    if (probe_errors == 0 && probed_writes > 0)
      $display("ROWS PASS %0d staging writes checked", probed_writes);
    else
      $display("ROWS FAIL %0d of %0d staging writes landed on rows still to be read", probe_errors, probed_writes);
  end

endmodule

// Combinational mux of the engines' framer registers onto the four FC-1 ports.
module port_mux #(parameter int ENGINES = 4) (
  input  logic [3:0][ENGINES-1:0]  owner,     // one-hot engine per port
  input  logic [ENGINES-1:0][63:0] engine_tx_data,
  input  logic [ENGINES-1:0][7:0]  engine_tx_ctrl,
  input  logic [ENGINES-1:0]       engine_tx_valid,
  output logic [ENGINES-1:0]       engine_tx_ready,
  output logic [3:0][63:0]         fc_tx_data,
  output logic [3:0][7:0]          fc_tx_ctrl,
  output logic [3:0]               fc_tx_valid,
  input  logic [3:0]               fc_tx_ready);

  // PORT SIDE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fc_tx_data[p] = 64'd0;
      fc_tx_ctrl[p] = 8'd0;
      fc_tx_valid[p] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        fc_tx_data[p] = fc_tx_data[p] | ({64{owner[p][e]}} & engine_tx_data[e]);
        fc_tx_ctrl[p] = fc_tx_ctrl[p] | ({8{owner[p][e]}} & engine_tx_ctrl[e]);
        fc_tx_valid[p] = fc_tx_valid[p] | (owner[p][e] & engine_tx_valid[e]);
      end
    end
  end

  // ENGINE SIDE
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_tx_ready[e] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        engine_tx_ready[e] = engine_tx_ready[e] | (owner[p][e] & fc_tx_ready[p]);
      end
    end
  end

endmodule

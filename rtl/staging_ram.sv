// Staging buffer bank: one two-clock 128x64 register file with a byte write mask.
module staging_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [7:0]  wr_mask,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        scan_en
);

  logic [63:0] bit_mask;

  // BYTE MASK TO BIT MASK
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bit_mask[8*k +: 8] = {8{wr_mask[k]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en & ~scan_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (bit_mask),
    .rclk      (rd_clk),
    .ren_in    (rd_en & ~scan_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule

// Synchronizer for one bit, sync_stage[0] being the first stage.
module sync_cell #(
  parameter int STAGES      = 2,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  // Reset synchronizers clear at once and release on the clock
  if (ASYNC_CLEAR) begin : gen_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        sync_stage <= '0;
      end else begin
        sync_stage <= {sync_stage[STAGES-2:0], d};
      end
    end
  end else begin : gen_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        sync_stage <= '0;
      end else begin
        sync_stage <= {sync_stage[STAGES-2:0], d};
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule

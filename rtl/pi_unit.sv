// E1 stage of a frame engine: T10 guard fold, tag checks and tuple insert.
module pi_unit (
  input  logic        clk,                 // E1 clock, gated by the port's ready
  input  logic        rst,

  // FRAME
  input  logic        init,                // the frame's SOF enters E2
  input  logic [15:0] crc_seed,
  input  logic [31:0] ref_tag,
  input  logic [15:0] sector_index,
  input  logic [15:0] app_tag,
  input  logic        check_guard,
  input  logic        check_app,
  input  logic        check_ref,

  // E0
  input  logic        e0_valid,
  input  logic        e0_fold,
  input  logic        e0_mark,
  input  logic        e0_tuple,
  input  logic        e0_tuple_side,
  input  logic        e0_sector_start,
  input  logic        e0_last,
  input  logic [63:0] e0_data,
  input  logic [63:0] e0_side,

  // E1
  output logic [63:0] e1_word,
  output logic        e1_last,
  output logic        check_fail,          // the tuple held now fails a check
  output logic [15:0] guard,
  output logic        failed,
  output logic [2:0]  fail_checks,
  output logic [15:0] fail_sector,
  output logic [31:0] fail_ref);

  // GUARD FOLD
  logic [15:0] fold_state;
  logic [15:0] fold_next;

  assign fold_state = e0_sector_start ? 16'd0 : guard;

  crc16_fold u_fold (
    .state      (fold_state),
    .data       (e0_data),
    .next_state (fold_next));

  always_ff @(posedge clk) begin
    if (init) begin
      guard <= crc_seed;
    end else if (e0_fold) begin
      guard <= fold_next;
    end
  end

  // TUPLE CHECK
  // The tuple is compared while it sits in E1, when the guard register holds
  // the whole sector.
  logic        pending;
  logic [63:0] received;
  logic [15:0] received_guard;
  logic [15:0] received_app;
  logic [31:0] received_ref;
  logic [31:0] expected_ref;
  logic [31:0] next_ref;
  logic [15:0] sector;
  logic [2:0]  mismatch;
  logic        escape;

  assign received_guard = {received[7:0], received[15:8]};
  assign received_app = {received[23:16], received[31:24]};
  assign received_ref = {received[39:32], received[47:40], received[55:48], received[63:56]};

  assign escape = received_app == 16'hFFFF;
  assign mismatch[0] = check_guard && received_guard != guard;
  assign mismatch[1] = check_app && received_app != app_tag;
  assign mismatch[2] = check_ref && received_ref != expected_ref;
  assign check_fail = pending && !escape && (|mismatch);

  always_ff @(posedge clk) begin
    if (rst || init) begin
      pending <= 1'b0;
    end else begin
      pending <= e0_tuple;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_tuple) begin
      received <= e0_tuple_side ? e0_side : e0_data;
    end
  end

  // REFERENCE TAG AND SECTOR
  // The next reference tag is computed in every cycle, so a sector end only
  // moves it. It is stale for one cycle after each change of the expected
  // tag, which is harmless because sector ends are at least 64 words apart.
  always_ff @(posedge clk) begin
    next_ref <= expected_ref + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (init) begin
      expected_ref <= ref_tag;
      sector <= sector_index;
    end else if (pending || e0_mark) begin
      expected_ref <= next_ref;
      sector <= sector + 16'd1;
    end
  end

  // FIRST FAILURE
  always_ff @(posedge clk) begin
    if (rst || init) begin
      failed <= 1'b0;
      fail_checks <= 3'd0;
    end else if (check_fail && !failed) begin
      failed <= 1'b1;
      fail_checks <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (check_fail && !failed) begin
      fail_sector <= sector;
      fail_ref <= expected_ref;
    end
  end

  // E1 REGISTER
  logic [63:0] inserted;

  assign inserted = {expected_ref[7:0], expected_ref[15:8], expected_ref[23:16], expected_ref[31:24],
                     app_tag[7:0], app_tag[15:8], guard[7:0], guard[15:8]};

  always_ff @(posedge clk) begin
    e1_word <= e0_mark ? inserted : e0_data;
    e1_last <= e0_valid && e0_last;
  end

endmodule

// E2 stage of a frame engine: ordered sets, header, realigned payload, frame CRC and EOF.
module framer (
  input  logic         clk,                // E2 clock, gated by the port's ready
  input  logic         rst,

  // FRAME
  input  logic         launch_ready,       // a frame is accepted and its first entry has arrived
  input  logic         frame_toggle,       // flips with each accepted frame
  input  logic         abort,
  input  logic         first,
  input  logic         last,
  input  logic [191:0] header,

  // E1
  input  logic [63:0]  e1_word,
  input  logic         e1_last,
  input  logic         check_fail,

  // STATUS
  output logic         start,              // the SOF word enters E2 at this edge
  output logic         run,
  output logic         started_toggle,
  output logic         sof_word,
  output logic         eof_word,
  output logic         closed_abort,
  output logic         advance_toggle,

  // PORT
  output logic [63:0]  tx_data,
  output logic [7:0]   tx_ctrl,
  output logic         tx_valid);

  localparam logic [31:0] SOF_I3 = 32'h5656_B5BC;
  localparam logic [31:0] SOF_N3 = 32'h3636_B5BC;
  localparam logic [31:0] EOF_N = 32'hD5D5_95BC;
  localparam logic [31:0] EOF_T = 32'h7575_95BC;
  localparam logic [31:0] EOF_A = 32'hF5F5_95BC;
  localparam logic [31:0] IDLE = 32'hB5B5_95BC;

  // STATE, ONE FLOP EACH
  logic state_idle;
  logic state_head1;
  logic state_head2;
  logic state_head3;
  logic state_body;
  logic state_trailer;
  logic state_close;
  logic fail;
  logic abort_now;

  assign start = state_idle && launch_ready && started_toggle != frame_toggle && !abort;
  assign abort_now = abort && !state_idle;

  always_ff @(posedge clk) begin
    if (rst || abort_now) begin
      state_idle <= 1'b1;
      state_head1 <= 1'b0;
      state_head2 <= 1'b0;
      state_head3 <= 1'b0;
      state_body <= 1'b0;
      state_trailer <= 1'b0;
      state_close <= 1'b0;
    end else begin
      state_idle <= (state_idle && !start) || state_close;
      state_head1 <= start;
      state_head2 <= state_head1;
      state_head3 <= state_head2;
      state_body <= (state_head3 && !e1_last) || (state_body && !fail && !e1_last);
      state_trailer <= (state_head3 && e1_last) || (state_body && !fail && e1_last);
      state_close <= state_trailer || (state_body && fail);
    end
  end

  // FRAME FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      started_toggle <= 1'b0;
      fail <= 1'b0;
      closed_abort <= 1'b0;
      advance_toggle <= 1'b0;
    end else begin
      advance_toggle <= !advance_toggle;
      if (start) begin
        run <= 1'b1;
        started_toggle <= frame_toggle;
        fail <= 1'b0;
        closed_abort <= 1'b0;
      end else begin
        if (abort_now || state_close) begin
          run <= 1'b0;
        end
        if (check_fail) begin
          fail <= 1'b1;
        end
        if (abort_now || (state_close && fail)) begin
          closed_abort <= 1'b1;
        end
      end
    end
  end

  // FRAME CRC
  // The header words are folded while the SOF and header leave, and each
  // payload word as its first half enters E2. The register is preset to all
  // ones whenever it does not fold, so the fold needs no choice of its state.
  logic [31:0] crc;
  logic [63:0] crc_data;
  logic [31:0] crc_next;
  logic        body_word;
  logic        crc_fold;

  assign body_word = state_head3 || state_body;
  assign crc_fold = start || state_head1 || state_head2 || body_word;
  assign crc_data = ({64{state_idle}} & header[63:0])
                  | ({64{state_head1}} & header[127:64])
                  | ({64{state_head2}} & header[191:128])
                  | ({64{body_word}} & e1_word);

  crc32_fold u_fold (
    .state      (crc),
    .data       (crc_data),
    .next_state (crc_next));

  always_ff @(posedge clk) begin
    if (rst || !crc_fold) begin
      crc <= 32'hFFFF_FFFF;
    end else begin
      crc <= crc_next;
    end
  end

  // OUTPUT WORD
  logic [31:0] high;                       // second half of the last payload word
  logic [31:0] eof_set;
  logic [63:0] next_data;
  logic [7:0]  next_ctrl;
  logic        next_valid;

  assign eof_set = (fail || abort_now) ? EOF_A : (last ? EOF_T : EOF_N);

  always_comb begin
    next_data = 64'd0;
    next_ctrl = 8'd0;
    next_valid = 1'b1;
    if (abort_now || state_close) begin
      next_data = {IDLE, eof_set};
      next_ctrl = 8'h11;
    end else if (state_idle) begin
      next_valid = start;
      if (start) begin
        next_data = {header[31:0], first ? SOF_I3 : SOF_N3};
        next_ctrl = 8'h01;
      end
    end else if (state_head1) begin
      next_data = header[95:32];
    end else if (state_head2) begin
      next_data = header[159:96];
    end else if (state_head3) begin
      next_data = {e1_word[31:0], header[191:160]};
    end else if (state_body) begin
      next_data = {e1_word[31:0], high};
    end else begin
      next_data = {~crc, high};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= 64'd0;
      tx_ctrl <= 8'd0;
      tx_valid <= 1'b0;
      sof_word <= 1'b0;
      eof_word <= 1'b0;
    end else begin
      tx_data <= next_data;
      tx_ctrl <= next_ctrl;
      tx_valid <= next_valid;
      sof_word <= start;
      eof_word <= abort_now || state_close;
    end
  end

  always_ff @(posedge clk) begin
    high <= e1_word[63:32];
  end

endmodule

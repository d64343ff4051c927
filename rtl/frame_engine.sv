// Frame engine: reads a staged frame, applies T10 protection and sends it as FC-1 words.
module frame_engine (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // DESCRIPTOR
  input  logic                frame_valid,
  output logic                frame_ready,
  input  logic                frame_slot,
  input  logic                frame_discard,
  input  logic [8:0]          frame_src_words,
  input  logic [1:0]          frame_pi_mode,
  input  logic                frame_sector_4k,
  input  logic                frame_check_guard,
  input  logic                frame_check_app,
  input  logic                frame_check_ref,
  input  logic [15:0]         frame_app_tag,
  input  logic [15:0]         frame_sector_index,
  input  logic [8:0]          frame_data_word,
  input  logic [31:0]         frame_ref_tag,
  input  logic [15:0]         frame_crc_seed,
  input  logic                frame_first,
  input  logic                frame_last,
  input  logic [191:0]        frame_header,
  input  logic                abort,
  input  logic [1:0][2:0]     slot_shift,         // offset b of each slot, stable once released

  // STATUS
  output logic                sof_sent,
  output logic                slot_free,
  output logic                rows_read,
  output logic                done_valid,
  output logic                done_abort,
  output logic [2:0]          done_checks,
  output logic [15:0]         done_sector_index,
  output logic [8:0]          done_data_word,
  output logic [15:0]         done_crc,
  output logic [15:0]         done_fail_sector,
  output logic [31:0]         done_fail_ref,

  // STAGING READ
  output logic [3:0]          rd_en,
  output logic [3:0][6:0]     rd_addr,
  input  logic [3:0][63:0]    rd_data,

  // PORT
  output logic [63:0]         tx_data,
  output logic [7:0]          tx_ctrl,
  output logic                tx_valid,
  input  logic                tx_ready);

  // STAGE CLOCKS
  // The raw ready reaches nothing but these enables. Reset opens them so that
  // the stage registers clear while the port is not ready.
  logic stage_enable;
  logic e0_clk;
  logic e1_clk;
  logic e2_clk;

  assign stage_enable = tx_ready || rst;

  clock_gate u_gate_e0 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (e0_clk));

  clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk));

  clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (e2_clk));

  // DESCRIPTOR
  logic         accept;
  logic         busy;
  logic         discard;
  logic         frame_toggle;
  logic         abort_held;
  logic         first;
  logic         last;
  logic [191:0] header;
  logic [15:0]  app_tag;
  logic [31:0]  ref_tag;
  logic [15:0]  sector_index;
  logic [15:0]  crc_seed;
  logic         check_guard;
  logic         check_app;
  logic         check_ref;
  logic         slot;
  logic [2:0]   shift;
  logic [8:0]   src_words;
  logic [1:0]   mode;
  logic         sector_4k;
  logic [8:0]   data_word;
  logic         load;

  assign frame_ready = !busy && !abort_held && !rst;
  assign accept = frame_valid && frame_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      discard <= frame_discard;
      first <= frame_first;
      last <= frame_last;
      header <= frame_header;
      app_tag <= frame_app_tag;
      ref_tag <= frame_ref_tag;
      sector_index <= frame_sector_index;
      crc_seed <= frame_crc_seed;
      check_guard <= frame_check_guard && frame_pi_mode[1];
      check_app <= frame_check_app && frame_pi_mode[1];
      check_ref <= frame_check_ref && frame_pi_mode[1];
      slot <= frame_slot;
      shift <= slot_shift[frame_slot];
      src_words <= frame_src_words;
      mode <= frame_pi_mode;
      sector_4k <= frame_sector_4k;
      data_word <= frame_data_word;
    end
  end

  // The read starts a cycle after the descriptor is taken, from the copy
  // above, so the descriptor ports only load registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= accept && !frame_discard;
    end
  end

  // FRAME CONTROL
  // A frame ends when its EOF leaves, at once when it is discarded, or on an
  // abort before its SOF entered E2. Such an abort flips the frame toggle
  // back, because the framer never took that frame. An abort holds until the
  // frame ends, because the framer takes it only at an E2 edge, which a port
  // that is not ready holds off.
  logic started_toggle;
  logic started;
  logic start;
  logic run;
  logic sof_word;
  logic eof_word;
  logic closed_abort;
  logic advance_toggle;
  logic advance_seen;
  logic advanced;
  logic sof_word_seen;
  logic eof_word_seen;
  logic eof_taken;
  logic early_abort;
  logic frame_end;
  logic freed;
  logic free_now;
  logic head_valid;
  logic reading;
  logic launch_ready;
  logic stop;
  logic failed;

  assign started = started_toggle == frame_toggle;
  assign advanced = advance_toggle != advance_seen;
  assign eof_taken = advanced && eof_word_seen;
  assign early_abort = abort_held && !discard && !started;
  assign frame_end = busy && (discard || eof_taken || early_abort);
  assign launch_ready = busy && !discard && head_valid;
  assign stop = abort_held || (failed && started);
  assign free_now = busy && !freed && ((!reading && !load) || frame_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      frame_toggle <= 1'b0;
      abort_held <= 1'b0;
      advance_seen <= 1'b0;
      sof_word_seen <= 1'b0;
      eof_word_seen <= 1'b0;
      freed <= 1'b1;
    end else begin
      abort_held <= abort || (abort_held && busy && !frame_end);
      advance_seen <= advance_toggle;
      sof_word_seen <= sof_word;
      eof_word_seen <= eof_word;
      if (accept) begin
        busy <= 1'b1;
        freed <= 1'b0;
        if (!frame_discard) begin
          frame_toggle <= !frame_toggle;
        end
      end else begin
        if (frame_end) begin
          busy <= 1'b0;
        end
        if (early_abort) begin
          frame_toggle <= !frame_toggle;
        end
        if (free_now) begin
          freed <= 1'b1;
        end
      end
    end
  end

  // STATUS TO THE SCHEDULER
  always_ff @(posedge clk) begin
    if (rst) begin
      sof_sent <= 1'b0;
      slot_free <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      sof_sent <= advanced && sof_word_seen;
      slot_free <= free_now;
      done_valid <= frame_end;
    end
  end

  logic [15:0] guard;
  logic [2:0]  fail_checks;
  logic [15:0] fail_sector;
  logic [31:0] fail_ref;
  logic [15:0] end_sector_index;
  logic [8:0]  end_data_word;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      done_abort <= !discard && (!started || closed_abort);
      done_checks <= (discard || !started) ? 3'd0 : fail_checks;
      done_sector_index <= end_sector_index;
      done_data_word <= end_data_word;
      done_crc <= end_data_word == 9'd0 ? 16'd0 : guard;
      done_fail_sector <= fail_sector;
      done_fail_ref <= fail_ref;
    end
  end

  // READ AND E0
  logic        e0_valid;
  logic        e0_fold;
  logic        e0_mark;
  logic        e0_tuple;
  logic        e0_tuple_side;
  logic        e0_sector_start;
  logic        e0_last;
  logic [63:0] e0_data;
  logic [63:0] e0_side;

  engine_prefetch u_prefetch (
    .clk                (clk),
    .stage_clk          (e0_clk),
    .rst                (rst),
    .load               (load),
    .slot               (slot),
    .shift              (shift),
    .src_words          (src_words),
    .mode               (mode),
    .sector_4k          (sector_4k),
    .first_sector       (sector_index),
    .first_word         (data_word),
    .stop               (stop),
    .flush              (frame_end),
    .run                (run),
    .head_valid         (head_valid),
    .reading            (reading),
    .rows_read          (rows_read),
    .end_sector_index   (end_sector_index),
    .end_data_word      (end_data_word),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .e0_valid           (e0_valid),
    .e0_fold            (e0_fold),
    .e0_mark            (e0_mark),
    .e0_tuple           (e0_tuple),
    .e0_tuple_side      (e0_tuple_side),
    .e0_sector_start    (e0_sector_start),
    .e0_last            (e0_last),
    .e0_data            (e0_data),
    .e0_side            (e0_side));

  // E1
  logic [63:0] e1_word;
  logic        e1_last;
  logic        check_fail;

  pi_unit u_pi (
    .clk             (e1_clk),
    .rst             (rst),
    .init            (start),
    .crc_seed        (crc_seed),
    .ref_tag         (ref_tag),
    .sector_index    (sector_index),
    .app_tag         (app_tag),
    .check_guard     (check_guard),
    .check_app       (check_app),
    .check_ref       (check_ref),
    .e0_valid        (e0_valid),
    .e0_fold         (e0_fold),
    .e0_mark         (e0_mark),
    .e0_tuple        (e0_tuple),
    .e0_tuple_side   (e0_tuple_side),
    .e0_sector_start (e0_sector_start),
    .e0_last         (e0_last),
    .e0_data         (e0_data),
    .e0_side         (e0_side),
    .e1_word         (e1_word),
    .e1_last         (e1_last),
    .check_fail      (check_fail),
    .guard           (guard),
    .failed          (failed),
    .fail_checks     (fail_checks),
    .fail_sector     (fail_sector),
    .fail_ref        (fail_ref));

  // E2
  framer u_framer (
    .clk            (e2_clk),
    .rst            (rst),
    .launch_ready   (launch_ready),
    .frame_toggle   (frame_toggle),
    .abort          (abort_held),
    .first          (first),
    .last           (last),
    .header         (header),
    .e1_word        (e1_word),
    .e1_last        (e1_last),
    .check_fail     (check_fail),
    .start          (start),
    .run            (run),
    .started_toggle (started_toggle),
    .sof_word       (sof_word),
    .eof_word       (eof_word),
    .closed_abort   (closed_abort),
    .advance_toggle (advance_toggle),
    .tx_data        (tx_data),
    .tx_ctrl        (tx_ctrl),
    .tx_valid       (tx_valid));

endmodule

// Fibre Channel target read-data sender with T10 protection information.
module fctx #(
  parameter int ENGINES = 4
) (
  input  logic         link_clk,
  input  logic         fab_clk,
  input  logic         scan_clk,
  input  logic         link_rst_n,
  input  logic         fab_rst_n,

  output logic [63:0]  fc0_tx_data,
  output logic [7:0]   fc0_tx_ctrl,
  output logic         fc0_tx_valid,
  input  logic         fc0_tx_ready,
  input  logic         fc0_tx_credit,
  output logic [63:0]  fc1_tx_data,
  output logic [7:0]   fc1_tx_ctrl,
  output logic         fc1_tx_valid,
  input  logic         fc1_tx_ready,
  input  logic         fc1_tx_credit,
  output logic [63:0]  fc2_tx_data,
  output logic [7:0]   fc2_tx_ctrl,
  output logic         fc2_tx_valid,
  input  logic         fc2_tx_ready,
  input  logic         fc2_tx_credit,
  output logic [63:0]  fc3_tx_data,
  output logic [7:0]   fc3_tx_ctrl,
  output logic         fc3_tx_valid,
  input  logic         fc3_tx_ready,
  input  logic         fc3_tx_credit,

  input  logic         fabric_in_valid,
  output logic         fabric_in_ready,
  input  logic [1:0]   fabric_in_kind,
  input  logic [7:0]   fabric_in_tag,
  input  logic [6:0]   fabric_in_beat,
  input  logic [255:0] fabric_in_data,
  output logic         fabric_out_valid,
  output logic [127:0] fabric_out_data,
  input  logic         fabric_out_ready,

  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         test_capture_link,
  input  logic         test_capture_fab
);

  localparam int E     = ENGINES;
  localparam int SLOTS = 2 * ENGINES;

  // Chains are stitched after placement
  assign scan_out = 32'd0;

  // ---------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------

  logic link_occ;
  logic fab_occ;
  logic link_rst;
  logic link_rst_late;
  logic fab_rst_in_link;
  logic link_xrst;
  logic link_xrst_late;
  logic fab_rst;
  logic fab_rst_late;
  logic link_rst_in_fab;
  logic fab_xrst;
  logic fab_xrst_late;

  clock_controller u_link_ctl (
    .parent_clk      (link_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (test_capture_link),
    .occ_clk         (link_occ)
  );

  clock_controller u_fab_ctl (
    .parent_clk      (fab_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .capture_trigger (test_capture_fab),
    .occ_clk         (fab_occ)
  );

  reset_sync u_link_reset (
    .clk            (link_occ),
    .raw_rst_n      (link_rst_n),
    .other_rst_n    (fab_rst_n),
    .test_mode      (test_mode),
    .own_rst        (link_rst),
    .own_rst_late   (link_rst_late),
    .other_rst_seen (fab_rst_in_link)
  );

  reset_sync u_fab_reset (
    .clk            (fab_occ),
    .raw_rst_n      (fab_rst_n),
    .other_rst_n    (link_rst_n),
    .test_mode      (test_mode),
    .own_rst        (fab_rst),
    .own_rst_late   (fab_rst_late),
    .other_rst_seen (link_rst_in_fab)
  );

  assign link_xrst      = link_rst | fab_rst_in_link;
  assign fab_xrst       = fab_rst | link_rst_in_fab;
  assign link_xrst_late = link_rst_late | fab_rst_in_link;
  assign fab_xrst_late  = fab_rst_late | link_rst_in_fab;

  // ---------------------------------------------------------------------
  // FAB DOMAIN
  // ---------------------------------------------------------------------

  logic                          cfg_valid;
  logic                          cfg_ready;
  logic [7:0]                    cfg_opcode;
  logic [23:0]                   cfg_addr;
  logic [31:0]                   cfg_cookie;
  logic [63:0]                   cfg_wdata;
  logic                          flushing;
  logic [SLOTS-1:0]              slot_wait;
  logic [SLOTS-1:0][7:0]         slot_exchange;
  logic [SLOTS-1:0][31:0]        slot_offset;
  logic [SLOTS-1:0][11:0]        slot_length;
  logic [SLOTS-1:0][5:0]         slot_bytes;
  logic [SLOTS-1:0][2:0]         slot_shift;
  logic [SLOTS-1:0]              slot_split;
  logic [SLOTS-1:0]              shift_set;
  logic [2:0]                    shift_value;
  logic [11:0]                   req_frame_length;
  logic [1:0]                    req_part;
  logic                          cancel_valid;
  logic [2:0]                    cancel_engine;
  logic                          cancel_slot;
  logic [E-1:0][3:0]             stage_wr_en;
  logic [E-1:0][3:0][6:0]        stage_wr_addr;
  logic [E-1:0][3:0][63:0]       stage_wr_data;
  logic [E-1:0][3:0][7:0]        stage_wr_mask;
  logic [47:0]                   drops;
  logic                          err_valid;
  logic [7:0]                    err_code;
  logic [31:0]                   err_detail;
  logic                          req_valid;
  logic [2:0]                    req_engine;
  logic                          req_slot;
  logic [7:0]                    req_exchange;
  logic [31:0]                   req_offset;
  logic [E-1:0][1:0]             release_gray;

  fabric_intake #(
    .ENGINES (ENGINES)
  ) u_intake (
    .clk             (fab_occ),
    .rst             (fab_rst),
    .xrst            (fab_xrst),
    .scan_en         (scan_en),
    .fabric_in_valid (fabric_in_valid),
    .fabric_in_ready (fabric_in_ready),
    .fabric_in_kind  (fabric_in_kind),
    .fabric_in_tag   (fabric_in_tag),
    .fabric_in_beat  (fabric_in_beat),
    .fabric_in_data  (fabric_in_data),
    .flushing        (flushing),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_opcode      (cfg_opcode),
    .cfg_addr        (cfg_addr),
    .cfg_cookie      (cfg_cookie),
    .cfg_wdata       (cfg_wdata),
    .slot_wait       (slot_wait),
    .slot_exchange   (slot_exchange),
    .slot_offset     (slot_offset),
    .slot_length     (slot_length),
    .slot_shift      (slot_shift),
    .slot_split      (slot_split),
    .slot_bytes      (slot_bytes),
    .shift_set       (shift_set),
    .shift_value     (shift_value),
    .cancel_valid    (cancel_valid),
    .cancel_engine   (cancel_engine),
    .cancel_slot     (cancel_slot),
    .stage_wr_en     (stage_wr_en),
    .stage_wr_addr   (stage_wr_addr),
    .stage_wr_data   (stage_wr_data),
    .stage_wr_mask   (stage_wr_mask),
    .drops           (drops),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_detail      (err_detail)
  );

  reorder_tracker #(
    .ENGINES (ENGINES)
  ) u_tracker (
    .clk           (fab_occ),
    .xrst          (fab_xrst),
    .xrst_late     (fab_xrst_late),
    .req_valid     (req_valid),
    .req_engine    (req_engine),
    .req_slot      (req_slot),
    .req_exchange  (req_exchange),
    .req_offset    (req_offset),
    .req_frame_length (req_frame_length),
    .req_part      (req_part),
    .cancel_valid  (cancel_valid),
    .cancel_engine (cancel_engine),
    .cancel_slot   (cancel_slot),
    .shift_set     (shift_set),
    .shift_value   (shift_value),
    .slot_shift    (slot_shift),
    .slot_bytes    (slot_bytes),
    .slot_wait     (slot_wait),
    .slot_exchange (slot_exchange),
    .slot_offset   (slot_offset),
    .slot_length   (slot_length),
    .slot_split    (slot_split),
    .release_gray  (release_gray)
  );

  // ---------------------------------------------------------------------
  // CONFIGURATION AND MESSAGES
  // ---------------------------------------------------------------------

  logic [3:0][23:0]              port_sid;
  logic [3:0][11:0]              port_frame;
  logic [3:0][7:0]               port_login;
  logic [3:0]                    credit_load;
  logic [3:0][7:0]               port_credit;
  logic [3:0][15:0]              port_sent;
  logic                          cfg_req_valid;
  logic                          cfg_req_ready;
  logic                          cfg_req_write;
  logic                          cfg_req_space;
  logic [7:0]                    cfg_req_exchange;
  logic [1:0]                    cfg_req_word;
  logic [63:0]                   cfg_req_wdata;
  logic                          cfg_rsp_valid;
  logic [63:0]                   cfg_rsp_data;
  logic                          ack_valid;
  logic [7:0]                    ack_exchange;
  logic                          msg_valid;
  logic [127:0]                  msg_data;
  logic                          msg_ready;

  config_regs u_config (
    .fab_clk          (fab_occ),
    .fab_rst          (fab_rst),
    .link_rst_in_fab  (link_rst_in_fab),
    .fab_xrst         (fab_xrst),
    .fab_xrst_late    (fab_xrst_late),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_opcode       (cfg_opcode),
    .cfg_addr         (cfg_addr),
    .cfg_cookie       (cfg_cookie),
    .cfg_wdata        (cfg_wdata),
    .flushing         (flushing),
    .drops            (drops),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .err_detail       (err_detail),
    .fabric_out_valid (fabric_out_valid),
    .fabric_out_data  (fabric_out_data),
    .fabric_out_ready (fabric_out_ready),
    .req_valid        (req_valid),
    .req_engine       (req_engine),
    .req_slot         (req_slot),
    .req_exchange     (req_exchange),
    .req_offset       (req_offset),
    .req_frame_length (req_frame_length),
    .req_part         (req_part),
    .cancel_valid     (cancel_valid),
    .cancel_engine    (cancel_engine),
    .cancel_slot      (cancel_slot),
    .link_clk         (link_occ),
    .link_rst         (link_rst),
    .link_xrst        (link_xrst),
    .link_xrst_late   (link_xrst_late),
    .port_sid         (port_sid),
    .port_frame       (port_frame),
    .port_login       (port_login),
    .credit_load      (credit_load),
    .port_credit      (port_credit),
    .port_sent        (port_sent),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_space    (cfg_req_space),
    .cfg_req_exchange (cfg_req_exchange),
    .cfg_req_word     (cfg_req_word),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .ack_valid        (ack_valid),
    .ack_exchange     (ack_exchange),
    .msg_valid        (msg_valid),
    .msg_data         (msg_data),
    .msg_ready        (msg_ready)
  );

  // ---------------------------------------------------------------------
  // LINK DOMAIN
  // ---------------------------------------------------------------------

  logic [E-1:0][1:0]             release_gray_link;
  logic [E-1:0]                  frame_valid;
  logic [E-1:0]                  frame_ready;
  logic [E-1:0]                  frame_slot;
  logic [E-1:0]                  frame_discard;
  logic [E-1:0][8:0]             frame_src_words;
  logic [E-1:0][1:0]             frame_pi_mode;
  logic [E-1:0]                  frame_sector_4k;
  logic [E-1:0]                  frame_check_guard;
  logic [E-1:0]                  frame_check_app;
  logic [E-1:0]                  frame_check_ref;
  logic [E-1:0][15:0]            frame_app_tag;
  logic [E-1:0][15:0]            frame_sector_index;
  logic [E-1:0][8:0]             frame_data_word;
  logic [E-1:0][31:0]            frame_ref_tag;
  logic [E-1:0][15:0]            frame_crc_seed;
  logic [E-1:0]                  frame_first;
  logic [E-1:0]                  frame_last;
  logic [E-1:0][191:0]           frame_header;
  logic [E-1:0]                  sof_sent;
  logic [E-1:0]                  slot_free;
  logic [E-1:0]                  rows_read;
  logic [E-1:0]                  done_valid;
  logic [E-1:0]                  done_abort;
  logic [E-1:0][2:0]             done_checks;
  logic [E-1:0][15:0]            done_sector_index;
  logic [E-1:0][8:0]             done_data_word;
  logic [E-1:0][15:0]            done_crc;
  logic [E-1:0][15:0]            done_fail_sector;
  logic [E-1:0][31:0]            done_fail_ref;
  logic [E-1:0]                  abort;
  logic [E-1:0][63:0]            engine_tx_data;
  logic [E-1:0][7:0]             engine_tx_ctrl;
  logic [E-1:0]                  engine_tx_valid;
  logic [E-1:0]                  engine_tx_ready;
  logic [3:0][63:0]              fc_tx_data;
  logic [3:0][7:0]               fc_tx_ctrl;
  logic [3:0]                    fc_tx_valid;

  scheduler #(
    .ENGINES (ENGINES)
  ) u_sched (
    .clk                (link_occ),
    .rst                (link_rst),
    .fab_reset          (fab_rst_in_link),
    .scan_en            (scan_en),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_space      (cfg_req_space),
    .cfg_req_exchange   (cfg_req_exchange),
    .cfg_req_word       (cfg_req_word),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .port_sid           (port_sid),
    .port_frame         (port_frame),
    .port_login         (port_login),
    .credit_load        (credit_load),
    .port_credit        (port_credit),
    .port_sent          (port_sent),
    .ack_valid          (ack_valid),
    .ack_exchange       (ack_exchange),
    .msg_valid          (msg_valid),
    .msg_data           (msg_data),
    .msg_ready          (msg_ready),
    .release_gray       (release_gray_link),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_slot         (frame_slot),
    .frame_discard      (frame_discard),
    .frame_src_words    (frame_src_words),
    .frame_pi_mode      (frame_pi_mode),
    .frame_sector_4k    (frame_sector_4k),
    .frame_check_guard  (frame_check_guard),
    .frame_check_app    (frame_check_app),
    .frame_check_ref    (frame_check_ref),
    .frame_app_tag      (frame_app_tag),
    .frame_sector_index (frame_sector_index),
    .frame_data_word    (frame_data_word),
    .frame_ref_tag      (frame_ref_tag),
    .frame_crc_seed     (frame_crc_seed),
    .frame_first        (frame_first),
    .frame_last         (frame_last),
    .frame_header       (frame_header),
    .sof_sent           (sof_sent),
    .slot_free          (slot_free),
    .rows_read          (rows_read),
    .done_valid         (done_valid),
    .done_abort         (done_abort),
    .done_checks        (done_checks),
    .done_sector_index  (done_sector_index),
    .done_data_word     (done_data_word),
    .done_crc           (done_crc),
    .done_fail_sector   (done_fail_sector),
    .done_fail_ref      (done_fail_ref),
    .abort              (abort),
    .engine_tx_data     (engine_tx_data),
    .engine_tx_ctrl     (engine_tx_ctrl),
    .engine_tx_valid    (engine_tx_valid),
    .engine_tx_ready    (engine_tx_ready),
    .fc_tx_data         (fc_tx_data),
    .fc_tx_ctrl         (fc_tx_ctrl),
    .fc_tx_valid        (fc_tx_valid),
    .fc_tx_ready        ({fc3_tx_ready, fc2_tx_ready, fc1_tx_ready, fc0_tx_ready}),
    .fc_tx_credit       ({fc3_tx_credit, fc2_tx_credit, fc1_tx_credit, fc0_tx_credit})
  );

  // FC-1 PORTS
  assign fc0_tx_data  = fc_tx_data[0];
  assign fc0_tx_ctrl  = fc_tx_ctrl[0];
  assign fc0_tx_valid = fc_tx_valid[0];
  assign fc1_tx_data  = fc_tx_data[1];
  assign fc1_tx_ctrl  = fc_tx_ctrl[1];
  assign fc1_tx_valid = fc_tx_valid[1];
  assign fc2_tx_data  = fc_tx_data[2];
  assign fc2_tx_ctrl  = fc_tx_ctrl[2];
  assign fc2_tx_valid = fc_tx_valid[2];
  assign fc3_tx_data  = fc_tx_data[3];
  assign fc3_tx_ctrl  = fc_tx_ctrl[3];
  assign fc3_tx_valid = fc_tx_valid[3];

  // ---------------------------------------------------------------------
  // ENGINES AND STAGING
  // ---------------------------------------------------------------------

  for (genvar e = 0; e < E; e++) begin : gen_engine
    logic [3:0]       rd_en;
    logic [3:0][6:0]  rd_addr;
    logic [3:0][63:0] rd_data;

    // RELEASE POINTER CROSSING
    for (genvar i = 0; i < 2; i++) begin : gen_release
      sync_cell u_release_sync (
        .clk (link_occ),
        .rst (link_xrst),
        .d   (release_gray[e][i]),
        .q   (release_gray_link[e][i])
      );
    end

    // A fab reset reaches the engine as abort, so that its frame ends with EOFa
    frame_engine u_engine (
      .clk                (link_occ),
      .rst                (link_rst),
      .scan_en            (scan_en),
      .frame_valid        (frame_valid[e]),
      .frame_ready        (frame_ready[e]),
      .frame_slot         (frame_slot[e]),
      .frame_discard      (frame_discard[e]),
      .frame_src_words    (frame_src_words[e]),
      .frame_pi_mode      (frame_pi_mode[e]),
      .frame_sector_4k    (frame_sector_4k[e]),
      .frame_check_guard  (frame_check_guard[e]),
      .frame_check_app    (frame_check_app[e]),
      .frame_check_ref    (frame_check_ref[e]),
      .frame_app_tag      (frame_app_tag[e]),
      .frame_sector_index (frame_sector_index[e]),
      .frame_data_word    (frame_data_word[e]),
      .frame_ref_tag      (frame_ref_tag[e]),
      .frame_crc_seed     (frame_crc_seed[e]),
      .frame_first        (frame_first[e]),
      .frame_last         (frame_last[e]),
      .frame_header       (frame_header[e]),
      .sof_sent           (sof_sent[e]),
      .slot_free          (slot_free[e]),
      .rows_read          (rows_read[e]),
      .done_valid         (done_valid[e]),
      .done_abort         (done_abort[e]),
      .done_checks        (done_checks[e]),
      .done_sector_index  (done_sector_index[e]),
      .done_data_word     (done_data_word[e]),
      .done_crc           (done_crc[e]),
      .done_fail_sector   (done_fail_sector[e]),
      .done_fail_ref      (done_fail_ref[e]),
      .abort              (abort[e]),
      .slot_shift         (slot_shift[2*e +: 2]),
      .rd_en              (rd_en),
      .rd_addr            (rd_addr),
      .rd_data            (rd_data),
      .tx_data            (engine_tx_data[e]),
      .tx_ctrl            (engine_tx_ctrl[e]),
      .tx_valid           (engine_tx_valid[e]),
      .tx_ready           (engine_tx_ready[e])
    );

    for (genvar b = 0; b < 4; b++) begin : gen_bank
      staging_ram u_stage (
        .wr_clk  (fab_occ),
        .wr_en   (stage_wr_en[e][b]),
        .wr_addr (stage_wr_addr[e][b]),
        .wr_data (stage_wr_data[e][b]),
        .wr_mask (stage_wr_mask[e][b]),
        .rd_clk  (link_occ),
        .rd_en   (rd_en[b]),
        .rd_addr (rd_addr[b]),
        .rd_data (rd_data[b]),
        .scan_en (scan_en)
      );
    end
  end

endmodule

// Configuration registers and the fabric message path across the two clock domains.
module config_regs (
  // fab domain
  input  logic               fab_clk,
  input  logic               fab_rst,
  input  logic               link_rst_in_fab,
  input  logic               fab_xrst,
  input  logic               fab_xrst_late,
  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic [7:0]         cfg_opcode,
  input  logic [23:0]        cfg_addr,
  input  logic [31:0]        cfg_cookie,
  input  logic [63:0]        cfg_wdata,
  output logic               flushing,
  input  logic [47:0]        drops,
  input  logic               err_valid,
  input  logic [7:0]         err_code,
  input  logic [31:0]        err_detail,
  output logic               fabric_out_valid,
  output logic [127:0]       fabric_out_data,
  input  logic               fabric_out_ready,
  output logic               req_valid,
  output logic [2:0]         req_engine,
  output logic               req_slot,
  output logic [7:0]         req_exchange,
  output logic [31:0]        req_offset,
  output logic [11:0]        req_frame_length,
  output logic [1:0]         req_part,
  output logic               cancel_valid,
  output logic [2:0]         cancel_engine,
  output logic               cancel_slot,
  // link domain
  input  logic               link_clk,
  input  logic               link_rst,
  input  logic               link_xrst,
  input  logic               link_xrst_late,
  output logic [3:0][23:0]   port_sid,
  output logic [3:0][11:0]   port_frame,
  output logic [3:0][7:0]    port_login,
  output logic [3:0]         credit_load,
  input  logic [3:0][7:0]    port_credit,
  input  logic [3:0][15:0]   port_sent,
  output logic               cfg_req_valid,
  input  logic               cfg_req_ready,
  output logic               cfg_req_write,
  output logic               cfg_req_space,
  output logic [7:0]         cfg_req_exchange,
  output logic [1:0]         cfg_req_word,
  output logic [63:0]        cfg_req_wdata,
  input  logic               cfg_rsp_valid,
  input  logic [63:0]        cfg_rsp_data,
  output logic               ack_valid,
  output logic [7:0]         ack_exchange,
  input  logic               msg_valid,
  input  logic [127:0]       msg_data,
  output logic               msg_ready
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ  = 2'd2;

  localparam logic [3:0] TYPE_FRAME_REQUEST = 4'd1;
  localparam logic [3:0] TYPE_DONE          = 4'd2;
  localparam logic [3:0] TYPE_PI_ERROR      = 4'd3;
  localparam logic [3:0] TYPE_STOPPED       = 4'd4;
  localparam logic [3:0] TYPE_READ_DATA     = 4'd5;
  localparam logic [3:0] TYPE_RESET         = 4'd6;
  localparam logic [3:0] TYPE_ERROR         = 4'd7;
  localparam logic [3:0] TYPE_FRAME_CANCEL  = 4'd8;

  localparam int CFG_WIDTH = 90;
  localparam int RSP_WIDTH = 120;

  // ---------------------------------------------------------------------
  // FAB DOMAIN
  // ---------------------------------------------------------------------

  logic                 cfg_fifo_wr_valid;
  logic                 cfg_fifo_wr_ready;
  logic [CFG_WIDTH-1:0] cfg_fifo_wr_data;
  logic                 msg_fifo_rd_valid;
  logic                 msg_fifo_rd_ready;
  logic [127:0]         msg_fifo_rd_data;
  logic                 rsp_fifo_rd_valid;
  logic                 rsp_fifo_rd_ready;
  logic [RSP_WIDTH-1:0] rsp_fifo_rd_data;

  logic                 cfg_is_access;
  logic                 cfg_is_local;
  logic                 cfg_is_flush;
  logic                 cfg_take;
  logic                 cfg_forward;
  logic                 cfg_local_read;
  logic                 cfg_flush_write;
  logic [15:0]          write_drops;

  logic                 reset_pending;
  logic                 reset_link_seen;
  logic                 reset_fab_seen;

  logic                 local_valid;
  logic [23:0]          local_addr;
  logic [31:0]          local_cookie;
  logic [63:0]          local_drops;

  logic [39:0]          error_queue [4];
  logic [2:0]           error_write;
  logic [2:0]           error_read;
  logic                 error_empty;
  logic                 error_full;

  logic                 ack_pending;
  logic [7:0]           ack_pending_exchange;
  logic                 ack_busy;
  logic                 ack_fifo_wr_ready;

  logic                 out_valid;
  logic [127:0]         out_data;
  logic                 out_is_reset;
  logic                 out_is_request;
  logic                 out_is_cancel;
  logic                 out_is_final;
  logic                 out_accept;
  logic                 out_free;
  logic                 head_is_final;

  logic                 load_reset;
  logic                 load_local;
  logic                 load_response;
  logic                 load_error;
  logic                 load_message;
  logic                 load_any;
  logic [127:0]         load_data;

  // CONFIGURATION PACKETS
  assign cfg_is_access  = (cfg_opcode == 8'd1) | (cfg_opcode == 8'd2);
  assign cfg_is_local   = cfg_addr == 24'h000300;
  assign cfg_is_flush   = cfg_opcode == 8'd4;
  assign cfg_local_read = (cfg_opcode == 8'd2) & cfg_is_local;

  // Register writes during a flush are dropped and counted
  assign cfg_flush_write = (cfg_opcode == 8'd1) & flushing;

  // Flush done never waits, so that held messages cannot block it. Packets
  // are held by the configuration FIFO's write reset, which does not change
  // at the first edge of a fab reset, so that a push at that edge is whole.
  always_comb begin
    if (fab_xrst_late) begin
      cfg_ready = 1'b0;
    end else if (cfg_is_flush | ~cfg_is_access | cfg_flush_write) begin
      cfg_ready = 1'b1;
    end else if (cfg_is_local) begin
      cfg_ready = ~local_valid;
    end else begin
      cfg_ready = cfg_fifo_wr_ready;
    end
  end

  assign cfg_take    = cfg_valid & cfg_ready;
  assign cfg_forward = cfg_take & cfg_is_access & ~cfg_is_local & ~cfg_flush_write;

  // CONFIGURATION FIFO WRITE
  // A read carries its cookie in place of the write data
  assign cfg_fifo_wr_valid = cfg_forward;

  always_comb begin
    cfg_fifo_wr_data = {(cfg_opcode == 8'd1) ? KIND_WRITE : KIND_READ, cfg_addr, cfg_wdata};
    if (cfg_opcode != 8'd1) begin
      cfg_fifo_wr_data[31:0] = cfg_cookie;
    end
  end

  // RESET MESSAGE AND FLUSH
  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      reset_pending <= 1'b1;
      flushing      <= 1'b1;
    end else begin
      if (load_reset) begin
        reset_pending <= 1'b0;
      end
      if (cfg_take & cfg_is_flush) begin
        flushing <= 1'b0;
      end
    end
  end

  // The seen bits outlive the reset that sets them and clear only when
  // software has taken the RESET message.
  always_ff @(posedge fab_clk) begin
    if (link_rst_in_fab) begin
      reset_link_seen <= 1'b1;
    end else if (out_accept & out_is_reset) begin
      reset_link_seen <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      reset_fab_seen <= 1'b1;
    end else if (out_accept & out_is_reset) begin
      reset_fab_seen <= 1'b0;
    end
  end

  // WRITES DROPPED DURING A FLUSH
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      write_drops <= '0;
    end else if (cfg_take & cfg_flush_write) begin
      write_drops <= write_drops + 1'b1;
    end
  end

  // LOCAL REGISTER READ
  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      local_valid <= 1'b0;
    end else if (cfg_take & cfg_local_read) begin
      local_valid <= 1'b1;
    end else if (load_local) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (cfg_take & cfg_local_read) begin
      local_addr   <= cfg_addr;
      local_cookie <= cfg_cookie;
      local_drops  <= {write_drops, drops};
    end
  end

  // ERROR QUEUE
  // Errors that find the queue full are dropped, since the intake reports
  // them as pulses without a handshake.
  assign error_empty = error_write == error_read;
  assign error_full  = (error_write[1:0] == error_read[1:0]) & (error_write[2] != error_read[2]);

  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      error_write <= '0;
    end else if (err_valid & ~error_full) begin
      error_write <= error_write + 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (err_valid & ~error_full) begin
      error_queue[error_write[1:0]] <= {err_code, err_detail};
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      error_read <= '0;
    end else if (load_error) begin
      error_read <= error_read + 1'b1;
    end
  end

  // FINAL MESSAGE ACKNOWLEDGE
  // Acknowledges cross in a FIFO of their own. Sharing the configuration FIFO
  // let a full FIFO hold an acknowledge that the message path waits for.
  assign ack_busy = ack_pending | (out_valid & out_is_final);

  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      ack_pending <= 1'b0;
    end else if (out_accept & out_is_final) begin
      ack_pending <= 1'b1;
    end else if (ack_fifo_wr_ready) begin
      ack_pending <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (out_accept & out_is_final) begin
      ack_pending_exchange <= out_data[15:8];
    end
  end

  // FABRIC OUT SELECTION
  assign out_accept    = fabric_out_valid & fabric_out_ready;
  assign out_free      = ~out_valid | fabric_out_ready;
  assign head_is_final = (msg_fifo_rd_data[3:0] == TYPE_DONE) | (msg_fifo_rd_data[3:0] == TYPE_PI_ERROR) | (msg_fifo_rd_data[3:0] == TYPE_STOPPED);

  // RESET goes first. Outside a flush the message FIFO keeps the link side's
  // order, errors go ahead of a final message at its head, and read data goes
  // last. During a flush only read data leaves.
  always_comb begin
    load_reset    = 1'b0;
    load_local    = 1'b0;
    load_response = 1'b0;
    load_error    = 1'b0;
    load_message  = 1'b0;
    if (~fab_xrst & out_free) begin
      if (reset_pending) begin
        load_reset = 1'b1;
      end else if (~flushing & msg_fifo_rd_valid & ~head_is_final) begin
        load_message = 1'b1;
      end else if (~flushing & ~error_empty) begin
        load_error = 1'b1;
      end else if (~flushing & msg_fifo_rd_valid & ~ack_busy) begin
        load_message = 1'b1;
      end else if (local_valid) begin
        load_local = 1'b1;
      end else if (rsp_fifo_rd_valid) begin
        load_response = 1'b1;
      end
    end
  end

  assign load_any          = load_reset | load_local | load_response | load_error | load_message;
  assign msg_fifo_rd_ready = load_message;
  assign rsp_fifo_rd_ready = load_response;

  always_comb begin
    if (load_reset) begin
      load_data = {118'd0, reset_fab_seen, reset_link_seen, 4'd0, TYPE_RESET};
    end else if (load_local) begin
      load_data = {local_drops, local_cookie, local_addr, 4'd0, TYPE_READ_DATA};
    end else if (load_response) begin
      load_data = {rsp_fifo_rd_data, 4'd0, TYPE_READ_DATA};
    end else if (load_error) begin
      load_data = {64'd0, error_queue[error_read[1:0]][31:0], 16'd0, error_queue[error_read[1:0]][39:32], 4'd0, TYPE_ERROR};
    end else begin
      load_data = msg_fifo_rd_data;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_any;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (load_any) begin
      out_data       <= load_data;
      out_is_reset   <= load_reset;
      out_is_request <= load_message & (msg_fifo_rd_data[3:0] == TYPE_FRAME_REQUEST);
      out_is_cancel  <= load_message & (msg_fifo_rd_data[3:0] == TYPE_FRAME_CANCEL);
      out_is_final   <= load_message & head_is_final;
    end
  end

  assign fabric_out_valid = out_valid;
  assign fabric_out_data  = out_data;

  // FRAME REQUEST TO THE TRACKER
  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= out_accept & out_is_request;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (out_accept & out_is_request) begin
      req_engine   <= out_data[19:17];
      req_slot     <= out_data[16];
      req_exchange <= out_data[15:8];
      req_offset   <= out_data[63:32];
      req_frame_length <= out_data[91:80];
      req_part     <= out_data[97:96];
    end
  end

  // FRAME CANCEL TO THE TRACKER
  // The slot stops waiting when the DMA takes the cancel, as the request took effect when taken.
  always_ff @(posedge fab_clk) begin
    if (fab_xrst) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= out_accept & out_is_cancel;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (out_accept & out_is_cancel) begin
      cancel_engine <= out_data[19:17];
      cancel_slot   <= out_data[16];
    end
  end

  // LINK SEQUENCER STATE
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t       state;
  logic [1:0]   entry_kind;
  logic [23:0]  entry_addr;
  logic [63:0]  entry_data;
  logic         entry_port_space;
  logic         entry_context_space;
  logic         entry_exchange_space;
  logic [1:0]   entry_port;
  logic [2:0]   entry_register;
  logic [63:0]  port_read_data;
  logic [63:0]  response_data;
  logic         take_entry;

  // ---------------------------------------------------------------------
  // CROSSING FIFOS
  // ---------------------------------------------------------------------

  logic                 cfg_fifo_rd_valid;
  logic                 cfg_fifo_rd_ready;
  logic [CFG_WIDTH-1:0] cfg_fifo_rd_data;
  logic                 rsp_fifo_wr_valid;
  logic                 rsp_fifo_wr_ready;
  logic                 ack_fifo_rd_valid;
  logic [7:0]           ack_fifo_rd_data;

  gray_fifo #(
    .WIDTH (CFG_WIDTH),
    .DEPTH (4)
  ) u_cfg_fifo (
    .wr_clk   (fab_clk),
    .wr_rst   (fab_xrst_late),
    .wr_hold  (fab_xrst),
    .wr_valid (cfg_fifo_wr_valid),
    .wr_ready (cfg_fifo_wr_ready),
    .wr_data  (cfg_fifo_wr_data),
    .rd_clk   (link_clk),
    .rd_rst   (link_xrst),
    .rd_valid (cfg_fifo_rd_valid),
    .rd_ready (cfg_fifo_rd_ready),
    .rd_data  (cfg_fifo_rd_data)
  );

  gray_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_ack_fifo (
    .wr_clk   (fab_clk),
    .wr_rst   (fab_xrst_late),
    .wr_hold  (fab_xrst),
    .wr_valid (ack_pending),
    .wr_ready (ack_fifo_wr_ready),
    .wr_data  (ack_pending_exchange),
    .rd_clk   (link_clk),
    .rd_rst   (link_xrst),
    .rd_valid (ack_fifo_rd_valid),
    .rd_ready (1'b1),
    .rd_data  (ack_fifo_rd_data)
  );

  // Read data has a FIFO of its own, so that it passes messages held by a flush
  gray_fifo #(
    .WIDTH (RSP_WIDTH),
    .DEPTH (2)
  ) u_rsp_fifo (
    .wr_clk   (link_clk),
    .wr_rst   (link_xrst_late),
    .wr_hold  (link_xrst),
    .wr_valid (rsp_fifo_wr_valid),
    .wr_ready (rsp_fifo_wr_ready),
    .wr_data  ({response_data, entry_data[31:0], entry_addr}),
    .rd_clk   (fab_clk),
    .rd_rst   (fab_xrst),
    .rd_valid (rsp_fifo_rd_valid),
    .rd_ready (rsp_fifo_rd_ready),
    .rd_data  (rsp_fifo_rd_data)
  );

  gray_fifo #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_msg_fifo (
    .wr_clk   (link_clk),
    .wr_rst   (link_xrst_late),
    .wr_hold  (link_xrst),
    .wr_valid (msg_valid),
    .wr_ready (msg_ready),
    .wr_data  (msg_data),
    .rd_clk   (fab_clk),
    .rd_rst   (fab_xrst),
    .rd_valid (msg_fifo_rd_valid),
    .rd_ready (msg_fifo_rd_ready),
    .rd_data  (msg_fifo_rd_data)
  );

  // ---------------------------------------------------------------------
  // LINK DOMAIN
  // ---------------------------------------------------------------------


  // The sequencer is cleared by the link reset alone, so that a scheduler
  // access begun before a fab reset is still completed with its response.
  assign take_entry        = (state == STATE_IDLE) & cfg_fifo_rd_valid;
  assign cfg_fifo_rd_ready = state == STATE_IDLE;

  always_ff @(posedge link_clk) begin
    if (take_entry) begin
      entry_kind <= cfg_fifo_rd_data[89:88];
      entry_addr <= cfg_fifo_rd_data[87:64];
      entry_data <= cfg_fifo_rd_data[63:0];
    end
  end

  // ADDRESS DECODE
  assign entry_port_space     = entry_addr[23:8] == 16'h0000;
  assign entry_context_space  = (entry_addr[23:16] == 8'h01) & (entry_addr[15:13] == 3'd0);
  assign entry_exchange_space = (entry_addr[23:16] == 8'h02) & (entry_addr[15:11] == 5'd0);
  assign entry_port           = entry_addr[7:6];
  assign entry_register       = entry_addr[5:3];

  always_comb begin
    port_read_data = 64'd0;
    if (entry_port_space) begin
      case (entry_register)
        3'd0: port_read_data[23:0] = port_sid[entry_port];
        3'd1: port_read_data[11:0] = port_frame[entry_port];
        3'd2: port_read_data[7:0] = port_login[entry_port];
        3'd3: port_read_data[31:0] = {port_sent[entry_port], 8'd0, port_credit[entry_port]};
        default: port_read_data = 64'd0;
      endcase
    end
  end

  // SEQUENCER
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_entry) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (entry_context_space | entry_exchange_space) begin
            state <= STATE_REQUEST;
          end else if (entry_kind == KIND_READ) begin
            state <= STATE_RESPOND;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_REQUEST: begin
          if (cfg_req_ready) begin
            state <= (entry_kind == KIND_READ) ? STATE_WAIT : STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          if (cfg_rsp_valid) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (rsp_fifo_wr_ready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge link_clk) begin
    if ((state == STATE_EXECUTE) & (entry_kind == KIND_READ)) begin
      response_data <= port_read_data;
    end else if ((state == STATE_WAIT) & cfg_rsp_valid) begin
      response_data <= cfg_rsp_data;
    end
  end

  // SCHEDULER REQUESTS
  assign cfg_req_valid    = state == STATE_REQUEST;
  assign cfg_req_write    = entry_kind == KIND_WRITE;
  assign cfg_req_space    = entry_exchange_space;
  assign cfg_req_exchange = entry_exchange_space ? entry_addr[10:3] : entry_addr[12:5];
  assign cfg_req_word     = entry_addr[4:3];
  assign cfg_req_wdata    = entry_data;

  // ACKNOWLEDGES
  always_ff @(posedge link_clk) begin
    if (link_xrst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= ack_fifo_rd_valid;
    end
  end

  always_ff @(posedge link_clk) begin
    if (ack_fifo_rd_valid) begin
      ack_exchange <= ack_fifo_rd_data;
    end
  end

  // PORT REGISTERS
  for (genvar p = 0; p < 4; p++) begin : gen_port
    logic port_write;

    assign port_write = (state == STATE_EXECUTE) & (entry_kind == KIND_WRITE) & entry_port_space & (entry_port == p);

    always_ff @(posedge link_clk) begin
      if (link_rst) begin
        port_sid[p]    <= 24'd0;
        port_frame[p]  <= 12'd2048;
        port_login[p]  <= 8'd0;
        credit_load[p] <= 1'b0;
      end else begin
        credit_load[p] <= port_write & (entry_register == 3'd2);
        if (port_write & (entry_register == 3'd0)) begin
          port_sid[p] <= entry_data[23:0];
        end
        if (port_write & (entry_register == 3'd1)) begin
          port_frame[p] <= entry_data[11:0];
        end
        if (port_write & (entry_register == 3'd2)) begin
          port_login[p] <= entry_data[7:0];
        end
      end
    end
  end

  // READ DATA
  assign rsp_fifo_wr_valid = state == STATE_RESPOND;

endmodule

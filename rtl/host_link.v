// ============================================================================
// host_link.v
// Host port packet engine
// ============================================================================

module host_link (
  input  wire        core_clk,
  input  wire        io_clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // Port stream to and from port_phy, io_clk domain
  input  wire        rx_valid,
  input  wire        rx_frame,
  input  wire [7:0]  rx_byte,
  input  wire        rx_ready,
  output wire        tx_drive,
  output wire        tx_frame,
  output wire [7:0]  tx_byte,
  output wire        port_rst_n,

  // Commands
  output wire        cmd_valid,
  input  wire        cmd_ready,
  output wire [4:0]  cmd_tag,
  output wire [7:0]  cmd_opcode,
  output wire [39:0] cmd_lba,
  output wire [15:0] cmd_count,

  // Write data pull
  input  wire        wreq_valid,
  output wire        wreq_ready,
  input  wire [4:0]  wreq_tag,
  input  wire [1:0]  wreq_sectors,
  output wire        wdata_done,
  output wire        wdata_aborted,

  // Read data push
  input  wire        rreq_valid,
  output wire        rreq_ready,
  input  wire [4:0]  rreq_tag,
  input  wire [1:0]  rreq_sectors,
  output wire        rdata_done,

  // Command status
  input  wire        status_valid,
  output wire        status_ready,
  input  wire [4:0]  status_tag,
  input  wire [7:0]  status_code,

  // Configuration access
  output wire        cfg_valid,
  output wire        cfg_write,
  output wire [7:0]  cfg_addr,
  output wire [31:0] cfg_wdata,
  input  wire        cfg_resp_valid,
  input  wire [31:0] cfg_resp_data,
  output wire        cfg_resp_sent,

  // Port reset
  input  wire        port_reset,
  output wire        port_reset_busy,
  output wire        protocol_error,

  // Staging port B, io_clk domain
  output wire        wr_b_en,
  output wire        wr_b_write,
  output wire [7:0]  wr_b_addr,
  output wire [31:0] wr_b_wdata,
  output wire        rd_b_en,
  output wire        rd_b_write,
  output wire [7:0]  rd_b_addr,
  input  wire [31:0] rd_b_rdata
);

// Packet types
localparam TYPE_CMD      = 8'h10;
localparam TYPE_WDATA    = 8'h11;
localparam TYPE_XFER_RDY = 8'h12;
localparam TYPE_RDATA    = 8'h13;
localparam TYPE_STATUS   = 8'h14;
localparam TYPE_CFG_WR   = 8'h20;
localparam TYPE_CFG_RD   = 8'h21;
localparam TYPE_CFG_RESP = 8'h22;
localparam TYPE_TURN     = 8'hF0;

// Transmit selections
localparam SEND_NONE     = 3'd0;
localparam SEND_CFG_RESP = 3'd1;
localparam SEND_XFER_RDY = 3'd2;
localparam SEND_RDATA    = 3'd3;
localparam SEND_STATUS   = 3'd4;

localparam [2:0] STATUS_PER_HOLD = 3'd4;

// ============================================================================
// Resets
// ============================================================================

wire core_rst_n;
wire io_rst_n;
wire core_port_rst_n;
wire io_port_rst_n;
wire io_hold_rst_n;
wire hold_io;
reg  reset_hold;

reset_sync u_core_reset (
  .clk       (core_clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_rst_n)
);

reset_sync u_io_reset (
  .clk       (io_clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (io_rst_n)
);

// A port reset clears the io_clk, P_rx_clk and core-side handshake logic of
// the port together, and the hold is set while the core is in reset. The
// pads and the capture side take the hold at once, and the core's reset by
// its level as well, so that the port stays quiet even from a start without
// a reset edge. Scan keeps the pin in control.
assign port_rst_n = rst_n & core_rst_n & ~(reset_hold & ~test_mode);

reset_sync u_core_port_reset (
  .clk       (core_clk),
  .rst_n_in  (port_rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_port_rst_n)
);

// The link's io logic takes the hold through a synchronizer, so that its
// reset asserts just after an io_clk edge. Port B of the staging SRAMs, which
// samples that logic, then never sees it change in mid-cycle.
sync_bit #(.RESET_VALUE(1'b1)) u_hold_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (reset_hold),
  .q     (hold_io)
);

assign io_hold_rst_n = rst_n & ~(hold_io & ~test_mode);

reset_sync u_io_port_reset (
  .clk       (io_clk),
  .rst_n_in  (io_hold_rst_n),
  .test_mode (test_mode),
  .rst_n_out (io_port_rst_n)
);

// ----------------------------------------------------------------------------
// Toggles between the domains
// ----------------------------------------------------------------------------

reg  io_alive;
reg  wreq_toggle;
reg  rreq_toggle;
reg  resp_toggle;
reg  wreq_ack_toggle;
reg  rreq_ack_toggle;
reg  resp_ack_toggle;
reg  error_toggle;

// ============================================================================
// Core side
// ============================================================================

// ----------------------------------------------------------------------------
// Port reset handshake
// ----------------------------------------------------------------------------

wire alive_seen;
wire held_seen;
reg  busy_q;

sync_bit #(.RESET_VALUE(1'b0)) u_alive_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (io_alive),
  .q     (alive_seen)
);

sync_bit #(.RESET_VALUE(1'b1)) u_held_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (hold_io),
  .q     (held_seen)
);

// The hold is released once the io side is seen holding it, and the port
// stays busy until the io side has let it go and reports its capture domain
// running again.
always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n) begin
    reset_hold <= 1'b1;
    busy_q     <= 1'b1;
  end else begin
    if (port_reset)
      reset_hold <= 1'b1;
    else if (held_seen)
      reset_hold <= 1'b0;
    busy_q <= port_reset | reset_hold | held_seen | ~alive_seen;
  end
end

assign port_reset_busy = busy_q;

// ----------------------------------------------------------------------------
// Commands from the host
// ----------------------------------------------------------------------------

wire        cmd_fifo_full;
wire        cmd_fifo_push;
wire [68:0] cmd_fifo_in;
wire [68:0] cmd_fifo_out;

cdc_fifo #(.WIDTH(69), .ADDR_BITS(2)) u_cmd_fifo (
  .wr_clk   (io_clk),
  .wr_rst_n (io_port_rst_n),
  .wr_en    (cmd_fifo_push),
  .wr_data  (cmd_fifo_in),
  .wr_full  (cmd_fifo_full),
  .rd_clk   (core_clk),
  .rd_rst_n (core_port_rst_n),
  .rd_valid (cmd_valid),
  .rd_data  (cmd_fifo_out),
  .rd_ready (cmd_ready)
);

assign cmd_tag    = cmd_fifo_out[68:64];
assign cmd_opcode = cmd_fifo_out[63:56];
assign cmd_lba    = cmd_fifo_out[55:16];
assign cmd_count  = cmd_fifo_out[15:0];

// ----------------------------------------------------------------------------
// Configuration requests, one outstanding
// ----------------------------------------------------------------------------

wire        cfg_fifo_full;
wire        cfg_fifo_push;
wire [40:0] cfg_fifo_in;
wire        cfg_fifo_valid;
wire [40:0] cfg_fifo_out;
wire        cfg_take;
reg         cfg_outstanding;
reg         cfg_valid_q;
reg         cfg_write_q;
reg  [7:0]  cfg_addr_q;
reg  [31:0] cfg_wdata_q;
reg         cfg_resp_wait;
reg  [7:0]  resp_addr_hold;
reg  [31:0] resp_data_hold;
wire        resp_ack_seen;
reg         resp_ack_prev;
reg         cfg_resp_sent_q;

// Eight entries, one host hold's limit. The port keeps the token until every
// packet taken here has been answered, so the FIFO is empty when the host
// holds the token again.
cdc_fifo #(.WIDTH(41), .ADDR_BITS(3)) u_cfg_fifo (
  .wr_clk   (io_clk),
  .wr_rst_n (io_port_rst_n),
  .wr_en    (cfg_fifo_push),
  .wr_data  (cfg_fifo_in),
  .wr_full  (cfg_fifo_full),
  .rd_clk   (core_clk),
  .rd_rst_n (core_port_rst_n),
  .rd_valid (cfg_fifo_valid),
  .rd_data  (cfg_fifo_out),
  .rd_ready (cfg_take)
);

assign cfg_take = ~cfg_outstanding;

sync_bit #(.RESET_VALUE(1'b0)) u_resp_ack_sync (
  .clk   (core_clk),
  .rst_n (core_port_rst_n),
  .d     (resp_ack_toggle),
  .q     (resp_ack_seen)
);

always @(posedge core_clk or negedge core_port_rst_n) begin
  if (!core_port_rst_n) begin
    cfg_outstanding <= 1'b0;
    cfg_valid_q     <= 1'b0;
    cfg_write_q     <= 1'b0;
    cfg_addr_q      <= 8'd0;
    cfg_wdata_q     <= 32'd0;
    cfg_resp_wait   <= 1'b0;
    resp_toggle     <= 1'b0;
    resp_addr_hold  <= 8'd0;
    resp_data_hold  <= 32'd0;
    resp_ack_prev   <= 1'b0;
    cfg_resp_sent_q <= 1'b0;
  end else begin
    cfg_valid_q     <= 1'b0;
    cfg_resp_sent_q <= 1'b0;
    resp_ack_prev   <= resp_ack_seen;

    if (cfg_fifo_valid && !cfg_outstanding) begin
      cfg_outstanding <= 1'b1;
      cfg_resp_wait   <= 1'b1;
      cfg_valid_q     <= 1'b1;
      cfg_write_q     <= cfg_fifo_out[40];
      cfg_addr_q      <= cfg_fifo_out[39:32];
      cfg_wdata_q     <= cfg_fifo_out[31:0];
    end

    // Response data is held until the io side has sent it
    if (cfg_resp_valid && cfg_resp_wait) begin
      cfg_resp_wait  <= 1'b0;
      resp_addr_hold <= cfg_addr_q;
      resp_data_hold <= cfg_resp_data;
      resp_toggle    <= ~resp_toggle;
    end

    if (resp_ack_seen != resp_ack_prev) begin
      cfg_outstanding <= 1'b0;
      cfg_resp_sent_q <= 1'b1;
    end
  end
end

assign cfg_valid     = cfg_valid_q;
assign cfg_write     = cfg_write_q;
assign cfg_addr      = cfg_addr_q;
assign cfg_wdata     = cfg_wdata_q;
assign cfg_resp_sent = cfg_resp_sent_q;

// ----------------------------------------------------------------------------
// Write and read data requests
// ----------------------------------------------------------------------------

// Pending flags live in the chip reset domain, so that a port reset can
// still answer an accepted request with its aborted completion.
reg        wreq_pending;
reg        rreq_pending;
reg        wdata_done_q;
reg        wdata_aborted_q;
reg        rdata_done_q;
reg  [4:0] wreq_tag_hold;
reg  [1:0] wreq_sectors_hold;
reg  [4:0] rreq_tag_hold;
reg  [1:0] rreq_sectors_hold;
reg        wreq_ack_prev;
reg        rreq_ack_prev;
wire       wreq_ack_seen;
wire       rreq_ack_seen;
wire       wreq_accept;
wire       rreq_accept;
wire       wreq_finished;
wire       rreq_finished;

assign wreq_accept   = wreq_valid & ~wreq_pending;
assign rreq_accept   = rreq_valid & ~rreq_pending;
assign wreq_finished = (wreq_ack_seen != wreq_ack_prev);
assign rreq_finished = (rreq_ack_seen != rreq_ack_prev);

sync_bit #(.RESET_VALUE(1'b0)) u_wreq_ack_sync (
  .clk   (core_clk),
  .rst_n (core_port_rst_n),
  .d     (wreq_ack_toggle),
  .q     (wreq_ack_seen)
);

sync_bit #(.RESET_VALUE(1'b0)) u_rreq_ack_sync (
  .clk   (core_clk),
  .rst_n (core_port_rst_n),
  .d     (rreq_ack_toggle),
  .q     (rreq_ack_seen)
);

always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n) begin
    wreq_pending      <= 1'b0;
    rreq_pending      <= 1'b0;
    wdata_done_q      <= 1'b0;
    wdata_aborted_q   <= 1'b0;
    rdata_done_q      <= 1'b0;
    wreq_tag_hold     <= 5'd0;
    wreq_sectors_hold <= 2'd0;
    rreq_tag_hold     <= 5'd0;
    rreq_sectors_hold <= 2'd0;
  end else begin
    wdata_done_q    <= 1'b0;
    wdata_aborted_q <= 1'b0;
    rdata_done_q    <= 1'b0;

    // Write data
    if (wreq_pending) begin
      if (wreq_finished) begin
        wreq_pending <= 1'b0;
        wdata_done_q <= 1'b1;
      end else if (port_reset) begin
        wreq_pending    <= 1'b0;
        wdata_done_q    <= 1'b1;
        wdata_aborted_q <= 1'b1;
      end
    end else if (wreq_accept) begin
      if (busy_q || port_reset) begin
        wdata_done_q    <= 1'b1;
        wdata_aborted_q <= 1'b1;
      end else begin
        wreq_pending      <= 1'b1;
        wreq_tag_hold     <= wreq_tag;
        wreq_sectors_hold <= wreq_sectors;
      end
    end

    // Read data
    if (rreq_pending) begin
      if (rreq_finished || port_reset) begin
        rreq_pending <= 1'b0;
        rdata_done_q <= 1'b1;
      end
    end else if (rreq_accept) begin
      if (busy_q || port_reset) begin
        rdata_done_q <= 1'b1;
      end else begin
        rreq_pending      <= 1'b1;
        rreq_tag_hold     <= rreq_tag;
        rreq_sectors_hold <= rreq_sectors;
      end
    end
  end
end

// Request toggles belong to the port reset domain, like their io copies
always @(posedge core_clk or negedge core_port_rst_n) begin
  if (!core_port_rst_n) begin
    wreq_toggle   <= 1'b0;
    rreq_toggle   <= 1'b0;
    wreq_ack_prev <= 1'b0;
    rreq_ack_prev <= 1'b0;
  end else begin
    wreq_ack_prev <= wreq_ack_seen;
    rreq_ack_prev <= rreq_ack_seen;
    if (wreq_accept && !wreq_pending && !busy_q && !port_reset)
      wreq_toggle <= ~wreq_toggle;
    if (rreq_accept && !rreq_pending && !busy_q && !port_reset)
      rreq_toggle <= ~rreq_toggle;
  end
end

assign wreq_ready    = ~wreq_pending;
assign rreq_ready    = ~rreq_pending;
assign wdata_done    = wdata_done_q;
assign wdata_aborted = wdata_aborted_q;
assign rdata_done    = rdata_done_q;

// ----------------------------------------------------------------------------
// Status to the host
// ----------------------------------------------------------------------------

wire        status_fifo_full;
wire        status_fifo_valid;
wire [12:0] status_fifo_out;
wire        status_take;

// Statuses offered while the port is in reset are dropped
cdc_fifo #(.WIDTH(13), .ADDR_BITS(2)) u_status_fifo (
  .wr_clk   (core_clk),
  .wr_rst_n (core_port_rst_n),
  .wr_en    (status_valid & ~busy_q),
  .wr_data  ({status_tag, status_code}),
  .wr_full  (status_fifo_full),
  .rd_clk   (io_clk),
  .rd_rst_n (io_port_rst_n),
  .rd_valid (status_fifo_valid),
  .rd_data  (status_fifo_out),
  .rd_ready (status_take)
);

assign status_ready = busy_q | ~status_fifo_full;

// ----------------------------------------------------------------------------
// Protocol errors
// ----------------------------------------------------------------------------

wire error_seen;
reg  error_prev;
reg  protocol_error_q;

sync_bit #(.RESET_VALUE(1'b0)) u_error_sync (
  .clk   (core_clk),
  .rst_n (core_port_rst_n),
  .d     (error_toggle),
  .q     (error_seen)
);

always @(posedge core_clk or negedge core_port_rst_n) begin
  if (!core_port_rst_n) begin
    error_prev       <= 1'b0;
    protocol_error_q <= 1'b0;
  end else begin
    error_prev       <= error_seen;
    protocol_error_q <= (error_seen != error_prev);
  end
end

assign protocol_error = protocol_error_q;

// ============================================================================
// io side
// ============================================================================

// ----------------------------------------------------------------------------
// Handshakes from the core side
// ----------------------------------------------------------------------------

wire wreq_seen;
wire rreq_seen;
wire resp_seen;
reg  wreq_prev;
reg  rreq_prev;
reg  resp_prev;

sync_bit #(.RESET_VALUE(1'b0)) u_wreq_sync (
  .clk   (io_clk),
  .rst_n (io_port_rst_n),
  .d     (wreq_toggle),
  .q     (wreq_seen)
);

sync_bit #(.RESET_VALUE(1'b0)) u_rreq_sync (
  .clk   (io_clk),
  .rst_n (io_port_rst_n),
  .d     (rreq_toggle),
  .q     (rreq_seen)
);

sync_bit #(.RESET_VALUE(1'b0)) u_resp_sync (
  .clk   (io_clk),
  .rst_n (io_port_rst_n),
  .d     (resp_toggle),
  .q     (resp_seen)
);

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    io_alive  <= 1'b0;
    wreq_prev <= 1'b0;
    rreq_prev <= 1'b0;
    resp_prev <= 1'b0;
  end else begin
    io_alive  <= rx_ready;
    wreq_prev <= wreq_seen;
    rreq_prev <= rreq_seen;
    resp_prev <= resp_seen;
  end
end

wire wreq_arrived;
wire rreq_arrived;
wire resp_arrived;

assign wreq_arrived = (wreq_seen != wreq_prev);
assign rreq_arrived = (rreq_seen != rreq_prev);
assign resp_arrived = (resp_seen != resp_prev);

// ----------------------------------------------------------------------------
// Receive
// ----------------------------------------------------------------------------

wire       listening;
wire       byte_valid;
wire [9:0] byte_index;
wire [7:0] byte_data;
wire [7:0] packet_type;
wire       packet_done;
wire       parse_error;

packet_rx #(.HOST_PORT(1)) u_parser (
  .clk         (io_clk),
  .rst_n       (io_port_rst_n),
  .enable      (listening),
  .rx_valid    (rx_valid),
  .rx_frame    (rx_frame),
  .rx_byte     (rx_byte),
  .byte_valid  (byte_valid),
  .byte_index  (byte_index),
  .byte_data   (byte_data),
  .packet_type (packet_type),
  .packet_done (packet_done),
  .error       (parse_error)
);

// Command and configuration fields, most significant byte first
reg [68:0] fields;

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n)
    fields <= 69'd0;
  else if (byte_valid)
    fields <= {fields[60:0], byte_data};
end

wire cmd_done;
wire cfg_wr_done;
wire cfg_rd_done;
wire turn_done;

assign cmd_done    = packet_done & (packet_type == TYPE_CMD);
assign cfg_wr_done = packet_done & (packet_type == TYPE_CFG_WR);
assign cfg_rd_done = packet_done & (packet_type == TYPE_CFG_RD);
assign turn_done   = packet_done & (packet_type == TYPE_TURN);

assign cmd_fifo_push = cmd_done & ~cmd_fifo_full;
assign cmd_fifo_in   = {fields[68:64], fields[63:56], fields[55:16], fields[15:0]};
assign cfg_fifo_push = (cfg_wr_done | cfg_rd_done) & ~cfg_fifo_full;
assign cfg_fifo_in   = cfg_wr_done ? {1'b1, fields[39:0]} : {1'b0, fields[7:0], 32'd0};

// ----------------------------------------------------------------------------
// Write data into host write staging
// ----------------------------------------------------------------------------

reg        wreq_active;
reg        xfer_sent;
reg  [4:0] wtag;
reg  [1:0] wsectors;
reg  [1:0] wreceived;
reg        wdata_match;
reg  [23:0] wword;
reg        wr_en_q;
reg  [7:0] wr_addr_q;
reg  [31:0] wr_data_q;
wire       wdata_packet;
wire       wdata_byte;
wire       wdata_good;

assign wdata_packet = (packet_type == TYPE_WDATA);
assign wdata_byte   = byte_valid & wdata_packet & (byte_index >= 10'd2) & wdata_match;
assign wdata_good   = packet_done & wdata_packet & wdata_match;

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    wreq_active     <= 1'b0;
    wtag            <= 5'd0;
    wsectors        <= 2'd0;
    wreceived       <= 2'd0;
    wdata_match     <= 1'b0;
    wword           <= 24'd0;
    wr_en_q         <= 1'b0;
    wr_addr_q       <= 8'd0;
    wr_data_q       <= 32'd0;
    wreq_ack_toggle <= 1'b0;
  end else begin
    wr_en_q <= 1'b0;

    if (wreq_arrived) begin
      wreq_active <= 1'b1;
      wtag        <= wreq_tag_hold;
      wsectors    <= wreq_sectors_hold;
      wreceived   <= 2'd0;
    end

    // Tag byte decides whether the packet is wanted
    if (byte_valid && wdata_packet && byte_index == 10'd1)
      wdata_match <= wreq_active & xfer_sent & (byte_data[4:0] == wtag) & (wreceived != wsectors);

    if (wdata_byte) begin
      wword <= {wword[15:0], byte_data};
      if (byte_index[1:0] == 2'd1) begin
        wr_en_q   <= 1'b1;
        wr_addr_q <= {wreceived[0], byte_index[8:2] - 7'd1};
        wr_data_q <= {wword, byte_data};
      end
    end

    if (wdata_good) begin
      wreceived <= wreceived + 2'd1;
      if (wreceived + 2'd1 == wsectors) begin
        wreq_active     <= 1'b0;
        wreq_ack_toggle <= ~wreq_ack_toggle;
      end
    end
  end
end

assign wr_b_en    = wr_en_q;
assign wr_b_write = wr_en_q;
assign wr_b_addr  = wr_addr_q;
assign wr_b_wdata = wr_data_q;

// ----------------------------------------------------------------------------
// Token and transmit
// ----------------------------------------------------------------------------

wire       pkt_pending;
wire [7:0] pkt_byte;
wire       pkt_last;
wire       pkt_next;
reg  [3:0] cfg_unanswered;

port_token #(.MEMBER_PORT(0)) u_token (
  .clk           (io_clk),
  .rst_n         (io_port_rst_n),
  .rx_ready      (rx_ready),
  .rx_valid      (rx_valid),
  .rx_frame      (rx_frame),
  .turn_received (turn_done),
  .listening     (listening),
  .keep_token    (cfg_unanswered != 4'd0),
  .pkt_pending   (pkt_pending),
  .pkt_byte      (pkt_byte),
  .pkt_last      (pkt_last),
  .pkt_next      (pkt_next),
  .tx_drive      (tx_drive),
  .tx_frame      (tx_frame),
  .tx_byte       (tx_byte)
);

// ----------------------------------------------------------------------------
// Read data from host read staging
// ----------------------------------------------------------------------------

reg        rreq_active;
reg  [4:0] rtag;
reg  [1:0] rsectors;
reg  [1:0] rsent;
reg        rd_en_q;
reg  [7:0] rd_addr_q;
wire       reader_request;
wire [7:0] reader_address;
wire       reader_valid;
wire [7:0] reader_byte;
wire       reader_take;

stage_reader u_reader (
  .clk         (io_clk),
  .rst_n       (io_port_rst_n),
  .start       (rreq_arrived),
  .two_sectors (rreq_sectors_hold == 2'd2),
  .request     (reader_request),
  .address     (reader_address),
  .grant       (1'b1),
  .rdata       (rd_b_rdata),
  .head_valid  (reader_valid),
  .head_byte   (reader_byte),
  .take_byte   (reader_take)
);

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    rd_en_q   <= 1'b0;
    rd_addr_q <= 8'd0;
  end else begin
    rd_en_q   <= reader_request;
    rd_addr_q <= reader_address;
  end
end

assign rd_b_en    = rd_en_q;
assign rd_b_write = 1'b0;
assign rd_b_addr  = rd_addr_q;

// ----------------------------------------------------------------------------
// Packet selection and bytes
// ----------------------------------------------------------------------------

reg         sending;
reg  [2:0]  send_sel;
reg  [9:0]  send_index;
reg  [9:0]  send_last_index;
reg  [39:0] header;
reg         cfg_resp_pending;
reg  [7:0]  resp_addr;
reg  [31:0] resp_data;
reg  [2:0]  status_count;
reg         rdata_this_hold;
reg  [2:0]  choice;
reg  [7:0]  choice_type;

always @(*) begin
  choice      = SEND_NONE;
  choice_type = TYPE_TURN;
  if (cfg_resp_pending) begin
    choice      = SEND_CFG_RESP;
    choice_type = TYPE_CFG_RESP;
  end else if (wreq_active && !xfer_sent) begin
    choice      = SEND_XFER_RDY;
    choice_type = TYPE_XFER_RDY;
  end else if (rreq_active && reader_valid && rsent != rsectors && !rdata_this_hold) begin
    choice      = SEND_RDATA;
    choice_type = TYPE_RDATA;
  end else if (status_fifo_valid && status_count != STATUS_PER_HOLD) begin
    choice      = SEND_STATUS;
    choice_type = TYPE_STATUS;
  end
end

wire send_start;
wire send_data;
wire send_end;

assign send_start  = pkt_next & ~sending;
assign send_data   = sending & (send_sel == SEND_RDATA) & (send_index >= 10'd2);
assign send_end    = pkt_next & sending & (send_index == send_last_index);
assign pkt_pending = (choice != SEND_NONE);
assign pkt_byte    = !sending ? choice_type :
                     send_data ? reader_byte :
                                 header[39:32];
assign pkt_last    = sending & (send_index == send_last_index);
assign reader_take = pkt_next & send_data;
assign status_take = send_start & (choice == SEND_STATUS);

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    sending          <= 1'b0;
    send_sel         <= SEND_NONE;
    send_index       <= 10'd0;
    send_last_index  <= 10'd0;
    header           <= 40'd0;
    cfg_resp_pending <= 1'b0;
    resp_addr        <= 8'd0;
    resp_data        <= 32'd0;
    resp_ack_toggle  <= 1'b0;
    xfer_sent        <= 1'b0;
    rreq_active      <= 1'b0;
    rtag             <= 5'd0;
    rsectors         <= 2'd0;
    rsent            <= 2'd0;
    rreq_ack_toggle  <= 1'b0;
    status_count     <= 3'd0;
    rdata_this_hold  <= 1'b0;
    cfg_unanswered   <= 4'd0;
  end else begin
    if (resp_arrived) begin
      cfg_resp_pending <= 1'b1;
      resp_addr        <= resp_addr_hold;
      resp_data        <= resp_data_hold;
    end

    if (wreq_arrived)
      xfer_sent <= 1'b0;

    if (rreq_arrived) begin
      rreq_active <= 1'b1;
      rtag        <= rreq_tag_hold;
      rsectors    <= rreq_sectors_hold;
      rsent       <= 2'd0;
    end

    // Limits count within one token hold
    if (listening) begin
      status_count    <= 3'd0;
      rdata_this_hold <= 1'b0;
    end

    // Packet start: the type byte is taken
    if (send_start) begin
      sending    <= 1'b1;
      send_sel   <= choice;
      send_index <= 10'd1;
      case (choice)
        SEND_CFG_RESP: begin
          header          <= {resp_addr, resp_data};
          send_last_index <= 10'd5;
        end
        SEND_XFER_RDY: begin
          header          <= {3'd0, wtag, 6'd0, wsectors, 24'd0};
          send_last_index <= 10'd2;
          xfer_sent       <= 1'b1;
        end
        SEND_RDATA: begin
          header          <= {3'd0, rtag, 32'd0};
          send_last_index <= 10'd513;
          rdata_this_hold <= 1'b1;
        end
        default: begin
          header          <= {3'd0, status_fifo_out[12:8], status_fifo_out[7:0], 24'd0};
          send_last_index <= 10'd2;
          status_count    <= status_count + 3'd1;
        end
      endcase
    end else if (pkt_next) begin
      send_index <= send_index + 10'd1;
      if (!send_data)
        header <= {header[31:0], 8'd0};
    end

    // Configuration packets taken and not yet answered
    if (cfg_fifo_push)
      cfg_unanswered <= cfg_unanswered + 4'd1;
    else if (send_end && send_sel == SEND_CFG_RESP)
      cfg_unanswered <= cfg_unanswered - 4'd1;

    // Packet end: the last byte is on its way to the pins
    if (send_end) begin
      sending <= 1'b0;
      case (send_sel)
        SEND_CFG_RESP: begin
          cfg_resp_pending <= 1'b0;
          resp_ack_toggle  <= ~resp_ack_toggle;
        end
        SEND_RDATA: begin
          rsent <= rsent + 2'd1;
          if (rsent + 2'd1 == rsectors) begin
            rreq_active     <= 1'b0;
            rreq_ack_toggle <= ~rreq_ack_toggle;
          end else begin
            rdata_this_hold <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end
end

// ----------------------------------------------------------------------------
// Protocol error reporting
// ----------------------------------------------------------------------------

// Errors are merged and reported at most every four cycles, so that the core
// sees every toggle.
reg       error_pending;
reg [1:0] error_spacing;
wire      error_event;

assign error_event = parse_error |
                     (cmd_done & cmd_fifo_full) |
                     ((cfg_wr_done | cfg_rd_done) & cfg_fifo_full) |
                     (packet_done & wdata_packet & ~wdata_match);

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    error_pending <= 1'b0;
    error_toggle  <= 1'b0;
    error_spacing <= 2'd0;
  end else begin
    if (error_spacing != 2'd0)
      error_spacing <= error_spacing - 2'd1;
    if ((error_pending || error_event) && error_spacing == 2'd0) begin
      error_pending <= 1'b0;
      error_toggle  <= ~error_toggle;
      error_spacing <= 2'd3;
    end else if (error_event) begin
      error_pending <= 1'b1;
    end
  end
end

endmodule

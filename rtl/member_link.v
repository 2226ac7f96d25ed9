// ============================================================================
// member_link.v
// Member port packet engine
// ============================================================================

module member_link (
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

  // Member operation
  input  wire        op_valid,
  output wire        op_ready,
  input  wire        op_write,
  input  wire [31:0] op_lba,
  input  wire [1:0]  op_sectors,
  output wire        op_done,
  output wire [1:0]  op_status,
  input  wire [15:0] timeout,

  // Port reset
  input  wire        port_reset,
  output wire        port_reset_busy,
  output wire        protocol_error,

  // Staging port B, io_clk domain
  output wire        b_en,
  output wire        b_write,
  output wire [7:0]  b_addr,
  output wire [31:0] b_wdata,
  input  wire [31:0] b_rdata
);

// Packet types
localparam TYPE_MCMD    = 8'h30;
localparam TYPE_MWDATA  = 8'h31;
localparam TYPE_MABORT  = 8'h32;
localparam TYPE_MRDATA  = 8'h33;
localparam TYPE_MSTATUS = 8'h34;
localparam TYPE_TURN    = 8'hF0;

// Transmit selections
localparam SEND_NONE    = 2'd0;
localparam SEND_MABORT  = 2'd1;
localparam SEND_MCMD    = 2'd2;
localparam SEND_MWDATA  = 2'd3;

// Operation results
localparam RESULT_OK     = 2'd0;
localparam RESULT_FAILED = 2'd1;
localparam RESULT_LOST   = 2'd2;

// ============================================================================
// Resets
// ============================================================================

wire core_rst_n;
wire io_rst_n;
wire core_port_rst_n;
wire io_port_rst_n;
wire io_hold_rst_n;
wire hold_io;
wire io_held;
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
// the port together. The operation record, its id and its timer stay on the
// chip reset, because an operation in flight completes only after the abort.
// The hold is set while the core is in reset. The pads and the capture side
// take the hold at once, and the core's reset by its level as well, as in
// host_link. Scan keeps the pin in control.
assign port_rst_n = rst_n & core_rst_n & ~(reset_hold & ~test_mode);

reset_sync u_core_port_reset (
  .clk       (core_clk),
  .rst_n_in  (port_rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_port_rst_n)
);

// The link's io logic takes the hold through a synchronizer, so that its
// reset asserts just after an io_clk edge. The operation record, which
// samples that logic, masks it with the same hold.
sync_bit #(.RESET_VALUE(1'b1)) u_hold_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (reset_hold),
  .q     (hold_io)
);

assign io_held       = hold_io & ~test_mode;
assign io_hold_rst_n = rst_n & ~io_held;

reset_sync u_io_port_reset (
  .clk       (io_clk),
  .rst_n_in  (io_hold_rst_n),
  .test_mode (test_mode),
  .rst_n_out (io_port_rst_n)
);

// ----------------------------------------------------------------------------
// Toggles between the domains
// ----------------------------------------------------------------------------

reg io_alive;
reg op_toggle;
reg abort_toggle;
reg timeout_toggle;
reg done_toggle;
reg timeout_ack_toggle;
reg error_toggle;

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

// Released once the io side holds it, and busy until the io side has let it
// go and the capture domain runs again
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
// Operation handshake
// ----------------------------------------------------------------------------

reg         op_pending;
reg         op_write_hold;
reg  [31:0] op_lba_hold;
reg  [1:0]  op_sectors_hold;
reg         op_done_q;
reg  [1:0]  op_status_q;
reg         done_prev;
wire        done_seen;
wire        op_accept;
reg  [1:0]  result_hold;

assign op_accept = op_valid & ~op_pending & ~busy_q;

sync_bit #(.RESET_VALUE(1'b0)) u_done_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (done_toggle),
  .q     (done_seen)
);

always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n) begin
    op_pending      <= 1'b0;
    op_write_hold   <= 1'b0;
    op_lba_hold     <= 32'd0;
    op_sectors_hold <= 2'd0;
    op_toggle       <= 1'b0;
    abort_toggle    <= 1'b0;
    op_done_q       <= 1'b0;
    op_status_q     <= 2'd0;
    done_prev       <= 1'b0;
  end else begin
    op_done_q <= 1'b0;
    done_prev <= done_seen;

    if (op_accept) begin
      op_pending      <= 1'b1;
      op_write_hold   <= op_write;
      op_lba_hold     <= op_lba;
      op_sectors_hold <= op_sectors;
      op_toggle       <= ~op_toggle;
    end

    if (done_seen != done_prev) begin
      op_pending  <= 1'b0;
      op_done_q   <= 1'b1;
      op_status_q <= result_hold;
    end

    // The operation in flight is aborted on the member bus
    if (port_reset && op_pending)
      abort_toggle <= ~abort_toggle;
  end
end

assign op_ready  = ~op_pending & ~busy_q;
assign op_done   = op_done_q;
assign op_status = op_status_q;

// ----------------------------------------------------------------------------
// Timeout copy
// ----------------------------------------------------------------------------

reg  [15:0] timeout_hold;
reg         timeout_ack_prev;
wire        timeout_ack_seen;

sync_bit #(.RESET_VALUE(1'b0)) u_timeout_ack_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (timeout_ack_toggle),
  .q     (timeout_ack_seen)
);

// The register value is sent again after every acknowledge
always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n) begin
    timeout_hold     <= 16'd0;
    timeout_toggle   <= 1'b0;
    timeout_ack_prev <= 1'b0;
  end else begin
    timeout_ack_prev <= timeout_ack_seen;
    if (timeout_ack_seen == timeout_toggle && timeout_ack_prev == timeout_ack_seen) begin
      timeout_hold   <= timeout;
      timeout_toggle <= ~timeout_toggle;
    end
  end
end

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
// io side, chip reset domain
// ============================================================================

// ----------------------------------------------------------------------------
// Handshakes from the core side
// ----------------------------------------------------------------------------

wire op_seen;
wire abort_seen;
wire timeout_seen;
reg  op_prev;
reg  abort_prev;
reg  timeout_prev;
reg  [15:0] timeout_io;

sync_bit #(.RESET_VALUE(1'b0)) u_op_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (op_toggle),
  .q     (op_seen)
);

sync_bit #(.RESET_VALUE(1'b0)) u_abort_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (abort_toggle),
  .q     (abort_seen)
);

sync_bit #(.RESET_VALUE(1'b0)) u_timeout_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (timeout_toggle),
  .q     (timeout_seen)
);

always @(posedge io_clk or negedge io_rst_n) begin
  if (!io_rst_n) begin
    op_prev            <= 1'b0;
    abort_prev         <= 1'b0;
    timeout_prev       <= 1'b0;
    timeout_io         <= 16'hFFFF;
    timeout_ack_toggle <= 1'b0;
  end else begin
    op_prev      <= op_seen;
    abort_prev   <= abort_seen;
    timeout_prev <= timeout_seen;
    if (timeout_seen != timeout_prev) begin
      timeout_io         <= timeout_hold;
      timeout_ack_toggle <= ~timeout_ack_toggle;
    end
  end
end

wire op_arrived;
wire abort_arrived;

assign op_arrived    = (op_seen != op_prev);
assign abort_arrived = (abort_seen != abort_prev);

// ----------------------------------------------------------------------------
// Operation record
// ----------------------------------------------------------------------------

reg         op_active;
reg         op_is_write;
reg  [31:0] op_address;
reg  [1:0]  op_count;
reg  [7:0]  op_id;
reg  [7:0]  next_id;
reg         mcmd_started;
reg         aborting;
reg  [7:0]  timer_low;
reg  [15:0] timer_high;
reg         timer_run;
reg         timer_due;
wire        timer_expired;
wire        mcmd_begin;
wire        status_for_op;
wire        mcmd_taken;
wire        status_taken;
wire [1:0]  status_result;
wire        abort_now;

// The period compare is registered, because it is needed only at the end of
// each block of 256 cycles.
assign timer_expired = timer_run & (timer_low == 8'hFF) & timer_due;
assign abort_now     = abort_arrived & (op_active | op_arrived);

// The record takes no event from the port logic once the io side holds a port
// reset. That logic then clears through its reset pins, on paths that static
// timing does not follow, so the synchronized hold masks it instead.
assign mcmd_taken   = mcmd_begin & ~io_held;
assign status_taken = status_for_op & ~io_held;

always @(posedge io_clk or negedge io_rst_n) begin
  if (!io_rst_n) begin
    op_active    <= 1'b0;
    op_is_write  <= 1'b0;
    op_address   <= 32'd0;
    op_count     <= 2'd0;
    op_id        <= 8'd0;
    next_id      <= 8'd0;
    mcmd_started <= 1'b0;
    aborting     <= 1'b0;
    timer_low    <= 8'd0;
    timer_high   <= 16'd0;
    timer_run    <= 1'b0;
    timer_due    <= 1'b0;
    done_toggle  <= 1'b0;
    result_hold  <= 2'd0;
  end else begin
    timer_due <= (timer_high + 16'd1 >= timeout_io);

    if (timer_run) begin
      timer_low <= timer_low + 8'd1;
      if (timer_low == 8'hFF)
        timer_high <= timer_high + 16'd1;
    end

    if (op_arrived) begin
      op_active    <= 1'b1;
      op_is_write  <= op_write_hold;
      op_address   <= op_lba_hold;
      op_count     <= op_sectors_hold;
      mcmd_started <= 1'b0;
      aborting     <= 1'b0;
    end

    // The id advances with every operation put on the bus
    if (mcmd_taken) begin
      mcmd_started <= 1'b1;
      op_id        <= next_id;
      next_id      <= next_id + 8'd1;
      timer_run    <= 1'b1;
      timer_low    <= 8'd0;
      timer_high   <= 16'd0;
    end

    if (abort_now && !(mcmd_started || mcmd_taken)) begin
      // Nothing reached the member yet
      op_active   <= 1'b0;
      timer_run   <= 1'b0;
      result_hold <= RESULT_FAILED;
      done_toggle <= ~done_toggle;
    end else if (status_taken) begin
      op_active   <= 1'b0;
      timer_run   <= 1'b0;
      aborting    <= 1'b0;
      result_hold <= status_result;
      done_toggle <= ~done_toggle;
    end else if (timer_expired && aborting) begin
      op_active   <= 1'b0;
      timer_run   <= 1'b0;
      aborting    <= 1'b0;
      result_hold <= RESULT_LOST;
      done_toggle <= ~done_toggle;
    end else if ((timer_expired || abort_now) && !aborting) begin
      aborting   <= 1'b1;
      timer_low  <= 8'd0;
      timer_high <= 16'd0;
    end
  end
end

// ============================================================================
// io side, port reset domain
// ============================================================================

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n)
    io_alive <= 1'b0;
  else
    io_alive <= rx_ready;
end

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

packet_rx #(.HOST_PORT(0)) u_parser (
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

reg        id_match;
reg  [7:0] status_code;
reg  [1:0] received;
reg  [23:0] rword;
reg        write_event;
reg  [7:0] write_addr;
reg  [31:0] write_data;
wire       mrdata_packet;
wire       mstatus_packet;
wire       turn_done;
wire       data_wanted;
wire       data_byte;

assign mrdata_packet  = (packet_type == TYPE_MRDATA);
assign mstatus_packet = (packet_type == TYPE_MSTATUS);
assign turn_done      = packet_done & (packet_type == TYPE_TURN);
assign data_wanted    = op_active & mcmd_started & ~op_is_write & ~aborting & (received != op_count);
assign data_byte      = byte_valid & mrdata_packet & (byte_index >= 10'd2) & id_match;

// A reply whose id is not that of the outstanding operation is discarded
assign status_for_op  = packet_done & mstatus_packet & id_match & op_active & mcmd_started;
assign status_result  = aborting                                          ? RESULT_FAILED :
                        (status_code == 8'd0 && (op_is_write || received == op_count)) ? RESULT_OK :
                                                                            RESULT_FAILED;

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    id_match    <= 1'b0;
    status_code <= 8'd0;
    received    <= 2'd0;
    rword       <= 24'd0;
    write_event <= 1'b0;
    write_addr  <= 8'd0;
    write_data  <= 32'd0;
  end else begin
    write_event <= 1'b0;

    if (op_arrived)
      received <= 2'd0;

    if (byte_valid && byte_index == 10'd1) begin
      if (mrdata_packet)
        id_match <= data_wanted & (byte_data == op_id);
      else
        id_match <= (byte_data == op_id);
    end

    if (byte_valid && mstatus_packet && byte_index == 10'd2)
      status_code <= byte_data;

    if (data_byte) begin
      rword <= {rword[15:0], byte_data};
      if (byte_index[1:0] == 2'd1) begin
        write_event <= 1'b1;
        write_addr  <= {received[0], byte_index[8:2] - 7'd1};
        write_data  <= {rword, byte_data};
      end
    end

    if (packet_done && mrdata_packet && id_match)
      received <= received + 2'd1;
  end
end

// ----------------------------------------------------------------------------
// Staging port B
// ----------------------------------------------------------------------------

wire       reader_request;
wire [7:0] reader_address;
wire       reader_grant;
wire       reader_valid;
wire [7:0] reader_byte;
wire       reader_take;
reg        b_en_q;
reg        b_write_q;
reg  [7:0] b_addr_q;
reg  [31:0] b_wdata_q;

// Incoming data and outgoing data never overlap, writes go first regardless
assign reader_grant = ~write_event;

stage_reader u_reader (
  .clk         (io_clk),
  .rst_n       (io_port_rst_n),
  .start       (op_arrived & op_write_hold),
  .two_sectors (op_sectors_hold == 2'd2),
  .request     (reader_request),
  .address     (reader_address),
  .grant       (reader_grant),
  .rdata       (b_rdata),
  .head_valid  (reader_valid),
  .head_byte   (reader_byte),
  .take_byte   (reader_take)
);

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    b_en_q    <= 1'b0;
    b_write_q <= 1'b0;
    b_addr_q  <= 8'd0;
    b_wdata_q <= 32'd0;
  end else begin
    b_en_q    <= write_event | reader_request;
    b_write_q <= write_event;
    b_addr_q  <= write_event ? write_addr : reader_address;
    b_wdata_q <= write_data;
  end
end

assign b_en    = b_en_q;
assign b_write = b_write_q;
assign b_addr  = b_addr_q;
assign b_wdata = b_wdata_q;

// ----------------------------------------------------------------------------
// Token and transmit
// ----------------------------------------------------------------------------

wire       pkt_pending;
wire [7:0] pkt_byte;
wire       pkt_last;
wire       pkt_next;

port_token #(.MEMBER_PORT(1)) u_token (
  .clk           (io_clk),
  .rst_n         (io_port_rst_n),
  .rx_ready      (rx_ready),
  .rx_valid      (rx_valid),
  .rx_frame      (rx_frame),
  .turn_received (turn_done),
  .listening     (listening),
  .keep_token    (1'b0),
  .pkt_pending   (pkt_pending),
  .pkt_byte      (pkt_byte),
  .pkt_last      (pkt_last),
  .pkt_next      (pkt_next),
  .tx_drive      (tx_drive),
  .tx_frame      (tx_frame),
  .tx_byte       (tx_byte)
);

reg         sending;
reg  [1:0]  send_sel;
reg  [9:0]  send_index;
reg  [9:0]  send_last_index;
reg  [55:0] header;
reg         abort_sent;
reg  [1:0]  mwdata_left;
reg  [1:0]  choice;
reg  [7:0]  choice_type;

always @(*) begin
  choice      = SEND_NONE;
  choice_type = TYPE_TURN;
  if (mwdata_left != 2'd0 && reader_valid) begin
    choice      = SEND_MWDATA;
    choice_type = TYPE_MWDATA;
  end else if (aborting && !abort_sent) begin
    choice      = SEND_MABORT;
    choice_type = TYPE_MABORT;
  end else if (op_active && !mcmd_started && (!op_is_write || reader_valid)) begin
    choice      = SEND_MCMD;
    choice_type = TYPE_MCMD;
  end
end

wire send_start;
wire send_data;
wire send_end;

assign send_start  = pkt_next & ~sending;
assign send_data   = sending & (send_sel == SEND_MWDATA) & (send_index >= 10'd2);
assign send_end    = pkt_next & sending & (send_index == send_last_index);
assign mcmd_begin  = send_start & (choice == SEND_MCMD);
assign pkt_pending = (choice != SEND_NONE);
assign pkt_byte    = !sending ? choice_type :
                     send_data ? reader_byte :
                                 header[55:48];
assign pkt_last    = sending & (send_index == send_last_index);
assign reader_take = pkt_next & send_data;

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    sending         <= 1'b0;
    send_sel        <= SEND_NONE;
    send_index      <= 10'd0;
    send_last_index <= 10'd0;
    header          <= 56'd0;
    abort_sent      <= 1'b0;
    mwdata_left     <= 2'd0;
  end else begin
    if (!aborting)
      abort_sent <= 1'b0;

    if (send_start) begin
      sending    <= 1'b1;
      send_sel   <= choice;
      send_index <= 10'd1;
      case (choice)
        SEND_MCMD: begin
          header          <= {next_id, 6'd0, op_is_write, ~op_is_write, op_address, 6'd0, op_count};
          send_last_index <= 10'd7;
          mwdata_left     <= op_is_write ? op_count : 2'd0;
        end
        SEND_MABORT: begin
          header          <= {op_id, 48'd0};
          send_last_index <= 10'd1;
          abort_sent      <= 1'b1;
        end
        default: begin
          header          <= {op_id, 48'd0};
          send_last_index <= 10'd513;
        end
      endcase
    end else if (pkt_next) begin
      send_index <= send_index + 10'd1;
      if (!send_data)
        header <= {header[47:0], 8'd0};
    end

    if (send_end) begin
      sending <= 1'b0;
      if (send_sel == SEND_MWDATA)
        mwdata_left <= mwdata_left - 2'd1;
    end
  end
end

// ----------------------------------------------------------------------------
// Protocol error reporting
// ----------------------------------------------------------------------------

reg       error_pending;
reg [1:0] error_spacing;

always @(posedge io_clk or negedge io_port_rst_n) begin
  if (!io_port_rst_n) begin
    error_pending <= 1'b0;
    error_toggle  <= 1'b0;
    error_spacing <= 2'd0;
  end else begin
    if (error_spacing != 2'd0)
      error_spacing <= error_spacing - 2'd1;
    if ((error_pending || parse_error) && error_spacing == 2'd0) begin
      error_pending <= 1'b0;
      error_toggle  <= ~error_toggle;
      error_spacing <= 2'd3;
    end else if (parse_error) begin
      error_pending <= 1'b1;
    end
  end
end

endmodule

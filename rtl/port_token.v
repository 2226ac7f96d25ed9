// ============================================================================
// port_token.v
// Bus token, turnaround timing and transmit registers
// ============================================================================

module port_token #(
  parameter MEMBER_PORT = 0
) (
  input  wire       clk,
  input  wire       rst_n,

  // Receive side
  input  wire       rx_ready,
  input  wire       rx_valid,
  input  wire       rx_frame,
  input  wire       turn_received,
  output wire       listening,
  input  wire       keep_token,

  // Packet source
  input  wire       pkt_pending,
  input  wire [7:0] pkt_byte,
  input  wire       pkt_last,
  output wire       pkt_next,

  // Transmit registers
  output wire       tx_drive,
  output wire       tx_frame,
  output wire [7:0] tx_byte
);

localparam TYPE_TURN = 8'hF0;

// Turnaround counts in io_clk cycles, set against the receive latency of
// port_phy (a sample sent in far-end cycle N reaches the link in cycle N+4
// or N+5).
localparam [4:0] IGNORE_LAST = 5'd15;
localparam [4:0] TAKE_LAST   = 5'd6;
localparam [9:0] QUIET_LAST  = 10'd599;

localparam [3:0] STATE_OFF    = 4'd0;
localparam [3:0] STATE_QUIET  = 4'd1;
localparam [3:0] STATE_LISTEN = 4'd2;
localparam [3:0] STATE_TAKE   = 4'd3;
localparam [3:0] STATE_HOLD   = 4'd4;
localparam [3:0] STATE_SEND   = 4'd5;
localparam [3:0] STATE_TURN   = 4'd6;
localparam [3:0] STATE_RELEASE = 4'd7;
localparam [3:0] STATE_IGNORE = 4'd8;

reg  [3:0] state;
reg  [4:0] count;
reg  [9:0] quiet_count;
reg        drive_q;
reg        frame_q;
reg  [7:0] byte_q;
reg        last_q;
reg        next_q;
wire       quiet_done;

// ----------------------------------------------------------------------------
// Quiet bus detector
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    quiet_count <= 10'd0;
  end else if (state != STATE_QUIET && state != STATE_LISTEN) begin
    quiet_count <= 10'd0;
  end else if (rx_valid) begin
    if (rx_frame)
      quiet_count <= 10'd0;
    else if (!quiet_done)
      quiet_count <= quiet_count + 10'd1;
  end
end

assign quiet_done = (quiet_count == QUIET_LAST) & rx_valid & ~rx_frame;

// ----------------------------------------------------------------------------
// Token state machine
// ----------------------------------------------------------------------------

always @(*) begin
  next_q = (state == STATE_HOLD && pkt_pending) ||
           (state == STATE_SEND && !last_q);
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state        <= STATE_OFF;
    count        <= 5'd0;
    drive_q      <= 1'b0;
    frame_q      <= 1'b0;
    byte_q       <= 8'd0;
    last_q       <= 1'b0;
  end else begin
    if (!rx_ready) begin
      state   <= STATE_OFF;
      drive_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      case (state)
        STATE_OFF: begin
          state <= (MEMBER_PORT != 0) ? STATE_QUIET : STATE_LISTEN;
        end

        STATE_QUIET: begin
          if (quiet_done) begin
            state        <= STATE_TAKE;
            count        <= 5'd0;
            drive_q      <= 1'b1;
            frame_q      <= 1'b0;
          end
        end

        // A member port also takes the token back from a far end that has
        // gone quiet for longer than any packet.
        STATE_LISTEN: begin
          if (turn_received || (MEMBER_PORT != 0 && quiet_done)) begin
            state        <= STATE_TAKE;
            count        <= 5'd0;
            drive_q      <= 1'b1;
            frame_q      <= 1'b0;
          end
        end

        STATE_TAKE: begin
          count <= count + 5'd1;
          if (count == TAKE_LAST)
            state <= STATE_HOLD;
        end

        // With nothing to send yet, a kept token holds P_frame low
        STATE_HOLD: begin
          if (pkt_pending) begin
            state   <= STATE_SEND;
            frame_q <= 1'b1;
            byte_q  <= pkt_byte;
            last_q  <= pkt_last;
          end else if (!keep_token) begin
            state   <= STATE_TURN;
            frame_q <= 1'b1;
            byte_q  <= TYPE_TURN;
          end
        end

        STATE_SEND: begin
          if (last_q) begin
            state   <= STATE_HOLD;
            frame_q <= 1'b0;
            byte_q  <= 8'd0;
          end else begin
            byte_q <= pkt_byte;
            last_q <= pkt_last;
          end
        end

        STATE_TURN: begin
          state   <= STATE_RELEASE;
          frame_q <= 1'b0;
          byte_q  <= 8'd0;
        end

        // Pad enable released one cycle after the turnaround marker
        STATE_RELEASE: begin
          state   <= STATE_IGNORE;
          drive_q <= 1'b0;
          count   <= 5'd0;
        end

        default: begin
          count <= count + 5'd1;
          if (count == IGNORE_LAST)
            state <= STATE_LISTEN;
        end
      endcase
    end
  end
end

assign listening  = (state == STATE_LISTEN);
assign pkt_next   = next_q;
assign tx_drive   = drive_q;
assign tx_frame   = frame_q;
assign tx_byte    = byte_q;

endmodule

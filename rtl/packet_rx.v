// ============================================================================
// packet_rx.v
// Receive packet framing and length check
// ============================================================================

module packet_rx #(
  parameter HOST_PORT = 1
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,

  // Sample stream
  input  wire       rx_valid,
  input  wire       rx_frame,
  input  wire [7:0] rx_byte,

  // Packet bytes after the type byte
  output wire       byte_valid,
  output wire [9:0] byte_index,
  output wire [7:0] byte_data,
  output wire [7:0] packet_type,
  output wire       packet_done,
  output wire       error
);

// ----------------------------------------------------------------------------
// Packet lengths
// ----------------------------------------------------------------------------

reg [9:0] start_length;

always @(*) begin
  start_length = 10'd0;
  if (HOST_PORT != 0) begin
    case (rx_byte)
      8'h10:   start_length = 10'd10;
      8'h11:   start_length = 10'd514;
      8'h20:   start_length = 10'd6;
      8'h21:   start_length = 10'd2;
      8'hF0:   start_length = 10'd1;
      default: start_length = 10'd0;
    endcase
  end else begin
    case (rx_byte)
      8'h33:   start_length = 10'd514;
      8'h34:   start_length = 10'd3;
      8'hF0:   start_length = 10'd1;
      default: start_length = 10'd0;
    endcase
  end
end

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------

reg       prev_frame;
reg       in_packet;
reg       discard;
reg       turn_seen;
reg       has_tag;
reg [9:0] length;
reg [9:0] index;
reg [7:0] type_q;

reg       byte_valid_q;
reg [9:0] byte_index_q;
reg [7:0] byte_data_q;
reg       done_q;
reg       error_q;

wire      sample;
wire      start;
wire      bad_tag;

assign sample  = rx_valid & enable;
// After a turnaround marker the bus floats, so nothing more is taken until
// the token machine has released the parser.
assign start   = sample & rx_frame & ~prev_frame & ~in_packet & ~turn_seen;
assign bad_tag = (HOST_PORT != 0) & has_tag & (index == 10'd1) & (rx_byte[7:5] != 3'd0);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    prev_frame   <= 1'b1;
    in_packet    <= 1'b0;
    discard      <= 1'b0;
    turn_seen    <= 1'b0;
    has_tag       <= 1'b0;
    length       <= 10'd0;
    index        <= 10'd0;
    type_q       <= 8'd0;
    byte_valid_q <= 1'b0;
    byte_index_q <= 10'd0;
    byte_data_q  <= 8'd0;
    done_q       <= 1'b0;
    error_q      <= 1'b0;
  end else begin
    byte_valid_q <= 1'b0;
    done_q       <= 1'b0;
    error_q      <= 1'b0;

    if (rx_valid)
      prev_frame <= rx_frame;

    if (!enable) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
      turn_seen <= 1'b0;
    end else if (start) begin
      in_packet <= 1'b1;
      type_q    <= rx_byte;
      length    <= start_length;
      index     <= 10'd1;
      has_tag    <= (rx_byte == 8'h10) | (rx_byte == 8'h11);
      if (start_length == 10'd0) begin
        discard <= 1'b1;
        error_q <= 1'b1;
      end else begin
        discard <= 1'b0;
      end
    end else if (sample & in_packet) begin
      if (rx_frame) begin
        // Byte past the length, or a tag of 32 or more
        if (!discard && (index == length || bad_tag)) begin
          discard <= 1'b1;
          error_q <= 1'b1;
        end else if (!discard) begin
          byte_valid_q <= 1'b1;
          byte_index_q <= index;
          byte_data_q  <= rx_byte;
          index        <= index + 10'd1;
        end
      end else begin
        in_packet <= 1'b0;
        if (!discard) begin
          if (index == length) begin
            done_q    <= 1'b1;
            turn_seen <= (type_q == 8'hF0);
          end else begin
            error_q <= 1'b1;
          end
        end
      end
    end
  end
end

assign byte_valid  = byte_valid_q;
assign byte_index  = byte_index_q;
assign byte_data   = byte_data_q;
assign packet_type = type_q;
assign packet_done = done_q;
assign error       = error_q;

endmodule

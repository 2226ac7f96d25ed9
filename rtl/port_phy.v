// ============================================================================
// port_phy.v
// Port capture, receive FIFO and output launch
// ============================================================================

module port_phy (
  input  wire       io_clk,
  input  wire       core_clk,
  input  wire       test_mode,
  input  wire       port_rst_n,

  // Pins
  input  wire       rx_clk,
  input  wire [7:0] data_in,
  input  wire       frame_in,
  output wire [7:0] data_out,
  output wire       data_oe,
  output wire       frame_out,
  output wire       frame_oe,
  output wire       tx_clk,

  // Link stream, io_clk domain
  output wire       rx_valid,
  output wire       rx_frame,
  output wire [7:0] rx_byte,
  output wire       rx_ready,
  input  wire       tx_drive,
  input  wire       tx_frame,
  input  wire [7:0] tx_byte
);

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

wire rx_clk_muxed;
wire launch_clk;

clock_mux u_rx_clock_mux (
  .clk0    (rx_clk),
  .clk1    (core_clk),
  .select  (test_mode),
  .clk_out (rx_clk_muxed)
);

clock_invert u_launch_clock_invert (
  .clk   (io_clk),
  .clk_n (launch_clk)
);

tx_clock_delay u_tx_delay (
  .clk         (io_clk),
  .clk_delayed (tx_clk)
);

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

wire rx_rst_n;
wire io_rst_n;
wire launch_rst_n;

reset_sync u_rx_reset (
  .clk       (rx_clk_muxed),
  .rst_n_in  (port_rst_n),
  .test_mode (test_mode),
  .rst_n_out (rx_rst_n)
);

reset_sync u_io_reset (
  .clk       (io_clk),
  .rst_n_in  (port_rst_n),
  .test_mode (test_mode),
  .rst_n_out (io_rst_n)
);

// The launch flops get their own release on the falling edge. Sharing the
// link's io_clk release left half a period for a net of several hundred
// loads.
reset_sync u_launch_reset (
  .clk       (launch_clk),
  .rst_n_in  (port_rst_n),
  .test_mode (test_mode),
  .rst_n_out (launch_rst_n)
);

// Capture domain out of reset, seen from io_clk
reg rx_alive;

always @(posedge rx_clk_muxed or negedge rx_rst_n) begin
  if (!rx_rst_n)
    rx_alive <= 1'b0;
  else
    rx_alive <= 1'b1;
end

sync_bit #(.RESET_VALUE(1'b0)) u_alive_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (rx_alive),
  .q     (rx_ready)
);

// ----------------------------------------------------------------------------
// Capture
// ----------------------------------------------------------------------------

reg       capture_frame;
reg [7:0] capture_byte;

always @(posedge rx_clk_muxed or negedge rx_rst_n) begin
  if (!rx_rst_n) begin
    capture_frame <= 1'b0;
    capture_byte  <= 8'd0;
  end else begin
    capture_frame <= frame_in;
    capture_byte  <= data_in;
  end
end

rx_fifo u_rx_fifo (
  .wr_clk   (rx_clk_muxed),
  .wr_rst_n (rx_rst_n),
  .wr_frame (capture_frame),
  .wr_byte  (capture_byte),
  .rd_clk   (io_clk),
  .rd_rst_n (io_rst_n),
  .rd_valid (rx_valid),
  .rd_frame (rx_frame),
  .rd_byte  (rx_byte)
);

// ----------------------------------------------------------------------------
// Launch on the falling edge of io_clk
// ----------------------------------------------------------------------------

reg [7:0] launch_byte;
reg       launch_frame;
reg       launch_data_oe;
reg       launch_frame_oe;

always @(posedge launch_clk or negedge launch_rst_n) begin
  if (!launch_rst_n) begin
    launch_byte     <= 8'd0;
    launch_frame    <= 1'b0;
    launch_data_oe  <= 1'b0;
    launch_frame_oe <= 1'b0;
  end else begin
    launch_byte     <= tx_byte;
    launch_frame    <= tx_frame;
    launch_data_oe  <= tx_drive;
    launch_frame_oe <= tx_drive;
  end
end

assign data_out  = launch_byte;
assign data_oe   = launch_data_oe;
assign frame_out = launch_frame;
assign frame_oe  = launch_frame_oe;

endmodule

// ============================================================================
// rx_fifo.v
// Receive sample FIFO from P_rx_clk into io_clk
// ============================================================================

module rx_fifo (
  // Capture side
  input  wire       wr_clk,
  input  wire       wr_rst_n,
  input  wire       wr_frame,
  input  wire [7:0] wr_byte,

  // Link side
  input  wire       rd_clk,
  input  wire       rd_rst_n,
  output wire       rd_valid,
  output wire       rd_frame,
  output wire [7:0] rd_byte
);

// ----------------------------------------------------------------------------
// Storage, eight samples
// ----------------------------------------------------------------------------

reg [8:0] store [0:7];

// ----------------------------------------------------------------------------
// Write side
// ----------------------------------------------------------------------------

reg  [3:0] wr_bin;
reg  [3:0] wr_gray;
reg        last_frame;
wire [3:0] wr_bin_next;
wire [3:0] rd_gray_seen;
wire       full;
wire       backlog_seen;
wire       repeat_low;
wire       write;

assign wr_bin_next = wr_bin + 4'd1;
assign full        = (wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
assign repeat_low  = ~wr_frame & ~last_frame;

// A far end with a faster clock builds a backlog. It is removed by dropping
// repeated idle samples, which never shortens a packet or its gap to one
// sample, so packet boundaries stay visible.
assign write = ~full & ~(backlog_seen & repeat_low);

always @(posedge wr_clk or negedge wr_rst_n) begin
  if (!wr_rst_n) begin
    wr_bin     <= 4'd0;
    wr_gray    <= 4'd0;
    last_frame <= 1'b1;
  end else if (write) begin
    wr_bin     <= wr_bin_next;
    wr_gray    <= wr_bin_next ^ (wr_bin_next >> 1);
    last_frame <= wr_frame;
  end
end

always @(posedge wr_clk) begin
  if (write)
    store[wr_bin[2:0]] <= {wr_frame, wr_byte};
end

// ----------------------------------------------------------------------------
// Read side
// ----------------------------------------------------------------------------

reg  [3:0] rd_bin;
reg  [3:0] rd_gray;
reg        out_valid;
reg        out_frame;
reg  [7:0] out_byte;
reg        backlog;
wire [3:0] rd_bin_next;
wire [3:0] rd_gray_next;
wire [3:0] wr_gray_seen;
wire       empty;

assign rd_bin_next  = rd_bin + 4'd1;
assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);
assign empty        = (rd_gray == wr_gray_seen);

always @(posedge rd_clk or negedge rd_rst_n) begin
  if (!rd_rst_n) begin
    rd_bin    <= 4'd0;
    rd_gray   <= 4'd0;
    out_valid <= 1'b0;
    out_frame <= 1'b0;
    backlog   <= 1'b0;
  end else begin
    out_valid <= ~empty;
    backlog   <= ~empty & (rd_gray_next != wr_gray_seen);
    if (!empty) begin
      rd_bin    <= rd_bin_next;
      rd_gray   <= rd_gray_next;
      out_frame <= store[rd_bin[2:0]][8];
    end
  end
end

always @(posedge rd_clk) begin
  if (!empty)
    out_byte <= store[rd_bin[2:0]][7:0];
end

assign rd_valid = out_valid;
assign rd_frame = out_frame;
assign rd_byte  = out_byte;

// ----------------------------------------------------------------------------
// Synchronizers
// ----------------------------------------------------------------------------

genvar bit_index;
generate
  for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sync
    sync_bit u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_seen[bit_index])
    );
    sync_bit u_rd_gray_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_seen[bit_index])
    );
  end
endgenerate

sync_bit u_backlog_sync (
  .clk   (wr_clk),
  .rst_n (wr_rst_n),
  .d     (backlog),
  .q     (backlog_seen)
);

endmodule

// ============================================================================
// cdc_fifo.v
// Gray-pointer FIFO between two clock domains
// ============================================================================

module cdc_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 2
) (
  // Write side
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_en,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_full,

  // Read side, registered head
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  output wire             rd_valid,
  output wire [WIDTH-1:0] rd_data,
  input  wire             rd_ready
);

localparam DEPTH = 1 << ADDR_BITS;

// ----------------------------------------------------------------------------
// Storage
// ----------------------------------------------------------------------------

reg [WIDTH-1:0] store [0:DEPTH-1];

// ----------------------------------------------------------------------------
// Write pointer
// ----------------------------------------------------------------------------

reg  [ADDR_BITS:0] wr_bin;
reg  [ADDR_BITS:0] wr_gray;
wire [ADDR_BITS:0] wr_bin_next;
wire [ADDR_BITS:0] rd_gray_seen;
wire               write;

assign write       = wr_en & ~wr_full;
assign wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, 1'b1};

always @(posedge wr_clk or negedge wr_rst_n) begin
  if (!wr_rst_n) begin
    wr_bin  <= {(ADDR_BITS+1){1'b0}};
    wr_gray <= {(ADDR_BITS+1){1'b0}};
  end else if (write) begin
    wr_bin  <= wr_bin_next;
    wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
  end
end

always @(posedge wr_clk) begin
  if (write)
    store[wr_bin[ADDR_BITS-1:0]] <= wr_data;
end

assign wr_full = (wr_gray == {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]});

// ----------------------------------------------------------------------------
// Read pointer
// ----------------------------------------------------------------------------

reg  [ADDR_BITS:0] rd_bin;
reg  [ADDR_BITS:0] rd_gray;
wire [ADDR_BITS:0] rd_bin_next;
wire [ADDR_BITS:0] wr_gray_seen;
wire               empty;
wire               pop;
reg                head_valid;
reg  [WIDTH-1:0]   head_data;

assign empty       = (rd_gray == wr_gray_seen);
assign pop         = ~empty & (~head_valid | rd_ready);
assign rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, 1'b1};

always @(posedge rd_clk or negedge rd_rst_n) begin
  if (!rd_rst_n) begin
    rd_bin     <= {(ADDR_BITS+1){1'b0}};
    rd_gray    <= {(ADDR_BITS+1){1'b0}};
    head_valid <= 1'b0;
  end else begin
    if (pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
    if (pop)
      head_valid <= 1'b1;
    else if (rd_ready)
      head_valid <= 1'b0;
  end
end

// Head data is held under head_valid, so it needs no reset
always @(posedge rd_clk) begin
  if (pop)
    head_data <= store[rd_bin[ADDR_BITS-1:0]];
end

assign rd_valid = head_valid;
assign rd_data  = head_data;

// ----------------------------------------------------------------------------
// Pointer synchronizers
// ----------------------------------------------------------------------------

genvar bit_index;
generate
  for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : g_sync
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

endmodule

// ============================================================================
// sram_1p_256x64.v
// Single-port 256x64 SRAM with bit mask and BIST access
// ============================================================================

module sram_1p_256x64 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        en,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata,
  input  wire [15:0] bist_bus,
  output wire        bist_fail
);

// BIST bus fields
localparam BIST_ACCESS = 8;
localparam BIST_WRITE  = 9;
localparam BIST_DATA   = 10;
localparam BIST_PORT_B = 11;
localparam BIST_SELECT = 12;
localparam BIST_CLEAR  = 13;

// ----------------------------------------------------------------------------
// BIST bus register
// ----------------------------------------------------------------------------

reg [BIST_CLEAR:0] bist_q;

// Every wrapper keeps its own copy of the bus register and compare pipeline,
// so that synthesis does not merge them into one far from the macros.
(* keep *)
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    bist_q <= {(BIST_CLEAR + 1){1'b0}};
  else
    bist_q <= bist_bus[BIST_CLEAR:0];
end

// The bus data bit has one copy for every 16 data pins, so that no single
// flop drives the whole macro edge.
reg [3:0] bist_data_q;

genvar copy;

generate
  for (copy = 0; copy < 4; copy = copy + 1) begin : g_bist_data
    (* keep *)
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        bist_data_q[copy] <= 1'b0;
      else
        bist_data_q[copy] <= bist_bus[BIST_DATA];
    end
  end
endgenerate

wire bist_access;

assign bist_access = bist_q[BIST_ACCESS] & ~bist_q[BIST_PORT_B];

// ----------------------------------------------------------------------------
// Macro
// ----------------------------------------------------------------------------

wire [63:0] dout;

RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
  .A_CLK       (clk),
  .A_MEN       (en),
  .A_WEN       (en & write),
  .A_REN       (en & ~write),
  .A_ADDR      (addr),
  .A_DIN       (wdata),
  .A_DLY       (1'b1),
  .A_DOUT      (dout),
  .A_BM        (wmask),
  .A_BIST_CLK  (clk),
  .A_BIST_EN   (bist_q[BIST_SELECT]),
  .A_BIST_MEN  (bist_access),
  .A_BIST_WEN  (bist_access & bist_q[BIST_WRITE]),
  .A_BIST_REN  (bist_access & ~bist_q[BIST_WRITE]),
  .A_BIST_ADDR (bist_q[7:0]),
  .A_BIST_DIN  ({{16{bist_data_q[3]}}, {16{bist_data_q[2]}}, {16{bist_data_q[1]}}, {16{bist_data_q[0]}}}),
  .A_BIST_BM   ({64{1'b1}})
);

// Read register, straight on the macro output
reg [63:0] dout_q;

always @(posedge clk) begin
  dout_q <= dout;
end

assign rdata = dout_q;

// ----------------------------------------------------------------------------
// Compare
// ----------------------------------------------------------------------------

reg        check_p1;
reg        check_p2;
reg        expect_p1;
reg        expect_p2;
reg        fail_q;
wire       mismatch;

(* keep *)
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    check_p1  <= 1'b0;
    check_p2  <= 1'b0;
    expect_p1 <= 1'b0;
    expect_p2 <= 1'b0;
  end else begin
    check_p1  <= bist_q[BIST_SELECT] & bist_access & ~bist_q[BIST_WRITE];
    check_p2  <= check_p1;
    expect_p1 <= bist_q[BIST_DATA];
    expect_p2 <= expect_p1;
  end
end

assign mismatch = |(dout_q ^ {64{expect_p2}});

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    fail_q <= 1'b0;
  else if (bist_q[BIST_CLEAR])
    fail_q <= 1'b0;
  else if (check_p2 & mismatch)
    fail_q <= 1'b1;
end

assign bist_fail = fail_q;

endmodule

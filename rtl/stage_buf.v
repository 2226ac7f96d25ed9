// ============================================================================
// stage_buf.v
// Two-port staging SRAM, core and port side
// ============================================================================

module stage_buf (
  input  wire        core_clk,
  input  wire        io_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        mbist_active,

  // Port A, core_clk
  input  wire        a_en,
  input  wire        a_write,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_wdata,
  output wire [31:0] a_rdata,

  // Port B, stage clock
  output wire        b_clk,
  input  wire        b_en,
  input  wire        b_write,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_wdata,
  output wire [31:0] b_rdata,

  // BIST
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
// Resets and stage clock
// ----------------------------------------------------------------------------

wire core_rst_n;
wire io_rst_n;
wire mode_io;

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

sync_bit #(.RESET_VALUE(1'b0)) u_mode_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (mbist_active),
  .q     (mode_io)
);

stage_clock_switch u_clock_switch (
  .io_clk      (io_clk),
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .select_core (mode_io),
  .clk_out     (b_clk)
);

// ----------------------------------------------------------------------------
// BIST bus register
// ----------------------------------------------------------------------------

reg [BIST_CLEAR:0] bist_q;

// Every wrapper keeps its own copy of the bus register and compare pipeline,
// so that synthesis does not merge them into one far from the macros.
(* keep *)
always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n)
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
    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        bist_data_q[copy] <= 1'b0;
      else
        bist_data_q[copy] <= bist_bus[BIST_DATA];
    end
  end
endgenerate

wire bist_a_access;
wire bist_b_access;
wire bist_b_select;

assign bist_a_access = bist_q[BIST_ACCESS] & ~bist_q[BIST_PORT_B];
assign bist_b_access = bist_q[BIST_ACCESS] & bist_q[BIST_PORT_B];

// Port B is handed to BIST only in mbist, so its clock pin never switches
// inside the macro in function.
assign bist_b_select = bist_q[BIST_SELECT] & mbist_active;

// ----------------------------------------------------------------------------
// Macro
// ----------------------------------------------------------------------------

// The synchronized mode cuts the functional port B pins at the macro, so no
// io_clk launch reaches it while port B runs on core_clk.
wire        b_allowed;
wire        b_men;
wire [7:0]  b_addr_cut;
wire [31:0] b_wdata_cut;
wire [31:0] a_dout;
wire [31:0] b_dout;

assign b_allowed   = ~mode_io;
assign b_men       = b_en & b_allowed;
assign b_addr_cut  = b_addr & {8{b_allowed}};
assign b_wdata_cut = b_wdata & {32{b_allowed}};

RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
  .A_CLK       (core_clk),
  .A_MEN       (a_en),
  .A_WEN       (a_en & a_write),
  .A_REN       (a_en & ~a_write),
  .A_ADDR      (a_addr),
  .A_DIN       (a_wdata),
  .A_DLY       (1'b1),
  .A_DOUT      (a_dout),
  .A_BM        ({32{1'b1}}),
  .A_BIST_CLK  (core_clk),
  .A_BIST_EN   (bist_q[BIST_SELECT]),
  .A_BIST_MEN  (bist_a_access),
  .A_BIST_WEN  (bist_a_access & bist_q[BIST_WRITE]),
  .A_BIST_REN  (bist_a_access & ~bist_q[BIST_WRITE]),
  .A_BIST_ADDR (bist_q[7:0]),
  .A_BIST_DIN  ({{16{bist_data_q[1]}}, {16{bist_data_q[0]}}}),
  .A_BIST_BM   ({32{1'b1}}),
  .B_CLK       (b_clk),
  .B_MEN       (b_men),
  .B_WEN       (b_men & b_write),
  .B_REN       (b_men & ~b_write),
  .B_ADDR      (b_addr_cut),
  .B_DIN       (b_wdata_cut),
  .B_DLY       (1'b1),
  .B_DOUT      (b_dout),
  .B_BM        ({32{1'b1}}),
  .B_BIST_CLK  (core_clk),
  .B_BIST_EN   (bist_b_select),
  .B_BIST_MEN  (bist_b_access),
  .B_BIST_WEN  (bist_b_access & bist_q[BIST_WRITE]),
  .B_BIST_REN  (bist_b_access & ~bist_q[BIST_WRITE]),
  .B_BIST_ADDR (bist_q[7:0]),
  .B_BIST_DIN  ({{16{bist_data_q[3]}}, {16{bist_data_q[2]}}}),
  .B_BIST_BM   ({32{1'b1}})
);

// ----------------------------------------------------------------------------
// Read registers
// ----------------------------------------------------------------------------

reg [31:0] a_dout_q;
reg [31:0] b_dout_q;

always @(posedge core_clk) begin
  a_dout_q <= a_dout;
end

// On the switched clock, so that the switch is common to launch and capture
always @(posedge b_clk) begin
  b_dout_q <= b_dout;
end

// In mbist the register runs on core_clk, so its io_clk readers are cut off
assign a_rdata = a_dout_q;
assign b_rdata = b_dout_q & {32{b_allowed}};

// ----------------------------------------------------------------------------
// Compare
// ----------------------------------------------------------------------------

reg  check_a_p1;
reg  check_a_p2;
reg  check_b_p1;
reg  check_b_p2;
reg  expect_p1;
reg  expect_p2;
reg  fail_q;
wire mismatch_a;
wire mismatch_b;
wire fail_a;
wire fail_b;

(* keep *)
always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n) begin
    check_a_p1 <= 1'b0;
    check_a_p2 <= 1'b0;
    check_b_p1 <= 1'b0;
    check_b_p2 <= 1'b0;
    expect_p1  <= 1'b0;
    expect_p2  <= 1'b0;
  end else begin
    check_a_p1 <= bist_q[BIST_SELECT] & bist_a_access & ~bist_q[BIST_WRITE];
    check_a_p2 <= check_a_p1;
    check_b_p1 <= bist_b_select & bist_b_access & ~bist_q[BIST_WRITE];
    check_b_p2 <= check_b_p1;
    expect_p1  <= bist_q[BIST_DATA];
    expect_p2  <= expect_p1;
  end
end

assign mismatch_a = |(a_dout_q ^ {32{expect_p2}});
assign mismatch_b = |(b_dout_q ^ {32{expect_p2}});

// Port B results are taken only in mbist, where b_clk is core_clk
assign fail_a = check_a_p2 & mismatch_a;
assign fail_b = check_b_p2 & mbist_active & mismatch_b;

always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n)
    fail_q <= 1'b0;
  else if (bist_q[BIST_CLEAR])
    fail_q <= 1'b0;
  else if (fail_a | fail_b)
    fail_q <= 1'b1;
end

assign bist_fail = fail_q;

endmodule

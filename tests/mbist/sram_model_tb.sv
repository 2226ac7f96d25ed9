// ============================================================================
// sram_model_tb.sv
// Own SRAM models against the kit's, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module sram_model_tb;

parameter int CYCLES = 200000;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// Port B runs on its own clock, as the staging buffers' io side does. Its
// offset keeps every edge at least 16 ps from an edge of a_clk, since the
// order of two ports writing one word in the same instant is not defined.
reg a_clk = 1'b0;
reg b_clk = 1'b0;

always #3.65 a_clk = ~a_clk;

initial begin
  #1.234;
  forever #5.0 b_clk = ~b_clk;
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

reg        a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
reg [7:0]  a_addr, a_bist_addr;
reg [63:0] a_din, a_bm, a_bist_din, a_bist_bm;
reg        b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
reg [7:0]  b_addr, b_bist_addr;
reg [31:0] b_din, b_bm, b_bist_din, b_bist_bm;
reg        filling = 1'b1;
reg [8:0]  fill_address = 9'd0;

function automatic [63:0] random64();
  return {$urandom, $urandom};
endfunction

// Bit masks are mostly full, so that most writes change whole words
function automatic [63:0] random_mask();
  return ($urandom_range(0, 3) == 0) ? random64() : {64{1'b1}};
endfunction

// The first 256 cycles write every word through both ports' functional
// pins, so that no word is compared before both models hold it.
always @(negedge a_clk) begin
  if (filling) begin
    a_bist_en = 1'b0;
    a_men = 1'b1;
    a_wen = 1'b1;
    a_ren = 1'b1;
    a_addr = fill_address[7:0];
    a_din = random64();
    a_bm = {64{1'b1}};
    fill_address = fill_address + 9'd1;
    filling = (fill_address != 9'd256);
  end else begin
    a_bist_en = ($urandom_range(0, 7) == 0) ? ~a_bist_en : a_bist_en;
    a_men = $urandom_range(0, 3) != 0;
    a_wen = $urandom_range(0, 2) == 0;
    a_ren = $urandom_range(0, 1);
    a_addr = 8'($urandom_range(0, 15) == 0 ? $urandom : $urandom_range(0, 7));
    a_din = random64();
    a_bm = random_mask();
    a_bist_men = $urandom_range(0, 3) != 0;
    a_bist_wen = $urandom_range(0, 2) == 0;
    a_bist_ren = $urandom_range(0, 1);
    a_bist_addr = 8'($urandom_range(0, 15) == 0 ? $urandom : $urandom_range(0, 7));
    a_bist_din = random64();
    a_bist_bm = random_mask();
  end
end

always @(negedge b_clk) begin
  b_bist_en = filling ? 1'b0 : ($urandom_range(0, 7) == 0) ? ~b_bist_en : b_bist_en;
  b_men = filling ? 1'b0 : $urandom_range(0, 3) != 0;
  b_wen = $urandom_range(0, 2) == 0;
  b_ren = $urandom_range(0, 1);
  b_addr = 8'($urandom_range(0, 7));
  b_din = $urandom;
  b_bm = 32'(random_mask());
  b_bist_men = filling ? 1'b0 : $urandom_range(0, 3) != 0;
  b_bist_wen = $urandom_range(0, 2) == 0;
  b_bist_ren = $urandom_range(0, 1);
  b_bist_addr = 8'($urandom_range(0, 7));
  b_bist_din = $urandom;
  b_bist_bm = 32'(random_mask());
end

initial begin
  a_bist_en = 1'b0;
  b_bist_en = 1'b0;
end

// ----------------------------------------------------------------------------
// Kit models and own models
// ----------------------------------------------------------------------------

// The BIST clock is the functional clock of the same port, as in the chip
wire [31:0] kit_1p32_dout, own_1p32_dout;
wire [63:0] kit_1p64_dout, own_1p64_dout;
wire [31:0] kit_2p_a_dout, own_2p_a_dout, kit_2p_b_dout, own_2p_b_dout;

SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) kit_1p32 (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din[31:0]), .A_DOUT(kit_1p32_dout), .A_BM(a_bm[31:0]), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din[31:0]), .A_BIST_BM(a_bist_bm[31:0]));

RM_IHPSG13_1P_256x32_c2_bm_bist own_1p32 (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din[31:0]), .A_DOUT(own_1p32_dout), .A_BM(a_bm[31:0]), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din[31:0]), .A_BIST_BM(a_bist_bm[31:0]));

SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) kit_1p64 (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din), .A_DOUT(kit_1p64_dout), .A_BM(a_bm), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din), .A_BIST_BM(a_bist_bm));

RM_IHPSG13_1P_256x64_c2_bm_bist own_1p64 (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din), .A_DOUT(own_1p64_dout), .A_BM(a_bm), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din), .A_BIST_BM(a_bist_bm));

SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) kit_2p (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din[31:0]), .A_DOUT(kit_2p_a_dout), .A_BM(a_bm[31:0]), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din[31:0]), .A_BIST_BM(a_bist_bm[31:0]),
  .B_CLK(b_clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DLY(1'b1),
  .B_DIN(b_din), .B_DOUT(kit_2p_b_dout), .B_BM(b_bm), .B_BIST_CLK(a_clk),
  .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men), .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren),
  .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din), .B_BIST_BM(b_bist_bm));

RM_IHPSG13_2P_256x32_c2_bm_bist own_2p (
  .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DLY(1'b1),
  .A_DIN(a_din[31:0]), .A_DOUT(own_2p_a_dout), .A_BM(a_bm[31:0]), .A_BIST_CLK(a_clk),
  .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men), .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren),
  .A_BIST_ADDR(a_bist_addr), .A_BIST_DIN(a_bist_din[31:0]), .A_BIST_BM(a_bist_bm[31:0]),
  .B_CLK(b_clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DLY(1'b1),
  .B_DIN(b_din), .B_DOUT(own_2p_b_dout), .B_BM(b_bm), .B_BIST_CLK(a_clk),
  .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men), .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren),
  .B_BIST_ADDR(b_bist_addr), .B_BIST_DIN(b_bist_din), .B_BIST_BM(b_bist_bm));

// ----------------------------------------------------------------------------
// Compare
// ----------------------------------------------------------------------------

int compared = 0;
int differ   = 0;
int changes  = 0;
reg [63:0] last_1p64 = '0;

task automatic check(string what, logic [63:0] kit, logic [63:0] own);
  compared++;
  if (kit !== own) begin
    differ++;
    if (differ <= 10)
      $display("[%0.3f ns] %s: kit 0x%016h, own 0x%016h", $realtime, what, kit, own);
  end
endtask

// Outputs are compared half a cycle after each clock edge, once both
// models have written every word and their read registers have been loaded.
always @(negedge a_clk) begin
  if (!filling && $realtime > 3000.0) begin
    check("1P 256x32 A_DOUT", {32'd0, kit_1p32_dout}, {32'd0, own_1p32_dout});
    check("1P 256x64 A_DOUT", kit_1p64_dout, own_1p64_dout);
    check("2P 256x32 A_DOUT", {32'd0, kit_2p_a_dout}, {32'd0, own_2p_a_dout});
    if (kit_1p64_dout !== last_1p64)
      changes++;
    last_1p64 = kit_1p64_dout;
  end
end

always @(posedge b_clk) begin
  if (!filling && $realtime > 3000.0)
    check("2P 256x32 B_DOUT", {32'd0, kit_2p_b_dout}, {32'd0, own_2p_b_dout});
end

initial begin
  repeat (CYCLES) @(posedge a_clk);
  $display("%0d output samples compared, %0d differ, read data changed %0d times", compared, differ,
           changes);
  if (differ == 0 && changes > CYCLES / 10)
    $display("SRAM MODELS PASS");
  else
    $display("SRAM MODELS FAIL");
  $finish;
end

endmodule

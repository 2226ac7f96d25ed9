// ============================================================================
// rbc_sram_models.sv
// Kit SRAM macro models with plantable faults
// ============================================================================

// Without a planted fault each macro behaves as the kit's functional model:
// BIST pins selected by BIST_EN, bit-masked writes, write-through when REN is
// high with WEN, and a read register that holds between reads.

`timescale 1ns/1ps

module rbc_sram_array #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 8
) (
  input  wire                 a_clk,
  input  wire                 a_men,
  input  wire                 a_wen,
  input  wire                 a_ren,
  input  wire [ADDR_BITS-1:0] a_addr,
  input  wire [WIDTH-1:0]     a_din,
  input  wire [WIDTH-1:0]     a_bm,
  output wire [WIDTH-1:0]     a_dout,
  input  wire                 b_clk,
  input  wire                 b_men,
  input  wire                 b_wen,
  input  wire                 b_ren,
  input  wire [ADDR_BITS-1:0] b_addr,
  input  wire [WIDTH-1:0]     b_din,
  input  wire [WIDTH-1:0]     b_bm,
  output wire [WIDTH-1:0]     b_dout
);

  reg [WIDTH-1:0] cells [0:(1 << ADDR_BITS) - 1];
  reg [WIDTH-1:0] a_read;
  reg [WIDTH-1:0] b_read;

  assign a_dout = a_read;
  assign b_dout = b_read;

  // --------------------------------------------------------------------------
  // Start contents
  // --------------------------------------------------------------------------

  // Every word starts random from a private generator, so that the bench's
  // own $urandom sequence does not move. The seed mixes +sram_seed (1 when
  // absent), the instance name and the simulator's start value, which differs
  // between the gate-level random starts. The simulator's all-ones start is
  // kept, as the worst case of stale contents.
  string           instance_name;
  int              start_seed;
  longint unsigned start_state;

  // SplitMix64
  function automatic longint unsigned next_random(inout longint unsigned state);
    longint unsigned mixed;
    state += 64'h9e37_79b9_7f4a_7c15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    return mixed ^ (mixed >> 31);
  endfunction

  initial begin
    instance_name = $sformatf("%m");
    if (!$value$plusargs("sram_seed=%d", start_seed))
      start_seed = 1;
    start_state = 64'(start_seed) ^ 64'(cells[0]);
    for (int i = 0; i < instance_name.len(); i++)
      start_state = start_state * 64'd131 + 64'(instance_name[i]);
    if (cells[0] !== {WIDTH{1'b1}})
      for (int address = 0; address < (1 << ADDR_BITS); address++)
        cells[address] = WIDTH'(next_random(start_state));
    for (int address = 0; address < (1 << ADDR_BITS); address++)
      rbc_fault::start_words[instance_name][address] = 64'(cells[address]);
  end

  // --------------------------------------------------------------------------
  // Faults of this instance
  // --------------------------------------------------------------------------

  int                 epoch_seen = -1;
  rbc_fault::fault_t  port_fault [2];
  bit                 port_faulty [2];

  function automatic void refresh();
    epoch_seen = rbc_fault::epoch;
    port_faulty[0] = 1'b0;
    port_faulty[1] = 1'b0;
    foreach (rbc_fault::faults[i])
      if (rbc_fault::holds(instance_name, rbc_fault::faults[i].site)) begin
        port_fault[rbc_fault::faults[i].port_b] = rbc_fault::faults[i];
        port_faulty[rbc_fault::faults[i].port_b] = 1'b1;
      end
  endfunction

  function automatic [WIDTH-1:0] seen(int port, int address, logic [WIDTH-1:0] word);
    if (port_faulty[port] && port_fault[port].kind == rbc_fault::FAULT_STUCK &&
        port_fault[port].address == address && port_fault[port].bit_index < WIDTH) begin
      if (word[port_fault[port].bit_index] !== port_fault[port].value)
        rbc_fault::hits++;
      word[port_fault[port].bit_index] = port_fault[port].value;
    end
    return word;
  endfunction

  function automatic bit raises_aggressor(int port, int address, logic [WIDTH-1:0] old_word,
                                          logic [WIDTH-1:0] new_word);
    int b;
    if (!port_faulty[port] || port_fault[port].kind != rbc_fault::FAULT_COUPLING ||
        port_fault[port].aggressor != address || port_fault[port].bit_index >= WIDTH)
      return 1'b0;
    b = port_fault[port].bit_index;
    return old_word[b] === 1'b0 && new_word[b] === 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  always @(posedge a_clk) begin : port_a
    logic [WIDTH-1:0] word;
    if (epoch_seen != rbc_fault::epoch)
      refresh();
    if (a_men && a_wen) begin
      word = (cells[a_addr] & ~a_bm) | (a_din & a_bm);
      cells[a_addr] <= word;
      if (raises_aggressor(0, int'(a_addr), cells[a_addr], word)) begin
        cells[port_fault[0].address][port_fault[0].bit_index] <= 1'b1;
        rbc_fault::hits++;
      end
      if (a_ren)
        a_read <= seen(0, int'(a_addr), word);
    end else if (a_men && a_ren) begin
      a_read <= seen(0, int'(a_addr), cells[a_addr]);
    end
  end

  always @(posedge b_clk) begin : port_b
    logic [WIDTH-1:0] word;
    if (epoch_seen != rbc_fault::epoch)
      refresh();
    if (b_men && b_wen) begin
      word = (cells[b_addr] & ~b_bm) | (b_din & b_bm);
      cells[b_addr] <= word;
      if (raises_aggressor(1, int'(b_addr), cells[b_addr], word)) begin
        cells[port_fault[1].address][port_fault[1].bit_index] <= 1'b1;
        rbc_fault::hits++;
      end
      if (b_ren)
        b_read <= seen(1, int'(b_addr), word);
    end else if (b_men && b_ren) begin
      b_read <= seen(1, int'(b_addr), cells[b_addr]);
    end
  end

endmodule

// ============================================================================
// Single-port macros
// ============================================================================

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [31:0] A_DIN;
  input         A_DLY;
  output [31:0] A_DOUT;
  input  [31:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN;
  input  [31:0] A_BIST_BM;

  rbc_sram_array #(.WIDTH(32), .ADDR_BITS(8)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr (8'd0),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout ()
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [63:0] A_DIN;
  input         A_DLY;
  output [63:0] A_DOUT;
  input  [63:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [63:0] A_BIST_DIN;
  input  [63:0] A_BIST_BM;

  rbc_sram_array #(.WIDTH(64), .ADDR_BITS(8)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr (8'd0),
    .b_din  (64'd0),
    .b_bm   (64'd0),
    .b_dout ()
  );

endmodule

// ============================================================================
// Two-port macro
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);

  input         A_CLK;
  input         A_MEN;
  input         A_WEN;
  input         A_REN;
  input  [7:0]  A_ADDR;
  input  [31:0] A_DIN;
  input         A_DLY;
  output [31:0] A_DOUT;
  input  [31:0] A_BM;
  input         A_BIST_CLK;
  input         A_BIST_EN;
  input         A_BIST_MEN;
  input         A_BIST_WEN;
  input         A_BIST_REN;
  input  [7:0]  A_BIST_ADDR;
  input  [31:0] A_BIST_DIN;
  input  [31:0] A_BIST_BM;
  input         B_CLK;
  input         B_MEN;
  input         B_WEN;
  input         B_REN;
  input  [7:0]  B_ADDR;
  input  [31:0] B_DIN;
  input         B_DLY;
  output [31:0] B_DOUT;
  input  [31:0] B_BM;
  input         B_BIST_CLK;
  input         B_BIST_EN;
  input         B_BIST_MEN;
  input         B_BIST_WEN;
  input         B_BIST_REN;
  input  [7:0]  B_BIST_ADDR;
  input  [31:0] B_BIST_DIN;
  input  [31:0] B_BIST_BM;

  rbc_sram_array #(.WIDTH(32), .ADDR_BITS(8)) u_array (
    .a_clk  (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .a_men  (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .a_wen  (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .a_ren  (A_BIST_EN ? A_BIST_REN  : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din  (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .a_bm   (A_BIST_EN ? A_BIST_BM   : A_BM),
    .a_dout (A_DOUT),
    .b_clk  (B_BIST_EN ? B_BIST_CLK  : B_CLK),
    .b_men  (B_BIST_EN ? B_BIST_MEN  : B_MEN),
    .b_wen  (B_BIST_EN ? B_BIST_WEN  : B_WEN),
    .b_ren  (B_BIST_EN ? B_BIST_REN  : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din  (B_BIST_EN ? B_BIST_DIN  : B_DIN),
    .b_bm   (B_BIST_EN ? B_BIST_BM   : B_BM),
    .b_dout (B_DOUT)
  );

endmodule

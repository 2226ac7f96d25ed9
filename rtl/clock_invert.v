// ============================================================================
// clock_invert.v
// Clock inverter cell wrapper
// ============================================================================

module clock_invert (
  input  wire clk,
  output wire clk_n
);

sg13g2_inv_1 u_cell (
  .A (clk),
  .Y (clk_n)
);

endmodule

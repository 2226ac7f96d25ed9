// ============================================================================
// stage_clock_switch.v
// Glitch-free switch between io_clk and core_clk
// ============================================================================

module stage_clock_switch (
  input  wire io_clk,
  input  wire core_clk,
  input  wire rst_n,
  input  wire test_mode,
  input  wire select_core,
  output wire clk_out
);

wire io_rst_n;
wire core_rst_n;

reset_sync u_io_reset (
  .clk       (io_clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (io_rst_n)
);

reset_sync u_core_reset (
  .clk       (core_clk),
  .rst_n_in  (rst_n),
  .test_mode (test_mode),
  .rst_n_out (core_rst_n)
);

// ----------------------------------------------------------------------------
// io_clk side
// ----------------------------------------------------------------------------

reg  io_enable;
reg  core_enable;
wire core_enable_seen;

sync_bit #(.RESET_VALUE(1'b0)) u_core_on_sync (
  .clk   (io_clk),
  .rst_n (io_rst_n),
  .d     (core_enable),
  .q     (core_enable_seen)
);

// The gate latch holds its enable while the clock is high, so the enable
// flops can take the rising edge and give their inputs a whole cycle.
always @(posedge io_clk or negedge io_rst_n) begin
  if (!io_rst_n)
    io_enable <= 1'b1;
  else
    io_enable <= ~select_core & ~core_enable_seen;
end

// ----------------------------------------------------------------------------
// core_clk side
// ----------------------------------------------------------------------------

wire select_core_seen;
wire io_enable_seen;

sync_bit #(.RESET_VALUE(1'b0)) u_select_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (select_core),
  .q     (select_core_seen)
);

sync_bit #(.RESET_VALUE(1'b1)) u_io_on_sync (
  .clk   (core_clk),
  .rst_n (core_rst_n),
  .d     (io_enable),
  .q     (io_enable_seen)
);

always @(posedge core_clk or negedge core_rst_n) begin
  if (!core_rst_n)
    core_enable <= 1'b0;
  else
    core_enable <= select_core_seen & ~io_enable_seen;
end

// ----------------------------------------------------------------------------
// Gates and merge
// ----------------------------------------------------------------------------

// In test mode both inputs already carry core_clk, so the io path is forced
// on and the core path off to give exactly one clock.
wire io_gated;
wire core_gated;
wire core_gate_enable;

assign core_gate_enable = core_enable & ~test_mode;

clock_gate u_io_gate (
  .clk         (io_clk),
  .enable      (io_enable),
  .test_enable (test_mode),
  .gated_clk   (io_gated)
);

clock_gate u_core_gate (
  .clk         (core_clk),
  .enable      (core_gate_enable),
  .test_enable (1'b0),
  .gated_clk   (core_gated)
);

sg13g2_or2_1 u_merge (
  .A (io_gated),
  .B (core_gated),
  .X (clk_out)
);

endmodule

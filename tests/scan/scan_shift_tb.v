// ============================================================================
// scan_shift_tb.v
// Scan shift testbench of the chip netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

localparam PERIOD    = 50.0;
localparam MAX_STEPS = 65536;

// ----------------------------------------------------------------------------
// Chip pins
// ----------------------------------------------------------------------------

reg        core_clk;
reg  [7:0] scan_in;

wire [7:0] host_data;
wire       host_frame;
wire       host_tx_clk;
wire [7:0] m0_data;
wire       m0_frame;
wire       m0_tx_clk;
wire [7:0] m1_data;
wire       m1_frame;
wire       m1_tx_clk;
wire [7:0] m2_data;
wire       m2_frame;
wire       m2_tx_clk;
wire [7:0] m3_data;
wire       m3_frame;
wire       m3_tx_clk;
wire       alert;

assign m0_data = scan_in;

// Every clock mux selects core_clk in test mode, so io_clk and the received
// clocks are held low.
rbc_chip u_chip (
  .host_data   (host_data),
  .host_frame  (host_frame),
  .host_rx_clk (1'b0),
  .host_tx_clk (host_tx_clk),
  .m0_data     (m0_data),
  .m0_frame    (m0_frame),
  .m0_rx_clk   (1'b0),
  .m0_tx_clk   (m0_tx_clk),
  .m1_data     (m1_data),
  .m1_frame    (m1_frame),
  .m1_rx_clk   (1'b0),
  .m1_tx_clk   (m1_tx_clk),
  .m2_data     (m2_data),
  .m2_frame    (m2_frame),
  .m2_rx_clk   (1'b0),
  .m2_tx_clk   (m2_tx_clk),
  .m3_data     (m3_data),
  .m3_frame    (m3_frame),
  .m3_rx_clk   (1'b0),
  .m3_tx_clk   (m3_tx_clk),
  .core_clk    (core_clk),
  .io_clk      (1'b0),
  .rst_n       (1'b1),
  .test_mode   (1'b1),
  .scan_en     (1'b1),
  .alert       (alert)
);

// ----------------------------------------------------------------------------
// Scan clock
// ----------------------------------------------------------------------------

initial begin
  core_clk = 1'b0;
  forever #(PERIOD / 2) core_clk = ~core_clk;
end

// ----------------------------------------------------------------------------
// Shift
// ----------------------------------------------------------------------------

// Each stimulus word holds the eight scan inputs of one shift cycle and, in
// bit 8, whether they change after the falling edge instead of the rising one.
reg [8:0] stimulus [0:MAX_STEPS - 1];
reg [1023:0] stimulus_file;
reg [1023:0] trace_file;
integer steps;
integer trace;
integer step;

initial begin
  if (!$value$plusargs("stimulus=%s", stimulus_file) ||
      !$value$plusargs("trace=%s", trace_file) ||
      !$value$plusargs("steps=%d", steps)) begin
    $display("FAIL: +stimulus, +trace and +steps are needed");
    $finish;
  end
  if (steps > MAX_STEPS) begin
    $display("FAIL: %0d steps, at most %0d", steps, MAX_STEPS);
    $finish;
  end
  $readmemh(stimulus_file, stimulus, 0, steps - 1);
  trace = $fopen(trace_file, "w");
  scan_in = 8'd0;

  for (step = 0; step < steps; step = step + 1) begin
    @(posedge core_clk);
    #10.0;
    if (!stimulus[step][8])
      scan_in = stimulus[step][7:0];
    #25.0;
    if (stimulus[step][8])
      scan_in = stimulus[step][7:0];

    // The lockup latches change the scan outputs half a period after the
    // rising edge, so they are read shortly before the next one.
    #10.0;
    $fwrite(trace, "%b\n", m2_data);
  end

  $fclose(trace);
  $display("DONE: %0d steps", steps);
  $finish;
end

endmodule

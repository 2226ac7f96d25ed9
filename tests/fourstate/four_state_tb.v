// ============================================================================
// four_state_tb.v
// Control outputs of rbc_chip after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

// Clock periods in ps, set from design.json by the run script
parameter CORE_PERIOD_PS    = 7299;
parameter IO_PERIOD_PS      = 10000;
parameter HOST_RX_PERIOD_PS = 10000;
parameter M0_RX_PERIOD_PS   = 10000;
parameter M1_RX_PERIOD_PS   = 10000;
parameter M2_RX_PERIOD_PS   = 10000;
parameter M3_RX_PERIOD_PS   = 10000;

// The idle run is long enough for every member port to take its token after
// 600 quiet io cycles, so that the values it drives are checked too.
parameter RESET_IO_CYCLES    = 10;
parameter SETTLE_CORE_CYCLES = 16;
parameter IDLE_CORE_CYCLES   = 1500;

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------

reg core_clk    = 1'b0;
reg io_clk      = 1'b0;
reg host_rx_clk = 1'b0;
reg m0_rx_clk   = 1'b0;
reg m1_rx_clk   = 1'b0;
reg m2_rx_clk   = 1'b0;
reg m3_rx_clk   = 1'b0;
reg rst_n       = 1'b0;
reg test_mode   = 1'b0;
reg scan_en     = 1'b0;

wire [7:0] host_data;
wire [7:0] m0_data;
wire [7:0] m1_data;
wire [7:0] m2_data;
wire [7:0] m3_data;
wire       host_frame;
wire       m0_frame;
wire       m1_frame;
wire       m2_frame;
wire       m3_frame;
wire       host_tx_clk;
wire       m0_tx_clk;
wire       m1_tx_clk;
wire       m2_tx_clk;
wire       m3_tx_clk;
wire       alert;

// Board pull-downs. The far ends stay silent, so every port bus idles low.
pulldown host_data_pull [7:0] (host_data);
pulldown m0_data_pull   [7:0] (m0_data);
pulldown m1_data_pull   [7:0] (m1_data);
pulldown m2_data_pull   [7:0] (m2_data);
pulldown m3_data_pull   [7:0] (m3_data);
pulldown host_frame_pull (host_frame);
pulldown m0_frame_pull   (m0_frame);
pulldown m1_frame_pull   (m1_frame);
pulldown m2_frame_pull   (m2_frame);
pulldown m3_frame_pull   (m3_frame);

rbc_chip dut (
  .host_data   (host_data),
  .host_frame  (host_frame),
  .host_rx_clk (host_rx_clk),
  .host_tx_clk (host_tx_clk),
  .m0_data     (m0_data),
  .m0_frame    (m0_frame),
  .m0_rx_clk   (m0_rx_clk),
  .m0_tx_clk   (m0_tx_clk),
  .m1_data     (m1_data),
  .m1_frame    (m1_frame),
  .m1_rx_clk   (m1_rx_clk),
  .m1_tx_clk   (m1_tx_clk),
  .m2_data     (m2_data),
  .m2_frame    (m2_frame),
  .m2_rx_clk   (m2_rx_clk),
  .m2_tx_clk   (m2_tx_clk),
  .m3_data     (m3_data),
  .m3_frame    (m3_frame),
  .m3_rx_clk   (m3_rx_clk),
  .m3_tx_clk   (m3_tx_clk),
  .core_clk    (core_clk),
  .io_clk      (io_clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .scan_en     (scan_en),
  .alert       (alert)
);

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

// Odd periods alternate their half periods, so that no rounding drifts
always begin
  #((CORE_PERIOD_PS / 2) / 1000.0) core_clk = 1'b1;
  #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0) core_clk = 1'b0;
end

always begin
  #((IO_PERIOD_PS / 2) / 1000.0) io_clk = 1'b1;
  #((IO_PERIOD_PS - IO_PERIOD_PS / 2) / 1000.0) io_clk = 1'b0;
end

// The far ends' clocks start at their own phases
initial begin
  #1.3;
  forever begin
    #((HOST_RX_PERIOD_PS / 2) / 1000.0) host_rx_clk = 1'b1;
    #((HOST_RX_PERIOD_PS - HOST_RX_PERIOD_PS / 2) / 1000.0) host_rx_clk = 1'b0;
  end
end

initial begin
  #2.7;
  forever begin
    #((M0_RX_PERIOD_PS / 2) / 1000.0) m0_rx_clk = 1'b1;
    #((M0_RX_PERIOD_PS - M0_RX_PERIOD_PS / 2) / 1000.0) m0_rx_clk = 1'b0;
  end
end

initial begin
  #3.1;
  forever begin
    #((M1_RX_PERIOD_PS / 2) / 1000.0) m1_rx_clk = 1'b1;
    #((M1_RX_PERIOD_PS - M1_RX_PERIOD_PS / 2) / 1000.0) m1_rx_clk = 1'b0;
  end
end

initial begin
  #4.4;
  forever begin
    #((M2_RX_PERIOD_PS / 2) / 1000.0) m2_rx_clk = 1'b1;
    #((M2_RX_PERIOD_PS - M2_RX_PERIOD_PS / 2) / 1000.0) m2_rx_clk = 1'b0;
  end
end

initial begin
  #0.9;
  forever begin
    #((M3_RX_PERIOD_PS / 2) / 1000.0) m3_rx_clk = 1'b1;
    #((M3_RX_PERIOD_PS - M3_RX_PERIOD_PS / 2) / 1000.0) m3_rx_clk = 1'b0;
  end
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

// Room for the control outputs that the run script lists
localparam SIGNALS = 128;

reg [8*8:1]       phase;
reg               in_reset;
reg [SIGNALS-1:0] reported;
reg [SIGNALS-1:0] seen_high;
integer           bad_samples;
integer           samples;
reg               settle;
reg               suspect;
integer           missing;
integer           notes;

// A sample counts only if the value is still wrong one picosecond later, so
// that a sample landing on a clock edge never judges a transition.
task judge;
  input integer  index;
  input [8*32:1] name;
  input          value;
  input          wrong;
  input [8*8:1]  expected;
  begin
    if (wrong & ~settle)
      suspect = 1'b1;
    if (wrong & settle) begin
      bad_samples = bad_samples + 1;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if ((value === 1'b0) || (value === 1'b1))
          $display("WRONG %0s = %b, expected %0s, at %0.3f ns (%0s)", name, value, expected, $realtime, phase);
        else
          $display("UNKNOWN %0s = %b, expected %0s, at %0.3f ns (%0s)", name, value, expected, $realtime, phase);
      end
    end
  end
endtask

task check_known;
  input integer  index;
  input [8*32:1] name;
  input          value;
  begin
    if (value === 1'b1)
      seen_high[index] = 1'b1;
    judge(index, name, value, (value !== 1'b0) && (value !== 1'b1), "0 or 1");
  end
endtask

task check_value;
  input integer  index;
  input [8*32:1] name;
  input          value;
  input          expected;
  begin
    if (value === 1'b1)
      seen_high[index] = 1'b1;
    judge(index, name, value, value !== expected, expected ? "1" : "0");
  end
endtask

// Scan data is only compared after a shift, so an unknown value is noted but
// not judged
task note_known;
  input integer  index;
  input [8*32:1] name;
  input          value;
  begin
    if ((value !== 1'b0) && (value !== 1'b1) && !reported[index]) begin
      if (!settle) begin
        suspect = 1'b1;
      end else begin
        reported[index] = 1'b1;
        notes = notes + 1;
        $display("NOTE %0s = %b at %0.3f ns (%0s), scan data, not judged", name, value, $realtime, phase);
      end
    end
  end
endtask

// A frame pin is checked wherever the chip drives it
task check_driven;
  input integer  index;
  input [8*32:1] name;
  input          enable;
  input          value;
  begin
    if (enable !== 1'b0)
      check_known(index, name, value);
  end
endtask

`include "four_state_controls.vh"

task sample;
  begin
    settle  = 1'b0;
    suspect = 1'b0;
    check_controls;
    if (suspect) begin
      #0.001;
      settle = 1'b1;
      check_controls;
    end
    samples = samples + 1;
  end
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

real io_ns;
real core_ns;

initial begin
  io_ns       = IO_PERIOD_PS / 1000.0;
  core_ns     = CORE_PERIOD_PS / 1000.0;
  phase       = "reset";
  in_reset    = 1'b1;
  reported    = {SIGNALS{1'b0}};
  seen_high   = {SIGNALS{1'b0}};
  bad_samples = 0;
  samples     = 0;
  missing     = 0;
  notes       = 0;
  if ($test$plusargs("test_mode"))
    test_mode = 1'b1;
  $display("run: test_mode %0d, core_clk %0d ps, io_clk %0d ps, reset %0d io cycles, idle %0d core cycles",
           test_mode, CORE_PERIOD_PS, IO_PERIOD_PS, RESET_IO_CYCLES, IDLE_CORE_CYCLES);

  // Reset, sampled from its fourth io cycle on
  #(4 * io_ns + 0.5);
  repeat (RESET_IO_CYCLES - 4) begin
    repeat (10) begin
      sample;
      #(io_ns / 10.0);
    end
  end
  rst_n = 1'b1;
  $display("reset released at %0.3f ns", $realtime);

  // Every domain leaves reset within three of its cycles
  phase    = "release";
  in_reset = 1'b0;
  #(SETTLE_CORE_CYCLES * core_ns);

  phase = "idle";
  repeat (IDLE_CORE_CYCLES) begin
    repeat (7) begin
      sample;
      #(core_ns / 7.0);
    end
  end

  check_coverage;
  $display("samples %0d, failing samples %0d, signals %0d, notes %0d", samples, bad_samples, CONTROL_COUNT,
           notes);
  if ((bad_samples == 0) && (missing == 0))
    $display("FOUR-STATE RUN PASS");
  else
    $display("FOUR-STATE RUN FAIL");
  $finish;
end

endmodule

// ============================================================================
// switch_tb.sv
// Stage clock switch against glitches and lost switches
// ============================================================================

`timescale 1ns/1ps

module switch_tb;

parameter real CORE_PERIOD = 7.299;
parameter real IO_PERIOD   = 10.0;
parameter real JITTER      = 0.02;
parameter real DEADLINE    = 200.0;
parameter int  BINS        = 73;
parameter int  REPEATS     = 3;

integer seed;
integer hold_cycles;
real    io_duty;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

reg  io_pin   = 1'b0;
reg  core_clk = 1'b0;
reg  io_run   = 1'b1;
reg  core_run = 1'b1;
reg  io_stop_high   = 1'b0;
reg  core_stop_high = 1'b0;
reg  test_mode = 1'b0;
real half_min  = 1.0e9;

// Stands in for u_io_clock_mux, so that in test mode both inputs carry core_clk
wire io_clk = test_mode ? core_clk : io_pin;

function real uniform(input real low, input real high);
  uniform = low + (high - low) * (($random(seed) & 32'h7fffffff) / 2147483648.0);
endfunction

always begin : io_generator
  real period;
  real high;
  if (!io_run)
    wait (io_run);
  period = IO_PERIOD + uniform(-JITTER, JITTER);
  high = period * io_duty;
  if (high < half_min)
    half_min = high;
  if (period - high < half_min)
    half_min = period - high;
  io_pin = 1'b1;
  #(high);
  if (!io_run && io_stop_high)
    wait (io_run);
  io_pin = 1'b0;
  #(period - high);
end

always begin : core_generator
  real period;
  if (!core_run)
    wait (core_run);
  period = CORE_PERIOD + uniform(-JITTER, JITTER);
  if (period / 2.0 < half_min)
    half_min = period / 2.0;
  core_clk = 1'b1;
  #(period / 2.0);
  if (!core_run && core_stop_high)
    wait (core_run);
  core_clk = 1'b0;
  #(period / 2.0);
end

// ----------------------------------------------------------------------------
// Mode flop and reset
// ----------------------------------------------------------------------------

// The select comes from an io-clocked mode flop some way off, so it reaches
// the switch a random wire delay after the io edge.
reg  rst_n       = 1'b0;
reg  mode_q      = 1'b0;
reg  select_core = 1'b0;
real select_wire = 0.3;

always @(mode_q)
  select_core <= #(select_wire) mode_q;

// ----------------------------------------------------------------------------
// Switch
// ----------------------------------------------------------------------------

wire clk_out;

stage_clock_switch dut (
  .io_clk      (io_clk),
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .select_core (select_core),
  .clk_out     (clk_out)
);

// ----------------------------------------------------------------------------
// Monitors
// ----------------------------------------------------------------------------

string  phase_name = "power-up";
integer failures   = 0;
integer glitches   = 0;
integer overlaps   = 0;
integer switches   = 0;
reg     armed      = 1'b0;
real    last_edge  = 0.0;
real    narrowest  = 1.0e9;
real    core_rise  = 0.0;
integer io_pulses   = 0;
integer core_pulses = 0;

task fail(input string text);
  begin
    failures = failures + 1;
    if (failures <= 20)
      $display("%0.3f ns  FAIL  %s: %s", $realtime, phase_name, text);
  end
endtask

always @(posedge core_clk)
  core_rise = $realtime;

// Every high and low pulse of clk_out against the narrower half-period
always @(clk_out) begin
  if (armed) begin
    if (clk_out === 1'bx || clk_out === 1'bz)
      fail("clk_out unknown");
    else if ($realtime - last_edge < half_min - 0.001) begin
      glitches = glitches + 1;
      fail($sformatf("glitch, %s pulse of %0.3f ns, limit %0.3f ns",
                     clk_out ? "low" : "high", $realtime - last_edge, half_min));
    end
    if ($realtime - last_edge < narrowest)
      narrowest = $realtime - last_edge;
  end
  last_edge = $realtime;
end

always @(posedge clk_out) begin
  if (dut.io_gated === 1'b1)
    io_pulses = io_pulses + 1;
  if (dut.core_gated === 1'b1)
    core_pulses = core_pulses + 1;
end

// Overlaps of zero length are delta ordering inside one time step
wire enables_both = (dut.io_enable | test_mode) & dut.core_gate_enable;
wire gated_both   = dut.io_gated & dut.core_gated;
real enables_since;
real gated_since;

always @(posedge enables_both)
  enables_since = $realtime;

always @(negedge enables_both)
  if (armed && $realtime > enables_since) begin
    overlaps = overlaps + 1;
    fail($sformatf("both gates enabled for %0.3f ns", $realtime - enables_since));
  end

always @(posedge gated_both)
  gated_since = $realtime;

always @(negedge gated_both)
  if (armed && $realtime > gated_since) begin
    overlaps = overlaps + 1;
    fail($sformatf("both gated clocks high for %0.3f ns", $realtime - gated_since));
  end

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

real latency_max [0:1];

task wait_io(input integer cycles);
  repeat (cycles) @(posedge io_clk);
endtask

// The switch is complete when both enable flops show the selection and two
// clk_out edges have come from the selected clock.
task expect_selected(input reg value, input real start);
  integer seen;
  real first;
  begin
    seen = 0;
    first = 0.0;
    fork : completion
      begin
        while (seen < 2) begin
          @(posedge clk_out);
          if (dut.io_enable === !value && dut.core_enable === value &&
              (value ? dut.core_gated : dut.io_gated) === 1'b1) begin
            if (seen == 0)
              first = $realtime;
            seen = seen + 1;
          end
        end
        disable completion;
      end
      begin
        #(DEADLINE);
        fail($sformatf("switch to %s not complete after %0.0f ns",
                       value ? "core_clk" : "io_clk", DEADLINE));
        disable completion;
      end
    join
    if (seen == 2 && first - start > latency_max[value])
      latency_max[value] = first - start;
  end
endtask

task launch_select(input reg value, input integer bin);
  real core_phase;
  begin
    forever begin
      @(posedge io_clk);
      core_phase = $realtime - core_rise;
      if (bin < 0 || $rtoi(core_phase / CORE_PERIOD * BINS) == bin)
        break;
    end
    select_wire = uniform(0.05, 1.5);
    mode_q <= value;
  end
endtask

task switch_to(input reg value, input integer bin);
  real start;
  begin
    launch_select(value, bin);
    start = $realtime;
    switches = switches + 1;
    expect_selected(value, start);
    wait_io(hold_cycles + $unsigned($random(seed)) % 8);
  end
endtask

task chip_reset(input real low, input reg mode_resets);
  begin
    rst_n = 1'b0;
    if (mode_resets)
      mode_q = 1'b0;
    #(low);
    rst_n = 1'b1;
  end
endtask

task report_phase(input integer failures_before);
  $display("%-48s %s", phase_name, failures == failures_before ? "ok" : "FAIL");
endtask

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

integer bin;
integer repeat_index;
integer trial;
integer failures_before;
reg     mode_value;

initial begin
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  if (!$value$plusargs("hold=%d", hold_cycles))
    hold_cycles = 8;
  io_duty = uniform(0.45, 0.55);
  latency_max[0] = 0.0;
  latency_max[1] = 0.0;
  $display("stage clock switch, seed %0d, io duty %0.1f%%, select hold %0d io cycles",
           seed, io_duty * 100.0, hold_cycles);

  // Reset release in either order
  phase_name = "reset release, io side first";
  failures_before = failures;
  #(uniform(0.0, 20.0));
  core_run = 1'b0;
  #(20.0);
  rst_n = 1'b1;
  wait_io(4);
  armed = 1'b1;
  last_edge = $realtime;
  core_run = 1'b1;
  expect_selected(1'b0, $realtime);
  switch_to(1'b1, -1);
  switch_to(1'b0, -1);
  report_phase(failures_before);

  phase_name = "reset release, core side first";
  failures_before = failures;
  armed = 1'b0;
  rst_n = 1'b0;
  io_run = 1'b0;
  #(20.0);
  rst_n = 1'b1;
  #(40.0);
  io_run = 1'b1;
  last_edge = $realtime;
  armed = 1'b1;
  expect_selected(1'b0, $realtime);
  switch_to(1'b1, -1);
  switch_to(1'b0, -1);
  report_phase(failures_before);

  // Mode change at every phase of core_clk against the io edge
  phase_name = "mode change, every clock phase";
  failures_before = failures;
  for (repeat_index = 0; repeat_index < REPEATS; repeat_index = repeat_index + 1)
    for (bin = 0; bin < BINS; bin = bin + 1) begin
      switch_to(1'b1, bin);
      switch_to(1'b0, bin);
    end
  report_phase(failures_before);

  // rst_n in either mode, long and short
  phase_name = "rst_n in io and core mode";
  failures_before = failures;
  for (trial = 0; trial < 4 * BINS; trial = trial + 1) begin
    mode_value = trial % 2;
    if (mode_q != mode_value)
      switch_to(mode_value, -1);
    wait_io(2);
    #(uniform(0.0, 10.0));
    chip_reset(trial % 4 < 2 ? uniform(0.2, 3.0) : uniform(3.0, 60.0), trial % 8 < 4);
    expect_selected(mode_q, $realtime);
  end
  report_phase(failures_before);

  // A stopped clock holds its side in reset
  phase_name = "io_clk stopped through rst_n";
  failures_before = failures;
  if (mode_q)
    switch_to(1'b0, -1);
  for (trial = 0; trial < 4; trial = trial + 1) begin
    io_stop_high = trial % 2;
    io_run = 1'b0;
    #(30.0);
    chip_reset(uniform(5.0, 30.0), 1'b1);
    #(200.0);
    if (dut.io_rst_n !== 1'b0 || dut.core_enable !== 1'b0)
      fail("io side left reset or core gate enabled with io_clk stopped");
    if (dut.core_gated !== 1'b0)
      fail("core_clk pulses while io side is in reset");
    #(uniform(0.0, 10.0));
    io_run = 1'b1;
    expect_selected(1'b0, $realtime);
  end
  report_phase(failures_before);

  phase_name = "core_clk stopped, select held";
  failures_before = failures;
  for (trial = 0; trial < 4; trial = trial + 1) begin
    core_stop_high = trial % 2;
    core_run = 1'b0;
    #(uniform(0.0, 10.0));
    launch_select(1'b1, -1);
    #(200.0);
    if (dut.core_enable !== 1'b0 || dut.io_enable !== 1'b0)
      fail("switch moved while core_clk was stopped");
    core_run = 1'b1;
    expect_selected(1'b1, $realtime);
    switch_to(1'b0, -1);
  end
  report_phase(failures_before);

  // The tester holds io_clk low while it moves test_mode
  phase_name = "test mode entry, scan shift and exit";
  failures_before = failures;
  for (trial = 0; trial < 2 * BINS; trial = trial + 1) begin
    mode_value = trial % 2;
    if (mode_q != mode_value)
      switch_to(mode_value, -1);
    wait_io(2);
    io_run = 1'b0;
    wait (io_pin == 1'b0);
    #(uniform(0.0, CORE_PERIOD));
    test_mode = 1'b1;
    repeat (20) begin
      @(negedge core_clk);
      if (trial % 4 >= 2) begin
        force dut.io_enable = $random(seed);
        force dut.core_enable = $random(seed);
        release dut.io_enable;
        release dut.core_enable;
      end
    end
    repeat (4) begin
      @(posedge core_clk);
      #0.001;
      if (clk_out !== 1'b1)
        fail("clk_out does not follow core_clk in test mode");
    end
    @(negedge core_clk);
    rst_n = 1'b0;
    mode_q = 1'b0;
    #(uniform(0.0, CORE_PERIOD));
    test_mode = 1'b0;
    #(uniform(1.0, 20.0));
    io_run = 1'b1;
    #(uniform(1.0, 20.0));
    rst_n = 1'b1;
    expect_selected(1'b0, $realtime);
  end
  report_phase(failures_before);

  // Results
  $display("switches %0d, switch time to core_clk %0.3f ns and to io_clk %0.3f ns at most",
           switches, latency_max[1], latency_max[0]);
  $display("clk_out pulses from io_clk %0d and from core_clk %0d, narrowest %0.3f ns, limit %0.3f ns",
           io_pulses, core_pulses, narrowest, half_min);
  if (failures == 0)
    $display("SWITCH PASS");
  else
    $fatal(1, "SWITCH FAIL: %0d failures, %0d glitches, %0d overlaps", failures, glitches, overlaps);
  $finish;
end

endmodule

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
parameter real WATCHDOG    = 5.0e6;
parameter int  BINS        = 73;
parameter int  REPEATS     = 3;

integer seed = 1;
integer run_seed;
integer pulse_cycles;
reg     test_mode_live;
real    io_duty;

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

reg  io_pin         = 1'b0;
reg  core_clk       = 1'b0;
reg  io_run         = 1'b1;
reg  core_run       = 1'b1;
reg  io_stop_high   = 1'b0;
reg  core_stop_high = 1'b0;
reg  test_mode      = 1'b0;
reg  started        = 1'b0;
reg  io_idle        = 1'b0;
reg  core_idle      = 1'b0;
real half_min       = 1.0e9;

// Stands in for u_io_clock_mux, so that in test mode both inputs carry core_clk
wire io_clk = test_mode ? core_clk : io_pin;

function real uniform(input real low, input real high);
  uniform = low + (high - low) * (($random(seed) & 32'h7fffffff) / 2147483648.0);
endfunction

always begin : io_generator
  real period;
  real high;
  wait (started);
  if (!io_run) begin
    io_idle = 1'b1;
    wait (io_run);
    io_idle = 1'b0;
  end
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
  wait (started);
  if (!core_run) begin
    core_idle = 1'b1;
    wait (core_run);
    core_idle = 1'b0;
  end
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

string  phase_name      = "power-up";
integer failures        = 0;
integer failures_before = 0;
integer glitches        = 0;
integer overlaps        = 0;
integer switches        = 0;
integer runts           = 0;
integer io_pulses       = 0;
integer core_pulses     = 0;
reg     armed           = 1'b0;
real    last_edge       = 0.0;
real    narrowest       = 1.0e9;
real    narrowest_runt  = 1.0e9;
real    core_rise       = 0.0;
real    reset_fall      = 0.0;
reg     core_mode_q     = 1'b0;
reg     core_at_reset   = 1'b0;

task fail(input string text);
  begin
    failures = failures + 1;
    if (failures - failures_before <= 5)
      $display("%0.3f ns  FAIL  %s: %s (%0.3f ns after rst_n fell, select %b)",
               $realtime, phase_name, text, $realtime - reset_fall, select_core);
  end
endtask

always @(posedge core_clk) begin
  core_rise = $realtime;
  core_mode_q <= dut.core_enable;
end

// rst_n sets the io enable and clears the core enable at once. A core pulse
// that has begun still completes, and the io gate may open right behind it,
// so one short pulse or overlap within an io period of the fall is counted
// apart when the core gate was open.
always @(negedge rst_n) begin
  reset_fall = $realtime;
  core_at_reset = core_mode_q;
end

function bit reset_runt();
  reset_runt = core_at_reset && $realtime - reset_fall <= IO_PERIOD;
endfunction

// Every high and low pulse of clk_out against the narrower half-period
always @(clk_out) begin
  if (armed) begin
    if (clk_out === 1'bx || clk_out === 1'bz)
      fail("clk_out unknown");
    else if ($realtime - last_edge < half_min - 0.001) begin
      if (reset_runt()) begin
        runts = runts + 1;
        if ($realtime - last_edge < narrowest_runt)
          narrowest_runt = $realtime - last_edge;
      end else begin
        glitches = glitches + 1;
        fail($sformatf("glitch, %s pulse of %0.3f ns, limit %0.3f ns",
                       clk_out ? "low" : "high", $realtime - last_edge, half_min));
      end
    end else if ($realtime - last_edge < narrowest)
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
    if (reset_runt())
      runts = runts + 1;
    else begin
      overlaps = overlaps + 1;
      fail($sformatf("both gated clocks high for %0.3f ns", $realtime - gated_since));
    end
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

// A bin is a slice of the core_clk phase at the io edge that launches the
// select, and -1 takes the next io edge.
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
    switches = switches + 1;
  end
endtask

task switch_to(input reg value, input integer bin);
  begin
    launch_select(value, bin);
    expect_selected(value, $realtime);
    wait_io(2 + $unsigned($random(seed)) % 8);
  end
endtask

// The select returns after a given number of io cycles, whether or not the
// switch has completed.
task select_pulse(input reg value, input integer cycles, input integer bin);
  begin
    launch_select(value, bin);
    wait_io(cycles - 1);
    launch_select(!value, -1);
    expect_selected(!value, $realtime);
    wait_io(2 + $unsigned($random(seed)) % 8);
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

task stop_clocks;
  begin
    io_stop_high = 1'b0;
    core_stop_high = 1'b0;
    io_run = 1'b0;
    core_run = 1'b0;
    wait (io_idle && core_idle);
    #(uniform(0.5, 5.0));
  end
endtask

task start_phase(input string name);
  begin
    phase_name = name;
    failures_before = failures;
  end
endtask

task end_phase;
  $display("%-52s %s", phase_name, failures == failures_before ? "ok" : "FAIL");
endtask

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

initial begin
  #(WATCHDOG);
  $fatal(1, "SWITCH FAIL: %s still running at %0.0f ns", phase_name, $realtime);
end

integer bin;
integer repeat_index;
integer trial;
integer cycles;
reg     mode_value;

initial begin
  if (!$value$plusargs("seed=%d", run_seed))
    run_seed = 1;

  // The first draws of a small seed lie close to zero
  seed = run_seed;
  repeat (8)
    io_duty = uniform(0.0, 1.0);

  // Seeds 1 and 2 take the duty cycle limits of io_clk
  if (run_seed == 1)
    io_duty = 0.45;
  else if (run_seed == 2)
    io_duty = 0.55;
  else
    io_duty = uniform(0.45, 0.55);
  if (!$value$plusargs("pulse=%d", pulse_cycles))
    pulse_cycles = 8;
  test_mode_live = $test$plusargs("test_mode_live");
  $display("stage clock switch, seed %0d, io_clk duty %0.1f%%, shortest select pulse %0d io cycles",
           run_seed, io_duty * 100.0, pulse_cycles);
  latency_max[0] = 0.0;
  latency_max[1] = 0.0;
  started = 1'b1;

  // Release order
  start_phase("reset release, io side first");
  #(uniform(0.0, 20.0));
  core_run = 1'b0;
  #(20.0);
  rst_n = 1'b1;
  wait_io(4);
  armed = 1'b1;
  last_edge = -1.0e9;
  core_run = 1'b1;
  expect_selected(1'b0, $realtime);
  switch_to(1'b1, -1);
  switch_to(1'b0, -1);
  end_phase;

  start_phase("reset release, core side first");
  armed = 1'b0;
  rst_n = 1'b0;
  io_run = 1'b0;
  #(20.0);
  rst_n = 1'b1;
  #(40.0);
  io_run = 1'b1;
  last_edge = -1.0e9;
  armed = 1'b1;
  expect_selected(1'b0, $realtime);
  switch_to(1'b1, -1);
  switch_to(1'b0, -1);
  end_phase;

  start_phase("reset release with select high");
  for (trial = 0; trial < 2 * BINS; trial = trial + 1) begin
    rst_n = 1'b0;
    mode_q = 1'b1;
    #(uniform(1.0, 30.0));
    rst_n = 1'b1;
    expect_selected(1'b1, $realtime);
    switch_to(1'b0, -1);
  end
  end_phase;

  // Mode change at every phase of core_clk against the io edge
  start_phase("mode change, every clock phase");
  for (repeat_index = 0; repeat_index < REPEATS; repeat_index = repeat_index + 1)
    for (bin = 0; bin < BINS; bin = bin + 1) begin
      switch_to(1'b1, bin);
      switch_to(1'b0, bin);
    end
  end_phase;

  for (cycles = pulse_cycles; cycles <= pulse_cycles + 4; cycles = cycles + 1) begin
    start_phase($sformatf("select high for %0d io cycles", cycles));
    for (bin = 0; bin < BINS; bin = bin + 1) begin
      select_pulse(1'b1, cycles, bin);
      wait_io(8);
    end
    end_phase;

    start_phase($sformatf("select low for %0d io cycles", cycles));
    switch_to(1'b1, -1);
    for (bin = 0; bin < BINS; bin = bin + 1) begin
      select_pulse(1'b0, cycles, bin);
      wait_io(8);
    end
    switch_to(1'b0, -1);
    end_phase;
  end

  // rst_n in either mode, long and short, with the mode flop reset or held
  start_phase("rst_n in io and core mode");
  for (trial = 0; trial < 4 * BINS; trial = trial + 1) begin
    mode_value = trial % 2;
    if (mode_q != mode_value)
      switch_to(mode_value, -1);
    wait_io(2);
    #(uniform(0.0, 10.0));
    chip_reset(trial % 4 < 2 ? uniform(0.2, 3.0) : uniform(3.0, 60.0), trial % 8 < 4);
    expect_selected(mode_q, $realtime);
  end
  end_phase;

  // A stopped clock holds its side in reset
  start_phase("io_clk stopped through rst_n");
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
  io_stop_high = 1'b0;
  end_phase;

  start_phase("core_clk stopped, select held");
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
  core_stop_high = 1'b0;
  end_phase;

  // The tester moves test_mode with both clocks stopped low, and leaves test
  // mode under rst_n because scan leaves every flop at random.
  start_phase(test_mode_live ? "test mode entry and exit with clocks running" :
                               "test mode entry, scan shift and exit");
  for (trial = 0; trial < 2 * BINS; trial = trial + 1) begin
    mode_value = trial % 2;
    if (mode_q != mode_value)
      switch_to(mode_value, -1);
    wait_io(2);
    if (!test_mode_live)
      stop_clocks;
    #(uniform(0.0, CORE_PERIOD));
    test_mode = 1'b1;
    #(uniform(0.5, 5.0));
    core_run = 1'b1;
    repeat (20) begin
      @(negedge core_clk);
      if (trial % 4 >= 2) begin
        dut.io_enable = $random(seed);
        dut.core_enable = $random(seed);
        dut.u_io_on_sync.stage2 = $random(seed);
        dut.u_core_on_sync.stage2 = $random(seed);
        dut.u_select_sync.stage2 = $random(seed);
      end
    end
    repeat (4) begin
      @(posedge core_clk);
      #0.001;
      if (clk_out !== 1'b1 || dut.core_gated !== 1'b0)
        fail("clk_out does not follow core_clk through the io gate in test mode");
    end
    if (!test_mode_live)
      stop_clocks;
    #(uniform(0.0, CORE_PERIOD));
    rst_n = 1'b0;
    mode_q = 1'b0;
    #(uniform(0.5, 5.0));
    test_mode = 1'b0;
    #(uniform(0.5, 5.0));
    io_run = 1'b1;
    core_run = 1'b1;
    #(uniform(1.0, 40.0));
    rst_n = 1'b1;
    expect_selected(1'b0, $realtime);
  end
  end_phase;

  // Results
  $display("select changes %0d, first clk_out pulse at most %0.3f ns after the change to core_clk and %0.3f ns to io_clk",
           switches, latency_max[1], latency_max[0]);
  $display("clk_out pulses from io_clk %0d and from core_clk %0d, narrowest %0.3f ns, limit %0.3f ns",
           io_pulses, core_pulses, narrowest, half_min);
  if (runts > 0)
    $display("rst_n in core mode: %0d short pulses or overlaps within an io period of the fall, narrowest %0.3f ns",
             runts, narrowest_runt);
  if (failures == 0)
    $display("SWITCH PASS");
  else
    $fatal(1, "SWITCH FAIL: %0d failures, %0d glitches, %0d overlaps", failures, glitches, overlaps);
  $finish;
end

endmodule

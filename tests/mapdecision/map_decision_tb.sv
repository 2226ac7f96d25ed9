// ============================================================================
// map_decision_tb.sv
// Map decision latency of rbc_core under host commands
// ============================================================================

`timescale 1ns/1ps

module map_decision_tb;

parameter CORE_PERIOD_PS = 7299;
parameter IO_PERIOD_PS   = 10000;
parameter RX_PERIOD_PS   = 10000;
parameter LIMIT_CYCLES   = 5;

localparam S_MAP = 4'd1;

localparam PLAN_READ_DATA      = 4'd0;
localparam PLAN_READ_SPARE     = 4'd1;
localparam PLAN_READ_REBUILD   = 4'd2;
localparam PLAN_WRITE_NORMAL   = 4'd3;
localparam PLAN_WRITE_DATA_F   = 4'd4;
localparam PLAN_WRITE_PARITY_F = 4'd5;

localparam ADDR_CONTROL    = 8'h01;
localparam ADDR_SWEEP_MODE = 8'h02;
localparam ADDR_MEMBER_MAP = 8'h03;
localparam ADDR_SWEEP_POS  = 8'h05;
localparam ADDR_SWEEP_END  = 8'h06;
localparam ADDR_STATUS     = 8'h07;

// ----------------------------------------------------------------------------
// Clocks and reset
// ----------------------------------------------------------------------------

reg core_clk = 1'b0;
reg io_clk   = 1'b0;
reg rst_n    = 1'b0;
reg [4:0] rx_clk = 5'd0;

always begin
  #((CORE_PERIOD_PS / 2) / 1000.0) core_clk = 1'b1;
  #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0) core_clk = 1'b0;
end

always begin
  #((IO_PERIOD_PS / 2) / 1000.0) io_clk = 1'b1;
  #((IO_PERIOD_PS - IO_PERIOD_PS / 2) / 1000.0) io_clk = 1'b0;
end

// Far-end clocks: host, m0 to m3, each at its own phase
genvar port;
generate
  for (port = 0; port < 5; port = port + 1) begin : g_rx_clock
    initial begin
      #(0.9 + 0.8 * port);
      forever begin
        #((RX_PERIOD_PS / 2) / 1000.0) rx_clk[port] = 1'b1;
        #((RX_PERIOD_PS - RX_PERIOD_PS / 2) / 1000.0) rx_clk[port] = 1'b0;
      end
    end
  end
endgenerate

// ----------------------------------------------------------------------------
// Core and port buses
// ----------------------------------------------------------------------------

// The pad cells pass pin and core side straight through, so each bus is
// resolved here, with the board's pull-down when neither end drives.
wire [7:0] chip_data  [0:4];
wire [4:0] chip_data_oe;
wire [4:0] chip_frame;
wire [4:0] chip_frame_oe;
wire [4:0] tx_clk;
wire [7:0] far_data   [0:4];
wire [4:0] far_drive;
wire [4:0] far_frame;
wire [7:0] pin_data   [0:4];
wire [4:0] pin_frame;
wire [7:0] scan_out;
wire       alert;

generate
  for (port = 0; port < 5; port = port + 1) begin : g_bus
    assign pin_data[port]  = chip_data_oe[port]  ? chip_data[port]  : far_drive[port] ? far_data[port]  : 8'h00;
    assign pin_frame[port] = chip_frame_oe[port] ? chip_frame[port] : far_drive[port] ? far_frame[port] : 1'b0;
  end
endgenerate

rbc_core dut (
  .core_clk       (core_clk),
  .io_clk         (io_clk),
  .rst_n          (rst_n),
  .test_mode      (1'b0),
  .scan_en        (1'b0),
  .scan_in        (8'd0),
  .scan_out       (scan_out),
  .alert          (alert),
  .host_rx_clk    (rx_clk[0]),
  .host_data_in   (pin_data[0]),
  .host_frame_in  (pin_frame[0]),
  .host_data_out  (chip_data[0]),
  .host_data_oe   (chip_data_oe[0]),
  .host_frame_out (chip_frame[0]),
  .host_frame_oe  (chip_frame_oe[0]),
  .host_tx_clk    (tx_clk[0]),
  .m0_rx_clk      (rx_clk[1]),
  .m0_data_in     (pin_data[1]),
  .m0_frame_in    (pin_frame[1]),
  .m0_data_out    (chip_data[1]),
  .m0_data_oe     (chip_data_oe[1]),
  .m0_frame_out   (chip_frame[1]),
  .m0_frame_oe    (chip_frame_oe[1]),
  .m0_tx_clk      (tx_clk[1]),
  .m1_rx_clk      (rx_clk[2]),
  .m1_data_in     (pin_data[2]),
  .m1_frame_in    (pin_frame[2]),
  .m1_data_out    (chip_data[2]),
  .m1_data_oe     (chip_data_oe[2]),
  .m1_frame_out   (chip_frame[2]),
  .m1_frame_oe    (chip_frame_oe[2]),
  .m1_tx_clk      (tx_clk[2]),
  .m2_rx_clk      (rx_clk[3]),
  .m2_data_in     (pin_data[3]),
  .m2_frame_in    (pin_frame[3]),
  .m2_data_out    (chip_data[3]),
  .m2_data_oe     (chip_data_oe[3]),
  .m2_frame_out   (chip_frame[3]),
  .m2_frame_oe    (chip_frame_oe[3]),
  .m2_tx_clk      (tx_clk[3]),
  .m3_rx_clk      (rx_clk[4]),
  .m3_data_in     (pin_data[4]),
  .m3_frame_in    (pin_frame[4]),
  .m3_data_out    (chip_data[4]),
  .m3_data_oe     (chip_data_oe[4]),
  .m3_frame_out   (chip_frame[4]),
  .m3_frame_oe    (chip_frame_oe[4]),
  .m3_tx_clk      (tx_clk[4])
);

map_decision_port #(.HOST(1)) u_host (
  .clk         (rx_clk[0]),
  .rst_n       (rst_n),
  .tx_clk      (tx_clk[0]),
  .pin_data    (pin_data[0]),
  .pin_frame   (pin_frame[0]),
  .chip_drives (chip_data_oe[0] | chip_frame_oe[0]),
  .drive       (far_drive[0]),
  .data        (far_data[0]),
  .frame       (far_frame[0])
);

generate
  for (port = 1; port < 5; port = port + 1) begin : g_member
    map_decision_port #(.HOST(0)) u_member (
      .clk         (rx_clk[port]),
      .rst_n       (rst_n),
      .tx_clk      (tx_clk[port]),
      .pin_data    (pin_data[port]),
      .pin_frame   (pin_frame[port]),
      .chip_drives (chip_data_oe[port] | chip_frame_oe[port]),
      .drive       (far_drive[port]),
      .data        (far_data[port]),
      .frame       (far_frame[port])
    );
  end
endgenerate

// ----------------------------------------------------------------------------
// Layout
// ----------------------------------------------------------------------------

function automatic int stripe_of(bit [32:0] lba);
  return lba[32:8];
endfunction

function automatic int parity_of(bit [32:0] lba);
  return 2 - (stripe_of(lba) % 3);
endfunction

function automatic int data_of(bit [32:0] lba);
  return (parity_of(lba) + 1 + lba[7]) % 3;
endfunction

function automatic int region_of(bit [32:0] lba);
  return lba[32:19];
endfunction

// Host LBA in a region, on a stripe whose parity member and chunk give the
// wanted data and parity members
function automatic bit [39:0] lba_in(int region, int data_member, int parity_member, int offset);
  bit [32:0] lba;
  for (int stripe = region << 11; stripe < (region + 1) << 11; stripe++) begin
    for (int chunk = 0; chunk < 2; chunk++) begin
      lba = {stripe[24:0], 8'd0} | (chunk << 7) | offset;
      if ((data_of(lba) == data_member) && (parity_of(lba) == parity_member))
        return {7'd0, lba};
    end
  end
  errors++;
  $display("ERROR no stripe in region %0d with data member %0d and parity member %0d", region, data_member,
           parity_member);
  return 40'd0;
endfunction

// ----------------------------------------------------------------------------
// Measurement
// ----------------------------------------------------------------------------

// Cycles are counted at the falling edge of core_clk, so each sample holds
// the values of one cycle. A step is registered at the rising edge that ends
// the cycle in which cmd_table's issue_valid is high (edge E0), where its slot
// and the map lookup take it. Its map decision is taken at the rising edge at
// which the slot leaves S_MAP, where the plan and the decision register load
// from the map bit. The map bit itself is registered one edge before
// region_map's result_valid is seen high. The command enters the core domain
// at the edge that loads it into the core-side head of the host link's
// command FIFO (cmd_valid rises).
string phase;
bit    rebuilt_region [int];
int    cycle;
int    errors;

int        step_start      [2];
bit        step_open       [2];
bit        step_contended  [2];
bit [4:0]  step_tag        [2];
bit [32:0] step_lba        [2];
bit [10:0] step_map        [2];
int        step_bit_cycles [2];
int        step_decision   [2];
bit        step_mapping    [2];
int        command_start   [32];
bit        command_first   [32];
bit        command_head_seen;

int steps;
int contended_steps;
int max_decision;
int max_bit;
int max_command;
int category_steps [string];
int category_max   [string];
int plan_steps     [int];

function automatic int expected_plan(int slot);
  bit failed;
  int member;
  bit data_failed;
  bit parity_failed;
  failed        = step_map[slot][8];
  member        = step_map[slot][10:9];
  data_failed   = failed && (data_of(step_lba[slot]) == member);
  parity_failed = failed && (parity_of(step_lba[slot]) == member);
  if (slot == 0)
    return !data_failed ? PLAN_READ_DATA :
           rebuilt_region.exists(region_of(step_lba[slot])) ? PLAN_READ_SPARE : PLAN_READ_REBUILD;
  return data_failed   ? PLAN_WRITE_DATA_F :
         parity_failed ? PLAN_WRITE_PARITY_F : PLAN_WRITE_NORMAL;
endfunction

function automatic string plan_name(int plan);
  case (plan)
    PLAN_READ_DATA:      return "read D";
    PLAN_READ_SPARE:     return "read S";
    PLAN_READ_REBUILD:   return "read O^P";
    PLAN_WRITE_NORMAL:   return "write D,P";
    PLAN_WRITE_DATA_F:   return "write D=F";
    PLAN_WRITE_PARITY_F: return "write P=F";
    default:             return $sformatf("plan %0d", plan);
  endcase
endfunction

function automatic void close_step(int slot);
  int    decision;
  int    command;
  int    plan;
  string kind;
  string region;
  string category;
  string notes;
  decision = step_decision[slot] - step_start[slot];
  command  = step_decision[slot] - command_start[step_tag[slot]];
  plan     = (slot == 0) ? dut.u_step_read.plan : dut.u_step_write.plan;
  kind     = "read";
  region   = "healthy";
  if (slot == 1)
    kind = "write";
  if (step_map[slot][8])
    region = rebuilt_region.exists(region_of(step_lba[slot])) ? "rebuilt" : "unrebuilt";
  category = {phase, " ", kind, " ", region};
  notes = "";
  if (command_first[step_tag[slot]])
    notes = $sformatf(", %0d from the command", command);
  if (step_contended[slot])
    notes = {notes, ", contended"};
  $display("STEP %s: tag %0d, LBA %0h, %s, map bit %0d, decision %0d%s", category, step_tag[slot],
           step_lba[slot], plan_name(plan), step_bit_cycles[slot], decision, notes);
  if (plan != expected_plan(slot)) begin
    errors++;
    $display("ERROR step of tag %0d planned %s, expected %s", step_tag[slot], plan_name(plan),
             plan_name(expected_plan(slot)));
  end
  steps++;
  if (step_contended[slot]) begin
    contended_steps++;
    command_first[step_tag[slot]] = 1'b0;
    return;
  end
  if (decision > max_decision)
    max_decision = decision;
  if (step_bit_cycles[slot] > max_bit)
    max_bit = step_bit_cycles[slot];
  if (command_first[step_tag[slot]] && (command > max_command))
    max_command = command;
  command_first[step_tag[slot]] = 1'b0;
  if (!category_steps.exists(category)) begin
    category_steps[category] = 0;
    category_max[category]   = 0;
  end
  category_steps[category]++;
  if (decision > category_max[category])
    category_max[category] = decision;
  if (!plan_steps.exists(plan))
    plan_steps[plan] = 0;
  plan_steps[plan]++;
  if (decision > LIMIT_CYCLES) begin
    errors++;
    $display("ERROR map decision of tag %0d took %0d cycles, above the limit of %0d", step_tag[slot], decision,
             LIMIT_CYCLES);
  end
endfunction

always @(negedge core_clk) begin
  cycle++;

  // Command taken into the core-side head of the command FIFO
  if (dut.cmd_valid && !command_head_seen) begin
    command_start[dut.cmd_tag] = cycle - 1;
    command_first[dut.cmd_tag] = 1'b1;
  end
  command_head_seen = dut.cmd_valid;

  for (int slot = 0; slot < 2; slot++) begin
    if (step_open[slot]) begin
      bit in_map;
      in_map = (slot == 0) ? (dut.u_step_read.state == S_MAP) : (dut.u_step_write.state == S_MAP);
      if (in_map) begin
        step_mapping[slot] = 1'b1;
      end else if (step_mapping[slot]) begin
        step_open[slot]     = 1'b0;
        step_decision[slot] = cycle - 1;
        close_step(slot);
      end

      // Anything else at the map port while the step is in its lookup
      if (step_open[slot]) begin
        if (dut.u_region_map.update_valid || dut.u_region_map.set_pending || dut.u_region_map.clear_active ||
            dut.issue_valid)
          step_contended[slot] = 1'b1;
        if (dut.u_region_map.result_valid && (dut.u_region_map.result_slot == slot))
          step_bit_cycles[slot] = cycle - 1 - step_start[slot];
      end
    end
  end

  if (dut.issue_valid) begin
    int slot;
    slot = dut.issue_write ? 1 : 0;
    if (step_open[slot]) begin
      errors++;
      $display("ERROR step issued to a busy %s slot", slot ? "write" : "read");
    end
    step_open[slot]       = 1'b1;
    step_mapping[slot]    = 1'b0;
    step_contended[slot]  = 1'b0;
    step_start[slot]      = cycle;
    step_tag[slot]        = dut.issue_tag;
    step_lba[slot]        = dut.issue_lba;
    step_map[slot]        = dut.member_map;
    step_bit_cycles[slot] = -1;
  end
end

// ----------------------------------------------------------------------------
// Host commands and configuration
// ----------------------------------------------------------------------------

int next_tag;

task automatic wait_io(int cycles);
  repeat (cycles) @(posedge io_clk);
endtask

task automatic stop_run(string why);
  $display("ERROR %s at %0t ps", why, $time);
  $display("MAP-DECISION FAIL");
  $finish;
endtask

task automatic cfg_write(bit [7:0] address, bit [31:0] value);
  int previous;
  int waited;
  previous = u_host.cfg_responses;
  u_host.send_cfg_write(address, value);
  waited = 0;
  while (u_host.cfg_responses == previous) begin
    wait_io(1);
    if (++waited > 20000)
      stop_run($sformatf("no CFG_RESP to the write of register %02h", address));
  end
  if (u_host.cfg_address != address)
    stop_run($sformatf("CFG_RESP of register %02h to a write of %02h", u_host.cfg_address, address));
endtask

task automatic cfg_read(bit [7:0] address, output bit [31:0] value);
  int previous;
  int waited;
  previous = u_host.cfg_responses;
  u_host.send_cfg_read(address);
  waited = 0;
  while (u_host.cfg_responses == previous) begin
    wait_io(1);
    if (++waited > 20000)
      stop_run($sformatf("no CFG_RESP to the read of register %02h", address));
  end
  if (u_host.cfg_address != address)
    stop_run($sformatf("CFG_RESP of register %02h to a read of %02h", u_host.cfg_address, address));
  value = u_host.cfg_data;
endtask

// One command at a time, so that no step meets another at the map
task automatic command(bit write, bit [39:0] lba, int count);
  int tag;
  int waited;
  tag      = next_tag;
  next_tag = (next_tag + 1) % 32;
  u_host.send_command(tag, write ? 8'h02 : 8'h01, lba, count);
  waited = 0;
  while (!u_host.status_seen[tag]) begin
    wait_io(1);
    if (++waited > 200000)
      stop_run($sformatf("no STATUS for tag %0d", tag));
  end
  if (u_host.status_code[tag] != 8'h00) begin
    errors++;
    $display("ERROR tag %0d ended with status %02h", tag, u_host.status_code[tag]);
  end
  if (!write && (u_host.rdata_count[tag] != count)) begin
    errors++;
    $display("ERROR tag %0d returned %0d of %0d sectors", tag, u_host.rdata_count[tag], count);
  end
endtask

task automatic wait_sweep_idle();
  bit [31:0] status;
  int        polls;
  polls = 0;
  status = 32'd1;
  while (status[0]) begin
    cfg_read(ADDR_STATUS, status);
    if (++polls > 2000)
      stop_run("sweep still busy");
  end
endtask

// With member 1 failed, reads with it as D, D and O, then writes with it as
// D, P, O and O, on stripes of one region
task automatic role_commands(int region);
  command(1'b0, lba_in(region, 1, 2, 5), 1);
  command(1'b0, lba_in(region, 1, 0, 8), 2);
  command(1'b0, lba_in(region, 0, 2, 2), 2);
  command(1'b1, lba_in(region, 1, 2, 20), 2);
  command(1'b1, lba_in(region, 0, 1, 21), 1);
  command(1'b1, lba_in(region, 2, 0, 40), 2);
  command(1'b1, lba_in(region, 0, 2, 41), 3);
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------

localparam FAILED_MEMBER = 1;
localparam REBUILT       = 5;
localparam UNREBUILT     = 6;
localparam SWEPT         = 9;

bit [31:0] status;

// Far longer than the sequence needs
initial begin
  #(20.0e6);
  stop_run("watchdog");
end

initial begin
  errors            = 0;
  cycle             = 0;
  steps             = 0;
  contended_steps   = 0;
  max_decision      = -1;
  max_bit           = -1;
  max_command       = -1;
  next_tag          = 0;
  command_head_seen = 1'b0;
  phase             = "normal";
  for (int slot = 0; slot < 2; slot++) begin
    step_open[slot]    = 1'b0;
    step_mapping[slot] = 1'b0;
  end

  #(20 * IO_PERIOD_PS / 1000.0);
  rst_n = 1'b1;

  // The host reclaims its token 800 cycles after reset, long after the map
  // clear
  wait_io(1000);

  // Healthy array: single sectors, pairs and chunk crossings
  command(1'b0, 40'h0000_0101, 1);
  command(1'b0, 40'h0000_0184, 2);
  command(1'b0, 40'h0000_027E, 4);
  command(1'b1, 40'h0000_030A, 2);
  command(1'b1, 40'h0000_0483, 3);
  command(1'b1, 40'h0000_057F, 2);
  role_commands(UNREBUILT);

  // Member 1 failed, no region rebuilt yet
  phase = "degraded";
  cfg_write(ADDR_MEMBER_MAP, 32'h0000_00E4 | (1 << 8) | (FAILED_MEMBER << 9));
  role_commands(REBUILT);
  role_commands(UNREBUILT);

  // Rebuild of the last window of one region, resumed, which sets its map bit
  cfg_write(ADDR_SWEEP_MODE, 32'd3);
  cfg_write(ADDR_SWEEP_POS, ((REBUILT + 1) << 17) - 1);
  cfg_write(ADDR_SWEEP_END, (REBUILT + 1) << 17);
  cfg_write(ADDR_CONTROL, 32'd1);
  wait_sweep_idle();
  cfg_read(ADDR_STATUS, status);
  if (!status[5])
    stop_run("the resumed rebuild did not complete");
  rebuilt_region[REBUILT] = 1'b1;

  role_commands(REBUILT);
  role_commands(UNREBUILT);

  // Rebuild running in a third region while the host works elsewhere
  cfg_write(ADDR_SWEEP_POS, (SWEPT << 17) + 1000);
  cfg_write(ADDR_SWEEP_END, ((SWEPT + 1) << 17) - 1);
  cfg_write(ADDR_CONTROL, 32'd1);
  cfg_read(ADDR_STATUS, status);
  if (!status[0])
    stop_run("the rebuild did not start");
  phase = "rebuilding";
  role_commands(REBUILT);
  role_commands(UNREBUILT);
  command(1'b0, lba_in(SWEPT, 1, 2, 6), 2);
  command(1'b1, lba_in(SWEPT, 1, 0, 6), 2);
  cfg_read(ADDR_STATUS, status);
  if (!status[0])
    stop_run("the rebuild stopped during the host commands");
  cfg_write(ADDR_CONTROL, 32'd2);
  wait_sweep_idle();
  cfg_read(ADDR_SWEEP_POS, status);
  $display("rebuild ran %0d windows beside the host commands", status - ((SWEPT << 17) + 1000));

  wait_io(200);
  finish_run();
end

// ----------------------------------------------------------------------------
// Verdict
// ----------------------------------------------------------------------------

task automatic finish_run();
  string required [$];
  int    port_errors;

  foreach (category_steps[category])
    $display("CATEGORY %s: %0d steps, decision at most %0d cycles", category, category_steps[category],
             category_max[category]);

  // Every state and region kind, with reads and writes
  required = '{"normal read healthy", "normal write healthy",
               "degraded read unrebuilt", "degraded write unrebuilt",
               "degraded read rebuilt", "degraded write rebuilt",
               "rebuilding read unrebuilt", "rebuilding write unrebuilt",
               "rebuilding read rebuilt", "rebuilding write rebuilt"};
  foreach (required[index]) begin
    if (!category_steps.exists(required[index])) begin
      errors++;
      $display("ERROR no uncontended step in category '%s'", required[index]);
    end
  end
  for (int plan = PLAN_READ_DATA; plan <= PLAN_WRITE_PARITY_F; plan++) begin
    if (!plan_steps.exists(plan)) begin
      errors++;
      $display("ERROR no step planned as %s", plan_name(plan));
    end
  end

  port_errors = u_host.errors + g_member[1].u_member.errors + g_member[2].u_member.errors +
                g_member[3].u_member.errors + g_member[4].u_member.errors;
  errors += port_errors;

  $display("steps %0d, contended %0d, errors %0d", steps, contended_steps, errors);
  $display("map bit registered after at most %0d cycles", max_bit);
  $display("decision at most %0d cycles after the command entered the core domain", max_command);
  $display("FIGURE map_decision_cycles %0d", max_decision);
  if ((errors == 0) && (steps > 0))
    $display("MAP-DECISION PASS");
  else
    $display("MAP-DECISION FAIL");
  $finish;
endtask

endmodule

// ============================================================================
// rbc_model.sv
// Reference model of the array behind Pennant-RBC
// ============================================================================

package rbc_model;

  typedef bit [4095:0] sector_t;
  typedef longint unsigned lba_t;

  // --------------------------------------------------------------------------
  // Packet types and codes
  // --------------------------------------------------------------------------

  localparam bit [7:0] PKT_CMD      = 8'h10;
  localparam bit [7:0] PKT_WDATA    = 8'h11;
  localparam bit [7:0] PKT_XFER_RDY = 8'h12;
  localparam bit [7:0] PKT_RDATA    = 8'h13;
  localparam bit [7:0] PKT_STATUS   = 8'h14;
  localparam bit [7:0] PKT_CFG_WR   = 8'h20;
  localparam bit [7:0] PKT_CFG_RD   = 8'h21;
  localparam bit [7:0] PKT_CFG_RESP = 8'h22;
  localparam bit [7:0] PKT_MCMD     = 8'h30;
  localparam bit [7:0] PKT_MWDATA   = 8'h31;
  localparam bit [7:0] PKT_MABORT   = 8'h32;
  localparam bit [7:0] PKT_MRDATA   = 8'h33;
  localparam bit [7:0] PKT_MSTATUS  = 8'h34;
  localparam bit [7:0] PKT_TURN     = 8'hF0;

  localparam bit [7:0] OP_READ  = 8'h01;
  localparam bit [7:0] OP_WRITE = 8'h02;

  localparam int ST_OK      = 0;
  localparam int ST_MEDIUM  = 1;
  localparam int ST_RANGE   = 2;
  localparam int ST_BUSY    = 3;
  localparam int ST_INVALID = 4;

  localparam bit [7:0] MST_OK      = 8'h00;
  localparam bit [7:0] MST_ERROR   = 8'h01;
  localparam bit [7:0] MST_ABORTED = 8'h02;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam bit [7:0] REG_ID             = 8'h00;
  localparam bit [7:0] REG_CONTROL        = 8'h01;
  localparam bit [7:0] REG_SWEEP_MODE     = 8'h02;
  localparam bit [7:0] REG_MEMBER_MAP     = 8'h03;
  localparam bit [7:0] REG_SHARE          = 8'h04;
  localparam bit [7:0] REG_SWEEP_POS      = 8'h05;
  localparam bit [7:0] REG_SWEEP_END      = 8'h06;
  localparam bit [7:0] REG_STATUS         = 8'h07;
  localparam bit [7:0] REG_ALERT_FLAGS    = 8'h08;
  localparam bit [7:0] REG_ALERT_MASK     = 8'h09;
  localparam bit [7:0] REG_TIMEOUT        = 8'h0A;
  localparam bit [7:0] REG_MISMATCH_COUNT = 8'h0B;
  localparam bit [7:0] REG_MISMATCH_LAST  = 8'h0C;
  localparam bit [7:0] REG_BAD_COUNT      = 8'h0D;
  localparam bit [7:0] REG_BAD_LAST       = 8'h0E;
  localparam bit [7:0] REG_XOR_CYCLES     = 8'h0F;
  localparam bit [7:0] REG_MBIST_CYCLES   = 8'h10;
  localparam bit [7:0] REG_MBIST_RESULT   = 8'h11;

  localparam bit [31:0] ID_VALUE = 32'h5242_4301;

  localparam int CTL_SWEEP_START = 0;
  localparam int CTL_SWEEP_STOP  = 1;
  localparam int CTL_MBIST_START = 2;
  localparam int CTL_HOST_RESET  = 8;

  localparam int STS_SWEEP_BUSY   = 0;
  localparam int STS_MAP_CLEARING = 1;
  localparam int STS_MBIST_BUSY   = 2;
  localparam int STS_MBIST_DONE   = 3;
  localparam int STS_FENCE        = 4;
  localparam int STS_REBUILT      = 5;
  localparam int STS_SPARE_FAILED = 6;
  localparam int STS_MBIST_REFUSE = 16;

  // Sweep bits of STATUS: busy, map clearing, rebuild complete, spare failed
  localparam bit [31:0] SWEEP_STATUS = 32'h0000_0063;

  localparam lba_t LBA_LIMIT          = 64'd1 << 33;
  localparam int   WINDOWS_PER_REGION = 1 << 17;
  localparam int   MBIST_CYCLE_LIMIT  = 30000;
  localparam int   XOR_CYCLE_LIMIT    = 512;
  localparam int   MEMBER_QUIET       = 600;
  localparam int   TAKE_LATENCY       = 16;
  localparam int   CMD_DEPTH          = 8;
  localparam int   HOLD_COMMANDS      = 4;
  localparam int   HOLD_CONFIGS       = 8;
  localparam int   HOST_QUIET         = 700;

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] check failed: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Packets
  // --------------------------------------------------------------------------

  class rbc_packet;
    bit [7:0] b[$];
    realtime  seen_at;
    int       tag;
    bit       started;
    realtime  not_before;

    function new();
      seen_at = 0.0;
      tag = -1;
      started = 1'b0;
      not_before = 0.0;
    endfunction

    function void put32(bit [31:0] value);
      b.push_back(value[31:24]);
      b.push_back(value[23:16]);
      b.push_back(value[15:8]);
      b.push_back(value[7:0]);
    endfunction

    function bit [31:0] get32(int at);
      return {b[at], b[at + 1], b[at + 2], b[at + 3]};
    endfunction

    function void put_sector(sector_t data);
      for (int i = 0; i < 512; i++)
        b.push_back(data[8 * i +: 8]);
    endfunction

    function sector_t get_sector(int at);
      sector_t data;
      data = '0;
      for (int i = 0; i < 512; i++)
        data[8 * i +: 8] = b[at + i];
      return data;
    endfunction
  endclass

  // Length of every chip packet type, by port
  function automatic int chip_host_packet_length(bit [7:0] kind);
    case (kind)
      PKT_XFER_RDY: return 3;
      PKT_RDATA:    return 514;
      PKT_STATUS:   return 3;
      PKT_CFG_RESP: return 6;
      PKT_TURN:     return 1;
      default:      return 0;
    endcase
  endfunction

  function automatic int chip_member_packet_length(bit [7:0] kind);
    case (kind)
      PKT_MCMD:   return 8;
      PKT_MWDATA: return 514;
      PKT_MABORT: return 2;
      PKT_TURN:   return 1;
      default:    return 0;
    endcase
  endfunction

  function automatic string packet_text(rbc_packet p);
    string text;
    text = $sformatf("%02h", p.b[0]);
    for (int i = 1; i < p.b.size() && i < 10; i++)
      text = {text, $sformatf(" %02h", p.b[i])};
    if (p.b.size() > 10)
      text = {text, $sformatf(" .. (%0d bytes)", p.b.size())};
    return text;
  endfunction

  function automatic rbc_packet turn_packet();
    rbc_packet p;
    p = new();
    p.b.push_back(PKT_TURN);
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // State common to the far-end models and the test sequences
  // --------------------------------------------------------------------------

  class port_link;
    rbc_packet urgent_q[$];
    rbc_packet normal_q[$];
    bit        noise;
    bit        window_check;
    real       window_max;
    bit        op_open;
    bit        sending_data;
    bit        chip_sending;
    bit [7:0]  last_id;
    int        turns_seen;
    bit        reset_expected;
    bit        reclaim;
    bit        stale_request;
    bit [7:0]  stale_id;
    int        window_checks;
    int        release_checks;
    int        drive_checks;
    int        first_drive_min;
    int        first_drive_max;
    int        take_checks;
    int        held_turns;
    bit        held_drive;
    real       quiet_min;
    real       quiet_max;
    real       period_ns;
    realtime   edge_at;

    function new();
      noise = 1'b0;
      window_check = 1'b0;
      window_max = 5.2;
      op_open = 1'b0;
      sending_data = 1'b0;
      chip_sending = 1'b0;
      last_id = 8'h00;
      turns_seen = 0;
      reset_expected = 1'b0;
      reclaim = 1'b0;
      stale_request = 1'b0;
      stale_id = 8'h00;
      window_checks = 0;
      release_checks = 0;
      drive_checks = 0;
      first_drive_min = 99;
      first_drive_max = -1;
      take_checks = 0;
      held_turns = 0;
      held_drive = 1'b0;
      quiet_min = 1.0e9;
      quiet_max = 0.0;
      period_ns = 10.0;
      edge_at = 0.0;
    endfunction

    function string summary();
      string text;
      text = $sformatf("%0d output window checks, %0d releases at T+2, ", window_checks,
                       release_checks);
      text = {text, $sformatf("%0d first drives at T+%0d..T+%0d, ", drive_checks, first_drive_min,
                              first_drive_max)};
      if (take_checks != 0)
        text = {text, $sformatf("%0d takes after %0.1f to %0.1f quiet cycles", take_checks,
                                quiet_min, quiet_max)};
      else
        text = {text, "no takes after quiet"};
      return text;
    endfunction

    function bit idle();
      return !op_open && !sending_data && urgent_q.size() == 0 && normal_q.size() == 0;
    endfunction
  endclass

  localparam int HOST_LINK = 4;

  port_link links[5];
  event     reset_changed;
  event     pin_changed;
  bit       pin_released        = 1'b0;
  bit       port_clocks_stopped = 1'b0;
  event     port_clocks_restart;
  realtime  quiet_origin        = 0.0;
  bit       core_clock_stopped  = 1'b0;
  event     core_clock_restart;
  bit       m3_clock_stopped    = 1'b0;
  event     m3_clock_restart;
  event     host_event;
  bit       reset_level = 1'b1;
  real      io_duty     = 0.5;
  real      core_period_ns = 7.299;
  bit       alert_level = 1'b0;

  // First rising edges of core_clk and io_clk, and the io_clk period
  localparam real CORE_START_NS = 0.9;
  localparam real IO_START_NS   = 2.3;
  localparam real IO_PERIOD_NS  = 10.0;

  // --------------------------------------------------------------------------
  // Data patterns
  // --------------------------------------------------------------------------

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic sector_t make_sector(bit [31:0] key_high, bit [31:0] key_low);
    sector_t data;
    bit [31:0] base;
    base = mix32(key_high ^ mix32(key_low ^ 32'h2545_f491));
    for (int i = 0; i < 128; i++)
      data[32 * i +: 32] = mix32(base + 32'h9e37_79b9 * i);
    return data;
  endfunction

  // Contents of a host sector before any write
  function automatic sector_t host_pattern(lba_t lba);
    return make_sector(32'h484f_5354 ^ 32'(lba >> 32), 32'(lba));
  endfunction

  // Contents of the spare before it is written
  function automatic sector_t spare_pattern(bit [31:0] member_lba);
    return make_sector(32'h5350_4152, member_lba);
  endfunction

  function automatic sector_t write_pattern(int unsigned key, int unsigned index);
    return make_sector(32'h5752_4954 ^ key, index);
  endfunction

  // --------------------------------------------------------------------------
  // Layout
  // --------------------------------------------------------------------------

  function automatic lba_t stripe_of(lba_t lba);
    return lba >> 8;
  endfunction

  function automatic int parity_member(lba_t stripe);
    return 2 - int'(stripe % 3);
  endfunction

  function automatic int data_member(lba_t lba);
    return (parity_member(stripe_of(lba)) + 1 + int'(lba[7])) % 3;
  endfunction

  function automatic int other_member(lba_t lba);
    return (parity_member(stripe_of(lba)) + 2 - int'(lba[7])) % 3;
  endfunction

  function automatic bit [31:0] member_lba(lba_t lba);
    return {lba[32:8], lba[6:0]};
  endfunction

  function automatic lba_t host_lba(lba_t stripe, int chunk, int offset);
    return (stripe << 8) | (lba_t'(chunk) << 7) | lba_t'(offset);
  endfunction

  function automatic int region_of(lba_t lba);
    return int'(lba >> 19);
  endfunction

  // Host LBA held at a member LBA, and whether the member holds parity there
  function automatic lba_t host_lba_at(int member, bit [31:0] mlba, output bit parity);
    lba_t stripe;
    int pm;
    int chunk;
    stripe = lba_t'(mlba >> 7);
    pm = parity_member(stripe);
    parity = (member == pm);
    chunk = (member - pm - 1 + 3) % 3;
    return host_lba(stripe, chunk, int'(mlba[6:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Member disks
  // --------------------------------------------------------------------------

  // Ports 0 to 2 start as a consistent array in the reset map, port 3 holds
  // unrelated data.
  function automatic sector_t initial_sector(int port, bit [31:0] mlba);
    bit parity;
    lba_t stripe;
    lba_t lba;
    if (port == 3)
      return spare_pattern(mlba);
    lba = host_lba_at(port, mlba, parity);
    if (!parity)
      return host_pattern(lba);
    stripe = lba_t'(mlba >> 7);
    return host_pattern(host_lba(stripe, 0, int'(mlba[6:0]))) ^
           host_pattern(host_lba(stripe, 1, int'(mlba[6:0])));
  endfunction

  class member_disk;
    int port;
    sector_t written[bit [31:0]];

    function new(int which);
      port = which;
    endfunction

    function sector_t read(bit [31:0] mlba);
      if (written.exists(mlba))
        return written[mlba];
      return initial_sector(port, mlba);
    endfunction

    function void write(bit [31:0] mlba, sector_t data);
      written[mlba] = data;
    endfunction
  endclass

  member_disk disk[4];

  // Sectors left out of the final consistency check
  bit skip_check[bit [63:0]];

  function automatic void exclude_sector(int port, bit [31:0] mlba);
    skip_check[{32'(port), mlba}] = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Member map as programmed
  // --------------------------------------------------------------------------

  int member_port[3] = '{0, 1, 2};
  int spare_port     = 3;
  bit failed_valid   = 1'b0;
  int failed_member  = 0;
  bit region_done[int];

  function automatic bit [31:0] map_value();
    bit [31:0] value;
    value = '0;
    value[1:0]  = 2'(member_port[0]);
    value[3:2]  = 2'(member_port[1]);
    value[5:4]  = 2'(member_port[2]);
    value[7:6]  = 2'(spare_port);
    value[8]    = failed_valid;
    value[10:9] = 2'(failed_member);
    return value;
  endfunction

  function automatic void map_reset();
    member_port = '{0, 1, 2};
    spare_port = 3;
    failed_valid = 1'b0;
    failed_member = 0;
    region_done.delete();
    region_pending.delete();
  endfunction

  // A change of the failed member leaves the spare holding the previous one's
  // contents, and the previous one's own port missing the writes that went to
  // the spare, so neither is checked from then on.
  function automatic void map_load(bit [31:0] value);
    if (failed_valid && (!value[8] || int'(value[10:9]) != failed_member)) begin
      foreach (disk[spare_port].written[m])
        exclude_sector(spare_port, m);
      foreach (disk[member_port[failed_member]].written[m])
        exclude_sector(member_port[failed_member], m);
    end
    member_port[0] = int'(value[1:0]);
    member_port[1] = int'(value[3:2]);
    member_port[2] = int'(value[5:4]);
    spare_port     = int'(value[7:6]);
    failed_valid   = value[8];
    failed_member  = int'(value[10:9]);
  endfunction

  function automatic bit region_rebuilt(int region);
    return region_done.exists(region) && region_done[region];
  endfunction

  // --------------------------------------------------------------------------
  // Link chip settings and records, by port
  // --------------------------------------------------------------------------

  real latency_ns[4]        = '{400.0, 500.0, 600.0, 700.0};
  int  read_error[4][bit [31:0]];
  int  write_error[4][bit [31:0]];
  int  mute_ops[4]          = '{0, 0, 0, 0};
  bit  mute_abort[4]        = '{0, 0, 0, 0};
  real abort_delay_ns[4]    = '{1500.0, 1500.0, 1500.0, 1500.0};
  bit  late_reply[4]        = '{0, 0, 0, 0};
  int  short_reads[4]       = '{0, 0, 0, 0};
  int  error_data[4]        = '{0, 0, 0, 0};
  int  silent_turns[4]      = '{0, 0, 0, 0};
  real hold_reply_ns[4]     = '{0.0, 0.0, 0.0, 0.0};
  int  reads_seen[4][bit [31:0]];
  int  aborts_seen[4]       = '{0, 0, 0, 0};
  realtime last_mcmd_at[4]  = '{0.0, 0.0, 0.0, 0.0};
  realtime last_abort_at[4] = '{0.0, 0.0, 0.0, 0.0};
  bit  member_busy[4]       = '{0, 0, 0, 0};

  class sector_op;
    int        port;
    bit        write;
    bit [31:0] mlba;
    realtime   at;
  endclass

  sector_op traffic[$];
  sector_op replies[$];

  function automatic void log_traffic(int port, bit write, bit [31:0] mlba, int count);
    sector_op op;
    for (int i = 0; i < count; i++) begin
      op = new();
      op.port = port;
      op.write = write;
      op.mlba = mlba + i;
      op.at = $realtime;
      traffic.push_back(op);
    end
  endfunction

  function automatic void log_reply(int port, bit write, bit [31:0] mlba, int count);
    sector_op op;
    for (int i = 0; i < count; i++) begin
      op = new();
      op.port = port;
      op.write = write;
      op.mlba = mlba + i;
      op.at = $realtime;
      replies.push_back(op);
    end
  endfunction

  // First MCMD (or reply) of a kind at or after a time, -1 if none
  function automatic realtime first_mcmd(int port, bit write, bit [31:0] mlba, realtime from);
    foreach (traffic[i])
      if (traffic[i].port == port && traffic[i].write == write && traffic[i].mlba == mlba &&
          traffic[i].at >= from)
        return traffic[i].at;
    return -1.0;
  endfunction

  function automatic realtime first_reply(int port, bit write, bit [31:0] mlba, realtime from);
    foreach (replies[i])
      if (replies[i].port == port && replies[i].write == write && replies[i].mlba == mlba &&
          replies[i].at >= from)
        return replies[i].at;
    return -1.0;
  endfunction

  // Traffic inside a member LBA range against a plan, as multisets
  function automatic int compare_traffic_range(string plan[$], bit [31:0] low, bit [31:0] high,
                                               string what);
    sector_op kept[$];
    foreach (traffic[i])
      if (traffic[i].mlba >= low && traffic[i].mlba < high)
        kept.push_back(traffic[i]);
    traffic = kept;
    return compare_traffic(plan, what);
  endfunction

  function automatic string op_text(int port, bit write, bit [31:0] mlba);
    return $sformatf("m%0d %s 0x%08h", port, write ? "write" : "read", mlba);
  endfunction

  // --------------------------------------------------------------------------
  // Expected member traffic of a host command
  // --------------------------------------------------------------------------

  function automatic void plan_sector(bit write, lba_t lba, ref string plan[$]);
    int dm;
    int pm;
    int om;
    bit [31:0] m;
    dm = data_member(lba);
    pm = parity_member(stripe_of(lba));
    om = other_member(lba);
    m = member_lba(lba);
    if (!write) begin
      if (!failed_valid || failed_member != dm)
        plan.push_back(op_text(member_port[dm], 1'b0, m));
      else if (region_rebuilt(region_of(lba)))
        plan.push_back(op_text(spare_port, 1'b0, m));
      else begin
        plan.push_back(op_text(member_port[om], 1'b0, m));
        plan.push_back(op_text(member_port[pm], 1'b0, m));
      end
    end else begin
      if (!failed_valid || failed_member == om) begin
        plan.push_back(op_text(member_port[dm], 1'b0, m));
        plan.push_back(op_text(member_port[pm], 1'b0, m));
        plan.push_back(op_text(member_port[dm], 1'b1, m));
        plan.push_back(op_text(member_port[pm], 1'b1, m));
      end else if (failed_member == dm) begin
        plan.push_back(op_text(member_port[om], 1'b0, m));
        plan.push_back(op_text(member_port[pm], 1'b1, m));
        plan.push_back(op_text(spare_port, 1'b1, m));
      end else begin
        plan.push_back(op_text(member_port[om], 1'b0, m));
        plan.push_back(op_text(member_port[dm], 1'b1, m));
        plan.push_back(op_text(spare_port, 1'b1, m));
      end
    end
  endfunction

  function automatic void plan_command(bit write, lba_t lba, int count, ref string plan[$]);
    for (int i = 0; i < count; i++)
      plan_sector(write, lba + i, plan);
  endfunction

  // One sweep window: rebuild reads both survivors and writes the spare,
  // scrub reads all three members.
  function automatic void plan_window(bit rebuild, bit [31:0] window, ref string plan[$]);
    bit [31:0] m;
    for (int i = 0; i < 2; i++) begin
      m = {window[30:0], 1'b0} + i;
      for (int k = 0; k < 3; k++)
        if (!rebuild || !failed_valid || failed_member != k)
          plan.push_back(op_text(member_port[k], 1'b0, m));
      if (rebuild)
        plan.push_back(op_text(spare_port, 1'b1, m));
    end
  endfunction

  // Compares the logged traffic with a plan, as multisets
  function automatic int compare_traffic(string plan[$], string what);
    int expected[string];
    int seen[string];
    int problems;
    string key;
    problems = 0;
    foreach (plan[i]) begin
      if (expected.exists(plan[i]))
        expected[plan[i]]++;
      else
        expected[plan[i]] = 1;
    end
    foreach (traffic[i]) begin
      key = op_text(traffic[i].port, traffic[i].write, traffic[i].mlba);
      if (seen.exists(key))
        seen[key]++;
      else
        seen[key] = 1;
    end
    foreach (expected[k])
      if (!seen.exists(k) || seen[k] != expected[k]) begin
        fail($sformatf("%s: expected %0d x %s, saw %0d", what, expected[k], k,
                       seen.exists(k) ? seen[k] : 0));
        problems++;
      end
    foreach (seen[k])
      if (!expected.exists(k)) begin
        fail($sformatf("%s: unexpected %0d x %s", what, seen[k], k));
        problems++;
      end
    return problems;
  endfunction

  // --------------------------------------------------------------------------
  // Host view: every write in arrival order, by LBA
  // --------------------------------------------------------------------------

  class write_record;
    int      seq;
    sector_t data;
    bit      requested;
    bit      unknown;
    bit      passed;
  endclass

  class lba_history;
    write_record rec[$];
  endclass

  lba_history history[lba_t];
  int         next_seq = 1;

  function automatic int take_seq();
    next_seq++;
    return next_seq - 1;
  endfunction

  function automatic void add_write(int seq, lba_t lba, sector_t data);
    write_record r;
    if (!history.exists(lba))
      history[lba] = new();
    r = new();
    r.seq = seq;
    r.data = data;
    r.requested = 1'b0;
    r.unknown = 1'b0;
    r.passed = 1'b0;
    history[lba].rec.push_back(r);
  endfunction

  // The chip asked for the data of a write: it now takes effect
  function automatic void mark_requested(int seq, lba_t lba);
    if (!history.exists(lba)) begin
      fail($sformatf("XFER_RDY for LBA 0x%0h that no write covers", lba));
      return;
    end
    foreach (history[lba].rec[i])
      if (history[lba].rec[i].seq == seq) begin
        if (history[lba].rec[i].passed)
          fail($sformatf("write data for LBA 0x%0h requested after a younger read returned", lba));
        history[lba].rec[i].requested = 1'b1;
      end
  endfunction

  // A write refused before any transfer leaves no trace
  function automatic void drop_write(int seq, lba_t lba);
    if (!history.exists(lba))
      return;
    for (int i = history[lba].rec.size() - 1; i >= 0; i--)
      if (history[lba].rec[i].seq == seq)
        history[lba].rec.delete(i);
  endfunction

  // Contents undefined from this write on (MEDIUM, dropped by a reset)
  function automatic void make_unknown(int seq, lba_t lba);
    if (!history.exists(lba))
      return;
    foreach (history[lba].rec[i])
      if (history[lba].rec[i].seq == seq) begin
        history[lba].rec[i].unknown = 1'b1;
        history[lba].rec[i].requested = 1'b1;
      end
  endfunction

  // Data a read that arrived as seq must return
  function automatic bit expected_read(int seq, lba_t lba, output sector_t data,
                                       input bit mark = 1'b1);
    int best;
    best = -1;
    data = host_pattern(lba);
    if (!history.exists(lba))
      return 1'b1;
    foreach (history[lba].rec[i])
      if (history[lba].rec[i].seq < seq) begin
        if (history[lba].rec[i].requested)
          best = i;
        else if (mark)
          history[lba].rec[i].passed = 1'b1;
      end
    if (best < 0)
      return 1'b1;
    data = history[lba].rec[best].data;
    return !history[lba].rec[best].unknown;
  endfunction

  // Latest data of a host sector, for the final disk check
  function automatic bit final_data(lba_t lba, output sector_t data);
    return expected_read(2147483647, lba, data, 1'b0);
  endfunction

  // A region's map bit set by a resumed rebuild covers windows that this run
  // never rebuilt; a read of the failed member's data there returns whatever
  // the spare holds.
  bit region_pending[int];

  function automatic bit stale_spare(lba_t lba);
    int region;
    region = region_of(lba);
    return failed_valid && data_member(lba) == failed_member &&
           (region_rebuilt(region) || region_pending.exists(region)) &&
           !disk[spare_port].written.exists(member_lba(lba));
  endfunction

  // --------------------------------------------------------------------------
  // Consistency of the member disks
  // --------------------------------------------------------------------------

  // Contents that member k must hold at a member LBA
  function automatic bit member_expected(int member, bit [31:0] mlba, output sector_t data);
    bit parity;
    bit known0;
    bit known1;
    lba_t lba;
    lba_t stripe;
    sector_t d0;
    sector_t d1;
    lba = host_lba_at(member, mlba, parity);
    if (!parity)
      return final_data(lba, data);
    stripe = lba_t'(mlba >> 7);
    known0 = final_data(host_lba(stripe, 0, int'(mlba[6:0])), d0);
    known1 = final_data(host_lba(stripe, 1, int'(mlba[6:0])), d1);
    data = d0 ^ d1;
    return known0 && known1;
  endfunction

  // Every sector written on a healthy member holds its role's contents, and
  // every sector written on the spare holds the failed member's contents.
  function automatic int check_disks(string what);
    int problems;
    int checked;
    sector_t want;
    bit known;
    problems = 0;
    checked = 0;
    for (int k = 0; k < 3; k++) begin
      if (failed_valid && failed_member == k)
        continue;
      foreach (disk[member_port[k]].written[m]) begin
        if (skip_check.exists({32'(member_port[k]), m}))
          continue;
        known = member_expected(k, m, want);
        if (!known)
          continue;
        checked++;
        if (disk[member_port[k]].written[m] != want) begin
          problems++;
          if (problems <= 8)
            fail($sformatf("%s: member %0d (m%0d) sector 0x%08h is not consistent", what, k,
                           member_port[k], m));
        end
      end
    end
    if (failed_valid)
      foreach (disk[spare_port].written[m]) begin
        if (skip_check.exists({32'(spare_port), m}))
          continue;
        known = member_expected(failed_member, m, want);
        if (!known)
          continue;
        checked++;
        if (disk[spare_port].written[m] != want) begin
          problems++;
          if (problems <= 8)
            fail($sformatf("%s: spare (m%0d) sector 0x%08h does not hold member %0d's contents",
                           what, spare_port, m, failed_member));
        end
      end
    note($sformatf("%s: %0d written sectors checked on the member disks, %0d inconsistent",
                   what, checked, problems));
    return problems;
  endfunction

  // --------------------------------------------------------------------------
  // Sweep operations at the member pins
  // --------------------------------------------------------------------------

  // Operations at member LBAs from sweep_split up belong to the sweep. Each
  // lasts from its MCMD to the end of its MSTATUS.
  class busy_span;
    int      port;
    realtime from;
    realtime to;
  endclass

  bit [31:0] sweep_split = 32'hFFFF_FFFF;
  busy_span  sweep_spans[$];
  busy_span  sweep_open[4];

  function automatic void sweep_op_start(int port, bit [31:0] mlba, realtime at);
    busy_span span;
    if (mlba < sweep_split)
      return;
    span = new();
    span.port = port;
    span.from = at;
    span.to = -1.0;
    sweep_spans.push_back(span);
    sweep_open[port] = span;
  endfunction

  function automatic void sweep_op_end(int port);
    if (sweep_open[port] != null) begin
      sweep_open[port].to = $realtime;
      sweep_open[port] = null;
    end
  endfunction

  // Time that a port spent in sweep operations between two instants
  function automatic realtime sweep_busy(int port, realtime from, realtime to);
    realtime total;
    realtime first;
    realtime last;
    total = 0.0;
    foreach (sweep_spans[i])
      if (sweep_spans[i].port == port) begin
        first = (sweep_spans[i].from > from) ? sweep_spans[i].from : from;
        last = (sweep_spans[i].to < 0.0 || sweep_spans[i].to > to) ? to : sweep_spans[i].to;
        if (last > first)
          total += last - first;
      end
    return total;
  endfunction

  function automatic int sweep_starts(int port, realtime from, realtime to);
    int count;
    count = 0;
    foreach (sweep_spans[i])
      if (sweep_spans[i].port == port && sweep_spans[i].from >= from && sweep_spans[i].from < to)
        count++;
    return count;
  endfunction

  function automatic realtime longest_sweep_op();
    realtime longest;
    longest = 0.0;
    foreach (sweep_spans[i])
      if (sweep_spans[i].to >= 0.0 && sweep_spans[i].to - sweep_spans[i].from > longest)
        longest = sweep_spans[i].to - sweep_spans[i].from;
    return longest;
  endfunction

  function automatic void model_init();
    for (int p = 0; p < 4; p++)
      disk[p] = new(p);
  endfunction

endpackage

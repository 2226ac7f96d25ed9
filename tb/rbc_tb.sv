// ============================================================================
// rbc_tb.sv
// Self-checking chip testbench with far-end port models
// ============================================================================

`timescale 1ns/1ps

import rbc_model::*;

// ============================================================================
// Host side records
// ============================================================================

class host_command;
  int       tag;
  bit       write;
  bit [7:0] opcode;
  lba_t     lba;
  int       count;
  int       seq;
  int       received;
  int       requested;
  int       status;
  int       allowed;
  int       mismatches;
  realtime  issued_at;
  sector_t  wdata[$];
  rbc_packet wdata_packets[$];

  function new();
    received = 0;
    requested = 0;
    status = -1;
    mismatches = 0;
  endfunction
endclass

class cfg_request;
  bit [7:0]  addr;
  bit [31:0] value;
  bit        done;
  bit        host_reset;

  function new();
    done = 1'b0;
    host_reset = 1'b0;
    value = '0;
  endfunction
endclass

// ============================================================================
// Host model and test sequences
// ============================================================================

// Kept in a class: its methods stay separate functions, where module tasks
// would be inlined into one coroutine too large to compile.
class rbc_bench;

  static string       test_name     = "";
  static realtime     watchdog_ns   = 3.0e6;
  static int          write_key     = 1;
  static host_command by_tag[32];
  static bit          retired[32];
  static host_command outstanding[$];
  static cfg_request  cfg_pending[$];
  static string       waiting_for   = "";
  static realtime     released_at   = 0.0;
  static real         latency_sum   = 0.0;
  static real         latency_max   = 0.0;
  static int          latency_count = 0;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  static function void phase(string what);
    note($sformatf("-- %s", what));
  endfunction

  static function void finish_run();
    for (int p = 0; p < 5; p++)
      note($sformatf("%s: %s", p == HOST_LINK ? "host" : $sformatf("m%0d", p), links[p].summary()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d checks failed)", error_count);
    $finish;
  endfunction

  static function void all_ends(bit noise, bit window);
    for (int p = 0; p < 5; p++) begin
      links[p].noise = noise;
      links[p].window_check = window;
    end
  endfunction

  static function void all_ends_window(bit on);
    for (int p = 0; p < 5; p++)
      links[p].window_check = on;
  endfunction

  static function void window_limit(real max_ns);
    for (int p = 0; p < 5; p++)
      links[p].window_max = max_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Commands and configuration packets
  // --------------------------------------------------------------------------

  static function int free_tag();
    for (int t = 0; t < 32; t++)
      if (by_tag[t] == null && !retired[t])
        return t;
    fail("no free host tag");
    return 0;
  endfunction

  static function void finish_command(host_command c, int code);
    c.status = code;
    if (by_tag[c.tag] == c)
      by_tag[c.tag] = null;
    foreach (outstanding[i])
      if (outstanding[i] == c) begin
        outstanding.delete(i);
        break;
      end
  endfunction

  static function host_command issue(bit [7:0] opcode, lba_t lba, int count,
                                     int allowed = (1 << ST_OK));
    host_command c;
    rbc_packet p;
    bit [15:0] field;
    c = new();
    c.tag = free_tag();
    c.opcode = opcode;
    c.write = (opcode == OP_WRITE);
    c.lba = lba;
    c.count = count;
    c.allowed = allowed;
    c.seq = take_seq();
    c.issued_at = $realtime;
    field = 16'(count - 1);
    p = new();
    p.b.push_back(PKT_CMD);
    p.b.push_back(8'(c.tag));
    p.b.push_back(opcode);
    p.b.push_back(lba[39:32]);
    p.b.push_back(lba[31:24]);
    p.b.push_back(lba[23:16]);
    p.b.push_back(lba[15:8]);
    p.b.push_back(lba[7:0]);
    p.b.push_back(field[15:8]);
    p.b.push_back(field[7:0]);
    if (c.write && (allowed[ST_OK] || allowed[ST_MEDIUM]))
      for (int i = 0; i < count; i++) begin
        c.wdata.push_back(write_pattern(write_key, i));
        add_write(c.seq, lba + i, c.wdata[i]);
      end
    write_key++;
    by_tag[c.tag] = c;
    outstanding.push_back(c);
    links[HOST_LINK].normal_q.push_back(p);
    return c;
  endfunction

  static function void send_raw(bit [7:0] bytes[$]);
    rbc_packet p;
    p = new();
    foreach (bytes[i])
      p.b.push_back(bytes[i]);
    links[HOST_LINK].normal_q.push_back(p);
  endfunction

  static function cfg_request cfg_send(bit write, bit [7:0] addr, bit [31:0] value);
    cfg_request r;
    rbc_packet p;
    r = new();
    r.addr = addr;
    p = new();
    p.b.push_back(write ? PKT_CFG_WR : PKT_CFG_RD);
    p.b.push_back(addr);
    if (write)
      p.put32(value);
    cfg_pending.push_back(r);
    links[HOST_LINK].normal_q.push_back(p);
    return r;
  endfunction

  // Sectors a write step may ask for: one, or an aligned pair
  static function void take_xfer_rdy(host_command c, int count);
    lba_t lba;
    rbc_packet p;
    lba = c.lba + c.requested;
    if (!c.write) begin
      fail($sformatf("XFER_RDY for read tag %0d", c.tag));
      return;
    end
    if (count < 1 || count > 2 || c.requested + count > c.count) begin
      fail($sformatf("XFER_RDY tag %0d asks %0d sectors, %0d of %0d already asked", c.tag, count,
                     c.requested, c.count));
      return;
    end
    if (count == 2 && lba[0])
      fail($sformatf("XFER_RDY tag %0d asks two sectors at odd LBA 0x%0h", c.tag, lba));
    for (int i = 0; i < count; i++) begin
      mark_requested(c.seq, lba + i);
      p = new();
      p.b.push_back(PKT_WDATA);
      p.b.push_back(8'(c.tag));
      p.put_sector(c.wdata[c.requested + i]);
      c.wdata_packets.push_back(p);
      links[HOST_LINK].urgent_q.push_back(p);
    end
    c.requested += count;
  endfunction

  static function void take_rdata(host_command c, rbc_packet p);
    sector_t want;
    sector_t got;
    lba_t lba;
    bit known;
    if (c.write) begin
      fail($sformatf("RDATA for write tag %0d", c.tag));
      return;
    end
    if (c.received >= c.count) begin
      fail($sformatf("RDATA tag %0d beyond its %0d sectors", c.tag, c.count));
      return;
    end
    lba = c.lba + c.received;
    got = p.get_sector(2);
    known = expected_read(c.seq, lba, want) && !stale_spare(lba);
    if (known && got != want) begin
      if (c.allowed[ST_MEDIUM])
        c.mismatches++;
      else
        fail($sformatf("RDATA tag %0d LBA 0x%0h differs from the model", c.tag, lba));
    end
    c.received++;
  endfunction

  static function void take_status(host_command c, int code);
    bit refused;
    refused = (code == ST_RANGE || code == ST_BUSY || code == ST_INVALID);
    if (!refused) begin
      latency_sum += $realtime - c.issued_at;
      latency_count++;
      if ($realtime - c.issued_at > latency_max)
        latency_max = $realtime - c.issued_at;
    end
    if (code > ST_INVALID)
      fail($sformatf("STATUS tag %0d with undefined code 0x%02h", c.tag, code));
    else if (!c.allowed[code])
      fail($sformatf("STATUS tag %0d (%s 0x%0h+%0d) is %0d, expected mask 0x%0h", c.tag,
                     c.write ? "write" : "read", c.lba, c.count, code, c.allowed));
    if (refused) begin
      if (c.received != 0 || c.requested != 0)
        fail($sformatf("refused tag %0d had moved data", c.tag));
      if (c.write)
        for (int i = 0; i < c.wdata.size(); i++)
          drop_write(c.seq, c.lba + i);
    end else if (c.write) begin
      if (code == ST_OK && c.requested != c.count)
        fail($sformatf("STATUS OK for write tag %0d after %0d of %0d sectors", c.tag, c.requested,
                       c.count));
      if (code == ST_MEDIUM)
        for (int i = 0; i < c.wdata.size(); i++)
          make_unknown(c.seq, c.lba + i);
    end else begin
      if (c.received != c.count)
        fail($sformatf("STATUS tag %0d after %0d of %0d RDATA", c.tag, c.received, c.count));
      if (code == ST_OK && c.mismatches != 0)
        fail($sformatf("read tag %0d returned %0d wrong sectors with status OK", c.tag,
                       c.mismatches));
    end
    finish_command(c, code);
  endfunction

  // Every packet the chip sends on the host port, as it completes
  static function void host_packet(rbc_packet p);
    int tag;
    int skipped;
    host_command c;
    cfg_request r;
    ->host_event;
    tag = int'(p.b[1]);
    if (p.b[0] == PKT_CFG_RESP) begin
      if (cfg_pending.size() == 0) begin
        fail($sformatf("CFG_RESP for address 0x%02h without a request", p.b[1]));
        return;
      end
      // An answer for a later request means that the ones before it were
      // lost; they are dropped so that the answers pair up again.
      skipped = 0;
      for (int i = 1; i < cfg_pending.size() && cfg_pending[0].addr != p.b[1]; i++)
        if (cfg_pending[i].addr == p.b[1]) begin
          skipped = i;
          break;
        end
      if (skipped > 0)
        fail($sformatf("CFG_RESP for address 0x%02h after %0d requests without an answer, the first for address 0x%02h",
                       p.b[1], skipped, cfg_pending[0].addr));
      repeat (skipped)
        void'(cfg_pending.pop_front());
      r = cfg_pending.pop_front();
      if (r.addr != p.b[1])
        fail($sformatf("CFG_RESP for address 0x%02h, expected 0x%02h", p.b[1], r.addr));
      r.value = p.get32(2);
      r.done = 1'b1;
      if (r.host_reset) begin
        host_reset_taken();
        links[HOST_LINK].reclaim = 1'b1;
      end
      return;
    end
    if (tag > 31) begin
      fail($sformatf("chip packet 0x%02h with tag %0d", p.b[0], tag));
      return;
    end
    c = by_tag[tag];
    if (c == null) begin
      if (retired[tag])
        fail($sformatf("chip packet 0x%02h for tag %0d after the host port reset ended it",
                       p.b[0], tag));
      else
        fail($sformatf("chip packet 0x%02h for tag %0d, which has no command", p.b[0], tag));
      return;
    end
    case (p.b[0])
      PKT_XFER_RDY: take_xfer_rdy(c, int'(p.b[2]));
      PKT_RDATA:    take_rdata(c, p);
      PKT_STATUS:   take_status(c, int'(p.b[2]));
      default:      fail($sformatf("host received packet type 0x%02h", p.b[0]));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Host tasks
  // --------------------------------------------------------------------------

  // Host waits end on the chip's packets; a chip that stops answering is
  // caught by the watchdog, which names the wait.
  static task wait_cfg(cfg_request r, string what);
    waiting_for = $sformatf("CFG_RESP for %s (address 0x%02h)", what, r.addr);
    while (!r.done)
      @(host_event);
    waiting_for = "";
  endtask

  static task cfg_write(bit [7:0] addr, bit [31:0] value, output bit [31:0] result);
    cfg_request r;
    r = cfg_send(1'b1, addr, value);
    wait_cfg(r, "CFG_WR");
    result = r.value;
  endtask

  static task cfg_read(bit [7:0] addr, output bit [31:0] result);
    cfg_request r;
    r = cfg_send(1'b0, addr, 32'h0);
    wait_cfg(r, "CFG_RD");
    result = r.value;
  endtask

  static task cfg_set(bit [7:0] addr, bit [31:0] value);
    bit [31:0] result;
    cfg_write(addr, value, result);
  endtask

  static task cfg_expect(bit [7:0] addr, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] value;
    cfg_read(addr, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     addr, value, want, mask));
  endtask

  static task wait_command(host_command c);
    waiting_for = $sformatf("STATUS for tag %0d (%s 0x%0h+%0d)", c.tag, c.write ? "write" : "read",
                            c.lba, c.count);
    while (c.status < 0)
      @(host_event);
    waiting_for = "";
  endtask

  static task wait_all();
    while (outstanding.size() != 0) begin
      waiting_for = $sformatf("STATUS of %0d commands, first tag %0d", outstanding.size(),
                              outstanding[0].tag);
      @(host_event);
    end
    waiting_for = "";
  endtask

  static function bit links_idle();
    for (int p = 0; p < 5; p++)
      if (!links[p].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  // Waits until no command is open and every member has been idle a while
  static task settle(realtime quiet_ns = 500.0);
    realtime quiet;
    realtime deadline;
    quiet = 0.0;
    deadline = $realtime + 1500000.0;
    while (quiet < quiet_ns && $realtime < deadline) begin
      #(250.0);
      if (outstanding.size() == 0 && links_idle())
        quiet += 250.0;
      else
        quiet = 0.0;
    end
    if (quiet < quiet_ns)
      fail("the chip did not settle");
  endtask

  static task write_cmd(lba_t lba, int count, int allowed = (1 << ST_OK));
    host_command c;
    c = issue(OP_WRITE, lba, count, allowed);
    wait_command(c);
  endtask

  static task read_cmd(lba_t lba, int count, int allowed = (1 << ST_OK));
    host_command c;
    c = issue(OP_READ, lba, count, allowed);
    wait_command(c);
  endtask

  // One command alone, with its member traffic checked against the model
  static task traffic_cmd(bit write, lba_t lba, int count, string what);
    string plan[$];
    host_command c;
    settle();
    traffic.delete();
    plan_command(write, lba, count, plan);
    c = issue(write ? OP_WRITE : OP_READ, lba, count);
    wait_command(c);
    settle();
    void'(compare_traffic(plan, what));
  endtask

  // A command issued again while the chip answers BUSY (a map clear)
  static task retry_cmd(bit write, lba_t lba, int count, string what);
    host_command c;
    int tries;
    tries = 0;
    do begin
      if (tries > 0)
        #(1000.0);
      c = issue(write ? OP_WRITE : OP_READ, lba, count, (1 << ST_OK) | (1 << ST_BUSY));
      wait_command(c);
      tries++;
    end while (c.status == ST_BUSY && tries < 20);
    if (c.status == ST_BUSY)
      fail($sformatf("%s: BUSY %0d times", what, tries));
  endtask

  static task traffic_retry(bit write, lba_t lba, int count, string what);
    string plan[$];
    settle();
    traffic.delete();
    plan_command(write, lba, count, plan);
    retry_cmd(write, lba, count, what);
    settle();
    void'(compare_traffic(plan, what));
  endtask

  static task sweep_wait(realtime limit, string what);
    bit [31:0] value;
    realtime deadline;
    deadline = $realtime + limit;
    value = 32'h1;
    while (value[STS_SWEEP_BUSY] && $realtime < deadline) begin
      #(2000.0);
      cfg_read(REG_STATUS, value);
    end
    if (value[STS_SWEEP_BUSY])
      fail($sformatf("%s: sweep still busy", what));
  endtask

  static task status_wait(int index, bit level, realtime limit, string what);
    bit [31:0] value;
    realtime deadline;
    deadline = $realtime + limit;
    cfg_read(REG_STATUS, value);
    while (value[index] != level && $realtime < deadline) begin
      #(1000.0);
      cfg_read(REG_STATUS, value);
    end
    if (value[index] != level)
      fail($sformatf("%s: STATUS bit %0d stays %0d", what, index, value[index]));
  endtask

  static task map_write(bit [31:0] value);
    bit [31:0] result;
    cfg_write(REG_MEMBER_MAP, value, result);
    if (result[10:0] != value[10:0])
      fail($sformatf("MEMBER_MAP reads 0x%08h after writing 0x%08h", result, value));
    map_load(value);
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map after a MEMBER_MAP write");
  endtask

  // MEMBER_MAP as the chip left it after marking a member failed
  static task map_marked(bit [31:0] value);
    map_load(value);
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map after a member was marked failed");
  endtask

  static task set_failed(bit valid, int member);
    bit [31:0] value;
    value = map_value();
    value[8] = valid;
    value[10:9] = 2'(member);
    map_write(value);
  endtask

  // Every sector written on the spare so far stands for an earlier failed member
  static function void forget_spare();
    foreach (disk[spare_port].written[m])
      exclude_sector(spare_port, m);
  endfunction

  static task check_alert(string what);
    bit [31:0] flags;
    bit [31:0] mask;
    cfg_read(REG_ALERT_FLAGS, flags);
    cfg_read(REG_ALERT_MASK, mask);
    #(100.0);
    if (alert_level !== |(flags[6:0] & mask[6:0]))
      fail($sformatf("%s: alert is %b with flags 0x%02h and mask 0x%02h", what, alert_level,
                     flags, mask));
  endtask

  static task expect_flags(bit [6:0] want, bit [6:0] care, string what);
    bit [31:0] flags;
    cfg_read(REG_ALERT_FLAGS, flags);
    if ((flags[6:0] & care) != (want & care))
      fail($sformatf("%s: ALERT_FLAGS 0x%02h, expected 0x%02h under 0x%02h", what, flags[6:0],
                     want, care));
  endtask

  static task clear_flags();
    bit [31:0] result;
    cfg_write(REG_ALERT_FLAGS, 32'h7f, result);
  endtask

  // Rebuild or scrub over windows first .. last - 1
  static task sweep_run(bit rebuild, bit resume, bit [31:0] first, bit [31:0] last);
    cfg_set(REG_SWEEP_MODE, {30'h0, resume, rebuild});
    cfg_set(REG_SWEEP_POS, first);
    cfg_set(REG_SWEEP_END, last);
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_START);
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  static function void abandon_all();
    foreach (outstanding[i]) begin
      if (outstanding[i].write)
        for (int k = 0; k < outstanding[i].wdata.size(); k++)
          make_unknown(outstanding[i].seq, outstanding[i].lba + k);
      retired[outstanding[i].tag] = 1'b1;
      by_tag[outstanding[i].tag] = null;
    end
    outstanding.delete();
  endfunction

  // The host port reset ends every open command without data or status. A
  // write sector whose WDATA never left the host must not reach a member.
  static host_command unsent_cmd[$];
  static lba_t        unsent_lba[$];

  static function void host_reset_taken();
    foreach (outstanding[i])
      if (outstanding[i].write)
        for (int k = 0; k < outstanding[i].count; k++)
          if (k >= outstanding[i].wdata_packets.size() || !outstanding[i].wdata_packets[k].started) begin
            unsent_cmd.push_back(outstanding[i]);
            unsent_lba.push_back(outstanding[i].lba + k);
          end
    abandon_all();
  endfunction

  static function void check_unsent_writes();
    bit [31:0] m;
    foreach (unsent_lba[i]) begin
      m = member_lba(unsent_lba[i]);
      foreach (traffic[k])
        if (traffic[k].write && traffic[k].mlba == m && traffic[k].at >= unsent_cmd[i].issued_at)
          fail($sformatf("m%0d written at 0x%08h, LBA 0x%0h, whose WDATA never left the host",
                         traffic[k].port, m, unsent_lba[i]));
    end
    note($sformatf("%0d write sectors without WDATA at the host port reset", unsent_lba.size()));
    if (unsent_lba.size() == 0)
      fail("no write was waiting for its WDATA at the host port reset");
    unsent_cmd.delete();
    unsent_lba.delete();
  endfunction

  static task chip_reset(realtime low_ns, bit hold = 1'b0);
    all_ends_window(1'b0);
    #(1.0);
    reset_level = 1'b0;
    ->reset_changed;
    abandon_all();
    for (int t = 0; t < 32; t++)
      retired[t] = 1'b0;
    cfg_pending.delete();
    map_reset();
    for (int p = 0; p < 4; p++) begin
      mute_ops[p] = 0;
      mute_abort[p] = 1'b0;
      late_reply[p] = 1'b0;
    end
    #(low_ns);
    if (!hold) begin
      reset_level = 1'b1;
      released_at = $realtime;
      ->reset_changed;
    end
  endtask

  // rst_n with io_clk and the far-end clocks stopped from before its
  // assertion until after its release. The far ends see the reset end only
  // once the clocks run again.
  static task chip_reset_stopped(realtime low_ns, realtime stopped_ns);
    port_clocks_stopped = 1'b1;
    #(30.0);
    chip_reset(low_ns, 1'b1);
    pin_released = 1'b1;
    ->pin_changed;
    #(stopped_ns);
    port_clocks_stopped = 1'b0;
    ->port_clocks_restart;
    quiet_origin = $realtime;
    #(100.0);
    reset_level = 1'b1;
    pin_released = 1'b0;
    ->reset_changed;
    #(1.0);
    quiet_origin = 0.0;
  endtask

  // Reset, the first checks after it, and settings common to every run
  static task bring_up();
    bit [31:0] value;
    chip_reset(200.0);
    cfg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    cfg_expect(REG_TIMEOUT, 32'h0000_1000, '1, "TIMEOUT reset");
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear after rst_n");
    #(200.0);
    all_ends_window(1'b1);
    cfg_set(REG_TIMEOUT, 32'd8);
  endtask

  // Region 0 rebuilt through a resumed rebuild of its last windows
  static task rebuild_region0(int member, int windows);
    string plan[$];
    bit [31:0] value;
    set_failed(1'b1, member);
    cfg_set(REG_SHARE, 32'h0000_10ff);
    settle();
    traffic.delete();
    for (int w = WINDOWS_PER_REGION - windows; w < WINDOWS_PER_REGION; w++)
      plan_window(1'b1, 32'(w), plan);
    clear_flags();
    sweep_run(1'b1, 1'b1, 32'(WINDOWS_PER_REGION - windows), 32'(WINDOWS_PER_REGION));
    sweep_wait(400000.0, "region 0 rebuild");
    settle();
    void'(compare_traffic(plan, "rebuild of region 0's last windows"));
    cfg_read(REG_SWEEP_POS, value);
    if (value != 32'(WINDOWS_PER_REGION))
      fail($sformatf("SWEEP_POS 0x%08h after the rebuild", value));
    expect_flags(7'h01, 7'h01, "rebuild done");
    cfg_expect(REG_STATUS, 32'h1 << STS_REBUILT, SWEEP_STATUS, "rebuild done");
    region_done[0] = 1'b1;
  endtask

  // A host LBA near the end of region 0 whose data chunk lies on the member
  static function lba_t region0_lba(int member, int offset);
    for (lba_t stripe = 2047; stripe > 2040; stripe--)
      for (int chunk = 0; chunk < 2; chunk++)
        if ((parity_member(stripe) + 1 + chunk) % 3 == member)
          return host_lba(stripe, chunk, offset);
    return 0;
  endfunction

  // A host LBA in stripes [from, from + 6) with its data on the member
  static function lba_t lba_on(int member, lba_t from, int offset);
    for (lba_t stripe = from; stripe < from + 6; stripe++)
      for (int chunk = 0; chunk < 2; chunk++)
        if ((parity_member(stripe) + 1 + chunk) % 3 == member)
          return host_lba(stripe, chunk, offset);
    return 0;
  endfunction

  // A host LBA whose stripe has the member as parity
  static function lba_t lba_parity_on(int member, lba_t from, int chunk, int offset);
    for (lba_t stripe = from; stripe < from + 6; stripe++)
      if (parity_member(stripe) == member)
        return host_lba(stripe, chunk, offset);
    return 0;
  endfunction

  // ==========================================================================
  // rw_normal: registers, reads, writes, tags and protocol errors
  // ==========================================================================

  static task protocol_error(bit [7:0] bytes[$], string what);
    send_raw(bytes);
    #(2000.0);
    expect_flags(7'h40, 7'h40, what);
    check_alert(what);
    clear_flags();
    expect_flags(7'h00, 7'h40, {what, ", flag cleared"});
  endtask

  // Twenty-four configuration packets at distinct addresses, queued at once,
  // which the host sends as three holds of eight
  static task config_holds();
    bit [7:0]   addr[24]  = '{REG_ID, REG_SWEEP_POS, REG_SHARE, REG_MEMBER_MAP, REG_SWEEP_END,
                              REG_MISMATCH_COUNT, REG_MISMATCH_LAST, REG_STATUS,
                              REG_BAD_COUNT, REG_BAD_LAST, REG_XOR_CYCLES, REG_ALERT_MASK,
                              REG_MBIST_CYCLES, REG_MBIST_RESULT, 8'h12, 8'h13,
                              8'h14, 8'h15, 8'h16, REG_TIMEOUT, REG_SWEEP_MODE, 8'h17, 8'h18,
                              REG_ALERT_FLAGS};
    bit         write[24] = '{0, 1, 0, 0, 1, 0, 0, 0,
                              0, 0, 0, 1, 0, 0, 1, 0,
                              0, 0, 0, 1, 1, 0, 0, 0};
    bit [31:0]  value[24] = '{ID_VALUE, 32'h0000_2b4d, 32'h0001_0040, 32'h0000_00e4, 32'h0000_3c5e,
                              32'h0, 32'h0, 32'h0,
                              32'h0, 32'h0, 32'h0, 32'h0000_007f, 32'h0, 32'h0, 32'h0, 32'h0,
                              32'h0, 32'h0, 32'h0, 32'h0000_0008, 32'h0, 32'h0, 32'h0, 32'h0};
    cfg_request request[24];
    realtime    deadline;
    int         answered;
    settle();
    clear_flags();
    foreach (request[i])
      request[i] = cfg_send(write[i], addr[i], (addr[i] == 8'h12) ? 32'h5a5a_5a5a : value[i]);

    deadline = $realtime + 40000.0;
    answered = 0;
    while (answered < 24 && $realtime < deadline) begin
      #(200.0);
      answered = 0;
      foreach (request[i])
        answered += request[i].done;
    end
    if (answered < 24)
      fail($sformatf("three holds of eight configuration packets: %0d of 24 answered within 40 us",
                     answered));
    foreach (request[i])
      if (request[i].done && request[i].value != value[i])
        fail($sformatf("configuration packet %0d of three full holds: register 0x%02h answers 0x%08h, expected 0x%08h",
                       i, addr[i], request[i].value, value[i]));

    // Unanswered requests are dropped, so that later answers pair up
    for (int i = cfg_pending.size() - 1; i >= 0; i--)
      foreach (request[k])
        if (cfg_pending[i] == request[k] && !request[k].done) begin
          cfg_pending.delete(i);
          break;
        end
    expect_flags(7'h00, 7'h40, "three holds of eight configuration packets");
    clear_flags();
    cfg_set(REG_SWEEP_POS, 32'h0);
    cfg_set(REG_SWEEP_END, 32'h8000_0000);
  endtask

  static task test_rw_normal();
    bit [31:0] value;
    bit [7:0] unrequested[$];
    host_command c;
    watchdog_ns = 6.0e5;
    bring_up();

    phase("reset values and access rules");
    cfg_expect(REG_SWEEP_MODE,     32'h0,          '1, "SWEEP_MODE reset");
    cfg_expect(REG_MEMBER_MAP,     32'h0000_00e4,  '1, "MEMBER_MAP reset");
    cfg_expect(REG_SHARE,          32'h0001_0040,  '1, "SHARE reset");
    cfg_expect(REG_SWEEP_POS,      32'h0,          '1, "SWEEP_POS reset");
    cfg_expect(REG_SWEEP_END,      32'h8000_0000,  '1, "SWEEP_END reset");
    cfg_expect(REG_STATUS,         32'h0,          '1, "STATUS after map clear");
    cfg_expect(REG_ALERT_FLAGS,    32'h0,          '1, "ALERT_FLAGS reset");
    cfg_expect(REG_ALERT_MASK,     32'h0000_007f,  '1, "ALERT_MASK reset");
    cfg_expect(REG_MISMATCH_COUNT, 32'h0,          '1, "MISMATCH_COUNT reset");
    cfg_expect(REG_MISMATCH_LAST,  32'h0,          '1, "MISMATCH_LAST reset");
    cfg_expect(REG_BAD_COUNT,      32'h0,          '1, "BAD_COUNT reset");
    cfg_expect(REG_BAD_LAST,       32'h0,          '1, "BAD_LAST reset");
    cfg_expect(REG_XOR_CYCLES,     32'h0,          '1, "XOR_CYCLES reset");
    cfg_expect(REG_MBIST_CYCLES,   32'h0,          '1, "MBIST_CYCLES reset");
    cfg_expect(REG_MBIST_RESULT,   32'h0,          '1, "MBIST_RESULT reset");
    cfg_expect(8'h12,              32'h0,          '1, "undefined address 0x12");
    cfg_expect(8'hff,              32'h0,          '1, "undefined address 0xff");
    cfg_write(8'h40, 32'hdead_beef, value);
    if (value != 0)
      fail($sformatf("write to undefined address answers 0x%08h", value));
    cfg_write(REG_ID, 32'h0, value);
    if (value != ID_VALUE)
      fail($sformatf("ID takes a write, reads 0x%08h", value));
    cfg_write(REG_SHARE, 32'hffff_ffff, value);
    if (value != 32'h00ff_ffff)
      fail($sformatf("SHARE reads 0x%08h after writing all ones", value));
    cfg_write(REG_SWEEP_MODE, 32'hffff_ffff, value);
    if (value != 32'h3)
      fail($sformatf("SWEEP_MODE reads 0x%08h after writing all ones", value));
    cfg_write(REG_ALERT_MASK, 32'hffff_ffff, value);
    if (value != 32'h7f)
      fail($sformatf("ALERT_MASK reads 0x%08h after writing all ones", value));
    cfg_write(REG_TIMEOUT, 32'hffff_0008, value);
    if (value != 32'h8)
      fail($sformatf("TIMEOUT reads 0x%08h after writing 0xffff0008", value));
    cfg_write(REG_SWEEP_POS, 32'h1234_5678, value);
    if (value != 32'h1234_5678)
      fail($sformatf("SWEEP_POS reads 0x%08h", value));
    cfg_write(REG_SWEEP_END, 32'h0765_4321, value);
    if (value != 32'h0765_4321)
      fail($sformatf("SWEEP_END reads 0x%08h", value));
    cfg_write(REG_MEMBER_MAP, 32'hffff_f0e4, value);
    if (value != 32'h0000_00e4)
      fail($sformatf("MEMBER_MAP reads 0x%08h after writing 0xfffff0e4", value));
    cfg_write(REG_ALERT_FLAGS, 32'hffff_ffff, value);
    if (value != 32'h0)
      fail($sformatf("ALERT_FLAGS reads 0x%08h after a write of ones", value));
    cfg_set(REG_SHARE, 32'h0001_0040);
    cfg_set(REG_SWEEP_MODE, 32'h0);
    cfg_set(REG_SWEEP_POS, 32'h0);
    cfg_set(REG_SWEEP_END, 32'h8000_0000);

    phase("reads on every parity rotation");
    for (int stripe = 0; stripe < 3; stripe++)
      traffic_cmd(1'b0, host_lba(stripe, stripe % 2, 5 + stripe), 1,
                  $sformatf("read, stripe %0d chunk %0d", stripe, stripe % 2));

    phase("writes of one sector, an aligned pair and an unaligned pair");
    traffic_cmd(1'b1, 1000, 1, "write of one sector");
    traffic_cmd(1'b1, 1002, 2, "write of an aligned pair");
    traffic_cmd(1'b1, 1005, 2, "write of an unaligned pair");
    read_cmd(1000, 1);
    read_cmd(1004, 4);

    phase("six tags at once on a small range");
    for (int i = 0; i < 6; i++)
      if (i % 3 == 0)
        c = issue(OP_WRITE, 1024 + 97 * i, 1);
      else
        c = issue(OP_READ, 1024 + 97 * i + i % 2, 1 + i % 2);
    wait_all();

    phase("tags free again after their STATUS");
    read_cmd(1024, 1);
    read_cmd(1121, 1);

    phase("packets that must be discarded");
    settle();
    clear_flags();
    traffic.delete();
    protocol_error('{8'h55, 8'h01, 8'h02, 8'h03}, "unknown packet type");
    protocol_error('{PKT_CMD, 8'd40, OP_READ, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00},
                   "command with tag 40");
    protocol_error('{PKT_CFG_RD, REG_ID, 8'h00}, "CFG_RD one byte too long");
    protocol_error('{PKT_CMD, 8'd3, OP_READ, 8'h00, 8'h00}, "command cut short");
    if (traffic.size() != 0)
      fail("a discarded command reached the members");
    unrequested = '{PKT_WDATA, 8'd5};
    for (int i = 0; i < 512; i++)
      unrequested.push_back(8'(i));
    protocol_error(unrequested, "WDATA that was not requested");
    send_raw('{8'h55});
    protocol_error('{8'h56}, "two unknown packets back to back");

    phase("a masked flag leaves alert low");
    cfg_set(REG_ALERT_MASK, 32'h3f);
    send_raw('{8'h66, 8'h00});
    #(2000.0);
    expect_flags(7'h40, 7'h40, "masked protocol error");
    check_alert("masked protocol error");
    cfg_set(REG_ALERT_MASK, 32'h7f);
    check_alert("unmasked protocol error");
    clear_flags();
    check_alert("flags cleared");

    phase("configuration packets in three consecutive holds of eight");
    config_holds();
  endtask

  // ==========================================================================
  // degraded: failed member reads and writes, member map changes
  // ==========================================================================

  // An LBA of stripe range [from, from + 6) whose data and parity are both
  // healthy, the failed member being the other data member
  static function lba_t lba_other_on(int member, lba_t from, int offset);
    for (lba_t stripe = from; stripe < from + 6; stripe++)
      for (int chunk = 0; chunk < 2; chunk++)
        if (parity_member(stripe) != member && (parity_member(stripe) + 1 + chunk) % 3 != member)
          return host_lba(stripe, chunk, offset);
    return 0;
  endfunction

  // Stripe 2047 has parity on member 1 and data on members 2 (chunk 0) and 0
  // (chunk 1). Only its last two windows are rebuilt, and only there does a
  // port swapped in hold its member's contents, so every read stays there.
  static task map_after_failure_change();
    bit [31:0] value;
    lba_t lba;

    phase("region 0 rebuilt for member 2, spare swapped in, member 0 then marked failed");
    rebuild_region0(2, 2);
    settle();
    map_write(32'h0000_00b4);
    region_done.delete();
    set_failed(1'b1, 0);
    traffic_retry(1'b0, host_lba(2047, 1, 124), 2,
                  "read of member 0's data in region 0, rebuilt for member 2");

    phase("region 0 rebuilt for member 0, spare swapped in, member 2 then lost on a write error");
    rebuild_region0(0, 2);
    settle();
    map_write(32'h0000_0036);
    region_done.delete();
    lba = host_lba(2047, 0, 126);
    write_error[3][member_lba(lba)] = 1;
    retry_cmd(1'b1, lba, 1, "write with a write error on member 2");
    settle();
    cfg_read(REG_MEMBER_MAP, value);
    if (value[10:8] != 3'b101)
      fail($sformatf("member 2 not marked failed after a write error, MEMBER_MAP 0x%08h", value));
    map_marked(value);
    traffic_retry(1'b0, host_lba(2047, 0, 124), 3,
                  "read of member 2's data in region 0, rebuilt for member 0");
  endtask

  // The last four windows of region 0 are rebuilt for member 2 in two resumed
  // parts. Between them a write below those windows fails on the spare with
  // the sweep idle, so the second part must leave the region's bit clear and
  // the read of that write is rebuilt from members 0 and 1.
  static task spare_failure_between_rebuilds();
    bit [31:0] first;
    lba_t lba;
    string plan[$];

    // Reset first, because the spare failure of the phase before already
    // withholds region 0's bit and would hide a bit set in error.
    phase("spare write error between two parts of a resumed rebuild");
    bring_up();
    set_failed(1'b1, 2);
    cfg_set(REG_SHARE, 32'h0000_10ff);

    // First part
    first = 32'(WINDOWS_PER_REGION - 4);
    clear_flags();
    sweep_run(1'b1, 1'b1, first, first + 2);
    sweep_wait(100000.0, "first part of the rebuild");
    cfg_expect(REG_SWEEP_POS, first + 2, '1, "first part of the rebuild");
    expect_flags(7'h01, 7'h01, "first part of the rebuild");

    // Spare write error, sweep idle
    clear_flags();
    lba = region0_lba(2, 100);
    write_error[spare_port][member_lba(lba)] = 1;
    exclude_sector(spare_port, member_lba(lba));
    write_cmd(lba, 1);
    cfg_expect(REG_STATUS, 32'h1 << STS_SPARE_FAILED, 32'h41, "spare failed with the sweep idle");
    expect_flags(7'h08, 7'h08, "spare failed with the sweep idle");
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear after the spare failed");

    // Second part, to the end of region 0
    settle();
    traffic.delete();
    plan_window(1'b1, first + 2, plan);
    plan_window(1'b1, first + 3, plan);
    sweep_run(1'b1, 1'b1, first + 2, 32'(WINDOWS_PER_REGION));
    sweep_wait(100000.0, "second part of the rebuild");
    settle();
    void'(compare_traffic(plan, "second part of the rebuild"));
    cfg_expect(REG_STATUS, 32'h1 << STS_REBUILT, SWEEP_STATUS, "second part of the rebuild");

    traffic_cmd(1'b0, lba, 1, "read of the sector whose spare write failed");
  endtask

  // Edges of core_clk from the release of rst_n up to a time
  static function int core_cycle(realtime at);
    return int'($floor((at - CORE_START_NS) / core_period_ns) -
                $floor((released_at - CORE_START_NS) / core_period_ns));
  endfunction

  // The command table offers each entry for issue once in nine core cycles,
  // entry 1 six cycles after the release of rst_n and every nine after that.
  // A CONTROL write that follows a command in one hold starts its map clear
  // five core cycles after the fourth io_clk edge past the command's
  // twentieth host clock edge. Both counts were measured in simulation. The
  // edge returned, 1.5 us ahead or more, starts the command so that the
  // clear falls in the given cycle of the scan. Edges that bring two chip
  // clocks within 0.1 ns of each other are skipped, as the order of such
  // edges is not defined.
  static function realtime scan_edge(int scan_cycle);
    real     period;
    realtime start_at;
    realtime io_edge;
    real     io_phase;
    real     core_phase;
    period = links[HOST_LINK].period_ns;
    start_at = links[HOST_LINK].edge_at;
    while (start_at < $realtime + 1500.0)
      start_at += period;
    repeat (40) begin
      io_phase = (start_at + 20.0 * period - IO_START_NS) / IO_PERIOD_NS;
      io_edge = IO_START_NS + IO_PERIOD_NS * ($floor(io_phase) + 4.0);
      core_phase = (io_edge - CORE_START_NS) / core_period_ns;
      if (io_phase - $floor(io_phase) > 0.01 && $ceil(io_phase) - io_phase > 0.01 &&
          core_phase - $floor(core_phase) > 0.015 && $ceil(core_phase) - core_phase > 0.015 &&
          (core_cycle(io_edge) + 5) % 9 == scan_cycle)
        return start_at;
      start_at += period;
    end
    fail($sformatf("no host clock edge puts a map clear in scan cycle %0d", scan_cycle));
    return start_at;
  endfunction

  // A sweep register written while the sweep runs keeps its value, so each
  // write is checked in its answer
  static task sweep_settings(bit [31:0] mode, bit [31:0] position, bit [31:0] last, bit start);
    cfg_request request[$];
    bit [31:0] want[3];
    want = '{mode, position, last};
    request.push_back(cfg_send(1'b1, REG_SWEEP_MODE, mode));
    request.push_back(cfg_send(1'b1, REG_SWEEP_POS, position));
    request.push_back(cfg_send(1'b1, REG_SWEEP_END, last));
    if (start)
      request.push_back(cfg_send(1'b1, REG_CONTROL, 32'h1 << CTL_SWEEP_START));
    foreach (request[i]) begin
      wait_cfg(request[i], "sweep settings");
      if (i < 3 && request[i].value != want[i])
        fail($sformatf("setup: sweep register 0x%02h reads 0x%08h after writing 0x%08h",
                       request[i].addr, request[i].value, want[i]));
    end
  endtask

  // Member 2 failed, region 0 rebuilt. A write with its data on member 2
  // holds both survivors and the spare while the host sends a read of member
  // 2's data in region 0 and a rebuild start, whose map clear falls a core
  // cycle before, in, and a core cycle after the read's issue slot. The read
  // waits for its members until the write is done, so it is rebuilt from the
  // survivors every time. The write takes table entry 0 and the read entry 1.
  // SWEEP_END 0 ends each start after its clear, and region 0's last window
  // sets the bit again for the next start.
  static task read_at_rebuild_start();
    string     when[3] = '{"a core cycle before", "in", "a core cycle after"};
    lba_t      write_lba;
    lba_t      read_lba;
    bit [31:0] last_window;
    bit [31:0] mlba;
    host_command write;
    rbc_packet command;
    cfg_request start;
    realtime   command_at;
    realtime   since;
    string     plan[$];

    write_lba = host_lba(2044, 0, 90);
    read_lba = host_lba(2047, 0, 126);
    last_window = 32'(WINDOWS_PER_REGION - 1);
    mlba = member_lba(write_lba);
    settle();
    traffic.delete();
    for (int late = -1; late <= 1; late++) begin
      phase($sformatf("a rebuild start clears the map %s a read's issue slot", when[late + 1]));
      since = $realtime;
      if (late > -1) begin
        status_wait(STS_SWEEP_BUSY, 1'b0, 20000.0, "rebuild start with SWEEP_END 0");
        sweep_settings(32'h3, last_window, last_window + 1, 1'b1);
        plan_window(1'b1, last_window, plan);
        while (first_mcmd(spare_port, 1'b1, {last_window[30:0], 1'b0}, since) < 0.0)
          #(50.0);
      end

      // The write takes the spare once the window has written it
      write = issue(OP_WRITE, write_lba, 1);
      plan_command(1'b1, write_lba, 1, plan);
      while (first_mcmd(member_port[other_member(write_lba)], 1'b0, mlba, since) < 0.0)
        #(50.0);
      region_done[0] = 1'b1;
      sweep_settings(32'h1, 32'h0, 32'h0, 1'b0);
      while (first_mcmd(spare_port, 1'b1, mlba, since) < 0.0)
        #(20.0);

      // Read and rebuild start in one hold
      command_at = scan_edge((6 + late + 9) % 9);
      void'(issue(OP_READ, read_lba, 1));
      command = links[HOST_LINK].normal_q[links[HOST_LINK].normal_q.size() - 1];
      command.not_before = command_at - 1.0;
      start = cfg_send(1'b1, REG_CONTROL, 32'h1 << CTL_SWEEP_START);
      region_done.delete();
      plan_command(1'b0, read_lba, 1, plan);
      while (!command.started)
        #(1.0);
      if ($realtime > command_at + 10.0)
        fail("setup: the read's command left after its host clock edge");
      wait_cfg(start, "rebuild start");
      wait_command(write);
    end
    wait_all();
    status_wait(STS_SWEEP_BUSY, 1'b0, 20000.0, "rebuild start with SWEEP_END 0");
    settle();
    void'(compare_traffic(plan, "reads with a rebuild start's map clear around their issue slot"));
  endtask

  static task test_degraded();
    bit [31:0] value;
    realtime deadline;
    host_command c;
    cfg_request r;
    member_disk moved;
    lba_t lba;
    lba_t older;
    host_command waiter;
    string plan[$];
    bit [31:0] low;
    watchdog_ns = 1.4e6;
    bring_up();

    phase("port fields hold while a command is open");
    c = issue(OP_READ, 64, 1);
    r = cfg_send(1'b1, REG_MEMBER_MAP, 32'h0000_00e1);
    wait_cfg(r, "MEMBER_MAP with a command open");
    wait_command(c);
    if (r.value[7:0] != 8'he4)
      fail($sformatf("MEMBER_MAP port fields changed to 0x%02h with a command open", r.value[7:0]));

    phase("members 0 and 1 swap ports, drives moved with them");
    settle();
    map_write(32'h0000_00e1);
    moved = disk[0];
    disk[0] = disk[1];
    disk[1] = moved;
    traffic_cmd(1'b0, host_lba(0, 0, 3), 1, "read, members 0 and 1 swapped");
    traffic_cmd(1'b1, host_lba(1, 1, 7), 1, "write, members 0 and 1 swapped");
    settle();
    map_write(32'h0000_00e4);
    moved = disk[0];
    disk[0] = disk[1];
    disk[1] = moved;
    read_cmd(host_lba(1, 1, 7), 1);

    // A write holds m1 in its read phase while a read waits for m1, when
    // member 1 is marked failed. The read starts after that and is rebuilt
    // from the other two members. The write started before it, and only its
    // data is checked.
    phase("member 1 marked failed while a write holds it and a read waits for it");
    settle();
    traffic.delete();
    hold_reply_ns[1] = 6000.0;
    older = lba_on(1, 12, 3);
    c = issue(OP_WRITE, older, 1);
    #(1500.0);
    lba = lba_on(1, 18, 3);
    waiter = issue(OP_READ, lba, 1);
    #(1000.0);
    set_failed(1'b1, 1);
    wait_all();
    settle();
    low = member_lba(lba) & ~32'h7f;
    plan = '{op_text(member_port[other_member(lba)], 1'b0, member_lba(lba)),
             op_text(member_port[parity_member(stripe_of(lba))], 1'b0, member_lba(lba))};
    void'(compare_traffic_range(plan, low, low + 128, "read that waited for a member marked failed"));
    traffic.delete();
    read_cmd(older, 1);

    phase("member 1 failed: every read and write case");
    lba = lba_on(1, 0, 9);
    traffic_cmd(1'b0, lba, 2, "read, D = F");
    traffic_cmd(1'b0, lba_on(0, 0, 9), 1, "read, D healthy");
    traffic_cmd(1'b1, lba + 20, 2, "write, D = F");
    traffic_cmd(1'b1, lba_parity_on(1, 0, 0, 41), 1, "write, P = F");
    traffic_cmd(1'b1, lba_other_on(1, 0, 60), 1, "write, O = F");
    read_cmd(lba + 20, 2);
    read_cmd(lba_parity_on(1, 0, 0, 41), 1);
    read_cmd(lba_other_on(1, 0, 60), 1);

    phase("member 0 and then member 2 failed");
    for (int member = 0; member < 3; member += 2) begin
      forget_spare();
      set_failed(1'b1, member);
      lba = lba_on(member, 6, 30);
      traffic_cmd(1'b1, lba, 1, $sformatf("write, D = F = %0d", member));
      traffic_cmd(1'b0, lba, 1, $sformatf("read, D = F = %0d", member));
    end

    phase("degraded commands at once, one across a chunk");
    c = issue(OP_WRITE, host_lba(3, 0, 127), 2);
    c = issue(OP_READ, host_lba(4, 1, 5), 2);
    c = issue(OP_WRITE, host_lba(5, 0, 9), 1);
    c = issue(OP_READ, host_lba(3, 0, 126), 3);
    wait_all();

    // A write behind the rebuild in a region not yet complete still writes
    // the spare, which then serves it.
    phase("member 2 failed, a write behind a running rebuild");
    cfg_set(REG_SHARE, 32'h0000_10ff);
    settle();
    sweep_run(1'b1, 1'b1, 32'(WINDOWS_PER_REGION - 3), 32'(WINDOWS_PER_REGION));
    deadline = $realtime + 100000.0;
    while (!disk[spare_port].written.exists(member_lba(region0_lba(2, 123))) && $realtime < deadline)
      #(200.0);
    c = issue(OP_WRITE, region0_lba(2, 122), 2);
    wait_all();
    sweep_wait(200000.0, "rebuild with a write behind it");
    region_done[0] = 1'b1;
    traffic_cmd(1'b0, region0_lba(2, 122), 2, "read of a sector written behind the rebuild");

    // A read of the failed member's data waits behind an older read on its
    // stripe (data on m1, reply held) while the map changes, and must follow
    // the map as it stands when the read starts.
    phase("a waiting read follows the clear at a rebuild start");
    cfg_set(REG_TIMEOUT, 32'd40);
    low = 32'(2045 * 128);
    older = host_lba(2045, 0, 40);
    lba = host_lba(2045, 1, 40);
    settle();
    traffic.delete();
    hold_reply_ns[1] = 7000.0;
    c = issue(OP_READ, older, 1);
    waiter = issue(OP_READ, lba, 1);
    #(2000.0);
    cfg_set(REG_SWEEP_MODE, 32'h1);
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_START);
    region_done.delete();
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear with a read waiting");
    if (!links[1].op_open)
      fail("setup: the older read was answered before the map clear ended");
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    wait_all();
    sweep_wait(100000.0, "stop of a rebuild started with a read waiting");
    settle();
    plan = '{op_text(1, 1'b0, member_lba(older)), op_text(1, 1'b0, member_lba(lba)),
             op_text(0, 1'b0, member_lba(lba))};
    void'(compare_traffic_range(plan, low, low + 128, "read waiting across a rebuild start"));

    phase("a waiting read follows the bit set by its region's last window");
    older = host_lba(2045, 0, 44);
    lba = host_lba(2045, 1, 44);
    write_cmd(lba, 1);
    settle();
    traffic.delete();
    hold_reply_ns[3] = 2000.0;
    sweep_run(1'b1, 1'b1, 32'(WINDOWS_PER_REGION - 1), 32'(WINDOWS_PER_REGION));
    deadline = $realtime + 60000.0;
    while (!links[3].op_open && $realtime < deadline)
      #(100.0);
    hold_reply_ns[1] = 17000.0;
    c = issue(OP_READ, older, 1);
    waiter = issue(OP_READ, lba, 1);
    while (links[3].op_open && $realtime < deadline)
      #(100.0);
    if (!links[1].op_open || waiter.status >= 0)
      fail("setup: the older read was answered before the region's last window completed");
    region_done[0] = 1'b1;
    wait_all();
    sweep_wait(100000.0, "rebuild of region 0's last window");
    cfg_expect(REG_STATUS, 32'h1 << STS_REBUILT, SWEEP_STATUS, "rebuild of region 0's last window");
    settle();
    plan = '{op_text(1, 1'b0, member_lba(older)), op_text(3, 1'b0, member_lba(lba))};
    void'(compare_traffic_range(plan, low, low + 128, "read waiting while its region completes"));
    cfg_set(REG_TIMEOUT, 32'd8);
    read_at_rebuild_start();

    // A failed spare write stops the rebuild and clears the map; the host
    // write still completes, as the members hold its data.
    phase("spare write error during a rebuild");
    cfg_set(REG_SHARE, 32'h0000_1008);
    clear_flags();
    sweep_run(1'b1, 1'b1, 32'd100, 32'd160);
    lba = region0_lba(2, 126);
    write_error[spare_port][member_lba(lba)] = 1;
    exclude_sector(spare_port, member_lba(lba));
    write_cmd(lba, 1);
    sweep_wait(40000.0, "rebuild after a spare write error");
    cfg_read(REG_SWEEP_POS, value);
    if (value >= 32'd160)
      fail("the rebuild ran on after its spare failed");
    cfg_expect(REG_STATUS, 32'h1 << STS_SPARE_FAILED, 32'h61, "spare failed");
    expect_flags(7'h08, 7'h09, "spare failed");
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear after the spare failed");
    check_alert("spare failed");
    region_done.delete();
    traffic_cmd(1'b0, region0_lba(2, 125), 1, "read after the spare failed, map cleared");
    read_cmd(lba, 1);

    // Its start also clears the previous spare failure
    phase("spare write error in a rebuild window");
    cfg_set(REG_SHARE, 32'h0000_10ff);
    clear_flags();
    low = 32'(WINDOWS_PER_REGION - 6);
    write_error[spare_port][{low[30:0], 1'b0}] = 1;
    exclude_sector(spare_port, {low[30:0], 1'b0});
    exclude_sector(spare_port, {low[30:0], 1'b1});
    sweep_run(1'b1, 1'b1, low, 32'(WINDOWS_PER_REGION));
    cfg_expect(REG_STATUS, 32'h1, SWEEP_STATUS, "sweep started after a spare failure");
    sweep_wait(100000.0, "rebuild with a spare write error");
    cfg_read(REG_SWEEP_POS, value);
    if (value >= 32'(WINDOWS_PER_REGION))
      fail("the rebuild reached its end after its spare failed");
    cfg_expect(REG_STATUS, 32'h1 << STS_SPARE_FAILED, 32'h61, "spare failed in a window");
    expect_flags(7'h08, 7'h09, "spare failed in a window");
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear after the spare failed in a window");
    traffic_cmd(1'b0, region0_lba(2, 120), 1, "read after the spare failed in a window");

    map_after_failure_change();
    spare_failure_between_rebuilds();
  endtask

  // ==========================================================================
  // scrub: parity check, injected error, pause and stop
  // ==========================================================================

  static task test_scrub();
    string plan[$];
    bit [31:0] value;
    bit [31:0] position;
    bit [31:0] bad_lba;
    sector_t   bad_data;
    host_command c;
    watchdog_ns = 6.0e5;
    bring_up();
    cfg_set(REG_SHARE, 32'h0000_10ff);

    phase("scrub of five windows with one member sector corrupted");
    bad_lba = 32'h1003;
    bad_data = disk[1].read(bad_lba) ^ (sector_t'(1) << 77);
    disk[1].write(bad_lba, bad_data);
    exclude_sector(1, bad_lba);
    settle();
    traffic.delete();
    for (int w = 32'h800; w < 32'h805; w++)
      plan_window(1'b0, 32'(w), plan);
    sweep_run(1'b0, 1'b0, 32'h800, 32'h805);
    cfg_write(REG_SWEEP_POS, 32'h10, value);
    if (value == 32'h10)
      fail("SWEEP_POS took a write while the sweep was busy");
    cfg_write(REG_SWEEP_END, 32'h900, value);
    if (value != 32'h805)
      fail($sformatf("SWEEP_END reads 0x%08h, took a write while busy", value));
    cfg_write(REG_SWEEP_MODE, 32'h1, value);
    if (value != 32'h0)
      fail("SWEEP_MODE took a write while the sweep was busy");
    cfg_expect(REG_STATUS, 32'h1, 32'h1, "sweep busy");
    sweep_wait(300000.0, "scrub");
    settle();
    void'(compare_traffic(plan, "scrub of five windows"));
    cfg_expect(REG_MISMATCH_COUNT, 32'd1, '1, "scrub mismatch count");
    cfg_expect(REG_MISMATCH_LAST, 32'h801, '1, "scrub mismatch window");
    cfg_expect(REG_BAD_COUNT, 32'd0, '1, "scrub unreadable count");
    cfg_expect(REG_SWEEP_POS, 32'h805, '1, "SWEEP_POS after the scrub");
    expect_flags(7'h03, 7'h7f, "scrub with a mismatch");
    cfg_expect(REG_STATUS, 32'h0, SWEEP_STATUS, "scrub done");
    check_alert("scrub with a mismatch");
    if (disk[1].read(bad_lba) != bad_data)
      fail("scrub changed the corrupted sector");
    cfg_set(REG_ALERT_MASK, 32'h0);
    check_alert("all flags masked");
    cfg_set(REG_ALERT_MASK, 32'h7f);
    clear_flags();
    check_alert("flags cleared after the scrub");

    phase("scrub beside writes to its stripe finds nothing");
    sweep_run(1'b0, 1'b0, 32'h40, 32'h43);
    for (int i = 0; i < 2; i++) begin
      c = issue(OP_WRITE, host_lba(1, 0, 2 * i), 2);
      c = issue(OP_WRITE, host_lba(1, 1, 2 * i + 1), 1);
      #(3000.0);
    end
    wait_all();
    sweep_wait(300000.0, "scrub beside writes");
    cfg_expect(REG_MISMATCH_COUNT, 32'd0, '1, "scrub beside writes");
    cfg_expect(REG_BAD_COUNT, 32'd0, '1, "scrub beside writes");

    phase("a share of zero pauses the sweep, stop ends it");
    clear_flags();
    sweep_run(1'b0, 1'b0, 32'h100, 32'h180);
    #(6000.0);
    cfg_set(REG_SHARE, 32'h0000_1000);
    #(12000.0);
    cfg_read(REG_SWEEP_POS, position);
    #(12000.0);
    cfg_expect(REG_SWEEP_POS, position, '1, "sweep paused by a share of zero");
    cfg_expect(REG_STATUS, 32'h1, 32'h1, "paused sweep stays busy");
    cfg_set(REG_SHARE, 32'h0000_10ff);
    #(20000.0);
    cfg_read(REG_SWEEP_POS, value);
    if (value == position)
      fail("sweep did not resume after the share was restored");
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    sweep_wait(100000.0, "sweep stop");
    cfg_read(REG_SWEEP_POS, value);
    if (value >= 32'h180)
      fail($sformatf("stopped sweep ran to 0x%08h", value));
    expect_flags(7'h00, 7'h01, "scrub stopped");
    cfg_expect(REG_STATUS, 32'h0, SWEEP_STATUS, "scrub stopped");
    read_cmd(host_lba(1, 0, 0), 2);
  endtask

  // ==========================================================================
  // boundaries: chunks, regions, the last LBA, refusals
  // ==========================================================================

  static task test_boundaries();
    host_command c;
    lba_t last;
    watchdog_ns = 6.0e5;
    bring_up();
    last = LBA_LIMIT - 1;

    phase("commands across a chunk, a stripe and a region");
    traffic_cmd(1'b0, 126, 4, "read across a chunk");
    traffic_cmd(1'b1, 255, 2, "write across a stripe");
    traffic_cmd(1'b1, (64'd1 << 19) - 1, 2, "write across a region");
    read_cmd(255, 2);
    read_cmd((64'd1 << 19) - 1, 2);

    phase("the last LBA");
    traffic_cmd(1'b1, last, 1, "write of the last LBA");
    traffic_cmd(1'b0, last - 1, 2, "read up to 2^33");

    phase("refused before any transfer");
    settle();
    traffic.delete();
    c = issue(OP_READ,  last, 2, 1 << ST_RANGE);
    c = issue(OP_WRITE, last, 2, 1 << ST_RANGE);
    c = issue(OP_READ,  LBA_LIMIT, 1, 1 << ST_RANGE);
    c = issue(OP_WRITE, LBA_LIMIT + 1000, 1, 1 << ST_RANGE);
    c = issue(OP_READ,  (64'd1 << 40) - 1, 1, 1 << ST_RANGE);
    c = issue(OP_READ,  LBA_LIMIT - 299, 300, 1 << ST_RANGE);
    c = issue(OP_READ,  LBA_LIMIT - 65535, 65536, 1 << ST_RANGE);
    c = issue(OP_WRITE, LBA_LIMIT - 65535, 65536, 1 << ST_RANGE);
    c = issue(8'h00, 100, 1, 1 << ST_INVALID);
    c = issue(8'h03, 100, 1, 1 << ST_INVALID);
    c = issue(8'hff, 100, 4, 1 << ST_INVALID);
    wait_all();
    settle();
    if (traffic.size() != 0)
      fail($sformatf("refused commands moved %0d member sectors", traffic.size()));

    phase("a 10-sector command over a chunk boundary");
    traffic_cmd(1'b0, 123, 10, "read of 10 sectors");
  endtask

  // ==========================================================================
  // member_errors: error status, timeouts, lost members, unreadable windows
  // ==========================================================================

  // No link chip on the spare slot: m3_rx_clk stops during the first rst_n.
  // Writes with their data or parity member failed must complete on the
  // members. Starting the clock afterwards lets a write that waits for m3 go
  // on.
  static task absent_spare();
    host_command data_write;
    host_command parity_write;
    lba_t      data_lba;
    lba_t      parity_lba;
    realtime   deadline;
    m3_clock_stopped = 1'b1;
    bring_up();
    cfg_expect(REG_STATUS, 32'h0000_1000, '1, "STATUS with no link chip on m3");
    traffic_cmd(1'b0, host_lba(3000, 0, 4), 1, "read with no link chip on m3");
    traffic_cmd(1'b1, host_lba(3000, 1, 6), 2, "write with no link chip on m3");

    set_failed(1'b1, 1);
    data_lba = lba_on(1, 3006, 10);
    parity_lba = lba_parity_on(1, 3012, 0, 20);
    data_write = issue(OP_WRITE, data_lba, 1);
    parity_write = issue(OP_WRITE, parity_lba, 1);
    // Two TIMEOUT periods (41 us) and a margin
    deadline = $realtime + 60000.0;
    while ((data_write.status < 0 || parity_write.status < 0) && $realtime < deadline)
      #(500.0);
    if (data_write.status < 0)
      fail("write with its data member failed and no link chip on m3: no STATUS within 60 us");
    if (parity_write.status < 0)
      fail("write with its parity member failed and no link chip on m3: no STATUS within 60 us");

    m3_clock_stopped = 1'b0;
    ->m3_clock_restart;
    wait_all();
    read_cmd(data_lba, 1);
    read_cmd(parity_lba, 1);
    set_failed(1'b0, 0);
  endtask

  // Member 2 failed. A resumed rebuild from six windows before the end of
  // region 0 meets an unreadable window, is stopped past it and resumed from
  // where it stopped. Window w0 + 1 lies on stripe 2047, whose chunk 0 is on
  // member 2, and only its first sector is unreadable on m0.
  static task resume_after_bad_window();
    bit [31:0] first;
    bit [31:0] bad;
    bit [31:0] value;
    bit [31:0] sector;
    realtime   deadline;
    int        reads;
    first = 32'(WINDOWS_PER_REGION - 6);
    bad = first + 1;
    sector = {bad[30:0], 1'b0};
    cfg_set(REG_SHARE, 32'h0000_10ff);
    settle();
    read_error[0][sector] = 100;
    reads = reads_seen[0].exists(sector) ? reads_seen[0][sector] : 0;
    clear_flags();
    sweep_run(1'b1, 1'b1, first, 32'(WINDOWS_PER_REGION));
    deadline = $realtime + 200000.0;
    value = first;
    while (value <= bad && $realtime < deadline) begin
      #(2000.0);
      cfg_read(REG_SWEEP_POS, value);
    end
    if (value <= bad)
      fail($sformatf("setup: the rebuild did not pass window 0x%0h", bad));
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    sweep_wait(100000.0, "stop past an unreadable window");
    cfg_expect(REG_BAD_COUNT, 32'd1, '1, "setup: unreadable window before the stop");
    cfg_expect(REG_BAD_LAST, bad, '1, "setup: unreadable window before the stop");
    if (reads_seen[0][sector] != reads + 3)
      fail($sformatf("setup: unreadable survivor read %0d times, expected 3",
                     reads_seen[0][sector] - reads));
    cfg_read(REG_SWEEP_POS, value);
    if (value >= 32'(WINDOWS_PER_REGION))
      fail("setup: the rebuild reached the end of region 0 before its stop");

    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_START);
    sweep_wait(200000.0, "resumed rebuild to the end of region 0");
    cfg_expect(REG_SWEEP_POS, 32'(WINDOWS_PER_REGION), '1, "resumed rebuild to the end of region 0");
    traffic_cmd(1'b0, host_lba(2047, 0, int'(sector[6:0]) + 1), 1,
                "read of member 2's data in the unreadable window, after a resumed rebuild");
    read_error[0].delete();
  endtask

  static task test_member_errors();
    string plan[$];
    int takes;
    host_command c;
    bit [31:0] value;
    lba_t lba;
    int aborts;
    bit [31:0] window;
    real limit_ns;
    watchdog_ns = 1.3e6;

    phase("no link chip on the spare slot: degraded writes complete on the members");
    absent_spare();

    bring_up();
    cfg_set(REG_TIMEOUT, 32'd6);
    limit_ns = 6.0 * 256.0 * 10.0;

    phase("read error, rebuilt from the other two members");
    lba = host_lba(0, 0, 10);
    read_error[0][member_lba(lba)] = 1;
    settle();
    traffic.delete();
    read_cmd(lba, 1);
    settle();
    plan = '{op_text(0, 1'b0, member_lba(lba)), op_text(1, 1'b0, member_lba(lba)),
             op_text(2, 1'b0, member_lba(lba))};
    void'(compare_traffic(plan, "read error rebuilt"));
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, 32'h7ff, "read error leaves the map");

    phase("read error status after its data: the data is discarded");
    lba = host_lba(0, 0, 12);
    read_error[0][member_lba(lba)] = 1;
    error_data[0] = 1;
    settle();
    traffic.delete();
    read_cmd(lba, 1);
    settle();
    if (error_data[0] != 0)
      fail("m0 sent no data before its error status");
    plan = '{op_text(0, 1'b0, member_lba(lba)), op_text(1, 1'b0, member_lba(lba)),
             op_text(2, 1'b0, member_lba(lba))};
    void'(compare_traffic(plan, "error status after data"));

    // The write replans to read m2, which an older read holds meanwhile
    phase("read error in the read phase of a write");
    lba = host_lba(2, 0, 14);
    read_error[1][member_lba(lba)] = 1;
    settle();
    traffic.delete();
    hold_reply_ns[2] = 7500.0;
    c = issue(OP_READ, host_lba(1, 0, 90), 1);
    #(200.0);
    write_cmd(lba, 1);
    wait_all();
    settle();
    plan = '{op_text(2, 1'b0, member_lba(host_lba(1, 0, 90)))};
    void'(compare_traffic_range(plan, 32'd128, 32'd256, "read holding m2 while a write replans"));
    read_cmd(lba, 1);
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, 32'h7ff, "read error in a write leaves the map");

    // The sector is read again with its data member marked failed, so it is
    // rebuilt from O and P and a wrong parity from the replanned write shows.
    set_failed(1'b1, data_member(lba));
    traffic_cmd(1'b0, lba, 1, "read rebuilt from the stripe of a replanned write");
    set_failed(1'b0, 0);

    phase("timeout: MABORT with the operation's id, then rebuilt");
    lba = host_lba(0, 1, 20);
    aborts = aborts_seen[1];
    mute_ops[1] = 1;
    read_cmd(lba, 1);
    if (aborts_seen[1] != aborts + 1)
      fail($sformatf("m1 saw %0d MABORT after a timeout", aborts_seen[1] - aborts));
    else if (last_abort_at[1] - last_mcmd_at[1] < limit_ns - 20.0 ||
             last_abort_at[1] - last_mcmd_at[1] > limit_ns + 3000.0)
      fail($sformatf("MABORT %0.0f ns after its MCMD, TIMEOUT is %0.0f ns",
                     last_abort_at[1] - last_mcmd_at[1], limit_ns));
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, 32'h7ff, "aborted read leaves the map");

    // The link chip answers MABORT with the operation's own data and an OK
    // status; the operation must still fail and be rebuilt, and the next
    // operation on the port must take only its own data.
    phase("late reply of an aborted operation");
    mute_ops[1] = 1;
    late_reply[1] = 1'b1;
    read_cmd(lba + 2, 1);
    late_reply[1] = 1'b0;
    settle();
    traffic.delete();
    read_cmd(lba + 4, 1);
    settle();
    plan = '{op_text(1, 1'b0, member_lba(lba + 4))};
    void'(compare_traffic(plan, "read after a late reply"));

    phase("short read counted as failed, and an unknown member packet");
    clear_flags();
    short_reads[1] = 1;
    read_cmd(host_lba(0, 1, 40), 2);
    if (short_reads[1] != 0)
      fail("no two-sector read reached m1");
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, 32'h7ff, "short read leaves the map");
    for (int port = 0; port < 4; port++) begin
      rbc_packet p;
      p = new();
      p.b = '{8'h77, 8'h00, 8'h00};
      links[port].normal_q.push_back(p);
      #(3000.0);
      expect_flags(7'h40, 7'h40, $sformatf("unknown packet type from m%0d", port));
      clear_flags();
    end
    begin
      rbc_packet p;
      p = new();
      p.b = '{PKT_MSTATUS, 8'h00};
      links[1].normal_q.push_back(p);
      #(3000.0);
      expect_flags(7'h40, 7'h40, "MSTATUS cut short from m1");
      clear_flags();
      for (int i = 0; i < 2; i++) begin
        p = new();
        p.b = '{8'h77 + 8'(i)};
        links[0].normal_q.push_back(p);
      end
      #(3000.0);
      expect_flags(7'h40, 7'h40, "two unknown packets back to back from m0");
      clear_flags();
    end

    phase("a link chip that keeps the token silent loses it");
    takes = links[3].take_checks;
    silent_turns[3] = 1;
    #(9000.0);
    if (links[3].take_checks != takes + 1)
      fail("the chip did not take back m3's token after it stayed silent");

    // A write whose read of its data member is lost replans as a write with
    // the data member failed, and completes.
    phase("second timeout in a write's read phase: member lost, marked failed");
    clear_flags();
    lba = host_lba(0, 0, 30);
    mute_ops[0] = 1;
    mute_abort[0] = 1'b1;
    write_cmd(lba, 1);
    settle();
    cfg_read(REG_MEMBER_MAP, value);
    if (value[10:8] != 3'b001)
      fail($sformatf("lost member 0 not marked failed, MEMBER_MAP 0x%08h", value));
    map_marked(value);
    expect_flags(7'h08, 7'h08, "member lost");
    check_alert("member lost");
    links[0].stale_id = links[0].last_id;
    links[0].stale_request = 1'b1;
    #(6000.0);
    traffic_cmd(1'b0, host_lba(0, 0, 40), 1, "read with member 0 lost");
    mute_abort[0] = 1'b0;

    // Member 0 failed: m1 sits on a read past its timeout while a write
    // whose parity is on m1 waits; the late reply is discarded.
    phase("late reply with member 0 failed, a write waiting on the member");
    mute_ops[1] = 1;
    late_reply[1] = 1'b1;
    c = issue(OP_READ, host_lba(0, 1, 60), 1, 1 << ST_MEDIUM);
    #(2000.0);
    c = issue(OP_WRITE, host_lba(1, 1, 61), 1);
    wait_all();
    late_reply[1] = 1'b0;
    read_cmd(host_lba(1, 1, 61), 1);
    set_failed(1'b0, 0);
    traffic_cmd(1'b0, host_lba(0, 0, 31), 1, "read from member 0 back in service");
    clear_flags();

    phase("member lost in a write's read phase, the parity on it");
    lba = host_lba(2, 0, 50);
    mute_ops[0] = 1;
    mute_abort[0] = 1'b1;
    write_cmd(lba, 1);
    settle();
    cfg_read(REG_MEMBER_MAP, value);
    if (value[10:8] != 3'b001)
      fail($sformatf("lost member 0 not marked failed, MEMBER_MAP 0x%08h", value));
    map_marked(value);
    expect_flags(7'h08, 7'h28, "member lost under a write");
    read_cmd(lba, 1);
    mute_abort[0] = 1'b0;
    set_failed(1'b0, 0);
    clear_flags();

    // A shorter TIMEOUT, which still covers a one-sector read, keeps the two
    // timeouts short.
    phase("second timeout on a host read: member lost, marked failed");
    cfg_set(REG_TIMEOUT, 32'd3);
    lba = host_lba(0, 0, 34);
    mute_ops[0] = 1;
    mute_abort[0] = 1'b1;
    read_cmd(lba, 1);
    settle();
    cfg_read(REG_MEMBER_MAP, value);
    if (value[10:8] != 3'b001)
      fail($sformatf("lost member 0 not marked failed, MEMBER_MAP 0x%08h", value));
    map_marked(value);
    mute_abort[0] = 1'b0;
    set_failed(1'b0, 0);
    cfg_set(REG_TIMEOUT, 32'd6);
    clear_flags();

    phase("write error: member marked failed, the write completes");
    lba = host_lba(1, 0, 12);
    write_error[2][member_lba(lba)] = 1;
    write_cmd(lba, 1);
    settle();
    cfg_read(REG_MEMBER_MAP, value);
    if (value[10:8] != 3'b101)
      fail($sformatf("member 2 not marked failed after a write error, MEMBER_MAP 0x%08h", value));
    map_marked(value);
    read_cmd(lba, 1);

    phase("double failures: MEDIUM");
    lba = host_lba(0, 0, 60);
    read_error[0][member_lba(lba)] = 1;
    read_cmd(lba, 1, 1 << ST_MEDIUM);
    lba = host_lba(0, 1, 70);
    write_error[1][member_lba(lba)] = 1;
    write_cmd(lba, 1, 1 << ST_MEDIUM);
    exclude_sector(spare_port, member_lba(lba));
    settle();
    expect_flags(7'h20, 7'h20, "stripe without redundancy");
    cfg_expect(REG_MEMBER_MAP, 32'h5e4, 32'h7ff, "second failure leaves the map");
    clear_flags();

    phase("unreadable survivor during a rebuild: retried, logged, region open");
    window = 32'(WINDOWS_PER_REGION - 2);
    read_error[0][{window[30:0], 1'b0}] = 100;
    exclude_sector(spare_port, {window[30:0], 1'b0});
    exclude_sector(spare_port, {window[30:0], 1'b1});
    cfg_set(REG_SHARE, 32'h0000_10ff);
    settle();
    sweep_run(1'b1, 1'b1, 32'(WINDOWS_PER_REGION - 2), 32'(WINDOWS_PER_REGION));
    sweep_wait(300000.0, "rebuild with an unreadable window");
    settle();
    cfg_expect(REG_BAD_COUNT, 32'd1, '1, "unreadable window count");
    cfg_expect(REG_BAD_LAST, window, '1, "unreadable window index");
    expect_flags(7'h11, 7'h11, "unreadable window");
    if (reads_seen[0][{window[30:0], 1'b0}] != 3)
      fail($sformatf("unreadable survivor read %0d times, expected 3",
                     reads_seen[0][{window[30:0], 1'b0}]));
    read_cmd(region0_lba(2, 124), 1, 1 << ST_MEDIUM);
    read_error[0].delete();
    traffic_cmd(1'b0, region0_lba(2, 3), 1, "read in a region with an unreadable window");

    phase("a rebuild resumed past an unreadable window leaves it unrebuilt");
    resume_after_bad_window();
  endtask

  // ==========================================================================
  // resets: rst_n and each port reset in mid-traffic
  // ==========================================================================

  static task first_access_after_reset(string what);
    host_command c;
    cfg_request r;
    c = issue(OP_READ, 0, 1, 1 << ST_BUSY);
    r = cfg_send(1'b0, REG_STATUS, 32'h0);
    wait_cfg(r, what);
    wait_command(c);
    if (!r.value[STS_MAP_CLEARING])
      fail($sformatf("%s: STATUS 0x%08h does not show the map clearing", what, r.value));
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, what);
    #(200.0);
    all_ends_window(1'b1);
    cfg_set(REG_TIMEOUT, 32'd8);
  endtask

  static task port_reset(int port);
    cfg_request r;
    links[port].reset_expected = 1'b1;
    r = cfg_send(1'b1, REG_CONTROL, 32'h1 << (9 + port));
    wait_cfg(r, $sformatf("m%0d port reset", port));
  endtask

  static task wait_busy(int port, bit data);
    realtime deadline;
    deadline = $realtime + 50000.0;
    while ($realtime < deadline && !(data ? links[port].sending_data : links[port].op_open))
      #(20.0);
    if (!(data ? links[port].sending_data : links[port].op_open))
      fail($sformatf("m%0d never got busy", port));
  endtask

  // The map SRAM holds its start contents until the clear after rst_n. One
  // region is read in each of eight rows from row 0 to row 255, each at a bit
  // that the SRAM model started set, so a row or bit that the clear misses
  // sends the read to the spare.
  static task stale_map_reads(string what);
    string plan[$];
    host_command c;
    bit [63:0] word;
    int row;
    int bit_index;
    int region;
    lba_t lba;
    string regions;
    set_failed(1'b1, 1);
    settle();
    traffic.delete();
    regions = "";
    for (int i = 0; i < 8; i++) begin
      row = 255 * i / 7;
      word = rbc_fault::start_word("u_map_ram.", row);
      bit_index = (23 * i) % 64;
      for (int k = 0; k < 64 && !word[bit_index]; k++)
        bit_index = (bit_index + 1) % 64;
      region = row * 64 + bit_index;
      regions = {regions, $sformatf(" %0d", region)};
      lba = lba_on(1, lba_t'(region) << 11, 5);
      plan_command(1'b0, lba, 1, plan);
      c = issue(OP_READ, lba, 1);
      if (i % 4 == 3)
        wait_all();
    end
    settle();
    void'(compare_traffic(plan, what));
    note($sformatf("map regions read after the clear:%s", regions));
    set_failed(1'b0, 0);
  endtask

  // core_clk stopped across rst_n, io_clk and the port clocks running. The
  // host's first reclaim carries a configuration read, which no port may
  // take, so it must never be answered.
  static task core_stopped_reset();
    realtime deadline;
    int      turns;
    int      takes[4];
    settle();
    for (int p = 0; p < 4; p++)
      takes[p] = links[p].take_checks;
    turns = links[HOST_LINK].held_turns;
    core_clock_stopped = 1'b1;
    #(50.0);
    chip_reset(250.0);
    send_raw('{PKT_CFG_RD, REG_MISMATCH_COUNT});
    deadline = $realtime + 20000.0;
    while (links[HOST_LINK].held_turns < turns + 2 && $realtime < deadline)
      #(200.0);
    if (links[HOST_LINK].held_turns < turns + 2)
      fail("setup: the host did not reclaim its port twice with core_clk stopped");
    #(1000.0);

    core_clock_stopped = 1'b0;
    ->core_clock_restart;
    #(12000.0);
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear after core_clk started");
    #(200.0);
    all_ends_window(1'b1);
    cfg_set(REG_TIMEOUT, 32'd8);
    traffic_cmd(1'b0, host_lba(80, 1, 5), 2, "read after core_clk started");
    for (int p = 0; p < 4; p++)
      if (!links[p].held_drive && links[p].take_checks != takes[p] + 1)
        fail($sformatf("m%0d taken %0d times after core_clk started, once expected", p,
                       links[p].take_checks - takes[p]));
  endtask

  static task test_resets();
    realtime deadline;
    host_command c;
    cfg_request r;
    bit [31:0] value;
    int takes;
    watchdog_ns = 8.0e5;

    phase("rst_n, then a command and a status read in the first legal cycle");
    chip_reset(200.0);
    first_access_after_reset("first access after rst_n");
    read_cmd(0, 1);

    phase("map clear after the first rst_n: a failed member's data is rebuilt");
    stale_map_reads("reads of the failed member where the map SRAM started set");

    phase("m0 reset with reads in flight");
    for (int i = 0; i < 2; i++)
      c = issue(OP_READ, host_lba(0, 0, 2 * i), 2);
    wait_busy(0, 1'b0);
    port_reset(0);
    wait_all();
    status_wait(9, 1'b0, 50000.0, "m0 port reset");
    traffic_cmd(1'b0, host_lba(0, 0, 100), 1, "read from m0 after its reset");

    phase("m1 reset while its link chip sends data");
    c = issue(OP_READ, host_lba(0, 1, 0), 2);
    wait_busy(1, 1'b1);
    port_reset(1);
    wait_command(c);
    status_wait(10, 1'b0, 50000.0, "m1 port reset");
    traffic_cmd(1'b0, host_lba(0, 1, 50), 1, "read from m1 after its reset");
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, 32'h7ff, "reads aborted by port resets");

    phase("m2 reset in the middle of a rebuild window");
    set_failed(1'b1, 1);
    cfg_set(REG_SHARE, 32'h0000_10ff);
    clear_flags();
    sweep_run(1'b1, 1'b1, 32'd200, 32'd203);
    wait_busy(2, 1'b1);
    port_reset(2);
    sweep_wait(300000.0, "rebuild across an m2 reset");
    status_wait(11, 1'b0, 50000.0, "m2 port reset");
    cfg_expect(REG_BAD_COUNT, 32'd0, '1, "rebuild window retried after a port reset");
    expect_flags(7'h01, 7'h11, "rebuild across a port reset");

    phase("m3, the spare, reset in mid-traffic, then a write that needs it");
    c = issue(OP_READ, host_lba(0, 0, 9), 2);
    c = issue(OP_READ, host_lba(2, 1, 9), 2);
    port_reset(3);
    wait_all();
    status_wait(12, 1'b0, 50000.0, "m3 port reset");
    traffic_cmd(1'b1, lba_on(1, 12, 5), 1, "write to the failed member after the spare's reset");

    phase("host port reset with commands open, reclaim after 700 quiet cycles");
    for (int i = 0; i < 2; i++) begin
      c = issue(OP_WRITE, host_lba(20 + i, i % 2, 10), 3 - 2 * i);
      c = issue(OP_READ, host_lba(30 + i, i % 2, 10), 1);
    end
    #(2000.0);
    r = cfg_send(1'b1, REG_CONTROL, 32'h1 << CTL_HOST_RESET);
    r.host_reset = 1'b1;
    wait_cfg(r, "host port reset");
    abandon_all();
    cfg_read(REG_STATUS, value);
    if (value[12:8] != 0)
      fail($sformatf("STATUS 0x%08h after the host reclaimed its port", value));
    settle();
    check_unsent_writes();
    for (int i = 0; i < 2; i++) begin
      c = issue(OP_WRITE, host_lba(20 + i, i % 2, 10), 1);
      c = issue(OP_READ, host_lba(30 + i, i % 2, 10), 1);
    end
    wait_all();
    read_cmd(host_lba(20, 0, 10), 1);

    phase("rst_n in mid-traffic with the port clocks stopped clears the region map");
    void'(check_disks("after the port resets"));
    forget_spare();
    rebuild_region0(0, 2);
    traffic_cmd(1'b0, region0_lba(0, 126), 1, "read served by the spare");
    c = issue(OP_READ, host_lba(40, 0, 3), 2);
    c = issue(OP_WRITE, host_lba(50, 1, 3), 2);
    #(4000.0);
    deadline = $realtime + 30000.0;
    while (!links[0].chip_sending && !links[1].chip_sending && !links[2].chip_sending &&
           !links[3].chip_sending && $realtime < deadline)
      #(20.0);
    if ($realtime >= deadline)
      fail("setup: the chip sent no data packet to a member before rst_n");
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].write)
        for (int k = 0; k < outstanding[i].count; k++)
          for (int p = 0; p < 4; p++)
            exclude_sector(p, member_lba(outstanding[i].lba + k));
    chip_reset_stopped(100.0, 300.0);
    first_access_after_reset("first access after rst_n in mid-traffic");
    cfg_expect(REG_MEMBER_MAP, 32'h0e4, '1, "MEMBER_MAP after rst_n");
    set_failed(1'b1, 0);
    traffic_cmd(1'b0, region0_lba(0, 126), 1, "read after rst_n, map cleared");

    phase("rst_n pulsed with io_clk stopped in the middle of an m1 data packet");
    c = issue(OP_WRITE, lba_on(1, 60, 8), 2);
    deadline = $realtime + 30000.0;
    while (!links[1].chip_sending && $realtime < deadline)
      #(10.0);
    if (!links[1].chip_sending)
      fail("setup: the chip sent no data packet to m1 before rst_n");
    for (int k = 0; k < c.count; k++)
      for (int p = 0; p < 4; p++)
        exclude_sector(p, member_lba(c.lba + k));
    takes = links[1].take_checks;
    chip_reset_stopped(100.0, 400.0);
    first_access_after_reset("first access after rst_n with io_clk stopped");
    traffic_cmd(1'b0, lba_on(1, 70, 4), 1, "read from m1 after rst_n with io_clk stopped");
    if (links[1].take_checks != takes + 1)
      fail($sformatf("m1 taken %0d times after rst_n with io_clk stopped, once expected",
                     links[1].take_checks - takes));

    phase("rst_n with core_clk stopped: no port runs until the core leaves reset");
    core_stopped_reset();
  endtask

  // ==========================================================================
  // ordering: arrival order, long commands, full table, sweep windows
  // ==========================================================================

  static task test_ordering();
    host_command c;
    host_command older;
    host_command newer;
    cfg_request r;
    cfg_request s;
    bit [31:0] value;
    realtime window_done;
    realtime newer_start;
    watchdog_ns = 1.0e6;
    bring_up();

    // The read of stripe 15's other chunk shares no member with the write
    // ahead of it, so only the stripe order holds it back.
    phase("overlapping commands issued together");
    traffic.delete();
    replies.delete();
    older = issue(OP_WRITE, 4000, 2);
    newer = issue(OP_READ, host_lba(15, 0, 32), 1);
    c = issue(OP_READ, 4001, 1);
    c = issue(OP_WRITE, 4001, 1);
    c = issue(OP_READ, 4000, 2);
    wait_all();
    window_done = first_reply(member_port[parity_member(15)], 1'b1, member_lba(4000), older.issued_at);
    if (first_reply(member_port[data_member(4000)], 1'b1, member_lba(4000), older.issued_at) > window_done)
      window_done = first_reply(member_port[data_member(4000)], 1'b1, member_lba(4000), older.issued_at);
    newer_start = first_mcmd(member_port[data_member(newer.lba)], 1'b0, member_lba(newer.lba),
                             newer.issued_at);
    if (window_done < 0.0 || newer_start < window_done)
      fail($sformatf("read of stripe 15 started at %0.0f ns, before the older write's member writes completed at %0.0f ns",
                     newer_start, window_done));

    // The older write's stripe-0 replies are held back, so its stripe-1
    // piece is still open when the younger write and a scrub window of
    // stripe 1 arrive.
    phase("a command over two stripes against younger ones on its second stripe");
    hold_reply_ns[1] = 8000.0;
    hold_reply_ns[2] = 8000.0;
    c = issue(OP_WRITE, 254, 4);
    c = issue(OP_WRITE, 256, 2);
    sweep_run(1'b0, 1'b0, 32'd64, 32'd65);
    c = issue(OP_WRITE, 257, 1);
    c = issue(OP_READ, 255, 2);
    wait_all();
    sweep_wait(100000.0, "scrub of stripe 1 behind two writes");
    cfg_expect(REG_MISMATCH_COUNT, 32'd0, '1, "scrub behind writes on its stripe");
    read_cmd(256, 2);

    // Writes with data on m0 and parity on m2, and the reverse, each on its
    // own stripe, and reads elsewhere fill the table.
    phase("crossed read-modify-writes with the table full");
    for (int i = 0; i < 6; i++)
      if (i % 2 == 0)
        c = issue(OP_WRITE, host_lba(3 * i, 0, 20 + i), 1);
      else
        c = issue(OP_WRITE, host_lba(3 * i - 1, 1, 20 + i), 1);
    for (int i = 6; i < CMD_DEPTH; i++)
      c = issue(OP_READ, host_lba(20 + i, i % 2, 40 + i), 1);
    c = issue(OP_READ, 8, 1, 1 << ST_BUSY);
    wait_all();
    read_cmd(host_lba(0, 0, 20), 1);
    read_cmd(host_lba(2, 1, 21), 1);

    // Member 2 failed: a write to chunk 1 of stripe 0 is held in its read of
    // member 0 when the rebuild's window 0 enters, a read and a write of
    // chunk 0 are queued, and a younger write follows.
    phase("sweep windows against degraded writes on their stripe");
    set_failed(1'b1, 2);
    cfg_set(REG_SHARE, 32'h0000_10ff);
    settle();
    hold_reply_ns[0] = 6000.0;
    c = issue(OP_WRITE, host_lba(0, 1, 0), 2);
    c = issue(OP_WRITE, host_lba(0, 0, 1), 1);
    c = issue(OP_READ, host_lba(0, 0, 0), 2);
    sweep_run(1'b1, 1'b1, 32'd0, 32'd2);
    c = issue(OP_WRITE, host_lba(0, 1, 2), 2);
    wait_all();
    sweep_wait(300000.0, "rebuild beside writes");
    read_cmd(host_lba(0, 1, 0), 4);

    // Window 0 enters while an older read of stripe 0 (m0, reply held) is
    // open and the table is full of reads waiting on m1. The command that
    // takes the freed slot arrives before the window can read m1, and must
    // wait for the window's spare writes even though its own member is free.
    phase("a command in a reused table slot waits for the window");
    cfg_set(REG_TIMEOUT, 32'd40);
    settle();
    traffic.delete();
    replies.delete();
    hold_reply_ns[1] = 24000.0;
    for (int i = 0; i < CMD_DEPTH - 1; i++)
      c = issue(OP_READ, lba_on(1, 10 + 6 * i, 20 + i), 1);
    hold_reply_ns[0] = 6000.0;
    older = issue(OP_READ, host_lba(0, 0, 8), 1);
    sweep_run(1'b1, 1'b1, 32'd0, 32'd1);
    wait_command(older);
    newer = issue(OP_READ, host_lba(0, 0, 10), 1);
    wait_all();
    sweep_wait(100000.0, "window 0 behind a full table");
    settle();
    window_done = -1.0;
    for (int i = 0; i < 2; i++)
      if (first_reply(3, 1'b1, 32'(i), newer.issued_at) > window_done)
        window_done = first_reply(3, 1'b1, 32'(i), newer.issued_at);
    newer_start = first_mcmd(0, 1'b0, member_lba(host_lba(0, 0, 10)), newer.issued_at);
    if (window_done < 0.0 || window_done < newer.issued_at + 2000.0)
      fail("setup: window 0 completed before the command in the reused slot arrived");
    else if (newer_start < window_done)
      fail($sformatf("read of stripe 0 started at %0.0f ns, before window 0's spare writes completed at %0.0f ns",
                     newer_start, window_done));
    cfg_set(REG_TIMEOUT, 32'd8);

    phase("a rebuild started without resume clears the map first");
    void'(check_disks("after the rebuild beside writes"));
    forget_spare();
    rebuild_region0(0, 2);
    traffic_cmd(1'b0, region0_lba(0, 124), 1, "read served by the spare");
    clear_flags();
    cfg_set(REG_SWEEP_MODE, 32'h1);
    r = cfg_send(1'b1, REG_CONTROL, 32'h1 << CTL_SWEEP_START);
    c = issue(OP_READ, 0, 1, 1 << ST_BUSY);
    s = cfg_send(1'b0, REG_STATUS, 32'h0);
    wait_cfg(s, "STATUS after a rebuild start");
    wait_command(c);
    if (!s.value[STS_MAP_CLEARING] || s.value[STS_REBUILT])
      fail($sformatf("STATUS 0x%08h right after a rebuild start", s.value));
    region_done.delete();
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, "map clear for a rebuild");
    #(3000.0);
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    sweep_wait(100000.0, "stop of a fresh rebuild");
    cfg_read(REG_SWEEP_POS, value);
    if (value > 32'd200)
      fail($sformatf("a rebuild without resume stopped at window 0x%08h", value));
    expect_flags(7'h00, 7'h01, "rebuild stopped");
    cfg_expect(REG_STATUS, 32'h0, SWEEP_STATUS, "rebuild stopped");
    traffic_cmd(1'b0, region0_lba(0, 124), 1, "read after the map was cleared");
  endtask

  // ==========================================================================
  // mbist: refusal, fence under load, result and cycles, map after
  // ==========================================================================

  static task test_mbist();
    host_command c;
    cfg_request r;
    bit [31:0] value;
    bit seen_busy;
    watchdog_ns = 6.0e5;
    bring_up();

    phase("region 0 rebuilt before MBIST");
    rebuild_region0(2, 2);
    traffic_cmd(1'b0, region0_lba(2, 125), 1, "read served by the spare");

    phase("MBIST refused while a sweep is busy");
    cfg_set(REG_SHARE, 32'h0000_1010);
    clear_flags();
    sweep_run(1'b0, 1'b0, 32'h1000, 32'h1400);
    cfg_set(REG_CONTROL, 32'h1 << CTL_MBIST_START);
    cfg_read(REG_STATUS, value);
    if (!value[STS_MBIST_REFUSE] || value[STS_MBIST_BUSY] || value[STS_MBIST_DONE] ||
        value[STS_REBUILT])
      fail($sformatf("MBIST during a sweep: STATUS 0x%08h", value));
    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    sweep_wait(100000.0, "sweep stop before MBIST");
    settle();
    cfg_expect(REG_STATUS, 32'h1 << STS_MBIST_REFUSE, 32'h1_007f, "refusal kept after the sweep");
    expect_flags(7'h00, 7'h05, "refused MBIST and stopped sweep");
    clear_flags();

    phase("MBIST under load: older commands drain, younger ones are refused");
    c = issue(OP_READ, 700, 2);
    c = issue(OP_WRITE, 900, 1);
    c = issue(OP_READ, 1300, 1);
    r = cfg_send(1'b1, REG_CONTROL, 32'h1 << CTL_MBIST_START);
    c = issue(OP_READ, 700, 1, 1 << ST_BUSY);
    c = issue(OP_WRITE, 950, 1, 1 << ST_BUSY);
    wait_cfg(r, "MBIST start");
    seen_busy = 1'b0;
    value = 32'h0;
    while (!value[STS_MBIST_DONE]) begin
      cfg_read(REG_STATUS, value);
      if ((value[STS_FENCE] || value[STS_MBIST_BUSY] || value[STS_MBIST_DONE]) &&
          value[STS_MBIST_REFUSE])
        fail($sformatf("MBIST accepted: STATUS 0x%08h still shows the refusal", value));
      if (value[STS_MBIST_BUSY] && !seen_busy) begin
        seen_busy = 1'b1;
        c = issue(OP_READ, 64, 1, 1 << ST_BUSY);
        cfg_expect(REG_ID, ID_VALUE, '1, "ID during MBIST");
      end
      #(2000.0);
    end
    if (!seen_busy)
      note("MBIST finished before STATUS showed it busy");
    wait_all();
    cfg_read(REG_MBIST_RESULT, value);
    if (value != 0)
      fail($sformatf("MBIST_RESULT 0x%08h", value));
    cfg_read(REG_MBIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    if (value == 0 || value > MBIST_CYCLE_LIMIT)
      fail($sformatf("MBIST took %0d core cycles, limit %0d", value, MBIST_CYCLE_LIMIT));
    expect_flags(7'h04, 7'h04, "MBIST done");
    check_alert("MBIST done");

    phase("the map is clear afterwards and commands run again");
    region_done.delete();
    traffic_cmd(1'b0, region0_lba(2, 125), 1, "read after MBIST, map clear");
    write_cmd(900, 2);
    read_cmd(899, 3);
  endtask

  // ==========================================================================
  // sweep_share: sweep bus time and host latency at three shares
  // ==========================================================================

  // Keeps a number of host commands open until a time, on stripes 0 to 63
  static task host_load(int depth, realtime end_time);
    host_command c;
    lba_t lba;
    while ($realtime < end_time) begin
      while (outstanding.size() < depth) begin
        lba = $urandom_range(0, 64 * 256 - 2);
        if ($urandom_range(0, 2) == 0)
          c = issue(OP_WRITE, lba, $urandom_range(1, 2));
        else
          c = issue(OP_READ, lba, $urandom_range(1, 2));
      end
      #(500.0);
    end
  endtask

  // The accounting windows run from the release of the core reset, 16 x
  // SHARE[23:8] core cycles each. The window length is written in the first
  // window of 256 units, which then ends 16 x WINDOW_UNITS cycles after the
  // release, so every later boundary is known at the pins.
  static int      share_window_units = 16'h400;
  static int      share_loaded       = 3;
  static int      share_depth        = 2;
  static realtime share_core_start   = 0.0;
  static realtime share_window_ns    = 0.0;

  static function realtime share_boundary(realtime after);
    return share_core_start +
           $ceil((after - share_core_start) / share_window_ns) * share_window_ns;
  endfunction

  // Window length and share written in the first window after rst_n, then a
  // scrub. The first window has its budget as any other, so with the members
  // idle the first operation starts at once.
  static task share_start(bit [7:0] share, string what);
    realtime deadline;
    int spans;
    share_core_start = released_at + 3.0 * rbc_model::core_period_ns;
    share_window_ns = 16.0 * share_window_units * rbc_model::core_period_ns;
    cfg_set(REG_SHARE, {8'h00, 16'(share_window_units), share});
    if ($realtime > share_core_start + 0.8 * 4096.0 * rbc_model::core_period_ns)
      fail("SHARE written after the end of the first accounting window");
    sweep_split = 32'h0002_0000;
    spans = sweep_spans.size();
    sweep_run(1'b0, 1'b0, 32'h1_0000, 32'h1_0400);
    deadline = $realtime + 20000.0;
    while (sweep_spans.size() == spans && $realtime < deadline)
      #(500.0);
    if (sweep_spans.size() == spans)
      fail($sformatf("no sweep operation within 20 us of the sweep start in the first accounting window %s",
                     what));
  endtask

  // Sweep time of each member in one window, at most the budget and one
  // operation, with 1 us for the token wait and the crossings that the pins
  // do not see. A sweep operation that has waited a whole window goes next,
  // so each member starts one in this window or the one before. Without host
  // commands only the budget holds the sweep back, and it must reach it.
  static function real share_window_check(bit [7:0] share, realtime from, bit idle);
    realtime budget;
    realtime longest;
    realtime busy;
    real total_pct;
    int window;
    budget = share / 256.0 * share_window_ns;
    longest = longest_sweep_op();
    window = int'((from - share_core_start) / share_window_ns + 0.5);
    total_pct = 0.0;
    for (int p = 0; p < 3; p++) begin
      busy = sweep_busy(p, from, from + share_window_ns);
      total_pct += 100.0 * busy / share_window_ns / 3.0;
      if (busy > budget + longest + 1000.0)
        fail($sformatf("share 0x%02h: m%0d in sweep operations for %0.0f ns of window %0d, at most %0.0f",
                       share, p, busy, window, budget + longest + 1000.0));
      if (idle && busy < budget - 1000.0)
        fail($sformatf("share 0x%02h: m%0d in sweep operations for %0.0f ns of window %0d without host commands, at least %0.0f",
                       share, p, busy, window, budget - 1000.0));
      if (sweep_starts(p, from - share_window_ns - longest, from + share_window_ns) == 0)
        fail($sformatf("share 0x%02h: no sweep operation on m%0d in windows %0d and %0d and one operation",
                       share, p, window - 1, window));
    end
    return total_pct;
  endfunction

  // A rebuild alone, with a share that never holds it back: the mean time
  // between the spare writes of successive windows
  static task rebuild_pace();
    bit [31:0] first;
    realtime   start;
    realtime   previous;
    realtime   at;
    real       mean;
    int        windows;
    int        spans;
    windows = 7;
    first = 32'h3000;
    set_failed(1'b1, 1);
    cfg_set(REG_SHARE, 32'h00ff_ffff);
    settle();
    clear_flags();
    traffic.delete();
    start = $realtime;
    sweep_run(1'b1, 1'b1, first, first + windows);
    sweep_wait(400000.0, "rebuild of seven windows");
    settle();
    previous = -1.0;
    mean = 0.0;
    spans = 0;
    for (int w = 0; w < windows; w++) begin
      at = first_mcmd(spare_port, 1'b1, 2 * (first + w), start);
      if (at < 0.0)
        fail($sformatf("no spare write of window 0x%0h", first + w));
      else if (previous >= 0.0) begin
        mean += at - previous;
        spans++;
      end
      previous = at;
    end
    if (spans > 0)
      mean /= spans;
    $display("FIGURE rebuild_window_ns %0.0f", mean);
    if (spans != windows - 1 || mean > 20000.0)
      fail($sformatf("rebuild windows follow each other every %0.0f ns on average, at most 20000 ns expected",
                     mean));
    expect_flags(7'h01, 7'h01, "rebuild of seven windows");
    set_failed(1'b0, 0);
  endtask

  static task test_sweep_share();
    bit [7:0] shares[3];
    realtime boundary;
    realtime deadline;
    real loaded_pct;
    real window_pct;
    int count;
    int least;
    bit reached;
    watchdog_ns = 2.0e6;
    shares = '{8'h20, 8'h40, 8'h80};
    bring_up();
    phase("scrub of windows 0x10000 on, alone in the first accounting window");
    share_start(shares[2], "");
    boundary = share_core_start + share_window_ns;
    #(boundary - $realtime);
    window_pct = share_window_check(shares[2], share_core_start, 1'b1);
    note($sformatf("share 0x%02h: sweep %0.1f%% of member time without host commands", shares[2], window_pct));

    // Each share is written just after a boundary, so the window before keeps
    // the lower budget to its end
    phase("the scrub beside host reads and writes on stripes 0 to 63");
    foreach (shares[s]) begin
      cfg_set(REG_SHARE, {8'h00, 16'(share_window_units), shares[s]});
      latency_sum = 0.0;
      latency_max = 0.0;
      latency_count = 0;
      loaded_pct = 0.0;
      least = 1 << 30;
      for (int w = 0; w < share_loaded; w++) begin
        count = latency_count;
        host_load(share_depth, boundary + share_window_ns);
        window_pct = share_window_check(shares[s], boundary, 1'b0);
        loaded_pct += window_pct / share_loaded;
        if (latency_count == count)
          fail($sformatf("share 0x%02h: no host command completed in the measured window %0d", shares[s],
                         int'((boundary - share_core_start) / share_window_ns + 0.5)));
        if (latency_count - count < least)
          least = latency_count - count;
        boundary += share_window_ns;
      end
      note($sformatf("share 0x%02h: sweep %0.1f%% of member time in %0d windows (budget %0.1f%%), operations up to %0.0f ns",
                     shares[s], loaded_pct, share_loaded, 100.0 * shares[s] / 256.0, longest_sweep_op()));
      if (latency_count == 0)
        latency_count = 1;
      note($sformatf("share 0x%02h: host latency %0.1f us mean, %0.1f us most, %0d commands, %0d in the quietest window",
                     shares[s], latency_sum / 1000.0 / latency_count, latency_max / 1000.0, latency_count, least));
      $display("FIGURE sweep_pct_share%0d %0.1f", shares[s], loaded_pct);
      $display("FIGURE host_latency_ns_share%0d %0.0f", shares[s], latency_sum / latency_count);
    end
    wait_all();

    // A window's count must not outlive rst_n
    phase("rst_n after the sweep used twice the budget of share 0x20: the count restarts");
    deadline = $realtime + share_window_ns;
    reached = 1'b0;
    while (!reached && $realtime < deadline) begin
      #(500.0);
      boundary = share_boundary($realtime) - share_window_ns;
      reached = 1'b1;
      for (int p = 0; p < 3; p++)
        if (sweep_busy(p, boundary, $realtime) < 2.0 * shares[0] / 256.0 * share_window_ns)
          reached = 1'b0;
    end
    if (!reached)
      fail("the sweep alone did not use twice the budget of share 0x20 within a window");
    bring_up();
    for (int p = 0; p < 4; p++)
      sweep_op_end(p);
    share_start(shares[0], "after rst_n");

    cfg_set(REG_CONTROL, 32'h1 << CTL_SWEEP_STOP);
    sweep_wait(100000.0, "sweep stop after the share measurement");
    cfg_expect(REG_MISMATCH_COUNT, 32'd0, '1, "scrub after rst_n");
    sweep_split = 32'hFFFF_FFFF;

    phase("rebuild windows in ping-pong: survivor reads beside the spare write");
    rebuild_pace();
  endtask

  // ==========================================================================
  // mbist_faults: planted SRAM faults reported by macro
  // ==========================================================================

  static string macro_site[9] = '{"u_stage_host_wr.", "u_stage_host_rd.", "u_stage_m0.",
                                  "u_stage_m1.", "u_stage_m2.", "u_stage_m3.", "u_window0.",
                                  "u_window1.", "u_map_ram."};
  static string macro_name[9] = '{"host write", "host read", "m0 staging", "m1 staging",
                                  "m2 staging", "m3 staging", "window 0", "window 1", "map"};

  // Words, bits and values vary with the macro and port. Half of the coupling
  // faults have the aggressor below the victim and half above, which March C-
  // finds in different elements.
  static function rbc_fault::fault_t case_fault(int macro, bit port_b, bit coupling);
    rbc_fault::fault_t fault;
    int width;
    width = (macro == 8) ? 64 : 32;
    fault.site = macro_site[macro];
    fault.port_b = port_b;
    fault.bit_index = (7 * macro + 13 * port_b + (coupling ? 5 : 3)) % width;
    if (macro == 8 && !coupling)
      fault.bit_index = 63;
    if (!coupling) begin
      fault.kind = rbc_fault::FAULT_STUCK;
      fault.address = (macro == 0) ? 0 : (macro == 8) ? 255 : (37 * macro + 11 * port_b + 5) % 256;
      fault.aggressor = 0;
      fault.value = (macro + port_b) % 2;
    end else begin
      fault.kind = rbc_fault::FAULT_COUPLING;
      fault.value = 1'b1;
      if ((macro + port_b) % 2 == 0) begin
        fault.aggressor = 16 + macro;
        fault.address = 192 + 3 * macro;
      end else begin
        fault.aggressor = 224 - macro;
        fault.address = 32 + 5 * macro;
      end
    end
    return fault;
  endfunction

  // One MBIST pass with the planted faults; they are taken out as soon as it
  // is done, before the map clear that follows and before any command.
  static task mbist_pass(bit [8:0] want, string what, output bit [31:0] result);
    bit [31:0] value;
    cfg_set(REG_CONTROL, 32'h1 << CTL_MBIST_START);
    status_wait(STS_MBIST_DONE, 1'b1, 100000.0, what);
    rbc_fault::remove_all();
    cfg_read(REG_MBIST_RESULT, result);
    if (result != {23'd0, want})
      fail($sformatf("%s: MBIST_RESULT 0x%03h, expected 0x%03h", what, result, want));
    status_wait(STS_MAP_CLEARING, 1'b0, 20000.0, {what, ", map clear"});
    expect_flags(7'h04, 7'h04, what);
    clear_flags();
  endtask

  static task test_mbist_faults();
    bit [31:0] result;
    bit [8:0] want;
    watchdog_ns = 4.0e5;
    bring_up();

    phase("stuck-at bits on port A of five macros, coupling faults on port B of three");
    want = '0;
    for (int m = 0; m < 9; m += 2) begin
      rbc_fault::plant(case_fault(m, 1'b0, 1'b0));
      want[m] = 1'b1;
    end
    for (int m = 1; m < 6; m += 2) begin
      rbc_fault::plant(case_fault(m, 1'b1, 1'b1));
      want[m] = 1'b1;
    end
    rbc_fault::hits = 0;
    mbist_pass(want, "first faulty pass", result);
    note($sformatf("first faulty pass: %0d faulty accesses", rbc_fault::hits));

    phase("coupling faults on port A of the other four, stuck-at bits on port B of three");
    want = '0;
    for (int m = 1; m < 9; m += 2) begin
      rbc_fault::plant(case_fault(m, 1'b0, 1'b1));
      want[m] = 1'b1;
    end
    for (int m = 0; m < 6; m += 2) begin
      rbc_fault::plant(case_fault(m, 1'b1, 1'b0));
      want[m] = 1'b1;
    end
    rbc_fault::hits = 0;
    mbist_pass(want, "second faulty pass", result);
    note($sformatf("second faulty pass: %0d faulty accesses", rbc_fault::hits));

    phase("a clean pass reports no macro");
    mbist_pass(9'd0, "clean pass", result);

    phase("commands after the faulty passes");
    write_cmd(host_lba(3, 0, 4), 2);
    read_cmd(host_lba(3, 0, 3), 4);
  endtask

  // Every macro and port alone, once with each fault, for the fault table of
  // the own MBIST check. Too long for the sign-off runs.
  static task test_mbist_each();
    bit [31:0] result;
    rbc_fault::fault_t fault;
    watchdog_ns = 2.0e6;
    bring_up();
    for (int m = 0; m < 9; m++)
      for (int port = 0; port < ((m < 6) ? 2 : 1); port++)
        for (int coupling = 0; coupling < 2; coupling++) begin
          fault = case_fault(m, port[0], coupling[0]);
          rbc_fault::plant(fault);
          rbc_fault::hits = 0;
          mbist_pass(9'(1 << m), $sformatf("%s port %s", macro_name[m], port ? "B" : "A"), result);
          $display("MBIST_CASE | %-10s | %s | %-48s | %-3s | 0x%03h | %0d", macro_name[m],
                   port ? "B" : "A", rbc_fault::describe(fault), result[m] ? "yes" : "no",
                   result[8:0], rbc_fault::hits);
        end
    mbist_pass(9'd0, "clean pass", result);
    $display("MBIST_CASE | %-10s | - | %-48s | -   | 0x%03h | 0", "none", "none", result[8:0]);
  endtask

  // A stuck-at cell in each macro, which the own MBIST check plants in the
  // kit's models from outside the bench
  static task test_mbist_kit();
    bit [31:0] result;
    rbc_fault::fault_t fault;
    watchdog_ns = 1.0e6;
    bring_up();
    for (int m = 0; m < 9; m++) begin
      fault = case_fault(m, 1'b0, 1'b0);
      rbc_fault::plant(fault);
      mbist_pass(9'(1 << m), $sformatf("%s, kit model", macro_name[m]), result);
      $display("MBIST_KIT | %-10s | %-48s | %-3s | 0x%03h", macro_name[m], rbc_fault::describe(fault),
               result[m] ? "yes" : "no", result[8:0]);
    end
    mbist_pass(9'd0, "clean pass, kit model", result);
    $display("MBIST_KIT | %-10s | %-48s | -   | 0x%03h", "none", "none", result[8:0]);
  endtask

  // ==========================================================================
  // turnaround: random bus in the gaps, token windows, io_clk duty cycle
  // ==========================================================================

  static task mixed_traffic(int commands, lba_t base);
    host_command c;
    lba_t lba;
    for (int i = 0; i < commands; i++) begin
      lba = base + $urandom_range(0, 2000);
      if ($urandom_range(0, 2) == 0)
        c = issue(OP_WRITE, lba, $urandom_range(1, 2));
      else
        c = issue(OP_READ, lba, $urandom_range(1, 2));
      if (i % 4 == 3)
        cfg_expect(REG_ID, ID_VALUE, '1, "ID during traffic");
      if (outstanding.size() > 4)
        wait_all();
    end
    wait_all();
  endtask

  static task test_turnaround();
    watchdog_ns = 6.0e5;
    rbc_model::io_duty = 0.45;
    all_ends(1'b1, 1'b1);
    bring_up();

    phase("traffic with noise in every turnaround gap, io_clk duty 45%");
    mixed_traffic(10, 0);
    expect_flags(7'h00, 7'h40, "noise in the turnaround gaps at 45% duty");

    // Without the forwarded clock's delay cell in the models, the launch on
    // the falling edge of io_clk lands 5.5 ns after P_tx_clk at 55% duty, so
    // the window is checked against that edge.
    phase("the same at io_clk duty 55%");
    rbc_model::io_duty = 0.55;
    window_limit(5.51);
    #(200.0);
    mixed_traffic(10, 4096);
    settle();
    expect_flags(7'h00, 7'h40, "noise in the turnaround gaps at 55% duty");
    if (links[HOST_LINK].turns_seen < 50 || links[0].turns_seen < 50)
      fail("too few token turns seen");
  endtask

  // ==========================================================================
  // workload: rebuild of the last windows of region 0 beside host traffic
  // ==========================================================================

  static task test_workload();
    host_command c;
    bit [31:0] value;
    bit [31:0] first;
    bit [31:0] last;
    lba_t lba;
    int issued;
    watchdog_ns = 8.0e5;
    bring_up();

    phase("rebuild of six windows beside host reads and writes");
    cfg_set(REG_SHARE, 32'h0000_4080);
    set_failed(1'b1, 2);
    first = 32'(WINDOWS_PER_REGION - 4);
    last = 32'(WINDOWS_PER_REGION + 2);
    // Region 0's map bit is set while host commands run
    region_pending[0] = 1'b1;
    sweep_run(1'b1, 1'b1, first, last);
    issued = 0;
    value = 32'h1;
    while (value[STS_SWEEP_BUSY]) begin
      while (outstanding.size() < 4 && issued < 16) begin
        case ($urandom_range(0, 3))
          0: lba = host_lba(2047, $urandom_range(0, 1), $urandom_range(120, 127));
          1: lba = host_lba(2048, $urandom_range(0, 1), $urandom_range(0, 7));
          default: lba = (64'd1 << 20) + $urandom_range(0, 1 << 20);
        endcase
        if ($urandom_range(0, 1))
          c = issue(OP_WRITE, lba, $urandom_range(1, 2));
        else
          c = issue(OP_READ, lba, $urandom_range(1, 2));
        issued++;
      end
      #(4000.0);
      cfg_read(REG_STATUS, value);
    end
    wait_all();
    settle();
    cfg_read(REG_SWEEP_POS, value);
    if (value != last)
      fail($sformatf("SWEEP_POS 0x%08h after the workload rebuild", value));
    expect_flags(7'h01, 7'h31, "workload rebuild done");
    cfg_read(REG_XOR_CYCLES, value);
    $display("FIGURE xor_window_cycles %0d", value);
    if (value == 0 || value > XOR_CYCLE_LIMIT)
      fail($sformatf("XOR of a window took %0d core cycles, limit %0d", value, XOR_CYCLE_LIMIT));
    note($sformatf("workload: %0d host commands beside %0d rebuilt windows", issued, last - first));

    phase("region 0 complete: the failed member's data comes from the spare");
    region_pending.delete();
    region_done[0] = 1'b1;
    traffic_cmd(1'b0, region0_lba(2, 120), 1, "read in the rebuilt region");
    traffic_cmd(1'b0, host_lba(2048, 1, 2), 1, "read in the region being rebuilt");
    traffic_cmd(1'b1, region0_lba(2, 121), 1, "write in the rebuilt region");
    read_cmd(region0_lba(2, 120), 2);
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  static task main(string name);
    test_name = name;
    for (int t = 0; t < 32; t++) begin
      by_tag[t] = null;
      retired[t] = 1'b0;
    end
    model_init();
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload":      test_workload();
      "mbist":         test_mbist();
      "rw_normal":     test_rw_normal();
      "degraded":      test_degraded();
      "scrub":         test_scrub();
      "boundaries":    test_boundaries();
      "member_errors": test_member_errors();
      "resets":        test_resets();
      "ordering":      test_ordering();
      "turnaround":    test_turnaround();
      "mbist_faults":  test_mbist_faults();
      "sweep_share":   test_sweep_share();
      "mbist_each":    test_mbist_each();
      "mbist_kit":     test_mbist_kit();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    settle();
    void'(check_disks(test_name));
    finish_run();
  endtask

endclass

// ============================================================================
// Far end of one port: the host or a member's link chip
// ============================================================================

module rbc_port_end #(
  parameter bit  HOST      = 1'b0,
  parameter int  PORT      = 0,
  parameter real PERIOD_NS = 10.0,
  parameter real LAUNCH_NS = 2.5
) (
  inout  wire [7:0] data,
  inout  wire       frame,
  output logic [7:0] float_data,
  output logic      float_frame,
  input  wire       fwd_clk,
  input  wire       chip_clk
);

  import rbc_model::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  string    name        = "";
  bit       trace       = 1'b0;
  real      window_min  = 1.05;
  real      chip_period = 10.0;
  real      period_ns   = PERIOD_NS;
  real      launch_ns   = LAUNCH_NS;
  port_link link        = new();

  initial begin
    links[PORT] = link;
    link.period_ns = PERIOD_NS;
    trace = $test$plusargs("trace");
    if (HOST)
      name = "host";
    else
      name = $sformatf("m%0d", PORT);
  end

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic       drive_on    = 1'b0;
  logic [7:0] drive_data  = 8'h00;
  logic       drive_frame = 1'b0;
  realtime    drive_changed_at = 0.0;
  realtime    float_changed_at = 0.0;

  assign data  = drive_on ? drive_data  : 8'hzz;
  assign frame = drive_on ? drive_frame : 1'bz;

  initial begin
    float_data = 8'h00;
    float_frame = 1'b0;
  end

  function automatic void set_float(logic [7:0] value, logic level);
    if (value !== float_data || level !== float_frame)
      float_changed_at = $realtime;
    float_data = value;
    float_frame = level;
  endfunction

  // --------------------------------------------------------------------------
  // Transmit side, on the own clock
  // --------------------------------------------------------------------------

  typedef enum int {TX_OFF, TX_WAIT, TX_LOW, TX_PACKET, TX_RELEASE} tx_state_t;

  tx_state_t tx_state      = TX_OFF;
  realtime   token_ref     = 0.0;
  int        drive_at      = 3;
  int        packet_at     = 14;
  int        gap_left      = 0;
  int        tx_epoch      = 0;
  rbc_packet current;
  int        current_index = 0;
  bit        current_turn  = 1'b0;
  realtime   last_frame_high = 0.0;
  realtime   turn_launch_at  = 0.0;
  realtime   release_at      = 0.0;
  bit        released        = 1'b1;

  function automatic int edges_since(realtime reference);
    return int'($ceil(($realtime - reference) / period_ns));
  endfunction

  int hold_commands = 0;
  int hold_configs  = 0;

  // The host sends at most HOLD_COMMANDS commands and HOLD_CONFIGS
  // configuration packets in one hold; the rest wait, in order, for the next.
  function automatic rbc_packet pick_packet();
    bit [7:0] kind;
    if (link.urgent_q.size() != 0)
      return link.urgent_q.pop_front();
    if (link.normal_q.size() != 0) begin
      kind = link.normal_q[0].b[0];
      if (HOST) begin
        if (kind == PKT_CMD && hold_commands >= HOLD_COMMANDS)
          return turn_packet();
        if ((kind == PKT_CFG_WR || kind == PKT_CFG_RD) && hold_configs >= HOLD_CONFIGS)
          return turn_packet();
      end
      if (kind == PKT_CMD)
        hold_commands++;
      if (kind == PKT_CFG_WR || kind == PKT_CFG_RD)
        hold_configs++;
      return link.normal_q.pop_front();
    end
    return turn_packet();
  endfunction

  // A packet held back to a given time keeps the token until then
  function automatic bit packet_due();
    return link.urgent_q.size() != 0 || link.normal_q.size() == 0 ||
           link.normal_q[0].not_before <= $realtime;
  endfunction

  always @(posedge fwd_clk) begin : transmit
    logic       next_on;
    logic [7:0] next_data;
    logic       next_frame;
    real        delay;
    bit         turn_now;
    bit         release_now;
    bit         ended;
    int         epoch;
    rbc_packet  launching;

    next_on = drive_on;
    next_data = drive_data;
    next_frame = drive_frame;
    turn_now = 1'b0;
    release_now = 1'b0;
    ended = 1'b0;
    launching = null;
    epoch = tx_epoch;
    link.edge_at = $realtime;
    if (!HOST && actions.size() != 0)
      run_actions();
    if (link.stale_request) begin
      link.stale_request = 1'b0;
      send_stale(link.stale_id);
    end

    case (tx_state)
      TX_OFF:
        next_on = 1'b0;
      TX_RELEASE: begin
        next_on = 1'b0;
        tx_state = TX_OFF;
        release_now = 1'b1;
      end
      default: ;
    endcase

    if (tx_state == TX_WAIT && edges_since(token_ref) >= drive_at) begin
      tx_state = TX_LOW;
      gap_left = 0;
      hold_commands = 0;
      hold_configs = 0;
    end

    // End of a packet: at least one low cycle follows
    if (tx_state == TX_PACKET && current_index >= current.b.size()) begin
      if (!HOST && current.b[0] == PKT_MSTATUS)
        sweep_op_end(PORT);
      next_on = 1'b1;
      next_frame = 1'b0;
      next_data = link.noise ? 8'($urandom) : 8'h00;
      link.sending_data = 1'b0;
      ended = 1'b1;
      if (current_turn)
        tx_state = TX_RELEASE;
      else begin
        tx_state = TX_LOW;
        gap_left = link.noise ? $urandom_range(0, 2) : 0;
      end
    end

    if (tx_state == TX_LOW && !ended) begin
      next_on = 1'b1;
      next_frame = 1'b0;
      next_data = link.noise ? 8'($urandom) : 8'h00;
      if (gap_left > 0)
        gap_left--;
      else if (edges_since(token_ref) >= packet_at && packet_due()) begin
        current = pick_packet();
        current_index = 0;
        current_turn = (current.b.size() == 1 && current.b[0] == PKT_TURN);
        link.sending_data = (current.b.size() > 100);
        tx_state = TX_PACKET;
      end
    end

    if (tx_state == TX_PACKET && !ended) begin
      next_on = 1'b1;
      next_frame = 1'b1;
      next_data = current.b[current_index];
      if (current_index == 0) begin
        launching = current;
        if (trace && !current_turn)
          note($sformatf("%s sends %s", name, packet_text(current)));
        if (current_turn)
          turn_now = 1'b1;
      end
      current_index++;
    end

    // An edge that changes nothing at the pins needs no launch. Skipping its
    // timed wait per port and cycle speeds up the simulation.
    if (link.noise || next_on !== drive_on || turn_now || release_now || launching != null ||
        (next_on && (next_data !== drive_data || next_frame !== drive_frame || next_frame))) begin
      delay = link.noise ? 1.0 + $urandom_range(0, 3500) / 1000.0 : launch_ns;
      #(delay);

      if (epoch == tx_epoch) begin
        if (next_on !== drive_on)
          drive_changed_at = $realtime;
        drive_on = next_on;
        drive_data = next_data;
        drive_frame = next_frame;
        if (next_on && next_frame)
          last_frame_high = $realtime;
        if (launching != null)
          launching.started = 1'b1;
        if (turn_now) begin
          turn_launch_at = $realtime;
          released = 1'b0;
          begin_after_turn();
        end
        if (release_now) begin
          release_at = $realtime;
          released = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive side, on the chip's forwarded clock
  // --------------------------------------------------------------------------

  typedef enum int {
    RX_HOLD,        // far end holds the token
    RX_AFTER_TURN,  // own TURN sent, chip takes over
    RX_LISTEN,      // chip holds the token
    RX_TURN_T2,     // chip sent TURN, checking its release
    RX_RESET,       // rst_n low
    RX_SEEK_QUIET,  // member port reset, waiting for the chip to go quiet
    RX_WAIT_TAKE,   // member port, waiting for the chip to take the token
    RX_RECLAIM,     // host port, counting quiet cycles before reclaiming
    RX_CORE_HELD    // core_clk stopped after rst_n, the chip must stay off the port
  } rx_mode_t;

  rx_mode_t  rx_mode       = RX_HOLD;
  realtime   chip_edge_at  = 0.0;
  bit        in_packet     = 1'b0;
  int        expect_length = 0;
  bit        long_reported = 1'b0;
  rbc_packet rx_buffer;
  realtime   turn_seen_at  = 0.0;
  logic [7:0] probe        = 8'h00;
  int        after_count   = 0;
  bit        chip_drove    = 1'b0;
  bit        tolerant      = 1'b0;
  bit        gap_open      = 1'b0;
  realtime   reset_at      = 0.0;
  int        quiet_run     = 0;
  realtime   quiet_from    = 0.0;
  realtime   last_activity = 0.0;
  bit        check_quiet   = 1'b1;
  int        first_drive_cycle = -1;

  function automatic int rx_length(bit [7:0] kind);
    return HOST ? chip_host_packet_length(kind) : chip_member_packet_length(kind);
  endfunction

  function automatic void begin_after_turn();
    if (rx_mode == RX_CORE_HELD) begin
      link.held_turns++;
      return;
    end
    rx_mode = RX_AFTER_TURN;
    after_count = 0;
    chip_drove = 1'b0;
    in_packet = 1'b0;
    set_float(8'($urandom), 1'b1);
  endfunction

  // A link chip that takes the token and never answers leaves the chip to
  // take it back after MEMBER_QUIET cycles of low P_frame.
  bit silent = 1'b0;

  function automatic void give_token(realtime reference);
    token_ref = reference;
    if (!HOST && silent_turns[PORT] > 0) begin
      silent_turns[PORT]--;
      silent = 1'b1;
      return;
    end
    if (link.noise) begin
      drive_at = $urandom_range(3, 12);
      packet_at = $urandom_range(14, 20);
    end else begin
      drive_at = 3;
      packet_at = 14;
    end
    tx_state = TX_WAIT;
  endfunction

  // Packet framing while the chip holds the token. Returns 1 at the sample
  // that completes a TURN (cycle T+1).
  function automatic bit frame_sample(logic [7:0] value, logic level, realtime now);
    bit turn_done;
    turn_done = 1'b0;
    if (!in_packet) begin
      if (level === 1'b1) begin
        rx_buffer = new();
        rx_buffer.b.push_back(value);
        rx_buffer.seen_at = now;
        expect_length = rx_length(value);
        long_reported = 1'b0;
        in_packet = 1'b1;
        if (expect_length == 0 && !tolerant)
          fail($sformatf("%s: chip sent unknown packet type 0x%02h", name, value));

        // The bus floats high until T+2 so that a late release shows. A port
        // reset may release the pads at T+1 instead, so with one expected the
        // pull-down holds P_frame low and the TURN ends there.
        if (value == PKT_TURN) begin
          turn_seen_at = now;
          probe = 8'($urandom);
          set_float(probe, !tolerant);
        end
      end
    end else if (level === 1'b1) begin
      rx_buffer.b.push_back(value);

      // Past T+1 the pull-down holds a floating P_frame low
      if (rx_buffer.b[0] == PKT_TURN && rx_buffer.b.size() == 2)
        set_float(8'($urandom), 1'b0);

      if (expect_length != 0 && rx_buffer.b.size() > expect_length && !long_reported) begin
        long_reported = 1'b1;
        if (!tolerant)
          fail($sformatf("%s: chip packet 0x%02h keeps P_frame high past %0d bytes", name,
                         rx_buffer.b[0], expect_length));
      end
    end else begin
      in_packet = 1'b0;
      if (rx_buffer.b.size() != expect_length) begin
        if (!tolerant)
          fail($sformatf("%s: chip packet 0x%02h has %0d bytes, its type has %0d", name,
                         rx_buffer.b[0], rx_buffer.b.size(), expect_length));
      end else if (rx_buffer.b[0] == PKT_TURN) begin
        link.turns_seen++;
        turn_done = 1'b1;
      end else begin
        if (trace)
          note($sformatf("%s receives %s", name, packet_text(rx_buffer)));
        deliver(rx_buffer);
      end
    end
    return turn_done;
  endfunction

  function automatic bit chip_quiet(logic [7:0] value, logic level);
    return level === 1'b0 && value === float_data;
  endfunction

  // The chip must take the port within take_bound cycles of the quiet start
  real take_bound = 1.0e9;

  // After rst_n the chip's first drive of a member port is P_frame low
  bit take_after_reset = 1'b0;

  function automatic void enter_wait_take(realtime from, real bound = 1.0e9);
    rx_mode = RX_WAIT_TAKE;
    take_bound = bound;
    quiet_from = from;
    in_packet = 1'b0;
    take_after_reset = 1'b0;
  endfunction

  always @(posedge chip_clk) begin : receive
    logic [7:0] value;
    logic       level;
    realtime    now;
    bit         turn_done;
    real        quiet_cycles;

    now = $realtime;
    chip_edge_at = now;
    if (link.reset_expected) begin
      link.reset_expected = 1'b0;
      port_reset_expected();
    end
    value = data;
    level = frame;

    case (rx_mode)
      // Noise on the floating bus until this far end drives it
      RX_HOLD: begin
        if (drive_on)
          gap_open = 1'b0;
        else if (gap_open && link.noise)
          set_float(8'($urandom), 1'($urandom));
      end

      RX_AFTER_TURN: begin
        if (now > turn_launch_at)
          after_count++;
        if (released && now > release_at) begin
          if (after_count <= 14) begin
            if (!chip_drove) begin
              if (level === 1'b0) begin
                chip_drove = 1'b1;
                first_drive_cycle = after_count - 1;
                link.drive_checks++;
                if (first_drive_cycle < link.first_drive_min)
                  link.first_drive_min = first_drive_cycle;
                if (first_drive_cycle > link.first_drive_max)
                  link.first_drive_max = first_drive_cycle;
                if (first_drive_cycle < 3 && !tolerant)
                  fail($sformatf("%s: chip drove P_frame at T+%0d after the far end's TURN", name,
                                 first_drive_cycle));
                set_float(8'($urandom), 1'b0);
              end else if (link.noise && after_count < 14) begin
                set_float(8'($urandom), 1'b1);
              end else if (after_count == 14) begin
                if (tolerant) begin
                  rx_mode = RX_SEEK_QUIET;
                  quiet_run = 0;
                  last_activity = last_frame_high;
                end else begin
                  fail($sformatf("%s: chip did not drive P_frame low by T+13", name));
                  rx_mode = RX_LISTEN;
                end
                set_float(8'($urandom), 1'b0);
              end
            end else if (level === 1'b1) begin
              if (!tolerant)
                fail($sformatf("%s: chip started a packet at T+%0d after the far end's TURN", name,
                               after_count - 1));
              rx_mode = RX_LISTEN;
            end
            if (rx_mode == RX_AFTER_TURN && after_count == 14)
              rx_mode = RX_LISTEN;
          end else
            rx_mode = RX_LISTEN;
        end
        if (rx_mode == RX_LISTEN && level === 1'b1)
          void'(frame_sample(value, level, now));
      end

      RX_LISTEN: begin
        turn_done = frame_sample(value, level, now);
        link.chip_sending = 1'b0;
        if (in_packet)
          link.chip_sending = rx_buffer.b.size() > 16;
        if (turn_done) begin
          rx_mode = RX_TURN_T2;
          give_token(turn_seen_at);
        end else if (!in_packet && !(level === 1'b1))
          set_float(8'($urandom), 1'b0);
        if (tolerant) begin
          if (chip_quiet(value, level) && !in_packet)
            quiet_run++;
          else
            quiet_run = 0;
          if (quiet_run >= 8 && !HOST) begin
            rx_mode = RX_SEEK_QUIET;
            last_activity = now - 8.0 * chip_period;
          end
        end
      end

      RX_TURN_T2: begin
        link.release_checks++;
        if ((level !== 1'b1 || value !== probe) && !tolerant)
          fail($sformatf("%s: chip still drives the bus at T+2 after its TURN (frame %b data %02h/%02h)",
                         name, level, value, probe));
        if (silent) begin
          silent = 1'b0;
          check_quiet = 1'b1;
          enter_wait_take(turn_seen_at, real'(MEMBER_QUIET + 14 + TAKE_LATENCY));
          set_float(8'($urandom), 1'b0);
        end else begin
          rx_mode = RX_HOLD;
          gap_open = 1'b1;
          set_float(8'($urandom), link.noise ? 1'($urandom) : 1'b0);
        end
      end

      // Reset acts asynchronously; one cycle of grace covers flops that a
      // gate-level start leaves random until their first clock edge.
      RX_RESET: begin
        if (value !== float_data && now > reset_at + chip_period)
          fail($sformatf("%s: chip drives the data bus during rst_n", name));
        set_float(8'($urandom), link.noise ? 1'($urandom) : 1'b0);
      end

      RX_SEEK_QUIET: begin
        if (chip_quiet(value, level) && !drive_on)
          quiet_run++;
        else begin
          quiet_run = 0;
          last_activity = now;
        end
        if (drive_on)
          last_activity = now;
        if (quiet_run >= 40) begin
          if (last_frame_high > last_activity)
            last_activity = last_frame_high;
          enter_wait_take(last_activity);
        end
        set_float(8'($urandom), 1'b0);
      end

      RX_WAIT_TAKE: begin
        if (level === 1'b1 || value !== float_data) begin
          quiet_cycles = (now - quiet_from) / chip_period;
          if (check_quiet) begin
            link.take_checks++;
            if (quiet_cycles < link.quiet_min)
              link.quiet_min = quiet_cycles;
          end
          if (check_quiet && quiet_cycles < MEMBER_QUIET - 2)
            fail($sformatf("%s: chip took the port after %0.1f quiet cycles, %0d required", name,
                           quiet_cycles, MEMBER_QUIET));
          if (check_quiet && quiet_cycles > take_bound)
            fail($sformatf("%s: chip took the port only after %0.1f quiet cycles, %0d expected", name,
                           quiet_cycles, MEMBER_QUIET));
          if (check_quiet && quiet_cycles > link.quiet_max)
            link.quiet_max = quiet_cycles;
          if (take_after_reset && level !== 1'b0)
            fail($sformatf("%s: first drive after rst_n has P_frame %b, not low", name, level));
          take_after_reset = 1'b0;
          rx_mode = RX_LISTEN;
          tolerant = 1'b0;
          check_quiet = 1'b1;
          quiet_run = 0;
          if (level === 1'b1)
            void'(frame_sample(value, level, now));
        end
        if (rx_mode == RX_WAIT_TAKE)
          set_float(8'($urandom), 1'b0);
      end

      // The host reclaims after every HOST_QUIET quiet cycles, as it gets no
      // answer, and no port may drive.
      RX_CORE_HELD: begin
        if (!drive_on && drive_changed_at < now && (level !== 1'b0 || value !== float_data)) begin
          if (!link.held_drive)
            fail($sformatf("%s: chip drives the port (frame %b, data %02h) with core_clk stopped after rst_n",
                           name, level, value));
          link.held_drive = 1'b1;
          quiet_run = 0;
        end else if (drive_on)
          quiet_run = 0;
        else
          quiet_run++;
        if (HOST && quiet_run >= HOST_QUIET && tx_state == TX_OFF) begin
          quiet_run = 0;
          token_ref = now;
          drive_at = 1;
          packet_at = 1;
          tx_state = TX_WAIT;
        end
        set_float(8'($urandom), 1'b0);
      end

      RX_RECLAIM: begin
        if (in_packet || level === 1'b1)
          void'(frame_sample(value, level, now));
        if (chip_quiet(value, level) && !in_packet)
          quiet_run++;
        else begin
          if (quiet_run > 40)
            fail($sformatf("%s: chip drove the host port after its reset, before the host's packet",
                           name));
          quiet_run = 0;
        end
        if (quiet_run >= HOST_QUIET) begin
          rx_mode = RX_HOLD;
          tolerant = 1'b0;
          token_ref = now;
          drive_at = 1;
          packet_at = 1;
          tx_state = TX_WAIT;
        end
        set_float(8'($urandom), 1'b0);
      end

      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Output window of the chip
  // --------------------------------------------------------------------------

  always @(data or frame) begin : output_window
    real delta;
    if (link.window_check && !tolerant && !drive_on && $realtime != drive_changed_at &&
        $realtime != float_changed_at && chip_edge_at > 0.0) begin
      delta = $realtime - chip_edge_at;
      link.window_checks++;
      if (delta < window_min || delta > link.window_max)
        fail($sformatf("%s: chip output changed %0.3f ns after P_tx_clk, window %0.2f..%0.2f ns",
                       name, delta, window_min, link.window_max));
    end
  end

  // --------------------------------------------------------------------------
  // Resets seen from this far end
  // --------------------------------------------------------------------------

  function automatic void chip_reset_begin();
    tx_epoch++;
    tx_state = TX_OFF;
    drive_on = 1'b0;
    drive_changed_at = $realtime;
    link.sending_data = 1'b0;
    released = 1'b1;
    link.urgent_q.delete();
    link.normal_q.delete();
    rx_mode = RX_RESET;
    link.chip_sending = 1'b0;
    reset_at = $realtime;
    in_packet = 1'b0;
    tolerant = 1'b1;
    gap_open = 1'b0;
    link_reset();
  endfunction

  function automatic void chip_reset_end(realtime at);
    set_float(8'($urandom), 1'b0);
    if (core_clock_stopped) begin
      rx_mode = RX_CORE_HELD;
      quiet_run = 0;
      link.held_drive = 1'b0;
    end else if (HOST) begin
      rx_mode = RX_HOLD;
      tolerant = 1'b0;
      token_ref = at;
      drive_at = 4;
      packet_at = 4;
      tx_state = TX_WAIT;
    end else begin
      check_quiet = 1'b1;
      enter_wait_take(quiet_origin != 0.0 ? quiet_origin : at, real'(MEMBER_QUIET + TAKE_LATENCY));
      take_after_reset = 1'b1;
    end
  endfunction

  // A member port reset is about to take effect: its truncated packets and
  // silence are expected until the chip takes the token again.
  function automatic void port_reset_expected();
    tolerant = 1'b1;
    quiet_run = 0;
  endfunction

  // The host port reset took effect: stay quiet for HOST_QUIET cycles, then
  // reclaim the token with the next packet.
  function automatic void host_reclaim();
    link.urgent_q.delete();
    tolerant = 1'b1;
    quiet_run = 0;
    rx_mode = RX_RECLAIM;
    if (tx_state != TX_OFF) begin
      tx_epoch++;
      tx_state = TX_OFF;
      drive_on = 1'b0;
      drive_changed_at = $realtime;
    end
  endfunction

  // core_clk starts again: a member port is taken after 600 quiet cycles from
  // then, and the host reclaims its port as after a reset.
  always @(core_clock_restart) begin : core_restart_seen
    if (rx_mode == RX_CORE_HELD) begin
      if (HOST) begin
        rx_mode = RX_RECLAIM;
        quiet_run = 0;
      end else begin
        enter_wait_take($realtime, real'(MEMBER_QUIET + TAKE_LATENCY + 32));
        check_quiet = !link.held_drive;
        take_after_reset = !link.held_drive;
      end
    end
  end

  // The spare slot's clock starts late: its quiet count starts with it
  always @(m3_clock_restart) begin : m3_restart_seen
    if (!HOST && PORT == 3 && rx_mode == RX_WAIT_TAKE)
      quiet_from = $realtime;
  end

  always @(reset_changed) begin : chip_reset_seen
    if (!reset_level)
      chip_reset_begin();
    else
      chip_reset_end($realtime);
  end

  // rst_n releases the pads at once, without a clock edge. The first
  // assertion is left out, as the flops start random before it.
  int resets_seen = 0;

  // With its clocks stopped, a port stays in reset after rst_n rises
  always @(pin_changed) begin : reset_while_stopped
    #(200.0);
    if (port_clocks_stopped && (data !== float_data || frame !== float_frame))
      fail($sformatf("%s: pads driven after rst_n rose with the port clocks stopped", name));
  end

  // No pad may be driven from the rise of rst_n until the clocks run
  // again, and every pad must still float at the restart
  always @(data or frame) begin : driven_while_stopped
    if (port_clocks_stopped && pin_released && (data !== float_data || frame !== float_frame))
      fail($sformatf("%s: pads driven (frame %b, data %02h) with rst_n high and the port clocks stopped",
                     name, frame, data));
  end

  always @(port_clocks_restart) begin : floating_at_restart
    if (pin_released && (data !== float_data || frame !== float_frame))
      fail($sformatf("%s: pads driven (frame %b, data %02h) when the port clocks restart after rst_n",
                     name, frame, data));
  end

  always @(reset_changed) begin : release_at_reset
    if (!reset_level) begin
      resets_seen++;
      set_float(8'($urandom), 1'b1);
      #(0.1);
      if (resets_seen > 1 && (data !== float_data || frame !== float_frame))
        fail($sformatf("%s: pads still driven 0.1 ns after rst_n fell", name));
    end
  end

  // --------------------------------------------------------------------------
  // Link chip of a member
  // --------------------------------------------------------------------------

  bit        op_muted      = 1'b0;
  bit [7:0]  op_id         = 8'h00;
  bit        op_write      = 1'b0;
  bit [31:0] op_lba        = 32'h0;
  int        op_count      = 0;
  int        op_data       = 0;
  int        op_generation = 0;
  sector_t   op_buffer[2];
  bit        id_valid      = 1'b0;

  function automatic void link_reset();
    link.op_open = 1'b0;
    op_muted = 1'b0;
    op_generation++;
    id_valid = 1'b0;
    if (!HOST)
      member_busy[PORT] = 1'b0;
  endfunction

  function automatic void deliver(rbc_packet p);
    if (HOST) begin
      rbc_bench::host_packet(p);
      if (link.reclaim) begin
        link.reclaim = 1'b0;
        host_reclaim();
      end
    end else
      member_packet(p);
  endfunction

  function automatic bit take_error(bit write, bit [31:0] lba, int count);
    bit hit;
    hit = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (write && write_error[PORT].exists(lba + i) && write_error[PORT][lba + i] > 0) begin
        write_error[PORT][lba + i]--;
        hit = 1'b1;
      end
      if (!write && read_error[PORT].exists(lba + i) && read_error[PORT][lba + i] > 0) begin
        read_error[PORT][lba + i]--;
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic rbc_packet status_packet(bit [7:0] id, bit [7:0] code);
    rbc_packet p;
    p = new();
    p.b.push_back(PKT_MSTATUS);
    p.b.push_back(id);
    p.b.push_back(code);
    p.tag = id;
    return p;
  endfunction

  function automatic void queue_reply();
    rbc_packet p;
    bit failed;
    if (op_write) begin
      failed = take_error(1'b1, op_lba, op_count);
      log_reply(PORT, 1'b1, op_lba, op_count);
      if (!failed)
        for (int i = 0; i < op_count; i++)
          disk[PORT].write(op_lba + i, op_buffer[i]);
      link.normal_q.push_back(status_packet(op_id, failed ? MST_ERROR : MST_OK));
    end else begin
      failed = take_error(1'b0, op_lba, op_count);
      log_reply(PORT, 1'b0, op_lba, op_count);
      if (!failed && short_reads[PORT] > 0 && op_count == 2) begin
        short_reads[PORT]--;
        p = new();
        p.b.push_back(PKT_MRDATA);
        p.b.push_back(op_id);
        p.put_sector(disk[PORT].read(op_lba));
        p.tag = op_id;
        link.normal_q.push_back(p);
      end else if (failed && error_data[PORT] > 0) begin
        error_data[PORT]--;
        for (int i = 0; i < op_count; i++)
          send_stale_data(op_id);
      end else if (!failed)
        for (int i = 0; i < op_count; i++) begin
          p = new();
          p.b.push_back(PKT_MRDATA);
          p.b.push_back(op_id);
          p.put_sector(disk[PORT].read(op_lba + i));
          p.tag = op_id;
          link.normal_q.push_back(p);
        end
      link.normal_q.push_back(status_packet(op_id, failed ? MST_ERROR : MST_OK));
    end
    link.op_open = 1'b0;
    member_busy[PORT] = 1'b0;
  endfunction

  // Replies wait for the link chip's latency
  typedef enum int {ACT_REPLY, ACT_ABORTED, ACT_LATE} action_kind_t;

  class link_action;
    realtime      due;
    int           generation;
    action_kind_t kind;
    bit [7:0]     id;
  endclass

  link_action actions[$];

  function automatic void schedule_reply(int generation, real delay);
    link_action a;
    a = new();
    a.due = $realtime + delay;
    a.generation = generation;
    a.kind = ACT_REPLY;
    actions.push_back(a);
  endfunction

  // The answer to MABORT: an aborted status, or the operation's own late
  // reply, which must still end it as failed
  function automatic void schedule_abort_reply(int generation, bit [7:0] id, real delay, bit late);
    link_action a;
    a = new();
    a.due = $realtime + delay;
    a.generation = generation;
    a.kind = late ? ACT_LATE : ACT_ABORTED;
    a.id = id;
    actions.push_back(a);
  endfunction

  function automatic void run_actions();
    link_action a;
    for (int i = 0; i < actions.size(); i++) begin
      a = actions[i];
      if (a.due <= $realtime) begin
        actions.delete(i);
        i--;
        if (a.generation != op_generation)
          continue;
        if (a.kind == ACT_ABORTED) begin
          link.normal_q.push_back(status_packet(a.id, MST_ABORTED));
          link.op_open = 1'b0;
          member_busy[PORT] = 1'b0;
        end else if (a.kind == ACT_LATE) begin
          if (!op_write)
            for (int k = 0; k < op_count; k++)
              send_stale_data(a.id);
          link.normal_q.push_back(status_packet(a.id, MST_OK));
          link.op_open = 1'b0;
          member_busy[PORT] = 1'b0;
        end else if (link.op_open)
          queue_reply();
      end
    end
  endfunction

  // Data of an operation that the chip has given up on; it must never reach
  // the host
  function automatic void send_stale_data(bit [7:0] id);
    rbc_packet p;
    p = new();
    p.b.push_back(PKT_MRDATA);
    p.b.push_back(id);
    p.put_sector(make_sector(32'h4c41_5445, 32'(id)));
    link.normal_q.push_back(p);
  endfunction

  // Late reply of an operation of a member that the chip has declared lost
  function automatic void send_stale(bit [7:0] id);
    send_stale_data(id);
    link.normal_q.push_back(status_packet(id, MST_OK));
  endfunction

  function automatic void member_packet(rbc_packet p);
    bit [7:0] id;
    bit [7:0] opcode;
    int       count;
    bit [31:0] lba;

    id = p.b[1];
    case (p.b[0])
      PKT_MCMD: begin
        opcode = p.b[2];
        lba = p.get32(3);
        count = int'(p.b[7]);
        if (link.op_open && !op_muted && !tolerant)
          fail($sformatf("%s: MCMD id %0d while operation %0d is outstanding", name, id, op_id));
        if (id_valid && id != link.last_id + 8'd1)
          fail($sformatf("%s: MCMD id %0d follows id %0d", name, id, link.last_id));
        if (!id_valid && id != 8'd0)
          fail($sformatf("%s: first MCMD after rst_n has id %0d", name, id));
        if (opcode != OP_READ && opcode != OP_WRITE)
          fail($sformatf("%s: MCMD opcode 0x%02h", name, opcode));
        if (count < 1 || count > 2)
          fail($sformatf("%s: MCMD sector count %0d", name, count));
        if (count == 2 && lba[0])
          fail($sformatf("%s: two-sector MCMD at odd member LBA 0x%08h", name, lba));
        id_valid = 1'b1;
        link.last_id = id;
        op_generation++;
        link.op_open = 1'b1;
        op_muted = 1'b0;
        op_id = id;
        op_write = (opcode == OP_WRITE);
        op_lba = lba;
        op_count = (count < 1 || count > 2) ? 1 : count;
        op_data = 0;
        member_busy[PORT] = 1'b1;
        last_mcmd_at[PORT] = p.seen_at;
        log_traffic(PORT, op_write, lba, op_count);
        sweep_op_start(PORT, lba, p.seen_at);
        if (!op_write)
          for (int i = 0; i < op_count; i++) begin
            if (reads_seen[PORT].exists(lba + i))
              reads_seen[PORT][lba + i]++;
            else
              reads_seen[PORT][lba + i] = 1;
          end
        if (mute_ops[PORT] > 0) begin
          mute_ops[PORT]--;
          op_muted = 1'b1;
          link.op_open = 1'b0;
          member_busy[PORT] = 1'b0;
        end else if (!op_write) begin
          schedule_reply(op_generation, latency_ns[PORT] + hold_reply_ns[PORT]);
          hold_reply_ns[PORT] = 0.0;
        end
      end

      PKT_MWDATA: begin
        if (!link.op_open || !op_write || id != op_id)
          fail($sformatf("%s: MWDATA id %0d without its write", name, id));
        else if (op_data >= op_count)
          fail($sformatf("%s: more MWDATA than the MCMD's %0d sectors", name, op_count));
        else begin
          op_buffer[op_data] = p.get_sector(2);
          op_data++;
          if (op_data == op_count && !op_muted) begin
            schedule_reply(op_generation, latency_ns[PORT] + hold_reply_ns[PORT]);
            hold_reply_ns[PORT] = 0.0;
          end
        end
      end

      PKT_MABORT: begin
        aborts_seen[PORT]++;
        last_abort_at[PORT] = p.seen_at;
        if (!id_valid || id != link.last_id)
          fail($sformatf("%s: MABORT id %0d, last operation %0d", name, id, link.last_id));
        else if (!mute_abort[PORT]) begin
          for (int i = link.normal_q.size() - 1; i >= 0; i--)
            if (link.normal_q[i].tag == int'(id))
              link.normal_q.delete(i);
          op_generation++;
          schedule_abort_reply(op_generation, id, abort_delay_ns[PORT], late_reply[PORT]);
        end
      end

      PKT_TURN: ;

      default: ;
    endcase
  endfunction

  // A write's data must follow its MCMD in the same hold
  always @(posedge chip_clk) begin : same_hold
    if (!HOST && rx_mode == RX_TURN_T2 && link.op_open && op_write && !op_muted &&
        op_data < op_count && !tolerant)
      fail($sformatf("%s: TURN before all MWDATA of operation %0d", name, op_id));
  end

endmodule

// ============================================================================
// Testbench top
// ============================================================================

module rbc_tb;

  // --------------------------------------------------------------------------
  // Clocks, reset and the chip
  // --------------------------------------------------------------------------

  real  core_period = 7.299;
  logic core_clk    = 1'b0;
  logic io_clk      = 1'b0;
  logic rst_n       = 1'b1;
  logic test_mode   = 1'b0;
  logic scan_en     = 1'b0;

  wire [7:0] host_data;
  wire       host_frame;
  wire       host_rx_clk;
  wire       host_tx_clk;
  wire [7:0] m0_data;
  wire       m0_frame;
  wire       m0_rx_clk;
  wire       m0_tx_clk;
  wire [7:0] m1_data;
  wire       m1_frame;
  wire       m1_rx_clk;
  wire       m1_tx_clk;
  wire [7:0] m2_data;
  wire       m2_frame;
  wire       m2_rx_clk;
  wire       m2_tx_clk;
  wire [7:0] m3_data;
  wire       m3_frame;
  wire       m3_rx_clk;
  wire       m3_tx_clk;
  wire       alert;
  wire [7:0] host_float_data;
  wire       host_float_frame;
  wire [7:0] m0_float_data;
  wire       m0_float_frame;
  wire [7:0] m1_float_data;
  wire       m1_float_frame;
  wire [7:0] m2_float_data;
  wire       m2_float_frame;
  wire [7:0] m3_float_data;
  wire       m3_float_frame;

  // The board pull-down on every P_frame, and a floating bus between two
  // holders, are weak drivers that each far end sets. They stay at this level
  // because Verilator resolves drive strengths only within one module.
  assign (weak0, weak1) host_data  = host_float_data;
  assign (weak0, weak1) host_frame = host_float_frame;
  assign (weak0, weak1) m0_data    = m0_float_data;
  assign (weak0, weak1) m0_frame   = m0_float_frame;
  assign (weak0, weak1) m1_data    = m1_float_data;
  assign (weak0, weak1) m1_frame   = m1_float_frame;
  assign (weak0, weak1) m2_data    = m2_float_data;
  assign (weak0, weak1) m2_frame   = m2_float_frame;
  assign (weak0, weak1) m3_data    = m3_float_data;
  assign (weak0, weak1) m3_frame   = m3_float_frame;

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

  // Far-end clocks. Ports share two of them, 1,000 ppm fast and slow, to
  // keep the number of distinct time steps (which sets Verilator's speed)
  // low; each port is still asynchronous to io_clk and core_clk. The host
  // runs slow, so that its receive FIFO runs empty, except in the
  // turnaround run, where it runs fast.
  localparam real FAST_NS = 9.99;
  localparam real SLOW_NS = 10.01;

  logic clock_a   = 1'b0;
  logic clock_b   = 1'b0;
  bit   host_fast = 1'b0;
  wire  host_clock;

  initial
    host_fast = $test$plusargs("test=turnaround");

  // The spare slot's clock can be held off to stand for an absent link chip.
  // Its gate changes only while clock_a is low.
  logic m3_clock_on = 1'b1;

  always @(negedge clock_a)
    m3_clock_on = !m3_clock_stopped;

  assign host_clock  = host_fast ? clock_a : clock_b;
  assign host_rx_clk = host_clock;
  assign m1_rx_clk   = clock_a;
  assign m3_rx_clk   = clock_a & m3_clock_on;
  assign m0_rx_clk   = clock_b;
  assign m2_rx_clk   = clock_b;

  // Port clocks stop only at the end of their low phase
  initial begin : far_end_clock_a
    #(1.37);
    forever begin
      if (port_clocks_stopped)
        @(port_clocks_restart);
      clock_a = 1'b1;
      #(5.0);
      clock_a = 1'b0;
      #(FAST_NS - 5.0);
    end
  end

  initial begin : far_end_clock_b
    #(6.11);
    forever begin
      if (port_clocks_stopped)
        @(port_clocks_restart);
      clock_b = 1'b1;
      #(5.0);
      clock_b = 1'b0;
      #(SLOW_NS - 5.0);
    end
  end

  // Launch delays at both ends of the input window, one for each clock, as
  // every distinct time step costs simulation time
  rbc_port_end #(.HOST(1'b1), .PORT(4), .PERIOD_NS(SLOW_NS), .LAUNCH_NS(4.5)) u_host (
    .data(host_data), .frame(host_frame), .float_data(host_float_data), .float_frame(host_float_frame),
    .fwd_clk(host_clock), .chip_clk(host_tx_clk));
  rbc_port_end #(.HOST(1'b0), .PORT(0), .PERIOD_NS(SLOW_NS), .LAUNCH_NS(4.5)) u_m0 (
    .data(m0_data), .frame(m0_frame), .float_data(m0_float_data), .float_frame(m0_float_frame),
    .fwd_clk(clock_b), .chip_clk(m0_tx_clk));
  rbc_port_end #(.HOST(1'b0), .PORT(1), .PERIOD_NS(FAST_NS), .LAUNCH_NS(1.0)) u_m1 (
    .data(m1_data), .frame(m1_frame), .float_data(m1_float_data), .float_frame(m1_float_frame),
    .fwd_clk(clock_a), .chip_clk(m1_tx_clk));
  rbc_port_end #(.HOST(1'b0), .PORT(2), .PERIOD_NS(SLOW_NS), .LAUNCH_NS(4.5)) u_m2 (
    .data(m2_data), .frame(m2_frame), .float_data(m2_float_data), .float_frame(m2_float_frame),
    .fwd_clk(clock_b), .chip_clk(m2_tx_clk));
  rbc_port_end #(.HOST(1'b0), .PORT(3), .PERIOD_NS(FAST_NS), .LAUNCH_NS(1.0)) u_m3 (
    .data(m3_data), .frame(m3_frame), .float_data(m3_float_data), .float_frame(m3_float_frame),
    .fwd_clk(clock_a), .chip_clk(m3_tx_clk));

  initial
    if ($test$plusargs("test=turnaround")) begin
      u_host.period_ns = FAST_NS;
      u_host.launch_ns = 1.0;
    end

  initial begin : core_clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.299;
    high_ps = int'(core_period * 500.0);
    low_ps = int'(core_period * 1000.0) - high_ps;
    rbc_model::core_period_ns = (high_ps + low_ps) / 1000.0;
    #(CORE_START_NS);
    forever begin
      if (core_clock_stopped)
        @(core_clock_restart);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #(low_ps / 1000.0);
    end
  end

  initial begin : io_clock
    int high_ps;
    #(IO_START_NS);
    forever begin
      if (port_clocks_stopped)
        @(port_clocks_restart);
      high_ps = int'(io_duty * 10000.0);
      io_clk = 1'b1;
      #(high_ps / 1000.0);
      io_clk = 1'b0;
      #((10000 - high_ps) / 1000.0);
    end
  end

  always @(reset_changed or pin_changed)
    rst_n = reset_level | pin_released;

  always @(alert)
    alert_level = alert;

  // --------------------------------------------------------------------------
  // Watchdog and run
  // --------------------------------------------------------------------------

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > rbc_bench::watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns, waiting for %s",
                       rbc_bench::test_name, $realtime, rbc_bench::waiting_for));
        rbc_bench::finish_run();
      end
      if (error_count > 40) begin
        note("too many failed checks, stopping");
        rbc_bench::finish_run();
      end
    end
  end

  initial begin : run
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "rw_normal";
    #(1.0);
    note($sformatf("core_clk period %0.3f ns", core_period));
    rbc_bench::main(name);
  end

endmodule

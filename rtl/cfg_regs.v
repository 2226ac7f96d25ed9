// ============================================================================
// cfg_regs.v
// Configuration registers, alerts and MBIST fence
// ============================================================================

module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,

  // Access from the host link
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_resp_valid,
  output reg  [31:0] cfg_resp_data,
  input  wire        cfg_resp_sent,

  // Port resets: host, m0 to m3
  output reg  [4:0]  port_reset,
  input  wire [4:0]  port_reset_busy,
  input  wire [4:0]  protocol_error,

  // Array settings
  output reg  [10:0] member_map,
  output reg         failure_changed,
  output reg  [23:0] share,
  output reg  [15:0] timeout,

  // Failed member marking: read, write and sweep slots
  input  wire [2:0]  mark_request,
  input  wire [1:0]  read_mark_member,
  input  wire [1:0]  write_mark_member,
  input  wire [1:0]  sweep_mark_member,
  output reg  [2:0]  mark_ack,
  output reg         mark_won,

  // Alert events
  input  wire        event_member_lost,
  input  wire        event_spare_failed,
  input  wire        event_no_redundancy,
  input  wire        event_sweep_done,
  input  wire        event_mismatch,
  input  wire        event_unreadable,
  output reg         alert,

  // Sweep
  output reg         sweep_start,
  output reg         sweep_stop,
  output reg         sweep_mode_write,
  output reg         sweep_position_write,
  output reg         sweep_end_write,
  output reg  [31:0] sweep_write_data,
  input  wire        sweep_busy,
  input  wire        sweep_started,
  input  wire [1:0]  sweep_mode,
  input  wire [31:0] sweep_position,
  input  wire [31:0] sweep_end,
  input  wire [31:0] mismatch_count,
  input  wire [31:0] mismatch_last,
  input  wire [31:0] bad_count,
  input  wire [31:0] bad_last,
  input  wire        rebuild_complete,
  input  wire [15:0] xor_cycles,

  // Table, map and MBIST
  input  wire        table_empty,
  input  wire        map_clearing,
  output wire        fence,
  output reg         mbist_active,
  output reg         mbist_start,
  output reg         map_clear_request,
  input  wire        mbist_busy,
  input  wire        mbist_done,
  input  wire [8:0]  mbist_result,
  input  wire [15:0] mbist_cycles
);

localparam ADDR_ID             = 8'h00;
localparam ADDR_CONTROL        = 8'h01;
localparam ADDR_SWEEP_MODE     = 8'h02;
localparam ADDR_MEMBER_MAP     = 8'h03;
localparam ADDR_SHARE          = 8'h04;
localparam ADDR_SWEEP_POS      = 8'h05;
localparam ADDR_SWEEP_END      = 8'h06;
localparam ADDR_STATUS         = 8'h07;
localparam ADDR_ALERT_FLAGS    = 8'h08;
localparam ADDR_ALERT_MASK     = 8'h09;
localparam ADDR_TIMEOUT        = 8'h0A;
localparam ADDR_MISMATCH_COUNT = 8'h0B;
localparam ADDR_MISMATCH_LAST  = 8'h0C;
localparam ADDR_BAD_COUNT      = 8'h0D;
localparam ADDR_BAD_LAST       = 8'h0E;
localparam ADDR_XOR_CYCLES     = 8'h0F;
localparam ADDR_MBIST_CYCLES   = 8'h10;
localparam ADDR_MBIST_RESULT   = 8'h11;

localparam CHIP_ID = 32'h5242_4301;

localparam FENCE_IDLE  = 3'd0;
localparam FENCE_DRAIN = 3'd1;
localparam FENCE_START = 3'd2;
localparam FENCE_RUN   = 3'd3;
localparam FENCE_CLEAR = 3'd4;
localparam FENCE_WAIT  = 3'd5;

// ----------------------------------------------------------------------------
// Write decode
// ----------------------------------------------------------------------------

wire write_access;
wire control_write;

assign write_access  = cfg_valid & cfg_write;
assign control_write = write_access & (cfg_addr == ADDR_CONTROL);

// Sweep registers live in the sweep sequencer and take the write on this edge
always @(*) begin
  sweep_start          = control_write & cfg_wdata[0];
  sweep_stop           = control_write & cfg_wdata[1];
  sweep_mode_write     = write_access & (cfg_addr == ADDR_SWEEP_MODE);
  sweep_position_write = write_access & (cfg_addr == ADDR_SWEEP_POS);
  sweep_end_write      = write_access & (cfg_addr == ADDR_SWEEP_END);
  sweep_write_data     = cfg_wdata;
end

// ----------------------------------------------------------------------------
// Array settings and failed member
// ----------------------------------------------------------------------------

reg  [1:0] mark_pick;
reg        mark_pick_valid;
wire [2:0] mark_open;

// A request whose acknowledge is on the wires this cycle is not served twice
assign mark_open = mark_request & ~mark_ack;

always @(*) begin
  mark_pick_valid = 1'b1;
  mark_pick       = 2'd0;
  if (mark_open[0])
    mark_pick = read_mark_member;
  else if (mark_open[1])
    mark_pick = write_mark_member;
  else if (mark_open[2])
    mark_pick = sweep_mark_member;
  else
    mark_pick_valid = 1'b0;
end

reg  [10:0] map_next;
wire        map_moved;

always @(*) begin
  map_next = member_map;
  if (write_access & (cfg_addr == ADDR_MEMBER_MAP)) begin
    map_next[10:8] = cfg_wdata[10:8];
    if (table_empty & ~sweep_busy)
      map_next[7:0] = cfg_wdata[7:0];
  end
  // The first failing member of a healthy array becomes the failed member
  if (mark_pick_valid & ~member_map[8]) begin
    map_next[8]    = 1'b1;
    map_next[10:9] = mark_pick;
  end
end

// A new failure or port assignment makes the region map stale. The failed
// member field counts only while bit 8 is set.
assign map_moved = (map_next[8:0] != member_map[8:0]) |
                   (map_next[8] & (map_next[10:9] != member_map[10:9]));

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    member_map      <= 11'h0E4;
    failure_changed <= 1'b0;
    share           <= 24'h01_0040;
    timeout         <= 16'h1000;
    mark_ack        <= 3'd0;
    mark_won        <= 1'b0;
  end else begin
    mark_ack        <= 3'd0;
    member_map      <= map_next;
    failure_changed <= map_moved;

    if (write_access & (cfg_addr == ADDR_SHARE))
      share <= cfg_wdata[23:0];
    if (write_access & (cfg_addr == ADDR_TIMEOUT))
      timeout <= cfg_wdata[15:0];

    if (mark_pick_valid) begin
      mark_won <= ~member_map[8];
      if (mark_open[0])
        mark_ack[0] <= 1'b1;
      else if (mark_open[1])
        mark_ack[1] <= 1'b1;
      else
        mark_ack[2] <= 1'b1;
    end
  end
end

// ----------------------------------------------------------------------------
// MBIST fence
// ----------------------------------------------------------------------------

reg [2:0] fence_state;
reg       mbist_done_flag;
reg       mbist_refused;

assign fence = (fence_state != FENCE_IDLE);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    fence_state       <= FENCE_IDLE;
    mbist_active      <= 1'b0;
    mbist_start       <= 1'b0;
    map_clear_request <= 1'b0;
    mbist_done_flag   <= 1'b0;
    mbist_refused     <= 1'b0;
  end else begin
    mbist_start       <= 1'b0;
    map_clear_request <= 1'b0;
    case (fence_state)
      FENCE_IDLE: begin
        if (control_write & cfg_wdata[2]) begin
          if (sweep_busy) begin
            mbist_refused <= 1'b1;
          end else begin
            mbist_refused   <= 1'b0;
            mbist_done_flag <= 1'b0;
            fence_state     <= FENCE_DRAIN;
          end
        end
      end
      FENCE_DRAIN: begin
        if (table_empty & ~sweep_busy & ~map_clearing) begin
          fence_state  <= FENCE_START;
          mbist_active <= 1'b1;
        end
      end
      FENCE_START: begin
        fence_state <= FENCE_RUN;
        mbist_start <= 1'b1;
      end
      FENCE_RUN: begin
        if (mbist_done) begin
          fence_state       <= FENCE_CLEAR;
          mbist_active      <= 1'b0;
          mbist_done_flag   <= 1'b1;
          map_clear_request <= 1'b1;
        end
      end
      FENCE_CLEAR: begin
        fence_state <= FENCE_WAIT;
      end
      default: begin
        if (!map_clearing)
          fence_state <= FENCE_IDLE;
      end
    endcase
  end
end

// ----------------------------------------------------------------------------
// Alert flags
// ----------------------------------------------------------------------------

reg  [6:0] alert_flags;
reg  [6:0] alert_mask;
wire [6:0] alert_events;

assign alert_events = {(|protocol_error), event_no_redundancy, event_unreadable,
                       event_member_lost | event_spare_failed,
                       (fence_state == FENCE_RUN) & mbist_done, event_mismatch, event_sweep_done};

// Spare failed, shown until the next sweep start
reg spare_failed;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    spare_failed <= 1'b0;
  else if (event_spare_failed)
    spare_failed <= 1'b1;
  else if (sweep_started)
    spare_failed <= 1'b0;
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    alert_flags <= 7'd0;
    alert_mask  <= 7'h7F;
    alert       <= 1'b0;
  end else begin
    if (write_access & (cfg_addr == ADDR_ALERT_FLAGS))
      alert_flags <= (alert_flags & ~cfg_wdata[6:0]) | alert_events;
    else
      alert_flags <= alert_flags | alert_events;
    if (write_access & (cfg_addr == ADDR_ALERT_MASK))
      alert_mask <= cfg_wdata[6:0];
    alert <= |(alert_flags & alert_mask);
  end
end

// ----------------------------------------------------------------------------
// Port resets
// ----------------------------------------------------------------------------

// A port reset waits until the response of its own CONTROL write has left
// the host pins, so that the host always sees that response.
reg [4:0] reset_pending;
reg       reset_armed;
reg [1:0] responses_unsent;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    responses_unsent <= 2'd0;
  end else if (cfg_resp_valid & ~cfg_resp_sent) begin
    responses_unsent <= responses_unsent + 2'd1;
  end else if (cfg_resp_sent & ~cfg_resp_valid & (responses_unsent != 2'd0)) begin
    responses_unsent <= responses_unsent - 2'd1;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    reset_pending <= 5'd0;
    reset_armed   <= 1'b0;
    port_reset    <= 5'd0;
  end else begin
    port_reset <= 5'd0;
    if (control_write) begin
      reset_pending <= reset_pending | cfg_wdata[12:8];
    end else if (cfg_resp_valid & (reset_pending != 5'd0)) begin
      reset_armed <= 1'b1;
    end else if (reset_armed & cfg_resp_sent & (responses_unsent == 2'd1)) begin
      port_reset    <= reset_pending;
      reset_pending <= 5'd0;
      reset_armed   <= 1'b0;
    end
  end
end

// ----------------------------------------------------------------------------
// Read back
// ----------------------------------------------------------------------------

// The response is read one cycle after the access so that it shows the
// register after the write.
reg        response_pending;
reg [7:0]  response_addr;
wire [31:0] status_word;

assign status_word = {15'd0, mbist_refused, 3'd0, port_reset_busy, 1'b0, spare_failed,
                      rebuild_complete, fence, mbist_done_flag, mbist_busy | mbist_active,
                      map_clearing, sweep_busy};

reg [31:0] read_word;

always @(*) begin
  case (response_addr)
    ADDR_ID:             read_word = CHIP_ID;
    ADDR_SWEEP_MODE:     read_word = {30'd0, sweep_mode};
    ADDR_MEMBER_MAP:     read_word = {21'd0, member_map};
    ADDR_SHARE:          read_word = {8'd0, share};
    ADDR_SWEEP_POS:      read_word = sweep_position;
    ADDR_SWEEP_END:      read_word = sweep_end;
    ADDR_STATUS:         read_word = status_word;
    ADDR_ALERT_FLAGS:    read_word = {25'd0, alert_flags};
    ADDR_ALERT_MASK:     read_word = {25'd0, alert_mask};
    ADDR_TIMEOUT:        read_word = {16'd0, timeout};
    ADDR_MISMATCH_COUNT: read_word = mismatch_count;
    ADDR_MISMATCH_LAST:  read_word = mismatch_last;
    ADDR_BAD_COUNT:      read_word = bad_count;
    ADDR_BAD_LAST:       read_word = bad_last;
    ADDR_XOR_CYCLES:     read_word = {16'd0, xor_cycles};
    ADDR_MBIST_CYCLES:   read_word = {16'd0, mbist_cycles};
    ADDR_MBIST_RESULT:   read_word = {23'd0, mbist_result};
    default:             read_word = 32'd0;
  endcase
end


always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    response_pending <= 1'b0;
    response_addr    <= 8'd0;
    cfg_resp_valid   <= 1'b0;
    cfg_resp_data    <= 32'd0;
  end else begin
    response_pending <= cfg_valid;
    if (cfg_valid)
      response_addr <= cfg_addr;
    cfg_resp_valid <= response_pending;
    if (response_pending)
      cfg_resp_data <= read_word;
  end
end

endmodule

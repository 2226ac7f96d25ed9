// ============================================================================
// cmd_table.v
// Outstanding commands, step issue and stripe order
// ============================================================================

module cmd_table #(
  parameter CMD_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  // Host commands
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [4:0]  cmd_tag,
  input  wire [7:0]  cmd_opcode,
  input  wire [39:0] cmd_lba,
  input  wire [15:0] cmd_count,

  // Command status
  output reg         status_valid,
  input  wire        status_ready,
  output reg  [4:0]  status_tag,
  output reg  [7:0]  status_code,

  // Refusal and issue holds
  input  wire        accept_hold,
  input  wire        issue_hold,
  input  wire        host_reset,

  // Step issue, registered by the slots on this edge
  input  wire        read_slot_idle,
  input  wire        write_slot_idle,
  output wire        issue_valid,
  output wire        issue_write,
  output wire [32:0] issue_lba,
  output wire        issue_two,
  output wire [4:0]  issue_tag,

  // Step completion
  input  wire        read_step_done,
  input  wire        read_step_medium,
  input  wire        write_step_done,
  input  wire        write_step_medium,
  output wire        read_step_dropped,
  output wire        write_step_dropped,
  output wire        read_slot_older,

  // Read data to the host, one step at a time in step order
  output wire        rreq_valid,
  input  wire        rreq_ready,
  output wire [4:0]  rreq_tag,
  output wire [1:0]  rreq_sectors,
  input  wire        rdata_done,
  output wire        host_read_free,

  // Sweep window
  input  wire        window_request,
  input  wire [24:0] window_stripe,
  output wire        window_open,
  input  wire        window_close,

  output wire        table_empty
);

localparam ENTRY_BITS = (CMD_DEPTH > 16) ? 5 : (CMD_DEPTH > 8) ? 4 : 3;
localparam SCAN_BITS  = ENTRY_BITS + 1;

// Scan slot of the sweep window, after the entries
localparam [SCAN_BITS-1:0] WINDOW_SLOT = CMD_DEPTH[SCAN_BITS-1:0];

localparam STATE_FREE    = 3'd0;
localparam STATE_WAIT    = 3'd1;
localparam STATE_ACTIVE  = 3'd2;
localparam STATE_SENDING = 3'd3;
localparam STATE_DONE    = 3'd4;

localparam CODE_OK      = 8'h00;
localparam CODE_MEDIUM  = 8'h01;
localparam CODE_RANGE   = 8'h02;
localparam CODE_BUSY    = 8'h03;
localparam CODE_INVALID = 8'h04;

localparam WINDOW_IDLE    = 2'd0;
localparam WINDOW_WAITING = 2'd1;
localparam WINDOW_OPEN    = 2'd2;

// ----------------------------------------------------------------------------
// Entries
// ----------------------------------------------------------------------------

reg [2:0]           entry_state   [0:CMD_DEPTH-1];
reg [4:0]           entry_tag     [0:CMD_DEPTH-1];
reg                 entry_write   [0:CMD_DEPTH-1];
reg [32:0]          entry_current [0:CMD_DEPTH-1];
reg [32:0]          entry_last    [0:CMD_DEPTH-1];
reg                 entry_medium  [0:CMD_DEPTH-1];
reg                 entry_dropped [0:CMD_DEPTH-1];
reg [CMD_DEPTH-1:0] entry_older   [0:CMD_DEPTH-1];
reg [CMD_DEPTH-1:0] window_older  [0:1];

wire [CMD_DEPTH-1:0] entry_free;
wire [CMD_DEPTH-1:0] entry_in_range;
wire [CMD_DEPTH-1:0] entry_reportable;

genvar g;

generate
  for (g = 0; g < CMD_DEPTH; g = g + 1) begin : g_flags
    assign entry_free[g]       = (entry_state[g] == STATE_FREE);
    assign entry_in_range[g]   = (entry_state[g] == STATE_WAIT) | (entry_state[g] == STATE_ACTIVE);
    assign entry_reportable[g] = (entry_state[g] == STATE_DONE);
  end
endgenerate

// ----------------------------------------------------------------------------
// Host reset edge
// ----------------------------------------------------------------------------

// The drop is registered, because it reaches most of the table. A command
// that moves in the cycle before it is dropped all the same.
reg host_reset_seen;
reg drop;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    host_reset_seen <= 1'b0;
    drop            <= 1'b0;
  end else begin
    host_reset_seen <= host_reset;
    drop            <= host_reset & ~host_reset_seen;
  end
end

// ----------------------------------------------------------------------------
// Command intake: capture, check, commit
// ----------------------------------------------------------------------------

reg [1:0]  intake_phase;
reg [4:0]  intake_tag;
reg        intake_write;
reg        intake_invalid;
reg [39:0] intake_lba;
reg [15:0] intake_count;
reg [16:0] low_sum;
reg        upper_ones;
reg        upper_set;
reg        check_busy;
reg        check_range;
reg [32:0] check_last;

reg        refusal_valid;
reg [4:0]  refusal_tag;
reg [7:0]  refusal_code;

wire       intake_commit;
wire [7:0] refusal_reason;
wire       allocate;

assign cmd_ready = (intake_phase == 2'd0) & ~drop;

// The command's own fields are judged before the table state
assign refusal_reason = intake_invalid ? CODE_INVALID :
                        check_range    ? CODE_RANGE   :
                                         CODE_BUSY;

assign intake_commit = (intake_phase == 2'd3) & (allocate | ~refusal_valid);
assign allocate      = (intake_phase == 2'd3) & ~intake_invalid & ~check_range & ~check_busy & ~drop;

// Lowest free entry, taken while the command is checked. Only the intake
// allocates, so the entry is still free when the command commits.
reg [ENTRY_BITS-1:0] free_lowest;
reg [ENTRY_BITS-1:0] free_index;
integer f;

always @(*) begin
  free_lowest = {ENTRY_BITS{1'b0}};
  for (f = CMD_DEPTH - 1; f >= 0; f = f - 1) begin
    if (entry_free[f])
      free_lowest = f[ENTRY_BITS-1:0];
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    intake_phase   <= 2'd0;
    intake_tag     <= 5'd0;
    intake_write   <= 1'b0;
    intake_invalid <= 1'b0;
    intake_lba     <= 40'd0;
    intake_count   <= 16'd0;
    low_sum        <= 17'd0;
    upper_ones     <= 1'b0;
    upper_set      <= 1'b0;
    free_index     <= {ENTRY_BITS{1'b0}};
    check_busy     <= 1'b0;
    check_range    <= 1'b0;
    check_last     <= 33'd0;
  end else if (drop) begin
    intake_phase <= 2'd0;
  end else begin
    case (intake_phase)
      2'd0: begin
        if (cmd_valid) begin
          intake_phase   <= 2'd1;
          intake_tag     <= cmd_tag;
          intake_write   <= (cmd_opcode == 8'h02);
          intake_invalid <= (cmd_opcode != 8'h01) & (cmd_opcode != 8'h02);
          intake_lba     <= cmd_lba;
          intake_count   <= cmd_count;
        end
      end
      // Last sector = LBA + count - 1, refused at or above 2^33
      2'd1: begin
        intake_phase <= 2'd2;
        low_sum      <= {1'b0, intake_lba[15:0]} + {1'b0, intake_count};
        upper_ones   <= &intake_lba[32:16];
        upper_set    <= |intake_lba[39:33];
      end
      2'd2: begin
        intake_phase <= 2'd3;
        check_busy   <= accept_hold | ~(|entry_free);
        free_index   <= free_lowest;
        check_range  <= upper_set | (upper_ones & low_sum[16]);
        check_last   <= {intake_lba[32:16] + {16'd0, low_sum[16]}, low_sum[15:0]};
      end
      default: begin
        if (intake_commit)
          intake_phase <= 2'd0;
      end
    endcase
  end
end


// ----------------------------------------------------------------------------
// Status output
// ----------------------------------------------------------------------------

reg [ENTRY_BITS-1:0] report_index;
integer r;

always @(*) begin
  report_index = {ENTRY_BITS{1'b0}};
  for (r = CMD_DEPTH - 1; r >= 0; r = r - 1) begin
    if (entry_reportable[r])
      report_index = r[ENTRY_BITS-1:0];
  end
end

wire refusal_load;
wire report_load;

assign refusal_load = ~status_valid & refusal_valid;
assign report_load  = ~status_valid & ~refusal_valid & (|entry_reportable) & ~drop;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    refusal_valid <= 1'b0;
    refusal_tag   <= 5'd0;
    refusal_code  <= 8'd0;
  end else if (drop) begin
    refusal_valid <= 1'b0;
  end else if (intake_commit & ~allocate) begin
    refusal_valid <= 1'b1;
    refusal_tag   <= intake_tag;
    refusal_code  <= refusal_reason;
  end else if (refusal_load) begin
    refusal_valid <= 1'b0;
  end
end

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    status_valid <= 1'b0;
    status_tag   <= 5'd0;
    status_code  <= 8'd0;
  end else if (drop) begin
    status_valid <= 1'b0;
  end else if (status_valid) begin
    if (status_ready)
      status_valid <= 1'b0;
  end else if (refusal_load) begin
    status_valid <= 1'b1;
    status_tag   <= refusal_tag;
    status_code  <= refusal_code;
  end else if (report_load) begin
    status_valid <= 1'b1;
    status_tag   <= entry_tag[report_index];
    status_code  <= entry_medium[report_index] ? CODE_MEDIUM : CODE_OK;
  end
end

// ----------------------------------------------------------------------------
// Sweep window records
// ----------------------------------------------------------------------------

// Two sweep windows can be under way, the older one writing the spare while
// the younger one reads. Requests take the records in turn, and closes free
// them in the same order.
reg [1:0]  window_state [0:1];
reg [24:0] window_lock  [0:1];
reg        window_tail;
reg        window_head;
wire       window_enter;
wire       window_fire;

assign window_enter = (window_state[window_tail] == WINDOW_IDLE) & window_request;

integer k;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    for (k = 0; k < 2; k = k + 1) begin
      window_state[k] <= WINDOW_IDLE;
      window_lock[k]  <= 25'd0;
    end
    window_tail <= 1'b0;
    window_head <= 1'b0;
  end else begin
    if (window_enter) begin
      window_state[window_tail] <= WINDOW_WAITING;
      window_lock[window_tail]  <= window_stripe;
    end
    if (window_fire) begin
      window_state[window_tail] <= WINDOW_OPEN;
      window_tail               <= ~window_tail;
    end
    if (window_close) begin
      window_state[window_head] <= WINDOW_IDLE;
      window_head               <= ~window_head;
    end
  end
end

// ----------------------------------------------------------------------------
// Scan stage 1: candidate
// ----------------------------------------------------------------------------

// One candidate a cycle: every entry in turn, then the sweep window
reg [SCAN_BITS-1:0] scan_index;
reg                 scan1_valid;
reg [SCAN_BITS-1:0] scan1_index;
wire                scan_kill;
wire                candidate_ready;

assign scan_kill       = drop;
assign candidate_ready = (scan_index == WINDOW_SLOT) ? (window_state[window_tail] == WINDOW_WAITING) :
                         (entry_state[scan_index[ENTRY_BITS-1:0]] == STATE_WAIT);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    scan_index  <= {SCAN_BITS{1'b0}};
    scan1_valid <= 1'b0;
    scan1_index <= {SCAN_BITS{1'b0}};
  end else begin
    if (scan_index == WINDOW_SLOT)
      scan_index <= {SCAN_BITS{1'b0}};
    else
      scan_index <= scan_index + 1'b1;
    scan1_valid <= candidate_ready & ~scan_kill;
    scan1_index <= scan_index;
  end
end

// ----------------------------------------------------------------------------
// Scan stage 2: candidate fields
// ----------------------------------------------------------------------------

wire [ENTRY_BITS-1:0] scan1_entry;
wire                  scan1_window;

assign scan1_entry  = scan1_index[ENTRY_BITS-1:0];
assign scan1_window = (scan1_index == WINDOW_SLOT);

reg                  scan2_valid;
reg [ENTRY_BITS-1:0] scan2_index;
reg                  scan2_window;
reg [24:0]           scan2_stripe;
reg [32:0]           scan2_current;
reg                  scan2_low_full;
reg                  scan2_same_pair;
reg [32:0]           scan2_last;
reg [CMD_DEPTH-1:0]  scan2_older;
reg [1:0]            scan2_window_older;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    scan2_valid        <= 1'b0;
    scan2_index        <= {ENTRY_BITS{1'b0}};
    scan2_window       <= 1'b0;
    scan2_stripe       <= 25'd0;
    scan2_current      <= 33'd0;
    scan2_low_full     <= 1'b0;
    scan2_same_pair    <= 1'b0;
    scan2_last         <= 33'd0;
    scan2_older        <= {CMD_DEPTH{1'b0}};
    scan2_window_older <= 2'b00;
  end else begin
    scan2_valid  <= scan1_valid & ~scan_kill;
    scan2_index  <= scan1_entry;
    scan2_window <= scan1_window;
    // Only entries holding a range now count as older. A free slot may
    // still carry an older bit of its last command, and may be taken by a
    // new command before the compare.
    if (scan1_window) begin
      scan2_stripe       <= window_lock[window_tail];
      scan2_older        <= window_older[window_tail] & entry_in_range;
      scan2_window_older <= 2'b11;
    end else begin
      scan2_stripe       <= entry_current[scan1_entry][32:8];
      scan2_older        <= entry_older[scan1_entry] & entry_in_range;
      scan2_window_older <= {window_older[1][scan1_entry], window_older[0][scan1_entry]};
    end
    scan2_current   <= entry_current[scan1_entry];
    scan2_low_full  <= &entry_current[scan1_entry][16:1];
    scan2_same_pair <= (entry_current[scan1_entry][32:1] == entry_last[scan1_entry][32:1]);
    scan2_last      <= entry_last[scan1_entry];
  end
end

// ----------------------------------------------------------------------------
// Scan stage 3: stripe compare against every older range
// ----------------------------------------------------------------------------

wire [CMD_DEPTH-1:0] range_hit;

generate
  for (g = 0; g < CMD_DEPTH; g = g + 1) begin : g_compare
    assign range_hit[g] = entry_in_range[g] & scan2_older[g] &
                          (entry_current[g][32:8] <= scan2_stripe) &
                          (scan2_stripe <= entry_last[g][32:8]);
  end
endgenerate

// The slot must still be free after any issue made in this cycle
reg  scan3_write;
wire entry_fire;
wire scan2_write;
wire scan2_slot_free;

assign scan2_write     = entry_write[scan2_index];
assign scan2_slot_free = scan2_write ? (write_slot_idle & ~(entry_fire & scan3_write)) :
                                       (read_slot_idle & ~(entry_fire & ~scan3_write));

// Start of the next sector pair, as two half-width increments in parallel.
// The carry between them is registered with the candidate.
wire [15:0] pair_low;
wire [15:0] pair_high;
wire [31:0] pair_next;

assign pair_low  = scan2_current[16:1] + 16'd1;
assign pair_high = scan2_current[32:17] + 16'd1;
assign pair_next = {scan2_low_full ? pair_high : scan2_current[32:17], pair_low};

wire window_blocks;
wire same_pair;
wire step_two;
wire step_last;

assign window_blocks = ((window_state[0] != WINDOW_IDLE) & ~scan2_window_older[0] &
                        (window_lock[0] == scan2_stripe)) |
                       ((window_state[1] != WINDOW_IDLE) & ~scan2_window_older[1] &
                        (window_lock[1] == scan2_stripe));

// Steps cover one aligned pair of sectors at most
assign same_pair     = scan2_same_pair;
assign step_two      = ~scan2_current[0] & ~(same_pair & ~scan2_last[0]);
assign step_last     = same_pair & (step_two | (scan2_current[0] == scan2_last[0]));

reg                  scan3_valid;
reg [ENTRY_BITS-1:0] scan3_index;
reg                  scan3_window;
reg [CMD_DEPTH-1:0]  scan3_hit;
reg                  scan3_window_hit;
reg [32:0]           scan3_lba;
reg [32:0]           scan3_next;
reg                  scan3_two;
reg                  scan3_last;
reg                  scan3_slot_free;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    scan3_valid      <= 1'b0;
    scan3_index      <= {ENTRY_BITS{1'b0}};
    scan3_window     <= 1'b0;
    scan3_hit        <= {CMD_DEPTH{1'b0}};
    scan3_window_hit <= 1'b0;
    scan3_lba        <= 33'd0;
    scan3_next       <= 33'd0;
    scan3_two        <= 1'b0;
    scan3_last       <= 1'b0;
    scan3_write      <= 1'b0;
    scan3_slot_free  <= 1'b0;
  end else begin
    scan3_valid      <= scan2_valid & ~scan_kill;
    scan3_index      <= scan2_index;
    scan3_window     <= scan2_window;
    scan3_hit        <= range_hit;
    scan3_window_hit <= window_blocks;
    scan3_lba        <= scan2_current;
    scan3_next       <= (step_two | scan2_current[0]) ? {pair_next, 1'b0} : {scan2_current[32:1], 1'b1};
    scan3_two        <= step_two;
    scan3_last       <= step_last;
    scan3_write      <= scan2_write;
    scan3_slot_free  <= scan2_slot_free;
  end
end

// ----------------------------------------------------------------------------
// Issue
// ----------------------------------------------------------------------------

wire [ENTRY_BITS-1:0] scan3_entry;
wire                  scan3_clear;

// A candidate stays waiting between stage 1 and here (only its own issue or
// a drop can change it, and a drop flushes the scan), so the issue needs no
// second look at the entry. A command allocated meanwhile is younger than
// every candidate and blocks none of them.
assign scan3_entry = scan3_index;
assign scan3_clear = scan3_valid & ~scan_kill & ~(|scan3_hit) & ~scan3_window_hit;
assign window_fire = scan3_clear & scan3_window;
assign entry_fire  = scan3_clear & ~scan3_window & ~issue_hold & scan3_slot_free;

assign issue_valid = entry_fire;
assign issue_write = scan3_write;
assign issue_lba   = scan3_lba;
assign issue_two   = scan3_two;
assign issue_tag   = entry_tag[scan3_entry];
assign window_open = window_fire;

// Entry held by each slot
reg [ENTRY_BITS-1:0] read_entry;
reg [32:0]           read_next;
reg                  read_last;
reg                  read_two;
reg [ENTRY_BITS-1:0] write_entry;
reg [32:0]           write_next;
reg                  write_last;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    read_entry  <= {ENTRY_BITS{1'b0}};
    read_next   <= 33'd0;
    read_last   <= 1'b0;
    read_two    <= 1'b0;
    write_entry <= {ENTRY_BITS{1'b0}};
    write_next  <= 33'd0;
    write_last  <= 1'b0;
  end else if (entry_fire) begin
    if (scan3_write) begin
      write_entry <= scan3_entry;
      write_next  <= scan3_next;
      write_last  <= scan3_last;
    end else begin
      read_entry <= scan3_entry;
      read_next  <= scan3_next;
      read_last  <= scan3_last;
      read_two   <= scan3_two;
    end
  end
end

// Age of the two foreground slots, one cycle late, for grant priority only
wire [CMD_DEPTH-1:0] write_row;
reg                  read_older_q;

assign write_row       = entry_older[write_entry];
assign read_slot_older = read_older_q;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    read_older_q <= 1'b0;
  else
    read_older_q <= write_row[read_entry];
end

// Dropped flags of the slots' entries, registered for the grant logic
reg read_dropped_q;
reg write_dropped_q;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    read_dropped_q  <= 1'b0;
    write_dropped_q <= 1'b0;
  end else begin
    read_dropped_q  <= entry_dropped[read_entry];
    write_dropped_q <= entry_dropped[write_entry];
  end
end

assign read_step_dropped  = read_dropped_q;
assign write_step_dropped = write_dropped_q;

// ----------------------------------------------------------------------------
// Read data sender
// ----------------------------------------------------------------------------

reg                  send_valid;
reg                  send_requested;
reg                  send_dropped;
reg [ENTRY_BITS-1:0] send_entry;
reg [4:0]            send_tag;
reg                  send_two;
reg                  send_last;
wire                 send_load;
wire                 send_finish;

assign send_load      = read_step_done & ~entry_dropped[read_entry] & ~drop;
assign send_finish    = send_valid & rdata_done & ~send_dropped;
assign rreq_valid     = send_valid & ~send_requested & ~send_dropped;
assign rreq_tag       = send_tag;
assign rreq_sectors   = send_two ? 2'd2 : 2'd1;
assign host_read_free = ~send_valid;

// A host port reset cancels a request not yet taken; one already taken still
// ends with rdata_done, which then only frees the stage.
always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    send_valid     <= 1'b0;
    send_requested <= 1'b0;
    send_dropped   <= 1'b0;
    send_entry     <= {ENTRY_BITS{1'b0}};
    send_tag       <= 5'd0;
    send_two       <= 1'b0;
    send_last      <= 1'b0;
  end else if (send_load) begin
    send_valid     <= 1'b1;
    send_requested <= 1'b0;
    send_dropped   <= 1'b0;
    send_entry     <= read_entry;
    send_tag       <= entry_tag[read_entry];
    send_two       <= read_two;
    send_last      <= read_last;
  end else if (send_valid) begin
    if (rreq_valid & rreq_ready)
      send_requested <= 1'b1;
    if (drop)
      send_dropped <= 1'b1;
    if (rdata_done | (drop & ~send_requested) | (send_dropped & ~send_requested))
      send_valid <= 1'b0;
  end
end

// ----------------------------------------------------------------------------
// Entry updates
// ----------------------------------------------------------------------------

wire [CMD_DEPTH-1:0] occupied;
wire [CMD_DEPTH-1:0] entry_completes;

generate
  for (g = 0; g < CMD_DEPTH; g = g + 1) begin : g_completes
    assign entry_completes[g] = (read_step_done & (read_entry == g)) |
                                (write_step_done & (write_entry == g));
  end
endgenerate

assign occupied = ~entry_free;

integer e;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    for (e = 0; e < CMD_DEPTH; e = e + 1) begin
      entry_state[e]   <= STATE_FREE;
      entry_tag[e]     <= 5'd0;
      entry_write[e]   <= 1'b0;
      entry_current[e] <= 33'd0;
      entry_last[e]    <= 33'd0;
      entry_medium[e]  <= 1'b0;
      entry_dropped[e] <= 1'b0;
      entry_older[e]   <= {CMD_DEPTH{1'b0}};
    end
    window_older[0] <= {CMD_DEPTH{1'b0}};
    window_older[1] <= {CMD_DEPTH{1'b0}};
  end else begin
    // Window enters the order behind every command that still holds a range
    if (window_enter)
      window_older[window_tail] <= entry_in_range;

    for (e = 0; e < CMD_DEPTH; e = e + 1) begin
      if (allocate & (free_index == e[ENTRY_BITS-1:0])) begin
        entry_state[e]   <= STATE_WAIT;
        entry_tag[e]     <= intake_tag;
        entry_write[e]   <= intake_write;
        entry_current[e] <= intake_lba[32:0];
        entry_last[e]    <= check_last;
        entry_medium[e]  <= 1'b0;
          entry_dropped[e] <= 1'b0;
        entry_older[e]   <= occupied;
        window_older[0][e] <= 1'b0;
        window_older[1][e] <= 1'b0;
      end else begin
        if (allocate)
          entry_older[e][free_index] <= 1'b0;

        if (entry_fire & (scan3_entry == e[ENTRY_BITS-1:0]))
          entry_state[e] <= STATE_ACTIVE;

        // A read step is finished with the members once its data sits in
        // host read staging, so its range is released before the data goes.
        if (read_step_done & (read_entry == e[ENTRY_BITS-1:0])) begin
          entry_current[e] <= read_next;
          entry_medium[e]  <= entry_medium[e] | read_step_medium;
          entry_state[e]   <= entry_dropped[e] ? STATE_FREE :
                              read_last        ? STATE_SENDING : STATE_WAIT;
        end

        if (send_finish & send_last & (send_entry == e[ENTRY_BITS-1:0]))
          entry_state[e] <= STATE_DONE;

        if (write_step_done & (write_entry == e[ENTRY_BITS-1:0])) begin
          entry_current[e] <= write_next;
          entry_medium[e]  <= entry_medium[e] | write_step_medium;
          entry_state[e]   <= entry_dropped[e] ? STATE_FREE :
                              write_last       ? STATE_DONE : STATE_WAIT;
        end

        if (report_load & (report_index == e[ENTRY_BITS-1:0]))
          entry_state[e] <= STATE_FREE;

        // A host port reset ends every command: those without a step in
        // flight go now, the others once their step has finished.
        if (drop) begin
          if ((entry_state[e] == STATE_ACTIVE) & ~entry_completes[e])
            entry_dropped[e] <= 1'b1;
          else
            entry_state[e] <= STATE_FREE;
        end
      end
    end
  end
end

assign table_empty = (&entry_free) & (intake_phase == 2'd0) & ~status_valid & ~refusal_valid & ~send_valid;

endmodule

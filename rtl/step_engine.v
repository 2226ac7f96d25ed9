// ============================================================================
// step_engine.v
// Step slot for member reads, XOR and member writes
// ============================================================================

module step_engine #(
  parameter KIND = 0
) (
  input  wire        clk,
  input  wire        rst_n,

  // Step start, on the edge that registers the step
  input  wire        start,
  input  wire        start_two,
  input  wire [4:0]  start_tag,
  input  wire [30:0] start_window,
  input  wire        start_rebuild,
  input  wire [13:0] start_region,
  output wire        idle,
  input  wire        dropped,

  // Map decision
  input  wire        stripe_valid,
  input  wire        stripe_slot,
  input  wire [1:0]  data_member,
  input  wire [1:0]  parity_member,
  input  wire [1:0]  other_member,
  input  wire [31:0] member_lba,
  input  wire        map_valid,
  input  wire        map_slot,
  input  wire        map_bit,

  // Map bit updates, on the edge at which each is requested
  input  wire        update_valid,
  input  wire        update_clear,
  input  wire [13:0] update_region,

  // Array configuration
  input  wire [10:0] member_map,

  // Failed member marking
  output reg         mark_request,
  output reg  [1:0]  mark_member,
  input  wire        mark_ack,
  input  wire        mark_won,
  output reg         alert_lost,
  output reg         alert_redundancy,
  output reg         spare_failed,

  // Staging buffer grant
  output wire        grant_request,
  output reg  [3:0]  grant_mask,
  input  wire        grant,
  output reg         release_valid,
  output reg  [3:0]  release_mask,

  // Member operations
  output wire [3:0]  op_request,
  output wire        op_write,
  output wire [31:0] op_lba,
  output reg  [1:0]  op_sectors,
  input  wire [3:0]  op_accept,
  input  wire [3:0]  op_done,
  input  wire [7:0]  op_status,
  input  wire [3:0]  port_resetting,

  // Data mover job
  output wire        job_request,
  output reg  [5:0]  job_source,
  output reg  [5:0]  job_window_dest,
  output reg  [5:0]  job_host_dest,
  output wire        job_two,
  output wire        job_check,
  output wire        job_measure,
  output wire        drain_enable,
  input  wire        job_grant,
  input  wire        fill_done,
  input  wire        fill_nonzero,
  input  wire        drain_done,

  // Host data
  output wire        wreq_valid,
  input  wire        wreq_ready,
  output wire [4:0]  wreq_tag,
  output wire [1:0]  wreq_sectors,
  input  wire        wdata_done,
  input  wire        wdata_aborted,
  input  wire        host_read_free,

  // Completion
  output reg         done,
  output reg         done_medium,
  output reg         done_mismatch,
  output reg         done_bad,
  output reg         done_write_failed
);

localparam KIND_READ  = 0;
localparam KIND_WRITE = 1;
localparam KIND_SWEEP = 2;

localparam SLOT = (KIND == KIND_WRITE) ? 1'b1 : 1'b0;

// Each slot decodes only the plans that it takes: host reads in the read
// slot, host writes in the write slot, scrub and rebuild in the sweep slot.
localparam READS  = (KIND == KIND_READ);
localparam WRITES = (KIND == KIND_WRITE);
localparam SWEEPS = (KIND == KIND_SWEEP);

// Buffer bits of data mover masks
localparam BUF_HOST_WRITE = 0;
localparam BUF_HOST_READ  = 1;

// Plans
localparam PLAN_READ_DATA     = 4'd0;
localparam PLAN_READ_SPARE    = 4'd1;
localparam PLAN_READ_REBUILD  = 4'd2;
localparam PLAN_WRITE_NORMAL  = 4'd3;
localparam PLAN_WRITE_DATA_F  = 4'd4;
localparam PLAN_WRITE_PARITY_F = 4'd5;
localparam PLAN_WRITE_RECOMP  = 4'd6;
localparam PLAN_REBUILD       = 4'd7;
localparam PLAN_SCRUB         = 4'd8;

// States
localparam S_IDLE   = 4'd0;
localparam S_MAP    = 4'd1;
localparam S_PLAN   = 4'd2;
localparam S_GRANT  = 4'd3;
localparam S_READ   = 4'd4;
localparam S_CHECK  = 4'd5;
localparam S_MARK   = 4'd6;
localparam S_FILL   = 4'd7;
localparam S_DRAIN  = 4'd8;
localparam S_WRITE  = 4'd9;
localparam S_WCHECK = 4'd10;
localparam S_HOST   = 4'd11;
localparam S_FINISH = 4'd12;
localparam S_PASS   = 4'd13;

// Spare writer states
localparam W_IDLE  = 3'd0;
localparam W_GRANT = 3'd1;
localparam W_DRAIN = 3'd2;
localparam W_WRITE = 3'd3;
localparam W_CHECK = 3'd4;

// ----------------------------------------------------------------------------
// Step registers
// ----------------------------------------------------------------------------

reg [3:0]  state;
reg [1:0]  map_count;
reg        step_two;
reg [4:0]  step_tag;
reg [10:0] map_q;
reg [1:0]  role_data;
reg [1:0]  role_parity;
reg [1:0]  role_other;
reg        data_failed;
reg        parity_failed;
reg [3:0]  plan;
reg        replanned;
reg        spare_skipped;
reg        step_medium;
reg [13:0] step_region;
reg        update_seen;
reg        update_value;
reg        decision;

wire [1:0] failed_member;
wire       failed_valid;
wire [1:0] survivor_a;
wire [1:0] survivor_b;
wire       failed_now;
wire [1:0] failed_index;

assign failed_valid  = map_q[8];
assign failed_member = map_q[10:9];
assign failed_now    = member_map[8];
assign failed_index  = member_map[10:9];
assign survivor_a    = (failed_member == 2'd0) ? 2'd1 : 2'd0;
assign survivor_b    = (failed_member == 2'd2) ? 2'd1 : 2'd2;

function [1:0] port_of;
  input [5:0] ports;
  input [1:0] member;
  begin
    case (member)
      2'd0:    port_of = ports[1:0];
      2'd1:    port_of = ports[3:2];
      default: port_of = ports[5:4];
    endcase
  end
endfunction

function [3:0] port_bit;
  input [1:0] port;
  begin
    port_bit = 4'd1 << port;
  end
endfunction

// Port bits moved into data mover buffer positions
function [5:0] buffers_of;
  input [3:0] ports;
  begin
    buffers_of = {ports, 2'b00};
  end
endfunction

// ----------------------------------------------------------------------------
// Plan decode
// ----------------------------------------------------------------------------

wire [3:0] data_port;
wire [3:0] parity_port;
wire [3:0] other_port;
wire [3:0] spare_port;
wire [3:0] survivor_ports;
wire [3:0] member_ports;

assign data_port      = port_bit(port_of(map_q[5:0], role_data));
assign parity_port    = port_bit(port_of(map_q[5:0], role_parity));
assign other_port     = port_bit(port_of(map_q[5:0], role_other));
assign spare_port     = port_bit(map_q[7:6]);
assign survivor_ports = port_bit(port_of(map_q[5:0], survivor_a)) | port_bit(port_of(map_q[5:0], survivor_b));
assign member_ports   = port_bit(map_q[1:0]) | port_bit(map_q[3:2]) | port_bit(map_q[5:4]);

// No host command waits for a spare in reset. A read of a rebuilt region is
// served from the survivors instead, and a write leaves the spare out and
// fails it, since the members hold the data. A rebuild waits.
wire       spare_resetting;
wire [3:0] spare_usable;
wire [3:0] plan_now;

assign spare_resetting = ((spare_port & port_resetting) != 4'd0);
assign spare_usable    = spare_resetting ? 4'd0 : spare_port;
assign plan_now        = (READS & (plan == PLAN_READ_SPARE) & spare_resetting) ? PLAN_READ_REBUILD : plan;

// Failed member as it stands now, against the step's roles
wire       data_failed_now;
wire       parity_failed_now;
wire       other_failed_now;
wire [3:0] failed_port_now;

assign data_failed_now   = failed_now & (failed_index == role_data);
assign parity_failed_now = failed_now & (failed_index == role_parity);
assign other_failed_now  = failed_now & (failed_index == role_other);
assign failed_port_now   = failed_now ? port_bit(port_of(map_q[5:0], failed_index)) : 4'd0;

reg [3:0] plan_read;
reg [3:0] plan_write;
reg [5:0] plan_source;
reg [5:0] plan_window_dest;
reg [5:0] plan_host_dest;

always @(*) begin
  plan_read        = 4'd0;
  plan_write       = 4'd0;
  plan_source      = 6'd0;
  plan_window_dest = 6'd0;
  plan_host_dest   = 6'd0;
  case (plan_now)
    PLAN_READ_DATA: if (READS) begin
      plan_read        = data_port;
      plan_window_dest = 6'd1 << BUF_HOST_READ;
    end
    PLAN_READ_SPARE: if (READS) begin
      plan_read        = spare_port;
      plan_window_dest = 6'd1 << BUF_HOST_READ;
    end
    PLAN_READ_REBUILD: if (READS) begin
      plan_read        = other_port | parity_port;
      plan_window_dest = 6'd1 << BUF_HOST_READ;
    end
    PLAN_WRITE_NORMAL: if (WRITES) begin
      plan_read        = data_port | parity_port;
      plan_write       = data_port | parity_port;
      plan_window_dest = buffers_of(parity_port);
      plan_host_dest   = buffers_of(data_port);
    end
    PLAN_WRITE_DATA_F: if (WRITES) begin
      plan_read        = other_port;
      plan_write       = parity_port | spare_usable;
      plan_window_dest = buffers_of(parity_port);
      plan_host_dest   = buffers_of(spare_usable);
    end
    PLAN_WRITE_PARITY_F: if (WRITES) begin
      plan_read        = other_port;
      plan_write       = data_port | spare_usable;
      plan_window_dest = buffers_of(spare_usable);
      plan_host_dest   = buffers_of(data_port);
    end
    PLAN_WRITE_RECOMP: if (WRITES) begin
      plan_read        = other_port;
      plan_write       = data_port | parity_port;
      plan_window_dest = buffers_of(parity_port);
      plan_host_dest   = buffers_of(data_port);
    end
    PLAN_REBUILD: if (SWEEPS) begin
      plan_read        = survivor_ports;
      plan_window_dest = buffers_of(spare_port);
    end
    default: if (SWEEPS) begin
      plan_read        = member_ports;
    end
  endcase
  plan_source = buffers_of(plan_read) | ((KIND == KIND_WRITE) ? 6'd1 << BUF_HOST_WRITE : 6'd0);
end

// While the step waits, only a spare entering or leaving reset moves its ports
wire mask_moved;

assign mask_moved = ((plan_read | plan_write) != grant_mask);

reg [3:0] read_ports;
reg [3:0] write_ports;

// ----------------------------------------------------------------------------
// Operation tracking
// ----------------------------------------------------------------------------

reg [3:0] op_pending;
reg [3:0] op_failed;
reg [3:0] op_lost;
reg       reset_hit;
reg [1:0] attempts;
reg       wreq_pending;
reg       wdata_pending;
reg       have_data;
reg       data_bad;
reg       job_pending;
reg       fill_pending;
reg       drain_pending;
reg       nonzero;
reg [3:0] mark_remaining;
reg       mark_in_write;
reg       mark_requested;
reg       window_bad;
reg [3:0] step_op_request;
reg       step_op_write;
reg [31:0] step_op_lba;

wire [3:0] op_error;
wire [3:0] op_lost_now;
wire       ops_idle;
wire [3:0] bad_ports;

genvar g;

generate
  for (g = 0; g < 4; g = g + 1) begin : g_status
    assign op_error[g]    = op_done[g] & (op_status[2*g+1:2*g] != 2'd0);
    assign op_lost_now[g] = op_done[g] & (op_status[2*g+1:2*g] == 2'd2);
  end
endgenerate

assign ops_idle  = (step_op_request == 4'd0) & (op_pending == 4'd0);
assign bad_ports = op_failed | op_lost;

// ----------------------------------------------------------------------------
// Spare writer
// ----------------------------------------------------------------------------

// In the sweep slot a rebuilt window is passed on, still in its window SRAM,
// to the spare writer, which drains it into the spare's buffer and writes the
// spare. The next window reads its survivors meanwhile. Windows complete in
// order, each through the writer.
reg [2:0]  writer_state;
reg [3:0]  writer_port;
reg [31:0] writer_lba;
reg        writer_bad;
reg        writer_mismatch;
reg        writer_request;
reg        writer_pending;
reg        writer_failed;
reg        writer_reset_hit;
reg        writer_yield;

wire writer_turn;
wire writer_holding;
wire step_releasing;

// The two share the operation request lines, taking turns while both wait
assign writer_turn = writer_request & ((step_op_request == 4'd0) | ~writer_yield);
assign op_request  = writer_turn ? writer_port : step_op_request;
assign op_write    = writer_turn | step_op_write;
assign op_lba      = writer_turn ? writer_lba : step_op_lba;

// One held window at a time, so the data mover always keeps a window SRAM
// for foreground steps. The slot takes the next window once the writer holds
// the spare, so the two never ask for a grant at once.
assign writer_holding = (writer_state == W_GRANT) | (writer_state == W_DRAIN);
assign drain_enable   = (writer_state == W_DRAIN);
assign idle           = (state == S_IDLE) & (writer_state != W_GRANT);

// The arbiter takes one release mask a cycle, so the spare's release waits
// out a cycle in which the step may release its own ports.
assign step_releasing = (state == S_CHECK) | ((state == S_FILL) & ~job_pending & ~fill_pending);

// Member index behind a port; the spare has none
reg [1:0] mark_port;
reg       mark_is_member;
reg [1:0] mark_index;

always @(*) begin
  mark_port = 2'd0;
  if (mark_remaining[3])
    mark_port = 2'd3;
  if (mark_remaining[2])
    mark_port = 2'd2;
  if (mark_remaining[1])
    mark_port = 2'd1;
  if (mark_remaining[0])
    mark_port = 2'd0;
  mark_is_member = 1'b1;
  mark_index     = 2'd0;
  if (map_q[1:0] == mark_port)
    mark_index = 2'd0;
  else if (map_q[3:2] == mark_port)
    mark_index = 2'd1;
  else if (map_q[5:4] == mark_port)
    mark_index = 2'd2;
  else
    mark_is_member = 1'b0;
end

// A dropped command stops before it touches the host again
wire dropped_stop;

assign dropped_stop = (KIND != KIND_SWEEP) & dropped & ~have_data;

assign grant_request = ((state == S_GRANT) & ~dropped_stop & ~mask_moved) | (writer_state == W_GRANT);
assign job_request   = (state == S_FILL) & job_pending & ~writer_holding;
assign job_two       = step_two;
assign job_check     = SWEEPS & (plan == PLAN_SCRUB);
assign job_measure   = SWEEPS & (plan == PLAN_REBUILD);

assign wreq_valid    = (KIND == KIND_WRITE) & wreq_pending & ~dropped;
assign wreq_tag      = step_tag;
assign wreq_sectors  = step_two ? 2'd2 : 2'd1;

// ----------------------------------------------------------------------------
// Recovery after member reads
// ----------------------------------------------------------------------------

// Reads fall back to the other two members once; anything beyond that ends
// the step with MEDIUM. A member lost here has been marked failed by now, and
// a lost member that is not the failed one is a second failure.
reg [3:0] recover_plan;
reg       recover_ok;
wire      lost_elsewhere;

assign lost_elsewhere = ((op_lost & member_ports & ~failed_port_now) != 4'd0);

always @(*) begin
  recover_plan = plan;
  recover_ok   = 1'b0;
  if (!replanned) begin
    case (plan)
      PLAN_READ_DATA: if (READS) begin
        recover_plan = PLAN_READ_REBUILD;
        recover_ok   = ~lost_elsewhere & (~failed_now | data_failed_now);
      end
      PLAN_READ_SPARE: if (READS) begin
        recover_plan = PLAN_READ_REBUILD;
        recover_ok   = 1'b1;
      end
      PLAN_WRITE_NORMAL: if (WRITES) begin
        recover_plan = data_failed_now   ? PLAN_WRITE_DATA_F :
                       parity_failed_now ? PLAN_WRITE_PARITY_F : PLAN_WRITE_RECOMP;
        recover_ok   = ~lost_elsewhere & ~other_failed_now;
      end
      default: begin
        recover_ok = 1'b0;
      end
    endcase
  end
end

// Map updates for the step's region, tracked from the edge that registers
// the step, so that a lookup already in flight does not miss them.
wire update_at_start;
wire update_here;
wire decision_now;
wire decision_next;

assign update_at_start = update_valid & (update_clear | (update_region == start_region));
assign update_here     = update_valid & (update_clear | (update_region == step_region));
assign decision_now    = update_here ? ~update_clear :
                         update_seen ? update_value  : map_bit;
assign decision_next   = update_here ? ~update_clear : decision;

// Plan from the failed member and the map bit as they stand now. A step
// that waited for its grant is planned again if either has moved since.
reg [3:0] fresh_plan;
wire      plan_stale;

always @(*) begin
  if (KIND == KIND_READ)
    fresh_plan = ~data_failed_now                  ? PLAN_READ_DATA :
                 (decision_next & ~spare_resetting) ? PLAN_READ_SPARE : PLAN_READ_REBUILD;
  else
    fresh_plan = data_failed_now   ? PLAN_WRITE_DATA_F :
                 parity_failed_now ? PLAN_WRITE_PARITY_F : PLAN_WRITE_NORMAL;
end

assign plan_stale = (KIND != KIND_SWEEP) & ~replanned & (fresh_plan != plan);

// ----------------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------------

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state             <= S_IDLE;
    map_count         <= 2'd0;
    step_two          <= 1'b0;
    step_tag          <= 5'd0;
    map_q             <= 11'd0;
    role_data         <= 2'd0;
    role_parity       <= 2'd0;
    role_other        <= 2'd0;
    data_failed       <= 1'b0;
    parity_failed     <= 1'b0;
    plan              <= 4'd0;
    replanned         <= 1'b0;
    spare_skipped     <= 1'b0;
    step_medium       <= 1'b0;
    step_region       <= 14'd0;
    update_seen       <= 1'b0;
    update_value      <= 1'b0;
    decision          <= 1'b0;
    read_ports        <= 4'd0;
    write_ports       <= 4'd0;
    grant_mask        <= 4'd0;
    release_valid     <= 1'b0;
    release_mask      <= 4'd0;
    step_op_request   <= 4'd0;
    step_op_write     <= 1'b0;
    step_op_lba       <= 32'd0;
    op_sectors        <= 2'd0;
    op_pending        <= 4'd0;
    op_failed         <= 4'd0;
    op_lost           <= 4'd0;
    reset_hit         <= 1'b0;
    attempts          <= 2'd0;
    wreq_pending      <= 1'b0;
    wdata_pending     <= 1'b0;
    have_data         <= 1'b0;
    data_bad          <= 1'b0;
    job_pending       <= 1'b0;
    job_source        <= 6'd0;
    job_window_dest   <= 6'd0;
    job_host_dest     <= 6'd0;
    fill_pending      <= 1'b0;
    drain_pending     <= 1'b0;
    nonzero           <= 1'b0;
    mark_request      <= 1'b0;
    mark_member       <= 2'd0;
    mark_remaining    <= 4'd0;
    mark_in_write     <= 1'b0;
    mark_requested    <= 1'b0;
    window_bad        <= 1'b0;
    alert_lost        <= 1'b0;
    alert_redundancy  <= 1'b0;
    spare_failed      <= 1'b0;
    done              <= 1'b0;
    done_medium       <= 1'b0;
    done_mismatch     <= 1'b0;
    done_bad          <= 1'b0;
    done_write_failed <= 1'b0;
    writer_state      <= W_IDLE;
    writer_port       <= 4'd0;
    writer_lba        <= 32'd0;
    writer_bad        <= 1'b0;
    writer_mismatch   <= 1'b0;
    writer_request    <= 1'b0;
    writer_pending    <= 1'b0;
    writer_failed     <= 1'b0;
    writer_reset_hit  <= 1'b0;
    writer_yield      <= 1'b0;
  end else begin
    release_valid    <= 1'b0;
    alert_lost       <= 1'b0;
    alert_redundancy <= 1'b0;
    spare_failed     <= 1'b0;
    done             <= 1'b0;

    // Member operation handshakes, apart from the writer's port
    step_op_request <= step_op_request & ~op_accept;
    op_pending      <= (op_pending | (step_op_request & op_accept)) & ~op_done;
    op_failed       <= op_failed | (op_error & ~op_lost_now & ~writer_port);
    op_lost         <= op_lost | (op_lost_now & ~writer_port);
    if ((port_resetting & grant_mask) != 4'd0)
      reset_hit <= 1'b1;
    if (op_lost_now != 4'd0)
      alert_lost <= 1'b1;

    // Host handshakes
    if (wreq_valid & wreq_ready) begin
      wreq_pending  <= 1'b0;
      wdata_pending <= 1'b1;
    end
    if (wdata_done) begin
      wdata_pending <= 1'b0;
      have_data     <= ~wdata_aborted;
      data_bad      <= wdata_aborted;
    end

    // A dropped command never reaches the host again
    if (dropped)
      wreq_pending <= 1'b0;

    // Data mover handshakes
    if (job_request & job_grant) begin
      job_pending   <= 1'b0;
      fill_pending  <= 1'b1;
      drain_pending <= (job_window_dest != 6'd0) | (job_host_dest != 6'd0);
    end
    if (fill_done) begin
      fill_pending <= 1'b0;
      nonzero      <= fill_nonzero;
    end
    if (drain_done)
      drain_pending <= 1'b0;

    case (state)
      S_IDLE: begin
        if (start) begin
          map_q         <= member_map;
          step_two      <= start_two;
          step_tag      <= start_tag;
          replanned     <= 1'b0;
          step_medium   <= 1'b0;
          attempts      <= 2'd0;
          have_data     <= 1'b0;
          data_bad      <= 1'b0;
          nonzero       <= 1'b0;
          op_failed     <= 4'd0;
          op_lost       <= 4'd0;
          reset_hit     <= 1'b0;
          window_bad    <= 1'b0;
          map_count     <= 2'd0;
          step_region   <= start_region;
          update_seen   <= update_at_start;
          update_value  <= ~update_clear;
          if (KIND == KIND_SWEEP) begin
            state       <= S_PLAN;
            step_two    <= 1'b1;
            plan        <= start_rebuild ? PLAN_REBUILD : PLAN_SCRUB;
            step_op_lba <= {start_window, 1'b0};
            op_sectors  <= 2'd2;
          end else begin
            state      <= S_MAP;
            op_sectors <= start_two ? 2'd2 : 2'd1;
          end
        end
      end

      // Fixed lookup latency: stripe fields two cycles after the step
      // registers, map bit three cycles after.
      S_MAP: begin
        map_count <= map_count + 2'd1;
        if (update_here) begin
          update_seen  <= 1'b1;
          update_value <= ~update_clear;
        end
        if (map_count == 2'd2) begin
          role_data     <= data_member;
          role_parity   <= parity_member;
          role_other    <= other_member;
          step_op_lba   <= member_lba;
          data_failed   <= failed_valid & (data_member == failed_member);
          parity_failed <= failed_valid & (parity_member == failed_member);
        end
        if (map_count == 2'd3) begin
          state    <= S_PLAN;
          decision <= decision_now;
          if (KIND == KIND_READ)
            plan <= ~data_failed ? PLAN_READ_DATA :
                    decision_now ? PLAN_READ_SPARE : PLAN_READ_REBUILD;
          else
            plan <= data_failed   ? PLAN_WRITE_DATA_F :
                    parity_failed ? PLAN_WRITE_PARITY_F : PLAN_WRITE_NORMAL;
        end
      end

      S_PLAN: begin
        state           <= S_GRANT;
        plan            <= plan_now;
        spare_skipped   <= WRITES & ((plan == PLAN_WRITE_DATA_F) | (plan == PLAN_WRITE_PARITY_F)) & spare_resetting;
        read_ports      <= plan_read;
        write_ports     <= plan_write;
        grant_mask      <= plan_read | plan_write;
        job_source      <= plan_source;
        job_window_dest <= plan_window_dest;
        job_host_dest   <= plan_host_dest;
      end

      S_GRANT: begin
        // A grant can land in the cycle the request is withdrawn, and is
        // then handed back.
        if (dropped_stop) begin
          state         <= S_FINISH;
          release_valid <= grant;
          release_mask  <= grant_mask;
        end else if (grant & plan_stale) begin
          state         <= S_PLAN;
          plan          <= fresh_plan;
          map_q[10:8]   <= member_map[10:8];
          release_valid <= 1'b1;
          release_mask  <= grant_mask;
        end else if (~grant & mask_moved) begin
          state <= S_PLAN;
        end else if (grant) begin
          state           <= S_READ;
          step_op_request <= read_ports;
          step_op_write   <= 1'b0;
          op_failed       <= 4'd0;
          op_lost         <= 4'd0;
          if ((KIND == KIND_WRITE) & ~have_data)
            wreq_pending <= 1'b1;
        end
      end

      S_READ: begin
        if (ops_idle & ~wreq_pending & ~wdata_pending)
          state <= S_CHECK;
      end

      S_CHECK: begin
        if ((op_lost != 4'd0) & ~mark_requested) begin
          state          <= S_MARK;
          mark_remaining <= op_lost;
          mark_in_write  <= 1'b0;
        end else if ((KIND != KIND_SWEEP) & (dropped_stop | data_bad)) begin
          state         <= S_FINISH;
          release_valid <= 1'b1;
          release_mask  <= grant_mask;
        end else if (bad_ports == 4'd0) begin
          state       <= S_FILL;
          job_pending <= 1'b1;
        end else if (KIND == KIND_SWEEP) begin
          // Retry the failed reads; a port reset during the attempt costs
          // no retry.
          if (reset_hit | (attempts != 2'd2)) begin
            state           <= S_READ;
            step_op_request <= bad_ports;
            op_failed       <= 4'd0;
            op_lost         <= 4'd0;
            reset_hit       <= 1'b0;
            if (!reset_hit)
              attempts <= attempts + 2'd1;
          end else begin
            state         <= S_PASS;
            window_bad    <= 1'b1;
            release_valid <= 1'b1;
            release_mask  <= grant_mask;
          end
        end else if (recover_ok) begin
          state         <= S_PLAN;
          plan          <= recover_plan;
          replanned     <= 1'b1;
          release_valid <= 1'b1;
          release_mask  <= grant_mask;
        end else begin
          step_medium   <= 1'b1;
          release_valid <= 1'b1;
          release_mask  <= grant_mask;
          if (op_lost != 4'd0)
            alert_redundancy <= 1'b1;
          state <= (KIND == KIND_READ) ? S_HOST : S_FINISH;
        end
        mark_requested <= 1'b0;
      end

      // One failing member at a time; the first one found becomes the failed
      // member if none is marked yet.
      S_MARK: begin
        if (mark_remaining == 4'd0) begin
          state          <= mark_in_write ? S_WCHECK : S_CHECK;
          mark_requested <= 1'b1;
        end else if (!mark_is_member) begin
          // The spare: the members still hold the data
          mark_remaining[mark_port] <= 1'b0;
          spare_failed              <= 1'b1;
        end else if (!mark_request) begin
          mark_request <= 1'b1;
          mark_member  <= mark_index;
        end else if (mark_ack) begin
          mark_request              <= 1'b0;
          mark_remaining[mark_port] <= 1'b0;
          if (~mark_won & ((KIND == KIND_SWEEP) | mark_in_write)) begin
            alert_redundancy <= 1'b1;
            if (KIND != KIND_SWEEP)
              step_medium <= 1'b1;
          end
        end
      end

      // A sweep window goes on to the spare writer with its data still held
      S_FILL: begin
        if (~job_pending & ~fill_pending) begin
          if (drain_pending & (KIND != KIND_SWEEP)) begin
            state <= S_DRAIN;
          end else begin
            state         <= (KIND == KIND_SWEEP) ? S_PASS : S_FINISH;
            release_valid <= 1'b1;
            release_mask  <= grant_mask;
          end
          // Buffers that are only read go back as soon as the window holds
          // their data.
          if (drain_pending & ((grant_mask & ~write_ports) != 4'd0)) begin
            release_valid <= 1'b1;
            release_mask  <= grant_mask & ~write_ports;
          end
        end
      end

      S_DRAIN: begin
        if (!drain_pending) begin
          if (write_ports != 4'd0) begin
            state           <= S_WRITE;
            step_op_request <= write_ports;
            step_op_write   <= 1'b1;
            op_failed       <= 4'd0;
            op_lost         <= 4'd0;
            reset_hit       <= 1'b0;
          end else begin
            state <= S_FINISH;
          end
        end
      end

      S_WRITE: begin
        if (ops_idle)
          state <= S_WCHECK;
      end

      S_WCHECK: begin
        if ((bad_ports != 4'd0) & ~mark_requested) begin
          state          <= S_MARK;
          mark_remaining <= bad_ports;
          mark_in_write  <= 1'b1;
        end else begin
          state         <= S_FINISH;
          release_valid <= 1'b1;
          release_mask  <= write_ports;
        end
        mark_requested <= 1'b0;
      end

      // Read data without a fill still waits its turn for host read staging
      S_HOST: begin
        if (host_read_free | dropped)
          state <= S_FINISH;
      end

      S_PASS: begin
        if (writer_state == W_IDLE)
          state <= S_IDLE;
      end

      default: begin
        state          <= S_IDLE;
        done           <= 1'b1;
        done_medium    <= step_medium;
        wreq_pending   <= 1'b0;
        mark_requested <= 1'b0;
      end
    endcase

    // A write that leaves out a spare in reset fails it as it starts
    if ((state == S_DRAIN) & ~drain_pending & spare_skipped)
      spare_failed <= 1'b1;

    // A decision already taken follows every later update of its region
    if ((state != S_IDLE) & (state != S_MAP))
      decision <= decision_next;

    // The map decision must land a fixed three cycles after the step
    // registers, inside the five-cycle bound.
    if ((KIND != KIND_SWEEP) & (state == S_MAP) & (map_count == 2'd2))
      assert (stripe_valid & (stripe_slot == SLOT));
    if ((KIND != KIND_SWEEP) & (state == S_MAP) & (map_count == 2'd3))
      assert (map_valid & (map_slot == SLOT));

    // Spare writer, in the sweep slot alone. The other slots load its
    // registers with their idle values, because synthesis takes a register
    // that is never loaded as undefined.
    if (KIND == KIND_SWEEP) begin
      if ((port_resetting & writer_port) != 4'd0)
        writer_reset_hit <= 1'b1;
      if (writer_turn & ((op_accept & writer_port) != 4'd0)) begin
        writer_request <= 1'b0;
        writer_pending <= 1'b1;
      end
      writer_yield <= writer_turn & (step_op_request != 4'd0);

      case (writer_state)
        W_IDLE: begin
          if (state == S_PASS) begin
            writer_lba      <= step_op_lba;
            writer_bad      <= window_bad;
            writer_mismatch <= nonzero;
            writer_failed   <= 1'b0;
            if ((plan == PLAN_REBUILD) & ~window_bad) begin
              writer_state <= W_GRANT;
              writer_port  <= spare_port;
              grant_mask   <= spare_port;
            end else begin
              writer_state <= W_CHECK;
            end
          end
        end

        W_GRANT: begin
          if (grant)
            writer_state <= W_DRAIN;
        end

        W_DRAIN: begin
          if (drain_done) begin
            writer_state     <= W_WRITE;
            writer_request   <= 1'b1;
            writer_reset_hit <= 1'b0;
          end
        end

        W_WRITE: begin
          if (writer_pending & ((op_done & writer_port) != 4'd0)) begin
            writer_state   <= W_CHECK;
            writer_pending <= 1'b0;
            writer_failed  <= ((op_error & writer_port) != 4'd0);
          end
        end

        // The spare's write is tried again after a port reset, and otherwise a
        // failure fails the spare.
        default: begin
          if (writer_failed & writer_reset_hit) begin
            writer_state     <= W_WRITE;
            writer_request   <= 1'b1;
            writer_failed    <= 1'b0;
            writer_reset_hit <= 1'b0;
          end else if (!step_releasing) begin
            writer_state      <= W_IDLE;
            writer_port       <= 4'd0;
            done              <= 1'b1;
            done_bad          <= writer_bad;
            done_mismatch     <= writer_mismatch;
            done_write_failed <= writer_failed;
            if (writer_port != 4'd0) begin
              release_valid <= 1'b1;
              release_mask  <= writer_port;
            end
            if (writer_failed)
              spare_failed <= 1'b1;
          end
        end
      endcase
    end else begin
      writer_state   <= W_IDLE;
      writer_port    <= 4'd0;
      writer_request <= 1'b0;
      writer_yield   <= 1'b0;
    end
  end
end

endmodule

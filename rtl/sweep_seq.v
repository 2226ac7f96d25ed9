// ============================================================================
// sweep_seq.v
// Scrub and rebuild walk over member windows
// ============================================================================

module sweep_seq (
  input  wire        clk,
  input  wire        rst_n,

  // Control and configuration
  input  wire        start_request,
  input  wire        stop_request,
  input  wire        mode_write,
  input  wire        position_write,
  input  wire        end_write,
  input  wire [31:0] write_data,
  input  wire        failed_valid,
  input  wire        start_blocked,
  input  wire        spare_failed,
  input  wire [7:0]  share,

  output wire        busy,
  output reg         started,
  output reg  [1:0]  mode,
  output reg  [31:0] position,
  output reg  [31:0] end_position,
  output reg  [31:0] mismatch_count,
  output reg  [31:0] mismatch_last,
  output reg  [31:0] bad_count,
  output reg  [31:0] bad_last,
  output reg         rebuild_complete,
  output reg         alert_done,
  output reg         alert_mismatch,
  output reg         alert_unreadable,

  // Region map
  output reg         clear_request,
  input  wire        map_clearing,
  output wire        set_valid,
  input  wire        set_ready,
  output wire [7:0]  set_row,
  output wire [5:0]  set_bit,

  // Stripe order
  output wire        window_request,
  output wire [24:0] window_stripe,
  input  wire        window_open,
  output reg         window_close,

  // Sweep slot
  output wire [30:0] window_index,
  output wire        rebuild,
  input  wire        slot_done,
  input  wire        slot_mismatch,
  input  wire        slot_bad,
  input  wire        slot_write_failed
);

localparam S_IDLE       = 4'd0;
localparam S_CLEAR      = 4'd1;
localparam S_CLEAR_WAIT = 4'd2;
localparam S_NEXT       = 4'd3;
localparam S_REQUEST    = 4'd4;
localparam S_RUN        = 4'd5;
localparam S_SET        = 4'd6;
localparam S_CLOSE      = 4'd7;
localparam S_SETTLE     = 4'd8;

reg [3:0] state;
reg       at_end;
reg       stop_pending;
reg       region_clean;

wire      region_last;
wire      starting;

assign busy           = (state != S_IDLE);
assign rebuild        = mode[0];
assign window_index   = position[30:0];
assign window_stripe  = position[30:6];
assign window_request = (state == S_REQUEST);
assign region_last    = (&position[16:0]);
assign set_valid      = (state == S_SET);
assign set_row        = position[30:23];
assign set_bit        = position[22:17];

// A rebuild needs a failed member; nothing starts during the MBIST fence
assign starting = start_request & (state == S_IDLE) & ~start_blocked & (~mode[0] | failed_valid);

always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    at_end <= 1'b0;
  else
    at_end <= (position >= end_position);
end

// Counter increments are computed ahead in registers, each in two halves
// with the carry between them registered too. The results are ready two
// cycles after a counter moves, and a counter moves at most once a window.
reg [15:0] position_low_next;
reg [15:0] position_high_next;
reg        position_low_full;
reg        mismatch_low_full;
reg        bad_low_full;
reg [31:0] mismatch_next;
reg [31:0] bad_next;

wire [31:0] position_next;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    position_low_next  <= 16'd1;
    position_high_next <= 16'd1;
    position_low_full  <= 1'b0;
    mismatch_low_full  <= 1'b0;
    bad_low_full       <= 1'b0;
    mismatch_next      <= 32'd1;
    bad_next           <= 32'd1;
  end else begin
    position_low_next  <= position[15:0] + 16'd1;
    position_high_next <= position[31:16] + 16'd1;
    position_low_full  <= &position[15:0];
    mismatch_low_full  <= &mismatch_count[15:0];
    bad_low_full       <= &bad_count[15:0];
    mismatch_next      <= {mismatch_count[31:16] + {15'd0, mismatch_low_full}, mismatch_count[15:0] + 16'd1};
    bad_next           <= {bad_count[31:16] + {15'd0, bad_low_full}, bad_count[15:0] + 16'd1};
  end
end

assign position_next = {position_low_full ? position_high_next : position[31:16], position_low_next};

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    state            <= S_IDLE;
    mode             <= 2'd0;
    position         <= 32'd0;
    end_position     <= 32'h8000_0000;
    mismatch_count   <= 32'd0;
    mismatch_last    <= 32'd0;
    bad_count        <= 32'd0;
    bad_last         <= 32'd0;
    rebuild_complete <= 1'b0;
    alert_done       <= 1'b0;
    alert_mismatch   <= 1'b0;
    alert_unreadable <= 1'b0;
    clear_request    <= 1'b0;
    window_close     <= 1'b0;
    stop_pending     <= 1'b0;
    region_clean     <= 1'b0;
    started          <= 1'b0;
  end else begin
    started          <= 1'b0;
    alert_done       <= 1'b0;
    alert_mismatch   <= 1'b0;
    alert_unreadable <= 1'b0;
    clear_request    <= 1'b0;
    window_close     <= 1'b0;

    // Configuration holds still while the sweep runs
    if (state == S_IDLE) begin
      if (mode_write)
        mode <= write_data[1:0];
      if (position_write)
        position <= write_data;
      if (end_write)
        end_position <= write_data;
    end

    if (stop_request & busy)
      stop_pending <= 1'b1;

    // A failed spare ends the rebuild at the window boundary, and no region
    // bit is set from then on.
    if (spare_failed & busy & mode[0]) begin
      stop_pending <= 1'b1;
      region_clean <= 1'b0;
    end

    case (state)
      S_IDLE: begin
        stop_pending <= 1'b0;
        if (starting) begin
          started          <= 1'b1;
          mismatch_count   <= 32'd0;
          bad_count        <= 32'd0;
          rebuild_complete <= 1'b0;
          region_clean     <= 1'b1;
          if (mode == 2'b01) begin
            state         <= S_CLEAR;
            position      <= 32'd0;
            clear_request <= 1'b1;
          end else begin
            state <= S_SETTLE;
          end
        end
      end

      // The end compare is registered, so it sees the new position one
      // cycle after a move.
      S_SETTLE: begin
        state <= S_NEXT;
      end

      S_CLEAR: begin
        state <= S_CLEAR_WAIT;
      end

      S_CLEAR_WAIT: begin
        if (!map_clearing)
          state <= S_SETTLE;
      end

      // A share of zero parks the walk between windows
      S_NEXT: begin
        if (stop_pending) begin
          state <= S_IDLE;
        end else if (at_end) begin
          state      <= S_IDLE;
          alert_done <= 1'b1;
          if (mode[0])
            rebuild_complete <= 1'b1;
        end else if (share != 8'd0) begin
          state <= S_REQUEST;
        end
      end

      S_REQUEST: begin
        if (window_open)
          state <= S_RUN;
      end

      S_RUN: begin
        if (slot_done) begin
          if (slot_mismatch) begin
            mismatch_count <= mismatch_next;
            mismatch_last  <= position;
            alert_mismatch <= 1'b1;
          end
          if (slot_bad) begin
            bad_count        <= bad_next;
            bad_last         <= position;
            alert_unreadable <= 1'b1;
          end
          if (mode[0] & region_last & region_clean & ~slot_bad & ~slot_write_failed & ~spare_failed) begin
            state <= S_SET;
          end else begin
            state <= S_CLOSE;
          end
          if (slot_bad | slot_write_failed)
            region_clean <= 1'b0;
        end
      end

      // The bit is handed to the map before the window lets younger steps in
      S_SET: begin
        if (set_ready | spare_failed)
          state <= S_CLOSE;
      end

      default: begin
        state        <= S_SETTLE;
        window_close <= 1'b1;
        position     <= position_next;
        if (region_last)
          region_clean <= 1'b1;
      end
    endcase
  end
end

endmodule
